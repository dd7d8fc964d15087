.. ===========================================================================
.. 15_release_1_4_3.rst  Sign-off of release 1.4.3
.. ===========================================================================

====================================================
Run 15: Release 1.4.3, Cell Lists and Long Strings
====================================================

1 Runs
======

Release 1.4.3 changes no RTL and no layout. It mends two faults of the cell
lists that item 5 of the block's requirements describes, judges the
long-string throughput against its target, and signs off both grades with
one command on one commit. The runs of this record are below.

=====  ==============================================  ========  =======
Step   What ran                                        Commit    Section
=====  ==============================================  ========  =======
15a    layout flow with the clock-net bar set as       working   3
       don't-use around the tree, 850 MHz to its       tree
       final DEF, 1 GHz stopped after its tree
15b    base and ECO layouts with the clock-net walks,  working   3
       both grades                                     tree
15c    ``make streams STREAMS_RUNS=longstring`` and    8875335   4
       the two probes
15d    ``.ci/run`` with an empty HOME, a clean clone   53f6d2c   6
15e    ``make signoff SIGNOFF_ARGS=--release``, both   0932b7c   5
       grades, a clean clone
15f    ``make streams`` and both probes                0932b7c   4
=====  ==============================================  ========  =======

Steps 15a and 15b ran on the working tree that became commits 67741f9 to
d40ab77, with 8 threads per grade and both grades side by side.

2 Cell Lists
============

The technology set-up script that later blocks inherit removed DFFHQx4
(LVT, RVT and SLVT) everywhere with the reason "no scan twin". None of the
three is of the kinds that item 5 allows, and the reason is this
block's alone, because its scan swap converts DFFHQN flops only. The
script now removes only the kit's don't-use cells and every SLVT
sequential cell, and a block gives any removal of its own, with its
reason, on the command line. This block's settings give DFFHQx4, so its
lists are the same words as before. Run on the installed kit as a later
block takes it, the script now gives the lines below.

.. code-block:: text

   tech_setup: 606 cells read, 258 removed (0 by the block), 348 left, 20 clock buffers, 32 clock inverters

``make check-cell-lists`` reads the kit's slow Liberty files and the
platform's don't-use patterns on its own and compares the script's
removals, its clock-net bar and its clock buffer and inverter lists with
the three kinds, then the block's lists with the block's removal added.
It failed on the script of commit 5741b41 and passes on this release.
The lines on the script of 5741b41 are below.

.. code-block:: text

   removed everywhere                  260 cells, expected  258, extra 2, missing 0
     extra   DFFHQx4_ASAP7_75t_L
     extra   DFFHQx4_ASAP7_75t_R
   dont_use.txt                        260 cells, expected  258, extra 2, missing 0
     extra   DFFHQx4_ASAP7_75t_L
     extra   DFFHQx4_ASAP7_75t_R
   barred on clock nets                224 cells, expected  224, extra 0, missing 0
   clock buffers and inverters          52 cells, expected   52, extra 0, missing 0
   CELL LISTS FAIL: removed everywhere, dont_use.txt

The lines on 0932b7c are below.

.. code-block:: text

   removed everywhere                  258 cells, expected  258, extra 0, missing 0
   dont_use.txt                        258 cells, expected  258, extra 0, missing 0
   barred on clock nets                224 cells, expected  224, extra 0, missing 0
   clock buffers and inverters          52 cells, expected   52, extra 0, missing 0
   block, removed everywhere           260 cells, expected  260, extra 0, missing 0
   CELL LISTS PASS

3 Clock-Net Bar
===============

The list of cells barred on clock nets (every SLVT cell, every buffer or
inverter below drive 4) was written by the set-up script and read by no
step. The tree builder took its buffers from the clock buffer list, which
holds none of them, but the repair steps that can reach a clock net work
from the general don't-use list, and no check read the cells on the final
clock nets.

Step 15a set the barred cells as don't-use from before the tree to the end
of the tree and lifted the bar before the repair of data paths. The tree
builder then built a different tree: the 850 MHz base layout had 986
clock buffers where release 1.3 has 1,230, none barred in either, and its
final DEF changed (MD5 ``fb0cf43bef36f63c60c6ba85eab2ce7b``). That change
was dropped, because it would have made a new layout for a bar that the
released layouts already keep.

The flow now checks every tree buffer and the macro feed buffer against
the bar before the tree, and walks the clock nets from ``core_clk`` and
``fab_clk`` at the end of every stage that can change a cell: floorplan,
placement repair, the tree, the repair after it, global-route repair, the
hold repair on the routed database and both ECO rounds. A barred cell
stops the stage. In step 15b every walk passed, and every final DEF
equals run 12's, below.

========  ==========================  ====================================  =========
Grade     Layout                      MD5 of the final DEF (15b and 15e)    Run 12
========  ==========================  ====================================  =========
850 MHz   release 1.3 (base)          ``2d8cbf5783a527bfd9eb491539cd7972``  equal
850 MHz   release 1.4 (ECO)           ``3edebe4b24fa7d1cec293a19ada82636``  equal
1 GHz     release 1.3 (base)          ``47251dd76994d69402479fac047a227a``  equal
1 GHz     release 1.4 (ECO)           ``9c7628324d84d5d57a1f57f5eda5f203``  equal
========  ==========================  ====================================  =========

The walks of the 850 MHz base in step 15b printed the lines below.

.. code-block:: text

   clock_cells.tcl: floorplan, 14973 cells on the clock nets, none barred
   clock_cells.tcl: placement repair, 14973 cells on the clock nets, none barred
   clock_cells.tcl: before the tree, 14952 cells on the clock nets, none barred
   clock_cells.tcl: clock tree, 16149 cells on the clock nets, none barred
   clock_cells.tcl: repair after the tree, 16203 cells on the clock nets, none barred

``make check-clock-cells`` reads a final DEF with the kit's Liberty files
and the macro LEFs, walks its clock nets on its own and lists every cell
on them by role. It then runs on a copy with one clock gate made SLVT,
which must fail, and with ``CLOCK_GUARD_DB`` it runs the flow's walk on
the database with one clock cell swapped to its SLVT twin, which must stop.
Before this release no such check existed. The results on the final
layouts are in section 5.4.

4 Long-String Throughput
========================

``test=longstring`` decodes strings of up to 273 bytes on four streams in
step. Its figure was recorded beside the targets. The bench now also
counts its cycles with four or more streams holding work, prints that
figure and fails below 1.0 byte per core cycle, as it does for the
workload, and ``make streams`` judges both longstring rows against 1.0.
Run on the bench of commit 5741b41, the new table script failed
(``7 longstring, 4+  FAIL  -  no figure for longstring over its cycles
with 4 or more streams holding work``). ``make streams`` on 0932b7c (15f)
gave the line below at every count from 5 to 8, and its table equals run
14's in every other row (48 of 52 runs pass, the whole-window workload
misses at five and six streams).

.. code-block:: text

   longstring, 4 or more streams holding work: 149700 bytes in 147852 of 147918 core cycles, share 1.000, 1.012 bytes per core cycle

``make longstring-probe`` runs the case at 5 and 8 streams on a copy of
the bench whose sink takes a beat in 15% of fabric cycles, so at most
0.75 bytes per core cycle can leave the block. It failed the figure as it
must:

.. code-block:: text

   BENCH FAIL longstring: longstring over its cycles with 4 or more streams holding work decodes 0.754 bytes per core cycle, below 1.00 (t=244005.300 ns)
   PROBE PASS: 2 of 2 rows counted over four or more busy streams fail on the faulty bench

The case has 1.2% of margin, and a sink ready in 20% of fabric cycles left
it at 1.003. The 3,839-byte strings that the specification works through
in section 5 are not run, since building entry 4095 on four streams
through the ports delivers about 29 million bytes first.

5 Release 1.4.3 Sign-off
========================

5.1 Run
-------

Step 15e was built from a clean clone of commit 0932b7c, beside the folder
that holds the locked limits, with one command (started 28 Dec 00:51:39
UTC)::

   make signoff SIGNOFF_ARGS=--release

For each grade in turn, 850 MHz first, it rebuilt the release 1.3 layout
with 8 threads, found its final DEF equal to the release run's (``make
eco-base``), wrote the patched sources, ran the ECO and the views, signed
off with 8 jobs and the release bars, and ran every own check. The CI dry
run of section 6 had ended before the start. Step 15f ran beside the
850 MHz grade's layout stages and had ended by 00:53 UTC, and nothing else
ran on the machine during either grade's sign-off.

=========  ======================  ======================  =======================================
Grade      Grade start             Grade end               Verdict (``--release``)
=========  ======================  ======================  =======================================
850 MHz    28 Dec 00:51:52 UTC     28 Dec 02:07:09 UTC     SIGNOFF PASS, 31 checks, record 20/20
1 GHz      28 Dec 02:07:09 UTC     28 Dec 03:28:52 UTC     SIGNOFF PASS, 31 checks, record 20/20
=========  ======================  ======================  =======================================

Sign-off's lock check passed in both grades (``PASS  lock  1 of 1 items
passed, 0 s``), and ``signoff lock`` in the clone printed the lines below.

.. code-block:: text

   pass files: 0 of 2 locked files are missing or changed
   LOCK PASS

The four final DEFs of the clone have the MD5s of section 3, those of run
12. In every stage of both grades the flow's clock-net walk passed, and
the ECO rounds printed the lines below (1 GHz first).

.. code-block:: text

   clock_cells.tcl: ECO patch round, 16012 cells on the clock nets, none barred
   clock_cells.tcl: ECO repair round, 16012 cells on the clock nets, none barred
   clock_cells.tcl: ECO patch round, 16217 cells on the clock nets, none barred
   clock_cells.tcl: ECO repair round, 16217 cells on the clock nets, none barred

5.2 Check Lines
---------------

The 850 MHz grade's lines (``build/850mhz/eco/signoff/own/signoff.log``,
notes left out but for the frozen check's) are below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  design       14 of 14 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  frozen       7 of 7 items passed, 200 s
           note: placement: frozen.except allows 15 changes
           note: clock_tree: frozen.except allows 14 changes
   PASS  grid         7 of 7 items passed, 235 s
   PASS  parasitics   3 of 3 items passed, 267 s
   PASS  electrical   13 of 13 items passed, 269 s
   PASS  slack        42 of 42 items passed, 275 s
   PASS  corners      11 of 11 items passed, 277 s
   PASS  crossings    7 of 7 items passed, 358 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  rtl          6 of 6 items passed, 436 s
   PASS  bench        16 of 16 items passed, 519 s
   PASS  coverage     3 of 3 items passed, 611 s
   PASS  exceptions   3 of 3 items passed, 831 s
   PASS  clocks       16 of 16 items passed, 831 s
   PASS  constrained  19 of 19 items passed, 831 s
   PASS  sdc          21 of 21 items passed, 832 s
   PASS  macros       11 of 11 items passed, 855 s
   PASS  power        4 of 4 items passed, 1016 s
   PASS  ir           2 of 2 items passed, 1628 s
   PASS  routing      6 of 6 items passed, 1974 s
   PASS  gatesim      24 of 24 items passed, 2085 s
   PASS  mutants      2 of 2 items passed, 2696 s
   PASS  drc          3 of 3 items passed, 2733 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kiviuq_lzwd_eco: 31 passed; not applicable: antenna, levels, faults

The 1 GHz grade's lines (``build/1ghz/eco/signoff/own/signoff.log``) are
below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  design       14 of 14 items passed, 151 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  frozen       7 of 7 items passed, 181 s
           note: clock_tree: frozen.except allows 14 changes
   PASS  crossings    7 of 7 items passed, 272 s
   PASS  bench        16 of 16 items passed, 298 s
   PASS  rtl          6 of 6 items passed, 305 s
   PASS  lvs          7 of 7 items passed, 368 s
   PASS  coverage     3 of 3 items passed, 398 s
   PASS  parasitics   3 of 3 items passed, 423 s
   PASS  electrical   13 of 13 items passed, 423 s
   PASS  slack        42 of 42 items passed, 425 s
   PASS  corners      11 of 11 items passed, 425 s
   PASS  macros       11 of 11 items passed, 449 s
   PASS  exceptions   3 of 3 items passed, 1069 s
   PASS  clocks       16 of 16 items passed, 1070 s
   PASS  constrained  19 of 19 items passed, 1070 s
   PASS  sdc          21 of 21 items passed, 1070 s
   PASS  power        4 of 4 items passed, 1172 s
   PASS  ir           2 of 2 items passed, 1707 s
   PASS  routing      6 of 6 items passed, 1766 s
   PASS  gatesim      24 of 24 items passed, 2383 s
   PASS  mutants      2 of 2 items passed, 2623 s
   PASS  drc          3 of 3 items passed, 2710 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kiviuq_lzwd_1ghz_eco: 31 passed; not applicable: antenna, levels, faults

In both grades the rebuilt views equal the committed ones (``rebuilt``, 4
of 4), and the mutant check's survivors are 2, 7 and 109, as in run 14.
The bench now also fails ``test=longstring`` below 1.0 over its cycles
with four or more streams holding work, and passed (``bench``, 16 of 16).

5.3 Figures
-----------

The main figures of both grades are below, against run 14.

=========================  ================  ================  ================  ================
Figure                     850 MHz, run 14   850 MHz, run 15   1 GHz, run 14     1 GHz, run 15
=========================  ================  ================  ================  ================
setup WNS (SS)             +178.3 ps         +178.3 ps         +93.3 ps          +93.3 ps
hold WNS (FF)              +15.9 ps          +15.9 ps          +15.3 ps          +15.3 ps
static drop, VDD / VSS     2.36% / 2.34%     2.36% / 2.34%     1.79% / 1.82%     1.79% / 1.82%
workload power at TT       130.2 mW          130.2 mW          152.4 mW          152.4 mW
bench bytes per cycle      1.187             1.187             1.188             1.188
long-string bytes/cycle    1.014             1.014             1.014             1.014
twelve runs, Verilator     33.9 s            26.4 s            21.2 s            20.8 s
mutants, all and control   28/30, 19/20      28/30, 19/20      28/30, 19/20      28/30, 19/20
gatesim                    24 of 24          24 of 24          24 of 24          24 of 24
cells added, moved         95, 15            95, 15            78, 0             78, 0
nets rerouted              351               351               297               297
port skew, core_clk        n/k               42.6 ps           n/k               30.1 ps
last check's end           3,052 s           2,733 s           2,508 s           2,710 s
=========================  ================  ================  ================  ================

The last row is the time from the start of sign-off to the end of its last
check (``drc``). The 850 MHz port skew of run 15, 42.6 ps, is the value
that run 12's record gives for run 10 and not the 38.9 ps that it gives
for run 12 on the same final DEF. Run 14's report was not read for this
figure. The record check compared all 20 recorded figures of each grade
with ``runs/signoff.csv`` and passed. The 1 GHz grade's workload power,
152.41 mW, stays within the allowance of the 152.998 mW recorded in run
12. No ``--record`` run was made, and the file is unchanged.

5.4 Own Checks
--------------

Each grade's own checks ran after its sign-off. The cell-list and
clock-cell checks are new. The layer RC correlation misses in both, so
each own-check summary reads ``11 passed, 1 failed``, and ``make signoff``
ended with ``signoff: failed grades: 850mhz 1ghz`` and exit status 2.

==================  ========================================  ========================================
Check               850 MHz                                   1 GHz
==================  ========================================  ========================================
scan                32 chains shift, 1,704 cycles             32 chains shift, 1,704 cycles
four-state          0 control outputs unknown                 0 control outputs unknown
SLVT share          2.68%                                     3.78%
cell lists          pass: 258 removed by the set-up script,   pass, the same lists
                    260 with the block's DFFHQx4
clock cells         1,358 tree cells and 14,859 sinks on      1,153 tree cells and 14,859 sinks on
                    1,360 clock nets, none barred; both       1,155 clock nets, none barred; both
                    probes fail as they must                  probes fail as they must
floorplan           pass                                      pass
layer RC            **miss**: 6 of 1,000 outside (worst       **miss**: 8 of 1,000 outside (worst
                    9.26%), capacitance -2.48%                7.44%), capacitance -1.36%
stage margins       pass                                      pass
views check         pass                                      pass
idle power          10.89% of full load                       10.19% of full load
==================  ========================================  ========================================

The clock-cell check's lines of the 850 MHz grade are below. The first
probe is the check itself on a copy of the DEF with one clock gate made
SLVT, and the second is the flow's walk in the router on the final
database with one clock cell swapped to its SLVT twin.

.. code-block:: text

   CLOCK CELLS PASS: 1358 tree cells and 14859 sinks on 1360 clock nets, none barred
   check-clock-cells: PROBE PASS, barred: g_stream[0].u_buffer.g_slot[0].u_gate.u_icg (ICGx2_ASAP7_75t_SL, SLVT)
   GUARD PROBE PASS: clkbuf_0_fab_clk swapped from BUFx12f_ASAP7_75t_L, the guard stopped: FLW-0961

5.5 Review Draw of Seed 2
-------------------------

After the run, the review draw of seed 2 ran on the same clone, from
03:29 to 03:37 UTC, with the command below.

.. code-block:: text

   signoff run signoff/kiviuq_lzwd_eco.toml --only coverage,mutants --seed 2 --out build/so15_s2 -j 8

It caught 25 of 30 over all modules, below the bar of 26, and 15 of 20 in
control logic, with no mutant proved equivalent. The survivors are 3, 6,
20, 21 and 23 (all), as in run 14, and 92, 95, 99, 100 and 108 (control).
In run 14 control mutant 100 was proved equivalent and 109 survived.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 119 s
   FAIL  mutants      1 of 2 items passed, 479 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL kiviuq_lzwd_eco (not signed off): 1 passed; failed: mutants; not run: ...

6 Continuous Integration
========================

``.ci/run`` ran alone on a clean clone of 53f6d2c with an empty HOME
(00:40 to 00:50 UTC) and printed ``27 passed, 0 failed, 27 expected`` in
566 s. The release commit 0932b7c differs from
53f6d2c only in the tool notes (``tools/README.rst``). The new steps are
the cell-list check, the clock-cell check with both probes on each grade's
placed layout, and ``make longstring-probe``.

7 Not Done
==========

- ``make signoff`` exits non-zero (``signoff: failed grades: 850mhz
  1ghz``) because the project's layer RC correlation check misses in both
  grades, with run 12's figures (section 5.4). The neighbour-aware
  estimate that would mend it needs a new layout and was not built. Each
  grade is therefore not signed off by the project's own bar, although the
  sign-off command gave SIGNOFF PASS.
- ``test=workload`` still misses 1.0 byte per core cycle over its whole
  window at five and six streams, as in run 14.
- The long-string case has 1.2% of margin over four or more busy streams,
  and the 3,839-byte strings of the specification's section 5 are not run
  (section 4).
- The clock-net bar is not set as don't-use in the steps that choose cells.
  The tree builder chooses from the clock buffer list, and the walks stop
  any stage that puts a barred cell on a clock net, but a repair that did
  so would stop the flow rather than choose another cell.
- The other stream counts ran on the RTL in the four-state simulator
  alone, at the 850 MHz grade's period.
- ``make signoff-base`` (release 1.3's layouts with their frozen bench)
  was not run. The review draw of seed 2 still misses its bar (section
  5.5), with mutants 3, 95 and 108 still without a test, and the draw of
  seed 3 was not run again.
- No ``--record`` sign-off was made; ``runs/signoff.csv`` is run 12's and
  run 13's.
- CI cannot run the ECO or a sign-off of the routed layouts.

.. ===========================================================================
.. 13_release_1_4_1.rst  Tests and notes of release 1.4.1
.. ===========================================================================

====================================================
Run 13: Release 1.4.1, Tests and Hand-off Notes
====================================================

1 Runs
======

Release 1.4.1 changes tests and notes and no layout. Its RTL patch is
release 1.4's, so both grades' final layouts are run 12's. The new and
changed tests are in ``eco/testbench.patch`` on the frozen model and
bench, as in release 1.4. The runs of this record are listed below.

=====  ==========================================  ========  ======================
Step   What ran                                    Commit    Section
=====  ==========================================  ========  ======================
13c    ``make synth-streams``, both grades         3dba545   2.2
13d    ``make streams``                            193f4df   2.1
13e    sign-off ``--only bench --record`` and      4f6a083,  4
       ``--only power --record`` (850 MHz) on      eb6b887
       run 12's layouts
13f    review draws, seeds 2 and 3                 eb6b887   3
13a    ``make signoff SIGNOFF_ARGS=--release``,    eb6b887   6
       both grades, a clean clone
13b    the same, 1 GHz grade alone                 656ea69   6
       (``SIGNOFF_GRADES=1ghz``)
=====  ==========================================  ========  ======================

2 Stream Count
==============

2.1 Bench at 5 to 8 Streams
---------------------------

``make streams`` ran every run of the bench on the patched RTL at 5, 6, 7
and 8 streams in the four-state simulator, each count built from a copy of
the top with that ``STREAMS`` default and its own case folder (Kiviuq-LZWD
Testbench Notes, section 9). Of 52 runs and phases, 48 passed. The
throughput figures are below in bytes per core cycle at 1.176 ns.

==========  ========  =====  =====  =====  =====
Figure      Goal      5      6      7      8
==========  ========  =====  =====  =====  =====
workload    >= 1.0    0.933  0.947  1.187  1.200
fillload    >= 1.0    0.933  0.945  1.193  1.195
spread      >= 1.0    1.210  1.087  1.171  1.361
four        >= 1.0    1.320  1.357  1.325  1.325
lone        >= 0.25   0.380  0.380  0.380  0.380
longstring  reported  1.014  1.014  1.014  1.014
==========  ========  =====  =====  =====  =====

The functional runs (``config`` with ``reverse_bits``, ``errors``,
``reset_core``, ``reset_fab``, ``reset_both``, ``backpressure``, ``idle``
and ``repeat``) passed at every count. The workload misses at five and six
streams in both its phases. At those counts the seven-stream case puts two
case streams on one stream, which then carries 15,000 (five streams) or
15,700 (six) of the 44,000 bytes and decodes alone for the last 40% and
49% of the window, where one stream gives at most 0.38 bytes a cycle. The
same bytes spread over the streams give 1.210 and 1.087. No RTL change
follows from it. The misses stay in ``make streams``, which therefore
exits non-zero, and in ``signoff/pending``. CI runs ``test=errors`` at 5
and 8 streams (``make streams-short``, 7 s).

2.2 Synthesis and Equivalence
-----------------------------

``make synth-streams`` synthesized the patched RTL at 5 and 8 streams and
proved each netlist equal to the RTL at its count. The RTL patch is the
same at commit eb6b887. The figures are below. The timing column is
synthesis's own estimate of the layout, which at seven streams read 36 ps
short at 1 GHz for a layout that closed with +93.3 ps.

=======  =======  ======  =========  =========  ===================  ===========
Grade    Streams  Cells   Registers  Area um2   Synthesis estimate   Equivalence
=======  =======  ======  =========  =========  ===================  ===========
850 MHz  5        37,604  11,173     46,364.0   met, 3 ps            proved
850 MHz  8        56,673  16,672     73,598.7   met, 2 ps            proved
1 GHz    5        37,674  11,173     46,369.1   81 ps short          proved
1 GHz    8        57,299  16,672     73,651.0   18 ps short          proved
=======  =======  ======  =========  =========  ===================  ===========

No layout was built at 5, 6 or 8 streams.

3 Review Draws
==============

The survivors of the two review draws of release 1.4 (seeds 2 and 3) were
answered by new phases of the sign-off bench, by the walk-limit bench, or
by an argument that the mutant is equivalent at the ports (Kiviuq-LZWD
Testbench Notes, sections 6.2, 7 and 8). ``passover`` at the end of
``test=four`` bounds how far other streams may pass a held stream (13
picks an item) and catches mutant 103 of seed 3, and ``single`` at the end
of ``test=idle`` sends short jobs alone on an idle block and catches
mutant 17 of seed 2. The walk-limit bench's loop on every stream catches
mutants 20 and 92 of seed 2 and 92 of seed 3, each written by hand into a
copy of the RTL, but sign-off's figures do not count it. The draws of run
13 are below.

========  ==========  ==========  =====================================
Draw      All         Control     Survivors
========  ==========  ==========  =====================================
sign-off  28 of 30    19 of 20    2, 7, 109 (850 MHz release sign-off)
seed 2    25 of 30    14 of 20    3, 6, 20, 21, 23, 92, 95, 99, 100,
                                  108, 109
seed 3    27 of 30    19 of 20    10, 15, 22, 92
========  ==========  ==========  =====================================

The draw of seed 2 stays one below the bar of 26 over all modules, as
release 1.4's review run had 24. Mutants 6, 21, 23, 99, 100 and 109 of
its survivors are argued equivalent at the ports, 20 and 92 fall only to
the walk-limit bench, and 3 (order of beats between streams), 95 (an end
code after E4 with a full stack) and 108 (one stream's intake rate) have
no test from the ports. The miss is listed in ``signoff/pending``.
Mutants 10 and 15 of seed 3 act only in scan mode or on power, 22 delays
``sb_idle`` by two core cycles after a reset, for which the specification
gives no figure, and 92 falls to the walk-limit bench.

4 Tests of the Listed Weaknesses
================================

The walk-limit bench now walks the longest legal string (3,839 bytes,
3,838 reads) on streams 0 and 6 at once without E4, raises E4 on the
3,838th read of a chain one read longer in bank 1 of stream 1, and runs the
two-entry loop on every other stream, each walker dropping the rest of its
packet and decoding the next job (Kiviuq-LZWD Testbench Notes, section 4).
It passed on commit eb6b887 (``make check-walk-limit``). ``test=reset_core``
and ``test=reset_fab`` reset their own domain in mid-traffic with
``reverse_bits`` set on four streams and then decode jobs in the field's
reset value. ``fillload`` is now the workload's 44,000 bytes with
``reverse_bits`` on four streams, and reads 1.193 bytes a cycle at both
grades (1.404 on 20,600 bytes in release 1.4). Sign-off's
``--only bench --record`` wrote that figure to ``runs/signoff.csv`` for both
grades on commit 4f6a083's tree, and ``--only power --record`` renewed the
850 MHz grade's workload power on run 12's layout with the longer run
(130.201 mW against 130.694 mW). The 1 GHz grade's power was left to the
record check of the release run.

5 Layer RC Correlation
======================

The cause of both grades' correlation misses was found on the run 11 and
run 12 layouts without a new layout (Kiviuq-LZWD Specification, section
12.2, ``make rc-nets``, ``make rc-runs`` and ``make rc-trials``). A net's
extracted capacitance per micron follows the share of its route that runs
beside another wire on the next track of the same layer: over nets of
40 um and more on run 12's 1 GHz layout, the median goes from 0.81 of the
table for nets under 10% beside one to 1.37 for nets over 75% beside one.
The global route does not show it and a per-layer value averages it away.
The four late nets of the worst path read 27% to 43% more than estimated
for that reason and, on the spaced ``net2926``, for a length 20% short and
a 15% rule discount that extraction does not show. Run 12 has six fewer
paths outside than run 11 on nets the ECO did not touch, because five left
the 1,000 worst or their endpoint's worst path after the ECO's global route
moved stack 0's estimated launch clock by 0.6 ps, and one moved by 0.13 ps
of estimate; 13 of run 11's 14 still read over 5% on run 12's layout. No
per-layer table tried on run 12's layout passes. The fix for a next
layout is an estimate with a lone and a crowded value per layer, chosen by
the global route's track use; it was not built.

6 Release 1.4.1 Sign-off
========================

6.1 Runs
--------

Run 13a was built from a clean clone of commit eb6b887, beside the folder
that holds the locked limits, with one command
(started 27 Dec 08:23 UTC)::

   make signoff SIGNOFF_ARGS=--release

``make signoff`` takes the grades in turn, 850 MHz first, so two sign-offs
never share the machine's memory. For each grade it rebuilt the release
1.3 layout with 8 threads, found its final DEF equal to the release run's
(``make eco-base``), wrote the patched sources, ran the ECO and the views,
signed off with 8 jobs and the release bars, and ran every own check. The
release bars need the recorded figures, so ``runs/signoff.csv`` was renewed
before the run where the bench's changes moved them (section 4). A
separate ``--record`` run was not made, because the layouts, and with them
every recorded figure but those two, are run 12's.

The 850 MHz grade passed. The 1 GHz grade failed sign-off's ``frozen``,
``rebuilt`` and ``goals`` checks, because its ECO moved its 14 sideband
output buffers, which run 12 had not moved. The lines are below.

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 0 s
   FAIL  frozen       6 of 7 items passed, 251 s
   FAIL  goals        7 of 8 items passed, 0 s
   frozen placement 14 changes: output362 (was 224.262 2.43 MX, is 224.478 2.16 R0), ...
   goals cells_moved 14 (at most 0)
   SIGNOFF FAIL kiviuq_lzwd_1ghz_eco (not signed off): 28 passed; failed: frozen, rebuilt, goals; not applicable: antenna, levels, faults

The top-level make reads the default grade's settings file and exports its
variables. The 850 MHz grade's ``ECO_PORT_BUFFERS = sb_*``, which the 1 GHz
grade's settings do not give, therefore reached the 1 GHz grade's make,
whose ECO takes that variable with ``?=``. Run 12 had run each grade from
its own top-level make, so no setting crossed. The 1 GHz base layout still
matched run 11's DEF, and every other check passed, among them the record
(20 of 20). Commit 656ea69 runs each grade's make under ``env -u`` with
every variable that the grade files export. Run 13b then built and signed
off the 1 GHz grade from a clean clone of commit 656ea69, beside the folder
that holds the locked limits (started 11:31 UTC), with the same command for
that grade alone::

   make signoff SIGNOFF_GRADES=1ghz SIGNOFF_ARGS=--release

Both grades in one command on commit 656ea69 would have needed about 3.5
hours, which the session did not have, so the 850 MHz grade's sign-off is
run 13a's. Commit 656ea69 differs from eb6b887 in the grade loop of the
Makefile, in two documents and in two new rows of ``signoff/pending``,
which are the project's own and judge no sign-off check. The 850 MHz
grade's make, which runs first, read its own settings on both commits.

Sign-off's lock check compares the project's copies of the locked limits
(``signoff/*.limits.toml``) with the locked files beside the project, and
passed in every grade of both runs (``PASS  lock  1 of 1 items passed,
0 s``). ``signoff lock`` in run 13a's clone printed the lines below.

.. code-block:: text

   pass files: 0 of 2 locked files are missing or changed
   LOCK PASS

The final DEF of each release 1.3 layout and of each ECO layout, against
run 12's, is below.

========  ========  ==========================  ====================================  =========
Run       Grade     Layout                      MD5 of the final DEF                  Run 12
========  ========  ==========================  ====================================  =========
13a       850 MHz   release 1.3 (base)          ``2d8cbf5783a527bfd9eb491539cd7972``  equal
13a       850 MHz   release 1.4 (ECO)           ``3edebe4b24fa7d1cec293a19ada82636``  equal
13a       1 GHz     release 1.3 (base)          ``47251dd76994d69402479fac047a227a``  equal
13a       1 GHz     release 1.4 (ECO)           ``56ab4971a7934f7e616b3d4b3748a9a6``  differs
13b       1 GHz     release 1.3 (base)          ``47251dd76994d69402479fac047a227a``  equal
13b       1 GHz     release 1.4 (ECO)           ``9c7628324d84d5d57a1f57f5eda5f203``  equal
========  ========  ==========================  ====================================  =========

The verdicts are below.

=====  ========  ==========================================  ============  ===========
Run    Grade     Verdict (``--release``)                     Grade start   Grade end
=====  ========  ==========================================  ============  ===========
13a    850 MHz   SIGNOFF PASS, 31 checks, record 20 of 20    08:24 UTC     10:10 UTC
13a    1 GHz     SIGNOFF FAIL, frozen, rebuilt and goals     10:10 UTC     11:52 UTC
13b    1 GHz     SIGNOFF PASS, 31 checks, record 20 of 20    11:31 UTC     13:20 UTC
=====  ========  ==========================================  ============  ===========

In run 13a, the 850 MHz grade's views equal the committed ones. Lines of
its log (``build/850mhz/eco/signoff/kiviuq_lzwd_eco``) are below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 277 s
           note: placement: frozen.except allows 15 changes
           note: clock_tree: frozen.except allows 14 changes
   PASS  equiv        6 of 6 items passed, 377 s
   PASS  slack        42 of 42 items passed, 393 s
   PASS  rtl          6 of 6 items passed, 1165 s
   PASS  bench        16 of 16 items passed, 1237 s
   PASS  power        4 of 4 items passed, 1861 s
   PASS  ir           2 of 2 items passed, 2576 s
   PASS  gatesim      24 of 24 items passed, 2718 s
   PASS  mutants      2 of 2 items passed, 3755 s
   PASS  drc          3 of 3 items passed, 3787 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kiviuq_lzwd_eco: 31 passed; not applicable: antenna, levels, faults

In run 13b, the 1 GHz grade's views equal the committed ones. Lines of its
log (``build/1ghz/eco/signoff/kiviuq_lzwd_1ghz_eco``) are below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 278 s
           note: clock_tree: frozen.except allows 14 changes
   PASS  slack        42 of 42 items passed, 384 s
   PASS  equiv        6 of 6 items passed, 437 s
   PASS  bench        16 of 16 items passed, 504 s
   PASS  rtl          6 of 6 items passed, 864 s
   PASS  power        4 of 4 items passed, 1516 s
   PASS  ir           2 of 2 items passed, 1981 s
   PASS  gatesim      24 of 24 items passed, 3100 s
   PASS  mutants      2 of 2 items passed, 3649 s
   PASS  drc          3 of 3 items passed, 3735 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kiviuq_lzwd_1ghz_eco: 31 passed; not applicable: antenna, levels, faults

6.2 Figures
-----------

The main figures of both grades are below, against run 12.

=========================  ================  ================  ================  ================
Figure                     850 MHz, run 12   850 MHz, run 13   1 GHz, run 12     1 GHz, run 13
=========================  ================  ================  ================  ================
setup WNS (SS)             +178.3 ps         +178.3 ps         +93.3 ps          +93.3 ps
hold WNS (FF)              +15.9 ps          +15.9 ps          +15.3 ps          +15.3 ps
static drop, VDD / VSS     2.36% / 2.35%     2.36% / 2.34%     1.79% / 1.82%     1.79% / 1.82%
workload power at TT       130.7 mW          130.2 mW          153.0 mW          152.4 mW
bench bytes per cycle      1.187             1.187             1.188             1.188
fillload bytes per cycle   1.404             1.193             1.405             1.193
twelve runs, Verilator     n/k               33.0 s            n/k               27.3 s
mutants, all and control   28/30, 19/20      28/30, 19/20      28/30, 19/20      28/30, 19/20
gatesim                    24 of 24          24 of 24          24 of 24          24 of 24
cells added, moved         95, 15            95, 15            78, 0             78, 0
nets rerouted              351               351               297               297
=========================  ================  ================  ================  ================

Power and the ``fillload`` figure moved with the longer workload run, whose
``fillload`` phase now holds the whole workload: power by -0.4% in both
grades, within the record's 2%. The 850 MHz IR figure of VSS reads 2.34%
where run 12 read 2.35%, at the new power. The 1 GHz figures are run 13b's.
n/k: not kept.

6.3 Own Checks
--------------

The project's own checks gave the same results as in run 12. They are
below. Because the layer RC correlation misses in both grades, each
grade's own-check summary reads ``9 passed, 1 failed`` and ``make signoff``
ends with ``signoff: failed grades`` and a non-zero exit in both runs, as
it would have in run 12.

==================  ========================================  ========================================
Check               850 MHz                                   1 GHz
==================  ========================================  ========================================
scan                32 chains shift, 1,704 cycles             32 chains shift, 1,704 cycles
four-state          0 control outputs unknown                 0 control outputs unknown
SLVT share          2.68%                                     3.78%
floorplan           pass                                      pass
layer RC            **miss**: 6 of 1,000 outside (worst       **miss**: 8 of 1,000 outside (worst
                    9.26%), capacitance -2.48%                7.44%), capacitance -1.36%
stage margins       pass                                      pass
views check         pass                                      pass
idle power          10.89% of full load                       10.19% of full load
==================  ========================================  ========================================

7 Hand-off Notes
================

The clock latency tables of the integration notes (sections 4 and 11.2)
were written again from run 12's layouts with ``make handoff-timing
ECO=1`` and the sign-off SPEF of the same final DEFs, the 14 new sinks
included: ``core_clk`` registers 10,101 (10,087 and the 14 new flops).
Every register mean agrees within 0.05 ps with sign-off's clock arrival on
those layouts, and none moved more than 0.4 ps from release 1.3. Every
other figure of the notes was written again from run 12's layouts or marks
its run. Section 12.1 had the sign of the 850 MHz grade's ``sb_*`` output
change reversed: its arcs are 18 to 66 ps slower than release 1.3's at the
first table entry at SS, with transitions up to 145 ps shorter, and the
notes now say so. Run 12's record now states what sign-off's lock check
compared instead of naming a copy.

8 Not Done
==========

- ``make signoff`` did not sign off both grades in one command on one
  commit. On eb6b887 (run 13a) it failed the 1 GHz grade for the setting
  that crossed grades, and on 656ea69 only the 1 GHz grade was run (run
  13b), for lack of time. The own checks of run 13a's failed 1 GHz layout
  ran up to the idle power check, which was stopped at 11:52 to free the
  machine for run 13b.
- No ``--record`` sign-off of the whole layouts was made. The release run
  compared every figure with ``runs/signoff.csv``, of which the bench's
  ``fillload`` figure (both grades) and the 850 MHz grade's workload power
  were renewed beforehand by ``--only`` runs with ``--record`` on run 12's
  layouts. The 1 GHz grade's power was left to the release run's record
  check.
- ``make signoff-base`` (release 1.3's layouts with their frozen bench)
  was not run.
- The other stream counts ran on the RTL in the four-state simulator alone,
  at the 850 MHz grade's period. Sign-off's bench, coverage, mutant and
  gatesim checks and the walk-limit bench ran at seven streams only, and no
  layout was built at another count.
- The workload misses at five and six streams stay open, with their cause
  (section 2.1). A workload for each count whose streams finish together
  was not written.
- The review draw of seed 2 stays below its bar. Mutants 3, 95 and 108 of
  seed 2 and 22 of seed 3 have no test, and the equivalence arguments of
  mutants 6, 21, 23, 99, 100 and 109 of seed 2 and 10 and 15 of seed 3 rest
  on port logs and reasoning, not on a proof.
- The neighbour-aware RC estimate was neither built nor tried, and on the
  850 MHz grade the path comparison against the base and the estimate
  trials were not run.
- The macros' share of the workload power and the macro clock lead were
  not read again on run 12's layouts. The integration notes mark them with
  their runs.
- CI cannot run the ECO or a sign-off of the routed layouts.

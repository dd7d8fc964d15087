.. ===========================================================================
.. 14_release_1_4_2.rst  Sign-off of release 1.4.2
.. ===========================================================================

====================================================
Run 14: Release 1.4.2, One Sign-off of Both Grades
====================================================

1 Runs
======

Release 1.4.2 changes no RTL and no layout. Both grades' final layouts are
run 12's, and their views the committed ones. It adds a throughput figure
over the cycles in which four or more streams hold work to the bench
(``eco/testbench.patch`` on the frozen bench) and to ``make streams``,
and signs off both grades with one command on one commit. The runs of
this record are below.

=====  ==============================================  ========  =======
Step   What ran                                        Commit    Section
=====  ==============================================  ========  =======
14a    ``make streams``, a clean clone                 08c050d   2
14b    ``make streams`` and ``make streams-probe``,    7924f96   2
       a clean clone
14c    ``.ci/run`` with an empty HOME, a clean clone   8a91d37,  4
                                                       7924f96
14d    ``make signoff SIGNOFF_ARGS=--release``, both   7924f96   3
       grades, a clean clone
14e    review draw of seed 2, the same clone           7924f96   3.5
=====  ==============================================  ========  =======

2 Throughput at 5 to 8 Streams
==============================

The specification's throughput bound (Kiviuq-LZWD Specification, section
6) holds while four or more streams are active. ``test=workload`` reports
its figure over its whole window, from the first input beat taken to the
last output beat delivered, and at five and six streams that window ends
with one stream decoding alone. The bench now also counts, in the
``workload`` and ``fillload`` phases, the core cycles of the same window in
which four or more streams hold work (a stream holds work from the first
input beat of its first job to the last output beat of its last job) and
the bytes delivered at the edges where they do, prints that figure with
its share of the window, and fails below 1.0 byte per core cycle
(Kiviuq-LZWD Testbench Notes, section 9). The FIGURE lines that sign-off
reads are unchanged, and so are the values in ``runs/signoff.csv``
(section 3.3, record 20 of 20 in both grades).

``make streams`` on a clean clone of 08c050d (14a) and of the release
commit 7924f96 (14b) gave the same table, line for line but the run
times. Its throughput rows are below in bytes per core cycle at the 850
MHz grade's period of 1.176 ns. Rows marked 4+ count only the cycles with
four or more streams holding work, with their share of the window in
brackets. ``spread fill`` is the spread run's second phase, the
``fillload`` case as placed for the count.

================  ========  =============  =============  =============  =============
Figure            Goal      5              6              7              8
================  ========  =============  =============  =============  =============
workload          >= 1.0    0.933          0.947          1.187          1.200
workload, 4+      >= 1.0    1.415 (0.417)  1.653 (0.424)  1.544 (0.646)  1.520 (0.686)
fillload          >= 1.0    0.933          0.945          1.193          1.195
fillload, 4+      >= 1.0    1.417 (0.415)  1.653 (0.426)  1.541 (0.653)  1.518 (0.685)
spread            >= 1.0    1.210          1.087          1.171          1.361
spread, 4+        >= 1.0    1.514 (0.613)  1.554 (0.541)  1.550 (0.649)  1.506 (0.818)
spread fill       >= 1.0    0.934          0.948          1.188          1.200
spread fill, 4+   >= 1.0    1.415 (0.420)  1.650 (0.430)  1.542 (0.648)  1.516 (0.689)
four              >= 1.0    1.320          1.357          1.325          1.325
lone              >= 0.25   0.380          0.380          0.380          0.380
longstring        reported  1.014          1.014          1.014          1.014
================  ========  =============  =============  =============  =============

Every figure over four or more busy streams meets 1.0 at every count. The
whole-window figures miss at five and six streams as in run 13, and 48 of
52 runs pass: ``workload`` and ``spread`` fail at five and six streams,
the ``spread`` run on its second phase. Run 13's table left that phase
out. The other eight runs passed at every count. The whole-window misses
stay listed in ``signoff/pending`` with both figures.

``make streams-probe`` (14b) runs ``test=workload`` at 5 and 6 streams on
a copy of the bench in which a stream holds work from its first input
beat to the end of the run. It printed ``PROBE PASS: 4 of 4 rows counted
over four or more busy streams fail on the faulty bench`` (0.932 and 0.932
at five streams, 0.946 and 0.944 at six, each over a share of 1.001 of the
window). A copy that also counts the cycles with three busy streams was
tried first on the working tree of 08c050d and still met 1.0 (1.304
workload and 1.135 spread at five streams, 1.422 workload at seven), so
it does not serve as the probe.

3 Release 1.4.2 Sign-off
========================

3.1 Run
-------

Run 14d was built from a clean clone of commit 7924f96, beside the folder
that holds the locked limits, with one command (started 27 Dec 14:08:53
UTC)::

   make signoff SIGNOFF_ARGS=--release

``make signoff`` took the grades in turn, 850 MHz first, each under a
make that starts without the variables that the grade files export. For
each grade it rebuilt the release 1.3 layout with 8 threads, found its
final DEF equal to the release run's (``make eco-base``), wrote the
patched sources, ran the ECO and the views, signed off with 8 jobs and
the release bars, and ran every own check. A first start on commit
8a91d37 (13:53 UTC) was stopped at 14:08 in the 850 MHz grade's ECO,
before its sign-off, after the CI dry run of 8a91d37 had passed all 23
steps and still failed: the summary expected 22. Commit 7924f96 changes
only that count (``scripts/ci.sh``) and is the release.

=========  ======================  ======================  =======================================
Grade      Grade start             Grade end               Verdict (``--release``)
=========  ======================  ======================  =======================================
850 MHz    27 Dec 14:09:09 UTC     27 Dec 15:35:35 UTC     SIGNOFF PASS, 31 checks, record 20/20
1 GHz      27 Dec 15:35:35 UTC     27 Dec 16:47:45 UTC     SIGNOFF PASS, 31 checks, record 20/20
=========  ======================  ======================  =======================================

Sign-off's lock check passed in both grades (``PASS  lock  1 of 1 items
passed, 0 s``), and ``signoff lock`` in the clone printed the lines below.

.. code-block:: text

   pass files: 0 of 2 locked files are missing or changed
   LOCK PASS

The final DEF of each release 1.3 layout and of each ECO layout, against
run 12's, is below.

========  ==========================  ====================================  =========
Grade     Layout                      MD5 of the final DEF                  Run 12
========  ==========================  ====================================  =========
850 MHz   release 1.3 (base)          ``2d8cbf5783a527bfd9eb491539cd7972``  equal
850 MHz   release 1.4 (ECO)           ``3edebe4b24fa7d1cec293a19ada82636``  equal
1 GHz     release 1.3 (base)          ``47251dd76994d69402479fac047a227a``  equal
1 GHz     release 1.4 (ECO)           ``9c7628324d84d5d57a1f57f5eda5f203``  equal
========  ==========================  ====================================  =========

3.2 Check Lines
---------------

The 850 MHz grade's lines (``build/850mhz/eco/signoff/own/signoff.log``,
notes left out but for the frozen check's) are below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  placement    4 of 4 items passed, 85 s
   PASS  design       14 of 14 items passed, 159 s
   PASS  grid         7 of 7 items passed, 217 s
   PASS  frozen       7 of 7 items passed, 258 s
           note: placement: frozen.except allows 15 changes
           note: clock_tree: frozen.except allows 14 changes
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  parasitics   3 of 3 items passed, 330 s
   PASS  electrical   13 of 13 items passed, 333 s
   PASS  slack        42 of 42 items passed, 345 s
   PASS  corners      11 of 11 items passed, 349 s
   PASS  crossings    7 of 7 items passed, 443 s
   PASS  rtl          6 of 6 items passed, 492 s
   PASS  lvs          7 of 7 items passed, 515 s
   PASS  bench        16 of 16 items passed, 649 s
   PASS  coverage     3 of 3 items passed, 1021 s
   PASS  exceptions   3 of 3 items passed, 1153 s
   PASS  constrained  19 of 19 items passed, 1153 s
   PASS  clocks       16 of 16 items passed, 1153 s
   PASS  sdc          21 of 21 items passed, 1154 s
   PASS  macros       11 of 11 items passed, 1205 s
   PASS  power        4 of 4 items passed, 1206 s
   PASS  ir           2 of 2 items passed, 1602 s
   PASS  routing      6 of 6 items passed, 1980 s
   PASS  gatesim      24 of 24 items passed, 2547 s
   PASS  mutants      2 of 2 items passed, 2989 s
   PASS  drc          3 of 3 items passed, 3052 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kiviuq_lzwd_eco: 31 passed; not applicable: antenna, levels, faults

The 1 GHz grade's lines (``build/1ghz/eco/signoff/own/signoff.log``) are
below.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  placement    4 of 4 items passed, 142 s
   PASS  design       14 of 14 items passed, 161 s
   PASS  frozen       7 of 7 items passed, 198 s
           note: clock_tree: frozen.except allows 14 changes
   PASS  electrical   13 of 13 items passed, 237 s
   PASS  parasitics   3 of 3 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  slack        42 of 42 items passed, 241 s
   PASS  corners      11 of 11 items passed, 241 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  crossings    7 of 7 items passed, 304 s
   PASS  lvs          7 of 7 items passed, 376 s
   PASS  coverage     3 of 3 items passed, 536 s
   PASS  rtl          6 of 6 items passed, 537 s
   PASS  bench        16 of 16 items passed, 705 s
   PASS  exceptions   3 of 3 items passed, 711 s
   PASS  constrained  19 of 19 items passed, 711 s
   PASS  clocks       16 of 16 items passed, 712 s
   PASS  sdc          21 of 21 items passed, 712 s
   PASS  macros       11 of 11 items passed, 726 s
   PASS  power        4 of 4 items passed, 1592 s
   PASS  routing      6 of 6 items passed, 1833 s
   PASS  gatesim      24 of 24 items passed, 1834 s
   PASS  ir           2 of 2 items passed, 1939 s
   PASS  mutants      2 of 2 items passed, 2416 s
   PASS  drc          3 of 3 items passed, 2508 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kiviuq_lzwd_1ghz_eco: 31 passed; not applicable: antenna, levels, faults

In both grades the rebuilt views equal the committed ones (``rebuilt``, 4
of 4), and the mutant check's survivors are 2, 7 and 109, as in run 13.

3.3 Figures
-----------

The main figures of both grades are below, against run 13 (13a for the
850 MHz grade, 13b for the 1 GHz grade).

=========================  ================  ================  ================  ================
Figure                     850 MHz, run 13   850 MHz, run 14   1 GHz, run 13     1 GHz, run 14
=========================  ================  ================  ================  ================
setup WNS (SS)             +178.3 ps         +178.3 ps         +93.3 ps          +93.3 ps
hold WNS (FF)              +15.9 ps          +15.9 ps          +15.3 ps          +15.3 ps
static drop, VDD / VSS     2.36% / 2.34%     2.36% / 2.34%     1.79% / 1.82%     1.79% / 1.82%
workload power at TT       130.2 mW          130.2 mW          152.4 mW          152.4 mW
bench bytes per cycle      1.187             1.187             1.188             1.188
fillload bytes per cycle   1.193             1.193             1.193             1.193
twelve runs, Verilator     33.0 s            33.9 s            27.3 s            21.2 s
mutants, all and control   28/30, 19/20      28/30, 19/20      28/30, 19/20      28/30, 19/20
gatesim                    24 of 24          24 of 24          24 of 24          24 of 24
cells added, moved         95, 15            95, 15            78, 0             78, 0
nets rerouted              351               351               297               297
last check's end           3,787 s           3,052 s           3,735 s           2,508 s
=========================  ================  ================  ================  ================

The last row is the time from the start of sign-off to the end of its last
check (``drc``). Run 14's sign-offs ran alone on the machine. The CI dry
run of section 4 and step 14b ran beside the 850 MHz grade's layout stages
and had ended by 14:32 UTC; the review draw of section 3.5 started after
the run had ended.

The record check compared all 20 recorded figures of each grade with
``runs/signoff.csv``. Each equals its recorded value but the 1 GHz
grade's workload power, 152.41 mW against the 152.998 recorded in run 12
(within the 3.06 mW it allows), as in run 13. No ``--record`` run was
made, and the file is unchanged.

3.4 Own Checks
--------------

Each grade's own checks ran after its sign-off. The layer RC correlation
misses in both, so each own-check summary reads ``9 passed, 1 failed``, and
``make signoff`` ended with ``signoff: failed grades: 850mhz 1ghz`` and
exit status 2.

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

3.5 Review Draw of Seed 2
-------------------------

After the run, the review draw of seed 2 ran on the same clone, from
16:54 to 17:01 UTC, with the command below.

.. code-block:: text

   signoff run signoff/kiviuq_lzwd_eco.toml --only coverage,mutants --seed 2 --out build/so14_s2 -j 8

It caught 25 of 30 over all modules, below the bar of 26, and 15 of 20 in
control logic, with control mutants 100 and 110 proved equivalent by the
check. The lines are below; the survivors are 3, 6, 20, 21 and 23 (all) and 92, 95, 99, 108 and
109 (control), those of run 13 but 100.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 101 s
   FAIL  mutants      1 of 2 items passed, 406 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL kiviuq_lzwd_eco (not signed off): 1 passed; failed: mutants; not run: ...

4 Continuous Integration
========================

``.ci/run`` ran on clean clones with an empty HOME, beside run 14d's first
start and then beside its 850 MHz grade. On 8a91d37 all 23 steps passed
in 879 s, but the run failed, because the summary still expected the 22
steps of release 1.4.1; that is the CI check failing on a wrong count.
On 7924f96 it passed: ``23 passed, 0 failed, 23 expected``, in 859 s.

5 Not Done
==========

- ``make signoff`` exits non-zero (``signoff: failed grades: 850mhz
  1ghz``) because the project's layer RC correlation check misses in both
  grades, with run 12's and 13's figures (section 3.4). The cause is in
  the Kiviuq-LZWD Specification, section 12.2; the neighbour-aware
  estimate that would mend it needs a new layout and was not built. Each
  grade is therefore not signed off by the project's own bar, although the
  sign-off command gave SIGNOFF PASS.
- ``test=workload`` misses 1.0 byte per core cycle over its whole window
  at five and six streams (section 2). It stays listed; a workload per
  count whose streams finish together was not written.
- The other stream counts ran on the RTL in the four-state simulator
  alone, at the 850 MHz grade's period. The four-or-more figure is printed
  by sign-off's bench at seven streams, but sign-off does not record it.
- ``make signoff-base`` (release 1.3's layouts with their frozen bench)
  was not run.
- No ``--record`` sign-off was made; ``runs/signoff.csv`` is run 12's and
  run 13's.
- The review draw of seed 2 still misses its bar (section 3.5); mutants
  3, 95 and 108 have no test. The review draw of seed 3 was not run
  again.
- CI cannot run the ECO or a sign-off of the routed layouts.

.. ===========================================================================
.. 11_release_1_3.rst  The 1 GHz grade and release 1.3
.. ===========================================================================

=============================================
Run 11: The 1 GHz Grade and Release 1.3
=============================================

1 Runs
======

Release 1.3 adds a second speed grade of the block, with ``core_clk`` at
1.000 ns, on release 1.2's RTL, outline and locked testbench, and keeps
the 850 MHz grade as released. The grade's limits differ from the 850 MHz
grade's only in the core clock's functional period and in the macro power
that the static drop takes (4.12 and 2.95 mW in place of 3.5 and 2.5 mW).
The budgets and the power grid of the grade were derived first
(Kiviuq-LZWD Specification, section 15) and reviewed by working cases
(Kiviuq-LZWD Design Review, rows 28 to 37).

Each trial below was built with ``make final GRADE=1ghz`` in a worktree
of the named commit, with the files of the main tree at that time where
the change column says so. Slack is the flow's own final report in func
mode at SS (setup) and FF (hold), in ps. Overflow is in global-route
edges over capacity. RC gives ``make check-rc`` on the routed database
(paths of the 1,000 worst outside 5%), where it was run.

=====  ====================================================  ========  ==========  ======  =====  ========  ===========
Trial  Change                                                Commit    Stage       Setup   Hold   Overflow  RC
=====  ====================================================  ========  ==========  ======  =====  ========  ===========
11a    release 1.2's flow, core period 1,000 ps              836f728   clock tree  +96.1   +16.7  n/a       n/r
11b    grade settings, M8 at 21.6 um, sideband buffers at    7c02222   final       +125.9  +14.9  1         n/r
       the pins, scan_mode's output paths at 10 ns
11c    11b, late nets under 200 ps, design repair after the  7c02222   final       +84.4   +13.4  2         n/r
       buffer move
11d    11c, spacing for the 410 late nets of least slack,    c89baec   final       +95.0   +16.0  0         14 (7.43%)
       scan_mode's output paths at 1,176 ps
11e    11d with late nets under 300 ps                       c89baec   final       +88.1   +15.9  0         32 (7.74%)
11     release 1.3, a clean clone                            12df909   sign-off    +93.4   +15.3  0         14 (7.43%)
=====  ====================================================  ========  ==========  ======  =====  ========  ===========

n/a: the trial stopped before global route. n/r: not run. The release's
final DEF is byte-identical to trial 11d's.

2 The Grades in the Build
=========================

``GRADE`` (``850mhz`` by default, or ``1ghz``) selects a settings file,
``flow/grade_850mhz.mk`` or ``flow/grade_1ghz.mk``, and a build folder,
``build/850mhz`` or ``build/1ghz``. The settings file gives the core
clock's period (``CORE_PERIOD_PS``), the sign-off configuration and
every layout setting in which the grade differs; the flow's settings
include it last. The constraints take the period from ``CORE_PERIOD_PS``,
which the flow's environment and each configuration's modes set, and
stop on a missing or unknown value. The 1 GHz grade's settings are the M8
pitch (section 4), the sideband port buffers (section 6) and the late-net
rule (section 5).

The 850 MHz grade was built to its final stage from the new tree three
times. Built from the files of commit 93d60aa before its ``scan_mode``
change, its final DEF equalled release 1.2's byte for byte. With the
flow-only bound of ``scan_mode`` through the scan output gates raised to
the shift period, the DEF differed (at line 5861), since the repair of
the flow's own mode saw other slack on those paths. That bound is now
1,176 ps in both grades, which is the core period of the 850 MHz grade,
and the grade's final DEF equals release 1.2's again (built 20:25 to
20:31 from the files of commit c89baec). Section 8 gives the comparison
of clean builds of commit 67afee5 and of the release commit.

3 Budgets at 1.000 ns
=====================

At face value from run 10's sign-off, the stack push path was 0.7 ps
short at 1.000 ns, the engine-to-stacks push had 13.7 ps, the dictionary
loop 38.0 ps and the sideband registers 47.1 ps (Kiviuq-LZWD
Specification, section 15.2). The grade is synthesized and repaired at
its own period, and trial 11a's clock-tree stage read +96.1 ps in func
mode at SS, with the loop's select cycle at +187.8 ps, stack to packer at
+126.3 ps and the sideband registers at +116.4 ps (``make path-classes
PATHS_STAGE=cts``). No class needed a fix beyond synthesis and repair at
the period, and the useful skew held in reserve for the loop was not
used. Synthesis met its guard band by 3.3 ps (50,164 cells); a slower
synthesis setting gave 1.0 ps and was not taken (Kiviuq-LZWD Tool
Set-up, section 3).

In the flow's own mode trial 11a's clock-tree stage read -3.5 ps, from
``scan_mode`` through the scan output gate of chain 21 to
``scan_out[21]``. The core period bounded that path, which left it 249 ps
against the scan output's 751 ps budget. ``scan_mode`` is held by case
analysis in both sign-off modes, and the path is now bounded at 1,176 ps
in the flow's mode (section 2).

4 Power Grid
============

On run 10's final layout, at 1000/850 of its power and with the grade's
macro power, the project's drop estimate (``make drop-estimate``) read
3.013% (VDD) and 2.977% (VSS) on release 1.2's grid, against sign-off's
2.36% and 2.34% at 850 MHz. A third of the worst drop was on M8, because
the east stacks lie beyond the last M9 pin. M8 at half pitch read 1.860%
and 1.855% and takes no signal track (specification, section 15.4).
Sign-off's ``power`` and ``ir`` checks on trial 11b's final layout, with
their own ``--out``, and the release's sign-off gave the figures below,
beside the project's estimate on the release's own layout and power.

=====  ===================  ===================  ==================  ====================
Rail   Estimate on run 10   Estimate on run 11   Trial 11b sign-off  Release 1.3 sign-off
=====  ===================  ===================  ==================  ====================
VDD    1.860%               1.851%               1.79% (12.5 mV)     1.79% (12.5 mV)
VSS    1.855%               1.834%               1.82% (12.7 mV)     1.82% (12.7 mV)
=====  ===================  ===================  ==================  ====================

The worst point of both rails is the stream 6 stack macro (423.6,
44.1 um), as in release 1.2. The estimate read 0.06 and 0.01 points above
sign-off on the release's layout, and 0.2 points above it on run 10's.

Trial 11b's workload power was 152.5 mW, of which the macros took
139.0 mW, against 130.2 mW and 118.8 mW in release 1.2 (1.17 times).

5 Global Route and the Late Nets
================================

Trial 11b left one M6 edge over capacity after global route. Its
first routes overflowed 79,960 tracks on 30,156 edges, against 44,518 on
17,381 in release 1.2, while the late-net rule (long nets on paths
within 300 ps of failing at the clock-tree stage, at double spacing on
M6 and M7) took 861 long nets where release 1.2 took 410. Lowering the
rule to 200 ps (trial 11c) took 522 nets and still left two edges over,
in the band above stack 3 and the packer slot, where five of the eight
nets on the worst edge were long late nets at double spacing
(``congestion_post_recover_power.rpt``):

::

  violation type: Horizontal congestion
      srcs: net:_012926_ net:_012933_ net:_013375_ net:net2618 net:net2630 net:net5682 net:net7483 net:net8165
      comment: capacity:16 usage:18 congestion:3
      bbox = (316.3500, 96.9000) - (316.9200, 97.4700) on Layer -

Spacing the 410 late nets of least slack, release 1.2's count (trial
11d), ended global route with no edge over capacity. Detailed routing
then went from 17,266 violations to none in three passes. Taking the
rule back to 300 ps with the same spacing (trial 11e) also routed, but
put 32 paths outside the RC limit against 11d's 14, so 11d's settings
were taken.

6 Sideband Port Buffers
=======================

The 1 GHz grade moves the 15 ``sb_*`` output buffers to their pins in
the placement repair step, and runs design repair again. In release
1.2's views the sideband output pins loaded 2.2 to 23.7 fF
(``sb_done[2]``); in release 1.3's they load 0.19 to 0.34 fF.

7 Layer RC Correlation
======================

The layer RC table is the one fitted for the 850 MHz grade on trial 10b's
route, which the grade inherits, as its target asks. ``make check-rc`` on
the release's routed database (run 11, the same layout as trial 11d)
reads:

::

  path delay within 5.0%: FAIL (14 of 1000 outside, worst 7.43%)
  total net capacitance within 8.0%: PASS (-1.39%)

  class             paths outside  nets estimate pF extracted pF  error % net mean %
  stack to packer     257       8   177       1.365        1.459    -6.42      -3.60
  engine to stacks    559       1   423       3.766        4.085    -7.83      -3.94
  dictionary loop      37       5    89       0.684        0.692    -1.22       2.38
  other               147       0   108       0.778        0.816    -4.63      -1.73

Eight of the 14 start at stack 0's ``full_index[6]`` and end in the
packer, which the estimate reads 5.5 to 7.4% fast (707.1 ps against
763.9 ps on the worst). ``make layer-moves`` on trial 11d found that 39 of
the 87 nets on the 14 paths moved more than 5 um between layer bands
from global to detailed routing, the largest a 159 um net that global
routing left on M2 and M3 and the router put on M4 and M5. On the worst
path itself, four nets of 8 to 12 fF by the estimate are late nets
already (three on M4 to M7, one on M6 and M7 at double spacing), and
extraction reads 27 to 43% more capacitance on them than the estimate
does (``nets_estimate.txt`` against ``nets_extracted.txt`` of the
check); the cause of that excess was not found. Widening the late-net
rule to 300 ps (trial 11e) put 32 paths outside, so it was not taken. The miss stands in ``signoff/pending``
with its figures.

8 Release 1.3
=============

8.1 Run
-------

Commit 12df909 was cloned afresh into an empty folder and built with
``make signoff GRADE=1ghz THREADS=8 SIGNOFF_ARGS=--record``, from 20:49
UTC on 26 December 2026: synthesis, the flow to the final stage, the
views, the sign-off command in both modes and every own check. Once the
views were written, ``signoff run signoff/kiviuq_lzwd_1ghz.toml --release
-j 8 --out build/1ghz/signoff/release`` ran on the same layout from 21:06.
The views that the clean build wrote equal the committed ones byte for
byte, and its final DEF equals trial 11d's. The verdict lines were:

::

  SIGNOFF PASS kiviuq_lzwd_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS kiviuq_lzwd_1ghz: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  record       19 of 19 items passed, 0 s

The first is ``make signoff``'s run, which wrote 17 figures to
``runs/signoff.csv``; the second is the ``--release`` run, which compared
them. Both modes passed at every corner: setup +93.4 ps (func, SS), hold
+15.3 ps (FF, func and shift), IR drop 1.79% (VDD) and 1.82% (VSS),
workload power 152.4 mW at TT, 50,143 cells at synthesis, 58,610 placed,
die 128,578.6 um2.

8.2 Own Checks
--------------

The project's own checks ran on the release's layout as the last steps of
``make signoff``, which ended with ``9 passed, 1 failed`` at 22:33 UTC.
Their results are below.

================  ======  ===================================================================
Check             Result  Figure
================  ======  ===================================================================
scan              PASS    32 chains of 14,820 flops shifted, 1,701 cycles at 10 ns
four-state        PASS    0 control outputs unknown after reset
SLVT share        PASS    3.78% of cells (2,218), against at most 25%
floorplan         PASS    pin edges, macro orientation, stack plan, layers, scan flops
layer RC          FAIL    14 of 1,000 paths outside 5% (worst 7.43%), capacitance -1.39%
stage margins     PASS    synthesis +3.3, place +34.0, cts +36.8, grt +60.7 ps over the bands
views             PASS    every port arc within 0.7 ps of flat timing, LEF against the layout
idle power        PASS    10.21% of workload standard-cell power at TT, against at most 15%
================  ======  ===================================================================

8.3 Path Classes against their Budgets
--------------------------------------

The worst path of each functional class at SS in func mode is given
below (``make path-classes``, run 11), against its face value from run
10's sign-off at 1.000 ns (Kiviuq-LZWD Specification, section 15.2).

====================  =====================  ======================
Class                 Face value (ps)        Run 11 sign-off (ps)
====================  =====================  ======================
dictionary loop       +38.0                  +154.6
stack to packer       +117.0                 +93.4
input stream          +479.3                 +544.8
output stream         +697.5                 +594.8
sideband              +47.1                  +141.5
====================  =====================  ======================

The block's worst path is now a stack-to-packer path (stack 2
``push_address[9]`` to the packer's ``item_data[2][113]``), at +93.4 ps.
The stack push path that was 0.7 ps short at face value and the loop,
whose select-cycle budget left 23 ps (section 15.3), met with 93 ps or
more after synthesis and repair at 1.000 ns. The loop's path from
``read_word`` now carries 105 ps of clock to Q, 8 stages of bank select
(234 ps), the bank clash test (38 ps), 3 stages of scheduler (79 ps) and
5 stages of next-address select (237 ps). The output stream, on
``fab_clk``, reads 102.7 ps less than in run 10 (reset drive 210 ps in 5
stages against 151 ps in 4), and the stack-to-packer class 23.6 ps less
than its face value; neither cause was examined further, since both
classes meet with margin.

8.4 Against Release 1.2
-----------------------

The figures of the two releases are compared below, each from its own
release run.

============================  ====================  ====================
Figure                        Release 1.2 (run 10)  Release 1.3 (run 11)
============================  ====================  ====================
core clock period             1.176 ns              1.000 ns
setup slack (func, SS)        +175.3 ps             +93.4 ps
hold slack (FF)               +15.9 ps              +15.3 ps
IR drop VDD / VSS             2.36% / 2.34%         1.79% / 1.82%
workload power at TT          130.2 mW              152.4 mW
cells at synthesis            49,816                50,143
placed cells                  58,176                58,610
standard-cell area            9,840 um2             9,882 um2
SLVT share                    2.68%                 3.78%
idle power share              10.90%                10.21%
clock slew                    30.0 ps               35.4 ps
port skew                     42.6 ps               30.0 ps
RC correlation outside        5 (11.06%)            14 (7.43%)
sideband output pin load      2.2 to 23.7 fF        0.19 to 0.34 fF
============================  ====================  ====================

The layout picture of the release is ``doc/images/final_1ghz.png``.

8.5 The 850 MHz Grade
---------------------

Commit 67afee5 (release 1.2) and commit b118c8f (this release's
commit 12df909 with the port-arc generator added, no file of the flow
changed) were each cloned afresh and built to the final stage with
``make final``, the latter with its default grade, 850 MHz, from 22:15
UTC. The two final DEFs are equal byte for byte (116,649,563 bytes, MD5
2d8cbf5783a527bfd9eb491539cd7972), and equal to run 10's. No difference
was found, so the 850 MHz grade still builds release 1.2's layout, and
its row of ``signoff/pending`` stands as it was. The committed 850 MHz
views differ from release 1.2's only in their first line, which names
the grade's build folder; ``signoff run signoff/kiviuq_lzwd.toml --only
rebuilt`` on a build of the same layout gave ``PASS rebuilt 4 of 4``.

The 850 MHz grade's sign-off configuration, which now names its build
folder and sets ``CORE_PERIOD_PS`` in its modes, was then run whole on
the clean build of b118c8f, after ``make views THREADS=8`` there
(22:38 to 23:45 UTC). It recorded nothing and compared its figures with
release 1.2's:

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS kiviuq_lzwd: 30 passed; not applicable: frozen, antenna, levels, faults

Its setup slack (+175.3 ps), hold slack (+15.9 ps) and power (130.2 mW)
are release 1.2's. The project's own checks were not run again on this
build, since the layout is release 1.2's.

8.6 Not Done
------------

The layer RC correlation of both grades misses (``signoff/pending``). No
top has read either grade's views. The useful skew planned for the loop
was not needed and was not tried. The sign-off command's ``power`` and
``ir`` checks were run early only on trial 11b's final layout; no run of
them before routing was made.

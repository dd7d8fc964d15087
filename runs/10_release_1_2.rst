.. ===========================================================================
.. 10_release_1_2.rst  Split stack row, input hold and release 1.2
.. ===========================================================================

=====================================================
Run 10: Split Stack Row, Input Hold and Release 1.2
=====================================================

1 Runs
======

Release 1.1 (run 09) missed one of the block's own targets, the layer RC
correlation (40 of the 1,000 worst setup paths over 5% from extraction,
worst 9.57%), which it blamed on the track supply of the strip above the
stack row. Its timing models also showed every input padded for hold far
beyond its constraint. This record redesigns the output side of the
floorplan, finds and removes the cause of the input padding, counts the
hold buffers by stage, explains the path-class session's output figure,
and releases 1.2.

Each trial below was built with ``make final`` from the named commit, or
from it with the settings given, and measured with ``make check-rc`` on
its routed database and ``make path-classes PATHS_STAGE=cts`` on its
clock-tree database. Trials that share a clock-tree stage were built
from a copy of it. Overflow is that of the global-route stage, in edges.
The flow builds the same layout from the same inputs whatever the thread
count.

=====  ================================================  ========  =======  ======  ======  ===========  ========
Trial  Change                                            Commit    Outside  Worst   Mean    Capacitance  Overflow
=====  ================================================  ========  =======  ======  ======  ===========  ========
09     release 1.1                                       b5a50bf   40       9.57%   +1.66%  -4.51%       0
10a    port budgets read afresh after the tree           f4f591d   94       9.17%   +1.12%  -4.06%       0
       (section 4), release 1.1 floorplan
10b    split stack row, table of run 09                  d04cecf   28       11.04%  +0.65%  -4.03%       0
10c    west stack row, table of run 09                   d04cecf   68       15.89%  -1.88%  -4.85%       47
10d    10b with all 1,139 late nets at double spacing    d04cecf   4        5.48%   +0.59%  -0.62%       81
10e    10a with all 1,698 late nets at double spacing    d04cecf   16       8.36%   +0.86%  -0.05%       129
10f    10c with all 1,907 late nets at double spacing    d04cecf   157      26.86%  +1.47%  -1.33%       333
10g    split row, table fitted on 10b, output ports      d7ea5bc   77       8.86%   -0.38%  -3.92%       1
       beside the strip
10h    10g with all 790 late nets spaced                 d7ea5bc   24       9.61%   +1.19%  -2.42%       1
10i    10g with the 410 long late nets spaced            d7ea5bc   5        8.29%   +0.11%  -2.71%       0
10j    10g with the 600 late nets of least slack spaced  d7ea5bc   25       7.85%   +1.22%  -2.59%       1
10l    10i with the sideband ports 1.5 um apart west     da504ce   21       6.61%   +1.24%  -2.77%       3
       of the clock entry, global-route hold margin 16
10n    10i with the global-route hold margin 16          da13d85   5        11.06%  -0.12%  -2.51%       0
10o    10n with hold left to the global-route stage      9317216   18       9.69%   n/r     -2.43%       0
       (CTS_HOLD_REPAIR = 0)
=====  ================================================  ========  =======  ======  ======  ===========  ========

Trial 10k (10l's pins without the hold margin) stopped in its ECO stage
when the build disk filled, and 10m (10l with setup repair at global route
kept to failing paths) and 10o were built for the hold buffers of section
5. n/r: not recorded. The release takes 10n's flow, and its layout is
10n's.

2 Output-Side Floorplan
=======================

2.1 Arrangements
----------------

The output side carries the engine's pushes into the seven stacks, their
128-bit read words into the packer, and the packer's beats through the
output FIFO to the east edge. Three stack rows were built to global route
with the same netlist and constraints, all on the south edge and in the
orientations of the specification:

- east, release 1.1: a lone stack facing west and three pairs, ending
  under the dictionary row's east end, the packer in the 38.6 um strip
  above them
- split: the packer's slot (two row channels, 36.7 um) inside the row,
  faced by one stack from each side, a pair on each side and the lone
  stack at the west end, ending under the dictionary row's east end
- west: three pairs and a lone stack facing east, ending west of the
  core clock's entry, the packer and the output FIFO in the south-east
  corner

The figures of each, unspaced and with every late net at double spacing
as in trial 09d, are below. Setup is each class's worst path at the
clock-tree stage (SS, func, placement estimate); the stack-to-packer
residual is the estimate against extraction of the nets of 2 fF and more
on the class's paths among the 1,000 worst, all on the table of run 09.

==========================  ========  ========  ========
Figure                      East      Split     West
==========================  ========  ========  ========
trial, unspaced / spaced    10a/10e   10b/10d   10c/10f
overflow, unspaced          0         0         47
overflow, spaced            129       81        333
dictionary loop, cts        +184.8    +250.4    +277.2
stack to packer, cts        +141.7    +137.1    +106.8
input stream, cts           +585.3    +571.7    +405.8
output stream, cts          +574.2    +648.5    +606.6
sideband, cts               +165.9    +214.5    +106.9
stack to packer residual,   -4.95%    -5.78%    -12.82%
unspaced
stack to packer residual,   -3.35%    -8.14%    -5.33%
spaced
paths outside, unspaced     94        28        68
paths outside, spaced       16        4         157
==========================  ========  ========  ========

The west row put the packer and FIFO in the open south-east corner, but
its read words then all crossed the row's east end, and it overflowed
unspaced, read the stack-to-packer nets 12.8% under extraction and slowed
the stack-to-packer class by 35 ps against the east row. The east and
split rows both routed without overflow unspaced. The split row put 28
paths outside against the east row's 94, read the dictionary loop 66 ps
and the sideband 49 ps better at the clock-tree stage and the stack to
packer 4.6 ps worse, and overflowed less with every late net spaced (81
edges against 129), so it was taken. The pictures at global route are
runs/images/10a_east_grt.png, 10b_split_grt.png and 10c_west_grt.png
(cells and pins, drawn by ``make`` from each global-route DEF).

2.2 Split Row
-------------

The derivation is in the specification's section 11.2. Working concrete
cases through it before the first routed layout found the output ports
behind the east stack and the sideband ports in the packer's slot (design
review rows 19 to 27). The pins were moved (commit d7ea5bc) and the
floorplan check gained a test for ports behind a macro, which failed on
10b's placement with 70 ports and passes since. With the sideband out of
the slot, the placer put the packer into it: on 10g the stack-to-packer
class rose from +137.1 to +337.7 ps at the clock-tree stage and left the
1,000 worst setup paths.

3 Layer RC Correlation
======================

``make rc-fit`` from end to end on 10b wrote the table of release 1.2
(commit d616b78): timed on 10b it read the worst paths +0.73% slow on
average, with 26 outside. ``make check-rc`` now also gives the compared
paths by class, with the capacitance of the nets that they drive. Built
with the table, the split row's worst paths moved from the stacks to the
engine's push bytes (engine to stacks), whose nets read 10.1% under
extraction unspaced. Spacing the long late nets closed most of it with
global route free of overflow; spacing the medium ones as well filled the
strip again.

==================  ==========  ==========  ==========  ==========
Class (nets >=      10g, none   10i, long   10j, 600    10h, all
2 fF)               spaced      spaced      spaced      spaced
==================  ==========  ==========  ==========  ==========
engine to stacks    875 paths,  793, 0      938, 23     922, 18
                    75 out,     out,        out,        out,
                    -10.12%     -7.08%      -4.37%      -5.49%
stack to packer     1, 0,       1, 0,       1, 0,       1, 0,
                    -3.80%      +4.78%      -9.80%      -0.40%
dictionary loop     39, 0,      66, 0,      19, 0,      28, 0,
                    +3.93%      -1.08%      -0.85%      -2.54%
other               85, 2,      140, 5,     42, 2,      49, 6,
                    -6.81%      -3.94%      -3.18%      -4.56%
overflow            1           0           1           1
==================  ==========  ==========  ==========  ==========

On 10i the five paths outside were all sideband output paths (sb_error
and sb_done, 230 to 300 ps long, errors of -8.29 to +7.27%), whose
register-to-port nets read up to 12 ps apart from their estimate in
either direction: the estimate and extraction disagree on the last wire
into a port by a few ps, which is over 5% of so short a path. Moving the
ports 1.5 um apart (10l) left the same errors, so their spacing is not
the cause.

The release layout is 10n's. Its five paths outside, and the nets that
drive them, are below (``make check-rc`` on 10n; estimate and extraction
of the net's wire, fF). The port nets themselves are not in the comparer's
net list.

===================================================  =======  =================================
Path                                                 Error    Nets furthest off (est. / ext.)
===================================================  =======  =================================
sideband ``sb_error[0]`` register to port            +11.06%  register to inverter 4.70 / 4.12
sideband ``sb_done[2]`` register to port             -7.35%   register to inverter 2.79 / 3.06
sideband ``sb_done[1]`` register to port             -7.02%   register to inverter 3.36 / 4.42
stack 6 ``push_address[3]`` to ``sb_idle``           +5.26%   fanout nets 17.26 / 13.58 and
                                                              3.22 / 2.47
output FIFO ``write_free[3]`` to slot 5's clock      +5.17%   fanout nets 17.11 / 14.21 and
gate enable                                                   20.39 / 18.21
===================================================  =======  =================================

The errors run both ways, and the worst 1,000 paths read -0.12% on
average with a median of 0.55%, so no class is read systematically fast.
What remains is the error of single nets against a per-layer table: a
short sideband path (230 to 260 ps) goes over 5% with 15 to 25 ps of
error on its one long net, and two long paths go just over it on
high-fanout nets that the estimate reads 10 to 27% heavy. The track
supply no longer limits it: the split row routes the long late nets at
double spacing without overflow. Spacing the medium late nets as well
(10h, 10j) brought back an overflowed edge and 19 more paths outside.
The sideband ports stand 0.66 um apart in the 18.5 um between the clock
entry and the stack row, and their output pins load up to 23.7 fF
(``sb_done[2]``) where run 09's largest was 12.9 fF, so their buffers
stand away from the packed pins; that weakness was not pursued further.

4 Input Ports' Hold
===================

4.1 Cause
---------

The clock-tree and global-route hooks read the constraints again on top
of the stage's own SDC. The port budgets set their minimum input delay
with -add_delay, because scan_en carries one on each clock, so the second
reading added the delay that counts from the registers' mean clock
arrival beside the placement stage's delay, which counts from the clock
port, and the earlier of the two set every input's hold check. The
stage's SDC, as the flow wrote it, shows both:

::

    set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay [get_ports {s_axis_tvalid}]
    set_input_delay 0.0000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {g_stream[5].u_buffer.g_slot[7].word[69]$_DFF_P_/CLK}] [get_ports {s_axis_tvalid}]

Repair then padded every input for the clock latency (about 125 ps at
FF). flow/port_budgets.tcl removes every port delay before the
constraints are read again (commit f4f591d), in both hooks, and the stage
reports read the constraints afresh. ``make input-hold`` times each input
group's fast-corner hold slack at each stage with the SDC that the stage's
repair read (own) and with the constraints alone, on run 09's databases:

=========  =========  =========  =========  =========  =========  ========
Group      place      cts own    cts alone  grt own    grt alone  sign-off
=========  =========  =========  =========  =========  =========  ========
s_axis     +30.9      +21.1      +144.7     +44.9      +168.5     +164.5
m_axis     +63.3      +32.9      +156.5     +60.3      +183.9     +184.6 *
sideband   +30.0      +23.6      +170.2     +19.8      +167.2     +166.9
scan_core  +38.8      +18.2      +164.8     +17.0      +164.4     +159.7
scan_fab   +4.1       +18.0      +141.5     +75.0      +198.6     +192.4
=========  =========  =========  =========  =========  =========  ========

\* from sign-off's fast extraction timed with the constraints alone, since
sign-off's table names no path from m_axis_tready. The ECO stage already
read the constraints alone (+164.5 ps for s_axis).

The same report on the release layout (trial 10n's; sign-off's column
from the release run) is below. Each input now stands at the hold margin
of the stage that repaired it, and no stage reads a delay that the
constraints do not set.

=========  =========  =========  =========  =========  ========
Group      place      cts        grt        ECO        sign-off
=========  =========  =========  =========  =========  ========
s_axis     +31.3      +17.1      +22.6      +21.1      +20.8
m_axis     +56.6      +30.3      +31.4      +28.1      +27.2
sideband   +27.2      +19.7      +31.0      +40.2      +40.0
scan_core  +41.2      +24.6      +29.4      +32.6      +32.1
scan_fab   +1.8       +19.4      +21.7      +20.5      +19.8
=========  =========  =========  =========  =========  ========

The effect on the hand-off views, the hold buffers on input paths and
the setup of the input paths is below. The hold arc is the largest value
of each input's hold tables in the fast model (``views/``), the largest
of the group; the buffers are those that ``make hold-classes`` gives to
input ports after the ECO stage; setup is sign-off's at SS in func mode.

=============================  ==========  ==========
Figure                         Run 09      Release 1.2
=============================  ==========  ==========
hold arc, s_axis               -44.5 ps    +98.1 ps
hold arc, m_axis_tready        -63.8 ps    +97.7 ps
hold arc, sb_enable            -18.6 ps    +127.6 ps
hold arc, scan_in[20:0]        -3.3 ps     +141.1 ps
hold arc, scan_in[31:21]       -67.1 ps    +108.7 ps
hold buffers on input paths    1,388       191
setup, input stream            +139.1 ps   +479.3 ps
setup, sb_enable               +115.0 ps   +407.8 ps
setup, worst scan input        +90.3 ps    +344.6 ps
=============================  ==========  ==========

A positive hold arc asks the top to hold an input that long after the
clock edge at the block's clock port: the port budget lets an input change
from the registers' mean clock arrival (130 ps for fab_clk and 157 ps for
core_clk at FF), and the block no longer delays its inputs to cover an
earlier change that no constraint allows.

5 Hold Buffers After the Tree
=============================

``make hold-classes`` counts the hold buffers of each stage database by
the class of the endpoint that each buffer serves, timed with the
project's constraints. The counts of run 09 and of the release layout are
below. A buffer goes to the endpoint of least slack among those it feeds,
so buffers move between the macro and functional classes as the stages'
slacks change, while the total only grows.

==================================  =====  =====  =====  =====  =====  =====
Class                               09     09     09     1.2    1.2    1.2
                                    cts    grt    ECO    cts    grt    ECO
==================================  =====  =====  =====  =====  =====  =====
scan hop under one leaf gate        170    205    207    114    124    124
scan hop between gates or units     316    423    434    291    386    398
functional register to register     572    1,066  1,312  1      1,460  1,469
macro inputs                        2,160  1,986  1,876  1,320  828    830
crossings and reset paths           90     108    109    0      6      7
input ports and other               988    1,403  1,403  100    183    191
total                               4,296  5,191  5,341  1,826  2,987  3,019
==================================  =====  =====  =====  =====  =====  =====

The input ports' 1,197 buffers went with the fix of section 4. At global
route, run 09 added 895 buffers and trial 10i 1,181. Trial 10i's log
shows why: its repair found 477 endpoints between 16.1 and 17 ps, after
the clock-tree stage had padded every endpoint to 17 ps on the placement
estimate, and put 1,181 buffers on them. Timed on that database, the two
estimates differ by -1.5 to +0.8 ps (10th to 90th percentile), so the
global-route stage re-padded its predecessor's margin for the change of
estimate. The global-route stage now aims at 16 ps, the error of its own
estimate against extraction (16.1 ps at 99.5% of endpoints on run 08),
and not at the clock-tree stage's 17 ps (commit da504ce). It still found
401 endpoints under 16 ps on 10n and added 1,161 buffers, so for most of
them the estimate moved by more than a picosecond. Two other causes were
tried and ruled out:

=========  ==================================================  ===================================
Trial      Change                                              Global-route stage
=========  ==================================================  ===================================
10l        margin 16 (with the sideband pins moved)            1,069 cells resized with no setup
                                                               miss, 192 endpoints, 751 buffers
10m        10l with setup repair kept to failing paths         1 cell resized, 192 endpoints,
                                                               750 buffers
10o        10n with no hold repair at the clock-tree stage     987 endpoints, 2,239 buffers
=========  ==================================================  ===================================

The sizing of cells on paths that met (10m) was not the cause. Leaving
hold to the global-route stage (10o) padded once, on the closer estimate,
and ended with 2,754 buffers against 10n's 3,019 and 11.8 um2 less cell
area, but put 18 paths outside the RC target against 5, so it was not
taken. What remains is the placement estimate's error on some hundreds of
short hold paths, which a repair on global routes at the clock-tree stage
would remove; that was not tried.

The standard-cell area and the power of both releases are below (sign-off,
and ``make check-idle-power`` for the idle share).

==================================  ============  ============
Figure                              Run 09        Run 10
==================================  ============  ============
hold buffers after the ECO stage    5,341         3,019
standard-cell area                  10,028 um2    9,840 um2
placed cells                        60,239        58,176
workload power at TT (all)          130.3 mW      130.2 mW
of which macros                     118.8 mW      118.8 mW
idle standard-cell power            10.48%        10.90%
==================================  ============  ============

6 Path-Class Session
====================

``make path-classes`` read the output class 31.4 ps below sign-off on run
09. Timed again in OpenSTA on the same layout and sign-off's SS
extraction, the path (u_fab_reset.stage2_n to m_axis_tvalid) gave
sign-off's +659.7 ps. For a port budget with a reference pin, sign-off
takes the reference register's late clock arrival into an output's setup
check (239.9 ps); the router's timer, in which the session runs, takes
its early arrival (201.9 ps) less 6.6 ps of reconvergence credit, and it
chose another register at the same mean arrival (220.3 ps). Inputs take
the late arrival in both and agree within 2.5 ps. The script's summary now
prints this under the class (commit b407403); the figure is not corrected.

7 Release 1.2
=============

7.1 Run
-------

Commit 67afee5 was cloned into an empty folder and built with ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` on 26 December 2026: synthesis
and layout to GDS from 17:08 to 17:20 UTC, the views until 17:21, the
sign-off command (``-j 8``) until 18:17 and the own checks until
18:37. The layout is trial 10n's (the routed and final DEFs are equal
byte for byte), and the committed views equal the ones that ``make views``
wrote. ``signoff run signoff/kiviuq_lzwd.toml --release`` then ran in the
same folder from 18:18 UTC, with its own output folder. The last lines of
each are below.

::

    PASS  drc          3 of 3 items passed, 3404 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kiviuq_lzwd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run ended at 19:14 UTC:

::

    PASS  drc          3 of 3 items passed, 3328 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kiviuq_lzwd: 30 passed; not applicable: frozen, antenna, levels, faults

7.2 Own Checks
--------------

``make signoff`` ran every own check on the final layout, and 9 of its 10
steps passed. The results are given below.

=================  ======  ==================================================
Step               Result  Figure
=================  ======  ==================================================
views              PASS    LEF, Liberty at three corners, SPEF, SDC
signoff            PASS    29 checks, both modes
scan               PASS    32 of 32 chains, 1,701 cycles
four-state         PASS    0 control outputs unknown after reset
slvt               PASS    2.68% of cells (1,561)
floorplan          PASS    edges, keep-outs, orientation, stack plan, ports
                           clear of macros, chains, layers
rc-correlation     FAIL    5 of 1,000 outside 5%, worst 11.06%, mean -0.12%;
                           capacitance -2.51% passes
stage-margins      PASS    synthesis +3.7, place +35.9, cts +65.1, grt +117.4
                           ps over the bands; sign-off +175.3 ps
views-check        PASS    every arc within 0.5 ps, 25 ports
idle-power         PASS    10.90% of the workload's standard-cell power
=================  ======  ==================================================

``make path-classes``, ``make input-hold`` and ``make hold-classes`` then
ran on the same layout (sections 4 and 5). ``make rc-fit`` on trial 10n's
route (the same layout) wrote a table that reads its own worst paths
-0.18% on average with 3 outside (worst +11.39%); it was not taken,
because a build with it moves the layout again.

7.3 Before and After
--------------------

The figures of release 1.1 and release 1.2 are given below, from sign-off
unless named.

==================================  ================  ================
Figure                              Run 09            Run 10
==================================  ================  ================
setup, func, SS                     +90.3 ps          +175.3 ps
hold, func and shift, FF            +15.9 ps          +15.9 ps
static IR drop, VDD and VSS         2.39%, 2.36%      2.36%, 2.34%
workload power at TT                130.3 mW          130.2 mW
standard-cell area                  10,028 um2        9,840 um2
cells at synthesis, placed          49,827, 60,239    49,816, 58,176
clock slew, port skew               42.8, 31.2 ps     30.0, 42.6 ps
RC correlation, outside and worst   40, 9.57%         5, 11.06%
RC correlation, mean, capacitance   +1.66%, -4.51%    -0.12%, -2.51%
views check, worst arc              within 0.6 ps     within 0.5 ps
hold buffers, input paths           1,388             191
synthesis margin over its band      +1.6 ps           +3.7 ps
==================================  ================  ================

The layout picture is doc/images/final.png, and the placed block is
doc/images/placed.png (both drawn by ``make`` from the release's DEFs).
Nothing of the RTL or the testbench changed.

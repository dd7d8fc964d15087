.. ===========================================================================
.. 04_global_route_overflow.rst  Stack data over the stack macros
.. ===========================================================================

=============================================
Run 04: Global-Route Overflow at the Stacks
=============================================

1 Runs
======

All runs below used 4 threads on the RTL of commit 0c72034 and the flow of
commit 6fc06fd, on 26 December 2026. The baseline repeats run 03 from the
same netlist (``make grt final``, 00:32 to 00:38 UTC). Run 04 is ``make
synth``, ``make final`` and ``make grt`` after the synthesis change of
section 3 (00:26 to 00:32 UTC). The baseline's final stage reproduced run
03's report exactly (+108.3 ps setup, -7.1 ps hold on 141 endpoints, 81,528
cells, router violations 6,909, 1,347, 411, 175, 78, 0). Its global-route
report reads +36.1 ps setup and +23.8 ps hold, against run 03's +35.5 ps and
+14.5 ps at 8 threads. Sign-off was not run.

2 Cause
=======

Global routing of the baseline ended with 28 gcell edges over the adjusted
capacity after the first route and 21 after the repairs, each by one track.
In the report the edges fall into four groups. The report names no layer,
so the layers are those of the route guides across each edge.

=========================  ==============  ===========  ========================
Place                      Direction       Edges        Layers
=========================  ==============  ===========  ========================
stack 2 pin edge, x 307.5  horizontal      9            M6 into the macro
stack 1 pin edge, x 288.4  horizontal      3            M6 into the macro
strip above stack 1        horizontal      12           M2, M4, M6
stack 1-2 channel          vertical        4            M3, M5
=========================  ==============  ===========  ========================

A typical entry at the pin edge of stack 2 is shown below. Of the seven
nets, one is read data of stack 5, three come back from read-select gates
in the stack 3-4 channel, and three run from the stack 1-2 channel to the
packer's item multiplexers and other gates east of stack 2.

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:_015572_ net:_017585_ net:_024696_ net:_024702_ net:_024839_ net:_025187_ net:net3196
       comment: capacity:6 usage:7 congestion:1
       bbox = (307.2300, 18.8100) - (307.8000, 19.3800) on Layer -

The stack macros block M1 to M4, and M5 and M7 run vertically, so M6 is
the only layer on which a wire crosses a stack. Of the 356 nets in the
overflowing gcells, 67 end on a stack pin, 46 connect to a hold buffer
and 7 are clock nets. The rest belong to the stack datapath and the packer.
Of the 11,886 hold buffers in the layout, 9,559 end on scan inputs and 73
on stack write-data pins, so hold buffering at the stack pins is not the
cause.

The cause is the placement of the stacks' word registers. Synthesis
flattened each stack's drain multiplexer (buffer word, completed word or
macro read data, 128 bits) into the packer's capture select. In the cone
of one bit that was traced (item bit 57), each first gate took the same
word of three streams, for example the buffer word of streams 0, 1 and 2,
so the placer drew all 1,792 word registers of the seven stacks into one
cluster in the stack 1-2 channel and the strip above stacks 0 and 1. The
write data of stacks 3 to 6 then ran from that cluster back over stacks 2
and 3 to their pins, and their read data ran the other way. The guides
crossed stacks 2 and 3 with 422 and 562 nets on M6, and at the pin edge of
stack 2 they held 5.0 to 5.8 wires per gcell row, against a capacity of 6,
from y 0 to 40 and from y 60 to 80.

The word registers of each stream lay at these centres in the baseline.

==========  ======================  =====================  ===================
Stream      Stack pins at x (um)    Word registers (um)    In run 04 (um)
==========  ======================  =====================  ===================
0           253.7                   255, 81                247, 63
3           343.0                   285, 77                349, 61
5           396.9                   306, 74                401, 68
6           415.3                   306, 72                406, 86
==========  ======================  =====================  ===================

3 Fix
=====

Synthesis now keeps the reversal stack as a module and writes the
netlist flat, with the same names (tools/README.rst, section 3). The drain
multiplexer is built inside each stack, so each stack's word registers and
multiplexer are placed at its own pins, and only the 128-bit drain data
crosses to the packer. The netlist has 49,728 cells, against 50,720 before,
and ``make equiv`` and ``make equiv-place`` prove it equal to the RTL. The
floorplan and the layout scripts are unchanged.

The M6 crossings over the stacks fell as follows.

==========  =====  =====  =====  =====  =====  =====  =====
Stack       0      1      2      3      4      5      6
==========  =====  =====  =====  =====  =====  =====  =====
baseline    271    324    422    562    456    455    47
run 04      206    189    79     99     126    187    38
==========  =====  =====  =====  =====  =====  =====  =====

4 Results
=========

The table compares the baseline with run 04. The flow's own final report
extracts once in a session that holds both timing corners. The per-corner
rows come from one extraction of the final database read into each corner,
as the hold ECO stage does, in mode func.

=====================================  ==============  ==============
Figure                                 Baseline        Run 04
=====================================  ==============  ==============
overflow, first global route (edges)   28              0
overflow, after grt repairs (edges)    21              0
M6 usage, global route                 17.13%          12.75%
total usage, global route              9.87%           8.86%
global-route wire length (um)          886,089         806,618
grt setup, SS, func (ps)               +36.1           +57.4
grt hold, FF, func (ps)                +23.8           +24.2
final setup, SS, flow report (ps)      +108.3          +105.2
final hold, FF, flow report (ps)       -7.1 (141)      -14.5 (49)
final hold, SS, flow report (ps)       +12.2           -5.1 (12)
final setup, SS, per corner (ps)       +28.6           +57.3
final hold, FF, per corner (ps)        +19.9           +19.3
router violations by iteration         6,909 to 0      6,643 to 0
router violations at the end           0               0
hold buffers, clock tree stage         11,209          11,287
cells, final                           81,528          79,665
cell area, final (um2)                 10,910.9        10,835.9
=====================================  ==============  ==============

``make check-floorplan``, ``make check-place`` (modes func and shift) and
``make check-scan`` (32 of 32 chains, 1,701 cycles) pass on run 04.

5 Other Layouts Tried
=====================

Each was judged at global route from the same netlist as the baseline,
with the change held in a scratch hook and not kept. Where the stacks
moved, the sideband ports on the south edge moved with them. The overflow
is after the first route and after the repairs, and setup is the stage
report's in mode func (n/a where that report was not read).

=============================================================  =============  ===============
Change                                                         Overflow       grt setup
=============================================================  =============  ===============
baseline                                                       28, 21         +36.1
stack 1-2 channel capped at 30% density                        2,222, 1,954   +52.7
stack 1-2 and 3-4 channels capped at 30% density               578, 1,410     -100.4
lower half of the stack 1-2 channel closed to cells            128, 94        n/a
lower half of the stack 1-2 channel capped at 25% density      122, 108       n/a
stack 1-2 channel widened to 36 um                             94, 90         +35.4
stack row moved 50, 100, 125 and 150 um west                   55 to 361      +27.6 to +59.3
each stack east of the stack 1-2 channel with its own channel  255, 241       +89.6
every stack with its pins west and its own channel             496, 477       +37.7
channel foot kept with rows                                    104, 90        +35.7
channel mouth flare of 12 um                                   57, 42         +58.9
placer routability target of 0.9                               28, 17         +37.1
packer item queue fenced into the stack 1-2 channel            1,338, 1,274   -44.6
word registers of streams 3 to 6 fenced at their own stacks    1,787, 1,586   -2.8
=============================================================  =============  ===============

Every placement change moved the cluster, or split it so that data crossed
the stacks both ways. None reduced the traffic, which followed from the
netlist's select structure.

6 Open Items
============

- The flow's own final report reads hold at -14.5 ps on 49 endpoints at
  FF and -5.1 ps on 12 at SS, against -7.1 ps on 141 and +12.2 ps in the
  baseline. The misses are mostly scan-input hops from the engine's
  read-word registers into the extractors and the packer, and four are
  write-data pins of dictionary bank 0. Read per corner, hold is met
  (+19.3 ps), and the hold ECO stage found no violation. Sign-off has not
  been run on this layout, so neither reading is confirmed.
- Sign-off, the layer RC correlation, the stage margins, the idle-power and
  four-state checks and the size trial were not run on run 04. The figures
  of the README stay those of run 03 until sign-off runs again.
- The count of ``flow/route_figures.py`` reads 20 overflowing edges in the
  baseline where the router reports 21, because one edge of the congestion
  report lists fewer nets than its capacity.

.. ===========================================================================
.. integration.rst  Hand-off datasheet for chip integration
.. ===========================================================================

==============================
Kiviuq-LZWD Integration
==============================

1 Design
========

Kiviuq-LZWD is a hardened block of the printer controller that decodes seven
TIFF-style LZW streams at once. It comes in two speed grades, with
``core_clk`` at 850 MHz or at 1 GHz, on the same RTL, outline and pins.
Sections 1 to 10 give the 850 MHz grade, and section 11 gives where the
1 GHz grade differs. Compressed data arrives from the DMA on a
64-bit AXI4-Stream at the west edge, and decoded bytes leave for the image
pipeline on a second one at the east edge. Both streams run on ``fab_clk``
(533 MHz), the decoder runs on ``core_clk`` (850 MHz), and the controller
sees the block through a sideband on ``core_clk``. The two clocks are
asynchronous. The block is one flat layout in ASAP7 with 21 SRAM macros
(14 fakeram7_2048x39 dictionary banks and 7 fakeram_256x128 stacks), closed
at the SS corner.

The transfer rules for the source, the sink and the controller are given in
Kiviuq-LZWD Interface, and the structure and budgets behind the figures here
in Kiviuq-LZWD Specification. The notes give release 1.4, which run 12
built from a clean clone of commit 213e21c. Run 12 put the ``reverse_bits``
ECO into each grade's release 1.3 layout (run 10's at 850 MHz, run 11's at
1 GHz), and its sign-off command (signoff 1.6d) gave the verdict PASS for
both grades. Every figure names the run whose layout it was read from. A
figure that was read on a release 1.3 layout says so, and says what
release 1.4 changes in it. Section 12 lists what changed for the top.

The grid pitches of section 6 and the keep-out distances of section 7 come
from the flow scripts, which give the 850 MHz grade the same values as in
run 07, and the ECO changed neither. The proposed 2 um halo around the
block has not been tried on a top.

The main physical figures of run 12's 850 MHz layout are listed below.

==============================  ==========================================
Item                            Value
==============================  ==========================================
die (outline)                   438.102 x 293.490 um, 128,578.6 um2
core                            433.782 x 289.170 um, 2.160 um inside
cells at synthesis              49,935
placed cells (sign-off count)   58,271
utilization                     53.82%
routing layers                  M2 to M7 for signals, M8 and M9 for power
==============================  ==========================================

The cells at synthesis are sign-off's count for run 12's synthesis of the
patched RTL, from which the patch was derived. The layout itself keeps
release 1.3's 58,176 placed cells and adds the patch's 95. The placed cells
were counted in run 12's final DEF as sign-off counts them, without the
macros and the fill, tap and decap cells. The utilization is the
standard cells (9,852 um2 in sign-off), the tap cells (414 um2) and the
macros (57,249 um2) over the core.

2 Hand-off Files
================

``make views ECO=1`` writes the hand-off files of release 1.4 from the
final layout into ``build/850mhz/eco/views`` (``build/1ghz/eco/views`` with
``GRADE=1ghz``). The abstract LEF and the three Liberty files are also
committed, so that the top can be built without a layout run. Release 1.4's
are in ``views/eco`` and ``views/1ghz/eco``, and release 1.3's stay in
``views`` and ``views/1ghz``. The release 1.4 files match byte for byte the
ones that run 12's ``make views`` wrote. The Liberty files carry the setup
tables shifted as described below. The LEF differs from release 1.3's only
in its first line, which names the layout. The files are listed below.

=========  ==============================  ===========  ===============================================
View       File                            Committed    Contents
=========  ==============================  ===========  ===============================================
GDS        ``kiviuq_lzwd.gds``             no           layout with standard cells and macros merged
LEF        ``kiviuq_lzwd.lef``             yes          abstract with outline, pins and obstructions
Liberty    ``kiviuq_lzwd_slow.lib``        yes          timing model at the slow corner, mode func
Liberty    ``kiviuq_lzwd_typical.lib``     yes          timing model at the typical corner, mode func
Liberty    ``kiviuq_lzwd_fast.lib``        yes          timing model at the fast corner, mode func
netlist    ``kiviuq_lzwd.v``               no           final flat netlist with scan and clock tree
SPEF       ``kiviuq_lzwd.spef``            no           parasitics of the final layout
SPEF       ``kiviuq_lzwd_slow.spef``       no           copy of ``kiviuq_lzwd.spef`` for the slow corner
SPEF       ``kiviuq_lzwd_typical.spef``    no           copy of ``kiviuq_lzwd.spef`` for the typical corner
SPEF       ``kiviuq_lzwd_fast.spef``       no           copy of ``kiviuq_lzwd.spef`` for the fast corner
SDC        ``kiviuq_lzwd_func.sdc``        no           the block's constraints in mode func
SDC        ``kiviuq_lzwd_shift.sdc``       no           the block's constraints in mode shift
=========  ==============================  ===========  ===============================================

Each step also leaves its log beside the files (``views_extract.log``,
``views_abstract.log``, ``views_<corner>.log`` and ``views_<mode>.log``).

The corners are named as below. The macros have a typical view only, which
every corner reads (section 10).

=========  ==============  =======  ===========
Corner     Cell library    Supply   Temperature
=========  ==============  =======  ===========
slow       SS              0.63 V   100 C
typical    TT              0.70 V   25 C
fast       FF              0.77 V   0 C
=========  ==============  =======  ===========

The parasitics are extracted once, in OpenROAD from the final DEF with the
platform's via resistance on the cut layers, as sign-off extracts them.
ASAP7 has one set of extraction rules, so the three corner files are copies
of ``kiviuq_lzwd.spef`` and differ only in the corner they are read with.
On run 12's layouts of both grades the views' SPEF differs from sign-off's
SS, TT and FF files (round 12a's sign-off run) only in its date line. The hold repair after routing
and the ECO's repair round extract in the same way, so the layout was
repaired on the parasitics that sign-off reads.

Each Liberty file is written in a session that loads its corner alone,
because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the top. Its arcs count from the
clock ports, so they include the block's own clock tree (section 4). It is
written from the constraints without their input drivers, which would
otherwise be counted into every arc. The top then applies its own drivers.

The router's model writer follows no cell arc that starts at an output pin
on the paths from the inputs. In ASAP7 these are the CON to SN arcs of the
full and half adders, which flat timing takes. Each Liberty session
therefore times every input flat with and without those arcs, and shifts
each setup or hold table whose arc differs by the difference, marked by a
comment in the file. The shifts on run 12's 850 MHz layout are listed below
in ps, from the logs of ``make views ECO=1`` in ``build/850mhz/eco/views``,
and they equal run 10's. No hold table changed. The
clock-to-output arcs are left as written, because the writer follows the
adders' arcs on the paths to the outputs (seen on a test netlist of two
adders).

=====================  ==========  =====  =====  =====
Port                   Arc         SS     TT     FF
=====================  ==========  =====  =====  =====
``s_axis_tdest[0]``    setup fall  4.81   3.18   1.82
``s_axis_tdest[1]``    setup fall  7.41   4.89   2.90
``s_axis_tdest[2]``    setup fall  4.35   0      0
``s_axis_tdest[2]``    setup rise  0      2.81   2.70
``s_axis_tvalid``      setup rise  4.35   0      0
=====================  ==========  =====  =====  =====

``make check-views`` compares the arcs of 25 ports in each Liberty file
with flat timing of the extracted block, at zero transition on the ports,
within 5 ps. In run 12's own run of the check, every arc of the committed
files lies within 0.6 ps at 850 MHz and 0.7 ps at 1 GHz. On run 10's
layout the setup of ``s_axis_tdest[1]`` at SS would have lain 7.4 ps under
flat timing before the shift. That figure is the check's difference less
the shift, because the check was not run on unshifted models. It was not
read again for run 12, whose shift of that table is the same. Sign-off's
timer follows the adders' arcs in flat timing, as the router does. On
run 10 this was read only in sign-off's SS setup report, whose path from
``s_axis_tdest[1]`` takes the CON to SN arc of a full adder.

The LEF is the abstract of the whole outline (``CLASS BLOCK``, origin at the
lower left corner). Its pins are those of the pin map in section 3, and its
obstructions are described in section 7. The netlist and the SPEF serve flat
timing across the hierarchy, with the SPEF read at the block's instance
path. The SDC of a mode holds the block's constraints as sign-off reads them
in that mode, with the input drivers, and is written on the slow corner's
parasitics so that the port budgets count from the routed clock arrival.

3 Pin Map
=========

The pins lie on the west, south and east edges, and none on the north edge,
along which the dictionary macros run. The stack macros stand in a row on
the south edge, split by the output packer's slot (Kiviuq-LZWD
Specification, section 11.2), and no pin lies behind a stack, in a stack
channel or in the slot. The output-stream ports lie on the east edge beside
the strip between the stacks and the dictionary row. The sideband ports,
``sb_enable`` included, lie on the south edge between ``core_clk`` and the
west end of the stack row. The map below is generated from run 12's final
DEF of the 850 MHz grade and the constraints. The ECO moved no pin, and the
1 GHz grade's final DEF gives the same map.

.. include:: pin_table.rst

The power pins are described in section 6. ``make pin-table`` writes the map
again from a new final DEF, with ``DOC_RUN`` naming its run and commit.

4 Clocks and Latency
====================

The clocks are listed below. They have no phase relation, and every path
between them is bounded as the Kiviuq-LZWD Specification, section 10,
describes.

=========  ===========  ============  ===================  ==================
Clock      Period func  Period shift  Setup uncertainty    Hold uncertainty
=========  ===========  ============  ===================  ==================
core_clk   1.176 ns     10 ns         35 ps                8 ps
fab_clk    1.876 ns     10 ns         55 ps                8 ps
=========  ===========  ============  ===================  ==================

The block has its own clock tree from each clock port. Its latency, from the
port to the clock pins of the registers and of the macros, is given below at
each corner for run 12's layout, read with ``make handoff-timing`` on
27 December 2026. The command times the final database with the router's
timer and with the SPEF of each corner that sign-off extracted from the same
final DEF (round 12a of run 12, whose final DEFs are run 12's). Each pin
counts midway between its early and late arrival, so the derates of the
constraints cancel. The 14 ``reverse_bits`` flops of release 1.4 are among
the ``core_clk`` registers. The mean at the registers agrees with the clock
arrival that the same sign-off run gives at the same registers to within
the 0.1 ps step of the table at every corner.

=========  ======  =========  ======  =========  =========  =============
Clock      Corner  Sinks      Count   Least ps   Mean ps    Greatest ps
=========  ======  =========  ======  =========  =========  =============
core_clk   SS      registers  10,101  262.5      280.8      323.4
core_clk   SS      macros     21      235.5      248.6      262.7
fab_clk    SS      registers  4,737   222.8      230.3      238.7
core_clk   TT      registers  10,101  197.7      207.7      231.5
core_clk   TT      macros     21      170.6      184.0      195.6
fab_clk    TT      registers  4,737   160.4      168.6      176.6
core_clk   FF      registers  10,101  155.2      166.9      185.5
core_clk   FF      macros     21      134.5      148.1      158.9
fab_clk    FF      registers  4,737   125.0      134.2      141.9
=========  ======  =========  ======  =========  =========  =============

Against run 10's layout, the release 1.3 layout of this grade, no mean moved
by more than 0.3 ps and no greatest figure by more than 0.8 ps.

The top's clock tree should treat each clock port as a sink whose insertion
delay is the mean latency at the registers, so that the block's registers
are clocked together with the top's. The port budgets of section 5 count
from that mean arrival. The macro clock pins are fed apart from the register
tree and timed to arrive ahead of the registers that drive their addresses,
which is why their range starts earlier. After clock tree synthesis of
run 10 each macro was clocked between 23.2 and 63.3 ps ahead of its address
registers at the slow corner (late arrival), from the flow's macro clock
report (``build/850mhz/flow/cts/macro_clocks.txt``). Release 1.4 keeps that
tree, to which the ECO only added its 14 flops on existing leaf nets (the 14
clock-tree changes that sign-off's frozen check allowed). The lead was not
read again on run 12's layout.

The Liberty views carry the tree as a ``min_clock_tree_path`` and a
``max_clock_tree_path`` arc on each clock port, which section 5 gives with
the port arcs. The views are written without the input drivers, whereas the
table above was read with the BUFx4_ASAP7_75t_R driver of the constraints on
each clock port, so the two tables do not compare figure for figure.

5 Port Budgets
==============

The budget of every port in each mode is given in the pin map of section 3.
A budget is the maximum delay allowed outside the block. It counts from the
mean clock arrival at the block's registers (section 4), at every corner,
and not from the clock port. The minimum delay is 0 in both modes, so an
input must not change before the clock edge has reached the block's
registers, and the top's paths from an output must meet their own hold with
the output changing no earlier than that edge.

The two modes and their rules are set as below. Ports without a budget of
their own take 40% of their clock's period.

=======  ===========  =============  ========================================================
Mode     ``scan_en``  ``scan_mode``  Budgets
=======  ===========  =============  ========================================================
func     0            0              ``s_axis_*`` 0.90 ns and ``m_axis_*`` 0.75 ns of 1.876 ns,
                                     ``sb_*`` outputs 0.47 ns of 1.176 ns, the rest 40%
shift    1            1              every budgeted port 4.0 ns, 40% of 10 ns
=======  ===========  =============  ========================================================

The budgets hold for an input driven by a BUFx4_ASAP7_75t_R and an output
loaded with 5 fF. A weaker driver or a larger load must be timed at the top
with the block's Liberty or flat. Each port has a buffer of its own inside
the block.

The tables below are generated from the committed Liberty views of
release 1.4 (``views/eco``) by ``scripts/port_arcs.py``. The first load
point of each clock-to-output table equals the output's own pin
capacitance in the view.

.. include:: port_arcs_850mhz.rst

The ``sb_*`` outputs' clock-to-output is longer than in release 1.3, whose
views gave 432.6 to 525.7 ps at SS on run 10's layout. The ECO moved their
output buffers to the pins, so their pin capacitance is now that of the
buffer alone (0.17 to 0.20 fF), and the long wire inside the block runs
from each register to its buffer. At the first load point of each table
their output transitions are shorter, by up to 145 ps at SS.

The hold arcs of the inputs are positive at every corner, where those of
run 09 were negative. Since run 10 the flow reads the port budgets after the
clock tree in place of the previous stage's, so the hold repair no longer
pads the inputs for the block's clock latency. A positive hold arc asks the
top to hold the input that long after the clock edge at the block's clock
port. At the transitions of the table each hold arc is shorter than the
mean clock arrival at the registers of its clock (section 4), so an input
that keeps the minimum delay of its budget also meets it. Without the pad
the setup arcs are shorter too, and those of ``sb_enable`` and
``scan_in[31:21]`` are negative, so such an input may arrive that long
after the clock edge at the port.

The views also give ``m_axis_tvalid``, ``s_axis_tready`` and ``s_axis_room``
an arc from ``core_clk`` (last row). It is the reset-assertion path: these
outputs are forced low by both domains' internal resets after their
registers, and the core reset comes from a ``core_clk`` synchronizer. It
carries no transfer, and the top must not time these outputs against
``core_clk``. Their budget is on ``fab_clk`` alone, as the pin map gives.
The views are written in mode func, so ``scan_en``, ``scan_mode`` and
``scan_out`` carry no arcs, and the reset
ports are not listed.

The resets have no budget. They are asynchronous at the ports, and the block
bounds its own paths from them to one ``core_clk`` period to its reset
synchronizers and one ``fab_clk`` period to the handshake outputs, whose
forcing low on reset is described in Kiviuq-LZWD Interface, section 7.1.
``scan_mode`` is static in every mode.

6 Power Connection
==================

The block has one supply pair, VDD and VSS, whose only pins are ten straps
each on M9. The straps are 1.6 um wide and run north to south from
y 2.151 um to 291.339 um, one of each net every 43.2 um, with each VSS strap
2.6 um west of a VDD strap. Their x positions are in the pin map. The top
connects its supply to these straps and to nothing else in the block.

The block's grid is built as below. The grid script gives the 850 MHz
grade the grid of run 07, and the supply wires of run 12's final DEF are
those of run 10's, wire for wire (section 11.4 gives the 1 GHz grade's M8
pitch). The M1 and M2 rails follow the standard-cell rows, M5 straps also
cross each macro to reach its M4 supply pins, and via stacks join every
layer to the next.

=====  ==========  =========  ===========  ==============================
Layer  Direction   Width um   Pitch um     Role
=====  ==========  =========  ===========  ==============================
M1     horizontal  0.018      0.54         cell rails
M2     horizontal  0.018      0.54         cell rails
M5     vertical    0.120      2.16, 4.32   core straps, macro straps
M6     horizontal  0.288      8.64         core straps
M7     vertical    0.544      21.6         core straps
M8     horizontal  1.600      43.2         mesh
M9     vertical    1.600      43.2         mesh and supply pins
=====  ==========  =========  ===========  ==============================

Sign-off analysed the static drop of run 12 with the workload's power at
the typical corner (130.7 mW at 0.70 V) and with each net held at its ideal
voltage along the full length of its ten M9 straps. Its figures are below,
as run 12's record gives them, in percent of 0.70 V. The macros took
118.8 mW of run 10's 130.2 mW. Their share of run 12's power was not read.

=====  ======  ============  =================================
Rail   Drop    Left of 2.5%  Worst point
=====  ======  ============  =================================
VDD    2.36%   0.14%         stream 6 stack macro (423.6, 44.1)
VSS    2.35%   0.15%         stream 6 stack macro (423.6, 44.1)
=====  ======  ============  =================================

The block's drop counts from its straps, so the top's drop up to each point
of the straps adds to it. Where the chip holds the whole path from its supply
to the cells to the same 2.5% per rail, the top's grid may drop at most the
amount left above. Because the block was analysed with its straps held along
their whole length, a top that feeds them only at a few points or at their
ends will also raise the drop inside the block above sign-off's figure. The
straps should therefore be fed at a pitch along their length, and M9 is thin
enough (0.4 ohm a square in sign-off) that the spacing of those feeds counts.

7 Keep-outs and Pin Access
==========================

The abstract obstructs every layer from M1 to M9 over the whole outline, so
the top must route nothing across the block. This follows from the layout,
in which M2 to M7 carry the block's signals over its macros as well, and M8
and M9 carry its power mesh over the whole area. Above M7 the top reaches the
block only at the VDD and VSS straps of section 6. The committed abstract
of release 1.4 (run 12) holds these obstructions, each one rectangle over
the whole outline, and the same over the six threshold-voltage implant
layers (LVTN to SLVTP). They are those of release 1.3, because they cover
the outline and not the cells.

The block's cells and macros keep 2.16 um from the outline, and the power
straps stop 2.15 um short of the north and south edges. The top should hold
its own cells off the outline by a placement halo. The block keeps 2 um
around each of its own macros, and the same 2 um is proposed around the
block, but no top has been placed with it yet.

Every signal pin is a shape on the outline, on M4 on the west and east edges
and on M5 on the south edge, as the pin map shows. Each is reached from
outside the outline on its own layer and in that layer's direction (M4
horizontal, M5 vertical). The least distance between neighbouring pins on
each edge, given with the pin map, leaves each pin a track of its own. The
top must keep the area just outside each pin free of its own blockages on
that layer.

8 Reset, Enable and Restart
===========================

The top follows the sequence of Kiviuq-LZWD Interface, section 7 (Resets),
with the minimum reset length of section 7.2 and the recovery of
section 7.3, and the input enable rule of section 6.3 (Input enable). Either
reset port resets the whole block, so the top may drive ``core_rst_n`` and
``fab_rst_n`` from one source or from two. Neither needs a synchronizer at
the top, because the block synchronizes the release to each of its clocks.

9 Scan Hookup
=============

The block has full scan in 32 chains, each inside one clock domain, on the
ports ``scan_in[31:0]`` and ``scan_out[31:0]``. The flops are stitched by
leaf clock gate inside each location band, in a nearest-neighbour walk, so
the flops on each chain differ from those of earlier runs. The chains of
release 1.4 are listed below, from the chain report of run 12's ECO
(``build/850mhz/eco/flow/reports/asap7/kiviuq_lzwd/base/scan_chains.txt``).
The 1 GHz grade's report gives the same lengths. The chains hold 14,834
flops, release 1.3's 14,820 and the 14 ``reverse_bits`` flops, one on each
of chains 0 to 13 (section 12.2). The four flops of the two reset
synchronizers have an asynchronous reset, which no scan flop of the kit
has, and are not on a chain.

=========  ========  ========================================  =====  ========
Chains     Clock     Ports                                     Flops  Output
=========  ========  ========================================  =====  ========
0 to 4     core_clk  ``scan_in[4:0]``, ``scan_out[4:0]``       482    true
5 to 13    core_clk  ``scan_in[13:5]``, ``scan_out[13:5]``     481    inverted
14 to 20   core_clk  ``scan_in[20:14]``, ``scan_out[20:14]``   480    true
21 to 25   fab_clk   ``scan_in[25:21]``, ``scan_out[25:21]``   431    inverted
26 to 31   fab_clk   ``scan_in[31:26]``, ``scan_out[31:26]``   430    true
=========  ========  ========================================  =====  ========

Every scan flop of the kit passes its inverted output to the next, so a
chain of odd length delivers the complement of the bit shifted in. The
project's shift check (``make check-scan``), run by the release into its
own sign-off steps, shifted every chain of run 12's netlists of both grades
for 1,704 cycles at 10 ns and read each one back with its parity. All 32
chains passed in both grades.

The test signals are set and timed as below. Both resets must be held high
in shift.

=============  ====  =====  =======  ================================================
Signal         func  shift  capture  Timing
=============  ====  =====  =======  ================================================
``scan_mode``  0     1      1        static in each test, held by case analysis
``scan_en``    0     1      0        budget on both clocks (pin map), moved only
                                     between shift and capture, on the shift clock
=============  ====  =====  =======  ================================================

``scan_mode`` bypasses the reset synchronizers, so the internal resets then
follow the reset ports. Capture with ``scan_en`` low and ``scan_mode`` high
is not timed as a mode of its own. Apart from the reset bypass its paths are
those of func at a longer period. The hold of ``scan_en`` into the scan
multiplexers is set by the tester's timing, not by the layout.

10 Estimates from the SRAM Models
=================================

The macros (fakeram7_2048x39 and fakeram_256x128) have a timing and power
view at the typical corner only (0.70 V, 25 C). At every corner the
constraints derate that view by 10% each way (Kiviuq-LZWD Specification,
section 10). The figures that rest on it are therefore estimates at the slow
and fast corners. The worst slack of the paths that start or end at a macro
is given below in ps for run 12's layout, read with ``make handoff-timing``
on 27 December 2026 as in section 4.

=====  ================  ======  ======  ======
Check  Paths             SS      TT      FF
=====  ================  ======  ======  ======
setup  into the macros   283.2   556.4   707.8
setup  from the macros   499.1   611.4   666.4
hold   into the macros   87.9    47.6    23.4
hold   from the macros   106.7   125.9   135.6
=====  ================  ======  ======  ======

The least of them, hold at the fast corner into the write data of a
dictionary macro (stream 3, bank 0, ``wd_in[6]``), has 23.4 ps over the
50 ps of hold that the typical view asks at that pin. At the slow and
typical corners the least hold into a macro is at the write data of the
stream 3 stack (``wd_in[5]``).

The estimates are these:

* the slack of every path into or out of a macro, above all the hold into the
  dictionary macros at the fast corner
* the macro clock feed, which clocks each macro ahead of its address
  registers to meet the view's 50 ps of hold at every corner
* the macros' share of the power (118.8 mW of 130.2 mW at the typical
  corner on run 10's layout, not read for run 12) and so the static drop of
  section 6

The port timing does not rest on the macros. On run 12's layouts of both
grades no macro lies in the fan-in of any output or in the fan-out of any
input other than the clocks (``make handoff-timing``, at every corner), so
the arcs of the Liberty files at the ports do not depend on the macro
views. Sign-off's worst setup path of run 12 (+178.3 ps, inside the stack
control of stream 5) and its worst hold path (+15.9 ps, a scan hop inside
the stream 2 input buffer) pass through no macro either. The two paths
were read in the reports of round 12a's sign-off run on the same layout,
whose worst slacks equal run 12's. The clock latency of section 4 counts
the macro clock pins only as sinks.

11 The 1 GHz Grade
==================

11.1 What Differs
-----------------

The 1 GHz grade's release 1.4 layout is run 12's ECO on release 1.3's
second layout (run 11, commit 12df909). Its outline, pins, pin map,
keep-outs, reset sequence and scan chains are those of sections 1 to 9,
and its abstract LEF (``views/1ghz/eco/kiviuq_lzwd.lef``) differs from the
850 MHz grade's only in its first line. The differences for the top are
listed below, with the pin loads read from the committed release 1.4
views.

==============================  =================================  =================================
Item                            850 MHz grade (run 12)             1 GHz grade (run 12)
==============================  =================================  =================================
``core_clk`` period, func       1.176 ns                           1.000 ns
``sb_*`` output budget          0.47 ns of 1.176 ns                0.47 ns of 1.000 ns
``sb_enable`` input budget      0.471 ns (40%)                     0.400 ns (40%)
scan ports on ``core_clk``      0.471 ns (40%)                     0.400 ns (40%)
bound of crossings and resets   1.176 ns                           1.000 ns
``sb_*`` output pin load        0.17 to 0.20 fF                    0.19 to 0.34 fF
M8 power straps                 43.2 um pitch                      21.6 um pitch
committed views                 ``views/eco/``                     ``views/1ghz/eco/``
==============================  =================================  =================================

Every other budget, driver, load and uncertainty is the same. The
sideband outputs keep their absolute budget, so the controller's side of
those paths does not change. ``sb_enable`` must arrive 71 ps sooner
after the core clock's edge. The sideband output buffers stand at their
pins in both grades, so the outputs' pin capacitance is that of the buffer
alone. In release 1.3 this held for the 1 GHz grade only. ``make views
GRADE=1ghz ECO=1`` writes the grade's hand-off files into
``build/1ghz/eco/views``, and its sign-off configuration compares the
committed LEF and Liberty files with them.

11.2 Clock Latency
------------------

The latency from each clock port to the clock pins of the registers and
macros is given below at each corner for run 12's 1 GHz layout, read as
section 4 describes with ``make handoff-timing GRADE=1ghz ECO=1`` on
27 December 2026. The mean at the registers agrees with the clock arrival
that sign-off gives at the same registers (261.7, 192.5 and 153.8 ps for
``core_clk``) to within 0.1 ps.

=========  ======  =========  ======  =========  =========  =============
Clock      Corner  Sinks      Count   Least ps   Mean ps    Greatest ps
=========  ======  =========  ======  =========  =========  =============
core_clk   SS      registers  10,101  245.3      261.7      300.0
core_clk   SS      macros     21      211.2      240.3      258.6
fab_clk    SS      registers  4,737   217.4      221.7      232.3
core_clk   TT      registers  10,101  181.8      192.5      223.4
core_clk   TT      macros     21      155.2      179.6      194.8
fab_clk    TT      registers  4,737   159.4      165.0      171.5
core_clk   FF      registers  10,101  143.3      153.8      178.8
core_clk   FF      macros     21      123.7      145.7      159.2
fab_clk    FF      registers  4,737   127.5      133.5      138.4
=========  ======  =========  ======  =========  =========  =============

Against run 11's layout, the release 1.3 layout of this grade, no figure
moved by more than 0.4 ps. The ``core_clk`` tree is 19 ps shorter at SS
than the 850 MHz grade's (280.8 ps mean), so a top that builds both grades
balances each to its own figure.

11.3 Port Arcs
--------------

The tables below are generated from the committed Liberty views of the
grade's release 1.4 (``views/1ghz/eco``) by ``scripts/port_arcs.py``, as
those of section 5 are.

.. include:: port_arcs_1ghz.rst

The sideband outputs' clock-to-output is 82 to 154 ps shorter at SS than
in the 850 MHz grade. Both grades have these buffers at the pins, but in
the 850 MHz grade the ECO moved them after routing and left the long wire
between each register and its buffer (section 5). ``scan_in[20:0]`` needs
67 ps more setup and the ``s_axis_*`` inputs 94 ps less than in the
850 MHz grade's views. The worst slack of the paths at the macros, read as
section 10 describes on run 12's layout, is 200.3 ps (setup into the
macros, SS) and 25.6 ps (hold into the macros, FF, the write data of the
stream 4 stack), as in run 11.

11.4 Power
----------

The grade's grid is the 850 MHz grade's with the M8 straps at 21.6 um
(Kiviuq-LZWD Specification, section 15.4). The M9 supply pins are the
same, and run 12's supply wires are those of run 11's final DEF, wire for
wire. Sign-off analysed the static drop of run 12 with the workload's
power at the typical corner, 153.0 mW at 0.70 V. The macros took
139.0 mW of run 11's 152.4 mW, and their share of run 12's power was not
read. The figures are below, as run 12's record gives them.

=====  ======  ============  =================================
Rail   Drop    Left of 2.5%  Worst point
=====  ======  ============  =================================
VDD    1.79%   0.71%         stream 6 stack macro (423.6, 44.1)
VSS    1.82%   0.68%         stream 6 stack macro (423.6, 44.1)
=====  ======  ============  =================================

What section 6 says of the top's share of the drop and the feeds along
the straps holds for this grade too.

12 Release 1.4
==============

12.1 What Changes for the Top
-----------------------------

Release 1.4 adds ``reverse_bits``, bit 2 of the configuration beat
(Kiviuq-LZWD Interface, section 3.4). A controller that sends a TIFF strip
with FillOrder 2 sets it with the usual ``lsb_first`` = 0 and
``early_change`` = 1. The reset value is 0, so a controller that leaves
bit 2 clear sees release 1.3's behaviour. Bits 63:3 stay reserved and are
ignored.

Both grades were changed by an ECO on their release 1.3 layouts (run 12),
so the outline, pins, pin order, macros, power grid and clock tree are
those of sections 3 to 7 and 11. The hand-off files of release 1.4 are
committed in ``views/eco/`` (850 MHz) and ``views/1ghz/eco/`` (1 GHz),
and ``make views ECO=1`` writes them into ``build/GRADE/eco/views``. The
release 1.3 files stay in ``views/`` and ``views/1ghz/`` for the layouts
that release built. The differences are listed below.

==============================  ==============================================
Item                            Release 1.4 against release 1.3
==============================  ==============================================
abstract LEF                    the same pins, obstructions and outline; only
                                the first line, which names the layout,
                                differs
Liberty, 1 GHz grade            the same 1,340 tables; none moves by 5 ps or
                                more, 44 by more than 1 ps at the slow corner,
                                the largest ``s_axis_room[*]`` from
                                ``core_clk`` (2.2 ps)
Liberty, 850 MHz grade          ``sb_*`` outputs 18 to 66 ps slower and with
                                output transitions up to 145 ps shorter at
                                the first entry of each table at the slow
                                corner (their buffers moved to the pins,
                                section 5), the largest other change
                                ``s_axis_room[*]`` (3.4 ps at the slow
                                corner) and ``scan_in[13]`` setup (5.6 ps)
``sb_*`` pin load, 850 MHz      that of the buffer alone, as in the 1 GHz
                                grade (section 11.1)
scan chains                     14 of the 21 core chains one flop longer
                                (sections 9 and 12.2)
clock tree                      14 new sinks on existing leaf nets
==============================  ==============================================

The ``s_axis_room`` and ``scan_in[13]`` changes come from nets that the ECO
routed again: the copied cones of the patch take new loads on the core
reset's buffer nets, through which the core reset forces ``s_axis_room``
low, and a new flop joined chain 13. ``scripts/lib_compare.py`` compares two
views table by table and gave the figures above. A table whose axes the
model writer chose afresh (up to 129 of the 850 MHz grade's, all on
``sb_*`` pins, and up to 24 of the 1 GHz grade's) is compared at its first
entry alone.

12.2 Scan Chains
----------------

Each of the 14 new flops joined a different core chain, chains 0 to 13, in
both grades. Section 9 gives the chains of release 1.4. In release 1.3
chains 0 to 4 held 481 flops and chains 5 to 20 held 480. A chain of odd
length delivers the complement of the bit shifted in, so chains 0 to 13
change their output polarity against release 1.3.

A full shift now takes 1,704 cycles in the project's shift check, against
1,701, since its patterns are three times the longest chain and 258 bits
more.

12.3 Power
----------

The grids are unchanged. Sign-off analysed the static drop of run 12 with
the workload's power at the typical corner. The workload run now carries
the ``reverse_bits`` phase after the release 1.3 workload. The figures are
below, each at the stream 6 stack macro (423.6, 44.1) as in release 1.3.

=======  ==============  ============  ============
Grade    Power           VDD drop      VSS drop
=======  ==============  ============  ============
850 MHz  130.7 mW        2.36%         2.35%
1 GHz    153.0 mW        1.79%         1.82%
=======  ==============  ============  ============

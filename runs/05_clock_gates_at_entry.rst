.. ===========================================================================
.. 05_clock_gates_at_entry.rst  Unit clock gates held at the clock entry
.. ===========================================================================

=============================================
Run 05: Unit Clock Gates at the Clock Entry
=============================================

The 59 core_clk unit clock gates were held FIRM within 40 um of the core_clk
pin through clock tree synthesis, and the macro clock pins were fed from
the trunk of the free-running tree. Each layout was taken from the
placement database of run 03 (same netlist) to the final database with
``make cts``, ``make grt`` and ``make final`` at 4 threads on branch
exp-cg, on 25 and 26 December 2026. Run 03 was made again from the same
placement at commit 6fc06fd as the reference, and its final report equals
the recorded one (setup +108.3 ps, hold -7.1 ps on 141 endpoints). No
sign-off run was made.

1 Cause and Fix
===============

Before this run, ``flow/cts_prepare.tcl`` moved each gate to the entry only
as a start, and the tree builder pulled it back toward its registers. Held
FIRM with the old macro hookup, the gates left the far dictionary banks
with no free-running net near them. Each macro then hung on a level-2 net
that already arrived at 180 to 205 ps with up to 110 ps of slew, the macro
skews spread from -118 to +110 ps and hold repair inserted 13,670 buffers.

The macro hookup in ``flow/cts_finish.tcl`` was rebuilt in two steps. The
first gave each macro a feed of its own from the trunk, through BUFx12f
repeaters whose count follows from the arrival wanted (layout A below).
That met timing, but the 39 repeaters and their wires took 0.365 mW at
idle, more than the free-running tree saved. The second builds
one spine from the earliest trunk net up to 5 um below the dictionary row
and along it both ways, with a repeater every 110 um at most. Every feed
may tap the spine or any free-running net, and among those that land
within 15 ps of the aim the one with the least new wire wins, a repeater
counted as 60 um (layout B). Four spine repeaters were kept, and 13 of the
14 dictionary banks tap the spine without a repeater of their own. The
lines below are from the clock tree step of layout B.

.. code-block:: text

   cts_prepare.tcl: 59 core_clk gates held FIRM, median 7.8 um and most 12.6 um from the entry
   [INFO CTS-0901]  Latency 240.2 - 263.5 ps, skew 23.3 ps, largest slew at a register 45.1 ps, wire 30615 um
   cts_finish.tcl: u_decoder.u_engine.g_stream_banks\[0\].g_bank\[1\].u_ram.u_macro clk by
     macro_clock_buffer_1 from macro_clock_spine_west_1_net, 0.0 um away, 0 repeaters, +3.1 ps from the target
   cts_finish.tcl: 4 of 6 spine repeaters kept
   [INFO RSZ-0032] Inserted 12362 hold buffers.

2 Results
=========

The table below compares the reference with both layouts. Slack is in ps
in mode func, setup at the slow corner and hold at the fast corner. Gate
distances are Manhattan distances from the core_clk pin to each gate's
origin. Final latency is read at the 10,087 core_clk register clock pins
with the final extraction read for each corner.

==============================================  =================  =================  =================
Figure                                          Run 03 (again)     A: own feeds       B: spine
==============================================  =================  =================  =================
core_clk gates from the entry, median / most    159.8 / 260.2 um   7.7 / 12.5 um      7.7 / 12.5 um
tree builder latency, skew (SS, estimate)       292.5-303.3, 10.9  240.2-263.5, 23.3  240.2-263.5, 23.3
core_clk clock wire, clock buffers              22,834 um, 421     30,615 um, 487     30,615 um, 487
final latency at SS, spread                     314.7-367.5, 52.7  257.7-336.0, 78.3  261.6-324.9, 63.3
final latency at FF, spread                     168.2-199.0, 30.9  132.7-172.9, 40.2  120.6-176.2, 55.7
macro feed repeaters                            0                  39                 12
macro clock skew to address registers (late)    -57.2 to +10.5     -101.1 to -43.6    -63.6 to -11.7
worst macro clock slew                          63.3 ps            63.0 ps            63.7 ps
cts setup / hold                                +69.7 / +25.0      +60.5 / +25.0      +71.8 / +22.5
grt setup / hold                                +36.1 / +23.8      +61.1 / +22.9      +95.5 / +22.4
final setup / hold, flow report                 +108.3 / -7.1      +129.4 / -18.4     +136.2 / -15.7
final setup / hold, extraction per corner       +28.6 / +19.9      +56.2 / +20.5      +67.6 / +18.4
hold buffers at cts, grt, ECO                   11,209, 673, 3     12,277, 923, 68    12,362, 1,017, 224
global route overflow (edges)                   28                 28                 38
router violations                               0                  0                  0
standard-cell area, final (flow)                10,910.9 um2       11,083.0 um2       11,057.2 um2
idle clock power (TT)                           0.952 mW           1.204 mW           0.941 mW
idle standard-cell power, share of workload     10.92%             12.68%             10.58%
==============================================  =================  =================  =================

Run 03's record gives +47.9 / +15.0 at the clock tree. That stage report
was written before run 03's last clock tree database (21:50 against 22:05
UTC), and the run made again gives +69.7 / +25.0 there.

3 Idle Power
============

Idle power was measured with ``make check-idle-power`` on each final DEF
and netlist, with a SPEF extracted by the flow's rules. The workload's
standard-cell power was 10.570 mW for the reference, 11.123 mW for A and
10.832 mW for B. The idle clock power was split by cell group with the
idle activity of each layout, as listed below (mW at TT, cell counts in
parentheses).

========================================  ============  ============  ============
Group                                     Run 03        A             B
========================================  ============  ============  ============
free-running core_clk tree                0.517 (70)    0.404 (71)    0.373 (71)
macro clock buffers                       0.258 (21)    0.258 (21)    0.258 (21)
macro feed and spine repeaters            0             0.365 (39)    0.133 (12)
fab_clk tree, free part                   0.141 (24)    0.141 (24)    0.141 (24)
gated subtrees and gates                  0.008         0.008         0.008
========================================  ============  ============  ============

Holding the gates at the entry took only 0.113 mW off the free-running
tree, because that tree must still reach the 127 synchronizer, reset and
sideband flops, which lie across the lower half of the die, at the
latency of the gated subtrees. With the spine, the feeds cost 0.133 mW and
the idle share falls to 10.58%, 0.34 points below the reference. The
gated subtrees, which now each start at the entry, add about 7,800 um of
clock wire, so the workload's clock power rises by 0.21 mW (6.6%).

4 Hold Buffers
==============

Layout B carries 13,603 hold buffers in all, against 11,885 for the
reference (14% more). Of the 12,277 at the clock tree of layout A, 11,299
lie on scan-input hops, against 10,199 before. The nominal skew of those hops at
the fast corner did not change (6,263 hops between gated units, nearly all
within 10 ps either way in both layouts). What changed is the common clock
path. With every gate at the entry, two units' clocks part at the root, so
no clock reconvergence pessimism is removed from a hop between them, where
before it was (6.9 ps on the hop below). The 5% early and late derates
over some 140 ps of fast-corner latency cost each such hop about 14 ps, and
the hold margin of 25 ps turns that into longer buffer chains.

.. code-block:: text

   read_word[110] to g_stream[1].u_buffer.read_data[12]/SI, fast corner
   run 03:  -6.9  188.0   clock reconvergence pessimism
   A:        0.0  182.2   clock reconvergence pessimism

5 Final Report
==============

The flow's own final report reads fast-corner hold at -15.7 ps on 85
endpoints for layout B, and slow-corner hold at -9.0 ps on one. Of the 85,
30 are scan-input hops, most of them launched by
``u_decoder.u_engine.read_word``, and 55 are inputs of two macros whose
feeds are their own: bank 1 of stream 3 (23 pins, from a leaf net through
one repeater) and stack 5 (32 pins, from the trunk through four). Layout A
read -18.4 ps on 30 scan-input hops.

That report extracts with one process corner in a session that holds two
timing corners. There a leaf net of the read gate's subtree in layout A
reads 4.2 fF, against 23.2 fF with the extraction read for each corner, so
``read_word[251]`` is clocked at 64.2 ps at the fast corner instead of
153.1 ps. Only these two clock pins and this net were compared. The hold
ECO reads the extraction for each corner. In layout B it found the worst
hop at +5.0 ps and padded the narrow ones to +18.4 ps with 224 buffers and
454 resized cells. The extraction of the final database read for each
corner gives +18.4 ps in both func and shift and no failing endpoint at
either corner, and +19.9 ps for run 03's layout, where sign-off found
+17.7 ps.

6 Not Checked
=============

No sign-off run was made, so setup, hold, slew and power are the flow's and
the project's own readings. The idle power was measured with a SPEF
extracted by the flow's rules in one session, not with sign-off's TT
parasitics that run 03 used, and run 03's layout was measured again the
same way for the comparison. The macro feeds aim 50 ps ahead of the address
registers and were timed within 17 ps of that aim, but the clock report at
the end of the stage shows other leads (table above). Either the registers'
mean arrival or the legalized feeds moved after the feeds were timed, and
which of the two was not traced. Equivalence, scan shift and the
four-state check were not run on these layouts.

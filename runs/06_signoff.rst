.. ===========================================================================
.. 06_signoff.rst  Full rebuild and sign-off from a clean checkout
.. ===========================================================================

==========================================
Run 06: Clean Rebuild and Sign-off
==========================================

1 Run
=====

Commit ea8d38f was cloned into an empty folder and built with ``make signoff
SIGNOFF_ARGS=--record`` on 26 December 2026. The one command ran synthesis,
every layout stage to the final GDS (01:00 to 01:04 UTC, 8 threads), the
sign-off command in both modes (01:05 to 01:46 UTC, ``-j 8``) and then the
project's own checks on the same layout, and ended after 66 minutes with 7
of its 8 steps passed. The step that failed is the layer RC correlation
(section 5). The layout carries the changes of runs 04 and 05 and those
below, all made since run 03.

=====================================  ====================================================
Change                                 Reason
=====================================  ====================================================
stack kept as a module in synthesis    global-route overflow at the stack pins (run 04)
unit clock gates held at the entry     clock structure of the specification, section 11.4
                                       (run 05)
layer RC table refitted                259 of 1,000 paths outside 5% in run 03
repair aims 10 ps above each band      placement and global route ended 0.7 and 0.8 ps
                                       under their bands in run 03
synthesis timed by its layout          its plain path report leaves the buffers of wide
estimate                               nets to layout
scan_mode bounded to the handshake     in the flow's own mode it had 276 ps to reach
ports like the resets                  ``s_axis_room``, 11.5 ps short at placement
pocket at the west stack's corner,     single global-route edges a track over capacity
placement density 0.58
final report reads parasitics per      it read fast-corner hold a few ps low
corner
=====================================  ====================================================

2 Stages
========

The flow's own stage reports are given below, in mode func, setup at the
slow corner and hold at the fast corner, in ps. Routed stages are extracted
once and read into each corner.

=========  ======  =====  ======  ===========  ============  ========
Stage      Setup   Hold   Cells   Area (um2)   Utilization   Overflow
=========  ======  =====  ======  ===========  ============  ========
place      +175.0  -3.4   68,088  9,791.7      53.45%        0 edges
cts        +78.7   +24.6  82,188  11,040.5     54.44%
grt        +53.2   +23.5  83,206  11,129.5     54.51%        0 edges
route      +65.7   +18.8  83,224  11,129.3     54.51%        0 markers
final      +65.7   +18.8  83,224  11,129.3     54.51%        0 markers
=========  ======  =====  ======  ===========  ============  ========

Placement timing uses ideal clocks, and its hold misses are repaired after
the tree. Global routing ended with no edge over the adjusted capacity, and
detailed routing converged to 0 violations (6,586, 1,270, 366, 236, 81, 0).
The 59 ``core_clk`` unit gates stayed within 12.6 um of the clock entry
(median 7.8 um). The tree builder gave 270.9 to 307.5 ps of latency on
``core_clk`` and 13,282 hold buffers. The macro clock report reads a worst
slew of 63.8 ps, and each macro is clocked 19.5 to 70.0 ps ahead of its
address registers at the slow corner.

3 Sign-off
==========

The sign-off command (signoff 1.6d) gave the lines below.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 686 s
   PASS  electrical   13 of 13 items passed, 683 s
   PASS  ir           2 of 2 items passed, 1354 s
   PASS  routing      6 of 6 items passed, 1622 s
   PASS  drc          3 of 3 items passed, 2366 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=49695 ... setup_slack_ns=0.053287 hold_slack_ns=0.017758 ...
   SIGNOFF PASS kiviuq_lzwd: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its main figures are listed below. runs/signoff.csv holds the recorded set.

============================  ==========================
Figure                        Value
============================  ==========================
setup slack, SS, func         +53.3 ps
hold slack, FF, func          +17.8 ps
hold slack, FF, shift         +17.8 ps
clock latency, skew (SS)      277.5 ps, 55.5 ps
clock slew (TT)               34.6 ps
port skew                     20.0 ps
static IR drop                2.36% (16.5 mV)
power, workload at TT         130.0 mW, of which macros 118.6 mW
router violations, DRC        0, 0
synthesized cells             49,695
placed cells                  69,266
line and branch coverage      99.79%, 99.58%
mutants killed                86.7%, control logic 90.0%
============================  ==========================

4 Own Checks
============

The project's own checks ran on the same layout, from the same command.

======================  ======================================================  ======
Check                   Figure                                                  Result
======================  ======================================================  ======
scan chains and shift   32 of 32 chains, 1,701 shift cycles                     PASS
four-state reset        no control output unknown after reset (netlist)         PASS
SLVT share              1.43% of 69,266 cells (988)                             PASS
floorplan and scan      pin edges, macro orientation, layers, utilization       PASS
idle power (TT, SPEF)   10.50% of the workload's standard-cell power            PASS
stage margins           synthesis +3.4, place +60.7, cts +12.0, grt +24.6,      PASS
                        sign-off +53.3 ps over their bands
layer RC correlation    136 of 1,000 paths outside 5% (worst 11.05%),           FAIL
                        capacitance -0.55%
======================  ======================================================  ======

5 Open Item
===========

The layer RC correlation still misses. The 1,000 worst setup paths start at
only 47 registers, and every path outside 5% starts at one of four: the
engine's ``read_word[75]`` (+11.05%, the estimate slower) and
``data_select[7]``, ``data_select[8]`` and ``data_select[13]`` (the estimate
faster), whose long nets run from the engine to the stacks. Where within
those nets the estimate parts from extraction was not traced. The registers
that lead the list change from layout to layout: on run 03's route the
refitted table left 16 paths outside (worst 6.38%), on this one 136. An
estimate from the extraction rules in place of the table was tried on this
route and read 571 paths outside (mean +5.08%). The miss stands in
signoff/pending.

.. ===========================================================================
.. 07_signoff.rst  Sign-off after the layer resistance change
.. ===========================================================================

==============================================
Run 07: Layer Resistance and Clean Sign-off
==============================================

1 Run
=====

Run 06 left the layer RC correlation as the one miss, with 136 of the 1,000
worst setup paths more than 5% from extraction. Those paths started at only
four engine registers, and along each of them every stage missed by about
the same share, in one direction for ``read_word[75]`` and in the other for
``data_select[7]``, ``[8]`` and ``[13]``. The per-net fit of resistance had
matched each net's total but shared it out against the layers' thickness
(M2 below M4, M7 above M6), so a path was off by the layers its long nets
took. The table now takes half the platform's resistance for each layer
and via and keeps the fitted capacitance. On run 06's route this alone put
the check at 51 paths outside (-6.9 to +5.7%, mean -0.08%), against 136.

Commit 9345692 was cloned into an empty folder and built with ``make
signoff SIGNOFF_ARGS=--record`` on 26 December 2026: synthesis and layout
to GDS from 02:23 to 02:26 UTC (8 threads), the sign-off command from 02:27
to 03:11 UTC (``-j 8``), then the project's own checks. The make ended
after 68 minutes with 7 of its 8 steps passed. The step that failed is the
layer RC correlation (section 4).

2 Stages
========

The flow's own stage reports are given below, in mode func, setup at the
slow corner and hold at the fast corner, in ps. Routed stages are extracted
once and read into each corner.

=========  ======  =====  ======  ===========  ============  ========
Stage      Setup   Hold   Cells   Area (um2)   Utilization   Overflow
=========  ======  =====  ======  ===========  ============  ========
place      +191.0  -3.4   67,602  9,755.6      53.42%        0 edges
cts        +72.8   +24.9  81,249  10,965.4     54.38%
grt        +87.4   +19.9  82,441  11,075.5     54.47%        0 edges
route      +94.2   +19.7  82,914  11,093.3     54.48%        0 markers
final      +94.2   +19.7  82,914  11,093.3     54.48%        0 markers
=========  ======  =====  ======  ===========  ============  ========

Global routing ended with no edge over the adjusted capacity on any layer,
and detailed routing converged to 0 violations (6,225, 1,167, 280, 91, 47,
0). The 59 ``core_clk`` unit gates stayed within 12.6 um of the clock entry
(median 7.8 um). The tree builder gave 256.8 to 268.2 ps of latency on
``core_clk`` (11.4 ps of skew) and 12,805 hold buffers. The macro clock
report reads a worst slew of 63.6 ps, and each macro is clocked between
57.7 ps ahead of and 7.4 ps after its address registers at the slow corner.

3 Sign-off
==========

The sign-off command (signoff 1.6d) gave the lines below.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=49753 ... setup_slack_ns=0.078251 hold_slack_ns=0.01196 ...
   SIGNOFF PASS kiviuq_lzwd: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its main figures are listed below. runs/signoff.csv holds the recorded set.

============================  ==========================
Figure                        Value
============================  ==========================
setup slack, SS, func         +78.3 ps
hold slack, FF, func          +12.0 ps
hold slack, FF, shift         +12.0 ps
clock latency, skew (SS)      270.3 ps, 44.4 ps
clock slew (TT)               46.3 ps
port skew                     19.6 ps
static IR drop                2.39% (16.7 mV)
power, workload at TT         130.2 mW, of which macros 118.8 mW
router violations, DRC        0, 0
synthesized cells             49,753
placed cells                  68,956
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
SLVT share              0.49% of 68,956 cells (341)                             PASS
floorplan and scan      pin edges, macro orientation, layers, utilization       PASS
idle power (TT, SPEF)   10.54% of the workload's standard-cell power            PASS
stage margins           synthesis +5.3, place +68.6, cts +12.2, grt +51.5,      PASS
                        sign-off +78.3 ps over their bands
layer RC correlation    8 of 1,000 paths outside 5% (worst 6.11%),              FAIL
                        capacitance -0.88%
======================  ======================================================  ======

The correlation now misses on 8 paths: two from the engine's
``read_word[319]`` to the enables of the stack clock gates of streams 0 and
1 (+6.11% and +5.68%, the estimate slower) and six from
``data_select[2]`` into the stacks (+5.12 to +5.30%). The mean error is
+0.43% and the launch clock latency +0.06%. The miss stands in
signoff/pending with these figures.

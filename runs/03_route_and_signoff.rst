.. ===========================================================================
.. 03_route_and_signoff.rst  First routed layout and its sign-off run
.. ===========================================================================

=========================================
Run 03: Clock Tree, Routing and Sign-off
=========================================

The frozen RTL (commit 0c72034) was taken from synthesis to GDS with
``make final`` (8 threads, 25 December 2026, 22:09 UTC, 72 s from an
existing placement database) and signed off with ``signoff run
signoff/kiviuq_lzwd.toml --record``. Stage timing below is the flow's own
report in mode func at the slow (setup) and fast (hold) corners, in ps.

=========  ======  =====  ==========  ======  ============  ===============
Stage      Setup   Hold   Cells       Area    Utilization   Overflow
=========  ======  =====  ==========  ======  ============  ===============
place      +178.0  +2.2   71,282      9,972   53.59%        0 edges
cts        +47.9   +15.0  77,509      10,565  54.06%
grt        +35.5   +14.5  79,657      10,752  54.21%        see below
route      +135.6  -6.4   79,657      10,752  54.21%        0 DRC markers
final      +108.3  -7.1   81,528      10,911  54.34%        0 DRC markers
=========  ======  =====  ==========  ======  ============  ===============

The clock tree came in at 323 to 346 ps of latency on core_clk with 22.9 ps
of skew. Each macro clock pin is fed by its own buffer from the tree net
that arrives about 50 ps ahead of its address registers. The first attempt,
which hung each macro on the nearest leaf of the register tree, gave 1,079
ps of slew and ran hold repair into its buffer limit (14,384 buffers). The
worst macro clock slew is now 66.7 ps.

The first route left 2,720 V6 cut-spacing markers over the macros, because
the macro grid added a second M6 to M7 via array on top of the core grid's.
With that connection removed, detailed routing ended at 0 markers. Rows at
the mouths of the stack channels were removed after the placement overflow
(5 edges) was traced there. Global routing reports 28 gcell edges over the
adjusted capacity by one track each, all with free physical tracks, so
detailed routing converged (6,909 markers, then 1,347, 411, 175, 78, 0).

The flow's own final report reads fast-corner hold at -7.1 ps on 141
endpoints, mostly scan-input hops. It extracts with one process corner in a
session that holds two timing corners. The hold ECO stage, which reads the
extraction for each corner, found 3 endpoints to repair. Sign-off's own
extraction found no hold miss in either mode (below).

The layer RC table was refitted to a trial route of this block before this
run. On this route, global-route estimates put total wire capacitance 4.37%
below extraction (limit 8%), but 259 of the 1,000 worst setup paths lie
more than 5% from their extracted delay (worst 11.19%), so the correlation
target is missed.

The sign-off run (signoff 1.6d, 25 December 2026, 22:13 to 22:51 UTC, 10
cores) gave the lines below.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 340 s
   PASS  electrical   13 of 13 items passed, 334 s
   PASS  ir           2 of 2 items passed, 1512 s
   PASS  routing      6 of 6 items passed, 1651 s
   PASS  mutants      2 of 2 items passed, 2112 s
   PASS  drc          3 of 3 items passed, 2281 s
   figures: ... setup_slack_ns=0.017035 hold_slack_ns=0.017745 ...
   SIGNOFF PASS kiviuq_lzwd: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its main figures are listed below. runs/signoff.csv holds the recorded set.

============================  ===============
Figure                        Value
============================  ===============
setup slack, SS, func         +17.0 ps
hold slack, FF, func/shift    +17.7 ps
clock latency, skew           326 ps, 50.8 ps
clock slew at TT              52.7 ps
port skew                     16.0 ps
static IR drop                2.36% (16.5 mV)
power, workload at TT         129.06 mW, of which macros 118.75 mW
router violations, DRC        0, 0
synthesized cells             50,699
placed cells                  67,615
============================  ===============

The project's own checks ran on the same layout. Two miss their targets and
stand in signoff/pending.

======================  ===================================================  ======
Check                   Figure                                               Result
======================  ===================================================  ======
scan chains and shift   32 of 32 chains, 1,701 cycles                        PASS
four-state reset        0 control outputs unknown after reset (netlist)      PASS
SLVT share              0.10% of 67,615 cells                                PASS
floorplan and scan      all checks, placed utilization 54.34%                PASS
idle power (TT, SPEF)   11.02% of the workload's standard-cell power         PASS
layer RC correlation    259 of 1,000 paths outside 5%, capacitance -4.37%    FAIL
stage margins           synthesis -183.5, place -0.7, grt -0.8 ps short      FAIL
======================  ===================================================  ======

The block is therefore not signed off, although the sign-off command passes.
The correlation miss lies in a few drivers whose global routes take another
way than their detailed routes, and in the table's fit to an earlier route.
The stage-margin miss comes mostly from synthesis, whose estimate reads the
deep packer and extractor paths without wire buffering.

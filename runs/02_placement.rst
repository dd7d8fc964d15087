.. ===========================================================================
.. 02_placement.rst  First placements and the constraint fixes
.. ===========================================================================

==========================================
Run 02: Placement at Six and Seven Streams
==========================================

The first placements used ``make place`` (8 threads) on the synthesized
netlist, with scan flops swapped in after the floorplan, scan chains
stitched after global placement and the clock gates in place. Timing is at
the slow corner with the 5% derates, the macros' 10% derate and the clock
uncertainties, with ideal clocks.

The first run (19:21, six streams, commit 2c61201 RTL) met -43.2 ps in mode
func, inside the -59 ps allowed at this stage. At seven streams (20:30) every
register path met in func (core_clk +119.9 ps), but two groups of paths
failed on constraints rather than logic.

- The reset assertion to ``s_axis_tready``, ``s_axis_room`` and
  ``m_axis_tvalid`` had one core period less the 900 ps port budget, 276 ps,
  to cross from the reset synchronizers to the west and east edges. It
  missed by 7 to 48 ps from run to run. The fabric samples those ports on
  ``fab_clk``, so the bound became one ``fab_clk`` period.
- In the flow's own constraints, where ``scan_en`` is free, its paths to
  core registers fell under the crossing bound of one core period, and after
  a trial clock tree 14,214 hold repairs were asked for on the scan-enable
  pins. Sign-off holds ``scan_en`` by case analysis in both modes, and the
  tester moves it only on the shift clock, so in the flow its paths now
  carry the shift period and no hold check.

The table below compares the seven-stream run of 20:30 with the run of
20:58, which placed the netlist synthesized at 20:51 from the RTL of commit
2fc7611 (clock gating for idle power included) under the new constraints.

=================================  ============  ============
Figure                             20:30         20:58
=================================  ============  ============
func setup WNS, all paths (ps)     -13.0         +134.2
func setup TNS (ps)                -90.1         0
flow setup WNS (ps)                -62.1         +40.0
hold WNS, fast corner (ps)         -0.2          +3.5
placed cells                       62,000        71,378
utilization                        53.79%        53.60%
global-route overflow (edges)      9             5
=================================  ============  ============

Placed timing at SS in mode func therefore meets the 1.176 ns period with
134 ps to spare, with scan flops, clock gates, derates and uncertainty in.
The cell count rose because the scan-out gating and the repair of the new
run add buffers. An earlier run on the same constraints (20:42) proved the
placed netlist equal to the RTL with scan held off, passed the floorplan and
scan check's 27 checks and passed sign-off's early run on the placed DEF.
The picture of the 20:58 placement is ``doc/images/placed.png``.

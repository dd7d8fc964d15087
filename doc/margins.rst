.. ===========================================================================
.. margins.rst  Setup guard band of each flow stage
.. ===========================================================================

=============
Stage Margins
=============

1 Design
========

Each flow stage before routing times a block with less than sign-off will
see: synthesis has no placement, scan or clock tree, placement has an
ideal clock, and the clock tree and global route still estimate their
wires. Each of these stages therefore carries a setup guard band, and it
is held to zero worst negative slack with that band added. Sign-off
carries none.

The bands were set for Kiviuq-LZWD, an ASAP7 block closed at 1.176 ns and
1.876 ns at the SS corner, before its first layout. The repair aim of
section 3 was added after its run 03, and its runs 07 (commit 9345692),
08 (commit 94a9696), 09 (commit b5a50bf), 10 (commit 67afee5) and 11
(commit 12df909) met every band. The slack of each stage over its band, from ``make
check-margins``, is given below.

=================  ==========  ============  ============  ============  ============  ============
Stage              Guard (ps)  Run 07 (ps)   Run 08 (ps)   Run 09 (ps)   Run 10 (ps)   Run 11 (ps)
=================  ==========  ============  ============  ============  ============  ============
synthesis          150         +5.3          +6.3          +1.6          +3.7          +3.3
placement          100         +68.6         +68.5         +52.1         +35.9         +34.0
clock tree         60          +12.2         +13.2         +13.2         +65.1         +36.8
global route       40          +51.5         +95.5         +52.9         +117.4        +60.7
=================  ==========  ============  ============  ============  ============  ============

Run 12, the release 1.4 ECO (commit 213e21c), starts from the routed
layouts of runs 10 and 11, so its stages before sign-off are theirs, and
``make check-margins`` on it reads those stages. Its sign-off slack is
+178.3 ps at 850 MHz and +93.3 ps at 1 GHz.

Runs 07 to 10 are the 850 MHz grade (1.176 ns). Run 11 (commit 12df909)
is the 1 GHz grade, with ``core_clk`` at 1.000 ns, which met every band
with the bands unchanged. The bands carry over to that grade in
picoseconds and not as a share of the period, because each covers the
error of an estimate in time: the scan mux, the loop's skew allowance,
the wire that a stage cannot see, and at global route 5% of a path of
about 800 ps. At 1.000 ns a path can carry up to 911 ps of clock-to-Q,
logic and wire, for which 5% would be 45.6 ps. The 1 GHz grade keeps
40 ps (Kiviuq-LZWD Specification, section 15.6). The layer RC
correlation on the routed layout measures that error directly; in run 11
14 of the 1,000 worst paths lay outside 5% (worst 7.43%), which is that
grade's one open own check.

A later block takes this document and ``flow/margins.mk`` unchanged,
applies the bands as section 3 describes and records its own stage slacks
against them. The reasons in section 2 are those of the block they were
set for.

2 Guard Bands
=============

The guard band of each stage and its reason are given below. A stage meets
its target when its worst setup slack, at the slow corner and in the flow's
own constraints, is at least its guard band.

=================  ==========  ============================================================
Stage              Guard (ps)  Reason
=================  ==========  ============================================================
synthesis          150         no placement, scan muxes, clock skew or hold buffers yet,
                               and wire loads come from fan-out alone
placement          100         ideal clock, and the scan swap, legalization and clock skew
                               (40 ps with derate in the loop budget) are still to come
clock tree         60          wires are estimated from placement, and global routing will
                               lengthen the detoured and congested nets
global route       40          5% of a full-length logic path, which is the allowed error
                               of the global-route delay against extraction
=================  ==========  ============================================================

The bands fall with each stage as more of the layout is known. The
synthesis band covers the scan mux (about 18 ps on a path at SS), the 40 ps
skew and clock-derate allowance of the dictionary loop and about 90 ps of
wire that the fan-out estimate misses on the long nets of the chain engine.
The global-route band equals the correlation limit of 5% on a path of about
800 ps of logic and wire, so a stage that meets it is not undone by the
refitted layer RC.

3 Use in the Flow
=================

The bands are set in ``flow/margins.mk``, which is the only place that holds
their values. Each stage takes its band as shown below.

=================  ===================================================================
Stage              How the band is applied
=================  ===================================================================
synthesis          added to the setup uncertainty of both clocks (``SYNTH_GUARD_PS``),
                   which the constraints read only when synthesis sets it
placement          ``SETUP_SLACK_MARGIN`` of timing repair, set by
                   ``use_stage_margin place`` in ``flow/margins.tcl``
clock tree         the same, ``use_stage_margin cts``, before repair after the tree
global route       the same, ``use_stage_margin grt``, before repair after global route
=================  ===================================================================

Timing repair aims ``REPAIR_AIM_PS`` (10 ps) above the band of its stage.
Aimed at the band itself, repair in run 03 stopped 0.7 ps below it at
placement and 0.8 ps below it at global route, and legalization after
repair can take a little more.

The synthesis figure is the layout estimate of the synthesized netlist. It
times the wires, the clock tree and the buffers that synthesis leaves to
the layout on nets of many loads. The plain path report of synthesis times
such a net on the single gate that drives it (a reset net of 118 loads, for
example, took 196 ps on one inverter in run 03), and is printed beside the
estimate for reference only.

``make check-margins`` compares each stage's worst setup slack with its band
and fails where one is short. Hold repair is not part of this table.

.. ===========================================================================
.. 01_synthesis_trial.rst  Stream count from the first synthesis
.. ===========================================================================

=========================================
Run 01: Synthesis Trial at 5 to 8 Streams
=========================================

The full RTL of commit 2c61201 was synthesized at the slow corner with
``make synth-trial`` (4 threads, 25 December 2026, 19:01 UTC) for each
permitted stream count. Cells include the macros and the clock gates. The
slack is the synthesis estimate and includes the 150 ps synthesis guard band.

=======  ======  =========  ========  =======  =====  ==============
STREAMS  Cells   Registers  core_clk  fab_clk  SLVT   Slack (ps)
=======  ======  =========  ========  =======  =====  ==============
5        34,701  10,593     7,129     3,479    1.7%   -1
6        40,669  12,321     8,231     4,108    1.2%   +4
7        47,131  14,050     9,334     4,737    1.7%   -1
8        52,222  15,780     10,438    5,366    1.9%   -1
=======  ======  =========  ========  =======  =====  ==============

Seven streams give the count nearest the planned 48,000 cells, so
``STREAMS`` was set to 7. The block then has 14 dictionary banks and 7 stack
macros, and the read-data select becomes 14:1.

The per-unit counts differ from the first estimate. The stacks took 16,758
cells at seven streams against about 9,300 expected, because each stack holds
two 128-bit word buffers and a 16-entry queue in flops. The engine with its
walkers took 4,233 against 11,700. The total still lies within 2% of the
planned size.

The worst paths at synthesis, without wire, were in the packer's merge select
(``spill_busy`` with a fan-out of 141), the extractor's bit-offset and window
shift, the sideband's pushed-job count and the cross-stream drain choice of
the stacks. Each was 20 ps or less short of 1.176 ns before the guard band.
The dictionary loop had about 300 ps to spare. These paths were passed to the
RTL owners for restructuring before placement.

.. ===========================================================================
.. integration.rst  What the controller top must provide and expect
.. ===========================================================================

==============================
Kiviuq-LZWD Integration Notes
==============================

1 Design
========

Kiviuq-LZWD is a hardened block of the printer controller that decodes
``STREAMS`` TIFF-style LZW streams at once (seven in this build). Compressed
data comes from the DMA, which is across the die, on a 64-bit AXI4-Stream
(``s_axis``). Decoded bytes go to the image pipeline, which is adjacent, on
a second one (``m_axis``).
Both streams are on ``fab_clk``. The controller sees the block through a
sideband on ``core_clk``. The ports and their rules are given in Kiviuq-LZWD
Interface, and the structure and budgets in Kiviuq-LZWD Specification. These
notes give what the controller top, the source and the sink must do.

2 Clocks
========

The block needs the two clocks below. They are asynchronous to each other,
and no phase relation between them is assumed.

=========  ============  ============  ==========================================
Clock      Functional    Scan shift    Serves
=========  ============  ============  ==========================================
core_clk   850 MHz       100 MHz       decoder and sideband (``sb_*``)
fab_clk    533 MHz       100 MHz       ``s_axis``, ``m_axis``
=========  ============  ============  ==========================================

Both clocks must run whenever a reset is asserted or released and while the
block works. The source and the sink must be clocked by ``fab_clk``, and the
controller's sideband logic by ``core_clk``.

The top must meet the port budgets below. Each is the part of the period
that lies outside the block.

===================  =========  ==================================
Ports                Clock      Budget outside the block
===================  =========  ==================================
``s_axis_*``         fab_clk    0.90 ns in and out
``m_axis_*``         fab_clk    0.75 ns in and out
``sb_idle``,         core_clk   0.47 ns
``sb_done``,
``sb_error``
``sb_enable``        core_clk   40% of the period
scan ports           both       40% of the period, in either mode
===================  =========  ==================================

The block's inputs are timed with a BUFx4_ASAP7_75t_R driver, and its
outputs with a 5 fF load.

3 Resets
========

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. Either one
resets the whole block, both clock domains. A reset must be held low for at
least 8 ns, with both clocks running. A shorter pulse is not supported.

While either reset is asserted, ``s_axis_tready``, every ``s_axis_room``
flag and ``m_axis_tvalid`` are low, so no beat is transferred. ``sb_done``
and ``sb_error`` are low, and so is ``sb_idle``, which rises a few
``core_clk`` cycles after the reset ends. After the reset, input
stays disabled until ``sb_enable`` has been low and then high.

A reset aborts everything in flight. The controller recovers as below.

1. Drive ``sb_enable`` low, before the reset where it can.
2. Assert the reset for at least 8 ns.
3. Have the source abandon its open packets on every stream, so that each
   stream restarts at the first beat of a packet.
4. Have the sink discard any output packet that was open at the reset. It
   may have ended without TLAST.
5. Raise ``sb_enable``.
6. Send each stream's configuration beat, where it differs from the reset
   values, ahead of that stream's first data beat. No beat, configuration
   included, is accepted before ``sb_enable`` rises.

Jobs whose done pulse had not been given at the reset are lost and must be
sent again.

4 Input Source
==============

A source may interleave the beats of different streams freely, but must keep
each stream's beats in order. Each job is one packet (TLAST on its last
beat), holding one code stream that ends with EOI (257). A packet that ends
without EOI ends the job in error. Bits after EOI up to TLAST are dropped
without error. A beat with TDEST of ``STREAMS`` or above is accepted and
discarded.

4.1 Room Flags
--------------

``s_axis_room[s]`` is high while stream ``s`` can take at least 4 more
beats. A source that registers the flag may send up to 3 more beats to that
stream after the flag falls, and ``s_axis_tready`` then stays high. A source
that ignores the room flags can fill one stream's buffer, and a beat for
that stream then holds ``s_axis_tready`` low for every stream until the
decoder has made room in the full one. A stream that is slow to decode
(a halftone strip beside a blank page, for example) then blocks all the
others. The throughput of the block is stated only for a source that keeps
to the room rule.

The DMA should keep at least four streams supplied to reach the aggregate
throughput of one decoded byte per ``core_clk`` cycle. A lone stream decodes
at least one byte per four ``core_clk`` cycles.

4.2 Configuration Beats
-----------------------

A beat with ``s_axis_tuser`` high configures stream TDEST. Bit 0 selects the
bit order (0 for most significant bit first, as in TIFF) and bit 1 the
early-change rule (1 for on, as in TIFF). Both reset values are the TIFF
ones. A configuration beat takes effect at the start of the stream's next
job, so it is sent before the first data beat of the job that needs it. The
field definitions are in Kiviuq-LZWD Interface, section 3.4.

5 Output Sink
=============

The sink receives the beats of all streams interleaved on one port and must
sort them by TDEST. Within one stream, beats arrive in order and packets
never overlap. Every beat of a packet holds 8 bytes except the last, which
carries TLAST and 1 to 8 bytes in its low lanes. A job with no output gives
one beat with TKEEP ``0x00`` and TLAST high. A packet of a job that ended in
error carries the bytes decoded before the error and ends normally with
TLAST. The error is shown only on ``sb_error``, so the controller must pass
it on to the sink's owner.

The sink may hold ``m_axis_tready`` low for any time. Nothing is lost. The
decoder stops each stream whose reversal stack fills, and the room flags then
fall at the input. To reach the throughput of the block the sink must keep
``m_axis_tready`` high. The port can carry 8 bytes per ``fab_clk`` cycle,
which is 5.0 bytes per ``core_clk`` cycle, against a sustained decode rate
of about one byte.

6 Sideband
==========

The sideband signals are on ``core_clk`` and are listed below. Done and idle
refer to delivery at ``m_axis``, not to the end of decoding.

=============  ====  ==========================================================
Signal         Dir   Meaning
=============  ====  ==========================================================
sb_done[s]     out   One-cycle pulse per job of stream ``s``, at most 5
                     ``core_clk`` cycles after its TLAST beat was accepted at
                     ``m_axis``. Pulses of one stream follow its job order.
sb_error[s]    out   High with ``sb_done[s]`` when that job ended in error.
sb_idle        out   High while the block holds no accepted input beat, no
                     undelivered output beat and no done pulse still to give.
                     It falls at most 6 ``core_clk`` cycles after a beat is
                     accepted at ``s_axis``.
sb_enable      in    Enables input. While low, ``s_axis_tready`` and every
                     room flag are low. A change reaches the input port at most
                     5 ``fab_clk`` cycles after the ``core_clk`` edge that
                     samples it, and beats accepted in that time are decoded as
                     usual.
=============  ====  ==========================================================

Because of the delay in ``sb_idle``, the controller should track jobs by
``sb_done``. It can take ``sb_idle`` high as the end of all work only once
the source has sent its last beat and 6 ``core_clk`` cycles have passed.

7 Test
======

The block has full scan in ``SCAN_CHAINS = 32`` chains, on the ports
``scan_in[31:0]`` and ``scan_out[31:0]``. Its two modes are set as below.

=======  ===========  =============  ================================
Mode     ``scan_en``  ``scan_mode``  Clocks
=======  ===========  =============  ================================
func     0            0              850 MHz and 533 MHz
shift    1            1              both 10 ns
=======  ===========  =============  ================================

In functional operation the top ties ``scan_mode`` low and holds
``scan_en`` low, and ``scan_out`` carries no function. In shift both resets
must be held high. ``scan_mode`` bypasses the reset synchronizers, so the
internal resets then follow the reset ports. Each chain is clocked by one of
the two clocks and holds at most 600 flops, and the list of chains with
their clocks and lengths comes with the netlist. Capture cycles are run with
``scan_en`` low and ``scan_mode`` high. That setting is not timed as a mode
of its own, because apart from the reset bypass its paths are those of
``func`` at a longer period.

8 Physical Hand-off
===================

8.1 Views
---------

``make views`` builds the views below from a clean checkout into
``build/views/``. None of them is committed.

==========  =====================  ===================================================
View        File                   Contents
==========  =====================  ===================================================
GDS         kiviuq_lzwd.gds        layout, standard cells and macros merged
LEF         kiviuq_lzwd.lef        abstract with outline, pins and obstructions
Liberty     kiviuq_lzwd_ss.lib,    timing model at the slow and fast sign-off corners
            kiviuq_lzwd_ff.lib
netlist     kiviuq_lzwd.v          final netlist with scan
SPEF        kiviuq_lzwd.spef       parasitics extracted from the final layout
SDC         kiviuq_lzwd.sdc        the block's constraints for both modes
==========  =====================  ===================================================

The paths from the ports to the first registers and from the last registers
to the ports pass through no SRAM macro, so the Liberty model does not rest
on the macros' typical-only views.

8.2 Outline, Pins and Supply
----------------------------

The outline is a 1.5:1 landscape rectangle, set at the first synthesis and
frozen at RTL freeze. It is estimated at a 434 x 289 um core for seven
streams, and the LEF gives the final size. Pins are placed by edge as below.

===========  =====================================================
Edge         Ports
===========  =====================================================
west         ``s_axis_*``, including the room flags
east         ``m_axis_*``
south        clocks, resets, ``sb_*``, ``scan_*``
===========  =====================================================

Signals inside the block use M2 to M7, and M8 and M9 carry its power mesh.
The top should treat the block as covering every routing layer except at
its pins. The supply pins (VDD and VSS) are on M9, and the top connects its
grid to them. The block's static drop is held to 2.5% per rail from these
pins. The drop in the top's own grid adds to it, so the top's share of the
chip's limit must allow for the block's.

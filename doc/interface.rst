.. ===========================================================================
.. interface.rst  Ports, transfers and ordering rules
.. ===========================================================================

==============================
Kiviuq-LZWD Interface
==============================

1 Overview
==========

Kiviuq-LZWD decodes up to ``STREAMS`` independent TIFF-style LZW code
streams. Compressed data enters on a 64-bit AXI4-Stream whose TDEST selects
the stream, and decoded bytes leave on a 64-bit AXI4-Stream with the same
TDEST. Both streams run on ``fab_clk``. The decoder runs on ``core_clk``,
which is asynchronous to ``fab_clk``. The block is built with ``STREAMS = 7``
and ``SCAN_CHAINS = 32``.

2 Ports
=======

The ports are listed below by interface. Widths use the top-level parameters.

===================  =====  ============  =========  =========================================
Port                 Dir    Width         Clock      Function
===================  =====  ============  =========  =========================================
core_clk             in     1                        decoder clock, 850 MHz or 1 GHz by grade
fab_clk              in     1                        fabric clock, 533 MHz
core_rst_n           in     1             async      core reset, active low
fab_rst_n            in     1             async      fabric reset, active low
s_axis_tdata         in     64            fab_clk    compressed data, lane 0 is the first byte
s_axis_tkeep         in     8             fab_clk    byte valid per lane
s_axis_tlast         in     1             fab_clk    last beat of a packet (one job)
s_axis_tdest         in     3             fab_clk    stream number
s_axis_tuser         in     1             fab_clk    configuration beat
s_axis_tvalid        in     1             fab_clk    beat valid
s_axis_tready        out    1             fab_clk    beat accepted when high with TVALID
s_axis_room          out    STREAMS       fab_clk    stream can take at least 4 more beats
m_axis_tdata         out    64            fab_clk    decoded bytes, lane 0 is the first byte
m_axis_tkeep         out    8             fab_clk    byte valid per lane
m_axis_tlast         out    1             fab_clk    last beat of a job's output packet
m_axis_tdest         out    3             fab_clk    stream number
m_axis_tvalid        out    1             fab_clk    beat valid
m_axis_tready        in     1             fab_clk    sink takes the beat
sb_enable            in     1             core_clk   input acceptance enable
sb_idle              out    1             core_clk   nothing accepted is left undelivered and
                                                     no input packet is open
sb_done              out    STREAMS       core_clk   one-cycle pulse per delivered job
sb_error             out    STREAMS       core_clk   with sb_done, the job ended in error
scan_en              in     1             both       scan shift enable
scan_mode            in     1             static     scan test mode
scan_in              in     SCAN_CHAINS   both       scan chain inputs
scan_out             out    SCAN_CHAINS   both       scan chain outputs
===================  =====  ============  =========  =========================================

In functional operation ``scan_en`` and ``scan_mode`` are held low, and
``scan_out`` carries no function.

3 Input Stream
==============

3.1 Transfers
-------------

A beat is transferred on a rising edge of ``fab_clk`` where
``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tready`` is
common to all streams. It is low while either reset is asserted, for at least
the reset's internal release time after it, and while input acceptance is
disabled (section 6.3). Otherwise it is low only when a beat already taken
cannot yet be passed to its stream buffer, which never happens to a source
that keeps to the room rule below.

3.2 Room flags
--------------

Each stream has a buffer of 8 beats. ``s_axis_room[s]`` is a registered flag
that is high while stream ``s`` can take at least 4 more beats, counting the
beats already accepted for it. A source that registers the flag before it
uses it may send up to 3 more beats to a stream after its flag falls. These
beats are accepted without lowering ``s_axis_tready``. A source that sends
more risks a stall of every stream until the full stream drains. The flags
are low while ``s_axis_tready`` is held low by reset or by ``sb_enable``.

3.3 Beats and jobs
------------------

A data beat has ``s_axis_tuser`` low. Its bytes are taken in lane order,
lane 0 (``tdata[7:0]``) first. A byte whose TKEEP bit is low is a null byte
and is skipped wherever it stands. A beat with TKEEP all low carries no data,
but its TLAST counts.

A job is one packet of data beats, from the first data beat after the end of
the previous packet of that stream to the beat with TLAST. It holds one code
stream, which should end with the end-of-information code (257). Each job
starts with an empty dictionary, a code width of 9 bits and no previous code,
exactly as after a Clear code, so a leading Clear code is allowed but not
required.

3.4 Configuration beats
-----------------------

A beat with ``s_axis_tuser`` high is a configuration beat for stream TDEST.
It carries no compressed data, and its TKEEP and TLAST are ignored. It is
never part of a packet. Its fields are below.

=====  =============  ===========  ==========================================
Bits   Field          Reset value  Meaning
=====  =============  ===========  ==========================================
0      lsb_first      0            0: codes are packed from the most
                                   significant bit of each byte (TIFF).
                                   1: from the least significant bit.
1      early_change   1            1: the code width grows one code early
                                   (TIFF). 0: it grows at the power of two.
2      reverse_bits   0            1: the bits of every compressed byte are
                                   taken in reverse order (bit 7 as received
                                   becomes bit 0) before codes are read
                                   (TIFF FillOrder 2). 0: bytes are taken as
                                   received.
63:3   reserved       0            ignored
=====  =============  ===========  ==========================================

A configuration beat is held as the stream's pending setting and takes effect
at the start of the stream's next job. A configuration beat that arrives
between the data beats of an unfinished packet therefore changes nothing in
that job. Of several configuration beats before one job, the last one holds.
The settings of one stream never affect another. Configuration beats are
applied even while the stream is dropping the rest of a failed packet.

3.5 Stream numbers
------------------

A beat whose TDEST is ``STREAMS`` or above is accepted and discarded. It
changes no stream's state and raises no error.

4 Decoding
==========

4.1 Codes
---------

Codes are 9 to 12 bits wide. Codes 0 to 255 are roots (single bytes), 256 is
Clear and 257 is end of information (EOI). The decoder keeps the next entry
number ``N``, which is 258 after a Clear and at a job's start, and the
previous code. The width of the next code read is given below, with
``bitlen(x)`` the number of bits needed to write ``x``.

================  ==================================
early_change      width of the next code
================  ==================================
1                 min(12, max(9, bitlen(N + 1)))
0                 min(12, max(9, bitlen(N)))
================  ==================================

With early change on, the width becomes 10 bits when ``N`` reaches 511, 11
at 1023 and 12 at 2047. With it off, at 512, 1024 and 2048.

The three settings apply in this order. First, with ``reverse_bits`` high,
each compressed byte of the job is replaced by its bit reversal (bit ``i``
of the byte as received becomes bit ``7 - i``); with it low the byte is
kept as received. Then, with ``lsb_first`` low, each code is taken most
significant bit first, from the most significant free bit of each byte
(TIFF); with it high, least significant bit first, from the least
significant free bit of each byte. Last, ``early_change`` gives the width
of each code, as in the table above. Null bytes are skipped before any of
this, and a byte's reversal never moves bits between bytes, so the four
combinations of ``lsb_first`` and ``reverse_bits`` read the same bytes in
the same order. A TIFF strip with FillOrder 2 and the usual MSB-first LZW
codes is read with ``reverse_bits`` = 1, ``lsb_first`` = 0 and
``early_change`` = 1.

4.2 Entries
-----------

For each code ``C`` other than Clear and EOI that follows a previous code
``P``, entry ``N`` is created as the string of ``P`` followed by the first
byte of the string of ``C`` (or of ``P`` when ``C`` equals ``N``), and ``N``
increases by one. When ``N`` is 4096 no entry is created and ``N`` stays 4096
until a Clear. The string of ``C`` is then output. The first code after a
Clear or a job's start only outputs its root byte.

4.3 Errors
----------

A job ends in error on any of the cases below. The bytes of every code before
the failing one are delivered, and the failing code outputs nothing.

====  =======================================================================
Case  Condition
====  =======================================================================
E1    A code above ``N``, or equal to ``N`` with no previous code.
E2    The first code after a Clear, or at a job's start, is 258 or above.
E3    The packet ends (TLAST) before an EOI code has been read.
E4    A string walk exceeds 3,838 dictionary reads (a corrupted dictionary).
====  =======================================================================

After E1, E2 or E4 the rest of the stream's packet, up to and including the
beat with TLAST, is dropped. Every complete code before TLAST is decoded, and
bits at the end of the packet that are fewer than the code width are ignored.
E3 is raised when TLAST is reached with no EOI, also for a packet of one beat
with TKEEP all low. After E3 nothing is dropped, since the TLAST beat has
already been taken, and the next data beat starts a new job. The other
streams are not affected. E4 is a backstop against a corrupted dictionary and
cannot be reached through the ports while E1 and E2 are enforced, because the
longest string takes 3,838 reads.

4.4 End of a job
----------------

A job ends at EOI, or in error. Bits after EOI in the same packet, including
any further beats up to TLAST, are dropped without an error. The remaining
bits of the beat that holds EOI are dropped as well, so a code stream never
continues in the next packet.

5 Output Stream
===============

5.1 Packets
-----------

Each job produces exactly one output packet on ``m_axis`` with TDEST equal to
its stream. Its bytes are the decoded bytes in order, lane 0 first. Every beat
of the packet holds 8 bytes (TKEEP ``0xFF``) except the last, which carries
TLAST and holds 1 to 8 bytes in its low lanes (TKEEP ``0x01`` to ``0xFF``). A
job that produces no bytes (an immediate EOI, or an error before any byte)
ends with one beat of TKEEP ``0x00`` and TLAST high.

5.2 Interleaving
----------------

Beats of different streams may interleave on ``m_axis``. The order between
streams is free, and the testbench checks each stream's beats on their own.
Within one stream, beats leave in order and packets never overlap.

The packer drains one completed string of one stream at a time to its end
before it turns to another stream, and it picks next the stream whose
reversal stack has the least free space. This keeps a stack that is nearly
full from waiting behind the drains of the others. A stream with a completed
string or job end that has been passed over at 7 picks becomes overdue, and
the lowest-numbered overdue stream is taken next, so no stream waits more
than 7 + STREAMS - 1 picks (13 at seven streams). A pick drains one
completed string or passes one job end.

5.3 Flow control
----------------

``m_axis_tvalid`` and the beat are registered and stay unchanged while
``m_axis_tready`` is low. ``m_axis_tvalid`` is low while either reset is
asserted. The sink may hold ``m_axis_tready`` low for any time. The block
then stops decoding each stream whose reversal stack fills, and the source
sees the room flags fall.

6 Sideband
==========

6.1 Done and error
------------------

``sb_done[s]`` is high for one ``core_clk`` cycle for each job of stream
``s``, after the job's last output beat (the one with TLAST) has been
accepted at ``m_axis``. ``sb_error[s]`` is high in the same cycle when that
job ended in error, and is otherwise low. The pulse follows the acceptance
within the crossing latency given in the Kiviuq-LZWD Specification, section 7,
because the event is brought back across the clock crossing. Pulses of one
stream come in the order of its jobs.

6.2 Idle
--------

``sb_idle`` is high when the block holds no accepted input beat, no
undelivered output beat, no job whose done pulse is still to come and no
input packet whose TLAST beat has not been taken, also one whose job has
already ended. It falls within the crossing latency of the Kiviuq-LZWD
Specification, section 7, after a beat is accepted at ``s_axis``, and rises
only after the last output beat has been accepted at ``m_axis`` and its
``sb_done`` pulse has been given. It is low while either reset is asserted.

6.3 Input enable
----------------

``sb_enable`` gates input acceptance. It is sampled on ``core_clk`` and
carried to ``fab_clk`` through a synchronizer, so ``s_axis_tready`` and every
``s_axis_room`` flag follow it within the latency given in the Kiviuq-LZWD
Specification, section 7. Beats accepted in that time are decoded as usual.
After either reset, input stays disabled until ``sb_enable`` has been seen
low and then high, so the controller can make sure that the fabric is ready
before the first beat is accepted. Beats already accepted are decoded and
delivered whatever ``sb_enable`` does. ``sb_done`` and ``sb_error`` are low
while either reset is asserted. A level of ``sb_enable`` held for less than
two ``fab_clk`` cycles may be missed.

7 Resets
========

7.1 Assertion
-------------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. Either one
resets the whole block, both domains. Each domain's internal reset asserts at
once and is released on two edges of its own clock after both ports are high.
``s_axis_tready``, ``s_axis_room`` and ``m_axis_tvalid`` are forced low while
either port or either internal reset is asserted, so no handshake completes
on any edge while the logic behind it is in reset. The forcing is
combinational after the port registers. It reaches the ports, with their
output budgets, within one ``fab_clk`` period of a reset port falling, so a
handshake can still complete only on a ``fab_clk`` edge that comes less than
one period after the reset was asserted.

7.2 Minimum length
------------------

Each reset must be held low for at least 8 ns (4.3 cycles of ``fab_clk`` and
6.8 of ``core_clk``), and both clocks must run during the reset. This covers the two-flop reset synchronizers and one clock
edge of every synchronously reset register in both domains. A shorter pulse
is not supported.

7.3 Recovery
------------

A reset of either domain aborts everything in flight. Open input packets are
lost, an output packet may be cut without TLAST, and every stream returns to
its reset configuration. After a reset the controller must:

1. keep ``sb_enable`` low until at least the third ``core_clk`` edge after
   both reset ports are high;
2. have the source abandon its open packets on every stream and restart each
   from a packet's first beat;
3. have the sink discard any output packet that was open at the reset;
4. raise ``sb_enable``, then send each stream's configuration beat, where it
   differs from the reset values, ahead of that stream's first data beat.

The first data beat accepted after ``sb_enable`` rises starts a new job on its
stream.

8 Throughput
============

With four or more streams active and a source that keeps to the room rule,
the block decodes at least one byte per ``core_clk`` cycle in aggregate. A
lone stream decodes at least one byte per four ``core_clk`` cycles. The
output port can carry at most 8 bytes per ``fab_clk`` cycle, which is 5.0
bytes per ``core_clk`` cycle. The figures are sustained rates on codes other
than Clear and EOI, with a sink that keeps ``m_axis_tready`` high.

9 Shared Resources
==================

Requests that can meet on one resource and their outcome are listed below.

==============================================  ==========================================
Case                                            Outcome
==============================================  ==========================================
Read of entry N while its write is pending      Served from the stream's bypass register
                                                with the new contents.
Write and read of one stream on one bank        The write goes first. The read waits one
in the same cycle                               cycle.
Several streams ready for the chain engine      One read issue per cycle. The order is
in one cycle                                    free, but no ready stream waits more than
                                                a fixed bound.
Several streams with a completed string         The packer takes an overdue stream first,
                                                else the one whose stack has the least
                                                free space. Ties are free.
Configuration beat during a job                 Applied at the next job of that stream.
TDEST at or above STREAMS                       Beat accepted and discarded.
TLAST before EOI                                Error E3, packet ends after decoded bytes.
EOI before TLAST                                Rest of the packet dropped, no error.
Partial TKEEP                                   Null bytes skipped wherever they stand.
Reset in mid-transfer                           Section 7.3.
==============================================  ==========================================

.. ===========================================================================
.. specification.rst  Architecture, clocking, floorplan and budgets
.. ===========================================================================

==============================
Kiviuq-LZWD Specification
==============================

1 Design
========

Kiviuq-LZWD decodes up to ``STREAMS`` TIFF-style LZW code streams in
parallel for a printer controller. Codes are 9 to 12 bits wide, code 256 is
Clear and code 257 is end of information (EOI). The block is built with
``STREAMS = 7`` and must work unchanged for any count from 5 to 8. It is one
flat hardened block in ASAP7, timed at the SS corner (0.63 V, 100 C) with an
850 MHz core clock, and built in a second grade at 1 GHz (section 15). Seven streams give the synthesized cell count nearest
the 48,000 that the block is sized for (section 13). The block holds three
SRAM macros per stream, 21 in all.

The ports, transfers, decoding rules, errors and the outcome of requests that
meet on one resource are given in Kiviuq-LZWD Interface. This document gives
the structure behind them, the budgets that set the clock and the
floorplan. Apart from the synthesis counts of sections 9.2 and 13, no figure
in it has been measured yet. Figures that rest on the SRAM macros' timing
views are estimates, because those views exist only for the typical corner.

The top-level parameters are listed below.

=============  =======  ========  ==========================================
Parameter      Value    Range     Sets
=============  =======  ========  ==========================================
STREAMS        7        5 to 8    streams, and 3 x STREAMS macros
SCAN_CHAINS    32                 scan chains (section 9.2)
=============  =======  ========  ==========================================

The RTL was frozen on 25 December 2026 at the commit that made the reset
synchronizers' scan bypass a single kept cell. A later RTL change needs a
reason from a report, a review or a failing test.

2 Units and Data Flow
=====================

Data flows from west to east. The decoder has five kinds of unit (unpacker,
code extractor, chain engine, reversal stack and output packer). An input
slice and an output crossing and slice sit at its two edges, and a sideband
unit reports on the whole. The units are listed below in the order in which
data passes them.

=====================  =============  ==========  ==================================================
Unit                   Clock          Count       Function
=====================  =============  ==========  ==================================================
input slice            fab_clk        1           registered TREADY, one beat of skid, room flags
unpacker and FIFOs     fab to core    STREAMS     steers each beat by TDEST into its stream's
                                                  dual-clock FIFO of 8 beats
code extractor         core_clk       STREAMS     bit order, code width, early change, code checks,
                                                  one code per cycle
chain engine           core_clk       1           scheduler, dictionary port registers, read select,
                                                  root test, bypass, dictionary writes
reversal stack         core_clk       STREAMS     4 KB circular buffer, queue of 16 string starts
output packer          core_clk       1           8-byte beats per stream, drain order of section 5
output crossing        core to fab    1           dual-clock FIFO of 8 beats
output slice           fab_clk        1           registered TVALID and beat
sideband               core_clk       1           ``sb_idle``, ``sb_done``, ``sb_error``,
                                                  ``sb_enable``
=====================  =============  ==========  ==================================================

Every SRAM, clock gate and synchronizer is instantiated through a wrapper.

2.1 Input Side
--------------

The input slice drives ``s_axis_tready`` from a register and holds one beat
of skid, so no FIFO status reaches the port through logic. The unpacker
writes each data or configuration beat into the FIFO of stream TDEST and
drops a beat whose TDEST is ``STREAMS`` or above. Each FIFO holds 8 beats of
{TDATA, TKEEP, TLAST, TUSER} (74 bits) and crosses to ``core_clk`` with Gray
pointers.

``s_axis_room[s]`` is high while FIFO ``s`` can take at least 4 more beats,
counting every beat accepted for it, including one held in the skid slot.
The fabric side counts free space against the synchronized read pointer,
which lags, so the flag can rise a few cycles late but never rises early.
Four beats of room cover the beats that a registered source still sends
after the flag falls, at most 3 by the rule of Kiviuq-LZWD Interface,
section 3.2. TREADY therefore never falls for a source that keeps the rule,
and a full stream cannot hold up the others.

2.2 Code Extractor
------------------

Each stream has its own extractor. It takes the bytes of its stream's beats
in lane order, skips null lanes, reverses the bits of each byte when the
job's ``reverse_bits`` setting is 1 (TIFF FillOrder 2), and assembles codes
most significant bit first (TIFF) or least significant bit first. It keeps its own copy of the
next entry number ``N``, so the width of the next code is known without a
reply from the engine, and it applies the early-change rule. It passes one
code per cycle to the engine and detects errors E1 to E3 of Kiviuq-LZWD
Interface, section 4.3. A configuration beat is held as the pending setting
(``lsb_first``, ``early_change`` and ``reverse_bits``) and applied when the
stream's next job starts.

Bytes enter the extractor's bit window in the order in which codes are
read least significant bit first: a byte of an MSB-first job is bit
reversed on entry, so one code select serves both orders. The byte
reversal of ``reverse_bits`` folds into the same entry select: a byte
enters the window as received when ``lsb_first`` and ``reverse_bits``
differ, and bit reversed when they are equal. The setting therefore costs
each extractor two flip-flops (pending and active ``reverse_bits``) and
one exclusive-or on the entry select; the code select, width and checks
are unchanged. The active flip-flop loads from the pending one when a job
starts, exactly as ``lsb_first`` does.

2.3 Chain Engine
----------------

The engine is shared by all streams and owns the 2 x STREAMS dictionary
macros. It issues at most one dictionary read per cycle, for any ready
stream, and writes each new entry into its stream's bank. Section 3 gives its
loop, budget and rules.

2.4 Reversal Stacks
-------------------

A chain walk yields a string last byte first. Each stream's stack turns it
round in a 256 x 128 macro (section 4.3), so that the packer reads every
string in order.

2.5 Output Side
---------------

The packer assembles 8-byte beats per stream in one lane per stream, and
chooses which stream to drain by the rule of section 5. Each beat, with its
TLAST, TDEST and the job's error flag, crosses to ``fab_clk`` through a
dual-clock FIFO of 8 beats. The output slice holds ``m_axis_tvalid`` and the
beat in registers.

2.6 Sideband
------------

For each stream the fabric side counts the TLAST beats accepted at
``m_axis``, together with the error flag that each carried. The counts
return to ``core_clk`` as Gray codes through two-flop synchronizers, and the
sideband gives one ``sb_done`` pulse per step, with ``sb_error`` for a job
that ended in error. A toggle synchronizer is not used, because two zero-byte
jobs of one stream can end on successive ``fab_clk`` edges and their toggles
would cancel. Since ``fab_clk`` is slower than ``core_clk``, a count moves by
at most one step between two core samples.

``sb_idle`` is formed in the core domain from the busy flags of the
extractors, engine, stacks and packer, from the count of jobs whose done
pulse is still to come, and from one registered fabric-side busy flag, which
crosses through a two-flop synchronizer.

``sb_enable`` is registered on ``core_clk`` and reaches the input slice
through a two-flop synchronizer. The input stays disabled after a reset until
the register has held low and then high (Kiviuq-LZWD Interface,
section 6.3).

3 Chain Engine and Dictionary Loop
==================================

3.1 String Walk
---------------

A read of entry ``C`` returns its prefix, suffix and first byte. The suffix is
pushed onto the stream's stack and the walk continues at the prefix. When the
prefix is a root (below 256) it is pushed as the last byte and the walk ends.
A string of length ``L`` takes ``L - 1`` reads, and a root code takes none.
For a code equal to ``N`` the engine pushes the first byte of the previous
string and then walks the previous code.

Entry ``N`` is written once its suffix (the first byte of the code that
follows) is known. Entries at
and above 4096 are never written. Every entry that a walk reaches was written
since the last Clear, because the extractor rejects the codes that could
reach an unwritten one (E1, E2). The limit of 3,838 reads (E4) is a backstop
against a corrupted dictionary. A walk of the longest possible string
(3,839 bytes, entry 4095) needs exactly 3,838 reads.

3.2 Loop
--------

A stream's successive reads are at most four cycles apart without
contention. The loop is shown below, one row per clock edge. Edge E3 is
edge E0 of the stream's next read, so the loop takes three cycles.

====  ===============================  ====================================================
Edge  Register loaded                  Path in the cycle that ends at this edge
====  ===============================  ====================================================
E0    address register, engine side    scheduler choice and next-address select
E1    macro address latch              address flight across the array, macro setup
E2    read-data register, engine side  macro access, read data back across the array
E3    address register, engine side    2 x STREAMS to 1 read select (14:1 at
                                       seven streams), root test, scheduler
                                       choice, next-address select
====  ===============================  ====================================================

The fourth cycle that the bound allows is taken only when the write of the
new entry falls on the bank that the next read needs (section 3.5).

3.3 Select Cycle
----------------

The cycle from E2 to E3 sets the clock. Its budget for 1.176 ns at the SS
corner is below, and section 15.3 gives the 1 GHz grade's. The read-data and address registers are placed beside the
engine, so the only wire in this cycle is inside the engine.

=====================================================  ========
Item                                                   ps
=====================================================  ========
period                                                 1176
setup uncertainty                                      -35
clock-to-output and setup of LVT flops                 -90
skew and clock derate allowance                        -40
left for logic and wire, before the data derate        1011
left after the 5% data derate (1011 / 1.05)            963
logic, about 19 levels at 30 ps                        -570
wire inside the engine                                 -40
margin                                                 353
=====================================================  ========

The wire across the macro array falls in the access and address cycles,
which have time to spare. The access cycle is estimated below.

=====================================================  ============
Item                                                   ps
=====================================================  ============
macro access, 218 ps typical view plus 10%             240 (est.)
wire from the farthest read-data pin, up to 350 um     about 130
register setup, uncertainty, skew allowance, derate    about 130
total                                                  about 500
left of the 1176 ps period                             about 675
=====================================================  ============

The farthest read-data pin is at the top of the westmost dictionary pair,
about 150 um west of the engine and 167 um north of it (section 11.3), so no
read-data route is longer than about 350 um. The address cycle carries less
than 300 um of wire and the macro's setup, 55 ps after the 10% derate of its
typical view (an estimate). If the read-data registers were placed at the
macros instead, the crossing would fall in the select cycle and leave about
230 ps of margin there.

3.4 Why the Loop Stays
----------------------

The address of every read after the first is the prefix field that the
previous read of the same walk returned, and the root test on that field
decides whether the walk goes on. The next address cannot be known before the
read data arrives, so the loop is a true recurrence. An extra register stage
would make it four cycles, and five when the write takes the bank. That
breaks the bound of four cycles between a stream's reads (item 3 of the
block's requirements), and leaves a lone stream no margin over one byte per
four cycles. Issuing other streams in the idle cycles hides the latency in
the aggregate, but not for one stream. The select cycle must therefore close at the grade's clock, and the
engine's placement beside the 546 read-data bits (14 macros of 39 bits) is
part of the design.

3.5 Bypass and Write Arbitration
--------------------------------

Each stream keeps its newest entry (its number and contents) in a bypass
register from the cycle its contents are known until the next entry replaces
it. A read of that entry is served from the register, and the macro is not
read, so a read can never meet the entry's pending write. This case is common, because in white space a code very often names
the entry created just before it (a run of 0x00 gives codes 0, 258, 259,
260).

A stream's two banks have one port each, shared by its reads and its writes.
A pending write always wins its bank, and a read of the same bank in that
cycle waits one cycle. Each code creates at most one entry, so a walk loses
at most one cycle to its write, which is the fourth cycle of the bound.

3.6 Scheduler
-------------

A stream is ready when it has a read to issue (the next address of its walk
or the first read of a new code) and its stack can take it (section 4.3). In
each cycle the scheduler issues one read by the order below.

1. A ready stream that has waited 7 cycles, the lowest stream number first.
2. The stream whose read data returns in this cycle, when its walk goes on
   and the next read does not meet its own pending write. A stream without
   competition therefore keeps its three-cycle loop.
3. The lowest-numbered ready stream.

Only cycles in which a stream is ready and not issued count as waiting. A
returning stream that is not issued becomes a waiting stream. Once a stream
has waited 7 cycles, at most ``STREAMS - 1`` others can be issued ahead of
it, and none of them can wait 7 cycles again in that time. A stream that
stays ready is therefore issued after at most ``STREAMS + 6`` cycles of
waiting (13 at seven streams). The waiting streams are chosen from registered
state, so only the returning stream's choice waits for the read data.

4 Memories
==========

4.1 Macros
----------

Each stream owns three macros, whose use is fixed below.

==================  ============  ===============  ==========================================
Macro               Count         Size (um)        Use
==================  ============  ===============  ==========================================
fakeram7_2048x39    2 x STREAMS   20.33 x 166.6    dictionary bank 0 (entries 0 to 2047) and
                                                   bank 1 (2048 to 4095)
fakeram_256x128     STREAMS       16.72 x 84.0     reversal stack, 16 bytes a word
==================  ============  ===============  ==========================================

Both macros are synchronous with one port, and their read data is valid only
in the cycle after the read edge, so it is registered then.

4.2 Dictionary Word
-------------------

Entry ``C`` is held in bank ``C[11]`` at address ``C[10:0]``. The word layout
is below. Entries 0 to 257 are never read or written.

=======  ==========  ===============================================
Bits     Field       Contents
=======  ==========  ===============================================
11:0     prefix      code of the string without its last byte
19:12    suffix      last byte of the string
27:20    first       first byte of the string
38:28    (zero)      written as zero
=======  ==========  ===============================================

4.3 Reversal Stack
------------------

The stack is a circular buffer of 4,096 bytes. Byte address ``b`` is byte
``b[3:0]`` of word ``b[11:4]``, in bits ``8k+7:8k`` for byte ``k``. A walk
writes its string at falling addresses, and the drain reads it at rising
addresses, so the string leaves in order. Strings follow each other downward
round the buffer, so the walk of one string overlaps the drain of the one
before. A queue of 16 string starts tells the drain where each string begins.

The macro has no write mask, so a word is always written whole, and
occupancy is counted in whole words. The word that holds the oldest
undrained byte counts as occupied. A stream is issued only while its stack
can take at least 4 more bytes and its queue at least 2 more starts, counting
every push already made. The flag that says so is registered and can lag by
one read, and one read pushes at most 2 bytes and one start, so the margins
are doubled. The longest string (3,839 bytes) fits in the 4,080 bytes that
remain once every earlier string has drained.

5 Output Packer
===============

The packer drains one completed string of one stream to its end before it
turns to another stream. It then picks the stream whose stack has the least
free space, and ties are broken freely. A stream passed over at 7 picks is
taken ahead of that rule (Kiviuq-LZWD Interface, section 5.2), so a stack
that stays emptier than the others is still drained. Only a completed string
can drain, because its first byte is the last one written. The choice is
made a cycle ahead from each stack's next state, so no path runs from one
stack through the choice into another within one cycle.

Plain round robin over streams with a beat ready fails when several streams
decode long strings in step. Take four streams, each holding a completed
3,839-byte string and walking the next one. Only 4,080 - 3,839 = 241 bytes
are free in each stack, and the next string grows downward into the bytes
that the old string frees last, since the old string drains upward from its
first byte. After 241 bytes every stream therefore waits until its old string
has drained completely. Under round robin the four old strings drain
together at the port's 5.0 bytes per cycle and finish together. One round is
then as below.

==================================================  ====================================
Step                                                Core cycles
==================================================  ====================================
walks, one read per cycle, outside the drain        4 x 3,838 - 4 x 241 = 14,388
drain of four strings together (covers the          4 x 3,839 / 5.0 = 3,071
964 reads into the free bytes)
round                                               17,459
==================================================  ====================================

The round delivers 15,356 bytes, which is 0.88 byte per cycle and below the
aggregate target.

With the rule above a stack that holds a 3,839-byte string is emptied alone
in 3,839 / 5.0 = 768 cycles. With four streams sharing the engine its stream
needs about 4 x 241 = 964 cycles to walk the free bytes, so a stream whose
drain is not delayed behind another never stalls. When four strings complete
in step, as above, the later drains wait once, and those streams fall behind
by the wait. Their strings then complete at different times, and from then
on the engine issues a read in every cycle.

Note that a long string yields only 3,839 bytes for 3,838 reads, so this case
has almost no margin over one byte per cycle. Its testbench run
(``test=longstring``, four streams with strings of up to 273 bytes decoded
in step) is held to the aggregate target of section 6 over its cycles with
four or more streams holding work, as the workload is.

6 Throughput
============

The throughput figures follow from the loop and the ports. They hold for a
source that keeps the room rule and a sink that keeps ``m_axis_tready``
high.

- Each read pushes at least one byte, and a root code pushes one byte with no
  read, so bytes decoded are at least reads issued.
- A busy stream issues a read at least once every four cycles without
  contention (section 3.2). With four or more busy streams the engine is
  offered at least one read per cycle and issues one per cycle, so the
  aggregate is at least 1 byte per core cycle.
- A lone stream decodes a string of ``L`` bytes in at most ``4 (L - 1)``
  cycles, which is at least 1/4 byte per cycle.
- Every code other than Clear and EOI yields at least one byte from at most
  12 bits of input, so 1 byte per cycle needs at most 1.5 bytes of input per
  core cycle on such codes. The input port carries
  8 bytes per ``fab_clk`` cycle, which is 8 x 1.176 / 1.876 = 5.0 bytes per
  core cycle (4.26 in the 1 GHz grade), and the output port carries the
  same.

The targets and the testbench runs that measure them are below.

==================================  ==========  ==========================================
Figure                              Target      Testbench run
==================================  ==========  ==========================================
bytes per core cycle, all streams   >= 1.0      ``test=workload``, whole window and 4+
bytes per core cycle, four streams  >= 1.0      ``test=four``
bytes per core cycle, lone stream   >= 0.25     ``test=lone``
bytes per core cycle, long strings  >= 1.0      ``test=longstring``, whole window and 4+
==================================  ==========  ==========================================

The figures at each stream count from run 14 (``make streams`` on clean
clones of commits 08c050d and 7924f96, the same table) are below in bytes per core cycle. The whole
window counts every core cycle from the first input beat taken to the last
output beat delivered. The 4+ columns count only the core cycles in which
four or more streams hold work (a stream holds work from the first input
beat of its first job to the last output beat of its last job), which is
where the bound above applies, with the share of the window those cycles
make up in brackets. At five and six streams the workload case leaves one
stream busy alone for 40% to 49% of its window, and ``test=workload``
misses its target over the whole window there. Over its cycles with four
or more streams holding work it meets it at every count, and the same
bytes, placed so that no stream holds far more than the others, meet it
over the whole window too (Kiviuq-LZWD Testbench Notes, sections 9.3 and
9.4).

=======  ============  =============  ===========  =============  ============  ===========
Streams  All streams   All streams,   All streams  All streams    Four streams  Lone stream
         whole window  4+ (share)     spread       spread, 4+
=======  ============  =============  ===========  =============  ============  ===========
5        0.933 (miss)  1.415 (0.417)  1.210        1.514 (0.613)  1.320         0.380
6        0.947 (miss)  1.653 (0.424)  1.087        1.554 (0.541)  1.357         0.380
7        1.187         1.544 (0.646)  1.171        1.550 (0.649)  1.325         0.380
8        1.200         1.520 (0.686)  1.361        1.506 (0.818)  1.325         0.380
=======  ============  =============  ===========  =============  ============  ===========

7 Clocks
========

The two clocks are asynchronous to each other. They are listed below.

=========  ======  ===========  ==================  ===============
Clock      Mode    Period (ns)  Setup uncert. (ps)  Hold uncert. (ps)
=========  ======  ===========  ==================  ===============
core_clk   func    1.176        35                  8
fab_clk    func    1.876        55                  8
core_clk   shift   10.0         35                  8
fab_clk    shift   10.0         55                  8
=========  ======  ===========  ==================  ===============

The block is built in two speed grades from the same RTL and outline. The
table gives the 850 MHz grade. The 1 GHz grade differs only in the
functional period of ``core_clk``, which is 1.000 ns (section 15).

Signals cross between the clocks only through the dual-clock FIFOs and
two-flop synchronizers. Every crossing is listed below with the latency that
verification can rely on.

=============================  ============  =====================================
Crossing                       Direction     Scheme and latency
=============================  ============  =====================================
stream FIFO pointers           both          Gray pointers, two-flop synchronizers
output FIFO pointers           both          Gray pointers, two-flop synchronizers
done and error counts          fab to core   Gray counts, two-flop synchronizers.
                                             ``sb_done`` pulses at most 5 core
                                             cycles after the accepting edge
fabric busy flag               fab to core   two-flop synchronizer. ``sb_idle``
                                             falls at most 6 core cycles after a
                                             beat is accepted at ``s_axis``
input enable                   core to fab   two-flop synchronizer. TREADY and the
                                             room flags follow ``sb_enable`` at
                                             most 5 ``fab_clk`` cycles after the
                                             core edge that samples it
idle rise                      both          ``sb_idle`` rises at most 20 core
                                             cycles after the block holds nothing,
                                             counted from the last done pulse, the
                                             last dropped beat or the end of a reset
reset                          both          reset synchronizers (section 8)
=============================  ============  =====================================

Each latency counts one cycle for a late capture, the two synchronizer
stages, and the registers on either side. Beats accepted while a fall of
``sb_enable`` is on its way are decoded and delivered as usual. A beat that
yields no output (a configuration beat, or a beat dropped after its job has
ended) keeps its FIFO slot busy on the fabric side until the read pointer
has come back, so the rise after it counts three crossings: one ``fab_clk``
cycle to the write pointer, four core cycles to the read side, five
``fab_clk`` cycles to the returned read pointer and the fabric busy flag, and
four core cycles through its synchronizer and the ``sb_idle`` register. The
6 ``fab_clk`` and 8 core cycles take 19.3 ns with the 1.000 ns core clock,
which is 20 core cycles, and 20.7 ns or 18 core cycles with the 1.176 ns
one. After a done pulse or a reset only the ``sb_idle`` register is
counted.

8 Resets
========

8.1 Structure
-------------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low, and either
one clears the whole block. Each domain has one reset synchronizer, driven by
both ports, so its internal reset asserts at once and is released on the
second edge of its own clock after both ports are high. Functional flops use
a synchronous reset, because no ASAP7 scan flop has an asynchronous one. Only
the reset synchronizers use asynchronous flops. Every clock-gate enable is
ORed with its domain's internal reset, so gated units see the reset.

``s_axis_tready``, ``s_axis_room`` and ``m_axis_tvalid`` are ANDed after
their registers with the inverse of both internal resets. Either port asserts
both internal resets at once, so no handshake completes on any edge while the
logic behind it is in reset. The paths from the reset ports through the
reset synchronizers into these gates carry a written timing exception. They are asynchronous at assertion, and at release
the register term is still low (the output FIFO is empty and the input is
disabled until ``sb_enable`` is raised), so a release is never seen at a
port.

While the core internal reset is asserted, the sideband drives
``sb_done``, ``sb_error`` and ``sb_idle`` low, from the first ``core_clk``
edge of the reset on. ``sb_idle`` rises within 20 core cycles after the
reset ends (section 7), since the block then holds nothing.

8.2 Minimum Length
------------------

The minimum length is set so that the reset pulse alone covers the longest
chain that it must clear, without credit for the release delay of the reset
synchronizers. That chain is one edge for a synchronously reset register,
two synchronizer stages that carry its reset value into the other domain,
and one edge for the register behind them. Taking all four edges at the
slower clock gives 4 x 1.876 = 7.50 ns, which is rounded up to 8 ns. At
``core_clk`` this is 6.8 cycles. Both clocks must run while a reset is held.

8.3 Reset of One Domain
-----------------------

A reset of one domain alone has the same effect as a reset of both. The port
that is pulsed asserts both internal resets at once, through the other
domain's reset synchronizer. Everything in flight is lost. Open input packets
are discarded, an output packet can be cut without TLAST, done pulses of jobs
not yet delivered are never given, and every stream returns to its reset
configuration. Both internal resets are released two edges of their own
clocks after the pulsed port rises. Input then stays disabled until
``sb_enable`` has been low and then high, and the controller recovers by the
procedure of Kiviuq-LZWD Interface, section 7.3.

9 Modes, Scan and Clock Gating
==============================

9.1 Modes
---------

The block has two modes, set as below.

=======  ===========  =============  ==========  ==========
Mode     ``scan_en``  ``scan_mode``  core_clk    fab_clk
=======  ===========  =============  ==========  ==========
func     0            0              1.176 ns    1.876 ns
shift    1            1              10 ns       10 ns
=======  ===========  =============  ==========  ==========

The 1 GHz grade's func mode runs ``core_clk`` at 1.000 ns.

In ``scan_mode`` each reset synchronizer is bypassed, so the internal reset
follows the ports and the flops behind it can shift. The flow's own SDC
leaves ``scan_en`` and ``scan_mode`` free, so that placement and repair see
the shift paths and their hold as well as the functional ones. Only the
sign-off modes set them.

9.2 Scan
--------

The design has full scan with mux-D flops (SDFH). They are swapped in after
the floorplan and stitched after global placement, into ``SCAN_CHAINS = 32``
chains. Each domain is cut by location into bands of equal flop count, one
a chain, and inside its band a chain takes the flops of one leaf clock gate
after another, so that nearly every hop shares its whole clock path. Each
chain stays in one clock domain and holds at most 600 flops. No chain ends on the first stage of a synchronizer, to
keep that stage's output, which can be metastable, off the ``scan_out``
port.

At seven streams the chains are split between the domains by the register
counts of the trial synthesis run of 25 December 2026 (18:59 UTC), as below.

==========  ======================  ======  ===============
Clock       Registers at synthesis  Chains  Flops a chain
==========  ======================  ======  ===============
core_clk    9,334                   21      about 445
fab_clk     4,737                   11      about 431
==========  ======================  ======  ===============

9.3 Clock Gating
----------------

Clock gates use the kit's ICG cell, with SE tied to ``scan_en``. They switch
off each stream's extractor, engine state, stack and packer lane, the shared
engine pipeline and the FIFO storage whenever these hold no work. The unit
gates are placed near the entry of ``core_clk``, so with every stream idle
only the trunk up to the gates, the synchronizers and the sideband are
clocked. A gate's enable must cover every update of the unit behind it,
including the first cycle of new work. Standard-cell power with every stream
idle must stay within 15% of the power on the sustained workload
(``test=idle`` against ``test=workload``).

10 Constraints
==============

The constraints are written by clock and interface. Their main values are
below. Port delays count from the mean clock arrival at the registers.

==============================  ===========  ======================================
Item                            Mode         Value
==============================  ===========  ======================================
``s_axis_*`` in and out         func         0.90 ns of 1.876 ns (48%)
``m_axis_*`` in and out         func         0.75 ns of 1.876 ns (40%)
``sb_*`` outputs                func         0.47 ns of 1.176 ns (40%), and of 1.000 ns
                                             (47%) in the 1 GHz grade
``sb_enable``, scan ports       func         40% of the period
every port                      shift        40% of 10 ns
input drivers                   all          BUFx4_ASAP7_75t_R
output loads                    all          5 fF
on-chip variation               all          5% early and late, cells and nets
SRAM macros (typical view)      all          10% derate
==============================  ===========  ======================================

The clock uncertainties are those of section 7. The clocks are not cut by
clock groups or false paths. Every crossing and every asynchronous input
keeps a bound, a datapath maximum delay of one ``core_clk`` period (1.176 ns,
or 1.000 ns in the 1 GHz grade) with hold not checked, so that the bits of a Gray pointer arrive within one
capture cycle. Every exception carries a written reason.

11 Floorplan
============

11.1 Outline
------------

The outline is a 1.5:1 landscape rectangle sized for 52% starting
utilization (cells and macros over the core). The flow computed it from the
cell and macro area of the first seven-stream synthesis, and it was frozen at
RTL freeze. The estimate for seven streams, with about 1,000 um2 of cells per
stream and 1,000 um2 shared, is derived below, and the frozen outline follows
it.

================================  ===================================  ===============
Quantity                          Arithmetic                           Value
================================  ===================================  ===============
dictionary macro area             14 x 20.33 x 166.6                   47,417.7 um2
stack macro area                  7 x 16.72 x 84.0                     9,831.4 um2
macro area                                                             57,249.1 um2
cell area (estimate)              7 x 1,000 + 1,000                    8,000 um2
core area at 52%                  65,249 / 0.52                        125,479 um2
core height at 1.5:1              sqrt(125,479 / 1.5)                  289.2 um
core                              1.5 x 289.2                          433.8 x 289.2 um
================================  ===================================  ===============

The flow's own figure came from 7,963.2 um2 of cells in the synthesis of 25
December 2026, 20:30 UTC, rounded up to whole rows (0.270 um) and sites
(0.054 um) with a 2.16 um margin between die and core. It is frozen as
follows.

================================  ======================================
Frozen outline                    Value
================================  ======================================
core                              433.782 x 289.170 um (1.5001:1)
core area                         125,436.7 um2
die                               438.102 x 293.490 um
die area (die_area_um2)           128,578.6 um2
utilization at that synthesis     51.99%
================================  ======================================

The floorplan script finds the macros by query and derives their places from
``STREAMS`` and the outline.

11.2 Macro Rows
---------------

The dictionary macros form one row along the north edge, in seven facing
pairs, one stream a pair. The pins of a pair face an 18.4 um channel, and
the backs of neighbouring pairs are 2 um apart. The stack macros form one
row along the south edge that ends under the east end of the dictionary
row. The row is split by the packer's slot: one stack faces the slot from
each side, so that their read words run straight into the packer, and the
other five stand in a pair on each side and one alone at the west end,
facing west into the open band. The widths are derived below.

================================  ===================================  ===============
Quantity                          Arithmetic                           Value
================================  ===================================  ===============
row channel                       14 um of row + 2 x 2 um halo,        18.364 um
                                  rounded up to sites and end caps
dictionary row                    14 x 20.33 + 7 x 18.364 + 6 x 2      425.2 um
space each side of the row        (433.8 - 425.2) / 2                  4.3 um
band under the row                289.2 - 166.6                        122.6 um
packer slot                       2 row channels                       36.7 um
stack row                         7 x 16.72 + 2 x 18.364 + 36.7        196.5 um
                                  + 3 x 2
room east of the clock entry      425.2 / 2 - 6                        206.6 um
strip above the stacks            122.6 - 84.0                         38.5 um
================================  ===================================  ===============

With the platform's 2 um row halo a channel of 18.364 um leaves rows of
14 um, the shortest that still get well taps. The stacks go under the row
when the band is at least 98 um (84 um of stack and 14 um above it), which
holds from 6 to 8 streams. At 5 streams they go in two tiers beside the
row's east end.

The split row must start at least 15 um east of the core clock's entry,
because the 16 sideband ports lie there (0.4 um each and 4 um at both
ends), as do the unit clock gates held within 13 um of the entry (section
11.4). Its width at each stream count is given below,
with 18.4 um and with 8 um stack channels, against the room in an outline
sized by the rule of section 11.1 for that count. Where the wide channels
do not fit, the stack channels are 8 um wide and route-only, and where
neither fits, the stacks take the release 1.1 row: a lone stack facing
west and then the pairs, ending under the row's east end, with the packer
in the strip above them.

=========  ===============================  =======  ======  ======  =================
STREAMS    Row, west to east                18.4 um  8 um    Room    Stacks
=========  ===============================  =======  ======  ======  =================
5          lone, pair, slot pair            142.7    132.3   -       two tiers beside
                                                                     the row (band
                                                                     78.6 um)
6          pair, slot pair, pair            177.8    157.0   167.1   split, 8 um
7          lone, pair, slot pair, pair      196.5    175.8   197.6   split, 18.4 um
8          pair, pair, slot pair, pair      231.6    200.5   186.6   release 1.1 row
=========  ===============================  =======  ======  ======  =================

A slot pair is the two stacks that face the slot, with the slot between
them. At 8 streams the dictionary row needs 8 um channels in its own
outline (486.2 um against a core about 463 um wide), which leaves the room
given. The outline is frozen at seven streams, so the other rows of the
table are derived and have not been built. At 6 streams the room is
measured to the end of the dictionary row, although the core runs on
beyond it, so the row takes 8 um channels where it could keep 18.4 um ones.
At 5 streams the stack channels' mouths are not kept free of rows, because
the script pairs neighbouring stacks by x and the two tiers interleave.

The read words set the split. Each stack has 128 read-data pins in the
lower 36.6 um of its pin edge, one every 0.29 um, and the words of all
seven meet in the packer's item register through a 7:1 select. The words
of the slot pair run straight into the slot on M4. The words of the other
stacks leave their channels at the height of the pins, and their direct
way to the slot is M6 over the stacks in the same band (572 tracks), with
the strip above the stacks (38.6 um) as the other way. The table below
counts the wires that cross a vertical cut at each side of the slot. The
engine's push bytes (21 wires a stream) come from the west to the stack
control beside each stack, and the stack control of the slot pair sits in
the slot. The stack-to-packer handshake carries 24 wires a stream, and the
packer's 79 output wires leave the slot eastward for the output FIFO.

=====================================  ==========  ==========
Wires across the cut                   West side   East side
=====================================  ==========  ==========
read words of the slot pair            0           0
read words of the other stacks         384         256
engine push bytes to stacks beyond     84          42
stack-to-packer handshake              72          48
packer output                          0           79
total                                  540         425
M6 tracks over the stacks' pin band    572         572
strip tracks, M2 / M4 / M6 (0.036,     1,070 /     1,070 /
0.048 and 0.064 um pitch)              802 / 602   802 / 602
=====================================  ==========  ==========

The power straps of section 12 take about 18%, 9% and 6% of the M5, M6
and M7 tracks, and the global router's adjustment a further share, so
the counts above are upper bounds. In the release 1.1 row all 896
read-word wires rose into the strip and met the packer above the middle
of the stacks, where the packer's own cells also stood. A stack channel of
18.4 um offers 510 M3, 382 M5 and 286 M7 tracks to the 534 pin wires of
its pair (read and write words, address and control).

The slot holds 32.7 um of rows (the slot less the halos) over the 84 um
of the stacks, 2,750 um2. On trial 10b the packer placed 602 um2 of cells
and each stack control 210 um2, so the packer and the slot pair's stack
control fill 37% of it, under the placement density of 0.58. A stack
channel's rows (14.4 um by 84 um) hold at most one stack control at that
density, so each pair's controls spill out of the channel's mouth into
the strip.

11.3 Placement at Seven Streams
-------------------------------

The regions are placed as below, with x measured from the west edge of the
core.

===================  ===============================  ============================================
Region               Place                            Contents
===================  ===============================  ============================================
dictionary row       north edge, x 4.3 to 429.8       14 dictionary macros
engine               under the row's middle,          scheduler, read select, dictionary port
                     about x 187 to 247               registers
input side           band west of the engine          input slice and stream FIFOs toward the
                                                      west edge, extractors toward the engine
stack row            south edge, x 233.2 to 429.8     7 stack macros
packer slot          x 322.5 to 359.3, y 0 to 84      packer, stack control of the slot pair
output side          strip above the east stacks      output FIFO and slice, at the output ports
                                                      (east edge, y 86.2 to 120.3)
===================  ===============================  ============================================

The macro orientations are below. A pair is made of one macro of each
orientation. The west lone stack is placed R0, so its pins face the open
band, and the slot pair are MY (west of the slot) and R0 (east of it).

==================  =============================  ==================================================
Macro               Orientations                   Pins
==================  =============================  ==================================================
fakeram7_2048x39    R180 (pins east), MX (west)    clock within 2 um and address within 26 um of the
                                                   row's lower edge, read data in the top 67.5 um
fakeram_256x128     MY (pins east), R0 (west)      clock at the top, facing the strip
==================  =============================  ==================================================

In R0 a dictionary macro's clock pin would sit 164.7 um up, at the north
edge, far from every register. The flipped orientations bring clock, enable
and address next to the register tree and the engine, and leave the read
data at the far end, where the access cycle has time for the wire. No macro
is turned by 90 degrees. Its pins are M4 shapes along a long edge, and M4
runs horizontally, so a turned macro would present them against the layer's
direction.

11.4 Pins and Clock Entry
-------------------------

The input stream is on the west edge, the output stream on the east edge
beside the strip above the stacks (the east stack ends 6.1 um from the die
edge, so no port lies behind it), and clocks, resets, sideband and scan
ports on the south edge: test ports, resets and the fabric clock west of
the core clock, and the sideband ports between the core clock and the
stack row. No port lies behind a stack, in a stack channel or in the slot.
Configuration arrives in-band on the input stream. The core clock enters at
the middle of the south edge below the engine. The 59 ``core_clk`` unit
clock gates are held within 13 um of it through clock tree synthesis, and
each gate drives a tree of its own. The macro clock pins are taken off the
clock before the tree is built and fed afterwards from the free-running
tree. A buffered spine runs from the trunk to just below the dictionary
row and along it, and each macro is fed from the spine or from a nearby
free-running net, timed to arrive about 50 ps ahead of the registers that
drive its address.

12 Power Grid and Layers
========================

12.1 Grid
---------

Signals are routed on M2 to M7, which also run over the macros. M8 and M9
carry power only. The grid has M1 and M2 rails along the standard-cell rows,
vertical straps over each macro that meet its horizontal M4 supply pins, and
a mesh on M8 and M9 that feeds both through via stacks. The supply pins of
the block are on M9. The straps are given below, each a VDD and VSS pair
per pitch, with the share of the layer's signal tracks that they take.

=====  ===========  ===========  ==========  ============================
Layer  Width (um)   Pitch (um)   Tracks      Where
=====  ===========  ===========  ==========  ============================
M1/M2  0.018        0.54         rails       along the rows
M5     0.12         2.16         about 18%   core
M5     0.12         4.32         about 9%    over each macro
M6     0.288        8.64         about 9%    core
M7     0.544        21.6         about 6%    core
M8/M9  1.6          43.2         power only  core
=====  ===========  ===========  ==========  ============================

The static drop is measured at sign-off on each layout (the release
record gives it). The 850 MHz grade's mesh pitch was not derived from a
drop estimate. The 1 GHz grade's M8 pitch was, and section 15.4 gives it.

The static drop must stay within 2.5% of the supply on each rail (VDD and
VSS). The drop is analysed with each 2048x39 macro at 3.5 mW and each
256x128 macro at 2.5 mW, which is 14 x 3.5 + 7 x 2.5 = 66.5 mW of macro
power at seven streams, together with the cells' power on the sustained
workload.

12.2 Layer RC of Single Nets
----------------------------

Until detailed routing, timing takes each net's wire capacitance from its
global route, as the length that the estimate reads on each layer times
that layer's capacitance per micron in the layer RC table (section 14).
The table holds one value per layer, fitted over every net of a routed
layout, and the capacitance of single nets scatters about it by 21 to 40%
per layer in its own fit. The late nets of section 15.1 are held to M6 and
M7 (long, 80 um of pin spread and more) or M4 to M7 (medium, 40 to 80 um),
and the long ones (at 1 GHz the 410 of least slack) carry a non-default
rule of twice the least spacing. The router's estimate prices a net with that rule lower
than the table, by 11% on the median net (5 to 25%) and by 15% on
``net2926`` below.

The per-net figures of this section are from run 11's and run 12's 1 GHz
layouts (run 12 is the reverse_bits ECO on run 11's layout), read on
27 December 2026 with ``make rc-nets``, ``make rc-runs`` and ``make
rc-trials``. Extraction is
the one that ``make check-rc`` reads, OpenRCX on the routed DEF with the
platform's rules, whose SPEF keeps coupling above 0.1 fF. A wire is
counted as beside a neighbour where a wire of another net runs parallel
to it on the same layer at under twice the least spacing, which is on the
next track (18 nm apart on M2 and M3, 24 nm on M4 and M5, 32 nm on M6 and
M7).

The four late nets of the worst path of both runs (stack 0's
``full_index[6]`` to the packer's ``item_data[0][125]``, read 7.4% fast)
are routed as below. The global route's lengths are as the router reports
them, one gcell longer per wire than the guide, and the vias are those
of the global and of the detailed route. The four nets and their figures
are the same in both runs.

==============  =====================  ===============================  ===============================  ======
Net             Class and rule         Global route (um)                Detailed route (um)              Vias
==============  =====================  ===============================  ===============================  ======
``_050654_``    medium, none           57.6 (M5 23.9, M7 22.2, M4 7.4,  50.8 (M5 29.6, M7 15.1, M6 3.1,  21, 24
                                       M6 4.0)                          M4 2.9)
``_018571_``    medium, none           78.1 (M7 35.9, M5 34.8, M4 4.0,  72.6 (M5 37.3, M7 30.3, M6 3.0,  16, 29
                                       M6 3.4)                          M4 2.0)
``net2926``     long, double spacing   107.7 (M6 104.3, M7 3.4)         118.6 (M6 101.6, M7 16.8)        16, 51
``_018576_``    medium, none           74.7 (M5 73.5, M4 1.1)           74.6 (M5 73.3, M6 0.8)           8, 17
==============  =====================  ===============================  ===============================  ======

Their capacitance is split below. The estimate is that of the check, the
length is the one that it reads, and "at table" is the detailed route's
length on each layer times the table. Beside is the share of the detailed
route that runs beside a neighbour. Coupling is the SPEF's, with the
largest neighbour's share, its parallel run and its spacing. Sign-off's
SPEF of the ECO's round 12a at SS gives the same ground, coupling and
neighbours for these four nets to within 0.01 fF.

==============  ========  =======  =======  ========  =========  ======  ==========  ==========================
Net             Estimate  Without  Length   At table  Extracted  Beside  Ground,     Largest coupling
                (fF)      rule     read     (fF)      (fF)       (%)     coupling
                          (fF)     (um)                                  (fF)
==============  ========  =======  =======  ========  =========  ======  ==========  ==========================
``_050654_``    7.92      7.92     57.8     6.99      10.74      87      2.7, 8.0    1.78 fF, 16.4 um at 24 nm
``_018571_``    11.30     11.30    82.8     9.92      14.40      71      4.4, 10.0   1.57 fF, 13.2 um at 32 nm
``net2926``     11.75     13.84    97.7     16.68     16.76      0       6.8, 10.0   0.95 fF, 19.4 um at 72 nm
``_018576_``    8.56      8.56     62.0     10.29     10.89      53      4.6, 6.3    4.66 fF, 43.9 um at 24 nm
==============  ========  =======  =======  ========  =========  ======  ==========  ==========================

Three of the four are medium late nets without the spacing rule, and each
runs half or more of its route beside another wire at one track. Their
extracted capacitance per routed micron is 1.54, 1.45 and 1.06 times the
table's, and coupling is 58 to 75% of their load. ``_018576_`` is also
routed 20% longer than the estimate reads. ``net2926`` kept its rule over
its whole route (no same-layer wire nearer than 72 nm) and reads the
table's own capacitance per micron (1.01 times), not less. Its estimate
is low for two reasons: the rule's price (13.84 to 11.75 fF), and a length of
97.7 um against a route of 118.6 um, which steps along the die's south
edge between M6 tracks through 16.8 um of M7 jogs and 51 vias.

Over every net of 20 um and more of detailed route on run 12's layout,
the same split gives the figures below (median, with the 10th and 90th
percentile).

====================  =====  ===========  ==================  ==================  ==================  ======
Nets                  Count  Total error  Extracted against   Route length        Per micron          Rule
                             (%)          estimate            against estimate    against table       price
====================  =====  ===========  ==================  ==================  ==================  ======
long late, spaced     410    -14.1        1.15 (1.02, 1.32)   1.21 (1.06, 1.31)   0.88 (0.76, 0.99)   0.89
long late, not        61     -8.2         1.06 (0.94, 1.30)   1.12 (0.96, 1.30)   0.93 (0.77, 1.32)   1.00
spaced
medium late           663    -2.3         1.00 (0.83, 1.23)   1.02 (0.85, 1.24)   0.98 (0.76, 1.33)   1.00
other                 7,720  -0.6         1.00 (0.83, 1.23)   1.01 (0.86, 1.25)   0.98 (0.73, 1.32)   1.00
====================  =====  ===========  ==================  ==================  ==================  ======

Total error is the estimate against extraction, negative where the
estimate reads low, and the rule price is the median of the estimate
with the rule against the estimate without it. The 39 clock nets that
carry the clock tree's rule are left out, since the estimate does not
price that rule (they read +0.2% in total). For nets of 120 um and more
the estimate reads a length about 20% below the route (median 1.21),
and their capacitance per micron is about 20% below the table (0.79 for
the other nets), so the two cancel for a long net without the rule. The
spaced late nets get both and the rule's price on top, so the estimate
reads them 14% low in total. Every one of the 410 kept its rule in the
detailed route: at most 0.14% of any one's route lies nearer a same-layer
wire than the rule's spacing, at its pins.

The capacitance per micron of a net follows the share of its route that
runs beside a neighbour, as below for the nets of 40 um and more.

============  =====  ==================  =========
Beside (%)    Nets   Per micron against  Late nets
                     table
============  =====  ==================  =========
under 10      2,201  0.81 (0.64, 0.95)   727
10 to 25      849    0.91 (0.79, 1.04)   116
25 to 50      1,105  1.05 (0.92, 1.20)   126
50 to 75      870    1.23 (1.08, 1.40)   119
75 and over   375    1.37 (1.12, 1.57)   45
============  =====  ==================  =========

This is the cause of the miss. A net's capacitance per micron ranges from
0.8 to 1.4 times the table with its neighbours on the same layer, which
the global route cannot show and a per-layer value averages away. A path
that chains several nets of the same kind keeps their error. Stack 0's
``full_index[6]`` paths chain medium late nets that run beside other wires
and the spaced ``net2926``, and read 7.4% fast. The engine and dictionary
loop paths that read 5.0 to 5.7% slow chain long nets with almost no
neighbour, such as ``_027507_`` (158 um on M5, 0% beside, 0.67 times the
table, extracted 18% under its estimate) and ``net6974`` (0.66 times). The
850 MHz grade's sideband paths, checked on its run 12 layout with the same
script, split the same way: the register-to-buffer nets of the slow
``sb_idle``, ``sb_error[3]`` and ``sb_error[0]`` paths have 0 to 6% beside
and read 0.60 to 0.81 times the table, and ``sb_error[5]``, read fast,
starts with a net of 95% beside at 1.09 times. There the spaced late nets
also read 13.3% low in total.

A per-layer table can carry a layer's mean and nothing of a single net's
surroundings. On run 12's layout each of the trials below
(``make rc-trials``) changed only the estimate side of ``make check-rc``,
on the same paths and the same extraction.

=============================================================  ========  =========  ===========
Estimate                                                       Outside   Worst (%)  Total C (%)
=============================================================  ========  =========  ===========
layer RC table as built (the check of run 12)                  8         7.44       -1.36
spaced nets priced without their rule                          17        6.84       -0.76
table fitted per layer on the 794 nets of the 1,000 worst      17        6.93       -0.77
paths (per-net rms error 13.6%, against 14.5% as built)
the router's forecast from the extraction rules, as it comes   46        8.83       +7.26
=============================================================  ========  =========  ===========

None of these is a fix. Removing the rule's price helps the stack paths
(-6.40%) and hurts the engine paths, whose spaced nets had read low and
so offset their lone nets, which read high. The table fitted on the worst paths' own nets still
leaves them 13.6% apart, because the nets on one side read 1.4 times the
table and those on the other 0.7 times.

The fix for the next layout is an estimate that prices a wire by its
neighbours. Each layer gets a capacitance for a lone wire and one for a
wire between neighbours, and the global route's track use along each
wire chooses between them. Per routed micron the two lie near 0.8 and 1.4
times today's values (table of neighbours above). They must be fitted by
``make rc-fit`` against the length that the estimate reads, not the
route's, because long nets already read about 20% short, and a spaced net
must be priced as a lone wire with no further price for its rule. The
next layout takes that estimate once a trial of it on run 12's layout,
made as the trials above, brings the 1,000 paths within 5%. No such trial
or layout has been made, and the gain is not measured. The router's own
forecast from the extraction rules, the nearest setting that exists, read
46 paths outside as it comes (above), so it is not that fix without its
own fit.

The difference between run 11's 14 paths outside and run 12's 8 is not a
gain. ``make rc-runs`` timed the 14 paths again on both layouts, and no
path's estimated or extracted delay moved by more than 0.6 ps. The six
leave the count as below.

==============================================  ===================================================
Paths of run 11 (error)                         Why run 12's check does not count them
==============================================  ===================================================
stack 0 to ``item_data[0..3][70]`` (-5.47 to    no longer the worst path to their endpoints, so
-5.55%)                                         not selected; stack 6's paths (-1.36 to -1.44%)
                                                are taken instead

stack 0 to ``item_data[2][125]`` (-7.42%)       slack 189.2 to 189.8 ps, past the 1,000th path
                                                (rank 988 to 1023)

``read_word[81]`` to walker 2's                 estimate 0.13 ps less, +5.01 to +4.99%
``entry_suffix[5]``
==============================================  ===================================================

Both selection changes come from the estimate's clock. The ECO's
incremental global route changed the guide of stack 0's gated clock net
(``_049373_``, 4.13 to 4.01 fF by the estimate, extraction unchanged), so
the launch latency of stack 0's ``full_index[6]`` fell 0.59 ps. Stack 6's
path lost 0.17 ps of slack to run 11's hold buffers. Run 11's check does
not see them, since it reads the routed database before the hold ECO,
while run 12's check reads a layout that carries them. The one path that
moved on the estimate side lost 0.13 ps on ``net2037``, whose guide the
ECO's global route changed. On run 12's layout 13 of run 11's 14 paths still
read more than 5% apart.

13 Size
=======

Cells are counted at the first synthesis, and ``STREAMS`` is then set
between 5 and 8 to bring that count nearest 48,000. The counts of the trial
synthesis run of 25 December 2026 (18:59 UTC), made on the RTL before the
count was set, are below. They include the macros and clock gates.

=========  ====================  ======================
STREAMS    Cells at synthesis    Difference from 48,000
=========  ====================  ======================
5          34,701                -13,299
6          40,669                -7,331
7          47,131                -869
8          52,222                +4,222
=========  ====================  ======================

Seven streams come nearest, so the block is built with ``STREAMS = 7``. In
the same run SLVT cells were 1.7% of the count at seven streams.

Scan, clock tree, hold padding and repair come on top after placement. Hold
padding alone is expected to need about 7,000 cells on the roughly 1,540
macro inputs that are driven (the zero bits of each dictionary word are
tied).

14 Implementation Targets
=========================

The remaining targets of the block are below. The layer RC and stage-margin
targets follow items 6 and 7 of the block's requirements.

==============================  ================================================================
Target                          Value
==============================  ================================================================
setup and hold                  no negative slack in either mode at the slow and fast corners,
                                with extracted parasitics and 5% OCV
SLVT cells                      at most 25% of all cells
cell lists                      built from the installed kit at build time, removing only every
                                SLVT sequential cell, on clock nets every SLVT cell and every
                                buffer or inverter below drive 4, and the kit's don't-use cells,
                                with the block's own removals added in its settings
idle power                      section 9.3
static drop                     section 12
layer RC                        the per-layer R and C for M2 to M7 and vias, used before routing,
                                fitted to this block's extraction
RC correlation (final run)      global-route delay of the 1,000 worst setup paths within 5% of
                                the extracted delay, total net capacitance within 8%
stage margins                   synthesis, placement, clock tree and global route each carry a
                                written setup guard band, and each meets zero WNS with it
sign-off                        zero WNS with no guard band
==============================  ================================================================

The guard bands and the layer RC table are kept with the flow's settings,
each with its reason, and are handed on unchanged to later blocks. So is the
technology set-up script, which a later block runs with its own macros and
its own removals. This block removes one cell of its own everywhere,
DFFHQx4, because the scan swap converts only DFFHQN flops and DFFHQx4 has
no scan twin.

The tree builder takes its buffers from the clock buffer list, which holds
no barred cell, and so does the macro clock feed. Every stage that can
change a cell (floorplan, placement repair, clock tree, the repair after
the tree, global-route repair, hold repair on the routed database and both
ECO rounds) ends with a walk of the clock nets from the clock ports that
stops the stage on a barred cell. The final layout of each grade is
checked again at sign-off by a walk of its own, which derives the barred
cells from the kit's Liberty files.

15 The 1 GHz Grade
==================

15.1 What Differs
-----------------

The 1 GHz grade runs ``core_clk`` at 1.000 ns in functional mode. The RTL,
outline, macro rows, pins, fabric clock, shift clocks, uncertainties,
derates, loads and drivers are those of the 850 MHz grade. The sideband
outputs keep their 0.47 ns outside the block, because the controller's
side of that path does not speed up with the block, so 0.495 ns of the
period remains inside after the 35 ps of uncertainty. ``sb_enable`` and
the scan ports in func mode keep 40% of the period, which is 400 ps at
1.000 ns (471 ps at 850 MHz), so the controller must deliver
``sb_enable`` 71 ps sooner after the core clock's edge. Every crossing and
asynchronous input keeps its bound of one ``core_clk`` period, now
1.000 ns. The macro power that the static drop takes is scaled by
1000/850 for the faster access rate, to 4.12 mW for each 2048x39 and
2.95 mW for each 256x128 macro.

Figures counted in core cycles stay as sections 3 to 9 give them. Their
values in time at 1.000 ns are below, where they differ in effect.

==============================================  ================================================
Figure                                          At 1.000 ns
==============================================  ================================================
output port rate (64 bits on ``fab_clk``)       4.26 bytes per core cycle, against 5.0 at
                                                850 MHz; the throughput goals stay below it
drain of a longest string (section 5)           about 900 core cycles, against 768
reset pulse of 8 ns (section 8.2)               8.0 core cycles
``sb_idle`` fall after an accepted beat         at most 6 core cycles still holds (5.9 by the
                                                fabric cycles it counts)
==============================================  ================================================

The grade builds from its own settings file, which sets the period and
every layout setting in which it differs. Those settings are the M8 pitch
of section 15.4, the sideband port buffers of section 15.5, and the
late-net rule of global routing, which at 1.000 ns takes the long nets of
paths within 200 ps of failing and spaces the 410 of least slack, the
count of the 850 MHz grade.

15.2 Path Classes at 1.000 ns
-----------------------------

The budget of each class comes from release 1.2 (run 10, SS corner, func
mode). The core clock loses 176 ps, so a class on ``core_clk`` keeps its
run 10 slack less 176 ps at face value, while the classes on ``fab_clk``
keep theirs. The grade is synthesized and repaired at its own period, so
these face values are where its repair starts, not where it ends. Each
stage must still meet its guard band (Kiviuq-LZWD Stage Margins, section
2), and a class below a band at face value has its fix planned below.

====================  ========  ===========  ===========  ==========================================
Class                 Clock     Run 10 (ps)  1.000 ns     Planned fix
====================  ========  ===========  ===========  ==========================================
stack push            core_clk  +175.3       -0.7         synthesis and repair at the grade's period
                                                          size the stack's own control; SLVT within
                                                          the 25% limit if sizing falls short
engine to stacks      core_clk  +189.7       +13.7        as for the stack push
dictionary loop       core_clk  +214.0       +38.0        synthesis and repair at the period; if short,
                                                          useful skew: ``address_value`` clocked later,
                                                          from the address cycle's slack
loop address cycle    core_clk  +370.0       +194.0       none; it lends the loop its skew if needed
sideband registers    core_clk  +223.1       +47.1        sizing
sideband outputs      core_clk  +356.6       +180.6       none for setup; port buffers at the pins for
                                                          the outside load (section 15.5)
stack to packer       core_clk  +293.0       +117.0       none
macro access          core_clk  +657.4       +481.4       none
input stream          fab_clk   +479.3       +479.3       none
output stream         fab_clk   +697.5       +697.5       none
====================  ========  ===========  ===========  ==========================================

The stack push row is the block's worst path in run 10 (``g_stack[5]``
``push_address[1]`` to ``stack_room``), and the engine to stacks row is a
walker's ``waiting`` register to a stack's ``fill_word``, both from
sign-off's SS table. The dictionary loop row is sign-off's worst path into
the loop's endpoint, which also starts at a walker's ``waiting`` register.
The loop address cycle, sideband output and macro access rows come from
``make path-classes`` on the same layout and parasitics, which reads
output budgets up to 29 ps below sign-off (the run 10 record gives the
cause). The crossing and reset bounds lose 176 ps as well. They are timed
at every stage and by sign-off, and at the clock-tree stage of trial 11a
(1.000 ns) the reset ports' worst path had +966 ps.

No class needs a pipeline change. A class that could not be closed by
placement, sizing, threshold or useful skew would need an RTL change in
both grades, and the 850 MHz grade would then be built and signed off
again.

15.3 Dictionary Loop Budget
---------------------------

The select cycle of the dictionary loop (section 3.4) ends in
``address_value``. Its worst path on run 10 starts at a walker's
``waiting`` register, whose clock comes late through the walker's own
gate, while ``address_value`` is clocked through the engine's pipeline
gate. The parts of that path on run 10, timed on sign-off's SS extraction
in func mode, and the budget of each at 1.000 ns are given below. The
delays carry the 5% late derate on cells and nets, and the clock skew is
the capture clock's lead on the launch.

==================================  ===========  ==============
Part                                Run 10 (ps)  Budget (ps)
==================================  ===========  ==============
clock to Q                          104          105
walker ready and scheduler logic    746          750
(16 stages with their wire)
setup                               34           35
clock skew                          60           60
uncertainty                         35           35
reconvergence credit                -8           -8
total                               971          977
period less total                   205          23
==================================  ===========  ==============

The budget leaves 23 ps at 1.000 ns, under the clock-tree band of 60 ps,
so the loop depends on the grade's own synthesis and repair. If it still
falls short at the clock-tree stage, ``address_value`` is clocked later
by up to 60 ps, which the address cycle (+194 ps at face value) can give.
The path from ``read_word`` into the same endpoint, which ``make
path-classes`` reports as the loop's select cycle, read +269.9 ps on run
10 (+93.9 ps at face value).

15.4 Power Grid
---------------

On the release 1.2 grid the drop would rise with the power, from 2.36%
(VDD) and 2.34% (VSS) at 850 MHz to about 2.8% at 1 GHz, over the 2.5%
limit. The grid of the 1 GHz grade was derived from an estimate of the
static drop (``make drop-estimate``), which solves both rails on a
database from each instance's power, with the platform's layer
resistances and the M9 supply pins as the feed. On run 10's final layout
and power it read 2.558% and 2.527%, 0.2 points above sign-off, with the
same worst pin, the east stack macro ``g_stack[6]``. Over most other pins
it read below sign-off (median ratio 0.92), and the cause was not found.

The share of the worst drop that each part of the grid carries was found
by lowering each layer group's resistance in turn. It is given below.

====================================  =========  =========
Part                                  VDD        VSS
====================================  =========  =========
M8 and M9 mesh (nearly all of it M8)  33.4%      33.4%
M7 straps                             27.3%      23.5%
M6 straps                             19.1%      22.1%
M5 straps, core and over the macros   16.5%      17.5%
macro pins and M4 vias                4.5%       5.1%
rails                                 1.2%       1.1%
====================================  =========  =========

The east stacks lie beyond the last M9 pin (x 402.8 to 404.4 um), and the
M8 straps at 43.2 um pitch leave two pairs over the stack row, so the
stacks' current runs far along M8 to reach M9. The candidates below were
drawn on run 10's layout and estimated at 1000/850 of its power with the
1 GHz macro power.

========================================  ==========  ==========  =================================
Candidate                                 VDD         VSS         Signal tracks on M5 to M7
========================================  ==========  ==========  =================================
release 1.2 grid                          3.013%      2.977%      -
M8 at 21.6 um pitch (chosen)              1.860%      1.855%      none taken
M8 at 28.8 um pitch                       2.225%      2.255%      none taken
M8 2.0 um wide at 28.8 um pitch           2.054%      2.080%      none taken
extra M9 pair over ``g_stack[6]``         2.655%      2.465%      none taken, one more pin pair
M7 straps twice as wide                   2.413%      2.465%      M7 share from 5.9% to 11.0%
M6 at 4.32 um pitch                       2.573%      2.520%      M6 share from 8.9% to 17.8%
========================================  ==========  ==========  =================================

The 1 GHz grade takes M8 at 21.6 um (1.6 um wide, 13 pairs in place of 7,
four of them over the stack row) and keeps every other strap of section
12. M8 carries power only, so the signal track counts of section 11.2
stand as they are. On the raw estimate the grid leaves 0.64 points of
the limit for the difference between run 10's cells and the grade's own.
The 240 added V7 arrays and 120 added V8 arrays use the same cut pitches
as the 850 MHz grade's, and are first checked by the router and the rule
deck on the grade's first routed layout.

15.5 Sideband Port Buffers
--------------------------

In release 1.2 the output buffer of ``sb_done[2]`` stood 103 um from its
pin, beside its register, so the pin drove the long wire (23.7 fF). The
move is for the outside load and not for setup, since the sideband
outputs keep about +180 ps at face value. The 1 GHz grade moves every
``sb_*`` output buffer to its pin in the placement repair step, which
then repairs the design again, so the long net from each register, which
also feeds internal logic such as the report clock gate's enable, gets
its buffers there. Three paths of release 1.2's pending RC correlation
miss end on these ports, and the move puts their long wire inside the
block, where the correlation check times it like any other net.

15.6 Stage Guard Bands
----------------------

The stage guard bands of the flow stay as they are in picoseconds. Each
covers an error of an estimate in time (the scan mux, the loop's skew
allowance, the wires that a stage cannot see, and 5% of a path of about
800 ps at global route), and none of these shrinks with the period. A
path that closes at 1.000 ns can carry up to 911 ps of clock-to-Q, logic
and wire, for which 5% is 45.6 ps, so the global-route band is 5.6 ps
short for the longest such path. The 1 GHz grade keeps 40 ps, and the
layer RC correlation on its routed layout (1,000 worst paths within 5%)
measures the error of that estimate directly.

16 Release 1.4 ECO
==================

16.1 Start and Patch
--------------------

Release 1.4 adds ``reverse_bits`` (Kiviuq-LZWD Interface, section 3.4) to
both grades by a functional ECO on their release 1.3 layouts. The RTL,
bench and flow of release 1.3 stay frozen, so make rebuilds each grade's
final database from them (``make eco-base``), and its final DEF must equal
that of the release run byte for byte: run 10 for the 850 MHz grade (MD5
``2d8cbf57...``) and run 11 for the 1 GHz grade (``47251dd7...``). The
patch to the RTL and the bench stands in eco/ and is applied to a copy of
the sources. The outline, pins, macros, power grid, clock tree and every
base cell keep their places.

The patch is derived from the base's final netlist by flow/eco_patch.py,
one extractor at a time, as listed below. No base cell is removed or
resized, and no base register changes its function.

===========================  ===============================================
Part                         Change in each extractor
===========================  ===============================================
``pending_reverse_bits``     a new scan flop, with a copy of the fan-in cone
                             of ``pending_lsb_first`` in which
                             ``buf_data[0]`` becomes ``buf_data[2]`` (the
                             stream buffer's ``read_data[2]``)
``reverse_bits``             a new scan flop, with a copy of the fan-in cone
                             of ``lsb_first`` in which the pending and active
                             ``lsb_first`` become their ``reverse_bits``
                             twins
entry select                 one XOR2 (and one XNOR2 where the select also
                             runs inverted) of the two active flops' QN
                             outputs, which equals ``lsb_first`` xor
                             ``reverse_bits``
moved pins                   the window's entry-select pins and any buffer
                             or inverter whose whole fan-out is the window
                             move from ``lsb_first`` to the new select
===========================  ===============================================

A cone copy takes only the gates that depend on a substituted input, and
shares the rest (reset, job start, configuration pop). Derived on the
release netlists before the first ECO run, the patch has the figures
below. Design repair and hold repair add buffers to these.

==============================  ===============  ==============
Figure                          850 MHz, run 10  1 GHz, run 11
==============================  ===============  ==============
new flops (SDFHx1)              14               14
copied cone gates               49               46
select gates (XOR2, XNOR2)      10               8
patch cells, total              73               68
entry-select pins moved         164              114
base cells removed or resized   0                0
==============================  ===============  ==============

16.2 Places, Scan and Clock
---------------------------

A patch cell starts at the centre of the base cells on its nets, which
puts it among its extractor's cells on the west side of the engine
(section 11.3), and the legalizer then finds it a free site with every
base cell locked. Fill is removed before legalization and inserted again
after it, so the new cells take sites that fill held. The power straps of
section 12 run on M5 and above and block no site, and the channels
between macro rows hold standard-cell rows like the rest of the core, so
the legalizer treats a site under a strap or in a channel like any other.

Each new flop joins a different core chain once it has its legal place,
at the link that adds the least wire, between two flops whose order is
otherwise kept. Any of the 21 core chains may take one, none takes two,
and no link next to a synchronizer stage takes one, so 14 chains grow by
one flop and the longest grows at most from 481 to 482 flops, well under
the 600 of section 9.2. The 14 sibling flops lie on only six chains
(0 to 5), so most new flops must join a chain that passes further away,
and a link can add up to about 250 um of wire. Design repair in the patch
round buffers such a link where its slew or load needs it. The scan input
of the new flop takes the net that fed the next flop, and the next flop's
scan input takes the new flop's QN, so a chain gains one inversion, as
every link has. The chain list that the scan check reads is written again
with the new lengths.

The clock pin of each new flop joins the leaf net of its sibling
(``pending_lsb_first`` or ``lsb_first``), which comes from the same
extractor clock gate. The ECO report gives the clock arrival of each new
flop against its sibling's.

16.3 Timing
-----------

The patch's paths fall into the extractor's own class. Their worst slack
today is below, timed on the release layouts in a session of their own
with the project's constraints in func mode and sign-off's slow-corner
extraction of each release run. The new select adds one XOR2 to the select paths,
tens of picoseconds against hundreds of slack, so no patch path is
expected to bind.

=========================================  ===============  ===============
Path                                       850 MHz, run 10  1 GHz, run 11
=========================================  ===============  ===============
``lsb_first`` to window or code select     +479.9 ps        +390.1 ps
into ``lsb_first`` (job start)             +480.3 ps        +372.9 ps
into ``pending_lsb_first`` (config pop)    +710.1 ps        +514.6 ps
=========================================  ===============  ===============

The copied cones also load base nets that the patch shares (the stream
buffer's valid and user bits, the reset and job-start terms), and the
moved select pins unload the old select nets. Some of these are long nets
with 138 ps to 275 ps of slack in the release layouts. The ECO report
gives the worst setup slack through each such net before the patch and
after the repair round.

Hold is repaired on the patch's nets with the flow's margin of 5 ps, in
the patch round on estimated wires and in the repair round on the
extraction of the patched layout. The long scan links of section 16.2
are timed like every other link, for setup in shift mode and for hold in
both modes.

16.4 Frozen Layout
------------------

Each grade's ECO configuration compares the final layout with the base's
final database. The layout keeps its ports, pins, pin order, outline,
placement and clock tree, with the exceptions below, each for its
reason.

==============================================  ====================================
Exception                                       Reason
==============================================  ====================================
the 14 new flops as clock-tree sinks            they hang on existing leaf nets
the 15 ``sb_*`` output buffers (850 MHz only)   moved to their pins (section 16.5)
==============================================  ====================================

The ECO configurations hold these goals on the frozen figures.

==================  ============  ============  ===============================
Figure              850 MHz       1 GHz         Basis
==================  ============  ============  ===============================
cells_added         at most 160   at most 150   patch cells and their repair
cells_removed       0             0             no base cell goes
cells_moved         at most 15    0             the sideband buffers only
nets_rerouted       at most 500   at most 400   patch nets and shared inputs
==================  ============  ============  ===============================

16.5 Sideband Buffers of the 850 MHz Grade
------------------------------------------

In the same ECO round the 850 MHz grade moves its 15 ``sb_*`` output
buffers to their pins and repairs their nets, as the 1 GHz grade's
placement does (section 15.5). Three of release 1.2's five paths outside
the layer RC limit run from sideband registers to these ports, so the
move is a fourth attempt at that correlation miss, measured with the RC
table unchanged.

.. ===========================================================================
.. design_review.rst  Architecture review findings and their fixes
.. ===========================================================================

==============================
Kiviuq-LZWD Design Review
==============================

1 Findings
==========

The architecture was reviewed, with only the requirements and the
architecture to hand, by working concrete cases through it. Every fault shown
with a failing case was fixed in Kiviuq-LZWD Specification and Kiviuq-LZWD
Interface. Rows 1 to 13 come from the first review, and rows 14 to 18 from a
second review of the fixed architecture. Rows 19 to 27 come from a review of
the split stack row (Kiviuq-LZWD Specification, sections 11 and 12), made
after trial 10b and before the first routed layout of the fixed floorplan,
with the requirements, the floorplan scripts, trial 10b's macro record and
the stack macro's view to hand. It re-computed the scripts' arithmetic and
synthesized the packer and stack alone for their area, and ran no layout. The table below gives each finding
with its fix and the test or run that covers it. A cover marked planned does
not exist yet in the repository. The table names the covers and records no
results.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A run of 0x00 gives codes 0, 258, 259 and 260, each naming the entry
       created just before it. The read reaches the macro while that
       entry's write is still waiting, so it returns stale or unknown data,
       and a prefix that points to itself can be walked without end.
     - serious
     - A pending write wins its bank. Each stream keeps its newest entry in
       a bypass register from when its contents are known until it is
       written, and a read of that entry is served from the register
       (Kiviuq-LZWD Specification, section 3.5).
     - testbench run ``test=repeat``, and the engine's assertion that no
       bank is read and written in one cycle. An assertion that no macro read
       address equals a pending write address is not written: the bank
       assertion and the byte-exact scoreboards stand in its place.
   * - 2
     - With one shared input FIFO and stream buffers of 4 beats, a stream
       that decodes slowly (a halftone strip beside a blank page, or a DMA
       that sends a whole job as one packet) holds up every other stream.
       The aggregate falls to 0.33 to 0.74 byte per cycle.
     - serious
     - A dual-clock FIFO per stream and a registered room flag per stream,
       so that the source sends only to streams with room. The throughput is
       stated for such a source.
     - testbench runs ``test=workload`` (mixed compression, 16-beat and
       whole-packet bursts) and ``test=four``, each figure at least 1.0.
   * - 3
     - The stack macro has no write mask. With bytes 4086 to 4095 free, a
       10-byte string rewrites word 255 and destroys the undrained bytes
       4080 to 4085. A read issued with one byte free pushes two.
     - serious
     - Occupancy is counted in whole words, and the word that holds the
       oldest undrained byte is occupied. A stream is issued only with room
       for 4 more bytes, since its flag is registered (Kiviuq-LZWD
       Specification, section 4.3).
     - testbench run ``test=backpressure``, with string boundaries inside
       stack words, and its stack-limit pass, which fills every stack with
       the sink held to six bytes short of full and ends on short KwK
       strings.
   * - 4
     - Strings are written downward and read upward, so the drain needs each
       string's start. After a Clear, 4,096 one-byte strings can be held at
       once, more than any queue of starts, and a small queue loses
       boundaries.
     - serious
     - A queue of 16 string starts per stream. A stream is not issued
       unless its queue has 2 free entries.
     - testbench run ``test=backpressure``, root-only data just after a
       Clear.
   * - 5
     - Invalid codes (Clear, 65, 300 while the next entry is 258) walk
       unwritten entries. From an all-ones start these point to themselves,
       so the walk fills the stack, the stream stalls, and through the shared
       FIFO every stream stops.
     - serious
     - The extractor rejects every code that could reach an unwritten entry
       (errors E1 and E2). A walk ends in error after 3,838 reads (E4). The
       failed job's output packet ends, its input is dropped up to TLAST and
       the other streams go on.
     - testbench run ``test=errors``. The testbench on netlists from an
       all-ones start, ``signoff run --only gatesim``. E4 cannot be reached
       from the ports once E1 and E2 are detected. The walk-limit bench
       (``make check-walk-limit``, also run by CI) makes two entries name
       each other as prefix in the dictionary macro's model and checks that
       the walk ends in error after exactly 3,838 reads, that only the
       bytes of earlier codes come out, and that the stream and another
       stream go on. The sign-off runs do not provoke E4.
   * - 6
     - A unit whose clock gate is closed at idle gets no clock edge during a
       synchronous reset. After a reset of the minimum length it keeps its
       old bit order and next entry number.
     - serious
     - Every clock-gate enable is ORed with its domain's internal reset.
     - testbench runs ``test=reset_core``, ``test=reset_fab`` and
       ``test=reset_both``, each of which first resets the block while every
       stream is idle with a non-default configuration.
   * - 7
     - With ``s_axis_tvalid`` and ``s_axis_tready`` high, ``core_rst_n``
       falls between ``fab_clk`` edges. The registered TREADY stays high,
       and the next edge takes a beat while the logic behind it is in reset.
       An ``m_axis`` beat after ``fab_rst_n`` fails in the same way.
     - serious
     - ``s_axis_tready``, ``s_axis_room`` and ``m_axis_tvalid`` are ANDed
       after their registers with both domains' internal resets, which
       assert at once with either port, and that path has a written timing
       exception.
     - handshake monitor of ``test=reset_core``, ``test=reset_fab`` and
       ``test=reset_both``, with the resets asserted at phases swept across
       one ``fab_clk`` period.
   * - 8
     - The floorplan does not fit at 5 streams, where the 166.6 um
       dictionary row and the 84 um stack row need 250.6 um of a 245 um
       core, nor at 8, where the row is 467 um long in a 463 um core and two
       rows need 333 um of 309 um.
     - serious
     - Macro places are derived from ``STREAMS``. The stacks go under the
       row when the band is at least 98 um and in two tiers beside it
       otherwise, and the channels are 8 um and route-only where 18 um ones
       do not fit.
     - arithmetic of Kiviuq-LZWD Specification, section 11. CI placement run
       (``make check-place``), which fails on an illegal macro, and the
       floorplan check (``make check-floorplan``).
   * - 9
     - With the platform's 2 um row halo, a 16 um channel leaves rows 12 um
       long, which get no well taps, so every hold buffer in it breaks the
       tap distance.
     - serious
     - Dictionary channels of 18 um, leaving rows of 14 um, or route-only
       channels with their buffers at the mouths.
     - ``signoff run --early`` on the placed DEF in CI, and the floorplan
       check (``make check-floorplan``: row length of at least 14 um).
   * - 10
     - In R0 a dictionary macro's clock pin sits 164.7 um up, at the north
       edge, 165 um from any register. That costs about 200 ps of stub,
       280 to 450 ps of slew and hundreds of hold buffers.
     - serious
     - Dictionary macros are placed MX and R180, so clock, enable and
       address pins lie within 26 um of the row's lower edge. The read data
       takes the long wire in the access cycle.
     - ``flow/clock_report.tcl`` after clock tree synthesis reports slew and
       arrival at every macro clock pin against its address registers
       (worst slew 63.6 ps in run 07), and ``signoff run`` checks slack and
       electrical rules on the routed layout.
   * - 11
     - With ``scan_en`` held at 1 in the flow no clock passes the ICGs, and
       with it held at 0 the shift hold paths are not seen. Either way no
       chain hop is repaired, and shift hold fails at sign-off.
     - serious
     - The flow's SDC leaves ``scan_en`` and ``scan_mode`` free. Only the
       sign-off modes set them.
     - routed ``signoff run --only slack``, hold in ``shift`` at the fast
       corner.
   * - 12
     - The access cycle was budgeted with the raw 218 ps macro access. With
       the 10% derate of a typical-only view it is 240 ps, and the select
       cycle's margin after the 5% data derate was smaller than stated.
     - minor
     - Budgets corrected (Kiviuq-LZWD Specification, section 3.3).
     - placed and routed setup, ``signoff run --only slack``.
   * - 13
     - The size estimate counted 4,000 cells of scan and repair that
       synthesis does not produce, while hold padding on about 1,300 macro
       inputs alone needs about 6,000 cells.
     - minor
     - The estimate is given at synthesis and ``STREAMS`` is set against
       the synthesized count. Hold padding and repair come on top
       (Kiviuq-LZWD Specification, section 13).
     - cell counts at synthesis and after placement and repair in the run
       table (runs 01 and 02).
   * - 14
     - A packet that ended without EOI had no defined end, and the rest of
       its code stream could be taken into the next job.
     - serious
     - TLAST without EOI is error E3. The output packet ends after the bytes
       decoded so far, and nothing more is dropped.
     - testbench run ``test=errors``, case E3.
   * - 15
     - Four streams decoding 3,839-byte strings in step drain together
       under round robin, and the engine idles until all four stacks are
       empty. The aggregate is about 0.88 byte per cycle.
     - serious
     - The packer drains one completed string to its end and then picks the
       stack with the least free space (Kiviuq-LZWD Specification, section 5).
     - testbench run ``test=longstring``, figure recorded.
   * - 16
     - Two beats of room did not cover the delay of a source that registers
       the flag. TREADY then fell, and one full stream blocked every other.
     - serious
     - Room means at least 4 more beats, and a registered source may send 3
       after the flag falls.
     - testbench run ``test=workload``, with a registered source that keeps
       to the room flags, and the testbench check that TREADY never falls
       for such a source. The room probe of ``test=backpressure`` checks on
       every stream that a settled flag falls with exactly 3 free places.
   * - 17
     - ``sb_done`` and ``sb_idle`` were not tied to delivery of the last
       output beat, so a job could be reported finished while its bytes
       were still held in the block.
     - serious
     - Both follow acceptance of the TLAST beat at ``m_axis``, brought back
       to ``core_clk`` through a synchronizer.
     - the testbench's sideband monitor in every run, which fails on a done
       pulse before its TLAST beat is accepted and on ``sb_idle`` high with a
       job outstanding. ``test=backpressure`` holds the sink to exercise it.
   * - 18
     - After a reset of one domain, the rest of a packet that was open at
       the reset was decoded as a new job.
     - serious
     - A recovery procedure (Kiviuq-LZWD Interface, section 7.3) and ``sb_enable``.
       After a reset, input stays disabled until ``sb_enable`` has been low
       and then high.
     - testbench runs ``test=reset_core`` and ``test=reset_fab``.
   * - 19
     - The packer's slot holds 2,750 um2 of rows. The packer and the slot
       pair's stack control, synthesized alone without timing, came to
       1,940 um2, 71% of it, over the placement density of 0.58.
     - serious
     - Not confirmed in the flow: trial 10b placed 602 um2 for the packer
       and 210 um2 for each stack control, 37% of the slot
       (Kiviuq-LZWD Specification, section 11.2). The slot stays two row
       channels wide, because a wider slot does not fit east of the clock
       entry at seven streams.
     - run 10, placement by unit (runs/10_release_1_2.rst, section 2)
   * - 20
     - The stack row ends 6.1 um from the east die edge, and 54 of the 78
       output ports lay level with the east stack, reaching the logic only
       through that gap.
     - serious
     - The output ports lie beside the strip above the stacks, y 86.2 to
       120.3 um, 0.44 um apart (section 11.4).
     - floorplan check ``ports clear of macros``, which failed with 70
       ports on trial 10b and passes on run 10
   * - 21
     - The 6 um kept east of the clock entry does not hold the 16 sideband
       ports (14.4 um), and the pin script put them on the longest free
       piece of the south edge, the packer's slot.
     - minor
     - 15 um are kept east of the entry, which also holds the unit clock
       gates of the entry, and the sideband takes the free piece next to
       the entry (18.5 um at seven streams). No port lies in a channel or
       the slot.
     - floorplan checks ``stack plan`` and ``ports clear of macros``, run 10
   * - 22
     - The table for 5, 6 and 8 streams assumes outlines sized for each
       count, while the outline is frozen at seven streams. In the 5-stream
       outline the two tiers fit only with 8 um channels, and the mouth cut
       finds no channel because neighbours by x come from different tiers.
     - minor
     - Stated in section 11.2. The other counts are derived and not built.
     - none (no build at other counts)
   * - 23
     - At 6 streams the split row misses its room by 1.7 um with 18.4 um
       channels, and the 8 um channels then give 513 vertical tracks for
       534 pin wires, while the core runs 34.8 um beyond each end of the
       dictionary row.
     - minor
     - Stated in section 11.2. The room is still measured to the end of
       the dictionary row.
     - none (no build at 6 streams)
   * - 24
     - An 18.4 um stack channel has 14.4 um of rows, which hold one stack
       control at the placement density, not two.
     - minor
     - Stated in section 11.2: each pair's controls spill out of the
       channel's mouth into the strip.
     - run 10, placement picture
   * - 25
     - The wire count across the slot missed the push bytes of the west
       slot stack (84, not 63), the stack-to-packer handshake and the
       packer's output, and took the strip as the read words' way where M6
       over the stacks is the direct one.
     - note
     - Counted again in section 11.2 (540 west, 425 east), with the 572 M6
       tracks over the stacks' pin band.
     - none (arithmetic)
   * - 26
     - Section 12 named no strap on M5 to M7, although the straps take
       about 18%, 9% and 6% of those layers' tracks in the places that
       section 11.2 counts, and it derived no strap size.
     - minor
     - Section 12 gives the straps and their share. The mesh is not
       derived from a drop estimate; the drop is measured at sign-off.
     - sign-off ``ir`` item, run 10
   * - 27
     - The push bytes from the engine to the stacks of the east side cross
       100 to 190 um more wire in the split row, on a path that synthesis
       read at +6.3 ps.
     - note
     - None in the plan. The path is timed at every stage.
     - sign-off ``setup`` items, run 10, and check-rc's engine-to-stacks
       class

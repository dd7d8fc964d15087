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
synthesized the packer and stack alone for their area, and ran no layout.
Rows 28 onwards come from a review of the 1 GHz grade's plan (Kiviuq-LZWD
Specification, section 15), made by working cases while the grade's first
routed layout (trial 11b) was being built and without its results, with
the requirements, the grade's sign-off limits, run 10's
path classes and the drop estimate's findings to hand. It ran no layout.
The fixes of those rows were applied to section 15 after the review, and
rows 28, 31 and 33 were decided as their fix column says. Rows 38 to 41
come from a review of the release 1.4 ECO (Kiviuq-LZWD Specification,
section 16, with the RTL patch and the ECO scripts), made before the first
ECO run. It worked job-boundary, mid-packet, reset, scan and placement
cases by hand, compared every extractor flop's next-state function of the
base and the patched netlists over 512 random vectors in both grades
(no mismatch, and a mismatch when the select's exclusive-or was left out),
and timed the patched netlists on placement estimates in scratch
sessions. The table below gives each finding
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
     - testbench run ``test=longstring``, held to 1.0 byte per core cycle
       over its cycles with four or more streams holding work.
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
   * - 28
     - Section 15.2 judges each class at sign-off only, while item 7 of the
       block's requirements asks every stage to meet its guard band. Run 10's
       stage slacks over their bands (+3.7, +35.9, +65.1 and +117.4 ps at
       synthesis, placement, clock tree and global route) become -172.3,
       -140.1, -110.9 and -58.6 ps with 176 ps less period. The dictionary loop,
       at +38.0 ps by the section's own rule and with no fix planned, is under
       the clock-tree band of 60 ps. Without the 31 ps of skew that placement
       does not see it reads about 69 ps, under the placement band of 100 ps.
     - serious
     - Section 15.2 now says that the grade is synthesized and repaired at
       its own period, that the face values are where repair starts, and that
       every stage must meet its band. The bands are kept (row 33). The loop's
       fix, if the grade's own repair falls short, is useful skew on
       ``address_value`` from the address cycle (section 15.3).
     - ``make check-margins`` and the stage-margins step of ``make signoff``,
       run 11
   * - 29
     - Section 15.3 budgets run 10's path from ``read_word`` to
       ``address_value``, which is not the loop's worst. Sign-off's worst into
       the same endpoint starts at a walker's ``waiting`` register (+214.0 ps,
       +38.0 ps at 1.000 ns), and run 10's path classes give no stages for it.
       The budget's clock-to-Q of 120 ps is under run 10's 121 ps. The useful
       skew that section 15.2 offers from the access cycle moves the
       ``read_word`` clocks, which do not launch that path. The wire budget is
       said to cover the run across the dictionary row, which section 3.3 puts
       in the access cycle. The sums themselves are right (907 and 925 ps).
     - minor
     - Section 15.3 now budgets the ``waiting`` register path, timed on run
       10's layout and sign-off's SS extraction (clock to Q 104 ps, 16 stages
       of 746 ps, skew 60 ps, 23 ps left at 1.000 ns), names
       ``address_value`` as the clocks that useful skew would move, and no
       longer speaks of the dictionary row.
     - sign-off ``setup`` items and ``make path-classes``, run 11
   * - 30
     - The sideband outputs row puts a path delay (+230) in the slack column,
       and its +235 ps is 495 ps less a 260 ps path. Run 10's path classes read
       the worst sideband output at +356.6 ps (``sb_error[4]``), so 314.4 ps of
       the 671 ps inside was used, not 260 ps. By the section's own rule that is
       +180.6 ps at 1.000 ns. The session reads output budgets about 29 ps below
       sign-off (its note on the output stream), which would put sign-off near
       +210 ps, still under +235 ps. This row and the macro access row come from
       the path-class session, not from sign-off as the section says.
     - minor
     - Section 15.2 gives +356.6 ps (run 10) and +180.6 ps (1.000 ns) for the
       sideband outputs and names the source of each row.
     - sign-off ``setup`` items of the ``sb_*`` ports, run 11
   * - 31
     - Section 15.1 keeps the sideband outputs' 470 ps because the
       controller's side does not speed up. ``sb_enable`` and the core-clock
       scan inputs take 40% of the period, which is 400 ps at 1.000 ns against
       471 ps at 850 MHz, so the controller must deliver ``sb_enable`` 71 ps
       sooner. Section 15.1 says the port budgets are unchanged, and
       Kiviuq-LZWD Integration, section 5, gives the 1.176 ns budgets only.
     - minor
     - Decided: ``sb_enable`` keeps 40% of the period, as the grade's limits
       give for the other ports. Section 15.1 states the 400 ps, and
       Kiviuq-LZWD Integration gives the budgets of both grades.
     - sign-off port budget items, run 11, and none for the
       integration text
   * - 32
     - Every crossing and asynchronous input is bounded by one ``core_clk``
       period (section 10), so these paths also lose 176 ps. They are the Gray
       pointer and FIFO storage paths between the clocks, the reset ports into
       the synchronizers and, in the flow's own constraints, the reset ports and
       ``scan_mode`` into every register through the synchronizer bypass.
       Section 15.2 has no row for them, and run 10's path classes give no
       figure. The loop's address cycle (+370.0 ps in the path classes,
       +194.0 ps at 1.000 ns) has no row either.
     - minor
     - Section 15.2 adds the engine-to-stacks push (+189.7 ps, +13.7 ps at
       1.000 ns) and the loop's address cycle, and states that the crossing
       and reset bounds lose 176 ps and are timed at every stage.
     - sign-off ``setup`` items (func, SS) and ``make check-margins`` for the
       flow's bounds, run 11
   * - 33
     - Section 15.6 keeps the global-route band of 40 ps as 5% of a path of
       about 800 ps. With run 10's loop figures for uncertainty (35 ps), setup
       (23 ps) and skew (31 ps), a path that closes at 1.000 ns carries up to
       911 ps of clock-to-Q, logic and wire, and 5% of that is 45.6 ps. Section
       15.3's own budget gives the loop 825 ps of those parts (41.3 ps at 5%),
       and the path it budgets already carried 818 ps in run 10. The statement
       that the longest paths still carry about 800 ps is not supported.
     - minor
     - Decided: the band stays 40 ps. Section 15.6 states the 45.6 ps for a
       911 ps path and that the layer RC correlation on the routed layout
       bounds the estimate's error directly.
     - ``make check-rc`` and ``make check-margins``, run 11
   * - 34
     - Section 15.5 gives no timing need for the move, since the sideband
       outputs keep about +180 ps (row 30). The move runs in the placement hook
       after design repair, and the setup repair that follows leaves paths
       above its 110 ps aim alone. The long wire therefore hangs on the cell
       behind each port buffer, next to its register, until design repair at
       global route. ``sb_done`` also feeds the enable of the sideband's report
       clock gate, so the wire's load can fall on that path too. The three
       sideband paths of run 10's pending RC correlation miss are on these
       nets, and the section says nothing of them. The 850 MHz grade is not
       affected, because the hook skips the move when ``PORT_BUFFERS_AT_PINS``
       is unset and then runs the same two commands as before.
     - minor
     - Section 15.5 states that the move is for the outside load. The
       placement repair hook now runs design repair again after the move, so
       the long nets get their buffers at placement.
     - sign-off ``setup``, slew and capacitance items and ``make check-rc``,
       run 11
   * - 35
     - Section 15.4 lowers the chosen grid's estimate (1.860% on VDD, 1.855%
       on VSS) by the 0.2 point excess seen at run 10's worst pin and leaves
       about 0.8 points. The excess was seen only at the stack macros. Over most
       pins the estimate read below sign-off (median ratio 0.920 on VDD), the
       cause was not found, and the drop estimate's findings therefore judge the
       margin on the raw figure, which leaves 0.64 points. The 240 new V7 and
       120 new V8 arrays have not been through the router's checks or the rule
       deck, and the section does not say so.
     - minor
     - Section 15.4 gives the margin on the raw estimate (0.64 points) and
       states that the added vias are first checked on the grade's first
       routed layout.
     - ``make drop-estimate`` on run 11's database, and sign-off ``ir`` and
       DRC items, run 11
   * - 36
     - Section 15.4 says the M8 straps at 43.2 um end 17 um short of
       ``g_stack[6]``. The findings put their end at x 418.5 um on the last M7
       strap, 3.2 um inside ``g_stack[6]`` (x 415.26 to 431.98 um), 13.5 um
       short of its east edge and 17.4 um short of the core's. Straps at 21.6 um
       end at the same x, so the gain comes from four M8 pairs across the stack
       row in place of two, not from reach. The rest of the grid checks: M8 is
       horizontal, 13 pairs fit the 289.2 um core height, width and spacing
       stay 1.6 and 1.0 um (the layer's wide-metal spacing), and 20 M7 pairs and
       10 M9 pairs give the 240 V7 and 120 V8 arrays, all at strap crossings.
     - note
     - Section 15.4 now says that the half pitch puts four M8 pairs across
       the stack row in place of two.
     - none (arithmetic)
   * - 37
     - Other sections keep 850 MHz figures that section 15 does not restate.
       At 1.000 ns the ports carry 8 x 1.000 / 1.876 = 4.26 bytes per core
       cycle, not 5.0 (section 6). A 3,839-byte string drains alone in about
       900 core cycles, not 768, against the 964 cycles of the four-stream walk
       (section 5). The 8 ns minimum reset is 8.0 core cycles, not 6.8 (section
       8.2). The modes table gives 1.176 ns (section 9.1), and section 3.4 says
       the select cycle must close at 850 MHz. None of these breaks a goal, and
       the ``sb_idle`` bound of 6 core cycles (section 7) holds with its
       ``fab_clk`` flag register now 1.876 core cycles, 5.9 cycles at worst.
     - note
     - Section 15.1 gives the grade's figures in time, sections 3.3, 3.4, 6
       and 9.1 name the grade.
     - testbench runs ``test=longstring`` and ``test=workload`` at 1.000 ns,
       run 11, and none (arithmetic) for the rest
   * - 38
     - The scan step let new flops into the 16 chains of 480 flops only,
       which hold engine, stack and packer flops. Each new flop's cheapest
       link there added 66 um to 352 um of wire (1 GHz) and 101 um to 372 um
       (850 MHz), against 2.9 um for a mean link, put the slew of all 14 new
       QN nets over 320 ps (468 ps at worst), and in the 850 MHz grade hung
       one new flop on a synchronizer's first stage. In chains 0 to 4 the
       cheapest links cost 0 to 6.3 um (1 GHz).
     - serious
     - Any core chain may take one new flop after legalization, no chain
       takes two, and no link next to a synchronizer stage takes one, so
       the longest chain may grow from 481 to 482 flops (section 16.2).
       The siblings lie on six chains, so in run 12 the links still add
       0 um to 192 um (1 GHz) and 0.1 um to 251 um (850 MHz), and design
       repair buffers them.
     - ECO report of run 12 (wire per link), ``make check-scan`` on run 12
   * - 39
     - The copied cones load base nets that the plan's timing table left
       out: the stream buffer's ``read_valid`` net into each cone, a long
       M6 and M7 net with 198.8 ps of slack (1 GHz), and nets with 138 ps
       to 275 ps in both grades. Each gains a load and is routed again.
     - minor
     - Section 16.3 lists the shared nets, and the ECO report gives the
       worst setup slack through each before the patch and after the
       repair round.
     - ECO report of run 12
   * - 40
     - Section 16.2 promised the clock arrival of each new flop against its
       sibling's, but the ECO script wrote none.
     - minor
     - The script reports both arrivals for each new flop after each
       round's repair.
     - ECO report of run 12
   * - 41
     - The chain list was read as Tcl lists and written back without the
       escapes of its names and with new column widths. The scan checks
       read only the index, clock and length, so none failed.
     - note
     - Each line is kept as read, with only the length of a grown chain
       replaced.
     - ``make check-scan`` on run 12

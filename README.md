# Kiviuq-LZWD

Kiviuq-LZWD is a seven-stream interleaved LZW decoder block for a
multifunction-printer controller, in ASAP7 (SS, 0.63 V, 100 C), built in
two speed grades from the same RTL: `core_clk` at 850 MHz (1.176 ns) and
at 1 GHz (1.000 ns). It decodes TIFF-style code streams (9- to 12-bit
codes, Clear and end of information) taken from a 64-bit AXI4-Stream, one
stream per TDEST, and returns the decoded bytes on a 64-bit AXI4-Stream. A
shared chain engine walks 14 dictionary banks (fakeram7_2048x39), and each
stream reverses its strings in its own 4 KB stack (fakeram_256x128).

Release 1.4 adds `reverse_bits`, bit 2 of the configuration beat, with
which a stream reads TIFF strips written with FillOrder 2. It went into
both grades' released layouts by a functional ECO: the outline, pins,
macros, power grid, clock tree and every release 1.3 cell stay where they
were.

![Routed layout of the 1 GHz grade, release 1.4, with the ECO's cells circled](doc/images/eco_1ghz.png)

## Releases

Release 1.4.3 is commit 0932b7c. It changes no RTL and no layout: both
grades' final DEFs are run 12's byte for byte, and their views are the
committed ones. Run 15 (runs/15_release_1_4_3.rst) signed off both grades
with one command, `make signoff SIGNOFF_ARGS=--release`, on a clean clone
of that commit, 850 MHz first and then 1 GHz, and the sign-off command
gave SIGNOFF PASS for each. The technology set-up script that later
blocks inherit now removes only the three kinds of cell that the
requirements allow, and this block's own removal (DFFHQx4, which has no
scan twin) stands in its layout settings. The cells barred on clock nets
are checked at the end of every stage that can change a cell and on each
final layout, and the long-string throughput is held to 1.0 byte per core
cycle over its cycles with four or more streams holding work.

| Grade | Release run | Sign-off command, `--release` | Own checks | Signed off |
|---|---|---|---|---|
| 850 MHz | run 15, commit 0932b7c, 28 Dec 2026, 00:52 to 02:07 UTC | SIGNOFF PASS, 31 checks, record 20 of 20 | 11 of 12: layer RC correlation misses | **no** |
| 1 GHz | run 15, commit 0932b7c, 28 Dec 2026, 02:07 to 03:29 UTC | SIGNOFF PASS, 31 checks, record 20 of 20 | 11 of 12: layer RC correlation misses | **no** |

Neither grade is signed off, because in each one of the project's own
checks misses its target: the layer RC correlation (1,000 worst setup
paths within 5% of extraction). The 850 MHz grade has 6 paths outside
(worst 9.26%) and the 1 GHz grade 8 (worst 7.44%), in run 15. Both come
from single nets whose neighbours a per-layer table cannot price
(Kiviuq-LZWD Specification, section 12.2). Two verification items also
miss and are listed with their cause in `signoff/pending`: the workload at
five and six streams over its whole window (0.933 and 0.947 bytes per core
cycle, from the case's placement; over its cycles with four or more
streams holding work it gives 1.415 and 1.653, and spread over the streams
1.210 and 1.087 over the whole window), and the review mutant draw of seed
2 (25 of 30 in run 15, bar 26).

Release 1.4.2 (commit 7924f96, run 14) added the workload's throughput
over the core cycles in which four or more streams hold work to the bench
and `make streams`, with `make streams-probe`, and took both grades' sign-off
with one command for the first time.

Release 1.4.1 (commit 656ea69, run 13) made the bench, model and case
generator take 5 to 8 streams, answered the survivors of two review mutant
draws with new phases, walked the longest legal string and the walk limit
on every stream, reset one domain at a time with `reverse_bits` set, and
rewrote the integration notes' figures from release 1.4's layouts. Its
grades were signed off on two commits (run 13a, eb6b887, 850 MHz; run
13b, 656ea69, 1 GHz), after a setting of one grade reached the other's
make in run 13a.

Release 1.4 (commit 213e21c, run 12) added `reverse_bits`, bit 2 of the
configuration beat (Kiviuq-LZWD Interface, sections 3.4 and 4.1): with it
set, the bits of every compressed byte of the stream's next job are taken
in reverse order before codes are read. Both layouts are release 1.3's
with the ECO of runs/12_release_1_4.rst: 14 new scan flops and a select
gate in the seven code extractors, 78 cells added in the 1 GHz grade and
95 in the 850 MHz grade, whose sideband output buffers also moved to their
pins. The 850 MHz grade's picture is doc/images/eco_850mhz.png.

Release 1.3 (commit 12df909) and release 1.2 (commit 67afee5) built the
layouts that the ECO starts from. The RTL, bench and flow of those
releases are frozen in this tree, and the flow's later changes (the
clock-net walks and the cell lists' new form, release 1.4.3) leave their
layouts as they were, so `make final` (or `make eco-base`, which also
checks the final DEF's MD5 against the release run's) still builds them, and `make signoff-base` signs them off with their own
configurations (signoff/kiviuq_lzwd.toml, signoff/kiviuq_lzwd_1ghz.toml),
which run the frozen bench; it was not run for this release. Run 15
rebuilt both layouts byte for byte. The changes to the RTL, model, cases
and bench since release 1.3 are the patches in eco/, which `make
eco-source` applies to a copy in build/eco/src.

The table below gives each target with the figure of each grade from run
15 and the check that measured it.

| Target | Limit | 850 MHz, run 15 | 1 GHz, run 15 | Source |
|---|---|---|---|---|
| Core clock at SS, both modes | 1.176 ns or 1.000 ns, setup and hold >= 0 | setup +178.3 ps (stack 5 `push_address[0]` to `stack_room`), hold +15.9 ps (FF) | setup +93.3 ps (stack 2 `push_address[9]` to packer `item_data[2][113]`), hold +15.3 ps (FF) | sign-off |
| Fabric clock | 1.876 ns | met (slack, 42 of 42 items) | met (slack, 42 of 42 items) | sign-off |
| Sustained throughput, 7 streams | >= 1.0 byte/cycle | 1.187; 1.193 with `reverse_bits` on four streams | 1.188; 1.193 with `reverse_bits` on four streams | sign-off bench |
| Throughput at 5, 6 and 8 streams | >= 1.0, four streams >= 1.0, lone >= 0.25 | workload over the whole window 0.933, 0.947, 1.200 (**miss** at 5 and 6, case placement; spread 1.210, 1.087, 1.361); over the cycles with four or more streams holding work 1.415, 1.653, 1.520 (41.7%, 42.4%, 68.6% of the window; spread 1.514, 1.554, 1.506); four 1.320, 1.357, 1.325; lone 0.380 | not run at 1.000 ns | make streams (run 15, 850 MHz period) |
| Four streams active | >= 1.0 byte/cycle | 1.325 | 1.326 | sign-off bench |
| Lone stream | >= 0.25 byte/cycle | 0.380 | 0.380 | sign-off bench |
| Long strings, four streams in step | >= 1.0 byte/cycle | 1.014 over the whole window; 1.012 over the cycles with four or more streams holding work (make streams, 5 to 8 streams) | 1.014 over the whole window | sign-off bench, make streams |
| Port budgets, uncertainty, derates | as specified | sdc, constrained, exceptions pass; port skew 42.6 ps | sdc, constrained, exceptions pass; port skew 30.1 ps | sign-off |
| Static IR drop | <= 2.5% per rail | VDD 2.36%, VSS 2.34% | VDD 1.79%, VSS 1.82% | sign-off |
| Power, workload at TT | reported | 130.2 mW | 152.4 mW | sign-off |
| DRC, LVS, routing | clean | drc, lvs and routing pass | drc, lvs and routing pass | sign-off |
| ECO frozen items | ports, pins, pin order, outline, placement, clock tree kept | pass; 95 cells added, 0 removed or resized, 15 moved, 351 nets rerouted | pass; 78 cells added, 0 removed, resized or moved, 297 nets rerouted | sign-off frozen, goals |
| Equivalence | final netlist against the patched RTL's synthesis and the RTL | equiv and rtl pass | equiv and rtl pass | sign-off |
| Outline | 1.5:1, 52% at first synthesis, frozen | die_area_um2 128,578.6 | die_area_um2 128,578.6 | sign-off goals |
| Pin edges, macro orientation, layers, stack plan | as specified | all pass | all pass | check_floorplan.py |
| Global route before detailed routing | no overflow | 0 edges (release 1.2 route; the ECO's incremental routes reported no new congestion) | 0 edges (release 1.3 route; the same for the ECO) | global-route stage |
| SLVT share | <= 25% of cells | 2.68% | 3.78% | make check-slvt |
| Cell lists | only the kit's don't-use cells, SLVT sequential cells and, on clock nets, SLVT cells and buffers or inverters below drive 4; the block's own removal in its settings | pass: 258 removed by the set-up script, 260 with DFFHQx4 | the same lists | make check-cell-lists |
| Cells on clock nets | no SLVT cell, no buffer or inverter below drive 4 | 1,358 tree cells and 14,859 sinks on 1,360 clock nets, none barred | 1,153 tree cells and 14,859 sinks on 1,155 clock nets, none barred | make check-clock-cells |
| Idle standard-cell power | <= 15% of full load | 10.89% (TT, extracted) | 10.19% (TT, extracted) | make check-idle-power |
| Scan | every chain shifts | 32 chains, 1,704 cycles | 32 chains, 1,704 cycles | make check-scan |
| Four-state reset | no unknown control output | 0 | 0 | make check-four-state |
| Layer RC table | fitted to this block's extraction | fitted on trial 10b's route by `make rc-fit` | the same table, inherited | make rc-fit |
| Layer RC correlation | 1,000 paths within 5%, capacitance within 8% | 6 outside (worst 9.26%), capacitance -2.48% | 8 outside (worst 7.44%), capacitance -1.36% | make check-rc: **miss** |
| Stage margins | WNS >= guard band at each stage, >= 0 at sign-off | synthesis +3.7, place +35.9, cts +65.1, grt +117.4 ps over the bands (release 1.2's stages); sign-off +178.3 ps | synthesis +3.3, place +34.0, cts +36.8, grt +60.7 ps over the bands (release 1.3's stages); sign-off +93.3 ps | make check-margins |
| Hand-off views | LEF ports, edges, die; arcs within 5 ps of flat timing | all pass; every arc within 0.6 ps | all pass; every arc within 0.7 ps | make check-views |
| Cells at synthesis | about 48,000 | 49,935 (patched RTL) | 50,110 (patched RTL) | sign-off size |
| Coverage, mutants | 90%, 85% and 70% | lines 99.79%, branches 99.58%, mutants 28 of 30 and 19 of 20 | lines 99.79%, branches 99.58%, mutants 28 of 30 and 19 of 20 | sign-off |
| Review mutant draws | 85% and 70% | seed 2: 25 of 30 (**miss**) and 15 of 20 (run 15); seed 3: 27 of 30 and 19 of 20 (run 13) | not run | sign-off `--only coverage,mutants --seed N` |
| Patched RTL at 5 and 8 streams | synthesizes, equivalent | 37,604 and 56,673 cells, both proved | 37,674 and 57,299 cells, both proved | make synth-streams (run 13) |

The worst setup path of each functional class at SS in func mode on the
1 GHz grade is given below against release 1.3 (slack from sign-off's SS
table, `make path-classes`). The 850 MHz grade's are in
runs/12_release_1_4.rst, with the worst path through the patch's own
cells at each corner.

| Class | Release 1.4 | Release 1.3 | Start to end, release 1.4 |
|---|---|---|---|
| Dictionary loop | +153.9 ps | +154.6 ps | engine `read_word[151]` to `address_value[10]` |
| Stack to packer | +93.3 ps | +93.4 ps | stack 2 `push_address[9]` to packer `item_data[2][113]` |
| Input stream | +544.5 ps | +544.8 ps | `s_axis_tdest[0]` to unpacker `room[5]` |
| Output stream | +595.1 ps | +594.8 ps | fabric reset `stage2_n` to `m_axis_tvalid` |
| Sideband | +140.0 ps | +141.5 ps | core reset `stage2_n` to sideband `sb_idle` |

## Hand-off

`make views` writes the hand-off views of the grade's final layout into
build/GRADE/views (build/GRADE/eco/views with `ECO=1`): the GDS, the
abstract LEF, Liberty timing models at the slow, typical and fast corners
(each written in a session of its own, from the constraints without port
drivers), the Verilog netlist, SPEF at each corner and the SDC of each
mode (func, shift). The LEF and the three Liberty files are also
committed, each marked as generated: release 1.4's in views/eco/
(850 MHz) and views/1ghz/eco/ (1 GHz), and release 1.3's in views/ and
views/1ghz/. Each sign-off configuration compares its committed files
with the ones it rebuilds. The ECO left the LEFs unchanged but for their
first line. The model writer leaves out the full adders' arcs from CON to
SN, so the views session shifts the setup tables of the inputs that pass
through one by what flat timing adds (doc/integration.rst, section 2).
`make check-views` reads the views against the routed, extracted block.
doc/integration.rst gives the pin map, clock latency, port budgets, power
connection, keep-outs, reset sequence and scan hookup for chip
integration, in its section 11 where the 1 GHz grade differs, and in its
section 12 what release 1.4 changes, among it the new field, the Liberty
arcs and the scan chains' lengths and output polarity.

## Building and testing

Every build target takes `GRADE=850mhz` (the default) or `GRADE=1ghz`,
which selects the grade's settings file (flow/grade_850mhz.mk or
flow/grade_1ghz.mk) and its build folder (build/850mhz or build/1ghz).
`ECO=1` selects release 1.4's layout of the grade: its build folder is
build/GRADE/eco, its synthesis reads the patched RTL of build/eco/src,
its stages after synthesis are the ECO's rounds on the release 1.3 final
database (flow/eco.mk), and its sign-off configuration is
signoff/kiviuq_lzwd_eco.toml or signoff/kiviuq_lzwd_1ghz_eco.toml, which
hold the frozen items and their goals. `make signoff` takes both grades
in turn, 850 MHz first, from a clean checkout: for each it builds the
release 1.3 layout with 8 threads, checks it against the release run's
DEF, writes the patched sources, applies the ECO and signs off the result
with 8 sign-off jobs and every own check. The grades never run at once,
because two sign-offs side by side at 8 jobs each ran out of the
machine's 47 GB in run 12. `make signoff-grade GRADE=...` does one grade.

The test command is `make test`. In two lanes side by side it writes the
patched sources and runs the reference model's tests on them (at 5, 6, 7
and 8 streams), the walk-limit bench, the cell-list check, `test=errors`
at 5 and 8 streams, the probes of the four-or-more throughput count and of
the long-string rate, sign-off's lock, design, bench, coverage and mutant
checks on the 850 MHz ECO configuration and its lock, design and bench
checks on the 1 GHz ECO configuration, and, for each grade in turn (1 GHz
first), synthesis of the patched RTL with its equivalence proof, then
synthesis of the frozen RTL, the layout flow through placement, the
placement, floorplan, clock-cell and scan checks, the equivalence proof of
the placed netlist and sign-off's early run on the placed DEF, 27 steps in
all. The ECO itself needs the routed release 1.3 layout, which CI does not
build, so it runs only in `make signoff`. A run of `.ci/run` on a clean
clone of commit 53f6d2c (the release but for the tool notes) with an empty
HOME passed 27 of 27 steps in 566 s (run 15).

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in build/GRADE/synth |
| `make place`, `make cts`, `make route`, `make final` | stage databases and DEFs in build/GRADE/flow/STAGE |
| `make eco` | hold repair on the routed database, on sign-off's extraction, ahead of the final stage |
| `make check-floorplan`, `make equiv-place` | floorplan, scan and equivalence checks |
| `make check-slvt`, `make check-four-state`, `make check-idle-power` | own target checks |
| `make check-cell-lists`, `make check-clock-cells` | the kit set-up's removals against the three kinds of cell it may remove, and the block's lists; every cell on the clock nets of a DEF (`CLOCK_CELLS_DEF`), none barred, with the check and the flow's own clock-net walk (`CLOCK_GUARD_DB`) each seen to fail on a faulty copy |
| `make check-walk-limit` | walk-limit error E4 on a corrupted dictionary (tb/README.rst) |
| `make streams`, `make streams-short`, `make streams-probe`, `make longstring-probe` | every bench run at 5, 6, 7 and 8 streams on the patched sources, with a table in build/GRADE/streams that gives the workload's throughput over its whole window and over the cycles with four or more streams holding work; test=errors at 5 and 8 streams for CI; the four-or-more count and the long-string rate each seen to fail on a faulty bench copy, for CI (tb/README.rst) |
| `make synth-streams` | the patched RTL synthesized at 5 and 8 streams (STREAMS_SYNTH), each netlist proved equal to its RTL |
| `make rc-fit RC_FIT_SOURCE=...` | the layer RC table fitted on a routed database |
| `make check-rc`, `make check-hold-estimate`, `make check-margins` | layer RC correlation, hold estimate against extraction, stage margins |
| `make layer-moves`, `make path-classes PATHS_SOURCE=...` | layers of the nets on the paths outside the RC limit by stage; worst path of each functional class (PATHS_STAGE=cts for the clock-tree stage) |
| `make rc-nets`, `make rc-runs`, `make rc-trials` | guide, route, spacing rule and coupling of the nets on the paths outside the RC limit, with the same split over every net; the RC paths of a layout against its base's; other estimates timed on the check's own paths (all after `make check-rc`) |
| `make hold-classes`, `make input-hold` | hold buffers of a stage database by path class; input groups' hold slack by stage |
| `make views`, `make check-views` | hand-off views, and the views against the layout |
| `make drop-estimate` | the project's own static drop estimate of a database, for deriving a grid |
| `make pin-table`, `make handoff-timing` | pin map of the integration notes, clock latency and macro path slack per corner |
| `python3 scripts/port_arcs.py views/1ghz --run ...` | clock-tree and port-arc tables of a grade's Liberty views |
| `make eco-base`, `make eco-source` | the release 1.3 layout with its DEF checked against the release run's; the patched sources in build/eco/src |
| `make final ECO=1`, `make eco-paths ECO=1` | the ECO's rounds, final layout and a picture with the patch's cells circled; worst paths through the patch at SS and FF |
| `make signoff`, `make signoff-grade`, `make signoff-base` | both grades in turn, from a clean checkout to GDS with the ECO, the sign-off command and every own check (`SIGNOFF_ARGS=--release` for the release bars); one grade; the release 1.3 layout of one grade |
| `python3 scripts/lib_compare.py OLD.lib NEW.lib` | arc changes between two Liberty views |
| `make cases`, `make model` | test vectors and the model's tests |

The build needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Verilator, Python 3 and the `signoff` command, which is the
project's sign-off and is configured in signoff/ (release 1.4's ECO
configurations and release 1.3's). The
synthesis, layout, simulation and equivalence tools and the steps each runs
are listed in `tools/README.rst`.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | function, units, throughput at 5 to 8 streams, dictionary loop, memories, clocks, resets, scan, floorplan, power grid, layer RC of single nets, sizes, the 1 GHz grade, the release 1.4 ECO |
| doc/interface.rst | ports, transfers, configuration, errors, sideband and ordering rules |
| doc/integration.rst | hand-off files, pin map, clock latency, port budgets, power, keep-outs, scan hookup |
| doc/design_review.rst | review findings with their fixes and covering runs |
| doc/margins.rst | stage guard bands |
| tb/README.rst | testbench runs, the walk-limit bench, the reverse_bits cases and every edit to release 1.3's, the review draws' survivors, the mutants that no port can show, and the runs at 5 to 8 streams |
| eco/ | the ECO's patches to the RTL and to the model, cases and bench, and the design files of its sign-off configurations |
| runs/ | run table and records; runs/13_release_1_4_1.rst is release 1.4.1 (tests, notes, sign-off of both grades), runs/12_release_1_4.rst the release 1.4 ECO of both grades, runs/11_release_1_3.rst release 1.3 (1 GHz grade), runs/10_release_1_2.rst release 1.2 (850 MHz grade) |

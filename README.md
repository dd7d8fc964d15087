# Kiviuq-LZWD

Kiviuq-LZWD is a seven-stream interleaved LZW decoder block for a
multifunction-printer controller, in ASAP7 (SS, 0.63 V, 100 C), built in
two speed grades from the same RTL: `core_clk` at 850 MHz (1.176 ns) and
at 1 GHz (1.000 ns). It decodes TIFF-style code streams (9- to 12-bit
codes, Clear and end of information) taken from a 64-bit AXI4-Stream, one
stream per TDEST, and returns the decoded bytes on a 64-bit AXI4-Stream. A
shared chain engine walks 14 dictionary banks (fakeram7_2048x39), and each
stream reverses its strings in its own 4 KB stack (fakeram_256x128).

![Routed layout, 1 GHz grade](doc/images/final_1ghz.png)

## Releases

Release 1.3 is commit 12df909. It adds the 1 GHz grade and keeps the
850 MHz grade as release 1.2 (commit 67afee5) built it. The grades share
the RTL, outline, pins, macro rows and locked testbench; the 1 GHz grade
has its own sign-off limits, constraints period, M8 strap pitch, late-net
rule and sideband port buffers at the pins (runs/11_release_1_3.rst).

| Grade | Release run | Sign-off command | `--release` | Own checks | Signed off |
|---|---|---|---|---|---|
| 850 MHz | run 10, commit 67afee5, 26 Dec 2026 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks, record 19 of 19 | 9 of 10: layer RC correlation misses | **no** |
| 1 GHz | run 11, commit 12df909, 26 Dec 2026 | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks, record 19 of 19 | 9 of 10: layer RC correlation misses | **no** |

Neither grade is signed off, because in each one of the project's own
checks misses its target: the layer RC correlation (1,000 worst setup
paths within 5% of extraction). The 850 MHz grade has 5 paths outside
(worst 11.06%), the 1 GHz grade 14 (worst 7.43%), each with its cause in
`signoff/pending` and in its run record. The 850 MHz grade's final DEF
built from this release is byte-identical to release 1.2's, and its
sign-off configuration, run whole on that build, gave SIGNOFF PASS (30
checks, record 19 of 19 against release 1.2's figures;
runs/11_release_1_3.rst, section 8.5). The RTL is frozen.

The table below gives each target with the figure of each grade and the
run that measured it.

| Target | Limit | 850 MHz, run 10 | 1 GHz, run 11 | Source |
|---|---|---|---|---|
| Core clock at SS, both modes | 1.176 ns or 1.000 ns, setup and hold >= 0 | setup +175.3 ps (stack 5 `push_address[1]` to `stack_room`), hold +15.9 ps (FF) | setup +93.4 ps (stack 2 `push_address[9]` to packer `item_data[2][113]`), hold +15.3 ps (FF) | sign-off |
| Fabric clock | 1.876 ns | met (slack, 42 of 42 items) | met (slack, 42 of 42 items) | sign-off |
| Sustained throughput, 7 streams | >= 1.0 byte/cycle | 1.187 | 1.188 | sign-off bench |
| Four streams active | >= 1.0 byte/cycle | 1.325 | 1.326 | sign-off bench |
| Lone stream | >= 0.25 byte/cycle | 0.380 | 0.380 | sign-off bench |
| Port budgets, uncertainty, derates | as specified | sdc, constrained, exceptions pass; port skew 42.6 ps | sdc, constrained, exceptions pass; port skew 30.0 ps | sign-off |
| Static IR drop | <= 2.5% per rail | VDD 2.36%, VSS 2.34% | VDD 1.79%, VSS 1.82% | sign-off |
| Power, workload at TT | reported | 130.2 mW (macros 118.8) | 152.4 mW (macros 139.0) | sign-off |
| DRC, LVS, routing | clean | drc, lvs and routing pass | drc, lvs and routing pass | sign-off |
| Outline | 1.5:1, 52% at first synthesis, frozen | die_area_um2 128,578.6 | die_area_um2 128,578.6 | sign-off goals |
| Pin edges, macro orientation, layers, stack plan | as specified | all pass | all pass | make check-floorplan |
| Global route before detailed routing | no overflow | 0 edges | 0 edges | global-route stage |
| SLVT share | <= 25% of cells | 2.68% | 3.78% | make check-slvt |
| Idle standard-cell power | <= 15% of full load | 10.90% (TT, extracted) | 10.21% (TT, extracted) | make check-idle-power |
| Scan | every chain shifts | 32 chains, 1,701 cycles | 32 chains, 1,701 cycles | make check-scan |
| Four-state reset | no unknown control output | 0 | 0 | make check-four-state |
| Layer RC table | fitted to this block's extraction | fitted on trial 10b's route by `make rc-fit` | the same table, inherited | make rc-fit |
| Layer RC correlation | 1,000 paths within 5%, capacitance within 8% | 5 outside (worst 11.06%), capacitance -2.51% | 14 outside (worst 7.43%), capacitance -1.39% | make check-rc: **miss** |
| Stage margins | WNS >= guard band at each stage, >= 0 at sign-off | synthesis +3.7, place +35.9, cts +65.1, grt +117.4 ps over the bands | synthesis +3.3, place +34.0, cts +36.8, grt +60.7 ps over the bands | make check-margins |
| Hand-off views | LEF ports, edges, die; arcs within 5 ps of flat timing | all pass; every arc within 0.5 ps | all pass; every arc within 0.7 ps | make check-views |
| Cells at synthesis | about 48,000 | 49,816 | 50,143 | sign-off size |
| Coverage, mutants | 90%, 85% and 70% | lines 99.79%, branches 99.58%, mutants 28 of 30 and 19 of 20 | lines 99.79%, branches 99.58%, mutants 28 of 30 and 19 of 20 | sign-off |

The worst setup path of each functional class at SS in func mode on the
1 GHz grade is given below (slack from sign-off's SS table, stages from
`make path-classes`, run 11). The 850 MHz grade's are in
runs/10_release_1_2.rst, and the budgets of both in the specification,
section 15.2.

| Class | Slack | Start to end | Stages |
|---|---|---|---|
| Dictionary loop | +154.6 ps | engine `read_word[151]` to `address_value[10]` | clock to Q 105 ps, bank select 8 stages 234 ps, bank clash test 38 ps, scheduler 3 stages 79 ps, next-address select 5 stages 237 ps |
| Stack to packer | +93.4 ps | stack 2 `push_address[9]` to packer `item_data[2][113]` | clock to Q 118 ps, stack read control 6 stages 266 ps, stack word select 123 ps, packer fetch select 4 stages 250 ps |
| Input stream | +544.8 ps | `s_axis_tdest[0]` to unpacker `room[5]` | input budget 900 ps, hold buffer 60 ps, port buffers 2 stages 43 ps, input slice select 3 stages 96 ps, stream buffer 4 stages 100 ps |
| Output stream | +594.8 ps | fabric reset `stage2_n` to `m_axis_tvalid` | clock to Q 62 ps, reset drive 5 stages 210 ps, output slice 2 stages 80 ps, port buffer 80 ps, output budget 750 ps |
| Sideband | +141.5 ps | core reset `stage2_n` to sideband `sb_idle` | clock to Q 62 ps, logic 9 stages 505 ps, sideband logic 4 stages 151 ps |

## Hand-off

`make views` writes the hand-off views of the grade's final layout into
build/GRADE/views: the GDS, the abstract LEF, Liberty timing models at the slow,
typical and fast corners (each written in a session of its own, from the
constraints without port drivers), the Verilog netlist, SPEF at each
corner and the SDC of each mode (func, shift). The LEF and the three
Liberty files are also committed, the 850 MHz grade's in views/ and the
1 GHz grade's in views/1ghz/, each marked as generated, and each grade's
sign-off configuration compares them with the ones it rebuilds. The model writer leaves
out the full adders' arcs from CON to SN, so the views session shifts the
setup tables of the inputs that pass through one by what flat timing adds
(doc/integration.rst, section 2). `make check-views` reads the views
against the routed, extracted block. doc/integration.rst gives
the pin map, clock latency, port budgets, power connection, keep-outs,
reset sequence and scan hookup for chip integration, and in its section
11 where the 1 GHz grade differs.

## Building and testing

Every build target takes `GRADE=850mhz` (the default) or `GRADE=1ghz`,
which selects the grade's settings file (flow/grade_850mhz.mk or
flow/grade_1ghz.mk), its sign-off configuration
(signoff/kiviuq_lzwd.toml or signoff/kiviuq_lzwd_1ghz.toml) and its build
folder (build/850mhz or build/1ghz); for example
`make signoff GRADE=1ghz`.

The test command is `make test`. In two lanes side by side it runs the
reference model's tests, the walk-limit bench, sign-off's lock, design,
bench, coverage and mutant checks on the 850 MHz configuration and its
lock, design and bench checks on the 1 GHz configuration, and, for each
grade in turn (1 GHz first, then 850 MHz), synthesis, the layout flow
through placement, the placement, floorplan and scan checks, the
equivalence proof of the placed netlist and sign-off's early run on the
placed DEF. CI therefore lays out both grades: a run of `.ci/run` on a
clean clone of commit b118c8f with an empty HOME passed 16 of 16 steps in
618 s, within the 20 minutes that keep the 850 MHz grade's placement in
CI.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in build/GRADE/synth |
| `make place`, `make cts`, `make route`, `make final` | stage databases and DEFs in build/GRADE/flow/STAGE |
| `make eco` | hold repair on the routed database, on sign-off's extraction, ahead of the final stage |
| `make check-floorplan`, `make equiv-place` | floorplan, scan and equivalence checks |
| `make check-slvt`, `make check-four-state`, `make check-idle-power` | own target checks |
| `make check-walk-limit` | walk-limit error E4 on a corrupted dictionary (tb/README.rst) |
| `make rc-fit RC_FIT_SOURCE=...` | the layer RC table fitted on a routed database |
| `make check-rc`, `make check-hold-estimate`, `make check-margins` | layer RC correlation, hold estimate against extraction, stage margins |
| `make layer-moves`, `make path-classes PATHS_SOURCE=...` | layers of the nets on the paths outside the RC limit by stage; worst path of each functional class (PATHS_STAGE=cts for the clock-tree stage) |
| `make hold-classes`, `make input-hold` | hold buffers of a stage database by path class; input groups' hold slack by stage |
| `make views`, `make check-views` | hand-off views, and the views against the layout |
| `make drop-estimate` | the project's own static drop estimate of a database, for deriving a grid |
| `make pin-table`, `make handoff-timing` | pin map of the integration notes, clock latency and macro path slack per corner |
| `python3 scripts/port_arcs.py views/1ghz --run ...` | clock-tree and port-arc tables of a grade's Liberty views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and every own check |
| `make cases`, `make model` | test vectors and the model's tests |

The build needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Verilator, Python 3 and the `signoff` command, which is the
project's sign-off and is configured in `signoff/kiviuq_lzwd.toml` and
`signoff/kiviuq_lzwd_1ghz.toml`. The
synthesis, layout, simulation and equivalence tools and the steps each runs
are listed in `tools/README.rst`.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | function, units, dictionary loop, memories, clocks, resets, scan, floorplan, power grid, sizes, the 1 GHz grade |
| doc/interface.rst | ports, transfers, configuration, errors, sideband and ordering rules |
| doc/integration.rst | hand-off files, pin map, clock latency, port budgets, power, keep-outs, scan hookup |
| doc/design_review.rst | review findings with their fixes and covering runs |
| doc/margins.rst | stage guard bands |
| tb/README.rst | testbench runs, and the mutants that no port can show |
| runs/ | run table and records; runs/11_release_1_3.rst is the release 1.3 run (1 GHz grade), runs/10_release_1_2.rst release 1.2 (850 MHz grade) |

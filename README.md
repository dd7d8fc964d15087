# Kiviuq-LZWD

Kiviuq-LZWD is a seven-stream interleaved LZW decoder block for a
multifunction-printer controller, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C).
It decodes TIFF-style code streams (9- to 12-bit codes, Clear and end of
information) taken from a 64-bit AXI4-Stream, one stream per TDEST, and
returns the decoded bytes on a 64-bit AXI4-Stream. A shared chain engine
walks 14 dictionary banks (fakeram7_2048x39), and each stream reverses its
strings in its own 4 KB stack (fakeram_256x128).

![Routed layout](doc/images/final.png)

Release 1.2 is commit 67afee5. It was rebuilt with `make signoff` from a
clean checkout on 26 December 2026 (run 10), and the sign-off command
passes on it in both modes (SIGNOFF PASS, 29 checks, with the die-area
goal); `signoff run signoff/kiviuq_lzwd.toml --release` on the same layout
also passed (SIGNOFF PASS, 30 checks, record 19 of 19). The block is **not signed off**, because one of
the project's own checks misses its target: the layer RC correlation, with
5 of the 1,000 worst setup paths over 5% from extraction (worst 11.06%,
three sideband output paths and two long paths on high-fanout nets). The
miss stands with its figures and cause in `signoff/pending` and in
runs/10_release_1_2.rst. Release 1.2 splits the stack row around the
output packer, no longer delays the inputs for a hold time that no
constraint asks for, and routes the long late nets at double spacing. The RTL is frozen.
The table below gives each target with the figure measured in run 10.

| Target | Limit | Measured, run 10 | Source |
|---|---|---|---|
| Core clock at SS, both modes | 1.176 ns, setup and hold >= 0 | setup +175.3 ps (stack 5 `push_address[1]` to `stack_room`, func), hold +15.9 ps (FF, func and shift) | sign-off |
| Fabric clock | 1.876 ns | met (slack, 42 of 42 items) | sign-off |
| Sustained throughput, 7 streams | >= 1.0 byte/cycle | 1.187 | sign-off bench |
| Four streams active | >= 1.0 byte/cycle | 1.325 | sign-off bench |
| Lone stream | >= 0.25 byte/cycle | 0.380 | sign-off bench |
| Port budgets, uncertainty, derates | as specified | sdc, constrained, exceptions pass; port skew 42.6 ps | sign-off |
| Static IR drop | <= 2.5% per rail | VDD 2.36%, VSS 2.34% | sign-off |
| DRC, LVS, routing | clean | drc, lvs and routing pass | sign-off |
| Outline | 1.5:1, 52% at first synthesis, frozen | die_area_um2 128,578.6 (goal at most 128,579) | sign-off goals |
| Pin edges, macro orientation, layers, stack plan | as specified | all pass, no port behind a macro | make check-floorplan |
| Global route before detailed routing | no overflow | 0 edges | global-route stage |
| Unit clock gates | near the core clock entry | 59 gates within 12.6 um (median 7.8 um) | clock tree stage |
| SLVT share | <= 25% of cells | 2.68% | make check-slvt |
| Idle standard-cell power | <= 15% of full load | 10.90% (TT, extracted) | make check-idle-power |
| Scan | every chain shifts | 32 chains of 430 to 481, 1,701 cycles | make check-scan |
| Four-state reset | no unknown control output | 0 | make check-four-state |
| Layer RC table | fitted to this block's extraction | per layer and via on trial 10b's route (split row) by `make rc-fit`, no factor | make rc-fit |
| Layer RC correlation | 1,000 paths within 5%, capacitance within 8% | 5 outside (worst 11.06%), capacitance -2.51% | make check-rc: **miss** |
| Stage margins | WNS >= guard band at each stage, >= 0 at sign-off | synthesis +3.7, place +35.9, cts +65.1, grt +117.4 ps over the bands; sign-off +175.3 ps | make check-margins |
| Hand-off views | LEF ports, edges, die; arcs within 5 ps of flat timing | all pass; every arc within 0.5 ps | make check-views |
| Cells at synthesis | about 48,000 | 49,816 | sign-off size |
| Coverage, mutants | 90%, 85% and 70% | lines 99.79%, branches 99.58%, mutants 28 of 30 and 19 of 20 | sign-off |

The worst setup path of each functional class at SS in func mode is given
below (slack from sign-off's SS table, stages from `make path-classes`,
run 10). For the dictionary loop sign-off's table holds no row for the
session's worst path, whose slack is the session's; sign-off's worst path
to that endpoint, from a walker register, has +214.0 ps. No class now
carries hold buffers on its input side.

| Class | Slack | Start to end | Stages |
|---|---|---|---|
| Dictionary loop | +269.9 ps (session) | engine `read_word[176]` to `address_value[4]` | clock to Q 121 ps, bank select 4 stages 140 ps, root test 7 stages 149 ps, scheduler 4 stages 175 ps, next-address select 4 stages 179 ps |
| Stack to packer | +293.0 ps | stack 0 `full_valid` to packer `item_data[0][106]` | clock to Q 91 ps, hold buffers 2 stages 90 ps, stack read control 7 stages 263 ps, stack word select 108 ps, packer fetch select 3 stages 208 ps |
| Input stream | +479.3 ps | `s_axis_tdest[0]` to unpacker `room[2]` | input budget 900 ps, port buffers 3 stages 138 ps, input slice select 2 stages 79 ps, stream buffer 3 stages 128 ps |
| Output stream | +697.5 ps | fabric reset `stage2_n` to `m_axis_tvalid` | clock to Q 91 ps, reset drive 4 stages 151 ps, output slice 36 ps, port buffer 68 ps, output budget 750 ps |
| Sideband | +223.1 ps | extractor 6 `spare_pair_valid` to sideband `sb_idle` | clock to Q 94 ps, logic 7 stages 456 ps, sideband logic 5 stages 279 ps |

## Hand-off

`make views` writes the hand-off views of the final layout into
build/views: the GDS, the abstract LEF, Liberty timing models at the slow,
typical and fast corners (each written in a session of its own, from the
constraints without port drivers), the Verilog netlist, SPEF at each
corner and the SDC of each mode (func, shift). The LEF and the three
Liberty files are also committed in views/, each marked as generated, and
sign-off compares them with the ones it rebuilds. The model writer leaves
out the full adders' arcs from CON to SN, so the views session shifts the
setup tables of the inputs that pass through one by what flat timing adds
(doc/integration.rst, section 2). `make check-views` reads the views
against the routed, extracted block. doc/integration.rst gives
the pin map, clock latency, port budgets, power connection, keep-outs,
reset sequence and scan hookup for chip integration.

## Building and testing

The test command is `make test`. It runs the reference model's tests,
sign-off's lock, design, bench, coverage and mutant checks, the walk-limit
bench, synthesis, the layout flow through placement, the floorplan and scan
check, the equivalence proof of the placed netlist and sign-off's early run
on the placed DEF, in about fifteen minutes.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in build/synth |
| `make place`, `make cts`, `make route`, `make final` | stage databases and DEFs in build/flow/STAGE |
| `make eco` | hold repair on the routed database, on sign-off's extraction, ahead of the final stage |
| `make check-floorplan`, `make equiv-place` | floorplan, scan and equivalence checks |
| `make check-slvt`, `make check-four-state`, `make check-idle-power` | own target checks |
| `make check-walk-limit` | walk-limit error E4 on a corrupted dictionary (tb/README.rst) |
| `make rc-fit RC_FIT_SOURCE=...` | the layer RC table fitted on a routed database |
| `make check-rc`, `make check-hold-estimate`, `make check-margins` | layer RC correlation, hold estimate against extraction, stage margins |
| `make layer-moves`, `make path-classes PATHS_SOURCE=...` | layers of the nets on the paths outside the RC limit by stage; worst path of each functional class (PATHS_STAGE=cts for the clock-tree stage) |
| `make hold-classes`, `make input-hold` | hold buffers of a stage database by path class; input groups' hold slack by stage |
| `make views`, `make check-views` | hand-off views, and the views against the layout |
| `make pin-table`, `make handoff-timing` | pin map of the integration notes, clock latency and macro path slack per corner |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and every own check |
| `make cases`, `make model` | test vectors and the model's tests |

The build needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Verilator, Python 3 and the `signoff` command, which is the
project's sign-off and is configured in `signoff/kiviuq_lzwd.toml`. The
synthesis, layout, simulation and equivalence tools and the steps each runs
are listed in `tools/README.rst`.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | function, units, dictionary loop, memories, clocks, resets, scan, floorplan, power grid, sizes |
| doc/interface.rst | ports, transfers, configuration, errors, sideband and ordering rules |
| doc/integration.rst | hand-off files, pin map, clock latency, port budgets, power, keep-outs, scan hookup |
| doc/design_review.rst | review findings with their fixes and covering runs |
| doc/margins.rst | stage guard bands |
| tb/README.rst | testbench runs, and the mutants that no port can show |
| runs/ | run table and records; runs/10_release_1_2.rst is the release 1.2 run, runs/09_release_1_1.rst release 1.1 |

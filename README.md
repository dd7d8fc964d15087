# Kiviuq-LZWD

Kiviuq-LZWD is a seven-stream interleaved LZW decoder block for a
multifunction-printer controller, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C).
It decodes TIFF-style code streams (9- to 12-bit codes, Clear and end of
information) taken from a 64-bit AXI4-Stream, one stream per TDEST, and
returns the decoded bytes on a 64-bit AXI4-Stream. A shared chain engine
walks 14 dictionary banks (fakeram7_2048x39), and each stream reverses its
strings in its own 4 KB stack (fakeram_256x128).

![Routed layout](doc/images/final.png)

The sign-off command passes on the routed layout (SIGNOFF PASS, run 07,
26 December 2026, rebuilt with `make signoff` from a clean checkout of
commit 9345692). The block is **not signed off**, because one of the
project's own checks still misses its target: the layer RC correlation. It
stands with its figures in `signoff/pending`. The RTL is frozen. The table
below gives each target with the figure measured and the run and commit
that made it (runs/ holds the records).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, both modes | 1.176 ns, setup and hold >= 0 | setup +78.3 ps, hold +12.0 ps | sign-off, run 07 (9345692) |
| Fabric clock | 1.876 ns | met (slack check, 42 of 42 items) | sign-off, run 07 (9345692) |
| Sustained throughput, 7 streams | >= 1.0 byte/cycle | 1.187 | sign-off bench, run 07 (9345692) |
| Four streams active | >= 1.0 byte/cycle | 1.325 | sign-off bench, run 07 (9345692) |
| Lone stream | >= 0.25 byte/cycle | 0.380 | sign-off bench, run 07 (9345692) |
| Port budgets, uncertainty, derates | as specified | sdc, constrained, exceptions pass | sign-off, run 07 (9345692) |
| Static IR drop | <= 2.5% per rail | 2.39% (16.7 mV) | sign-off, run 07 (9345692) |
| DRC, LVS, routing | clean | 0 markers, pass | sign-off, run 07 (9345692) |
| Outline | 1.5:1, 52% at first synthesis | core 433.782 x 289.170 um, die 128,578.6 um2, 51.99% | runs/02_placement.rst |
| Pin edges, macro orientation, layers | as specified | all checks pass | make check-floorplan, run 07 (9345692) |
| Unit clock gates | near the core clock entry | 59 gates within 12.6 um (median 7.8 um) | clock tree stage, run 07 (9345692) |
| Global route before detailed routing | no overflow | 0 edges | global-route stage, run 07 (9345692) |
| SLVT share | <= 25% of cells | 0.49% | make check-slvt, run 07 (9345692) |
| Idle standard-cell power | <= 15% of full load | 10.54% (TT, extracted) | make check-idle-power, run 07 (9345692) |
| Scan | chains in one domain, <= 600 flops | 32 chains of 430 to 481, all shift | make check-scan, run 07 (9345692) |
| Four-state reset | no unknown control output | 0 | make check-four-state, run 07 (9345692) |
| Layer RC correlation | 1,000 paths within 5%, capacitance within 8% | 8 paths outside (worst 6.11%), capacitance -0.88% | make check-rc, run 07 (9345692): **miss** |
| Stage margins | WNS >= guard band at each stage | synthesis +5.3, place +68.6, cts +12.2, grt +51.5, sign-off +78.3 ps over the bands | make check-margins, run 07 (9345692) |
| Cells at synthesis | about 48,000 | 49,753 | sign-off size, run 07 (9345692) |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | lines 99.79%, branches 99.58%, mutants 26 of 30 and 18 of 20 | sign-off, run 07 (9345692) |

## Building and testing

The test command is `make test`. It runs the reference model's tests,
sign-off's lock, design, bench, coverage and mutant checks, the walk-limit
bench, synthesis, the layout
flow through placement, the floorplan and scan check, the equivalence proof
of the placed netlist and sign-off's early run on the placed DEF, in about
ten minutes.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in build/synth |
| `make place`, `make cts`, `make route`, `make final` | stage databases and DEFs in build/flow/STAGE |
| `make check-floorplan`, `make equiv-place` | floorplan, scan and equivalence checks |
| `make check-slvt`, `make check-four-state`, `make check-idle-power` | own target checks |
| `make check-walk-limit` | walk-limit error E4 on a corrupted dictionary (tb/README.rst) |
| `make check-rc`, `make check-margins` | layer RC correlation and stage margins |
| `make hold-classes` | hold buffers of a stage database (`HOLD_STAGE`, default cts) counted by path class |
| `make eco` | hold repair on the routed database, ahead of the final stage |
| `make views` | hand-off views in build/views: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF per corner, SDC per mode; the LEF and Liberty are also committed in views/ |
| `make check-views` | the LEF against the layout and the models' port arcs against flat timing, after sign-off |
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
| runs/ | run table and records |

# Kiviuq-LZWD

Kiviuq-LZWD is a seven-stream interleaved LZW decoder block for a
multifunction-printer controller, in ASAP7 at 850 MHz (SS, 0.63 V, 100 C).
It decodes TIFF-style code streams (9- to 12-bit codes, Clear and end of
information) taken from a 64-bit AXI4-Stream, one stream per TDEST, and
returns the decoded bytes on a 64-bit AXI4-Stream. A shared chain engine
walks 14 dictionary banks (fakeram7_2048x39), and each stream reverses its
strings in its own 4 KB stack (fakeram_256x128).

![Placed layout](doc/images/placed.png)

The block is **not signed off**. The table below gives each target with the
figure measured so far and the run that made it. Open items stand in
`signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, 7 streams | >= 1.0 byte/cycle | 1.187 | testbench test=workload, commit 2fc7611 |
| Four streams active | >= 1.0 byte/cycle | 1.325 | testbench test=four, commit 2fc7611 |
| Lone stream | >= 0.25 byte/cycle | 0.380 | testbench test=lone, commit 2fc7611 |
| Cells at synthesis | about 48,000 | 51,429 | synthesis of commit 2fc7611 |
| Core clock at SS, func | 1.176 ns, WNS >= 0 | +134.2 ps placed | runs/02_placement.rst (20:58) |
| Outline | 1.5:1, 52% at first synthesis | 433.8 x 289.2 um core, 51.99% | runs/02_placement.rst (20:30) |
| Pin edges, macro orientation, layers | as specified | 27 of 27 checks pass | make check-floorplan, 20:42 |
| SLVT share | <= 25% of cells | 1.66% at synthesis | scripts/slvt_share.py on commit 4b90c47 |
| Idle standard-cell power | <= 15% of full load | 3.48% at synthesis, TT, no clock tree | make check-idle-power, commit 2fc7611 |
| Coverage | >= 90% lines, branches | 99.78%, 99.37% | signoff --only coverage, commit 2fc7611 |
| Mutants | 26 of 30, 14 of 20 | passed | signoff --only mutants, commit 2fc7611 |

## Building and testing

The test command is `make test`. It runs the reference model's tests,
sign-off's lock, design, bench and mutant checks, synthesis, the layout
flow through placement, the floorplan and scan check, the equivalence proof
of the placed netlist and sign-off's early run on the placed DEF, in about
ten minutes.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in build/synth |
| `make place`, `make cts`, `make route`, `make final` | stage databases and DEFs in build/flow/STAGE |
| `make check-floorplan`, `make equiv-place` | floorplan, scan and equivalence checks |
| `make check-slvt`, `make check-four-state`, `make check-idle-power` | own target checks |
| `make check-rc`, `make check-margins` | layer RC correlation and stage margins |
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
| doc/integration.rst | what the controller and the fabric must do |
| doc/design_review.rst | review findings with their fixes and covering runs |
| doc/margins.rst | stage guard bands |
| runs/ | run table and records |

# tile_binner

`tile_binner` is the layered tile binner of a headset GPU. It takes 128-bit primitive
descriptors on a valid/ready port, sorts each primitive into per-bin lists for two views and up
to 16 render-target layers on a 16 x 16 grid of 128-pixel bins, and writes the lists to L2
through an AXI4 write master with 256-bit data. Software controls it through an AXI4-Lite slave
at half the core clock. The block is closed flat on ASAP7 with M8 and M9 removed, at 1.0 GHz,
with ten `fakeregfile_128x64` macros.

![placed tile_binner](runs/placed.png)

The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The runs are recorded in [runs/](runs/).

## Status

The design is not signed off. It has been taken through placement only; clock tree, routing,
GDS and the full sign-off run are still to come. The figures below come from the runs named in
runs/README.rst, on the commit given there.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | worst setup slack +1.1 ps after placement, ideal clocks, scan flops, uncertainty and derates | run P2, commit d6ee761 |
| Control clock | 500 MHz | worst slack +242 ps after placement | run P2 |
| Scan shift | 100 MHz | constraints written, not yet timed | |
| Hold, also at FF | 10 ps uncertainty | not measured (no clock tree yet) | |
| Port budgets | intake 350 ps, L2 550 ps, control 800 ps | in constraints/func.sdc | |
| SLVT share | at most 35% of cells | 15.9% of placed cells | run P2 |
| Core skew | within 80 ps | not measured (no clock tree yet) | |
| Idle power | at most 15% of full load | not measured | |
| Static IR drop | within 3% per rail | not measured | |
| Shapes above M7 | none | the platform copy has no M8, M9, V7, V8 or pad layer; no GDS yet | |
| Grid share of M6 and M7 tracks | at most 20% | M6 7.9%, M7 13.0% | run P2 |
| Outline | rectangle 1.6:1, 46% | core 209.0 x 129.6 um (1.61), 46.0% at the floorplan | run P2 |
| Placed cells | about 50,000 | 66,211 (taps left out) at the lowest queue depth, 4 | run P2 |
| Sustained rate, workload | 990 primitives per 1,000 cycles | 994.7 | bench, commit 0caed16 |
| Rate at eight entries a primitive, random and all banks together | 990 | 802.1 and 816.3, open | bench, commit 0caed16 |
| Rate in grid sweeps, row and column order | 990 | 1000 and 1000 | bench, commit 0caed16 |
| Entry latency without contention | at most 9 cycles | at most 9 cycles over 15,736 entries | `make latency`, commit 0caed16 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | `make mutants`, commit 0caed16 |

Closed so far: the specification, interface document and review table; both Murphi models
(`make model`); the whole RTL at full size, which passes all twelve bench runs; mutants; the flow
through detailed placement at the 5% timing bar. Open: the two stress rates above (review finding
S8), the clock tree, scan stitching into 16 chains, routing, GDS, the full sign-off run and every
target that needs them, and coverage, which CI runs from RTL freeze on. The open sign-off items
are listed in signoff/pending.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS
counts as signed off. It also uses OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, and Rumur (Debian package `rumur`)
for `make model`, which runs outside CI.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | What CI runs on every landing: `make ci` |
| `make ci` | `signoff run signoff/tile_binner.toml --only lock,design,bench,mutants`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | The testbench through `signoff run --only lock,design,bench` |
| `make mutants` | The bench and its mutants |
| `make latency` | The project's own entry-latency bench |
| `make model` | The Murphi models (needs `rumur`) |
| `make platform` | The run-time copy of the ASAP7 platform without M8, M9, V7, V8 and the pad layer |
| `make synth`, `make floorplan`, `make place` | The flow stages, in build/flow |
| `make place-check` | Holds the placed design to the floorplan and scan targets |

`build/` is scratch and is not committed.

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

RESULTS_TABLE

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

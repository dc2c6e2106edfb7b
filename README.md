# tile_binner

`tile_binner` is the layered tile binner of a headset GPU. It takes 128-bit primitive
descriptors on a valid/ready port, sorts each primitive into per-bin lists for two views and up
to 16 render-target layers on a 16 x 16 grid of 128-pixel bins, and writes the lists to L2
through an AXI4 write master with 256-bit data. Software controls it through an AXI4-Lite slave
at half the core clock. The block is closed flat on ASAP7 with M8 and M9 removed, at 1.0 GHz,
with ten `fakeregfile_128x64` macros.

![routed tile_binner](runs/routed.png)

The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The runs are recorded in [runs/](runs/).

## Status

RESULTS_STATUS

RTL freeze: the RTL in `rtl/` is frozen at commit 5004731 (the files under `rtl/` other than the
simulation model `rtl/sim/` are unchanged since). The outline is fixed with it: core 209.0 x
129.6 um, aspect 1.61, 46% at the floorplan. From here on an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

RESULTS_TABLE

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS
counts as signed off. It also uses OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog (`make fourstate`),
KLayout's Python module (`$PYTHON_EXE`, for the GDS layer check and the layout picture), and
Rumur (Debian package `rumur`) for `make model`, which runs outside CI.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | What CI runs on every landing: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage` beside the flow through global placement with its checks, then `signoff run --early` on the placed database |
| `make bench`, `make mutants`, `make coverage` | The testbench, its mutants and its coverage through `signoff run --only` |
| `make latency` | The project's own entry-latency bench |
| `make fourstate` | Icarus four-state run: no control output unknown after reset |
| `make model` | The Murphi models (needs `rumur`) |
| `make platform` | The run-time copy of the ASAP7 platform without M8, M9, V7, V8 and the pad layer |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | The flow stages, in build/flow; a stage is redone when the content of its inputs changes |
| `make place-check` | Holds the placed design to the floorplan and scan targets |
| `make scan`, `idle-power`, `clock-skew`, `cell-report`, `grid-share`, `gds-layers` | The project's own checks of the final layout |
| `make signoff` | The level from this checkout to GDS, `signoff run` with every check in both modes, and the own checks; misses listed in signoff/pending leave it open |
| `make views` | Hand-off views in build/views: GDS, LEF, Liberty and SPEF at SS, TT and FF (one session a corner), netlist and SDC |

`build/` is scratch and is not committed.

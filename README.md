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

The design is not signed off. The level has been built to GDS and the whole sign-off run made
on it (run P7 in runs/README.rst): every check passes but five, which stand in signoff/pending with
their figures, and all eight of the project's own checks pass. The figures below come from that run:
stages through detailed route from commit 02693ed, the ECO, final and GDS stages from commit
2f12038, RTL of commit 5004731 (frozen). Since then `flow/scan_stitch.tcl` and
`flow/scan_reorder.tcl` (commit 41dde73) name the scan output buffers without brackets and buffer
every scan input; those two changes have not yet run through the flow.

Closed: the specification, interface document and review table; both Murphi models; the whole RTL
at full size with all twelve bench runs, coverage (99.8% of lines, 99.5% of branches) and mutants
in CI; scan in 16 chains with a flush simulation; the balanced clock tree; routing with no overflow
and no router, DRC or LVS violation; IR drop; power; core skew, SLVT share, idle power, grid tracks,
shapes above M7, four-state reset and entry latency.

Open (signoff/pending): setup at SS misses by 2.1 ps on 7 endpoints and hold by 9.8 ps on one scan
input path, since the ECO stage's repair does not yet reroute cleanly; slew on 37 pins at SS and two
scan inputs without a buffer; the RTL comparison, because synthesis drops the never-filled fourth
drain slot of each list bank; and the two stress rates of review finding S8. `make views` built
the hand-off views from run P7's database (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist,
SDC); they are timing views of a block that misses setup and hold by the figures below.

RTL freeze: the RTL in `rtl/` is frozen at commit 5004731 (the files under `rtl/` other than the
simulation model `rtl/sim/` are unchanged since). The outline is fixed with it: core 209.0 x
129.6 um, aspect 1.61, 46% at the floorplan. From here on an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

| Target | Requirement | Measured (run P7) | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | setup WNS -2.1 ps on 7 of 28,284 endpoints (TNS -4.6 ps); TT +120.0 ps, FF +172.3 ps | `signoff run`, slack |
| Hold, every corner | not negative | -9.8 ps at SS, -3.1 ps at TT, -0.2 ps at FF, one scan input path | `signoff run`, slack |
| Control clock | 500 MHz | no `ctl_clk` path among the misses | `signoff run`, slack |
| Scan shift | 100 MHz | setup +6,498 ps at SS; hold as in functional mode | `signoff run`, slack |
| Core skew | within 80 ps | 62.9 ps at SS, 53.5 at TT, 48.6 at FF, both modes | `make clock-skew` |
| SLVT share | at most 35% of cells | 16.3% of 72,174 placed cells | `make cell-report` |
| Idle standard-cell power | at most 15% of full load | 2.07 mW against 43.83 mW, 4.71% at TT | `make idle-power` |
| Power at TT, workload | reported | 98.9 mW over the 5,061 ns workload, of which 60.9 mW in the ten macros (estimate: the macro's only view is typical) and 15.9 mW in the clock network | `signoff run`, power |
| Static IR drop | within 3% | VDD 1.42%, VSS 1.63% | `signoff run`, ir |
| Shapes above M7 | none | none among 923,654 shapes | `make gds-layers` |
| Grid share of M6 and M7 tracks | at most 20% | M6 7.7%, M7 12.5% | `make grid-share` |
| Outline | rectangle 1.6:1, 46% | die 213.354 x 133.920 um (28,572.4 um2), core 209.034 x 129.600 um (27,090.8 um2, 1.61), 46.0% at the floorplan, 52.5% placed | `signoff run`, placement |
| Placed cells | about 50,000 | 72,174 (taps, fill and decap left out), 69,863 synthesized | `signoff run`, placement and size |
| DRC, LVS, routing | clean | 0 DRC violations (26,249 markers of rules that stock blocks break too, not judged), LVS clean, 0 router violations, no antenna rule in the kit | `signoff run` |
| Scan | 16 chains, flushed | 16 chains of 882 or 883 flops on `clk` and 181 on `ctl_clk`, all pass | `make scan` |
| Four-state reset | no control output unknown | none in 279 cycles | `make fourstate` |
| Sustained rate, workload | 990 primitives per 1,000 cycles | 994.7 | `signoff run`, bench |
| Rate at eight entries a primitive, random and all banks together | 990 | 802.1 and 816.3, open | `signoff run`, goals |
| Rate in grid sweeps, row and column order | 990 | 1000 and 1000 | `signoff run`, bench |
| Entry latency without contention | at most 9 cycles | at most 9 cycles over 15,736 entries | `make latency` |
| Coverage | 90% of lines and branches | 99.8% and 99.5% | `signoff run`, coverage |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% and 90% | `signoff run`, mutants |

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

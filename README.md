# tile_binner

`tile_binner` is the layered tile binner of a headset GPU. It takes 128-bit primitive
descriptors on a valid/ready port, sorts each primitive into per-bin lists for two views and up
to 16 render-target layers on a 16 x 16 grid of 128-pixel bins, and writes the lists to L2
through an AXI4 write master with 256-bit data. Software controls it through an AXI4-Lite slave
at half the core clock. The block is closed flat on ASAP7 with M8 and M9 removed, at 1.0 GHz,
with ten `fakeregfile_128x64` macros.

<img src="runs/routed.png" alt="routed tile_binner, run P11" width="560">

**The block is not signed off.** Release 1.0 is run P11 (runs/README.rst): one `make signoff`
from a clean checkout of commit 3f7cac2, every stage from that commit. Its verdict is

    SIGNOFF OPEN tile_binner (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels

Every check of the sign-off command passes except one rate goal, which is open in
signoff/pending, and all eight of the project's own checks pass (placed cells and SLVT, core skew, grid tracks,
shapes above M7, scan flush, idle power, four-state reset, entry latency).

The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the protocol models in
[doc/models.rst](doc/models.rst) and the notes for chip integration in
[doc/integration.rst](doc/integration.rst). The runs are recorded in [runs/](runs/).

## Targets and results

All figures come from run P11 unless a row names another source.

| Target | Requirement | Measured (run P11) | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | setup WNS +13.1 ps; TT +94.4 ps, FF +129.5 ps | `signoff run`, slack |
| Hold, every corner | not negative | +9.6 ps at SS, +11.3 at TT, +7.8 at FF | `signoff run`, slack |
| Control clock | 500 MHz | met, within the figures above | `signoff run`, slack |
| Scan shift | 100 MHz | setup +6,444 ps at SS; hold as in functional mode | `signoff run`, slack |
| Slew and load | within Liberty's limits | 0 pins over; worst slew 296.7 ps SS, 286.7 TT, 295.4 FF (limit 320) | `signoff run`, electrical |
| Core skew | within 80 ps | 69.4 ps at SS, 69.7 at TT, 72.1 at FF, both modes | `make clock-skew` |
| Port skew | within 50 ps | `clk` 29.2 ps at SS | `signoff run`, clocks |
| SLVT share | at most 35% of cells | 15.9% of 82,299 placed cells | `make cell-report` |
| Idle standard-cell power | at most 15% of full load | 1.97 mW against 51.07 mW, 3.86% at TT, no clock gate toggling while idle | `make idle-power` |
| Power at TT, workload | reported | 106.2 mW over the 5,025 ns workload, of which 60.9 mW in the ten macros (estimate: the macro's only view is typical) and 19.6 mW in the clock network | `signoff run`, power |
| Static IR drop | within 3% | VDD 1.38%, VSS 1.64% | `signoff run`, ir |
| Shapes above M7 | none | none among 1,089,533 shapes | `make gds-layers` |
| Grid share of M6 and M7 tracks | at most 20% | M6 7.7%, M7 12.5% | `make grid-share` |
| Outline | fixed at RTL freeze | die 213.354 x 133.920 um (28,572.4 um2), core 209.034 x 129.600 um (27,090.8 um2, 1.61); 51.6% at the floorplan, 55.9% placed, 59.3% routed | `signoff run`, placement and goals |
| Placed cells | about 81,000 planned | 82,299 (taps, fill and decap left out), 79,031 synthesized | `signoff run`, placement and size |
| DRC, LVS, routing | clean | 0 DRC violations (26,989 markers of rules that stock blocks break too, not judged), LVS clean, 0 router violations, no antenna rule in the kit | `signoff run` |
| RTL against the final netlist | proved | 342 of 342 outputs and 16,427 of 16,433 registers proved, the other 6 in 64 random runs with no difference | `signoff run`, rtl |
| Scan | 16 chains, flushed | 14 chains of 1,050 flops and one of 1,051 on `clk`, one of 170 on `ctl_clk`, all pass | `make scan` |
| Four-state reset | no control output unknown | none in 279 cycles (on a run-time copy of the RTL, see Open items) | `make fourstate` |
| Sustained rate, workload | 990 primitives per 1,000 cycles | 1,000 | `signoff run`, bench |
| Rate at eight entries a primitive at random positions | 990 | 881.7, open | `signoff run`, goals |
| Rate with all banks completing pairs, aligned pairs | 990 | 998.3 and 996.7 | `signoff run`, goals |
| Rate in grid sweeps, row and column order | 990 | 1,000 and 1,000 | `signoff run`, bench |
| Entry latency without contention | at most 9 cycles | at most 9 cycles over 15,736 entries | `make latency` |
| Coverage | 90% of lines and branches | 99.8% and 99.5% | `signoff run`, coverage |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90% | `signoff run`, mutants |

## Open items

- goals: 881.7 primitives per 1,000 cycles at eight entries a primitive at random positions,
  against 990 (review finding S8, signoff/pending). Three assembly buffers a bank raised it from
  802.1 and the all-bank-pairs rate from 816.3 to 998.3. Four and six buffers reach 935.2 and 973.2
  in the bench, which the block's budget does not allow (Tile binner specification, Sizes and
  margins, Block storage).
- `signoff run --release` on run P11's build: `SIGNOFF FAIL tile_binner (not signed off): 28
  passed; failed: goals` (runs/P11/release.txt). A release counts the pending goal as failed;
  every other check passes, and all nine faults were planted and caught.
- Detailed route lost 21.5 ps of setup against global route in runs P9 and P11 (13.9 ps in run
  P8), more than the 10 ps margin of the repairs before it. The ECO stage's threshold swap closed it, but the
  margin is to be raised at the next rebuild.
- The clock tree builder's spread reaches 86.2 ps at SS before the ECO stage (runs P9 and P11).
  The ECO stage balances the leaves by a threshold swap of their drivers (69.4 ps in run P11);
  the tree itself was not changed.
- The ECO stage's full repair (buffers and an incremental route) stops with RSZ-0074 on run P8's
  routed database, also with the parasitics read again after the incremental global route starts;
  runs P8 to P11 needed only its threshold swaps.
- The four-state check simulates a run-time copy of the RTL with the drain age matrix declared
  unpacked, because Icarus 13 cannot index the outer dimension of a packed two-dimensional array with a loop
  variable.
- The Liberty models give each output one clock-to-output arc along the latest path, so the min
  clock-to-output that the read-back prints is not an earliest time (for `desc_ready` at SS it
  reads 389.0 ps against a max of 321.6 ps). Hold across the block's edge must be checked with the
  netlist and SPEF views (doc/integration.rst, Port timing).
- Four mutants survive: the pointer-window select inverted in its hold path and the pointer data
  reloaded every cycle, which change no port in a cycle that reads them, and two clock-gate
  enable terms (the front gate held open, the head-table wait in the writer's busy term), which
  change only power. The bench may not reach inside the design, so no bench test catches them.

## Closed

The specification, interface document and review tables (findings R, S and T); both Murphi
models with three buffers a bank; the RTL at full size with all twelve bench runs, coverage and
mutants in CI; the check rtl against the final netlist; scan in 16 chains with a flush
simulation; the balanced clock tree and core skew; repair at every sign-off corner; routing with
no overflow and no router, DRC or LVS violation; IR drop; power; SLVT share, grid tracks, shapes
above M7, four-state reset and entry latency; a [[fault]] entry for each own check; the hand-off
views with their read-back.

## Size

The first estimate was about 50,000 placed cells. The units came out larger: the crossbar selects
each of its 592 output bits from 16 lanes, and the block writer's buffers and their selection
dominate its area. At `QUEUE_DEPTH` 4, the bottom of its range, the first routed layout (run P7)
had 72,174 placed cells, which became the planned size of about 72,000. The third assembly
buffer of each bank (review finding S8) added 8,739 synthesized cells, and run P11 routes
82,299. The outline was fixed at RTL freeze (die 213.354 x 133.920 um, core 209.034 x
129.600 um, given to the flow as `CORE_AREA` and `DIE_AREA`), so utilization follows the cells.

The RTL was frozen at commit 5004731. Commit 25379f4 changed it for review findings S8 and S10
and for the rtl check of run P7, and commit ea339d5 for the rtl check of run P8, with no change
of function.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS
counts as signed off. It also uses OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog (`make fourstate`),
KLayout's Python module (`$PYTHON_EXE`, for the GDS checks and the layout picture), and Rumur
(Debian package `rumur`) for `make model`, which runs outside CI.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | What CI runs on every landing: `make ci` |
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage` beside the flow through a quick global placement (its own build folder, timing- and routability-driven modes off) with the floorplan and scan check, then `signoff run --early` on that database |
| `make bench`, `make mutants`, `make coverage` | The testbench, its mutants and its coverage through `signoff run --only` |
| `make latency` | The project's own entry-latency bench |
| `make fourstate` | Icarus four-state run: no control output unknown after reset |
| `make model` | The Murphi models (needs `rumur`) |
| `make platform` | The run-time copy of the ASAP7 platform without M8, M9, V7, V8 and the pad layer |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | The flow stages, in build/flow; a stage is redone when the content of its inputs changes |
| `make place-check` | Holds the placed design to the floorplan and scan targets |
| `make scan`, `idle-power`, `clock-skew`, `cell-report`, `grid-share`, `gds-layers` | The project's own checks of the final layout |
| `make signoff` | The level from this checkout to GDS, `signoff run` with every check in both modes, and the own checks; misses listed in signoff/pending leave it open |
| `make views` | Hand-off views in build/views (GDS, LEF, Liberty and SPEF at SS, TT and FF one session a corner, netlist, SDC of both modes, trimmed technology LEF), then reads each back |
| `make views-read` | Reads the views back again: LEF and Liberty with a wrapper, the netlist with the cell views, both SDCs against each, the GDS layers |

`build/` is scratch and is not committed. A full `make signoff` takes about four hours at eight threads
(run P11: 3 h 01 min to GDS, then 52 min for the sign-off command and the own checks side by side).

## Release 1.0

Release 1.0 is the layout of run P11: one `make signoff` from a clean checkout of commit 3f7cac2,
every stage from that commit (runs/README.rst, P11). It is not signed off: the rate goal at eight
entries at random positions is open. `signoff run --release` on the same build gives `SIGNOFF
FAIL tile_binner (not signed off): 28 passed; failed: goals`, since a release counts the pending
goal as failed; all nine faults were caught (runs/P11/release.txt). `make views` on that database built the GDS, the LEF abstract, Liberty and SPEF at SS, TT and
FF (one session a corner), the netlist with scan, the SDC of both modes and the trimmed
technology LEF, and read each back with no unmatched object and no error
(runs/P11/views_read.txt). The port timing of the SS model against each budget is in the
integration notes.

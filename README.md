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

The one open item of release 1.0 was the rate at eight entries a primitive at random positions
(881.7 against 990). The RTL has since changed for release 1.1, and no full build of it has run
yet, so no layout figure of the current RTL exists beyond placement, the clock tree and global
route (run P14):

- Each list bank has a six-entry spill store and six drain slots (Tile binner specification,
  Append and drain). The bench's `test=full` gives 993.4 (seeds 1, 2 and 3: 993.4, 993.4, 992.1),
  and signoff/pending is empty. The specification, the protocol model, a design review (findings
  U1 to U11) and an own directed bench (`make directed`) cover the change.
- The clock tree is balanced at the tree stage (run P12 on release 1.0's placement: 61.6, 52.5 and
  49.1 ps of core skew after routing at SS, TT and FF, against 86.2, 77.5 and 77.0), and the
  repairs keep 30 ps of setup margin (run P12: +13.4 ps at SS after detailed route, where run P11
  had -10.3).
- The ECO stage's full repair no longer stops on EST-0104, RSZ-0074 or DRT-1231 and runs to GDS
  with routing, DRC and LVS clean (run P15), but ends below its start at SS (-29.2 ps against
  -10.3), so the threshold swap stays its first step.
- The Liberty models have early and late arcs, compared with the netlist and SPEF at SS and FF
  (`make views`, on run P11's database).

The figures below are those of run P11 (release 1.0, commit 3f7cac2) unless a row names another
run or commit. Function figures of the current RTL come from a clean clone of commit 706018a.

## Targets and results


| Target | Requirement | Measured (run P11) | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | setup WNS +13.1 ps; TT +94.4 ps, FF +129.5 ps | `signoff run`, slack |
| Hold, every corner | not negative | +9.6 ps at SS, +11.3 at TT, +7.8 at FF | `signoff run`, slack |
| Control clock | 500 MHz | met, within the figures above | `signoff run`, slack |
| Scan shift | 100 MHz | setup +6,444 ps at SS; hold as in functional mode | `signoff run`, slack |
| Slew and load | within Liberty's limits | 0 pins over; worst slew 296.7 ps SS, 286.7 TT, 295.4 FF (limit 320) | `signoff run`, electrical |
| Core skew | within 80 ps | 69.4 ps at SS, 69.7 at TT, 72.1 at FF, both modes; run P12 61.6, 52.5 and 49.1 ps with no ECO swap | `make clock-skew` |
| Port skew | within 50 ps | `clk` 29.2 ps at SS | `signoff run`, clocks |
| SLVT share | at most 35% of cells | 15.9% of 82,299 placed cells | `make cell-report` |
| Idle standard-cell power | at most 15% of full load | 1.97 mW against 51.07 mW, 3.86% at TT, no clock gate toggling while idle | `make idle-power` |
| Power at TT, workload | reported | 106.2 mW over the 5,025 ns workload, of which 60.9 mW in the ten macros (estimate: the macro's only view is typical) and 19.6 mW in the clock network | `signoff run`, power |
| Static IR drop | within 3% | VDD 1.38%, VSS 1.64% | `signoff run`, ir |
| Shapes above M7 | none | none among 1,089,533 shapes | `make gds-layers` |
| Grid share of M6 and M7 tracks | at most 20% | M6 7.7%, M7 12.5% | `make grid-share` |
| Outline | fixed at RTL freeze | die 213.354 x 133.920 um (28,572.4 um2), core 209.034 x 129.600 um (27,090.8 um2, 1.61); 51.6% at the floorplan, 55.9% placed, 59.3% routed in release 1.0; 61.0% and 65.8% in run P14 | `signoff run`, placement and goals; `make place-check` |
| Placed cells | about 100,000 planned for release 1.1 | 82,299 routed in release 1.0 (taps, fill and decap left out), 79,031 synthesized; 97,903 synthesized and 93,058 placed in run P14 | `signoff run`, placement and size; `make place-check` |
| DRC, LVS, routing | clean | 0 DRC violations (26,989 markers of rules that stock blocks break too, not judged), LVS clean, 0 router violations, no antenna rule in the kit | `signoff run` |
| RTL against the final netlist | proved | 342 of 342 outputs and 16,427 of 16,433 registers proved, the other 6 in 64 random runs with no difference | `signoff run`, rtl |
| Scan | 16 chains, flushed | 14 chains of 1,050 flops and one of 1,051 on `clk`, one of 170 on `ctl_clk`, all pass | `make scan` |
| Four-state reset | no control output unknown | none in 279 cycles (on a run-time copy of the RTL, see Open items), also on commit 706018a | `make fourstate` |
| Sustained rate, workload | 990 primitives per 1,000 cycles | 1,000 | `signoff run`, bench |
| Rate at eight entries a primitive at random positions | 990 | 881.7 in release 1.0; 993.4 on commit 706018a (992.1 and 993.4 at seeds 2 and 3) | `signoff run`, goals; `tests/stall/run.sh` for the seeds |
| Rate with all banks completing pairs, aligned pairs | 990 | 998.3 and 996.7 in release 1.0; 1,000 and 997.3 on commit 706018a | `signoff run`, goals |
| Rate in grid sweeps, row and column order | 990 | 1,000 and 1,000 | `signoff run`, bench |
| Entry latency without contention | at most 9 cycles | at most 9 cycles over 15,736 entries, also on commit 706018a | `make latency` |
| Coverage | 90% of lines and branches | 99.8% and 99.5%, also on commit 706018a | `signoff run`, coverage |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90% in release 1.0; 93.3% and 90% on commit b3a9d18 with the directed bench as extra bench, 86.7% and 90% by the locked bench alone, which binds at a release | `signoff run`, mutants |

## Open items

- Release 1.1 has not been built. One `make signoff` from a clean checkout of the current RTL,
  its `signoff run --release`, a renewed runs/signoff.csv and `make views` on its database are
  the next work. Until then no routing, timing, power, DRC or LVS figure of the spill-store RTL
  exists. Run P14 placed it at 65.8% utilization with -45.7 ps of setup at SS and took it through
  the clock tree (spread 62.1 ps before repair, +16.2 ps of setup after it) and global route (no
  overflow, M2 56.6%, +18.5 ps of setup after repair against the 30 ps margin); its detailed route
  did not finish before this record. The planned size rises to about 100,000
  placed cells.
- Mutants on commit b3a9d18: 93.3% of all (28 of 30) and 90% in control with the directed bench
  counted as an extra bench, as in release 1.0. By the locked bench alone, which binds at a
  release, the score over all modules is 86.7% (at least 85): two mutants of the spill store in
  single banks (the spill decision with `is_end` inverted in bank 3, the store's bin compare with
  bit 1 stuck at 1 in bank 5) are caught only by the directed bench's stages, which now run in
  every bank. The earlier four survivors stand: the pointer-window select inverted in its hold
  path and the pointer data reloaded every cycle, which change no port in a cycle that reads them,
  and two clock-gate enable terms, the front gate held open and the head-table wait in the
  writer's busy term, which change only power.
- A spilled entry whose word has been read waits for a free write cycle while its bank appends
  into other bins, up to 295 cycles in `test=full` (design review finding U1). The wait ends at its
  bin's next completion or the END flush. Giving the store the write port first costs rate
  (971.9 to 983.0 in `test=full`), so it is not done. This is contention, outside the 9-cycle
  latency bound.
- The ECO stage's full repair path now runs to GDS (run P15, on run P11's routed database with
  the threshold swap off): EST-0104 and RSZ-0074 no longer stop it, and its detailed route no
  longer stops on DRT-1231. Routing, DRC, LVS and electrical pass in sign-off, but setup at SS ends
  at -29.2 ps against -10.3 before it, because the rerouted 85-sink select net of the crossbar's
  skid lost 27 ps; with a 30 ps repair margin it ends at -19.2 ps (run P16). The threshold swap
  stays the stage's first step; the full path is not yet a net gain on a routed database.
- The bank model's run with three buffers covers one spill entry only, and the run with the
  partner bin one model bin only, to stay within five minutes (Tile binner protocol models, Left
  out).
- The four-state check simulates a run-time copy of the RTL with the two age matrices of the list
  bank declared unpacked, because Icarus 13 cannot index the outer dimension of a packed
  two-dimensional array with a loop variable.
- The hand-off views of release 1.0 (run P11) carried one clock-to-output arc per output. The view
  script now writes early and late arcs and compares them with the netlist and SPEF
  (doc/integration.rst, Port timing), shown on run P11's database. Views of release 1.1 follow its
  build.

## Closed

The specification, interface document and review tables (findings R, S, T and U); both Murphi
models, the bank model with the spill store; the RTL at full size with all twelve bench runs,
coverage and mutants in CI, and the rate goal at eight entries a primitive in the bench; the own
directed bench of the spill store; the check rtl against the final netlist; scan in 16 chains with
a flush simulation; the clock tree balanced at the tree stage and core skew; repair at every
sign-off corner with a setup margin that covers the detailed route's loss (run P12); routing with
no overflow and no router, DRC or LVS violation; IR drop; power; SLVT share, grid tracks, shapes
above M7, four-state reset and entry latency; a [[fault]] entry for each own check; the hand-off
views with early and late arcs and their read-back. Everything after synthesis was last shown
together on release 1.0's RTL (run P11).

## Size

The first estimate was about 50,000 placed cells. The units came out larger: the crossbar selects
each of its 592 output bits from 16 lanes, and the block writer's buffers and their selection
dominate its area. At `QUEUE_DEPTH` 4, the bottom of its range, the first routed layout (run P7)
had 72,174 placed cells, which became the planned size of about 72,000. The third assembly
buffer of each bank (review finding S8) added 8,739 synthesized cells, and run P11 routes
82,299. The spill store and six drain slots of each bank take a list bank synthesized on its own
from 2,068 to 4,165 cells and the block to 97,903 synthesized cells (run P14), so the planned
size of release 1.1 is about 100,000 placed cells. The outline was fixed at RTL freeze (die 213.354 x 133.920 um, core 209.034 x
129.600 um, given to the flow as `CORE_AREA` and `DIE_AREA`), so utilization follows the cells.

The RTL was frozen at commit 5004731. Commit 25379f4 changed it for review findings S8 and S10
and for the rtl check of run P7, and commit ea339d5 for the rtl check of run P8, with no change
of function. Commit 9e290a2 adds the spill store and two drain slots to each list bank for the
rate at eight entries a primitive.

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
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage` and `make directed` beside the flow through a quick global placement (its own build folder, timing- and routability-driven modes off) with the floorplan and scan check, then `signoff run --early` on that database |
| `make bench`, `make mutants`, `make coverage` | The testbench, its mutants and its coverage through `signoff run --only` |
| `make latency` | The project's own entry-latency bench |
| `make directed` | The own directed bench of the spill store and drain protocol, with its memory-port probe (`tests/directed/run.sh --fault NAME` runs one fault patch) |
| `sh tests/stall/run.sh 1 2 3` | `test=full` at the given seeds with a probe that charges every refused intake cycle to its first cause |
| `make fourstate` | Icarus four-state run: no control output unknown after reset |
| `make model` | The Murphi models (needs `rumur`) |
| `make platform` | The run-time copy of the ASAP7 platform without M8, M9, V7, V8 and the pad layer |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | The flow stages, in build/flow; a stage is redone when the content of its inputs changes |
| `make place-check` | Holds the placed design to the floorplan and scan targets |
| `make scan`, `idle-power`, `clock-skew`, `cell-report`, `grid-share`, `gds-layers` | The project's own checks of the final layout |
| `make signoff` | The level from this checkout to GDS, `signoff run` with every check in both modes, and the own checks; misses listed in signoff/pending leave it open |
| `make views` | Hand-off views in build/views (GDS, LEF, Liberty with early and late arcs and SPEF at SS, TT and FF one session a corner, netlist, SDC of both modes, trimmed technology LEF), then reads each back and compares the Liberty models with the netlist and SPEF at SS and FF |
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

Release 1.0 stays buildable: `git checkout 3f7cac2`, then `make signoff` from that clean checkout
with an empty build folder rebuilds run P11 (about four hours at eight threads), and `make views`
its views.

## Release 1.1

Release 1.1 carries the spill store, the tree balanced at the tree stage, the 30 ps setup margin,
the ECO stage's repaired full path and the views with early and late arcs. It has not been built:
its `make signoff` from one clean checkout, `signoff run --release`, the renewed
runs/signoff.csv (`SIGNOFF_RECORD=1`) and `make views` on its database are open, and the figures
above that name release 1.0 still stand for the layout.

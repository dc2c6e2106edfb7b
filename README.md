# tile_binner

`tile_binner` is the layered tile binner of a headset GPU. It takes 128-bit primitive
descriptors on a valid/ready port, sorts each primitive into per-bin lists for two views and up
to 16 render-target layers on a 16 x 16 grid of 128-pixel bins, and writes the lists to L2
through an AXI4 write master with 256-bit data. Software controls it through an AXI4-Lite slave
at half the core clock. The block is closed flat on ASAP7 with M8 and M9 removed, at 1.0 GHz,
with ten `fakeregfile_128x64` macros.

<img src="runs/routed.png" alt="routed tile_binner, release 1.4, run P29" width="560">

**Release 1.4 is signed off.** Release 1.4 is run P29 (runs/README.rst): one `make signoff` from a
clean clone of commit 22a68a6 with an empty build folder, which built the block to GDS in 2 h 41 min
and signed it off. The clone was moved on to later commits before its sign-off; they change no
file that a flow stage reads, only tests, docs and two own scripts, which are those of the run.
The first sign-off gave

    SIGNOFF FAIL tile_binner (not signed off): 27 passed; failed: faults; not applicable: lock, frozen, antenna, rebuilt, levels, record

because the rate checks' fault patch did not call itself a deliberate test bug, and the own check
of the crossing paths failed because it counted the pin skew twice. Both were mended (commits
627bc5c and 7064783). On the same build, with the lock beside the clone, the second `make signoff`
gave

    SIGNOFF PASS tile_binner: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with all twelve own checks passing, and `signoff run signoff/tile_binner.toml --release` gave the
same verdict with 11 of 11 faults caught and the record check passing 27 of 27 figures against the
renewed runs/signoff.csv (runs/P29/signoff.txt and release.txt).

Every flow stage, and therefore the layout, is that of commit 22a68a6. Release 1.4 has release
1.3's ports, registers and list format, and differs in rate: at eight entries a primitive the
worst of the rate checks' 52 frames rises from 984.2 to 994.4 primitives per 1,000 cycles, and
the worst of `test=full` at seeds 1 to 32 from 983.0 to 994.7. The list banks grow by 13,568
cells, so release 1.0's routed size and power stay missed by more than before (Open items). The
figures in the table below are run P29's unless a row names another run or commit.

Release 1.3 (run P27, commit 0b91ec0) and release 1.2 (run P24, commit 2163d8e) stay signed off.
Release 1.3 is rebuildable from commit 9550196 and release 1.2 from commit 2163d8e (see Release
1.3 and Release 1.2).

## Changes in release 1.4 against release 1.3

- A block completes whatever the spill store holds of its bin. The completing append marks those
  entries, and the block's drain takes each from the store at the read of its word instead of the
  bank writing it first (Tile binner specification, Append and drain). Each list bank has eight
  drain slots and eight spill entries in place of six. At eight entries a primitive every bank
  receives one entry in every cycle, so each cycle that a completing append waited for its bin's
  spilled entries to be written was lost to the intake for good, and release 1.3 fell to 983.0 at
  some seeds of `test=full` and to 984.2 on some frames of its own kind (runs/README.rst, Rate over
  many draws).
- `make signoff` holds the rate at eight entries a primitive to 990 on every one of `test=full`
  at seeds 1 to 32 (`tests/rate/seeds.sh`) and on 48 frames of 3,000 descriptors and four of 30,000 with
  L2 responses 1 to 48 cycles after the data, each checked against the model
  (`tests/rate/run.sh`). The sign-off goal still reads `test=full` at seed 1.
- Shift mode leaves `scan_en` free, so that its input delays apply and the tree from `scan_en` to
  the scan enable pins of every flip-flop gets setup and hold checks at sign-off. Functional mode
  holds it at 0, as before.
- STALL_CYCLES and the read fixes of release 1.3 are in rtl/, and the block is laid out again
  from them (run P29). Both modes carry release 1.3's 20 ps of skew between the clock pins as
  uncertainty between the two clocks. The bench with the STALL_CYCLES model is patched into
  build/bench (`make bench-src`, tests/bench/stall_cycles.patch), since tb/ is kept as delivered.
- The change order's scripts, patches and configuration (eco/, eco/tile_binner_eco.toml) are kept
  as release 1.3's record, outside the build and CI, and run at commit 9550196. Its STALL_CYCLES
  stages and faults are now tests/stall_counter.

| Figure | Release 1.3 (run P27) | Release 1.4 (run P29) |
|---|---|---|
| Rate at eight entries a primitive, worst of 52 frames, of 32 seeds | 984.2, 983.0 (commit 7c34201 on release 1.3's RTL) | 994.4, 994.7 |
| Synthesized cells, flip-flops | 84,161, 18,034 | 96,462, 19,746 |
| Routed cells (taps, fill and decap left out), utilization | 85,484, 63.3% | 96,978, 69.6% |
| Cell area, wire | 14,185.4 um2, 654,280 um | 15,917.7 um2, 709,485 um |
| Setup at SS, hold at FF | +0.4 ps, +1.6 ps | +24.5 ps, +5.5 ps |
| Hold of the scan enable tree in shift mode, SS and FF | not timed | +27 ps, +18 ps |
| Skew tolerance between the clock pins, late / early | 21.6 ps (FF) / 20.4 ps (SS) | 27.5 ps (FF) / 50.3 ps (FF) |
| Core skew at SS, `clk` port skew at SS | 73.5 ps, 21.0 ps | 66.4 ps, 20.2 ps |
| Power at TT in the workload, of it clock network | 107.1 mW, not measured | 110.7 mW, 20.8 mW |
| Idle standard-cell power | 2.04 mW, 3.87% | 2.08 mW, 3.64% |

Cells, area, wire, slack, skew between ports and power come from `signoff run`, the routed cells
from `make cell-report`, core skew from `make clock-skew`, the tolerance from
scripts/crossing_paths.sh, the scan enable tree from report_checks on the sign-off's own shift-mode
timing session (runs/P29/scan_enable.txt) and idle power from `make idle-power`.

## Changes in release 1.3 against release 1.2

- The read-only register STALL_CYCLES at 0x028 counts the `clk` cycles of the current frame, from
  START until the last descriptor is accepted, in which `desc_valid` is high and `desc_ready` low.
  It saturates at 0xFFFF_FFFF, is cleared by START and by a core reset, and is read with
  PRIM_COUNT's timing (Tile binner interface, Stall counter). The change is a stall flag and a
  32-bit counter in the core control and a new word of the read multiplexer, 33 flip-flops in all.
- The change is made as an engineering change order on release 1.2's routed database by the
  scripts in eco/flow, with the RTL and bench as patches in eco/ applied to copies, so rtl/ and tb/
  stay as locked and release 1.2 still builds as before. It has its own sign-off configuration,
  eco/tile_binner_eco.toml (signoff/tile_binner_eco.toml at commit 9550196), with a [frozen]
  table.
- The chip is given 20 ps of skew between the `clk` and `ctl_clk` pins each way, in place of
  release 1.2's 5 ps, because only the paths between the two clocks move with that skew. The change
  order's constraints carry the 20 ps as uncertainty between the two clocks.
- The change order's bench adds reads of STALL_CYCLES to all twelve runs and a directed bench of
  nine stages, each of which catches its own fault patch.

| Figure | Release 1.2 (run P24) | Release 1.3 (run P27) |
|---|---|---|
| Synthesized cells, flip-flops | 84,176, 18,001 | 84,161, 18,034 |
| Routed cells (taps, fill and decap left out) | 85,380 | 85,484 |
| Utilization routed | 63.2% | 63.3% |
| Cell area | 14,163.8 um2 | 14,185.4 um2 |
| Wire | 647,264 um | 654,280 um |
| Setup at SS, hold at FF | +21.8 ps, +5.5 ps | +0.4 ps, +1.6 ps |
| Skew tolerance between the clock pins, late / early | 22.0 / 22.2 ps (FF) | 21.6 ps (FF) / 20.4 ps (SS) |
| Power at TT in the workload | 107.0 mW | 107.1 mW |
| Idle standard-cell power | 1.98 mW, 3.76% | 2.04 mW, 3.87% |

Cells, area, wire, slack and power come from `signoff run`, the routed cells from `make
cell-report`, the tolerance from scripts/crossing_paths.sh and idle power from `make idle-power`.
Release 1.2's figures in this table are P24's, which run P27 gives again.

## Changes in release 1.2 against release 1.1

- The walker puts its lanes in bank order, lane k and lane 8 + k for bank k, because the bank map
  places every bank once in a 4 x 2 window, so each bank's concentrator selects between two lanes
  instead of sixteen (Tile binner specification, Crossbar). The crossbar with its concentrators
  falls from 11,858 to 1,579 cells and 657 to 161 flip-flops in a synthesis with the hierarchy
  kept, and the time of ABC's mapping from 404 s to 180 s (run P20; 238 s in run P22 on a busier machine).
- Each list bank's spilled entry becomes ready when the read stage holds its word, instead of
  comparing every entry with every drain slot, since a bin with a spilled entry has at most one
  pending drain. The age orders keep one bit a pair, and a drain's LINK flag follows from its
  fill. The eight banks fall from 43,357 to 39,468 cells.
- Both changes leave every port trace of the twelve bench runs identical, cycle for cycle, so
  every rate, the latency, the directed bench and coverage are as in release 1.1.
- The tree stage repairs setup first and then hold with the kit's hold cells (HB1xp67 to
  HB4xp67), which the do-not-use list had kept out; global route and the ECO do the same. Each
  macro clock pin has a leaf buffer of its own aimed at the early end of its branch, and the tree
  is built without dummy loads. On run P19's placement these took the tree stage's hold buffers
  from 5,706 to 3,141.
- Release 1.1 was measured by unit, by cell class, by hold-buffer cause and by power class
  (runs/README.rst, Budget of release 1.1). Three ways to two assembly buffers a bank were run in
  the bench and all miss the bank-pair rates (894.2 to 915.8 against 990), so three buffers stay
  (runs/README.rst, Two buffers a bank).
- A clock gate for each assembly buffer was built and taken out again, because the tree stage's
  hold repair stopped converging with it (runs P20 and P21).
- `make unit-cells` and `make budget` measure cells by unit and by class and power by class.
- The ECO stage repairs pins over their Liberty slew or load limit as well as slack, leaving such
  nets out of its hold on wide nets, and each attempt of its route starts from the repaired
  database, so that a route stopped by DRT-1231 is not routed again on top of a half-routed
  database. A route that ends with violations stops the stage.

| Figure | Release 1.1 (run P17) | Release 1.2 (run P24) |
|---|---|---|
| Synthesized cells, flip-flops | 97,893, 18,793 | 84,176, 18,001 |
| Placed cells | 93,058 | 80,723 |
| Tree-stage hold buffers | 5,865 | 3,121 |
| Clock tree cells | 2,150 | 1,179 |
| Routed cells (taps, fill and decap left out) | 101,935 | 85,380 |
| Utilization at the floorplan, placed, routed | 61.0%, 65.8%, 70.1% | 55.1%, 60.0%, 63.2% |
| Cell area | 16,034.9 um2 | 14,163.8 um2 |
| Wire | 733,593 um | 647,264 um |
| Power at TT in the workload, of it clock network | 112.8 mW, 22.0 mW | 107.0 mW, 19.1 mW |
| Idle standard-cell power | 2.24 mW, 3.80% | 1.98 mW, 3.76% |

Cells and utilization come from `signoff run` and `make cell-report`, the hold buffers and clock
tree cells from `make budget`, and power from `signoff run` (power) and `make idle-power`.

## Changes in release 1.1 against release 1.0

- Each list bank has a six-entry spill store and six drain slots in place of four (Tile binner
  specification, Append and drain). An append to a word that a waiting drain of its bin has not
  read goes into the store and is written after the word is read, so the bank no longer stalls
  behind its own waiting block. The stall budget of release 1.0 had charged 258 of 398 refused
  cycles to that case (runs/README.rst, Stall budget). `test=full` rose from 881.7 to 993.4
  primitives per 1,000 cycles, and the block from 79,031 to 97,893 synthesized cells (run P17).
- The clock tree is balanced at the tree stage: early subtrees get a copy of their root driver,
  then leaf drivers change threshold flavour. Release 1.0 had met core skew only in its ECO stage.
- The timing repairs before routing keep 30 ps of setup margin instead of 10, because detailed
  route had lost 21 ps against global route in release 1.0.
- The ECO stage's full repair runs to GDS (EST-0104, RSZ-0074 and DRT-1231 no longer stop it).
  In run P17 it mended the hold misses that detailed route had left on scan-enable pins.
- The Liberty models have early and late arcs, so the min clock-to-output and the input hold are
  the block's own, and `make views` compares them with the netlist and SPEF at SS and FF.
- An own directed bench of the spill store and drain protocol runs in CI (`make directed`).

## Targets and results

| Target | Requirement | Measured (run P29, release 1.4) | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 GHz | setup WNS +24.5 ps; TT +129.6 ps, FF +184.4 ps (release 1.3: +0.4, +152.5, +187.7) | `signoff run`, slack |
| Hold, every corner | not negative | +6.2 ps at SS, +12.9 at TT, +5.5 at FF, both modes (release 1.3: +8.7, +10.8, +1.6) | `signoff run`, slack |
| Control clock | 500 MHz | met, within the figures above | `signoff run`, slack |
| Scan shift | 100 MHz | setup +6,338.6 ps at SS; hold as in functional mode; `scan_en` timed, its tree to the scan enable pins +27 ps of hold at SS and +18 ps at FF | `signoff run`, slack; runs/P29/scan_enable.txt |
| Skew between the `clk` and `ctl_clk` pins | 20 ps each way, carried as uncertainty | `ctl_clk` may arrive 27.5 ps late (FF) or 50.3 ps early (FF) | scripts/crossing_paths.sh in `make signoff` |
| Slew and load | within Liberty's limits | 0 pins over; worst slew 298.7 ps SS (`u_csr.csr_rdata[25]/SI`), 282.6 TT, 295.8 FF (limit 320) | `signoff run`, electrical |
| Core skew | within 80 ps | 66.4 ps at SS, 66.4 at TT, 66.9 at FF, both modes, with no ECO leaf swap | `make clock-skew` |
| Port skew | within 50 ps | `clk` 20.2 ps at SS | `signoff run`, clocks |
| SLVT share | at most 35% of cells | 11.4% of 96,978 placed cells | `make cell-report` |
| Idle standard-cell power | at most 15% of full load | 2.08 mW against 57.08 mW, 3.64% at TT, no clock gate toggling while idle | `make idle-power` |
| Power at TT, workload | reported | 110.7 mW over the 5,025 ns workload, 20.8 mW of it in the clock network (estimate: the macro's only view is typical) | `signoff run`, power |
| Power at TT against release 1.0 | release 1.0's 106.2 mW | 110.7 mW, missed by 4.5 mW (release 1.3: 107.1) | `signoff run`, power |
| Static IR drop | within 3% | VDD 1.38%, VSS 1.53% | `signoff run`, ir |
| Shapes above M7 | none | none among 1,239,235 shapes | `make gds-layers` |
| Grid share of M6 and M7 tracks | at most 20% | M6 7.7%, M7 12.5% | `make grid-share` |
| Outline | fixed at RTL freeze | die 213.354 x 133.920 um (28,572.4 um2), core 209.034 x 129.600 um (27,090.8 um2, 1.61); 61.0% at the floorplan, 69.6% routed | `signoff run`, placement and goals; `make place-check` |
| Placed cells | about 100,000 planned | 96,978 routed (taps, fill and decap left out), 96,462 synthesized | `signoff run`, placement and size; `make cell-report` |
| Routed cells against release 1.0 | release 1.0's 82,299 | 96,978, missed by 14,679 (17.8%) (release 1.3: 85,484) | `make cell-report` |
| DRC, LVS, routing | clean | 0 DRC violations (29,147 markers of rules that stock blocks break too, not judged), LVS clean, 0 router violations, no antenna rule in the kit | `signoff run` |
| RTL against the final netlist | proved | 342 of 342 outputs and 19,812 of 19,813 registers proved, the other one (`u_walker.stream_q[43]`) in 64 random runs of 20,000 cycles with no difference | `signoff run`, rtl |
| Scan | 16 chains, flushed | 15 chains on `clk` of 1,305 or 1,306 flops, one of 170 on `ctl_clk`, all pass | `make scan` |
| Four-state reset | no control output unknown | none in 280 and 279 cycles (on a run-time copy of the RTL, see Open items) | `make fourstate` |
| Sustained rate, workload | 990 primitives per 1,000 cycles | 1,000 | `signoff run`, bench |
| Rate at eight entries a primitive at random positions | 990 on every frame | `test=full` 999.1 at seed 1, worst 994.7 (seed 26) over seeds 1 to 32, mean 999.4, spread 5.3; own frames worst 994.4 over 52, mean 998.8, spread 5.6 | `signoff run`, goals; `tests/rate/seeds.sh` and `tests/rate/run.sh` in `make signoff` |
| Rate with all banks completing pairs, aligned pairs | 990 | 1,000 and 1,000 | `signoff run`, goals |
| Rate in grid sweeps, row and column order | 990 | 1,000 and 1,000 | `signoff run`, bench |
| Entry latency without contention | at most 9 cycles | at most 9 cycles over 15,736 entries | `make latency` |
| Coverage | 90% of lines and branches | 99.8% and 99.5% | `signoff run`, coverage |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 90% with the directed benches as extra benches; 90.0% over all and 85.0% in control by the locked bench alone, which binds at a release | `signoff run`, mutants |

## Open items

- Routed size against release 1.0's 82,299 cells: release 1.4 routes 96,978 cells besides taps,
  fill and decap (69.6% of the core), 14,679 or 17.8% above the target, against 85,484 in release
  1.3. The list banks take 13,568 more cells than in release 1.3 for the eighth drain slot and
  spill entry and the drain path's selection of marked entries, which the rate at eight entries a
  primitive needs (Tile binner specification, Block storage). Seven of each would meet 990 with 2.1
  to spare on the worst of the rate checks' 52 frames, against 4.4 with eight. The third assembly buffer of each bank stays
  for the bank-pair rates (runs/README.rst, Two buffers a bank).
- Power at TT in the workload against release 1.0's 106.2 mW: release 1.4 takes 110.7 mW, 20.8 mW
  of it in the clock network, against 107.1 mW in release 1.3. A clock gate for each assembly
  buffer, which would stop 7,056 flip-flops while their blocks wait, was built and taken out again
  because the tree stage's hold repair stopped converging with it (runs P20, P21); its cause was
  not found.
- The worst hold at FF is +5.5 ps, inside `clk` in list bank 1 (`fetch_spill_entry[62]` to
  `drain_data[62]`), and at SS +6.2 ps from `scan_in[14]`. The skew that the chip may take late is
  27.5 ps at FF, on the event pulses into IRQ_STATUS, against the 20 ps given.
- Detailed route lost hold on scan-enable pins in release 1.1 (-11.5 ps at SS against +15.0 ps at
  global route), because the input delay of `scan_en` is taken from the mean `clk` arrival, which
  the extraction moved (runs/README.rst, Budget of release 1.1). The flow times `scan_en` free at
  1 GHz and repairs it, and sign-off now times its tree in shift mode, where release 1.4 keeps 27
  ps of hold at SS and 18 ps at FF. Functional mode still holds `scan_en` at 0 by case analysis, as
  the mode defines it.
- The sign-off goal for the rate at eight entries a primitive reads `test=full` at seed 1 alone,
  since the locked bench has twelve runs, the most that `signoff run` allows. The worst over seeds
  1 to 32 is held by `tests/rate/seeds.sh` in `make signoff` and in CI.
- The counts that the flow's repair logs give for hold buffers are those of the repair's last
  pass. Run P12 logged 2,168 and inserted 4,499, run P17's ECO logged 58 and inserted 425. The
  run records count them in the databases.
- Mutants by the locked bench alone are 90.0% over all and 85.0% in control. The survivors are the
  pointer-window select inverted in its hold path and the pointer data reloaded every cycle, which
  change no port in a cycle that reads them, and two clock-gate enable terms, the front gate held
  open and the head-table wait in the writer's busy term, which change only power.
- A spilled entry whose word has been read waits for a free write cycle while its bank appends
  into other bins (design review finding U1), or until its block completes and the drain takes it
  from the store. Giving the store the write port first would cost rate, so it is not done. This
  is contention, outside the 9-cycle latency bound.
- The bank model's run with three buffers covers one spill entry only, and the run with the
  partner bin one model bin only, to stay within five minutes (Tile binner protocol models, Left
  out). The Murphi models do not include the marks of release 1.4's completion rule, which the
  directed bench's probe checks at the bank memory (design review finding X1).
- The directed bench's probe matches store and macro entries to list positions by value, which
  holds because every directed entry is unique, and a missing mark is caught at the ports only
  while the drain reads before a free write cycle would have written the entry.
- The four-state check simulates a run-time copy of the RTL with the two age matrices of the list
  bank declared unpacked, because Icarus 13 cannot index the outer dimension of a packed
  two-dimensional array with a loop variable.
- The STALL_CYCLES stage for saturation loads the counter through a bound module, so it runs in
  `make stall-counter`, in CI and in the own check of `make signoff`, but not in the sign-off's
  mutant builds, whose extra bench runs the other eight stages.
- The change order's constraints in eco/constraints still hold `scan_en` at 1 in shift mode; they
  are release 1.3's record and are not used by release 1.4.

## Closed

The specification, interface document and review tables (findings R to X); both Murphi
models and the bank model with the spill store; the RTL at full size with all twelve bench runs,
coverage and mutants in CI; every rate goal, the one at eight entries a primitive included; the
own directed bench of the spill store; the check rtl against the final netlist; scan in 16 chains
with a flush simulation; the clock tree balanced at the tree stage and core skew without an ECO
swap; repair at every sign-off corner with a setup margin that covers the detailed route's loss;
routing with no overflow and no router, DRC or LVS violation; IR drop; power; SLVT share, grid
tracks, shapes above M7, four-state reset and entry latency; a [[fault]] entry for each own check;
the hand-off views with early and late arcs and their read-back. For release 1.3: the stall
counter's specification, review findings W1 to W10 and their tests, the patched model and bench,
the change order on release 1.2's routed database with `frozen` passing, the pin skew of 20 ps
each way with the crossing paths measured, and the change order's views with the LEF equal to
release 1.2's. For release 1.4: the rate at eight entries a primitive at 990 on every one of 32
seeds and 52 frames, the completion rule's review findings X1 to X7 and the directed bench's
probe of it, the `scan_en` tree timed in shift mode, and the layout rebuilt with the stall counter
in its RTL. All of it was last shown together by run P29 (release 1.4).

## Size

The first estimate was about 50,000 placed cells. The units came out larger: the crossbar selects
each of its 592 output bits from 16 lanes, and the block writer's buffers and their selection
dominate its area. At `QUEUE_DEPTH` 4, the bottom of its range, the first routed layout (run P7)
had 72,174 placed cells, which became the planned size of about 72,000. The third assembly
buffer of each bank (review finding S8) added 8,739 synthesized cells, and run P11 routes
82,299. The spill store and six drain slots of each bank take a list bank synthesized on its own
from 2,068 to 4,165 cells and the block to 97,893 synthesized cells, so the planned size of
release 1.1 is about 100,000 placed cells. Run P17 routes 101,935. In release 1.2 the crossbar's
lanes in bank order and the smaller list bank take the flat synthesis to 84,176 cells and
utilization at the floorplan to 55.1%, with the third assembly buffer of each bank kept, and run
P24 routes 85,380 cells at 63.2%. In release 1.4 the eighth drain slot and spill entry of each
bank and the drain path's selection of marked entries take the list banks from 39,468 to 53,036
cells in a synthesis with the hierarchy kept (`make unit-cells`), the flat synthesis to 96,462
cells and utilization at the floorplan to 61.0%, and run P29 routes 96,978 cells at 69.65%. The
outline was fixed at RTL freeze (die 213.354 x 133.920 um, core 209.034 x
129.600 um, given to the flow as `CORE_AREA` and `DIE_AREA`), so utilization follows the cells.

The RTL was frozen at commit 5004731. Commit 25379f4 changed it for review findings S8 and S10
and for the rtl check of run P7, and commit ea339d5 for the rtl check of run P8, with no change
of function. Commit 9e290a2 adds the spill store and two drain slots to each list bank for the
rate at eight entries a primitive. Commits 0844d2b and f1a5f06 change the walker, crossbar and list bank
with the same behaviour at every port in every cycle. Commit d2d9f0a brings release 1.3's
STALL_CYCLES into rtl/, and commit 74b4f77 the completion rule of release 1.4 with eight drain
slots and eight spill entries a bank.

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
| `make ci` | The bench copy, then three branches side by side, each printing its own time: `signoff run --only lock,design,bench,mutants,coverage` followed by the STALL_CYCLES stages, the directed bench followed by both rate checks, and the flow through a quick global placement (its own build folder, timing- and routability-driven modes off) with the floorplan and scan check and, beside that check, `signoff run --early` on that database |
| `make bench-src` | The bench with the STALL_CYCLES model, patched into build/bench from tb/ and tests/bench/stall_cycles.patch |
| `make bench`, `make mutants`, `make coverage` | The testbench, its mutants and its coverage through `signoff run --only` |
| `make rate` | The rate at eight entries a primitive: 52 frames of the own rate bench (`tests/rate/run.sh`) and `test=full` at seeds 1 to 32 (`tests/rate/seeds.sh`), each failing below 990 |
| `make stall-counter` | The directed stages of STALL_CYCLES, saturation among them (`tests/stall_counter/run.sh --faults` runs every fault patch) |
| `make latency` | The project's own entry-latency bench |
| `make directed` | The own directed bench of the spill store and drain protocol, with its memory-port probe (`tests/directed/run.sh --fault NAME` runs one fault patch) |
| `make unit-cells` | Synthesized cells, area and flip-flops by unit from a synthesis that keeps the hierarchy |
| `make budget` | On a built layout with its idle power run: cells by unit, routed cells by class traced through every stage, and power at TT in the workload by class |
| `sh tests/stall/run.sh 1 2 3` | `test=full` at the given seeds with a probe that charges every refused intake cycle to its first cause and counts the cycles that blocks hold their buffers, by state |
| `make fourstate` | Icarus four-state run: no control output unknown after reset |
| `make model` | The Murphi models (needs `rumur`) |
| `make platform` | The run-time copy of the ASAP7 platform without M8, M9, V7, V8 and the pad layer |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | The flow stages, in build/flow; a stage is redone when the content of its inputs changes |
| `make place-check` | Holds the placed design to the floorplan and scan targets |
| `make scan`, `idle-power`, `clock-skew`, `cell-report`, `grid-share`, `gds-layers` | The project's own checks of the final layout |
| `make signoff` | The block from this checkout to GDS, then `signoff run` with every check in both modes beside the own checks; misses listed in signoff/pending leave it open |
| `make views` | Hand-off views in build/views (GDS, LEF, Liberty with early and late arcs and SPEF at SS, TT and FF one session a corner, netlist, SDC of both modes, trimmed technology LEF), then reads each back and compares the Liberty models with the netlist and SPEF at SS and FF |
| `make views-read` | Reads the views back again: LEF and Liberty with a wrapper, the netlist with the cell views, both SDCs against each, the GDS layers |
| `ODB=FILE openroad -exit -no_init scripts/pin_positions.tcl` | Lists every pin shape of a database, one sorted line a shape, to compare the pins of two layouts with diff |
| `python3 scripts/integration_tables.py RUN RECORD` | Prints the integration notes' tables of pins, model against netlist and port timing from the output of `make views` kept in runs/RUN |

`build/` is scratch and is not committed. A full `make signoff` took 3 h 43 min at eight threads
in run P29: GDS in 2 h 41 min (68 min in detailed route, 13 in the ECO stage), then the sign-off
beside the own checks in about an hour. A second `make signoff` on the built layout took 54
minutes, and `signoff run --release` 84 minutes beside it. CI passed in 610 s on the landing of
commit 7064783, against an aim of about 20 minutes. A local `.ci/run` of commit 644e41d from a
clean clone with an empty HOME, at the lowest priority beside run P29, took 965 s: the function
checks 258 s followed by the STALL_CYCLES stages 100 s, the directed bench and both rate checks
344 s, and the flow 965 s, which sets the time.

## Release 1.0

Release 1.0 is the layout of run P11: one `make signoff` from a clean checkout of commit 3f7cac2,
every stage from that commit (runs/README.rst, P11). It is not signed off: the rate goal at eight
entries at random positions is open. `signoff run --release` on the same build gives `SIGNOFF
FAIL tile_binner (not signed off): 28 passed; failed: goals`, since a release counts the pending
goal as failed; all nine faults were caught (runs/P11/release.txt). `make views` on that database built the GDS, the LEF abstract, Liberty and SPEF at SS, TT and
FF (one session a corner), the netlist with scan, the SDC of both modes and the trimmed
technology LEF, and read each back with no unmatched object and no error
(runs/P11/views_read.txt). The integration notes now give release 1.1's port timing.

Release 1.0 stays buildable: `git checkout 3f7cac2`, then `make signoff` from that clean checkout
with an empty build folder rebuilds run P11 (about four hours at eight threads), and `make views`
its views.

## Release 1.1

Release 1.1 is the layout of run P17: one `make signoff` from a clean checkout of commit 47cec23
beside the locked files, every stage from that commit (runs/README.rst, P17). It carries the spill
store, the tree balanced at the tree stage, the 30 ps setup margin, the ECO stage's repaired full
path and the views with early and late arcs. Its verdict is SIGNOFF PASS with all own checks
passing, and it renewed runs/signoff.csv. `signoff run --release` on the same build also gives
SIGNOFF PASS, with all nine faults caught (runs/P17/release.txt). `make views` on that database
built the GDS, the LEF abstract, Liberty with early and late arcs and SPEF at SS, TT and FF (one
session a corner), the netlist with scan, the SDC of both modes and the trimmed technology LEF. It
read each back with no unmatched object and no error, and the models agree with the netlist and
SPEF within 0.05 ps in all 16 port groups at SS and FF (runs/P17/views_read.txt).

Release 1.1 stays buildable: `git checkout 47cec23`, then `make signoff` from that clean checkout
with an empty build folder rebuilds run P17, and `make views` its views.

## Release 1.2

Release 1.2 is the layout of run P24: one `make signoff` from a clean clone of commit 2163d8e
beside the locked files, every stage from that commit (runs/README.rst, P24). It carries the
walker's lanes in bank order, the smaller list bank, hold repair with the kit's hold cells, a
leaf buffer for each macro clock pin, and the ECO stage's repair of slew and load. Its verdict is
SIGNOFF PASS with all own checks passing, and it renewed runs/signoff.csv. `signoff run --release`
on the same build also gives SIGNOFF PASS, with all nine faults caught (runs/P24/release.txt). `make
views` on that database built the GDS, the LEF abstract, Liberty with early and late arcs and SPEF
at SS, TT and FF (one session a corner), the netlist with scan, the SDC of both modes and the
trimmed technology LEF. It read each back with no unmatched object and no error, and the models agree with the netlist and SPEF within 0.05 ps in all 16 port groups at SS and FF (runs/P24/views_read.txt). The LEF's pins and supply straps are those of releases 1.0 and 1.1.

Release 1.2 is rebuilt from a clean clone of commit 2163d8e with an empty build folder: `make
signoff` rebuilds run P24 (about five and a half hours at eight threads), and `make views` its
views.

## Release 1.3

Release 1.3 adds STALL_CYCLES at 0x028: the `clk` cycles of the current frame, from START until
the last descriptor is accepted, in which `desc_valid` is high and `desc_ready` low (Tile binner
interface, Stall counter). It is made as an engineering change order on release 1.2's routed
database, as a late change is made to a block after hand-off (Tile binner specification, Release
1.3 change order). Release 1.3 is the change order's layout of run P27 (runs/README.rst, P27).

- **RTL and bench:** eco/rtl.patch (a stall flag and a 32-bit saturating counter in the core
  control, and the read multiplexer's new word) and eco/tb.patch (the model's counter, reads in
  every frame of every run) apply to a copy under build/eco/src (`make eco-src`). rtl/ and tb/ stay
  as locked. A fresh review of the documents found W1 to W10 (doc/design_review.rst), and the
  documents were corrected for each.
- **Function (commit 17efd7d, runs/README.rst "Release 1.3 function"; again in run P27):** the
  patched bench passes 16 of 16 with every rate as in release 1.2 (workload 1000, full 993.4 /
  993.4 / 992.1 at seeds 1 to 3, sweeps 1000 / 1000, pairs 1000 / 997.3), entry latency at most 9
  cycles, mutants 93.3% and 90.0% (86.7% and 85.0% by the locked bench alone), coverage 99.8% and
  99.5%. The nine directed stages of eco/directed each catch their fault patch, read_wait and
  read_only_write among them for findings W7 and W9. The port traces of all twelve runs equal
  release 1.2's except the read data of 0x028.
- **Layout:** `make eco-layout` synthesizes the patched RTL, copies the changed registers' cones
  into release 1.2's final database (336 gates and 33 flip-flops, 265 dead gates swept), spreads
  the new flip-flops over five clock leaves of the core control, at most eight a leaf, stitches them
  into scan chain 5, routes 689 nets among locked start cells, repairs with start cells
  held (two threshold swaps in run P27), and writes the GDS, in 39 minutes in run P27.
- **Frozen:** ports, pins, pin order, outline, placement and clock tree of release 1.2's final
  database are kept. The `except` list names the new flip-flops (`u_core.stall_seen*`,
  `u_core.stall_cycles*`, 33 new clock sinks) and the 265 gates that the change leaves without a
  load (removed cells count as placement changes), listed by eco/flow/frozen_except.py, which the
  build checks against the patch.
- **Skew between the clock pins:** the paths between `clk` and `ctl_clk` alone, measured by
  scripts/crossing_paths.sh, tolerated 22.0 ps late and 22.2 ps early on release 1.2 (FF, run P24)
  and tolerate 21.6 ps late (FF) and 20.4 ps early (SS) on release 1.3 (run P27), so the chip is
  given 20 ps each way in place of the 5 ps bound, and the change order's constraints carry it as
  uncertainty between the two clocks (doc/integration.rst, Clocks).
- **Sign-off (run P27):** SIGNOFF PASS on both configurations with every own check passing, and
  `signoff run --release` on the change order's configuration gives SIGNOFF PASS with
  all nine faults caught (runs/P27/release.txt). `make eco-views` wrote the views of the change order's layout and read
  each back with no unmatched object and no error; the models agree with the netlist and SPEF
  within 0.05 ps in all 16 port groups at SS and FF, and the LEF is byte for byte release 1.2's
  (runs/P27/views_read.txt).

The paths above are those of commit 9550196. Release 1.3 is rebuilt from a clean clone of that
commit with an empty build folder: `make signoff` rebuilds release 1.2's layout, the change order and both sign-off runs (run P27), `make
eco-views` writes release 1.3's views, and `signoff run signoff/tile_binner_eco.toml --release`
repeats the release check. Release 1.2's layout alone is built by `make layout` at that commit, as
from 2163d8e (runs P25 and P27).

## Release 1.4

Release 1.4 is the layout of run P29 (runs/README.rst, P29), described at the top of this file.
Its views were written by `make views` on P29's final database and read back with no unmatched
object and no error, and the models agree with the netlist and SPEF within 0.05 ps in all 16
port groups at SS and FF (runs/P29/views_read.txt). Its 619 pin shapes are those of releases 1.2
and 1.3 (runs/P29/pins.txt). It is rebuilt from a clean clone of this commit, beside the locked
files, with an empty build folder: `make signoff` builds the layout of commit 22a68a6 and signs it
off (about 3 h 45 min at eight threads), `make views` writes its views, and `signoff run
signoff/tile_binner.toml --release` repeats the release check.

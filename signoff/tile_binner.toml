include = "signoff/tile_binner.limits.toml"
design = "design.json"
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/flow/results/asap7/tile_binner/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tile_binner/base/6_final.odb"
gds = "build/flow/results/asap7/tile_binner/base/6_final.gds"

# the kit's views without M8, M9 and the pad layer, as flow/make_platform.tcl writes them
[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_R_220121a.gds",
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# scan chains, stitched after placement by flow/scan_stitch.tcl
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, so the scan inputs and outputs are wired only in the layout"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# both reset pins are asynchronous and enter through reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.meta"]
reason = "rst_n is asynchronous at the pin and reaches only the first stage of the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_rst_ctl.meta"]
reason = "ctl_rst_n is asynchronous at the pin and reaches only the first stage of the control reset synchronizer"

# outputs fixed by the protocol and address bits the register map does not decode
[[allow]]
what = "constant_output"
names = ["l2_awaddr[0]", "l2_awaddr[1]", "l2_awaddr[2]", "l2_awaddr[3]", "l2_awaddr[4]", "csr_bresp[0]", "csr_rresp[0]"]
reason = "every L2 write is one aligned 32-byte block, so the low five address bits are 0, and the control slave answers only OKAY or SLVERR, whose low response bit is 0"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "the registers are 32-bit words at word-aligned addresses, so the byte offset within a word is not decoded"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# directed stages for the list bank's spill store, at the ports only
[[extra_bench]]
top = "directed_tb"
files = ["build/bench/tb/binner_model.sv", "build/bench/tb/axi_monitor.sv", "build/bench/tb/axi_lite_monitor.sv", "tests/directed/directed_stimulus.sv", "tests/directed/directed_tb.sv"]
plusargs = ["+stage=starve", "+stage=merge", "+stage=store_full", "+stage=complete_wait", "+stage=flush_spill", "+stage=drain_wrap", "+stage=core_reset", "+stage=ctl_reset", "+stage=gate", "+stage=two_frames"]

# directed stages for STALL_CYCLES, at the ports only
# The saturation stage sets the counter inside the design, so it runs in tests/stall_counter/run.sh alone.
[[extra_bench]]
top = "stall_counter_tb"
files = ["build/bench/tb/binner_model.sv", "build/bench/tb/axi_monitor.sv", "build/bench/tb/axi_lite_monitor.sv", "tests/directed/directed_stimulus.sv", "tests/stall_counter/stall_counter_tb.sv"]
plusargs = ["+stage=start_edge", "+stage=last_descriptor", "+stage=core_reset", "+stage=ctl_reset", "+stage=setup_overflow", "+stage=idle_drain", "+stage=read_wait", "+stage=read_only_write"]

# stress rates at eight entries a primitive, held to the workload's bar
# test=full runs at seed 1 here, and tests/rate/seeds.sh holds the worst of seeds 1 to 32 in make signoff
[[goal]]
figure = "bench_full_primitives_per_kcycle"
min = 990

[[goal]]
figure = "bench_sweep_raster_primitives_per_kcycle"
min = 990

[[goal]]
figure = "bench_sweep_column_primitives_per_kcycle"
min = 990

[[goal]]
figure = "bench_all_bank_pairs_primitives_per_kcycle"
min = 990

[[goal]]
figure = "bench_aligned_bank_pairs_primitives_per_kcycle"
min = 990

# a bad input for each of the project's own checks, planted in a copy of the project and its build
[[fault]]
name = "scan_open_link"
build = "openroad -no_init -no_splash -exit -threads 1 tests/faults/scan_open_link.tcl"
command = "sh tests/scan/run.sh build/flow/results/asap7/tile_binner/base/6_final.odb"
says = "SCAN FAIL the chains are broken in the netlist"
release = true
needs = ["build/flow/results/asap7/tile_binner/base/6_final.odb"]

[[fault]]
name = "fourstate_queue_reset"
patch = "tests/faults/fourstate_queue_reset.patch"
command = "sh tests/fourstate/run.sh"
says = "unknown l2_awvalid"

[[fault]]
name = "skew_weak_branch"
build = "openroad -no_init -no_splash -exit -threads 1 tests/faults/skew_weak_branch.tcl"
command = "sh scripts/clock_skew.sh build/flow/results/asap7/tile_binner/base/6_final.odb build/skew"
says = "FAIL clk skew"
release = true
needs = ["build/flow/results/asap7/tile_binner/base/6_final.odb", "build/platform/asap7_m7/lib/NLDM/*"]

[[fault]]
name = "idle_gates_open"
build = "openroad -no_init -no_splash -exit -threads 1 tests/faults/idle_gates_open.tcl"
command = "sh scripts/idle_power/run.sh build/flow/results/asap7/tile_binner/base/6_final.odb"
says = "clock gates toggle while idle"
release = true
needs = ["build/flow/results/asap7/tile_binner/base/6_final.odb"]

[[fault]]
name = "slvt_swap"
build = "openroad -no_init -no_splash -exit -threads 1 tests/faults/slvt_swap.tcl"
command = "CELL_ODB=build/flow/results/asap7/tile_binner/base/6_final.odb openroad -no_init -no_splash -exit -threads 2 scripts/cell_report.tcl"
says = "FAIL SLVT share"
release = true
needs = ["build/flow/results/asap7/tile_binner/base/6_final.odb"]

[[fault]]
name = "grid_wide_m6"
build = "openroad -no_init -no_splash -exit -threads 1 tests/faults/grid_wide_m6.tcl"
command = "GRID_ODB=build/flow/results/asap7/tile_binner/base/6_final.odb openroad -no_init -no_splash -exit -threads 2 scripts/grid_share_final.tcl"
says = "the grid takes more than 20% of the M6 tracks"
release = true
needs = ["build/flow/results/asap7/tile_binner/base/6_final.odb"]

[[fault]]
name = "gds_m8_strap"
build = "$PYTHON_EXE tests/faults/gds_m8_strap.py"
command = "$PYTHON_EXE scripts/gds_layers.py build/flow/results/asap7/tile_binner/base/6_final.gds"
says = "gds layers FAIL"
release = true
needs = ["build/flow/results/asap7/tile_binner/base/6_final.gds"]

[[fault]]
name = "latency_write_stage"
patch = "tests/faults/latency_write_stage.patch"
command = "sh tests/latency/run.sh"
says = "LATENCY FAIL"

[[fault]]
name = "rate_frames_small_store"
patch = "tests/faults/rate_small_store.patch"
command = "sh tests/rate/run.sh"
says = "RATE FAIL"

[[fault]]
name = "rate_seeds_small_store"
patch = "tests/faults/rate_small_store.patch"
command = "sh tests/rate/seeds.sh"
says = "RATE SEEDS FAIL"

# the placement check of make place-check, run directly so that make does not rebuild the stages before it
[[fault]]
name = "floorplan_bank_moved"
build = "openroad -no_init -no_splash -exit -threads 1 tests/faults/floorplan_bank_moved.tcl"
command = "CHECK_ODB=build/flow/results/asap7/tile_binner/base/3_place.odb CHECK_STAGE=placed CHECK_CONFIG=flow/config.mk CHECK_SDC=constraints/func.sdc openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl"
says = "is not flush with the north edge"
release = true
needs = ["build/flow/results/asap7/tile_binner/base/3_place.odb", "build/platform/asap7_m7/lib/NLDM/*"]

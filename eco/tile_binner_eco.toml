include = "signoff/tile_binner.limits.toml"
design = "eco/design.json"
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/eco/synth/results/asap7/tile_binner/base/1_2_yosys.v"
odb = "build/eco/layout/results/asap7/tile_binner/base/6_final.odb"
gds = "build/eco/layout/results/asap7/tile_binner/base/6_final.gds"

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
model = ["build/eco/src/rtl/sim/fakeregfile_128x64.sv"]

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
sdc = ["eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/shift.sdc"]

# directed stages for the list bank's spill store, at the ports only, on the change order's copy of the bench
[[extra_bench]]
top = "directed_tb"
files = ["build/eco/src/tb/binner_model.sv", "build/eco/src/tb/axi_monitor.sv", "build/eco/src/tb/axi_lite_monitor.sv", "tests/directed/directed_stimulus.sv", "tests/directed/directed_tb.sv"]
plusargs = ["+stage=starve", "+stage=merge", "+stage=store_full", "+stage=complete_wait", "+stage=flush_spill", "+stage=drain_wrap", "+stage=core_reset", "+stage=ctl_reset", "+stage=gate", "+stage=two_frames"]

# directed stages for STALL_CYCLES, at the ports only
# The saturation stage sets the counter inside the design, so it runs in eco/directed/run.sh alone.
[[extra_bench]]
top = "stall_counter_tb"
files = ["build/eco/src/tb/binner_model.sv", "build/eco/src/tb/axi_monitor.sv", "build/eco/src/tb/axi_lite_monitor.sv", "tests/directed/directed_stimulus.sv", "eco/directed/stall_counter_tb.sv"]
plusargs = ["+stage=start_edge", "+stage=last_descriptor", "+stage=core_reset", "+stage=ctl_reset", "+stage=setup_overflow", "+stage=idle_drain", "+stage=read_wait", "+stage=read_only_write"]

# stress rates at eight entries a primitive, held to the workload's bar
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

# the change order against release 1.2's final layout
[frozen]
start = "build/flow/results/asap7/tile_binner/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_core.stall_seen*",
  "u_core.stall_cycles*",
  # removed gates, written by eco/flow/frozen_except.py from the patch report
  "_131130_", "_131128_", "_131127_", "_131126_", "_131125_", "_131124_",
  "_131123_", "_131139_", "_131137_", "_131136_", "_131135_", "_131134_",
  "_131133_", "_131132_", "_131151_", "_131149_", "_131148_", "_131147_",
  "_131144_", "_131143_", "_131142_", "_131141_", "_131161_", "_131159_",
  "_131158_", "_131157_", "_131155_", "_131154_", "_131153_", "_131173_",
  "_131171_", "_131170_", "_131169_", "_131168_", "_131167_", "_131166_",
  "_131165_", "_131164_", "_131184_", "_131182_", "_131181_", "_131180_",
  "_131179_", "_131178_", "_131177_", "_131176_", "_131175_", "_131195_",
  "_131193_", "_131192_", "_131191_", "_131190_", "_131189_", "_131188_",
  "_131187_", "_131186_", "_145075_", "_145073_", "_145072_", "_145071_",
  "_145070_", "_130898_", "_130895_", "_130891_", "_130890_", "_130889_",
  "_131215_", "_131212_", "_131211_", "_131210_", "_131209_", "_131208_",
  "_131205_", "_131204_", "_131202_", "_131201_", "_131200_", "_131198_",
  "_131197_", "_130907_", "_130905_", "_130904_", "_130903_", "_130902_",
  "_130914_", "_130912_", "_130911_", "_130910_", "_130909_", "_130921_",
  "_130919_", "_130918_", "_130917_", "_130916_", "_130941_", "_130939_",
  "_130938_", "_130937_", "_130935_", "_130933_", "_130930_", "_130927_",
  "_130952_", "_130950_", "_130949_", "_130948_", "_130947_", "_130946_",
  "_130944_", "_130943_", "_130963_", "_130960_", "_130959_", "_130958_",
  "_130957_", "_130956_", "_130955_", "_130954_", "_130973_", "_130971_",
  "_130970_", "_130969_", "_130968_", "_130967_", "_130966_", "_130965_",
  "_130987_", "_130984_", "_130983_", "_130982_", "_130981_", "_130979_",
  "_130978_", "_130977_", "_130997_", "_130995_", "_130994_", "_130993_",
  "_130992_", "_130991_", "_130990_", "_130989_", "_131010_", "_131008_",
  "_131006_", "_131005_", "_131004_", "_131003_", "_131001_", "_131000_",
  "_131229_", "_131227_", "_131226_", "_131225_", "_131224_", "_131223_",
  "_130887_", "_131222_", "_131221_", "_131146_", "_131220_", "_131219_",
  "_131218_", "_131020_", "_131018_", "_131017_", "_131016_", "_131015_",
  "_131014_", "_131013_", "_131012_", "_131030_", "_131028_", "_131027_",
  "_131026_", "_131025_", "_131024_", "_131023_", "_131022_", "_131041_",
  "_131039_", "_131038_", "_131037_", "_131035_", "_131034_", "_131033_",
  "_131032_", "_131051_", "_131049_", "_131048_", "_131047_", "_131046_",
  "_131045_", "_131044_", "_131043_", "_131062_", "_131060_", "_131059_",
  "_131058_", "_131057_", "_131056_", "_131055_", "_131054_", "_131074_",
  "_131071_", "_131070_", "_131069_", "_131068_", "_131067_", "_131066_",
  "_131065_", "_131084_", "_131082_", "_131081_", "_131080_", "_131079_",
  "_131078_", "_131077_", "_131076_", "_131096_", "_131093_", "_131092_",
  "_131091_", "_131090_", "_131089_", "_131088_", "_131087_", "_131107_",
  "_131105_", "_131104_", "_131103_", "_131102_", "_131101_", "_131100_",
  "_131099_", "_131119_", "_131117_", "place15743", "_131115_", "_131114_",
  "place15741", "_131113_", "_131112_", "_131111_", "place18677", "_131110_",
  "place18678", "_131246_", "_131244_", "_130879_", "_130878_", "_130877_",
  "_131243_", "_131242_", "_131241_", "_131240_", "_131207_", "_131238_",
  "_131237_", "_131235_", "_131234_", "_131233_", "_131232_", "_131231_",
  "place18735",
  # end of removed gates
]
reason = "the change order adds the stall flag and counter, 33 flip-flops on a clock leaf of the core control, and removes the gates of the control slave's read data cones that the new cones leave without a load"

# a bad input for each of the project's own checks on the change order's layout
[[fault]]
name = "scan_open_link"
build = "FAULT_DB=build/eco/layout/results/asap7/tile_binner/base/6_final.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/scan_open_link.tcl"
command = "SCAN_BUILD=build/eco/scan sh tests/scan/run.sh build/eco/layout/results/asap7/tile_binner/base/6_final.odb"
says = "SCAN FAIL the chains are broken in the netlist"
release = true
needs = ["build/eco/layout/results/asap7/tile_binner/base/6_final.odb"]

[[fault]]
name = "fourstate_queue_reset"
patch = "tests/faults/fourstate_queue_reset.patch"
command = "make eco-src && RTL_DIR=build/eco/src/rtl FOURSTATE_BUILD=build/eco/fourstate sh tests/fourstate/run.sh"
says = "unknown l2_awvalid"

[[fault]]
name = "skew_weak_branch"
build = "FAULT_DB=build/eco/layout/results/asap7/tile_binner/base/6_final.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/skew_weak_branch.tcl"
command = "sh scripts/clock_skew.sh build/eco/layout/results/asap7/tile_binner/base/6_final.odb build/skew"
says = "FAIL clk skew"
release = true
needs = ["build/eco/layout/results/asap7/tile_binner/base/6_final.odb", "build/platform/asap7_m7/lib/NLDM/*"]

[[fault]]
name = "idle_gates_open"
build = "FAULT_DB=build/eco/layout/results/asap7/tile_binner/base/6_final.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/idle_gates_open.tcl"
command = "POWER_BUILD=build/eco/idle_power sh scripts/idle_power/run.sh build/eco/layout/results/asap7/tile_binner/base/6_final.odb"
says = "clock gates toggle while idle"
release = true
needs = ["build/eco/layout/results/asap7/tile_binner/base/6_final.odb"]

[[fault]]
name = "slvt_swap"
build = "FAULT_DB=build/eco/layout/results/asap7/tile_binner/base/6_final.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/slvt_swap.tcl"
command = "CELL_ODB=build/eco/layout/results/asap7/tile_binner/base/6_final.odb openroad -no_init -no_splash -exit -threads 2 scripts/cell_report.tcl"
says = "FAIL SLVT share"
release = true
needs = ["build/eco/layout/results/asap7/tile_binner/base/6_final.odb"]

[[fault]]
name = "grid_wide_m6"
build = "FAULT_DB=build/eco/layout/results/asap7/tile_binner/base/6_final.odb openroad -no_init -no_splash -exit -threads 1 tests/faults/grid_wide_m6.tcl"
command = "GRID_ODB=build/eco/layout/results/asap7/tile_binner/base/6_final.odb openroad -no_init -no_splash -exit -threads 2 scripts/grid_share_final.tcl"
says = "the grid takes more than 20% of the M6 tracks"
release = true
needs = ["build/eco/layout/results/asap7/tile_binner/base/6_final.odb"]

[[fault]]
name = "gds_m8_strap"
build = "FAULT_GDS=build/eco/layout/results/asap7/tile_binner/base/6_final.gds $PYTHON_EXE tests/faults/gds_m8_strap.py"
command = "$PYTHON_EXE scripts/gds_layers.py build/eco/layout/results/asap7/tile_binner/base/6_final.gds"
says = "gds layers FAIL"
release = true
needs = ["build/eco/layout/results/asap7/tile_binner/base/6_final.gds"]

[[fault]]
name = "latency_write_stage"
patch = "tests/faults/latency_write_stage.patch"
command = "make eco-src && RTL_DIR=build/eco/src/rtl TB_DIR=build/eco/src/tb LATENCY_BUILD=build/eco/latency sh tests/latency/run.sh"
says = "LATENCY FAIL"

[[fault]]
name = "eco_cells_swept"
build = "sed -i 's/^gates swept, without a load after the change: .*/gates swept, without a load after the change: 9000/' build/eco/layout/results/asap7/tile_binner/base/patch.txt"
command = "python3 eco/flow/eco_cells.py build/eco/layout"
says = "ECO CELLS FAIL"
release = true
needs = ["build/eco/layout/results/asap7/tile_binner/base/patch.txt", "build/flow/results/asap7/tile_binner/base/1_2_yosys.v", "build/eco/synth/results/asap7/tile_binner/base/1_2_yosys.v"]

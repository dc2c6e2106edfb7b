include = "signoff/tile_binner.limits.toml"
design = "design.json"
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/flow/results/asap7/tile_binner/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tile_binner/base/6_final.odb"
gds = "build/flow/results/asap7/tile_binner/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

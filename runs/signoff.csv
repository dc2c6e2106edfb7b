name,figure,value
tile_binner,bench_all_bank_pairs_primitives_per_kcycle,816.3
tile_binner,bench_bank_pair_entries_per_kcycle,1000
tile_binner,bench_burst_entries_per_kcycle,1000
tile_binner,bench_cycles,5061
tile_binner,bench_full_primitives_per_kcycle,802.1
tile_binner,bench_max_outstanding,48
tile_binner,bench_primitives_per_kcycle,994.7
tile_binner,bench_sweep_column_primitives_per_kcycle,1000
tile_binner,bench_sweep_raster_primitives_per_kcycle,1000
tile_binner,bench_workload_steady_end_ns,3570
tile_binner,bench_workload_steady_start_ns,554
tile_binner,cell_area_um2,11273.3
tile_binner,core_area_um2,27090.8
tile_binner,die_area_um2,28572.4
tile_binner,excepted_endpoints,8
tile_binner,exceptions,12
tile_binner,hold_slack_ns,-0.009785
tile_binner,max_delays_ns,13
tile_binner,period_ns,1
tile_binner,power_mw,98.9494
tile_binner,setup_slack_ns,-0.00209
tile_binner,synth_cells,69863
tile_binner,timed_endpoints,57269
tile_binner,wire_length_um,545196

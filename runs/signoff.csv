name,figure,value
tile_binner,bench_aligned_bank_pairs_primitives_per_kcycle,1000
tile_binner,bench_all_bank_pairs_primitives_per_kcycle,1000
tile_binner,bench_bank_pair_entries_per_kcycle,1000
tile_binner,bench_burst_entries_per_kcycle,1000
tile_binner,bench_cycles,5025
tile_binner,bench_full_primitives_per_kcycle,999.1
tile_binner,bench_max_outstanding,48
tile_binner,bench_primitives_per_kcycle,1000
tile_binner,bench_sweep_column_primitives_per_kcycle,1000
tile_binner,bench_sweep_raster_primitives_per_kcycle,1000
tile_binner,bench_workload_steady_end_ns,3554
tile_binner,bench_workload_steady_start_ns,554
tile_binner,cell_area_um2,15917.7
tile_binner,core_area_um2,27090.8
tile_binner,die_area_um2,28572.4
tile_binner,excepted_endpoints,8
tile_binner,exceptions,11
tile_binner,hold_slack_ns,0.005458
tile_binner,max_delays_ns,13
tile_binner,period_ns,1
tile_binner,power_mw,110.669
tile_binner,setup_slack_ns,0.024456
tile_binner,synth_cells,96462
tile_binner,timed_endpoints,102311
tile_binner,wire_length_um,709485
tile_binner_eco,bench_aligned_bank_pairs_primitives_per_kcycle,997.3
tile_binner_eco,bench_all_bank_pairs_primitives_per_kcycle,1000
tile_binner_eco,bench_bank_pair_entries_per_kcycle,1000
tile_binner_eco,bench_burst_entries_per_kcycle,1000
tile_binner_eco,bench_cycles,5025
tile_binner_eco,bench_full_primitives_per_kcycle,993.4
tile_binner_eco,bench_max_outstanding,48
tile_binner_eco,bench_primitives_per_kcycle,1000
tile_binner_eco,bench_sweep_column_primitives_per_kcycle,1000
tile_binner_eco,bench_sweep_raster_primitives_per_kcycle,1000
tile_binner_eco,bench_workload_steady_end_ns,3554
tile_binner_eco,bench_workload_steady_start_ns,554
tile_binner_eco,cell_area_um2,14185.4
tile_binner_eco,core_area_um2,27090.8
tile_binner_eco,die_area_um2,28572.4
tile_binner_eco,excepted_endpoints,8
tile_binner_eco,exceptions,12
tile_binner_eco,hold_slack_ns,0.001599
tile_binner_eco,max_delays_ns,13
tile_binner_eco,period_ns,1
tile_binner_eco,power_mw,107.121
tile_binner_eco,setup_slack_ns,0.000394
tile_binner_eco,synth_cells,84161
tile_binner_eco,timed_endpoints,75717
tile_binner_eco,wire_length_um,654281

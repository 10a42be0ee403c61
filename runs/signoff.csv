name,figure,value
prattle_mc,bench_bi_block_cycles,148
prattle_mc,bench_filter_columns,4
prattle_mc,bench_first_row_cycles,20
prattle_mc,bench_half_load_block_cycles,148
prattle_mc,bench_steady_end_ns,8166
prattle_mc,bench_steady_start_ns,3276
prattle_mc,bench_uni_block_cycles,74
prattle_mc,bi_block_cycles_at_8_columns,74
prattle_mc,cell_area_um2,7932.19
prattle_mc,core_area_um2,32677.9
prattle_mc,die_area_um2,34292.2
prattle_mc,excepted_endpoints,2432
prattle_mc,exceptions,14
prattle_mc,hold_slack_ns,0.006132
prattle_mc,max_delays_ns,10.943
prattle_mc,period_ns,0.943
prattle_mc,power_mw,49.7492
prattle_mc,setup_slack_ns,0.01424
prattle_mc,synth_cells,47795
prattle_mc,timed_endpoints,36938
prattle_mc,uni_block_cycles_at_8_columns,37
prattle_mc,wire_length_um,414131
prattle_mc_eco,bench_bi_block_cycles,148
prattle_mc_eco,bench_filter_columns,4
prattle_mc_eco,bench_first_row_cycles,20
prattle_mc_eco,bench_half_load_block_cycles,148
prattle_mc_eco,bench_steady_end_ns,8166
prattle_mc_eco,bench_steady_start_ns,3276
prattle_mc_eco,bench_uni_block_cycles,74
prattle_mc_eco,bi_block_cycles_at_8_columns,74
prattle_mc_eco,cell_area_um2,7936.16
prattle_mc_eco,core_area_um2,32677.9
prattle_mc_eco,die_area_um2,34292.2
prattle_mc_eco,excepted_endpoints,2432
prattle_mc_eco,exceptions,14
prattle_mc_eco,hold_slack_ns,0.007592
prattle_mc_eco,max_delays_ns,10.943
prattle_mc_eco,period_ns,0.943
prattle_mc_eco,power_mw,49.75
prattle_mc_eco,setup_slack_ns,0.014239
prattle_mc_eco,synth_cells,47607
prattle_mc_eco,timed_endpoints,36938
prattle_mc_eco,uni_block_cycles_at_8_columns,37
prattle_mc_eco,wire_length_um,414469

name,figure,value
cfe_part,bench_adapt_deletions_b2b,17
cfe_part,bench_channel_blocks_per_kcycle,1000
cfe_part,bench_cycles,18581
cfe_part,bench_fill_overdraw_m0,6
cfe_part,bench_fill_overdraw_m23,29
cfe_part,bench_fill_overdraw_m7,13
cfe_part,bench_overflow_dropped_blocks,77
cfe_part,bench_read_latency_max_cycles,8
cfe_part,bench_read_latency_spread_cycles,0
cfe_part,cell_area_um2,1436.23
cfe_part,core_area_um2,3639.17
cfe_part,die_area_um2,3906.86
cfe_part,excepted_endpoints,0
cfe_part,exceptions,2
cfe_part,hold_slack_ns,0.012602
cfe_part,period_ns,0.74
cfe_part,power_mw,43.7907
cfe_part,setup_slack_ns,0.03097
cfe_part,synth_cells,7533
cfe_part,timed_endpoints,8102
cfe_part,wire_length_um,52969.1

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
cfe_part_1500,bench_adapt_deletions_b2b,17
cfe_part_1500,bench_channel_blocks_per_kcycle,1000
cfe_part_1500,bench_cycles,20285
cfe_part_1500,bench_fill_overdraw_m0,6
cfe_part_1500,bench_fill_overdraw_m23,29
cfe_part_1500,bench_fill_overdraw_m7,13
cfe_part_1500,bench_overflow_dropped_blocks,77
cfe_part_1500,bench_read_latency_max_cycles,8
cfe_part_1500,bench_read_latency_spread_cycles,0
cfe_part_1500,cell_area_um2,1446.47
cfe_part_1500,core_area_um2,3639.17
cfe_part_1500,die_area_um2,3906.86
cfe_part_1500,excepted_endpoints,0
cfe_part_1500,exceptions,2
cfe_part_1500,hold_slack_ns,0.011769
cfe_part_1500,period_ns,0.6666
cfe_part_1500,power_mw,48.4742
cfe_part_1500,setup_slack_ns,0.023721
cfe_part_1500,synth_cells,7926
cfe_part_1500,timed_endpoints,8118
cfe_part_1500,wire_length_um,50004
cfe_part_1500_eco2,bench_adapt_deletions_b2b,33
cfe_part_1500_eco2,bench_bench_eth_gap_min_chars,5
cfe_part_1500_eco2,bench_channel_blocks_per_kcycle,1000
cfe_part_1500_eco2,bench_cycles,20285
cfe_part_1500_eco2,bench_fc_bringup_dropped_max_blocks,255
cfe_part_1500_eco2,bench_fc_bringup_dropped_min_blocks,255
cfe_part_1500_eco2,bench_fill_overdraw_m0,6
cfe_part_1500_eco2,bench_fill_overdraw_m23,29
cfe_part_1500_eco2,bench_fill_overdraw_m7,13
cfe_part_1500_eco2,bench_overflow_dropped_blocks,77
cfe_part_1500_eco2,bench_read_latency_max_cycles,8
cfe_part_1500_eco2,bench_read_latency_spread_cycles,0
cfe_part_1500_eco2,cell_area_um2,1684.51
cfe_part_1500_eco2,core_area_um2,3639.17
cfe_part_1500_eco2,die_area_um2,3906.86
cfe_part_1500_eco2,excepted_endpoints,0
cfe_part_1500_eco2,exceptions,2
cfe_part_1500_eco2,hold_slack_ns,0.008466
cfe_part_1500_eco2,period_ns,0.6666
cfe_part_1500_eco2,power_mw,49.2456
cfe_part_1500_eco2,setup_slack_ns,0.025268
cfe_part_1500_eco2,synth_cells,9386
cfe_part_1500_eco2,timed_endpoints,8926
cfe_part_1500_eco2,wire_length_um,60006.8
cfe_part_1500_eco3,bench_adapt_deletions_b2b,33
cfe_part_1500_eco3,bench_bench_eth_gap_min_chars,5
cfe_part_1500_eco3,bench_channel_blocks_per_kcycle,1000
cfe_part_1500_eco3,bench_cycles,20285
cfe_part_1500_eco3,bench_fc_bringup_dropped_max_blocks,255
cfe_part_1500_eco3,bench_fc_bringup_dropped_min_blocks,255
cfe_part_1500_eco3,bench_fill_overdraw_m0,6
cfe_part_1500_eco3,bench_fill_overdraw_m23,29
cfe_part_1500_eco3,bench_fill_overdraw_m7,13
cfe_part_1500_eco3,bench_overflow_dropped_blocks,77
cfe_part_1500_eco3,bench_read_latency_max_cycles,8
cfe_part_1500_eco3,bench_read_latency_spread_cycles,0
cfe_part_1500_eco3,cell_area_um2,1720.03
cfe_part_1500_eco3,core_area_um2,3639.17
cfe_part_1500_eco3,die_area_um2,3906.86
cfe_part_1500_eco3,excepted_endpoints,0
cfe_part_1500_eco3,exceptions,2
cfe_part_1500_eco3,hold_slack_ns,0.00767
cfe_part_1500_eco3,period_ns,0.6666
cfe_part_1500_eco3,power_mw,49.2999
cfe_part_1500_eco3,setup_slack_ns,0.025512
cfe_part_1500_eco3,synth_cells,9386
cfe_part_1500_eco3,timed_endpoints,8968
cfe_part_1500_eco3,wire_length_um,60468.8
cfe_part_1500_eco4,bench_adapt_deletions_b2b,33
cfe_part_1500_eco4,bench_bench_eth_gap_min_chars,5
cfe_part_1500_eco4,bench_channel_blocks_per_kcycle,1000
cfe_part_1500_eco4,bench_cycles,20285
cfe_part_1500_eco4,bench_fc_bringup_dropped_max_blocks,255
cfe_part_1500_eco4,bench_fc_bringup_dropped_min_blocks,255
cfe_part_1500_eco4,bench_fill_overdraw_m0,6
cfe_part_1500_eco4,bench_fill_overdraw_m23,29
cfe_part_1500_eco4,bench_fill_overdraw_m7,13
cfe_part_1500_eco4,bench_overflow_dropped_blocks,77
cfe_part_1500_eco4,bench_read_latency_max_cycles,8
cfe_part_1500_eco4,bench_read_latency_spread_cycles,0
cfe_part_1500_eco4,cell_area_um2,1720.03
cfe_part_1500_eco4,core_area_um2,3639.17
cfe_part_1500_eco4,die_area_um2,3906.86
cfe_part_1500_eco4,excepted_endpoints,0
cfe_part_1500_eco4,exceptions,2
cfe_part_1500_eco4,hold_slack_ns,0.007663
cfe_part_1500_eco4,period_ns,0.6666
cfe_part_1500_eco4,power_mw,49.301
cfe_part_1500_eco4,setup_slack_ns,0.01198
cfe_part_1500_eco4,synth_cells,9686
cfe_part_1500_eco4,timed_endpoints,8968
cfe_part_1500_eco4,wire_length_um,60590.9
cfe_part_eco1,bench_adapt_deletions_b2b,17
cfe_part_eco1,bench_channel_blocks_per_kcycle,1000
cfe_part_eco1,bench_cycles,18581
cfe_part_eco1,bench_fill_overdraw_m0,6
cfe_part_eco1,bench_fill_overdraw_m23,29
cfe_part_eco1,bench_fill_overdraw_m7,13
cfe_part_eco1,bench_overflow_dropped_blocks,77
cfe_part_eco1,bench_read_latency_max_cycles,8
cfe_part_eco1,bench_read_latency_spread_cycles,0
cfe_part_eco1,cell_area_um2,1446.5
cfe_part_eco1,core_area_um2,3639.17
cfe_part_eco1,die_area_um2,3906.86
cfe_part_eco1,excepted_endpoints,0
cfe_part_eco1,exceptions,2
cfe_part_eco1,hold_slack_ns,0.009548
cfe_part_eco1,period_ns,0.74
cfe_part_eco1,power_mw,43.8127
cfe_part_eco1,setup_slack_ns,0.031213
cfe_part_eco1,synth_cells,7641
cfe_part_eco1,timed_endpoints,8118
cfe_part_eco1,wire_length_um,53843.8
cfe_part_eco2,bench_adapt_deletions_b2b,33
cfe_part_eco2,bench_bench_eth_gap_min_chars,5
cfe_part_eco2,bench_channel_blocks_per_kcycle,1000
cfe_part_eco2,bench_cycles,18581
cfe_part_eco2,bench_fc_bringup_dropped_max_blocks,265
cfe_part_eco2,bench_fc_bringup_dropped_min_blocks,265
cfe_part_eco2,bench_fill_overdraw_m0,6
cfe_part_eco2,bench_fill_overdraw_m23,29
cfe_part_eco2,bench_fill_overdraw_m7,13
cfe_part_eco2,bench_overflow_dropped_blocks,77
cfe_part_eco2,bench_read_latency_max_cycles,8
cfe_part_eco2,bench_read_latency_spread_cycles,0
cfe_part_eco2,cell_area_um2,1675.15
cfe_part_eco2,core_area_um2,3639.17
cfe_part_eco2,die_area_um2,3906.86
cfe_part_eco2,excepted_endpoints,0
cfe_part_eco2,exceptions,2
cfe_part_eco2,hold_slack_ns,0.007827
cfe_part_eco2,period_ns,0.74
cfe_part_eco2,power_mw,44.5058
cfe_part_eco2,setup_slack_ns,0.03799
cfe_part_eco2,synth_cells,9504
cfe_part_eco2,timed_endpoints,8926
cfe_part_eco2,wire_length_um,58917
cfe_part_eco3,bench_adapt_deletions_b2b,33
cfe_part_eco3,bench_bench_eth_gap_min_chars,5
cfe_part_eco3,bench_channel_blocks_per_kcycle,1000
cfe_part_eco3,bench_cycles,18581
cfe_part_eco3,bench_fc_bringup_dropped_max_blocks,265
cfe_part_eco3,bench_fc_bringup_dropped_min_blocks,265
cfe_part_eco3,bench_fill_overdraw_m0,6
cfe_part_eco3,bench_fill_overdraw_m23,29
cfe_part_eco3,bench_fill_overdraw_m7,13
cfe_part_eco3,bench_overflow_dropped_blocks,77
cfe_part_eco3,bench_read_latency_max_cycles,8
cfe_part_eco3,bench_read_latency_spread_cycles,0
cfe_part_eco3,cell_area_um2,1710.67
cfe_part_eco3,core_area_um2,3639.17
cfe_part_eco3,die_area_um2,3906.86
cfe_part_eco3,excepted_endpoints,0
cfe_part_eco3,exceptions,2
cfe_part_eco3,hold_slack_ns,0.008225
cfe_part_eco3,period_ns,0.74
cfe_part_eco3,power_mw,44.5586
cfe_part_eco3,setup_slack_ns,0.038288
cfe_part_eco3,synth_cells,9504
cfe_part_eco3,timed_endpoints,8968
cfe_part_eco3,wire_length_um,59513.3
cfe_part_eco4,bench_adapt_deletions_b2b,33
cfe_part_eco4,bench_bench_eth_gap_min_chars,5
cfe_part_eco4,bench_channel_blocks_per_kcycle,1000
cfe_part_eco4,bench_cycles,18581
cfe_part_eco4,bench_fc_bringup_dropped_max_blocks,265
cfe_part_eco4,bench_fc_bringup_dropped_min_blocks,265
cfe_part_eco4,bench_fill_overdraw_m0,6
cfe_part_eco4,bench_fill_overdraw_m23,29
cfe_part_eco4,bench_fill_overdraw_m7,13
cfe_part_eco4,bench_overflow_dropped_blocks,77
cfe_part_eco4,bench_read_latency_max_cycles,8
cfe_part_eco4,bench_read_latency_spread_cycles,0
cfe_part_eco4,cell_area_um2,1710.67
cfe_part_eco4,core_area_um2,3639.17
cfe_part_eco4,die_area_um2,3906.86
cfe_part_eco4,excepted_endpoints,0
cfe_part_eco4,exceptions,2
cfe_part_eco4,hold_slack_ns,0.008223
cfe_part_eco4,period_ns,0.74
cfe_part_eco4,power_mw,44.5592
cfe_part_eco4,setup_slack_ns,0.038288
cfe_part_eco4,synth_cells,9628
cfe_part_eco4,timed_endpoints,8968
cfe_part_eco4,wire_length_um,59576.8
cfe_top,bench_adapt_deletions_b2b,17
cfe_top,bench_channel_blocks_per_kcycle,1000
cfe_top,bench_cycles,18581
cfe_top,bench_fill_overdraw_m0,6
cfe_top,bench_fill_overdraw_m23,29
cfe_top,bench_fill_overdraw_m7,13
cfe_top,bench_overflow_dropped_blocks,77
cfe_top,bench_read_latency_max_cycles,8
cfe_top,bench_read_latency_spread_cycles,0
cfe_top,cell_area_um2,3928.97
cfe_top,core_area_um2,83329.9
cfe_top,die_area_um2,83329.9
cfe_top,excepted_endpoints,1816
cfe_top,exceptions,27
cfe_top,hold_slack_ns,0.003321
cfe_top,max_delays_ns,5.74
cfe_top,period_ns,0.74
cfe_top,power_mw,372.308
cfe_top,setup_slack_ns,0.077613
cfe_top,synth_cells,17359
cfe_top,timed_endpoints,28902
cfe_top,wire_length_um,342255
cfe_top_1500,bench_adapt_deletions_b2b,17
cfe_top_1500,bench_channel_blocks_per_kcycle,1000
cfe_top_1500,bench_cycles,20285
cfe_top_1500,bench_fill_overdraw_m0,6
cfe_top_1500,bench_fill_overdraw_m23,29
cfe_top_1500,bench_fill_overdraw_m7,13
cfe_top_1500,bench_overflow_dropped_blocks,77
cfe_top_1500,bench_read_latency_max_cycles,8
cfe_top_1500,bench_read_latency_spread_cycles,0
cfe_top_1500,cell_area_um2,3931.8
cfe_top_1500,core_area_um2,83329.9
cfe_top_1500,die_area_um2,83329.9
cfe_top_1500,excepted_endpoints,1816
cfe_top_1500,exceptions,27
cfe_top_1500,hold_slack_ns,0.004797
cfe_top_1500,max_delays_ns,5.6666
cfe_top_1500,period_ns,0.6666
cfe_top_1500,power_mw,412.571
cfe_top_1500,setup_slack_ns,0.015249
cfe_top_1500,synth_cells,17363
cfe_top_1500,timed_endpoints,28902
cfe_top_1500,wire_length_um,344680
cfe_top_1500_eco2,bench_adapt_deletions_b2b,33
cfe_top_1500_eco2,bench_bench_eth_gap_min_chars,5
cfe_top_1500_eco2,bench_channel_blocks_per_kcycle,1000
cfe_top_1500_eco2,bench_cycles,20285
cfe_top_1500_eco2,bench_fc_bringup_dropped_max_blocks,255
cfe_top_1500_eco2,bench_fc_bringup_dropped_min_blocks,255
cfe_top_1500_eco2,bench_fill_overdraw_m0,6
cfe_top_1500_eco2,bench_fill_overdraw_m23,29
cfe_top_1500_eco2,bench_fill_overdraw_m7,13
cfe_top_1500_eco2,bench_overflow_dropped_blocks,77
cfe_top_1500_eco2,bench_read_latency_max_cycles,8
cfe_top_1500_eco2,bench_read_latency_spread_cycles,0
cfe_top_1500_eco2,cell_area_um2,3931.8
cfe_top_1500_eco2,core_area_um2,83329.9
cfe_top_1500_eco2,die_area_um2,83329.9
cfe_top_1500_eco2,excepted_endpoints,1816
cfe_top_1500_eco2,exceptions,27
cfe_top_1500_eco2,hold_slack_ns,0.004797
cfe_top_1500_eco2,max_delays_ns,5.6666
cfe_top_1500_eco2,period_ns,0.6666
cfe_top_1500_eco2,power_mw,418.778
cfe_top_1500_eco2,setup_slack_ns,0.022589
cfe_top_1500_eco2,synth_cells,17363
cfe_top_1500_eco2,timed_endpoints,28902
cfe_top_1500_eco2,wire_length_um,344680
cfe_top_1500_eco3,bench_adapt_deletions_b2b,33
cfe_top_1500_eco3,bench_bench_eth_gap_min_chars,5
cfe_top_1500_eco3,bench_channel_blocks_per_kcycle,1000
cfe_top_1500_eco3,bench_cycles,20285
cfe_top_1500_eco3,bench_fc_bringup_dropped_max_blocks,255
cfe_top_1500_eco3,bench_fc_bringup_dropped_min_blocks,255
cfe_top_1500_eco3,bench_fill_overdraw_m0,6
cfe_top_1500_eco3,bench_fill_overdraw_m23,29
cfe_top_1500_eco3,bench_fill_overdraw_m7,13
cfe_top_1500_eco3,bench_overflow_dropped_blocks,77
cfe_top_1500_eco3,bench_read_latency_max_cycles,8
cfe_top_1500_eco3,bench_read_latency_spread_cycles,0
cfe_top_1500_eco3,cell_area_um2,4067.11
cfe_top_1500_eco3,core_area_um2,83329.9
cfe_top_1500_eco3,die_area_um2,83329.9
cfe_top_1500_eco3,excepted_endpoints,1816
cfe_top_1500_eco3,exceptions,27
cfe_top_1500_eco3,hold_slack_ns,0.004
cfe_top_1500_eco3,max_delays_ns,5.6666
cfe_top_1500_eco3,period_ns,0.6666
cfe_top_1500_eco3,power_mw,419.444
cfe_top_1500_eco3,setup_slack_ns,0.025668
cfe_top_1500_eco3,synth_cells,17363
cfe_top_1500_eco3,timed_endpoints,29062
cfe_top_1500_eco3,wire_length_um,346632
cfe_top_1500_eco5,bench_adapt_deletions_b2b,33
cfe_top_1500_eco5,bench_bench_eth_gap_min_chars,5
cfe_top_1500_eco5,bench_channel_blocks_per_kcycle,1000
cfe_top_1500_eco5,bench_cycles,20285
cfe_top_1500_eco5,bench_fc_bringup_dropped_max_blocks,255
cfe_top_1500_eco5,bench_fc_bringup_dropped_min_blocks,255
cfe_top_1500_eco5,bench_fill_overdraw_m0,6
cfe_top_1500_eco5,bench_fill_overdraw_m23,29
cfe_top_1500_eco5,bench_fill_overdraw_m7,13
cfe_top_1500_eco5,bench_overflow_dropped_blocks,77
cfe_top_1500_eco5,bench_read_latency_max_cycles,8
cfe_top_1500_eco5,bench_read_latency_spread_cycles,0
cfe_top_1500_eco5,cell_area_um2,4067.11
cfe_top_1500_eco5,core_area_um2,83329.9
cfe_top_1500_eco5,die_area_um2,83329.9
cfe_top_1500_eco5,excepted_endpoints,1816
cfe_top_1500_eco5,exceptions,27
cfe_top_1500_eco5,hold_slack_ns,0.004
cfe_top_1500_eco5,max_delays_ns,5.6666
cfe_top_1500_eco5,period_ns,0.6666
cfe_top_1500_eco5,power_mw,419.452
cfe_top_1500_eco5,setup_slack_ns,0.025698
cfe_top_1500_eco5,synth_cells,17344
cfe_top_1500_eco5,timed_endpoints,29064
cfe_top_1500_eco5,wire_length_um,346686
cfe_top_eco1,bench_adapt_deletions_b2b,17
cfe_top_eco1,bench_channel_blocks_per_kcycle,1000
cfe_top_eco1,bench_cycles,18581
cfe_top_eco1,bench_fill_overdraw_m0,6
cfe_top_eco1,bench_fill_overdraw_m23,29
cfe_top_eco1,bench_fill_overdraw_m7,13
cfe_top_eco1,bench_overflow_dropped_blocks,77
cfe_top_eco1,bench_read_latency_max_cycles,8
cfe_top_eco1,bench_read_latency_spread_cycles,0
cfe_top_eco1,cell_area_um2,3928.97
cfe_top_eco1,core_area_um2,83329.9
cfe_top_eco1,die_area_um2,83329.9
cfe_top_eco1,excepted_endpoints,1816
cfe_top_eco1,exceptions,27
cfe_top_eco1,hold_slack_ns,0.003321
cfe_top_eco1,max_delays_ns,5.74
cfe_top_eco1,period_ns,0.74
cfe_top_eco1,power_mw,372.467
cfe_top_eco1,setup_slack_ns,0.077613
cfe_top_eco1,synth_cells,17359
cfe_top_eco1,timed_endpoints,28902
cfe_top_eco1,wire_length_um,342255
cfe_top_eco2,bench_adapt_deletions_b2b,33
cfe_top_eco2,bench_bench_eth_gap_min_chars,5
cfe_top_eco2,bench_channel_blocks_per_kcycle,1000
cfe_top_eco2,bench_cycles,18581
cfe_top_eco2,bench_fc_bringup_dropped_max_blocks,265
cfe_top_eco2,bench_fc_bringup_dropped_min_blocks,265
cfe_top_eco2,bench_fill_overdraw_m0,6
cfe_top_eco2,bench_fill_overdraw_m23,29
cfe_top_eco2,bench_fill_overdraw_m7,13
cfe_top_eco2,bench_overflow_dropped_blocks,77
cfe_top_eco2,bench_read_latency_max_cycles,8
cfe_top_eco2,bench_read_latency_spread_cycles,0
cfe_top_eco2,cell_area_um2,3928.97
cfe_top_eco2,core_area_um2,83329.9
cfe_top_eco2,die_area_um2,83329.9
cfe_top_eco2,excepted_endpoints,1816
cfe_top_eco2,exceptions,27
cfe_top_eco2,hold_slack_ns,0.003321
cfe_top_eco2,max_delays_ns,5.74
cfe_top_eco2,period_ns,0.74
cfe_top_eco2,power_mw,378.058
cfe_top_eco2,setup_slack_ns,0.075903
cfe_top_eco2,synth_cells,17359
cfe_top_eco2,timed_endpoints,28902
cfe_top_eco2,wire_length_um,342255
cfe_top_eco3,bench_adapt_deletions_b2b,33
cfe_top_eco3,bench_bench_eth_gap_min_chars,5
cfe_top_eco3,bench_channel_blocks_per_kcycle,1000
cfe_top_eco3,bench_cycles,18581
cfe_top_eco3,bench_fc_bringup_dropped_max_blocks,265
cfe_top_eco3,bench_fc_bringup_dropped_min_blocks,265
cfe_top_eco3,bench_fill_overdraw_m0,6
cfe_top_eco3,bench_fill_overdraw_m23,29
cfe_top_eco3,bench_fill_overdraw_m7,13
cfe_top_eco3,bench_overflow_dropped_blocks,77
cfe_top_eco3,bench_read_latency_max_cycles,8
cfe_top_eco3,bench_read_latency_spread_cycles,0
cfe_top_eco3,cell_area_um2,4064.28
cfe_top_eco3,core_area_um2,83329.9
cfe_top_eco3,die_area_um2,83329.9
cfe_top_eco3,excepted_endpoints,1816
cfe_top_eco3,exceptions,27
cfe_top_eco3,hold_slack_ns,0.003937
cfe_top_eco3,max_delays_ns,5.74
cfe_top_eco3,period_ns,0.74
cfe_top_eco3,power_mw,378.688
cfe_top_eco3,setup_slack_ns,0.077622
cfe_top_eco3,synth_cells,17359
cfe_top_eco3,timed_endpoints,29062
cfe_top_eco3,wire_length_um,344216
cfe_top_eco5,bench_adapt_deletions_b2b,33
cfe_top_eco5,bench_bench_eth_gap_min_chars,5
cfe_top_eco5,bench_channel_blocks_per_kcycle,1000
cfe_top_eco5,bench_cycles,18581
cfe_top_eco5,bench_fc_bringup_dropped_max_blocks,265
cfe_top_eco5,bench_fc_bringup_dropped_min_blocks,265
cfe_top_eco5,bench_fill_overdraw_m0,6
cfe_top_eco5,bench_fill_overdraw_m23,29
cfe_top_eco5,bench_fill_overdraw_m7,13
cfe_top_eco5,bench_overflow_dropped_blocks,77
cfe_top_eco5,bench_read_latency_max_cycles,8
cfe_top_eco5,bench_read_latency_spread_cycles,0
cfe_top_eco5,cell_area_um2,4064.28
cfe_top_eco5,core_area_um2,83329.9
cfe_top_eco5,die_area_um2,83329.9
cfe_top_eco5,excepted_endpoints,1816
cfe_top_eco5,exceptions,27
cfe_top_eco5,hold_slack_ns,0.003937
cfe_top_eco5,max_delays_ns,5.74
cfe_top_eco5,period_ns,0.74
cfe_top_eco5,power_mw,378.694
cfe_top_eco5,setup_slack_ns,0.077622
cfe_top_eco5,synth_cells,17365
cfe_top_eco5,timed_endpoints,29064
cfe_top_eco5,wire_length_um,344272

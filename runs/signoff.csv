name,figure,value
motion_stats,bench_column_groups,6
motion_stats,bench_cycles_per_block,384
motion_stats,cell_area_um2,4557.52
motion_stats,core_area_um2,99769.5
motion_stats,cycles_per_column_group,64
motion_stats,die_area_um2,101151
motion_stats,excepted_endpoints,304
motion_stats,exceptions,20
motion_stats,hold_slack_ns,0.000287
motion_stats,max_delays_ns,8.3889
motion_stats,period_ns,0.8889
motion_stats,power_mw,278.81
motion_stats,setup_slack_ns,0.012314
motion_stats,synth_cells,30941
motion_stats,timed_endpoints,20389
motion_stats,wire_length_um,372296
sad_partition,bench_column_groups,6
sad_partition,bench_cycles_per_block,384
sad_partition,cell_area_um2,4333.47
sad_partition,core_area_um2,9669.57
sad_partition,die_area_um2,10090
sad_partition,excepted_endpoints,0
sad_partition,exceptions,4
sad_partition,hold_slack_ns,0.009632
sad_partition,period_ns,0.8889
sad_partition,power_mw,50.473
sad_partition,setup_slack_ns,0.031669
sad_partition,synth_cells,30994
sad_partition,timed_endpoints,14670
sad_partition,wire_length_um,147088

name,figure,value
channel,bench_adjacent_rejection_db,63.155
channel,bench_cancellation_db,23.136
channel,bench_sample_cycles,90
channel,cell_area_um2,21239.5
channel,core_area_um2,28911
channel,die_area_um2,29298.5
channel,excepted_endpoints,8
channel,exceptions,4
channel,hold_slack_ns,0.009882
channel,period_ns,0.6896
channel,power_mw,79.9473
channel,setup_slack_ns,0.007786
channel,synth_cells,78045
channel,timed_endpoints,128426
channel,wire_length_um,530887
lacework,bench_adjacent_rejection_db,63.155
lacework,bench_cancellation_db,23.136
lacework,bench_sample_cycles,90
lacework,cell_area_um2,7052.2
lacework,core_area_um2,158608
lacework,die_area_um2,159522
lacework,excepted_endpoints,460
lacework,exceptions,16
lacework,hold_slack_ns,0.011379
lacework,max_delays_ns,13.1896
lacework,period_ns,0.6896
lacework,power_mw,339.31
lacework,setup_slack_ns,0.011178
lacework,synth_cells,32155
lacework,timed_endpoints,23852
lacework,wire_length_um,350209

name,figure,value
bwca,bench_idle_from_ns,243
bwca,bench_idle_to_ns,4243
bwca,bench_rb_cycles,10752
bwca,bench_workload_from_ns,17197
bwca,bench_workload_to_ns,55161
bwca,cell_area_um2,8284.12
bwca,core_area_um2,75398
bwca,die_area_um2,76621.7
bwca,excepted_endpoints,3464
bwca,exceptions,16
bwca,hold_slack_ns,0.004612
bwca,max_delays_ns,1.176
bwca,period_ns,1.176
bwca,power_mw,156.489
bwca,setup_slack_ns,0.008681
bwca,synth_cells,44239
bwca,timed_endpoints,40170
bwca,wire_length_um,538603
bwca_eco,bench_idle_from_ns,243
bwca_eco,bench_idle_to_ns,4243
bwca_eco,bench_rb_cycles,10752
bwca_eco,bench_workload_from_ns,17197
bwca_eco,bench_workload_to_ns,55161
bwca_eco,cell_area_um2,8615.41
bwca_eco,core_area_um2,75398
bwca_eco,die_area_um2,76621.7
bwca_eco,excepted_endpoints,3464
bwca_eco,exceptions,16
bwca_eco,hold_slack_ns,0.003776
bwca_eco,max_delays_ns,1.176
bwca_eco,period_ns,1.176
bwca_eco,power_mw,157.328
bwca_eco,setup_slack_ns,0.008172
bwca_eco,synth_cells,44239
bwca_eco,timed_endpoints,40170
bwca_eco,wire_length_um,540872
bwca_lane,bench_idle_from_ns,243
bwca_lane,bench_idle_to_ns,4243
bwca_lane,bench_rb_cycles,10752
bwca_lane,bench_workload_from_ns,17197
bwca_lane,bench_workload_to_ns,55161
bwca_lane,cell_area_um2,2219.29
bwca_lane,core_area_um2,10464
bwca_lane,die_area_um2,10966.4
bwca_lane,excepted_endpoints,0
bwca_lane,exceptions,4
bwca_lane,hold_slack_ns,0.009591
bwca_lane,period_ns,1.176
bwca_lane,power_mw,32.9328
bwca_lane,setup_slack_ns,0.01113
bwca_lane,synth_cells,14879
bwca_lane,timed_endpoints,7056
bwca_lane,wire_length_um,163189
bwca_lane_eco,bench_idle_from_ns,243
bwca_lane_eco,bench_idle_to_ns,4243
bwca_lane_eco,bench_rb_cycles,10752
bwca_lane_eco,bench_workload_from_ns,17197
bwca_lane_eco,bench_workload_to_ns,55161
bwca_lane_eco,cell_area_um2,2197.59
bwca_lane_eco,core_area_um2,9737.34
bwca_lane_eco,die_area_um2,10230.4
bwca_lane_eco,excepted_endpoints,0
bwca_lane_eco,exceptions,4
bwca_lane_eco,hold_slack_ns,0.006637
bwca_lane_eco,period_ns,1.176
bwca_lane_eco,power_mw,32.9642
bwca_lane_eco,setup_slack_ns,0.032025
bwca_lane_eco,synth_cells,14392
bwca_lane_eco,timed_endpoints,6720
bwca_lane_eco,wire_length_um,157028

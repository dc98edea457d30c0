name,figure,value
neap_trsv,bench_cycles,19183
neap_trsv,bench_solve_rate_pct,91.04
neap_trsv,bench_workload_end_ns,18437
neap_trsv,bench_workload_start_ns,197
neap_trsv,cell_area_um2,9342.94
neap_trsv,core_area_um2,147975
neap_trsv,die_area_um2,147975
neap_trsv,excepted_endpoints,648
neap_trsv,exceptions,11
neap_trsv,hold_slack_ns,0.005213
neap_trsv,max_delays_ns,13.4
neap_trsv,period_ns,0.9
neap_trsv,power_mw,515.138
neap_trsv,setup_slack_ns,0.020898
neap_trsv,synth_cells,30663
neap_trsv,timed_endpoints,49161
neap_trsv,wire_length_um,1.39282e+06
neap_trsv_b0,bench_cycles,19183
neap_trsv_b0,bench_solve_rate_pct,91.04
neap_trsv_b0,bench_workload_end_ns,18437
neap_trsv_b0,bench_workload_start_ns,197
neap_trsv_b0,cell_area_um2,9394.46
neap_trsv_b0,core_area_um2,147975
neap_trsv_b0,die_area_um2,147975
neap_trsv_b0,excepted_endpoints,648
neap_trsv_b0,exceptions,11
neap_trsv_b0,hold_slack_ns,0.000734
neap_trsv_b0,max_delays_ns,13.4
neap_trsv_b0,period_ns,0.9
neap_trsv_b0,power_mw,515.265
neap_trsv_b0,setup_slack_ns,0.016111
neap_trsv_b0,synth_cells,30663
neap_trsv_b0,timed_endpoints,49161
neap_trsv_b0,wire_length_um,1.39341e+06
trsv_lane,bench_cycles,19183
trsv_lane,bench_solve_rate_pct,91.04
trsv_lane,bench_workload_end_ns,18437
trsv_lane,bench_workload_start_ns,197
trsv_lane,cell_area_um2,10127.3
trsv_lane,core_area_um2,24275
trsv_lane,die_area_um2,24275
trsv_lane,excepted_endpoints,0
trsv_lane,exceptions,2
trsv_lane,hold_slack_ns,0.007882
trsv_lane,period_ns,0.9
trsv_lane,power_mw,97.877
trsv_lane,setup_slack_ns,0.039406
trsv_lane,synth_cells,51638
trsv_lane,timed_endpoints,56710
trsv_lane,wire_length_um,422632
trsv_lane_b0,bench_cycles,19183
trsv_lane_b0,bench_solve_rate_pct,91.04
trsv_lane_b0,bench_workload_end_ns,18437
trsv_lane_b0,bench_workload_start_ns,197
trsv_lane_b0,cell_area_um2,10138.1
trsv_lane_b0,core_area_um2,24275
trsv_lane_b0,die_area_um2,24275
trsv_lane_b0,excepted_endpoints,0
trsv_lane_b0,exceptions,2
trsv_lane_b0,hold_slack_ns,0.002803
trsv_lane_b0,period_ns,0.9
trsv_lane_b0,power_mw,97.8945
trsv_lane_b0,setup_slack_ns,0.039404
trsv_lane_b0,synth_cells,51638
trsv_lane_b0,timed_endpoints,56710
trsv_lane_b0,wire_length_um,422243

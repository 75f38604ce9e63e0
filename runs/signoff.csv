name,figure,value
nre_estimator,bench_cycles,37705
nre_estimator,bench_idle_from_ns,1494
nre_estimator,bench_idle_to_ns,5938
nre_estimator,bench_pass_cycles,10550
nre_estimator,bench_turnaround_cycles,76
nre_estimator,bench_workload_from_ns,1612
nre_estimator,bench_workload_to_ns,43505
nre_estimator,cell_area_um2,3338.62
nre_estimator,core_area_um2,5282.39
nre_estimator,die_area_um2,5628.58
nre_estimator,excepted_endpoints,0
nre_estimator,exceptions,2
nre_estimator,hold_slack_ns,0.005829
nre_estimator,period_ns,1.111
nre_estimator,power_mw,6.33993
nre_estimator,setup_slack_ns,0.025564
nre_estimator,synth_cells,22764
nre_estimator,timed_endpoints,14420
nre_estimator,wire_length_um,86554.4
nre_lane,bench_cycles,37705
nre_lane,bench_idle_from_ns,1494
nre_lane,bench_idle_to_ns,5938
nre_lane,bench_pass_cycles,10550
nre_lane,bench_turnaround_cycles,76
nre_lane,bench_workload_from_ns,1612
nre_lane,bench_workload_to_ns,43505
nre_lane,cell_area_um2,5292.18
nre_lane,core_area_um2,19368.8
nre_lane,die_area_um2,19991.2
nre_lane,excepted_endpoints,0
nre_lane,exceptions,2
nre_lane,hold_slack_ns,0.005893
nre_lane,period_ns,1.111
nre_lane,power_mw,43.693
nre_lane,setup_slack_ns,0.016966
nre_lane,synth_cells,38746
nre_lane,timed_endpoints,19467
nre_lane,wire_length_um,199909
nre_top,bench_cycles,37705
nre_top,bench_idle_from_ns,1494
nre_top,bench_idle_to_ns,5938
nre_top,bench_pass_cycles,10550
nre_top,bench_turnaround_cycles,76
nre_top,bench_workload_from_ns,1612
nre_top,bench_workload_to_ns,43505
nre_top,cell_area_um2,2268.21
nre_top,core_area_um2,112907
nre_top,die_area_um2,114452
nre_top,excepted_endpoints,316
nre_top,exceptions,8
nre_top,hold_slack_ns,0.012017
nre_top,max_delays_ns,1.111
nre_top,period_ns,1.111
nre_top,power_mw,182.666
nre_top,setup_slack_ns,0.056445
nre_top,synth_cells,11616
nre_top,timed_endpoints,15010
nre_top,wire_length_um,171177

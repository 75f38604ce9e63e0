name,figure,value
nre_estimator,bench_cycles,37705
nre_estimator,bench_idle_from_ns,1494
nre_estimator,bench_idle_to_ns,5938
nre_estimator,bench_pass_cycles,10550
nre_estimator,bench_turnaround_cycles,76
nre_estimator,bench_workload_from_ns,1612
nre_estimator,bench_workload_to_ns,43505
nre_estimator,cell_area_um2,3022.92
nre_estimator,core_area_um2,4572.75
nre_estimator,die_area_um2,4900.75
nre_estimator,excepted_endpoints,0
nre_estimator,exceptions,2
nre_estimator,hold_slack_ns,0.009067
nre_estimator,period_ns,1.111
nre_estimator,power_mw,5.98134
nre_estimator,setup_slack_ns,0.014533
nre_estimator,synth_cells,19354
nre_estimator,timed_endpoints,14420
nre_estimator,wire_length_um,83894.6
nre_lane,bench_cycles,37705
nre_lane,bench_idle_from_ns,1494
nre_lane,bench_idle_to_ns,5938
nre_lane,bench_pass_cycles,10550
nre_lane,bench_turnaround_cycles,76
nre_lane,bench_workload_from_ns,1612
nre_lane,bench_workload_to_ns,43505
nre_lane,cell_area_um2,4910.4
nre_lane,core_area_um2,18614.3
nre_lane,die_area_um2,19226
nre_lane,excepted_endpoints,0
nre_lane,exceptions,2
nre_lane,hold_slack_ns,0.004189
nre_lane,period_ns,1.111
nre_lane,power_mw,43.0256
nre_lane,setup_slack_ns,0.010384
nre_lane,synth_cells,34969
nre_lane,timed_endpoints,19512
nre_lane,wire_length_um,182982
nre_top,bench_cycles,37705
nre_top,bench_idle_from_ns,1494
nre_top,bench_idle_to_ns,5938
nre_top,bench_pass_cycles,10550
nre_top,bench_turnaround_cycles,76
nre_top,bench_workload_from_ns,1612
nre_top,bench_workload_to_ns,43505
nre_top,cell_area_um2,2254.86
nre_top,core_area_um2,109393
nre_top,die_area_um2,110966
nre_top,excepted_endpoints,6998
nre_top,exceptions,10
nre_top,hold_slack_ns,0.012089
nre_top,max_delays_ns,11.111
nre_top,period_ns,1.111
nre_top,power_mw,179.586
nre_top,setup_slack_ns,0.090659
nre_top,synth_cells,11616
nre_top,timed_endpoints,18351
nre_top,wire_length_um,173720

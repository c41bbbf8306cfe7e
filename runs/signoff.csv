name,figure,value
ldc_lane,bench_cycles,19235
ldc_lane,bench_fullload_end_ns,89498.3
ldc_lane,bench_fullload_samples_per_1000_cycles,1366
ldc_lane,bench_fullload_start_ns,64147.5
ldc_lane,bench_idle_end_ns,154459
ldc_lane,bench_idle_start_ns,129049
ldc_lane,bench_input_samples_per_1000_cycles,4000
ldc_lane,cell_area_um2,275141
ldc_lane,core_area_um2,929154
ldc_lane,die_area_um2,944762
ldc_lane,excepted_endpoints,0
ldc_lane,exceptions,5
ldc_lane,hold_slack_ns,0.089939
ldc_lane,period_ns,8.47
ldc_lane,power_mw,7.75442
ldc_lane,setup_slack_ns,0.190618
ldc_lane,synth_cells,12332
ldc_lane,timed_endpoints,27842
ldc_lane,wire_length_um,1.44003e+06
ldc_top,bench_cycles,19235
ldc_top,bench_fullload_end_ns,89498.3
ldc_top,bench_fullload_samples_per_1000_cycles,1366
ldc_top,bench_fullload_start_ns,64147.5
ldc_top,bench_idle_end_ns,154459
ldc_top,bench_idle_start_ns,129049
ldc_top,bench_input_samples_per_1000_cycles,4000
ldc_top,cell_area_um2,416722
ldc_top,core_area_um2,6.04644e+06
ldc_top,die_area_um2,6.35853e+06
ldc_top,excepted_endpoints,6008
ldc_top,exceptions,26
ldc_top,hold_slack_ns,0.066623
ldc_top,max_delays_ns,68.47
ldc_top,period_ns,8.47
ldc_top,power_mw,39.9014
ldc_top,setup_slack_ns,0.125743
ldc_top,synth_cells,18385
ldc_top,timed_endpoints,42070
ldc_top,wire_length_um,2.73256e+06

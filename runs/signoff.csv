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

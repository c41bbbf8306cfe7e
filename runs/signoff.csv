name,figure,value
ldc_lane,bench_cycles,18977
ldc_lane,bench_fullload_end_ns,89261.1
ldc_lane,bench_fullload_samples_per_1000_cycles,1366
ldc_lane,bench_fullload_start_ns,63910.4
ldc_lane,bench_idle_end_ns,152274
ldc_lane,bench_idle_start_ns,126864
ldc_lane,bench_input_samples_per_1000_cycles,4000
ldc_lane,cell_area_um2,274337
ldc_lane,core_area_um2,929154
ldc_lane,die_area_um2,944762
ldc_lane,excepted_endpoints,0
ldc_lane,exceptions,4
ldc_lane,hold_slack_ns,0.085749
ldc_lane,period_ns,8.47
ldc_lane,power_mw,7.98884
ldc_lane,setup_slack_ns,0.118646
ldc_lane,synth_cells,12332
ldc_lane,timed_endpoints,30538
ldc_lane,wire_length_um,1.3704e+06
ldc_lane_118,bench_cycles,18977
ldc_lane_118,bench_fullload_end_ns,89261.1
ldc_lane_118,bench_fullload_samples_per_1000_cycles,1366
ldc_lane_118,bench_fullload_start_ns,63910.4
ldc_lane_118,bench_idle_end_ns,152274
ldc_lane_118,bench_idle_start_ns,126864
ldc_lane_118,bench_input_samples_per_1000_cycles,4000
ldc_lane_118,cell_area_um2,293281
ldc_lane_118,core_area_um2,929154
ldc_lane_118,die_area_um2,944762
ldc_lane_118,excepted_endpoints,0
ldc_lane_118,exceptions,4
ldc_lane_118,hold_slack_ns,0.088675
ldc_lane_118,period_ns,8.47
ldc_lane_118,power_mw,7.98883
ldc_lane_118,setup_slack_ns,0.100503
ldc_lane_118,synth_cells,12376
ldc_lane_118,timed_endpoints,30538
ldc_lane_118,wire_length_um,1.36483e+06
ldc_lane_125,bench_cycles,19003
ldc_lane_125,bench_fullload_end_ns,84476
ldc_lane_125,bench_fullload_samples_per_1000_cycles,1366
ldc_lane_125,bench_fullload_start_ns,60532
ldc_lane_125,bench_idle_end_ns,144032
ldc_lane_125,bench_idle_start_ns,120032
ldc_lane_125,bench_input_samples_per_1000_cycles,4000
ldc_lane_125,cell_area_um2,293281
ldc_lane_125,core_area_um2,929154
ldc_lane_125,die_area_um2,944762
ldc_lane_125,excepted_endpoints,0
ldc_lane_125,exceptions,4
ldc_lane_125,hold_slack_ns,0.088675
ldc_lane_125,period_ns,8
ldc_lane_125,power_mw,8.44433
ldc_lane_125,setup_slack_ns,0.130502
ldc_lane_125,synth_cells,12376
ldc_lane_125,timed_endpoints,30538
ldc_lane_125,wire_length_um,1.36483e+06
ldc_top,bench_cycles,18977
ldc_top,bench_fullload_end_ns,89261.1
ldc_top,bench_fullload_samples_per_1000_cycles,1366
ldc_top,bench_fullload_start_ns,63910.4
ldc_top,bench_idle_end_ns,152274
ldc_top,bench_idle_start_ns,126864
ldc_top,bench_input_samples_per_1000_cycles,4000
ldc_top,cell_area_um2,405186
ldc_top,core_area_um2,6.04644e+06
ldc_top,die_area_um2,6.3823e+06
ldc_top,excepted_endpoints,60480
ldc_top,exceptions,25
ldc_top,hold_slack_ns,0.067971
ldc_top,max_delays_ns,68.47
ldc_top,period_ns,8.47
ldc_top,power_mw,41.4831
ldc_top,setup_slack_ns,0.817776
ldc_top,synth_cells,18385
ldc_top,timed_endpoints,45569
ldc_top,wire_length_um,2.65569e+06
ldc_top_118,bench_cycles,18977
ldc_top_118,bench_fullload_end_ns,89261.1
ldc_top_118,bench_fullload_samples_per_1000_cycles,1366
ldc_top_118,bench_fullload_start_ns,63910.4
ldc_top_118,bench_idle_end_ns,152274
ldc_top_118,bench_idle_start_ns,126864
ldc_top_118,bench_input_samples_per_1000_cycles,4000
ldc_top_118,cell_area_um2,418631
ldc_top_118,core_area_um2,6.04644e+06
ldc_top_118,die_area_um2,6.3823e+06
ldc_top_118,excepted_endpoints,60640
ldc_top_118,exceptions,25
ldc_top_118,hold_slack_ns,0.094578
ldc_top_118,max_delays_ns,68.47
ldc_top_118,period_ns,8.47
ldc_top_118,power_mw,42.2078
ldc_top_118,setup_slack_ns,1.01225
ldc_top_118,synth_cells,18442
ldc_top_118,timed_endpoints,45659
ldc_top_118,wire_length_um,2.67344e+06
ldc_top_125,bench_cycles,19003
ldc_top_125,bench_fullload_end_ns,84476
ldc_top_125,bench_fullload_samples_per_1000_cycles,1366
ldc_top_125,bench_fullload_start_ns,60532
ldc_top_125,bench_idle_end_ns,144032
ldc_top_125,bench_idle_start_ns,120032
ldc_top_125,bench_input_samples_per_1000_cycles,4000
ldc_top_125,cell_area_um2,418631
ldc_top_125,core_area_um2,6.04644e+06
ldc_top_125,die_area_um2,6.3823e+06
ldc_top_125,excepted_endpoints,60640
ldc_top_125,exceptions,25
ldc_top_125,hold_slack_ns,0.094578
ldc_top_125,max_delays_ns,68
ldc_top_125,period_ns,8
ldc_top_125,power_mw,44.5982
ldc_top_125,setup_slack_ns,0.542251
ldc_top_125,synth_cells,18442
ldc_top_125,timed_endpoints,45659
ldc_top_125,wire_length_um,2.67344e+06
ldc_top_eco,bench_cycles,18977
ldc_top_eco,bench_fullload_end_ns,89261.1
ldc_top_eco,bench_fullload_samples_per_1000_cycles,1366
ldc_top_eco,bench_fullload_start_ns,63910.4
ldc_top_eco,bench_idle_end_ns,152274
ldc_top_eco,bench_idle_start_ns,126864
ldc_top_eco,bench_input_samples_per_1000_cycles,4000
ldc_top_eco,cell_area_um2,405939
ldc_top_eco,core_area_um2,6.04644e+06
ldc_top_eco,die_area_um2,6.3823e+06
ldc_top_eco,excepted_endpoints,34472
ldc_top_eco,exceptions,25
ldc_top_eco,hold_slack_ns,0.050731
ldc_top_eco,max_delays_ns,68.47
ldc_top_eco,period_ns,8.47
ldc_top_eco,power_mw,41.5601
ldc_top_eco,setup_slack_ns,0.817807
ldc_top_eco,synth_cells,18420
ldc_top_eco,timed_endpoints,45659
ldc_top_eco,wire_length_um,2.66666e+06

# VIEWS
set constraints_dir constraints/ldc_lane_125
set flow_sdc $constraints_dir/ldc_lane_flow.sdc

source flow/common.tcl
source flow/ldc_top/setup.tcl
set ::clock_tree_built 1
load_stage_corners 5_cts $repair_corners
run_hook grt_start

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
# Loads and slews keep a margin for what extraction adds to the global routes.
global_route -start_incremental
repair_design -cap_margin $repair_margin -slew_margin $repair_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
# The lanes' abstract gives each pin the gate and diffusion area behind it and the
# metal that the lane has already put on it, so nets that cross a lane's edge are
# judged and repaired here like any other.
global_route -start_incremental
repair_port_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
global_connect
check_placement
estimate_parasitics -global_routing

run_hook grt_end
save_stage 5_1_grt
report_stage 5_1_grt

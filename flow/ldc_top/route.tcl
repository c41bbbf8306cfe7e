source flow/common.tcl
source flow/ldc_top/setup.tcl
set ::clock_tree_built 1
load_stage_corners 5_1_grt $repair_corners
run_hook route_start

# DETAILED ROUTE
set_routing_layers -signal $signal_layers
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/5_2_route_antenna.rpt

# A route that leaves violations must not reach the ECO, whose extraction refuses shorts.
set report [open $build_dir/reports/5_2_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
    error "route: $violations violations are left"
}

run_hook route_end
save_stage 5_2_route

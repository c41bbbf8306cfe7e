source flow/common.tcl
source flow/ldc_top/setup.tcl
set ::clock_tree_built 1
load_stage_corners 5_cts $repair_corners
run_hook grt_start

# LANE ANTENNAS
# The lanes' abstract carries no antenna values, so the router can't see the gates
# behind their inputs or the diffusion behind their outputs. Each lane input gets a
# diode beside its pin, and each gate that a lane drives gets one beside it.
set block [ord::get_db_block]
set antenna_master [[ord::get_db] findMaster $antenna_cell]
set clearance [expr {round(($macro_halo + 1.0) * 1e3)}]
set antennas 0

proc add_antenna {net x y} {
    set name antenna_lane_$::antennas
    incr ::antennas
    set diode [odb::dbInst_create [ord::get_db_block] $::antenna_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne $lane_name} continue
    set lane_box [$lane getBBox]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set pin_box [$iterm getBBox]
            if {[$pin_box yMax] >= [$lane_box yMax]} {
                set y [expr {[$lane_box yMax] + $clearance}]
            } else {
                set y [expr {[$lane_box yMin] - $clearance - [$antenna_master getHeight]}]
            }
            add_antenna $net [$pin_box xMin] $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] || [[$load getInst] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_antenna $net $x $y
            }
        }
    }
}
puts "grt: $antennas antenna cells beside the lanes"
global_connect
detailed_placement
check_placement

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

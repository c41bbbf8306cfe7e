source flow/common.tcl
source flow/ldc_top/setup.tcl
source flow/ldc_top_eco/procs.tcl
set ::clock_tree_built 1
load_base [stage_file 6_2_eco_grt odb]
run_hook eco_route_start
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/6_3_eco_route_drc.rpt -verbose 1
set violations [route_violations $build_dir/reports/6_3_eco_route_drc.rpt]
puts "eco: $violations violations after detailed routing"

# ANTENNAS
# Diodes are placed with every other cell locked, and each round routes their nets again.
for {set round 1} {[check_antennas] && $round <= $eco_antenna_rounds} {incr round} {
    set before [instance_names]
    global_route -start_incremental
    repair_port_antennas $antenna_cell -ratio_margin $antenna_margin
    with_start_locked $before detailed_placement
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/6_3_eco_route_drc.rpt -verbose 0
    set violations [route_violations $build_dir/reports/6_3_eco_route_drc.rpt]
    puts "eco: antenna round $round, $violations violations after detailed routing"
}
check_antennas -report_file $build_dir/reports/6_3_eco_antenna.rpt
if {$violations > 0} {
    error "eco: $violations routing violations are left; see $build_dir/reports/6_3_eco_route_drc.rpt"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the router's patches.
run_hook eco_route_end
save_stage 6_final
write_sdc [stage_file 6_final sdc]

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file 6_final spef]
report_stage 6_final

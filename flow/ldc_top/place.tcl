source flow/common.tcl
source flow/scan.tcl
source flow/ties.tcl
source flow/ldc_top/setup.tcl
load_stage 3_pdn
run_hook place_start

# FIRST PLACEMENT
# A quick placement gives the flops their places, so the chains can be stitched by
# location. Synthesis buffers are dropped first, since they were chosen without places.
remove_buffers
global_placement -density $placement_density
scan_stitch_strips $scan_chains $scan_first_chain $scan_in_format $scan_out_format $build_dir/scan_chains.txt \
    $scan_avoid_end $scan_strip_width

# Synthesis named the shared tie-low net after the first scan output that it held.
# That net keeps the name once the port is stitched, and a netlist written from the
# DEF would join it to the port, so each such net is renamed.
foreach bterm [[ord::get_db_block] getBTerms] {
    set stray [[ord::get_db_block] findNet [$bterm getName]]
    if {$stray ne "NULL" && $stray ne [$bterm getNet]} {
        $stray rename "[string map {[ _ ] _} [$bterm getName]]tie"
    }
}

# TIMING-DRIVEN PLACEMENT
# The placer's own repairs are not kept, because they buffer by the rough places of its
# early passes. repair_design buffers once every cell has its place.
global_placement -density $placement_density -timing_driven -incremental -keep_resize_below_overflow 0

# CLOCK HUB
# The clock muxes and the reset synchronizers stand midway between the four lanes' clock
# pins, in the middle of the spine, so that the trunks reach the five groups' roots alike.
# Legalization spreads them around that point.
set block [ord::get_db_block]
set hub_x 0
set hub_y 0
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set box [[[$block findInst $lane] findITerm clk] getBBox]
    incr hub_x [expr {([$box xMin] + [$box xMax]) / 8}]
    incr hub_y [expr {([$box yMin] + [$box yMax]) / 8}]
}
puts [format "place: clock hub at %.1f %.1f um" [expr {$hub_x / 1e3}] [expr {$hub_y / 1e3}]]
foreach inst [$block getInsts] {
    if {[string match u_clock_reset.* [$inst getName]]} {
        $inst setLocation $hub_x $hub_y
    }
}
estimate_parasitics -placement

# TIE CELLS
share_ties $tie_fanout $tie_span

buffer_ports -inputs -outputs
keep_port_buffers
# test_mode is held by case analysis here but drives more pins than the fanout limit.
repair_design -case_ports

# LEGALIZATION
detailed_placement
check_placement
estimate_parasitics -placement

run_hook place_end
save_stage 4_place
report_stage 4_place

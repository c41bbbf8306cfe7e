source flow/common.tcl
source flow/scan.tcl
source flow/ldc_top/setup.tcl
source flow/ldc_top_eco/procs.tcl
source $build_dir/cones.tcl

# START
# Release 1.0's routed top, without its fill.
set ::clock_tree_built 1
set base_dir $::env(ECO_BASE)
load_base $base_dir/6_final.odb
run_hook eco_edit_start

# Release 1.0's extraction, for the arrivals of the clock leaves that new registers join.
# A copy is read, since each corner's scaled file is written beside it.
file copy -force $base_dir/6_final.spef $build_dir/base.spef
set_propagated_clock [all_clocks]
read_corner_spef $build_dir/base.spef
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set_routing_layers -signal $signal_layers
global_route -start_incremental

# NEW REGISTERS
# Each takes its scan twin, as the floorplan's swap gives every flop.
set new_registers {}
foreach item $eco_registers {
    lassign $item name master root
    if {[find_instance $name] ne "NULL"} {
        error "eco: register $name is in release 1.0 already"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [escaped $name]]
    lappend new_instances $inst
    lappend new_registers [list $inst $root]
}
foreach item $new_registers {
    choose_leaf {*}$item
}

# CONES
foreach item $eco_fallbacks {
    dict set fallbacks [lindex $item 0] $item
}
foreach item $eco_cells {
    dict set cone_cells [lindex $item 0] $item
}
foreach item $eco_points {
    lassign $item name pin reference
    set net [reference_net $reference]
    if {$name eq "port"} {
        connect_pin [port_buffer_input $pin] $net
    } else {
        set inst [find_instance $name]
        if {$inst eq "NULL"} {
            error "eco: no instance $name in the layout"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $name ([[$inst getMaster] getName]) has no pin $pin"
        }
        connect_pin $iterm $net
    }
}
puts "eco: [llength $new_instances] cells created for [llength $eco_points] changed pins"

# REMOVED REGISTERS
set chains [read_chains $base_dir/scan_chains.txt]
foreach name $eco_removed {
    set inst [find_instance $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name to remove"
    }
    unstitch $inst
    remove_instance $inst
}

# OLD CONES
# Gates, buffers, ties and diodes that read nothing any more go, back to the registers.
sweep_unread
puts "eco: [llength $removed_cells] cells removed"

# FIRST PLACES
# Each new cell starts at the centre of the placed pins that it joins, then takes the
# nearest copy of each source net through its buffer tree.
place_new_cells $new_instances
foreach item $new_registers {
    set inst [lindex $item 0]
    connect_pin [$inst findITerm SCE] [nearest_copy [port_net scan_en] {*}[$inst getLocation]]
}
rebind_sources
place_new_cells $new_instances -again

# LEGALIZATION
# Start cells are locked, so that only the new cells move. The flops are legalized
# first, since gaps as wide as a scan flop are few near the logic, and the gates then
# follow them to their legal places and are legalized again.
set start_status [dict map {name state} $start { lindex $state 0 }]
set planned {}
foreach inst $new_instances {
    dict set planned [$inst getName] [$inst getLocation]
}
with_start_locked $start_status detailed_placement
set registers [lmap item $new_registers { lindex $item 0 }]
set gates {}
foreach inst $new_instances {
    if {$inst ni $registers} {
        lappend gates $inst
    }
}
foreach inst $registers {
    $inst setPlacementStatus LOCKED
}
place_new_cells $gates -again
rebind_sources
foreach inst $gates {
    dict set planned [$inst getName] [$inst getLocation]
}
with_start_locked $start_status detailed_placement
foreach inst $registers {
    $inst setPlacementStatus PLACED
}

# REPAIR
# Synthesis buffers were left out of the copy, so the new nets are buffered here by
# their places.
estimate_parasitics -placement
with_start_kept $start {
    repair_design
}
with_start_locked $start_status detailed_placement

# CLOCKS
# The flops join their trees and chains at their legal places.
foreach item $new_registers {
    lassign $item inst root
    join_clock $inst $root
}
with_start_locked $start_status detailed_placement

# SCAN CHAINS
foreach item $new_registers {
    stitch [lindex $item 0]
}
write_chains $chains $build_dir/scan_chains.txt
sweep_unread
# A tie whose last reader went with an old cone has been swept too.
foreach name $tie_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}
check_placement
report_moves $start $planned $build_dir/reports/6_1_eco_place_moves.rpt
estimate_parasitics -placement
report_new_paths $build_dir/reports/6_1_eco_place_paths.rpt "at placement"
run_hook eco_edit_end
save_stage 6_1_eco_place
report_stage 6_1_eco_place

# GLOBAL ROUTE
# Every net whose pins changed loses its wires and is routed again.
touch_new_cells $start
set rerouted 0
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
puts "eco: $rerouted nets to reroute"
estimate_parasitics -global_routing
report_new_paths $build_dir/reports/6_2_eco_grt_paths.rpt "at global route"
write_lists $build_dir $start
save_stage 6_2_eco_grt
report_stage 6_2_eco_grt

source flow/common.tcl
source flow/scan.tcl
source flow/ldc_top/setup.tcl

# DESIGN
read_views
read_verilog $netlist
link_design $design
read_constraints
run_hook floorplan_start

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [expr {[$master getWidth] / 1e3}] [expr {[$master getHeight] / 1e3}]]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# OUTLINE
# Two rows of lanes around a horizontal spine. The spine holds the banks upright
# with a corridor to the lane edges above and below them.
set site_width 0.48
set row_height 3.78
lassign [master_size $lane_name] lane_width lane_height
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] bank_length bank_depth
set spine [expr {$bank_length + 2 * $bank_corridor}]
set core_width [snap [expr {2 * $lane_width + $lane_channel + 2 * $lane_clearance}] $site_width]
set core_height [snap [expr {2 * $lane_height + $spine + 2 * $lane_clearance}] $row_height]
set core_x [snap $ring_space $site_width]
set core_y [snap $ring_space $row_height]
set width [expr {$core_width + 2 * $core_x}]
set height [expr {$core_height + 2 * $core_y}]
puts [format "outline: %.1f x %.1f um, spine %.1f um" $width $height $spine]
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 use the cells' own grid, which the kit's default tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# LANES
# Lanes 0 and 1 are the north row, mirrored so that their ports face the spine
# like those of lanes 2 and 3 below it.
proc instance_of {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

set west [snap [expr {$core_x + $lane_clearance}] $site_width]
# The channel is cut down to whole sites, never widened past its plan.
set east [expr {$west + $lane_width + floor($lane_channel / $site_width) * $site_width}]
set south [expr {$core_y + $lane_clearance}]
set spine_south [expr {$south + $lane_height}]
set north [expr {$spine_south + $spine}]
foreach {lane x y orient} [list 0 $west $north MX 1 $east $north MX 2 $west $south R0 3 $east $south R0] {
    set inst [instance_of u_lane$lane $lane_name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# BANKS
# Four facing pairs along the spine, each pair sharing the logic column between
# its banks. Turned upright, the banks' Metal4 supply bars run east and west.
set pair_width [expr {2 * $bank_depth + $bank_column}]
set gap [expr {($core_width - 4 * $pair_width) / 5}]
set bank_y [snap [expr {$spine_south + $bank_corridor}] $row_height]
for {set pair 0} {$pair < 4} {incr pair} {
    set left [snap [expr {$core_x + $gap * ($pair + 1) + $pair_width * $pair}] $site_width]
    set right [snap [expr {$left + $bank_depth + $bank_column}] $site_width]
    set west_bank [instance_of *u_bank[expr {2 * $pair}].* RM_IHPSG13_2P_512x32_c2_bm_bist]
    set east_bank [instance_of *u_bank[expr {2 * $pair + 1}].* RM_IHPSG13_2P_512x32_c2_bm_bist]
    place_macro -macro_name [$west_bank getName] -location [list $left $bank_y] -orientation R90 -exact
    place_macro -macro_name [$east_bank getName] -location [list $right $bank_y] -orientation R270 -exact
    $west_bank setPlacementStatus FIRM
    $east_bank setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNELS
# The channels between the lanes of a row keep no rows. The south pins reach the spine
# through the south channel alone, and cells there would fill its tracks with their
# own nets. Without rows the channel also has no rail vias down from the TopMetal1 pair.
set block [ord::get_db_block]
set channel_west [expr {round(($west + $lane_width) * 1e3)}]
set channel_east [expr {round($east * 1e3)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $channel_west || [$box xMin] >= $channel_east} continue
    if {[$box yMin] >= round($spine_south * 1e3) && [$box yMax] <= round($north * 1e3)} continue
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set left_sites [expr {($channel_west - $x) / $step}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $step
    }
    set right_start [expr {$x + (($channel_east - $x + $step - 1) / $step) * $step}]
    set right_sites [expr {$sites - ($right_start - $x) / $step}]
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $step
    }
}

# PINS
# Samples enter on the west and packets leave on the east, both within the spine.
# core_clk and core_rst_n sit on the spine's centre line. Ring and test pins are on
# the south edge at the mouth of the channel between the south lanes.
# A level that stands in for another takes that layout's pins.
if {[info exists pin_reference]} {
    place_reference_pins $pin_reference
} else {
    set spine_centre [expr {$spine_south + $spine / 2}]
    foreach {edge patterns from to} $spine_pins {
        set names [lmap port [get_ports $patterns] { get_name $port }]
        set low [format %.2f [expr {$spine_centre + $from * $spine}]]
        set high [format %.2f [expr {$spine_centre + $to * $spine}]]
        set_io_pin_constraint -pin_names $names -group -order -region $edge:$low-$high
    }
    set channel_centre [expr {$west + $lane_width + $lane_channel / 2}]
    foreach {patterns from to} $south_pins {
        set names [lmap port [get_ports $patterns] { get_name $port }]
        set low [format %.2f [expr {$channel_centre + $from * $width}]]
        set high [format %.2f [expr {$channel_centre + $to * $width}]]
        set_io_pin_constraint -pin_names $names -group -order -region bottom:$low-$high
    }
    place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 50
}

# SCAN FLOPS
scan_swap

run_hook floorplan_end
save_stage 2_floorplan
report_stage 2_floorplan

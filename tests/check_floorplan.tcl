proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# INPUTS
set design [setting LEVEL ldc_lane]
source flow/$design/setup.tcl
set build_dir $::env(BUILD_DIR)
set stage [setting STAGE placed]
set def_file [setting DEF $build_dir/4_place.def]
set lef_files [setting LEFS [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$macro_lefs]]
if {$stage ni {placed final}} {
    error "STAGE must be placed or final, not $stage"
}

foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file

# PLAN FIGURES
# The lane's outline moves with the netlist, so its size is held to 1% and the way it
# is built is held exactly.
set plan {
    lane_width 1373.8
    lane_height 688.0
    lane_utilization 0.53
    lane_core_inset_x 3.84
    lane_core_inset_y 3.78
    lane_channel 30.0
    lane_clearance 10.0
    bank_corridor 40.0
    bank_column 60.0
    spine 765.5
    top_core_width 2797.4
    top_core_height 2162.2
    top_die_width 2861.8
    top_die_height 2230.2
}
set site_width 0.48
set row_height 3.78

set passed 0
set failed 0
proc check {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

proc um {value} {
    return [expr {$value / 1e3}]
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

proc on_grid {value step} {
    set steps [expr {$value / $step}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

# Port patterns of the flow settings write a bus as name[*], which a Tcl glob reads
# as a class of one character.
proc port_glob {pattern} {
    return [string map {{[*]} {\[*\]}} $pattern]
}

proc plan {name} {
    return [dict get $::plan $name]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts "floorplan of $design at $stage: $def_file"

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc find_macro {pattern} {
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

# OUTLINE
if {$design eq "ldc_lane"} {
    set ratio [expr {$die_width / $die_height}]
    check aspect [expr {abs($ratio - $aspect) <= 0.01 * $aspect}] [format "%.2f x %.2f um, ratio %.3f, plan %.1f" $die_width $die_height $ratio $aspect]
    check outline_grid [expr {[on_grid $die_width $site_width] && [on_grid $die_height $row_height]}] \
        [format "width %.2f um on the %.2f um site, height %.2f um on the %.2f um row" $die_width $site_width $die_height $row_height]
    check outline_plan [expr {[near $die_width [plan lane_width] [expr {0.01 * [plan lane_width]}]] && [near $die_height [plan lane_height] [expr {0.01 * [plan lane_height]}]]}] \
        [format "%.2f x %.2f um, plan %.1f x %.1f um for the netlist of its writing" $die_width $die_height [plan lane_width] [plan lane_height]]
    set insets [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]] \
        [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
    lassign $insets west east south north
    check core_inset [expr {[near $west [plan lane_core_inset_x] 0.001] && [near $east [plan lane_core_inset_x] 0.001] \
        && [near $south [plan lane_core_inset_y] 0.001] && [near $north [plan lane_core_inset_y] 0.001]}] \
        [format "core %.2f x %.2f um, inset west %.2f east %.2f south %.2f north %.2f um, plan %.2f and %.2f" \
            $core_width $core_height $west $east $south $north [plan lane_core_inset_x] [plan lane_core_inset_y]]
} else {
    set lane_master [[$block findInst u_lane0] getMaster]
    set lane_width [um [$lane_master getWidth]]
    set lane_height [um [$lane_master getHeight]]
    set bank_master [[ord::get_db] findMaster $bank_macro]
    set bank_length [um [$bank_master getWidth]]
    set spine [expr {$bank_length + 2 * $bank_corridor}]
    check spine [near $spine [plan spine] 0.05] [format "%.2f um: bank length %.2f and two corridors of %.1f, plan %.1f" $spine $bank_length $bank_corridor [plan spine]]
    # The outline follows the lane, whose size follows the netlist, so the plan's top
    # figures hold to 0.1% and the exact size is derived from the placed lanes.
    set want_width [expr {round((2 * $lane_width + floor($lane_channel / $site_width) * $site_width + 2 * $lane_clearance) / $site_width) * $site_width}]
    set want_height [expr {round((2 * $lane_height + $spine + 2 * $lane_clearance) / $row_height) * $row_height}]
    check core_size [expr {[near $core_width $want_width 0.001] && [near $core_height $want_height 0.001] \
        && [near $core_width [plan top_core_width] [expr {0.001 * [plan top_core_width]}]] \
        && [near $core_height [plan top_core_height] [expr {0.001 * [plan top_core_height]}]]}] \
        [format "%.2f x %.2f um, from the lane's %.2f x %.2f um %.2f x %.2f, plan %.1f x %.1f" $core_width $core_height \
            $lane_width $lane_height $want_width $want_height [plan top_core_width] [plan top_core_height]]
    check die_size [expr {[near $die_width [plan top_die_width] [expr {0.001 * [plan top_die_width]}]] \
        && [near $die_height [plan top_die_height] [expr {0.001 * [plan top_die_height]}]]}] \
        [format "%.2f x %.2f um, plan %.1f x %.1f" $die_width $die_height [plan top_die_width] [plan top_die_height]]
    set ring_x [um [expr {[$core xMin] - [$die xMin]}]]
    set ring_y [um [expr {[$core yMin] - [$die yMin]}]]
    check ring_space [expr {abs($ring_x - $ring_space) <= $site_width && abs($ring_y - $ring_space) <= $row_height \
        && [near [um [expr {[$die xMax] - [$core xMax]}]] $ring_x 0.001] && [near [um [expr {[$die yMax] - [$core yMax]}]] $ring_y 0.001]}] \
        [format "core %.2f um in from the west and east, %.2f um from the south and north, plan %.0f on the site and row grid" $ring_x $ring_y $ring_space]
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr fill
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
if {$design eq "ldc_lane"} {
    if {$stage eq "placed"} {
        # Before the clock tree and repair the placed design must leave room for them,
        # but not so much that the outline is oversized.
        check utilization [expr {$placed <= $utilization && $placed >= $utilization - 0.08}] \
            [format "%.1f%% of the core, target %.0f%% after the clock tree and repair" [expr {100 * $placed}] [expr {100 * $utilization}]]
    } else {
        # The outline comes from an estimate of the placed area, so the routed design
        # is held to two points either side of the target. Fill cells are left out.
        check utilization [near $placed [plan lane_utilization] 0.02] \
            [format "%.1f%% of the core (%.0f um2 of cells, %.0f of macros, %d fill cells left out), plan %.0f%% +-2" \
                [expr {100 * $placed}] $cell_area $macro_area $fill [expr {100 * [plan lane_utilization]}]]
    }
} else {
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    }
    set density [expr {$cell_area / $row_area}]
    check utilization [expr {$density <= $placement_density}] \
        [format "cells %.1f%% of the rows (%.0f of %.0f um2), at most the placement density %.0f%%; %.1f%% of the core with the macros" \
            [expr {100 * $density}] $cell_area $row_area [expr {100 * $placement_density}] [expr {100 * $placed}]]
}

# MACROS
if {$design eq "ldc_lane"} {
    set even [find_macro *u_store_even*]
    set odd [find_macro *u_store_odd*]
    set context [find_macro *u_context*]
    check macro_count [expr {[llength $macros] == 3}] "[llength $macros] macros, plan 3"
    foreach macro $macros {
        set orient [$macro getOrient]
        check orientation_[$macro getName] [expr {$orient in {R0 MX MY R180}}] "$orient, not turned"
    }
    set even_box [$even getBBox]
    set odd_box [$odd getBBox]
    set context_box [$context getBBox]
    check even_store_corner [expr {[$even_box xMin] == [$core xMin] && [$even_box yMin] == [$core yMin] && [$even getOrient] eq "MX"}] \
        "[$even getOrient] at ([um [$even_box xMin]], [um [$even_box yMin]]), wanted MX (pins up) in the south-west corner"
    set store_space [um [expr {[$odd_box yMin] - [$even_box yMax]}]]
    check odd_store_above [expr {[$odd_box xMin] == [$even_box xMin] && $store_space >= $store_gap && $store_space < $store_gap + $row_height && [$odd getOrient] eq "R0"}] \
        [format "%s at (%.2f, %.2f), %.2f um above the even store, wanted R0 (pins down) %.0f um above it" \
            [$odd getOrient] [um [$odd_box xMin]] [um [$odd_box yMin]] $store_space $store_gap]
    set context_space [um [expr {[$context_box xMin] - [$even_box xMax]}]]
    check context_south [expr {[$context_box yMin] == [$core yMin] && $context_space >= $context_gap && $context_space < $context_gap + $site_width && [$context getOrient] eq "MX"}] \
        [format "%s at (%.2f, %.2f), %.2f um east of the stores, wanted MX (pins up) on the south edge %.0f um east" \
            [$context getOrient] [um [$context_box xMin]] [um [$context_box yMin]] $context_space $context_gap]
} else {
    set lanes {}
    set lane_boxes {}
    foreach {lane orient} {0 MX 1 MX 2 R0 3 R0} {
        set inst [$block findInst u_lane$lane]
        if {$inst eq "NULL"} {
            check lane_$lane 0 "no instance u_lane$lane"
            continue
        }
        lappend lanes $inst
        dict set lane_boxes $lane [$inst getBBox]
        check lane_${lane}_orientation [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], plan $orient"
    }
    check lane_count [expr {[llength $lanes] == 4}] "[llength $lanes] lanes, plan 4"
    set banks {}
    for {set bank 0} {$bank < 8} {incr bank} {
        set inst [find_macro *u_bank$bank.*]
        lappend banks $inst
        set orient [expr {$bank % 2 ? "R270" : "R90"}]
        check bank_${bank}_orientation [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], plan $orient (pins facing the logic column)"
    }
    check macro_count [expr {[llength $macros] == 12}] "[llength $macros] blocks, plan 4 lanes and 8 banks"
}

# CHANNELS
if {$design eq "ldc_top" && [dict size $lane_boxes] == 4} {
    foreach {row west east} {north 0 1 south 2 3} {
        set channel [um [expr {[[dict get $lane_boxes $east] xMin] - [[dict get $lane_boxes $west] xMax]}]]
        check channel_$row [expr {$channel <= [plan lane_channel] + 0.001 && $channel >= [plan lane_channel] - $site_width}] \
            [format "%.2f um between u_lane%d and u_lane%d, plan at most %.0f" $channel $west $east [plan lane_channel]]
    }
    set clearances [list \
        [um [expr {[[dict get $lane_boxes 0] xMin] - [$core xMin]}]] \
        [um [expr {[[dict get $lane_boxes 2] xMin] - [$core xMin]}]] \
        [um [expr {[$core xMax] - [[dict get $lane_boxes 1] xMax]}]] \
        [um [expr {[$core xMax] - [[dict get $lane_boxes 3] xMax]}]] \
        [um [expr {[[dict get $lane_boxes 2] yMin] - [$core yMin]}]] \
        [um [expr {[[dict get $lane_boxes 3] yMin] - [$core yMin]}]] \
        [um [expr {[$core yMax] - [[dict get $lane_boxes 0] yMax]}]] \
        [um [expr {[$core yMax] - [[dict get $lane_boxes 1] yMax]}]]]
    # The core and the east lanes are placed on the site grid and the core height on
    # the row grid, so a clearance may be off by one site or one row.
    set clear 1
    foreach value $clearances step [list $site_width $site_width $site_width $site_width $row_height $row_height $row_height $row_height] {
        if {![near $value [plan lane_clearance] $step]} {
            set clear 0
        }
    }
    check lane_clearance $clear "[lmap value $clearances {format %.2f $value}] um from the core edge (west, west, east, east, south, south, north, north), plan [plan lane_clearance] within a site or a row"

    # Banks are placed on the row grid, so each corridor may be off by half a row.
    set spine_south [tcl::mathfunc::max [[dict get $lane_boxes 2] yMax] [[dict get $lane_boxes 3] yMax]]
    set spine_north [tcl::mathfunc::min [[dict get $lane_boxes 0] yMin] [[dict get $lane_boxes 1] yMin]]
    set corridors {}
    foreach bank $banks {
        set box [$bank getBBox]
        lappend corridors [um [expr {[$box yMin] - $spine_south}]] [um [expr {$spine_north - [$box yMax]}]]
    }
    set low [tcl::mathfunc::min {*}$corridors]
    set high [tcl::mathfunc::max {*}$corridors]
    check bank_corridors [expr {$low >= [plan bank_corridor] - $row_height / 2 && $high <= [plan bank_corridor] + $row_height / 2}] \
        [format "%.2f to %.2f um between the bank ends and the lane edges, plan %.0f +-%.2f" $low $high [plan bank_corridor] [expr {$row_height / 2}]]

    set columns {}
    set gaps {}
    set previous [$core xMin]
    for {set pair 0} {$pair < 4} {incr pair} {
        set west_box [[lindex $banks [expr {2 * $pair}]] getBBox]
        set east_box [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
        lappend columns [um [expr {[$east_box xMin] - [$west_box xMax]}]]
        lappend gaps [um [expr {[$west_box xMin] - $previous}]]
        set previous [$east_box xMax]
    }
    lappend gaps [um [expr {[$core xMax] - $previous}]]
    set column_ok 1
    foreach column $columns {
        if {![near $column [plan bank_column] $site_width]} {
            set column_ok 0
        }
    }
    check bank_columns $column_ok "[lmap value $columns {format %.2f $value}] um between the banks of each pair, plan [plan bank_column]"
    set spread [expr {[tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps]}]
    check bank_gaps [expr {$spread <= 2 * $site_width}] \
        [format "%s um beside and between the pairs, spread %.2f, plan equal" [lmap value $gaps {format %.2f $value}] $spread]

    # No rows in the channels, outside the spine, so no cells either.
    set channel_rows 0
    set channel_cells 0
    foreach {west east} {0 1 2 3} {
        set x0 [[dict get $lane_boxes $west] xMax]
        set x1 [[dict get $lane_boxes $east] xMin]
        set y0 [[dict get $lane_boxes $east] yMin]
        set y1 [[dict get $lane_boxes $east] yMax]
        foreach row [$block getRows] {
            set r [$row getBBox]
            if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
                incr channel_rows
            }
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                incr channel_cells
            }
        }
    }
    check channel_rows [expr {$channel_rows == 0 && $channel_cells == 0}] "$channel_rows rows and $channel_cells cells in the lane channels, plan none"
}

# KEEP-OUTS
set halo [expr {round($macro_halo * 1000) - 10}]
set row_hits 0
set cell_hits 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
            incr row_hits
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set c [$inst getBBox]
        set x [expr {([$c xMin] + [$c xMax]) / 2}]
        set y [expr {([$c yMin] + [$c yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            incr cell_hits
        }
    }
}
check halo_rows [expr {$row_hits == 0}] "$row_hits rows within $macro_halo um of a macro, plan none"
check cells_off_macros [expr {$cell_hits == 0}] "$cell_hits cells with their centre over a macro"

# PINS
# Each group names its edge, its layer and the stretch of the edge that it may use.
proc edge_of {box} {
    set die $::die
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return none
}

proc group_label {patterns} {
    set first [lindex $patterns 0]
    set cut [string first _ $first]
    return [expr {$cut > 0 ? "[string range $first 0 $cut]*" : $first}]
}

set groups {}
if {$design eq "ldc_lane"} {
    set supply_layer TopMetal1
    foreach {patterns from to} $pin_groups {
        lappend groups [list [group_label $patterns] top $pin_layer $patterns [expr {$from * $die_width}] [expr {$to * $die_width}]]
    }
} else {
    set supply_layer TopMetal2
    set spine_centre [expr {($spine_south + $spine_north) / 2e3}]
    set spine_length [um [expr {$spine_north - $spine_south}]]
    foreach {edge patterns from to} $spine_pins {
        lappend groups [list [group_label $patterns] $edge Metal3 $patterns \
            [expr {$spine_centre + $from * $spine_length}] [expr {$spine_centre + $to * $spine_length}]]
    }
    set channel_centre [expr {([[dict get $lane_boxes 2] xMax] + [[dict get $lane_boxes 3] xMin]) / 2e3}]
    foreach {patterns from to} $south_pins {
        lappend groups [list [group_label $patterns] bottom Metal4 $patterns \
            [expr {$channel_centre + $from * $die_width}] [expr {$channel_centre + $to * $die_width}]]
    }
}

set signal_ports {}
set supply_shapes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict lappend supply_shapes [$bterm getName] [[$box getTechLayer] getName]
            }
        }
    } else {
        lappend signal_ports $bterm
    }
}

set grouped {}
foreach group $groups {
    lassign $group label edge layer patterns low high
    set members 0
    set misplaced {}
    set missing {}
    foreach pattern $patterns {
        set found 0
        foreach bterm $signal_ports {
            set name [$bterm getName]
            if {![string match [port_glob $pattern] $name]} continue
            incr found
            if {$name in $grouped} continue
            lappend grouped $name
            incr members
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    set side [edge_of $box]
                    set along [expr {$side in {top bottom} ? ([$box xMin] + [$box xMax]) / 2e3 : ([$box yMin] + [$box yMax]) / 2e3}]
                    if {$side ne $edge || [[$box getTechLayer] getName] ne $layer || $along < $low || $along > $high} {
                        lappend misplaced "$name ($side, [[$box getTechLayer] getName], [format %.1f $along])"
                    }
                }
            }
        }
        if {$found == 0} {
            lappend missing $pattern
        }
    }
    check pins_$label [expr {$members > 0 && [llength $missing] == 0 && [llength $misplaced] == 0}] \
        [format "%d pins, %d misplaced%s, missing %s, plan %s edge on %s from %.1f to %.1f um" \
            $members [llength $misplaced] [expr {$misplaced eq "" ? "" : " [lrange $misplaced 0 2]"}] [expr {$missing eq "" ? "none" : $missing}] $edge $layer $low $high]
}
set loose [lmap bterm $signal_ports { expr {[$bterm getName] in $grouped ? [continue] : [$bterm getName]} }]
check pins_grouped [expr {[llength $loose] == 0}] "[llength $loose] signal ports in no group [lrange $loose 0 4]"

foreach supply {VDD VSS} {
    set layers [lsort -unique [expr {[dict exists $supply_shapes $supply] ? [dict get $supply_shapes $supply] : {}}]]
    set count [expr {[dict exists $supply_shapes $supply] ? [llength [dict get $supply_shapes $supply]] : 0}]
    check supply_pins_$supply [expr {$count > 0 && $layers eq $supply_layer}] "$count shapes on [expr {$layers eq {} ? {no layer} : $layers}], plan $supply_layer"
}

# SIGNAL LAYERS
# A wire segment runs between two points of one path on one layer. A via landing on a
# cell pin starts on Metal1 and is no segment there.
lassign [split $signal_layers -] low_layer high_layer
set low_level [[$tech findLayer $low_layer] getRoutingLevel]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
check signal_layers [expr {$low_layer eq "Metal2" && $high_layer eq "Metal5"}] "router set to $signal_layers, plan Metal2-Metal5"

set segments {}
set routed 0
set high_vias 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$last ne "" && $point ne $last} {
                dict incr segments [[$decoder getLayer] getName]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            dict incr segments [[$decoder getLayer] getName]
        } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            if {[[$via getTopLayer] getRoutingLevel] > $high_level} {
                incr high_vias
            }
        }
    }
}
if {$stage eq "placed"} {
    puts "NOTE signal_wires: not routed at placement ($routed nets with wires)"
} else {
    set stray 0
    set used {}
    dict for {layer count} $segments {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level < $low_level || $level > $high_level} {
            incr stray $count
        }
        lappend used "$layer $count"
    }
    check signal_wires [expr {$routed > 0 && $stray == 0 && $high_vias == 0}] \
        "$routed routed nets, segments [join $used {, }]; $stray outside $signal_layers, $high_vias vias above $high_layer"
}

# POWER LAYERS
# Stripes, rings and rails are the grid. DRCFILL patches sit at the via stacks and may
# use the layers between.
set stripes {}
set patches {}
set supply_vias {}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                dict incr supply_vias "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {[$box getWireShapeType] eq "DRCFILL"} {
                dict incr patches $layer
            } else {
                dict lappend stripes $layer [list $supply $box]
            }
        }
    }
}
if {$design eq "ldc_lane"} {
    set grid_layers {Metal1 Metal5 TopMetal1}
} else {
    set grid_layers {Metal1 TopMetal1 TopMetal2}
}
set have [lsort [dict keys $stripes]]
check power_layers [expr {$have eq [lsort $grid_layers]}] \
    "grid on [join [lmap layer $have { format "%s (%d)" $layer [llength [dict get $stripes $layer]] }] {, }], plan [join $grid_layers {, }]"
set patch_layers [lsort [dict keys $patches]]
set patch_stray [lmap layer $patch_layers { expr {[[$tech findLayer $layer] getRoutingLevel] > $high_level ? $layer : [continue]} }]
check power_patches [expr {[llength $patch_stray] == 0}] \
    "[join [lmap layer $patch_layers { format "%s %d" $layer [dict get $patches $layer] }] {, }] via-stack patches, none above $high_layer"

set top2_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top2_pins
            }
        }
    }
}
set top2_power [expr {[dict exists $stripes TopMetal2] ? [llength [dict get $stripes TopMetal2]] : 0}]
set top2_signal [expr {[dict exists $segments TopMetal2] ? [dict get $segments TopMetal2] : 0}]
if {$design eq "ldc_lane"} {
    check topmetal2 [expr {$top2_power == 0 && $top2_signal == 0 && $top2_pins == 0 && ![dict exists $supply_vias TopMetal1-TopMetal2]}] \
        "$top2_power supply shapes, $top2_signal signal segments, $top2_pins signal pins on TopMetal2, plan none in the lane"
} else {
    check topmetal2 [expr {$top2_power > 0 && $top2_signal == 0 && $top2_pins == 0}] \
        "$top2_power supply shapes, $top2_signal signal segments, $top2_pins signal pins on TopMetal2, plan the top's supply only"
}

# POWER GRID
# Strap sizes and pitches are judged on the final layouts only. At placement the
# check keeps to the floorplan and scan targets.
# Straps are taken by their centre line, across their run. Shapes cut at an
# obstruction share a centre line and count once.
proc straps {layer direction {supply ""}} {
    set found {}
    if {![dict exists $::stripes $layer]} {
        return $found
    }
    foreach entry [dict get $::stripes $layer] {
        lassign $entry net box
        if {$supply ne "" && $net ne $supply} continue
        set dx [$box getDX]
        set dy [$box getDY]
        if {$direction eq "vertical" && $dy > $dx} {
            lappend found [list $net [um $dx] [expr {([$box xMin] + [$box xMax]) / 2e3}] [um $dy] $box]
        } elseif {$direction eq "horizontal" && $dx > $dy} {
            lappend found [list $net [um $dy] [expr {([$box yMin] + [$box yMax]) / 2e3}] [um $dx] $box]
        }
    }
    return $found
}

proc widths {found} {
    return [lsort -unique -real [lmap strap $found { format %.2f [lindex $strap 1] }]]
}

proc centres {found net} {
    return [lsort -unique -real [lmap strap $found { expr {[lindex $strap 0] eq $net ? [format %.3f [lindex $strap 2]] : [continue]} }]]
}

# Every step between straps of one net is a whole number of pitches, at least one.
proc pitch_ok {values pitch} {
    foreach a [lrange $values 0 end-1] b [lrange $values 1 end] {
        set steps [expr {($b - $a) / $pitch}]
        if {$steps < 0.999 || abs($steps - round($steps)) > 0.001} {
            return 0
        }
    }
    return [expr {[llength $values] > 1}]
}

# Distance from each VDD centre to the nearest VSS centre, on either side.
proc offsets {vdd vss} {
    set found {}
    foreach a $vdd {
        set best ""
        foreach b $vss {
            if {$best eq "" || abs($b - $a) < $best} {
                set best [expr {abs($b - $a)}]
            }
        }
        if {$best ne ""} {
            lappend found [format %.2f $best]
        }
    }
    return [lsort -unique -real $found]
}

# Centres of one net that have a centre of the other net at the given distance.
proc partnered {centres others distance} {
    return [lmap a $centres {
        set hit 0
        foreach b $others {
            if {abs(abs($b - $a) - $distance) < 0.01} {
                set hit 1
            }
        }
        expr {$hit ? $a : [continue]}
    }]
}

if {$stage eq "final"} {
    set rails [straps Metal1 horizontal]
    check rails [expr {[llength $rails] > 0 && [widths $rails] eq "0.44"}] "[llength $rails] Metal1 rails of [widths $rails] um, plan 0.44"

    if {$design eq "ldc_lane"} {
        set full [expr {0.9 * $die_height}]
        set tm1 [straps TopMetal1 vertical]
        set long [lmap strap $tm1 { expr {[lindex $strap 3] >= $full ? $strap : [continue]} }]
        set short [lmap strap $tm1 { expr {[lindex $strap 3] < $full ? $strap : [continue]} }]
        set vdd [centres $long VDD]
        set vss [centres $long VSS]
        check tm1_straps [expr {[widths $long] eq "4.00" && [pitch_ok $vdd $strap_pitch] && [pitch_ok $vss $strap_pitch] && [offsets $vdd $vss] eq "30.00"}] \
            [format "%d VDD and %d VSS straps of %s um, VDD to VSS %s um, plan 4 um every %.0f um, 30 um apart" \
                [llength $vdd] [llength $vss] [widths $long] [offsets $vdd $vss] $strap_pitch]
        check tm1_other [expr {[llength $short] == 0}] \
            "[llength $short] TopMetal1 supply shapes that are no full strap [lmap strap [lrange $short 0 2] { format {%s %.2f um wide at x %.2f, %.2f um long} {*}[lrange $strap 0 3] }]"

        set m5 [straps Metal5 horizontal]
        set off_macro 0
        set per_macro {}
        foreach strap $m5 {
            set box [lindex $strap 4]
            set over ""
            foreach macro $macros {
                set m [$macro getBBox]
                if {[$box xMin] >= [$m xMin] - $halo && [$box xMax] <= [$m xMax] + $halo && [$box yMin] >= [$m yMin] && [$box yMax] <= [$m yMax]} {
                    set over [$macro getName]
                }
            }
            if {$over eq ""} {
                incr off_macro
            } else {
                dict lappend per_macro $over [lindex $strap 2]
            }
        }
        set pitched 1
        foreach macro $macros {
            if {![dict exists $per_macro [$macro getName]]} {
                set pitched 0
                continue
            }
            set values [lsort -unique -real [dict get $per_macro [$macro getName]]]
            foreach a [lrange $values 0 end-1] b [lrange $values 1 end] {
                if {![near [expr {$b - $a}] [expr {$sram_strap_pitch / 2}] 0.01]} {
                    set pitched 0
                }
            }
        }
        check macro_straps [expr {[llength $m5] > 0 && [widths $m5] eq "2.00" && $off_macro == 0 && $pitched}] \
            [format "%d Metal5 straps of %s um, %d off the macros, VDD and VSS alternating every %.0f um over each of %d macros: %s, plan 2 um every 20 um" \
                [llength $m5] [widths $m5] $off_macro [expr {$sram_strap_pitch / 2}] [dict size $per_macro] [expr {$pitched ? "yes" : "no"}]]
    } else {
        # RING
        set ring_ok 1
        set ring_notes {}
        foreach {side layer direction} {south TopMetal2 horizontal north TopMetal2 horizontal west TopMetal1 vertical east TopMetal1 vertical} {
            set lines {}
            foreach strap [straps $layer $direction] {
                lassign $strap net width centre length
                set box [lindex $strap 4]
                switch $side {
                    south { set inner [um [expr {[$core yMin] - [$box yMax]}]] }
                    north { set inner [um [expr {[$box yMin] - [$core yMax]}]] }
                    west { set inner [um [expr {[$core xMin] - [$box xMax]}]] }
                    east { set inner [um [expr {[$box xMin] - [$core xMax]}]] }
                }
                if {$inner > 0} {
                    lappend lines [list $inner $net $width]
                }
            }
            set lines [lsort -real -index 0 -unique $lines]
            if {[llength $lines] != 2} {
                set ring_ok 0
                lappend ring_notes "$side [llength $lines] lines"
                continue
            }
            lassign $lines first second
            set gap [expr {[lindex $second 0] - [lindex $first 0] - [lindex $first 2]}]
            lappend ring_notes [format "%s %s %.1f and %.1f um, %.1f from the core, %.1f apart" $side $layer [lindex $first 2] [lindex $second 2] [lindex $first 0] $gap]
            if {![near [lindex $first 2] $ring_width 0.001] || ![near [lindex $second 2] $ring_width 0.001] \
                || ![near [lindex $first 0] $ring_offset 0.001] || ![near $gap $ring_spacing 0.001] || [lindex $first 1] eq [lindex $second 1]} {
                set ring_ok 0
            }
        }
        check ring $ring_ok "[join $ring_notes {; }], plan $ring_width um lines $ring_spacing um apart and $ring_offset um outside the core"

        # TOPMETAL2 STRAPS
        set inside [lmap strap [straps TopMetal2 horizontal] {
            set box [lindex $strap 4]
            expr {[$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] ? $strap : [continue]}
        }]
        set vdd [centres $inside VDD]
        set vss [centres $inside VSS]
        set pair_offset [expr {$top_pitch / 2}]
        check tm2_straps [expr {[widths $inside] eq [format %.2f $top_width] && [pitch_ok $vdd $top_pitch] && [pitch_ok $vss $top_pitch] \
            && [offsets $vdd $vss] eq [format %.2f $pair_offset]}] \
            [format "%d VDD and %d VSS straps of %s um every %.0f um, VDD to VSS centres %s um, plan %.0f um every %.0f um, %.0f um between" \
                [llength $vdd] [llength $vss] [widths $inside] $top_pitch [offsets $vdd $vss] $top_width $top_pitch [expr {$pair_offset - $top_width}]]

        # TOPMETAL1 STRAPS
        set tm1 [lmap strap [straps TopMetal1 vertical] {
            set box [lindex $strap 4]
            expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] ? $strap : [continue]}
        }]
        set centre_offset [expr {$strap_width + $strap_spacing}]
        set all_vdd [centres $tm1 VDD]
        set all_vss [centres $tm1 VSS]
        set vdd [partnered $all_vdd $all_vss $centre_offset]
        set vss [partnered $all_vss $all_vdd $centre_offset]
        check tm1_straps [expr {[widths $tm1] eq [format %.2f $strap_width] && [pitch_ok $vdd $strap_pitch] && [pitch_ok $vss $strap_pitch] && [llength $vdd] == [llength $vss]}] \
            [format "%d VDD and %d VSS straps of %s um in pairs with centres %.0f um apart, pairs on a %.0f um pitch, plan %.0f um pairs %.0f um apart every %.0f um" \
                [llength $vdd] [llength $vss] [widths $tm1] $centre_offset $strap_pitch $strap_width $strap_spacing $strap_pitch]
        set lone [concat [lmap x $all_vdd { expr {$x in $vdd ? [continue] : "VDD $x"} }] [lmap x $all_vss { expr {$x in $vss ? [continue] : "VSS $x"} }]]
        check tm1_lone [expr {[llength $lone] == 0}] "[llength $lone] TopMetal1 straps outside a pair [join [lrange $lone 0 5] {, }] (centre x in um)"

        set over_lanes 0
        foreach strap $tm1 {
            set box [lindex $strap 4]
            foreach lane $lanes {
                set l [$lane getBBox]
                if {[$box xMin] < [$l xMax] && [$box xMax] > [$l xMin] && [$box yMin] < [$l yMax] && [$box yMax] > [$l yMin]} {
                    incr over_lanes
                }
            }
        }
        check tm1_off_lanes [expr {$over_lanes == 0}] "$over_lanes TopMetal1 strap pieces over a lane, plan none"

        set channel_pairs {}
        foreach {row west east} {north 0 1 south 2 3} {
            set x0 [[dict get $lane_boxes $west] xMax]
            set x1 [[dict get $lane_boxes $east] xMin]
            set nets {}
            foreach strap $tm1 {
                set box [lindex $strap 4]
                if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] < [[dict get $lane_boxes $east] yMax] && [$box yMax] > [[dict get $lane_boxes $east] yMin]} {
                    lappend nets [lindex $strap 0]
                }
            }
            lappend channel_pairs "$row [lsort -unique $nets]"
        }
        check channel_straps [expr {[lsearch -all -not -exact [lmap pair $channel_pairs { lrange $pair 1 end }] {VDD VSS}] eq ""}] \
            "[join $channel_pairs {, }] on TopMetal1 in the lane channels, plan one pair in each"

        set bank_pairs {}
        foreach bank $banks {
            set b [$bank getBBox]
            set count 0
            foreach centre [centres $tm1 VDD] {
                set x [expr {round($centre * 1e3)}]
                if {$x > [$b xMin] && $x < [$b xMax]} {
                    incr count
                }
            }
            lappend bank_pairs $count
        }
        check bank_straps [expr {[tcl::mathfunc::min {*}$bank_pairs] >= 3}] "$bank_pairs TopMetal1 pairs over the banks, plan at least 3"
    }
}

# SCAN
set flops {}
set plain {}
set enable [[$block findBTerm scan_en] getNet]
set loose {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
        lappend flops [$inst getName]
        if {[[$inst findITerm SCE] getNet] ne $enable} {
            lappend loose [$inst getName]
        }
    } elseif {[string match sg13g2_dfrbp* $master]} {
        lappend plain [$inst getName]
    } elseif {$master eq "sg13g2_slgcp_1" && [[$inst findITerm SCE] getNet] ne $enable} {
        lappend loose [$inst getName]
    }
}
check scan_flops [expr {[llength $flops] > 0 && [llength $plain] == 0}] "[llength $flops] scan flops, [llength $plain] flops left without scan"

# scan_en may reach the cells through a tree of buffers and inverter pairs, so a
# loose SCE is traced back through them.
proc on_enable {net} {
    set inverters 0
    set guard 0
    while {$net ne $::enable && $guard < 64} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv* $master]} {
            incr inverters
        } elseif {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        incr guard
    }
    return [expr {$net eq $::enable && $inverters % 2 == 0}]
}
set stray {}
foreach name $loose {
    if {![on_enable [[[$block findInst $name] findITerm SCE] getNet]]} {
        lappend stray $name
    }
}
check scan_enable [expr {[llength $stray] == 0}] "[llength $stray] flops or clock gates whose SCE is not on scan_en [lrange $stray 0 2]"

set chain_file $build_dir/scan_chains.txt
set handle [open $chain_file]
set lengths {}
set chained {}
while {[gets $handle line] >= 0} {
    if {[string match "chain *" $line]} {
        lappend lengths [lindex $line 2]
    } elseif {[string match "  *" $line]} {
        lappend chained [string trim $line]
    }
}
close $handle
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check chain_count [expr {[llength $lengths] == $scan_chains}] "[llength $lengths] chains of $scan_chains in [file tail $chain_file]"
check chain_balance [expr {$longest <= 1.05 * $shortest}] "chains of $shortest to $longest flops"
check chain_cover [expr {[lsort $chained] eq [lsort $flops]}] \
    "[llength $chained] chained of [llength $flops] scan flops"

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "floorplan $design $stage: $passed passed, $failed failed: $verdict"
if {$failed} {
    exit 1
}

source flow/common.tcl
source flow/scan.tcl
source flow/ldc_lane/setup.tcl

# DESIGN
read_views
read_verilog $netlist
link_design $design
read_constraints
run_hook floorplan_start

# OUTLINE
# The outline is sized for the placed design: the synthesized cells with their scan
# twins, grown by what the clock tree and repair add, plus the macros.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins $name]]
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set placed_area [expr {$cell_area * $growth}]
set site_width 0.48
set row_height 3.78
set width [expr {sqrt($aspect * ($placed_area + $macro_area) / $utilization)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {round($width / $aspect / $row_height) * $row_height}]
# A speed grade keeps the outline of the release that it stands in for.
if {[info exists fixed_outline]} {
    lassign $fixed_outline width height
}
puts [format "outline: %.1f x %.1f um for %.0f um2 of cells with scan, %.0f placed, %.0f of macros" \
    $width $height $cell_area $placed_area $macro_area]
set margin_x [expr {$core_rows_margin * $site_width * round($row_height / $site_width)}]
set margin_y [expr {$core_rows_margin * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# TRACKS
# Metal1 to Metal5 use the cells' own grid, which the kit's default tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# MACROS
# The block stores sit at the west end, the even one against the south edge with its
# pins up and the odd one above it with its pins down, so that both face the register
# row between them. The context macro lies along the south edge to their east, pins up.
proc macro_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

set even [macro_of *u_store_even*]
set odd [macro_of *u_store_odd*]
set context [macro_of *u_context*]
set store_height [expr {[[$even getMaster] getHeight] / 1e3}]
set store_width [expr {[[$even getMaster] getWidth] / 1e3}]

set core [$block getCoreArea]
set west [expr {[$core xMin] / 1e3}]
set south [expr {[$core yMin] / 1e3}]
place_macro -macro_name [$even getName] -location [list $west $south] -orientation MX -exact
set odd_y [snap [expr {$south + $store_height + $store_gap}] $row_height]
place_macro -macro_name [$odd getName] -location [list $west $odd_y] -orientation R0 -exact
set context_x [snap [expr {$west + $store_width + $context_gap}] $site_width]
place_macro -macro_name [$context getName] -location [list $context_x $south] -orientation MX -exact
foreach macro [list $even $odd $context] {
    $macro setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every port is on the north edge, which faces the spine. Groups keep their prefix
# together, samples at the west end and the write port in the east half.
# A level that stands in for another takes that layout's pins.
if {[info exists pin_reference]} {
    place_reference_pins $pin_reference
} else {
    foreach {patterns from to} $pin_groups {
        set names [lmap port [get_ports $patterns] { get_name $port }]
        set_io_pin_constraint -pin_names $names -group -order \
            -region top:[format %.2f [expr {$from * $width}]]-[format %.2f [expr {$to * $width}]]
    }
    place_pins -hor_layers Metal3 -ver_layers $pin_layer -corner_avoidance 20
}

# SCAN FLOPS
scan_swap

run_hook floorplan_end
save_stage 2_floorplan
report_stage 2_floorplan

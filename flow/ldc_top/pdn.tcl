source flow/common.tcl
source flow/ldc_top/setup.tcl
load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The TopMetal1 pattern is centred on the channel between the lanes of each row, where
# the south signals and the cells of the channel need a pair. The offset places the
# centre of the first strap.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1e3}]
set channel_west 1e9
set channel_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_name} {
        set channel_west [expr {min($channel_west, [[$inst getBBox] xMax] / 1e3)}]
        set channel_east [expr {max($channel_east, [[$inst getBBox] xMin] / 1e3)}]
    }
}
set channel_centre [expr {($channel_west + $channel_east) / 2}]
set first_strap [expr {$channel_centre - ($strap_width + $strap_spacing) / 2 - $core_x}]
set strap_offset [expr {fmod($first_strap, $strap_pitch)}]
puts [format "pdn: channel %.2f to %.2f um, TopMetal1 offset %.2f um, pitch %.1f um" \
    $channel_west $channel_east $strap_offset $strap_pitch]

# CORE GRID
# The ring and the TopMetal2 straps carry the supply from the taps on the north and
# south edges. TopMetal1 straps run wherever no lane is, and join the Metal1 rails.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing $strap_spacing -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top_width -pitch $top_pitch \
    -offset [expr {$top_pitch / 4}] -spacing [expr {$top_pitch / 2 - $top_width}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# BANK GRID
# The banks' Metal4 bars, turned east and west, join the TopMetal1 straps above them.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid bank -layers {Metal4 TopMetal1}

# LANE GRID
# The lanes' supply pins are their TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name lane -macro -cells $lane_name -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen
run_hook pdn_end

save_stage 3_pdn
check_power_grid -net VDD > $build_dir/reports/3_pdn_grid.rpt
check_power_grid -net VSS >> $build_dir/reports/3_pdn_grid.rpt

# SUPPLY TAPS
# Three taps a rail on each of the north and south ring sides, at the middle of each
# third of the width. They are the sources of the static drop analysis.
set handle [open $build_dir/power_sources.txt w]
foreach net {VDD VSS} {
    set sides {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            set length [expr {[$box xMax] - [$box xMin]}]
            if {$length < [$core dx]} continue
            lappend sides [list [expr {([$box yMin] + [$box yMax]) / 2e3}] $box]
        }
    }
    set sides [lsort -real -index 0 $sides]
    foreach side [list [lindex $sides 0] [lindex $sides end]] {
        set y [lindex $side 0]
        for {set tap 0} {$tap < $taps_per_edge} {incr tap} {
            set x [expr {$core_x + [$core dx] / 1e3 * ($tap + 0.5) / $taps_per_edge}]
            puts $handle [format "%s TopMetal2 %.2f %.2f" $net $x $y]
        }
    }
}
close $handle

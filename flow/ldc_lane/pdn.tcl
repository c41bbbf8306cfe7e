source flow/common.tcl
source flow/ldc_lane/setup.tcl
load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows, joined straight to TopMetal1 straps, which are the
# lane's supply pins for the grid of the top.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAMs bring their supplies up on vertical Metal4 bars. Metal5 straps cross them
# and reach the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $macro_names -halo [expr {$macro_halo / 2}] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
run_hook pdn_end

save_stage 3_pdn
check_power_grid -net VDD > $build_dir/reports/3_pdn_grid.rpt
check_power_grid -net VSS >> $build_dir/reports/3_pdn_grid.rpt

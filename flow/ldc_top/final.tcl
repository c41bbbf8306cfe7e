source flow/common.tcl
source flow/ldc_top/setup.tcl
source flow/via_resistance.tcl
set ::clock_tree_built 1
load_stage_corners 5_3_eco $repair_corners
run_hook final_start

# FILL
# Plain fill cells only, since decap cells break the kit's Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the router's patches.
run_hook final_end
save_stage 6_final
write_sdc [stage_file 6_final sdc]

# PARASITICS
# With the kit's via resistance where a speed grade sets extraction_vias to kit, as in
# its ECO's rounds.
if {[info exists extraction_vias] && $extraction_vias eq "kit"} {
    kit_via_resistance
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file 6_final spef]
read_corner_spef [stage_file 6_final spef]
report_stage 6_final
set report $build_dir/reports/6_final.rpt
foreach corner $repair_corners {
    set handle [open $report a]
    puts $handle "corner $corner"
    close $handle
    report_checks -path_delay min -scene $corner -group_path_count 5 -format end -digits 3 >> $report
}
report_clock_skew -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

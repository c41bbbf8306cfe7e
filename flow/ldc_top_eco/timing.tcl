source flow/common.tcl
source flow/ldc_top/setup.tcl

# The routed top of ECO_TIMING_DB on its own extraction, in func, shift and capture mode
# at the slow and the fast corner at once, as the top's repair ECO times it.
set ::clock_tree_built 1
set modes {func constraints/ldc_top_flow.sdc shift constraints/ldc_top_shift.sdc capture constraints/ldc_top_capture.sdc}
set libraries {}
foreach ::corner $repair_corners {
    lassign [dict get $corner_names $::corner] cells macros
    set files [list $::env(PLATFORM_DIR)/lib/$cells.lib]
    foreach name $macro_names {
        lappend files [macro_library $name $macros]
    }
    foreach file $files {
        read_liberty $file
    }
    dict set libraries $::corner $files
}
set ::corner [lindex $repair_corners 0]
read_db $::env(ECO_TIMING_DB)
read_wire_rc

# PARASITICS
set name [file rootname [file tail $::env(ECO_TIMING_OUT)]]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$name.spef
set handle [open $build_dir/$name.spef]
set text [read $handle]
close $handle
foreach corner $repair_corners {
    set copy $build_dir/${name}_$corner.spef
    set handle [open $copy w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT\s+\S+} $text "*C_UNIT [dict get $capacitance_factor $corner]"]
    close $handle
    read_spef -name $corner $copy
}

# SCENES
foreach {mode sdc} $modes {
    set_mode $mode
    foreach corner $repair_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner] -spef $corner
    }
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# FIGURES
set report $::env(ECO_TIMING_OUT)
set handle [open $report w]
puts $handle "# $::env(ECO_TIMING_DB)"
foreach {mode sdc} $modes {
    foreach corner $repair_corners {
        set scene ${mode}_$corner
        set slacks {}
        foreach delay {max min} {
            with_output_to_variable text {report_checks -path_delay $delay -scene $scene -group_path_count 1 -format end -digits 3}
            set values [lmap {match value} [regexp -all -inline {(-?\d+\.\d+) \((?:MET|VIOLATED)\)} $text] { set value }]
            if {![llength $values]} {
                error "eco timing: no $delay path in scene $scene"
            }
            lappend slacks [format %.3f [tcl::mathfunc::min {*}$values]]
        }
        puts $handle [format "scene %s setup %s hold %s" $scene {*}$slacks]
    }
}
puts $handle [format "limits %d pins over a load or slew limit" \
    [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]]
close $handle
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
puts "eco timing: [string trim [exec grep -c ^scene $report]] scenes written to $report"

# STAGE FILES
set design $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

proc stage_file {stage suffix} {
    return "$::build_dir/$stage.$suffix"
}

# VIEWS
# The flow times one corner at a time, the slow one unless a stage names another.
set corner slow
set corner_names {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_libraries {} {
    lassign [dict get $::corner_names $::corner] cells macros
    read_liberty $::env(PLATFORM_DIR)/lib/$cells.lib
    foreach name $::macro_names {
        read_liberty [macro_library $name $macros]
    }
}

# A kit SRAM's view lies in the kit, a hardened block's in its own build folder.
proc macro_library {name corner_suffix} {
    set kit [file join $::env(SRAM_DIR) lib ${name}_$corner_suffix.lib]
    if {[file exists $kit]} {
        return $kit
    }
    return [file join $::env(BUILD) $name ${name}_$::corner.lib]
}

proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    read_libraries
}

# WIRE PARASITICS
# Sign-off times the slow corner at maximum RC and the fast one at minimum RC, with
# wire capacitance 12% above and below the extraction's nominal value, so each corner
# of a session gets its own scaled copy of the nominal values below.
set capacitance_factor {slow 1.12 typ 1.0 fast 0.88}
set session_corners slow

# The platform's per-layer values were fitted on other designs. Against the extraction
# of the routed top they read Metal5 at 0.086 fF/um for 0.152, because the spine nets
# cross the banks on Metal5 at minimum pitch and much of their capacitance is to each
# other, and they read every layer's resistance 1.2 to 5 times too high. The top's
# routing layers therefore take a least-squares fit of its extraction over the lengths
# of its global routes, in ohm and fF per micron at nominal RC, over the nets with
# 100 um or more of them. The lane keeps the platform's values, which read its worst
# endpoints within 0.1 ns of extraction; its own fit read them 0.25 ns worse, because
# the clock tree's latency, which no layer value reaches, then grew. Vias, and
# set_wire_rc for the placement estimates, keep the platform's values too.
set layer_rc {
    ldc_top {
        Metal2 {0.52 0.195}
        Metal3 {0.51 0.195}
        Metal4 {0.53 0.182}
        Metal5 {0.48 0.152}
    }
}

proc read_wire_rc {} {
    set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $handle] \n]
    close $handle
    foreach corner $::session_corners {
        set factor [dict get $::capacitance_factor $corner]
        foreach line $lines {
            if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} continue
            set words [regexp -inline -all {\S+} $line]
            set index [lsearch -exact $words -layer]
            set layer [lindex $words [expr {$index + 1}]]
            if {$index >= 0 && [dict exists $::layer_rc $::design $layer]} {
                lassign [dict get $::layer_rc $::design $layer] ohms femtofarads
                set words [list set_layer_rc -layer $layer -resistance [expr {$ohms / 1e3}] \
                    -capacitance [expr {$femtofarads / 1e3}]]
            }
            set index [lsearch -exact $words -capacitance]
            if {$index >= 0} {
                incr index
                lset words $index [expr {[lindex $words $index] * $factor}]
            }
            if {[llength $::session_corners] > 1} {
                lappend words -corner $corner
            }
            {*}$words
        }
    }
}

# The extracted SPEF is nominal. Each corner reads a copy whose capacitance unit
# carries that corner's factor.
proc read_corner_spef {spef} {
    set handle [open $spef]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line scale unit]} {
        error "no C_UNIT line in $spef"
    }
    foreach corner $::session_corners {
        set copy [file rootname $spef]_$corner.spef
        set factor [expr {$scale * [dict get $::capacitance_factor $corner]}]
        set handle [open $copy w]
        puts -nonewline $handle [regsub -line {^\*C_UNIT\s+\S+} $text "*C_UNIT $factor"]
        close $handle
        if {[llength $::session_corners] > 1} {
            read_spef -corner $corner $copy
        } else {
            read_spef $copy
        }
    }
}

proc read_constraints {} {
    read_sdc $::flow_sdc
    read_wire_rc
    set_dont_use $::layout_dont_use
}

# A level that must keep another layout's pins takes every signal pin's shapes from
# that layout's abstract, in place of the pin placer.
proc place_reference_pins {lef} {
    set handle [open $lef]
    set lines [split [read $handle] \n]
    close $handle
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set pin {}
    set shapes 0
    foreach line $lines {
        set words [regexp -all -inline {[^\s;]+} $line]
        switch -- [lindex $words 0] {
            PIN {
                set pin [lindex $words 1]
                set use SIGNAL
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    set pin {}
                }
            }
            USE {
                set use [lindex $words 1]
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                if {$pin eq {} || $use in {POWER GROUND}} continue
                set bterm [$block findBTerm $pin]
                if {$bterm eq "NULL"} {
                    error "reference pins: $lef has pin $pin, which the design lacks"
                }
                lassign [lmap value [lrange $words 1 4] { expr {round($value * 1000)} }] x1 y1 x2 y2
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
                $bpin setPlacementStatus PLACED
                incr shapes
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "reference pins: $lef has no pin [$bterm getName]"
        }
    }
    puts "reference pins: $shapes shapes from $lef"
}

# Sign-off wants a buffer between every port and its logic. Later repairs may rebuffer
# or remap a port's net onto logic, so the nets between the ports and their buffers are
# kept from them. Clock ports are left to the tree.
proc keep_port_buffers {} {
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set_dont_touch [get_nets -of_objects $port]
    }
}

# Antenna diodes and the buffering of slew and load may go on the port nets too,
# which keeps a buffer at every port.
proc with_port_nets_free {script} {
    set kept {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept $net
        }
    }
    uplevel 1 $script
    foreach net $kept {
        $net setDoNotTouch 1
    }
}

proc repair_port_antennas {args} {
    with_port_nets_free [list repair_antennas {*}$args]
}

proc load_stage {stage} {
    set ::session_corners [list $::corner]
    read_libraries
    read_db [stage_file $stage odb]
    read_constraints
}

# Stages that repair hold load the slow and the fast corner together.
proc load_stage_corners {stage corners} {
    define_corners {*}$corners
    foreach ::corner $corners {
        lassign [dict get $::corner_names $::corner] cells macros
        read_liberty -corner $::corner $::env(PLATFORM_DIR)/lib/$cells.lib
        foreach name $::macro_names {
            read_liberty -corner $::corner [macro_library $name $macros]
        }
    }
    set ::corner [lindex $corners 0]
    set ::session_corners $corners
    read_db [stage_file $stage odb]
    read_constraints
}

# The DEF and the netlist go beside each database, because other tools read those.
proc save_stage {stage} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    write_verilog [stage_file $stage v]
}

# Tool-specific settings live outside the flow and are sourced here when present.
proc run_hook {name} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# REPORTS
# Cells are counted with and without buffers, tie cells and macros, as sign-off counts them.
proc report_cells {report} {
    set counts [dict create cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} continue
        dict incr counts cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[string match sg13g2_buf_* $name]} {
            dict incr counts buffers
        } elseif {[string match sg13g2_tie* $name]} {
            dict incr counts ties
        } elseif {[string match sg13g2_*dfrbp* $name]} {
            dict incr counts flops
        } elseif {[string match sg13g2_*lgcp* $name]} {
            dict incr counts clock_gates
        }
    }
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set utilization [expr {100 * ($area + $macro_area) / ([$core dx] * [$core dy] / 1e6)}]
    set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
    set handle [open $report a]
    puts $handle [format "cells %d, without buffers and ties %d, buffers %d, ties %d, flops %d, clock gates %d, macros %d" \
        [dict get $counts cells] $logic [dict get $counts buffers] [dict get $counts ties] \
        [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts macros]]
    puts $handle [format "cell area %.0f um2, macro area %.0f um2, utilization %.1f%% of the core" $area $macro_area $utilization]
    close $handle
}

proc report_stage {stage} {
    set report $::build_dir/reports/$stage.rpt
    close [open $report w]
    report_cells $report
    report_worst_slack -max -digits 3 >> $report
    report_wns -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
    check_setup -verbose >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

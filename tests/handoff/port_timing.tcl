source flow/common.tcl
source flow/$design/setup.tcl

set source $::env(HANDOFF_SOURCE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]
set tsv [open $out w]
proc emit {args} { puts $::tsv [join $args \t] }
proc require {file} {
    if {![file readable $file]} { error "port timing: $file cannot be read" }
    emit input [file normalize $file] [file size $file]
    return $file
}
emit run $design $source $mode $corner

# DESIGN
# The flat design is the hand-off netlist with its corner's extraction, the lanes of
# the top linked from their own. The model stands alone in a wrapper with the block's
# ports, so that every arc is timed from a port to the model's pin. Every mode times
# the same flat design, and each test mode has views of its own.
if {$source eq "flat"} {
    # The lanes' own SRAMs are read as well, since the lane netlist would otherwise
    # link them as empty boxes and every path into or out of them would be lost.
    set macro_names [lsearch -all -inline -not -exact $macro_names ldc_lane]
    if {$design eq "ldc_top"} {
        lappend macro_names RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
    }
    read_libraries
    if {$design eq "ldc_top"} {
        read_verilog [require $views/ldc_lane/ldc_lane.v]
    }
    read_verilog [require $views/$design/$design.v]
    link_design -hier $design
    read_spef [require $views/$design/${design}_$corner.spef]
    if {$design eq "ldc_top"} {
        set lane_spef [require $views/ldc_lane/ldc_lane_$corner.spef]
        foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
            read_spef -path $lane $lane_spef
        }
    }
} else {
    if {$mode eq "func"} {
        read_liberty [require $views/$design/${design}_$corner.lib]
    } else {
        read_liberty [require $views/$design/${design}_${mode}_$corner.lib]
    }
    set handle [open [require $views/$design/$design.v]]
    set text [read $handle]
    close $handle
    if {![regexp "module $design \\((.*?)\\);(.*?)\n\\s*wire " $text -> names declarations]} {
        error "port timing: no module header for $design"
    }
    set wrapper [file dirname $out]/${design}_wrapper.v
    set handle [open $wrapper w]
    puts $handle "module ${design}_wrapper ([join [regexp -all -inline {\w+} $names] {, }]);"
    set connections {}
    foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $declarations] {
        puts $handle "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    if {![llength $connections]} { error "port timing: no ports read from $design.v" }
    puts $handle "  $design u_block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${design}_wrapper
}

# CONSTRAINTS
# Every port is timed from a clock edge at its clock port with no outside delay, so
# that the slack of each arc is the period less the block's own share. The model was
# written without input drivers, and it takes the constraints' derates where it is
# used, as the flat design does. Each mode has its own clocks, with the periods and
# edges of its SDC, and its own held pins. A speed grade gives its own period of the
# functional clock as HANDOFF_PERIOD.
set core_period [expr {[info exists ::env(HANDOFF_PERIOD)] ? $::env(HANDOFF_PERIOD) : 8.47}]
set mode_clocks [subst -nocommands {
    ldc_lane {
        func {clk {$core_period 0.0}}
        shift {clk {20.0 0.0}}
        capture {clk {20.0 0.0}}
    }
    ldc_top {
        func {core_clk {$core_period 0.0} ring_clk {40.0 0.0}}
        shift {scan_clk_top {20.0 0.0} scan_clk_lane0 {20.0 4.0} scan_clk_lane1 {20.0 8.0}
            scan_clk_lane2 {20.0 12.0} scan_clk_lane3 {20.0 16.0}}
        capture {scan_clk_top {20.0 0.0} scan_clk_lane0 {20.0 0.0} scan_clk_lane1 {20.0 0.0}
            scan_clk_lane2 {20.0 0.0} scan_clk_lane3 {20.0 0.0}}
    }
}]
set mode_held {
    ldc_lane {
        func {}
        shift {scan_en 1 rst_n 1}
        capture {}
    }
    ldc_top {
        func {test_mode 0}
        shift {test_mode 1 scan_en 1 core_rst_n 1 ring_rst_n 1}
        capture {test_mode 1}
    }
}
set clocks [dict get $mode_clocks $design $mode]
foreach {name edges} $clocks {
    lassign $edges period rise
    create_clock -name $name -period $period -waveform [list $rise [expr {$rise + $period / 2}]] [get_ports $name]
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_load 0.010 [all_outputs]
set held [dict get $mode_held $design $mode]
foreach {name value} $held {
    set_case_analysis $value [get_ports $name]
}

# The clock ports of the other modes reach only the clock muxes' unselected inputs.
# The top's bist_en enters a synchronizer under a maximum delay, which is no plain
# budget, and in func mode so do both resets. The lane's bist_en has a plain budget.
set skipped [concat {clk core_clk ring_clk scan_clk_top scan_clk_lane0 scan_clk_lane1
    scan_clk_lane2 scan_clk_lane3} [dict keys $held]]
if {$design eq "ldc_top"} {
    lappend skipped bist_en
}
if {$mode eq "func"} {
    lappend skipped core_rst_n ring_rst_n
}

# In the test modes a lane chain's ports are on that lane's scan clock, and scan_en
# is timed against every group's clock, as the capture SDC times it.
proc port_clocks {name} {
    set names [dict keys $::clocks]
    if {$::mode eq "func"} {
        if {[string match ring_* $name] && $name ne "ring_rst_n"} { return ring_clk }
        return [lindex $names 0]
    }
    if {$name eq "scan_en"} { return $names }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> side bit] && $::design eq "ldc_top" && $bit < 16} {
        return scan_clk_lane[expr {$bit / 4}]
    }
    return [lindex $names 0]
}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $skipped} continue
    set add {}
    foreach clock [port_clocks $name] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0.0 -clock $clock {*}$add $port
        } else {
            set_output_delay 0.0 -clock $clock {*}$add $port
        }
        set add -add_delay
    }
    lappend ports $port
}

# SLACKS
# One line per port and check: the worst slack of any path from an input or into an
# output, or none where no path is timed.
foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach check {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $check -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $check -group_path_count 1]
        }
        set slack none
        foreach path $paths {
            set value [get_property $path slack]
            if {$slack eq "none" || $value < $slack} { set slack $value }
        }
        emit slack $name $direction $check $slack
    }
}
emit end [llength $ports]
close $tsv
puts "port timing: $design $source $mode $corner, [llength $ports] ports"

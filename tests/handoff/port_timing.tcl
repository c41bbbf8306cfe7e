source flow/common.tcl
source flow/$design/setup.tcl

set source $::env(HANDOFF_SOURCE)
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
emit run $design $source $corner

# DESIGN
# The flat design is the hand-off netlist with its corner's extraction, the lanes of
# the top linked from their own. The model stands alone in a wrapper with the block's
# ports, so that every arc is timed from a port to the model's pin.
if {$source eq "flat"} {
    set macro_names [lsearch -all -inline -not -exact $macro_names ldc_lane]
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
    read_liberty [require $views/$design/${design}_$corner.lib]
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
# used, as the flat design does.
set clock_ports {ldc_lane {clk 8.47} ldc_top {core_clk 8.47 ring_clk 40.0}}
foreach {name period} [dict get $clock_ports $design] {
    create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_load 0.010 [all_outputs]

# The top's model was written with the clock muxes on the functional clocks, so the
# scan clocks reach nothing, and its resets and bist_en enter synchronizers under
# exceptions that the model leaves out.
set skipped {clk core_clk ring_clk test_mode core_rst_n ring_rst_n bist_en
    scan_clk_top scan_clk_lane0 scan_clk_lane1 scan_clk_lane2 scan_clk_lane3}
if {$design eq "ldc_top"} {
    set_case_analysis 0 [get_ports test_mode]
}
proc port_clock {name} {
    if {[string match ring_* $name] && $name ne "ring_rst_n"} { return ring_clk }
    return [lindex [dict get $::clock_ports $::design] 0]
}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $skipped} continue
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0.0 -clock [port_clock $name] $port
    } else {
        set_output_delay 0.0 -clock [port_clock $name] $port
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
puts "port timing: $design $source $corner, [llength $ports] ports"

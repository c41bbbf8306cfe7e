source flow/common.tcl
set root [pwd]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set sdc_root [expr {[info exists ::env(FLAT_SDC_ROOT)] ? $::env(FLAT_SDC_ROOT) : $root}]
set sdc_dir [expr {[info exists ::env(FLAT_SDC_DIR)] ? $::env(FLAT_SDC_DIR) : "constraints"}]
set sdc_file $sdc_dir/ldc_top_$mode.sdc
set macro_names $::env(FLAT_MACROS)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $out

set tsv [open $out/flat.tsv w]
proc emit {args} { puts $::tsv [join $args \t] }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
proc name {object} { if {$object ni {NULL {}}} { get_full_name $object } }

# A parasitics path may name its corner as {corner}, for extractions kept per corner.
lassign [dict get $corner_names $corner] cell_library
set corner_name [string map {sg13g2_stdcell_ {}} $cell_library]
emit run $mode $corner $corner_name
foreach key {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF} {
    set file [string map [list "{corner}" $corner_name] $::env($key)]
    set input($key) $file
    if {![file readable $file]} { error "flat: $key $file cannot be read" }
    emit input $key [file normalize $file] [file size $file] [file mtime $file]
}
emit input sdc [file normalize $sdc_root/$sdc_file] [file size $sdc_root/$sdc_file] [file mtime $sdc_root/$sdc_file]

# LIBRARIES AND NETLISTS
# The lanes are linked from their own routed netlist, so the lane's timing view is
# never read.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro $macro_names {
    read_lef [file join $::env(SRAM_DIR) lef $macro.lef]
}
read_libraries
read_verilog $input(FLAT_LANE_NETLIST)
read_verilog $input(FLAT_TOP_NETLIST)
link_design -hier ldc_top
foreach lane $lanes {
    if {[get_cells -quiet $lane] eq ""} { error "flat: no instance $lane in the top netlist" }
}

# PARASITICS
# The layout's extraction is nominal. As at sign-off, the slow corner takes it with 12%
# more wire capacitance and the fast one with 12% less, through a copy whose
# capacitance unit carries the factor. Extractions kept per corner are read as they are.
set capacitance_factor {slow 1.12 typ 1.0 fast 0.88}
proc corner_copy {spef name} {
    if {!$::env(FLAT_SCALE_CAPACITANCE)} { return $spef }
    set handle [open $spef]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+\S+} $text -> scale]} { error "flat: no C_UNIT line in $spef" }
    set factor [expr {$scale * [dict get $::capacitance_factor $::corner]}]
    set copy $::out/$name.spef
    set handle [open $copy w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT\s+\S+} $text "*C_UNIT $factor"]
    close $handle
    emit capacitance $name $factor
    return $copy
}
set top_parasitics [corner_copy $input(FLAT_TOP_SPEF) top]
set lane_parasitics [corner_copy $input(FLAT_LANE_SPEF) lane]

proc read_parasitics {} {
    read_spef $::top_parasitics
    foreach lane $::lanes {
        read_spef -path $lane $::lane_parasitics
    }
}
read_parasitics

# CONSTRAINTS
# The mode file sources its neighbours by relative path, so it is read from the root
# of the constraints tree.
set ::clock_tree_built 1
cd $sdc_root
source $sdc_file
cd $root
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The arrival queries of the port budgets leave reduced net models behind, which the
# loads set after them do not reach. Reading the parasitics again drops them.
read_parasitics
write_sdc -digits 6 $out/effective.sdc

with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "flat: cannot read report_parasitic_annotation"
}
emit parasitics $unannotated $partial

# ENDPOINT SLACKS
foreach {side report} {max setup min hold} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        emit slack $side [$end check_role] [ns [$end slack]] [name [$end pin]] \
            [name [get_property $end startpoint]] [name [get_property $end startpoint_clock]] [name [$end target_clk]]
    }
    emit worst $side [ns [sta::worst_slack_cmd $side]]
    emit tns $side [ns [sta::total_negative_slack_cmd $side]]
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $out/$report.rpt
}

# SCAN ENABLE
# Every endpoint of scan_en, which the list above names only where its path is the
# worst. Under case analysis it has none.
set handle [open $out/scan_enable.tsv w]
foreach side {max min} {
    set count 0
    foreach end [sta::find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        puts $handle [join [list slack $side [ns [$end slack]] [name [$end pin]] [name [$end target_clk]]] \t]
        incr count
    }
    puts $handle [join [list paths $side $count] \t]
}
puts $handle end
close $handle

# CLOCKS
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    emit clock [name $clock] [ns [$clock period]] [ns [$clock time rise]] [ns [$clock time fall]] \
        {*}[lmap pin [$clock sources] { name $pin }]
}

# CLOCK ARRIVALS
# Each flop's active edge, early and late, as the clock's own edge time plus its
# insertion delay. Clock gates are no sinks of the tree, and the SRAMs' clock pins are
# kept apart for their lead.
proc active_arrivals {pin clock edge} {
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set vertex [lindex [$pin vertices] 0]
    set early {}
    set late {}
    foreach side {min max} {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name source]} continue
                if {$name ne $clock || $source ne $mark} continue
                if {$side eq "min"} { lappend early [$path arrival] } else { lappend late [$path arrival] }
            }
            $paths finish
        }
    }
    if {![llength $early] || ![llength $late]} { return {} }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set label [name $clock]
    foreach {edge option} {rise -rise_clock fall -fall_clock} {
        foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
            set instance [$pin instance]
            set macro [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
            if {!$macro && 1 in [lmap output [get_pins -of_objects $instance -filter "direction == output"] { sta::is_clock $output }]} continue
            set times [active_arrivals $pin $label $edge]
            if {![llength $times]} {
                if {!$macro} { emit unclocked $label $edge [name $pin] }
                continue
            }
            lassign $times early late
            emit [expr {$macro ? "macro_clock" : "sink"}] $label $edge [name $pin] [ns $early] [ns $late]
        }
    }
}

# CLOCK SLEW
# The limits are taken from the constraints as the timer holds them. Every pin that a
# clock reaches is measured, inside the lanes too: buffers, gates, muxes, clock pins.
set handle [open $out/effective.sdc]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_max_transition\s.*-clock_path} $line]} { emit slew_limit $line }
}
close $handle

proc pin_kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    switch -glob [get_property [$pin instance] ref_name] {
        *lgcp* { return gate }
        *mux* { return mux }
        sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { return buffer }
        sg13g2_*df* { return register }
        sg13g2_antenna* { return diode }
        RM_IHPSG13_* { return macro }
    }
    return other
}

set seen {}
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    foreach pin [get_fanout -flat -from [$clock sources] -trace_arcs enabled] {
        if {[dict exists $seen $pin] || ![sta::is_clock $pin]} continue
        dict set seen $pin 1
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
        emit clock_slew [name $pin] [ns $slew] [pin_kind $pin] {*}[lmap found [get_property $pin clocks] { name $found }]
    }
}

# TESTER WINDOW
# Capture sessions time scan_en once more, on the tester's sequence in the scan chain
# description: the staggered shift edges of the last load and the next, the capture
# pulse and the window of each change, all at the pins. One period of these clocks
# spans the whole sequence, so each change is checked against the last edge before it
# and the first after it. Both edges of scan_en are timed at both changes.
proc read_window {path} {
    set window {}
    set groups {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^period (\S+)$} $line -> period]} {
            dict set window period $period
        } elseif {[regexp {^group (\S+) clock (\S+) rise (\S+) fall (\S+)$} $line -> group port rise fall]} {
            lappend groups $group $port $rise $fall
        } elseif {[regexp {^(enable_fall|enable_rise) cycle (\d+) from (\S+) to (\S+)$} $line -> change cycle from to]} {
            dict set window $change [list $cycle $from $to]
        } elseif {[regexp {^capture cycle (\d+) rise (\S+) fall (\S+)$} $line -> cycle rise fall]} {
            dict set window capture [list $cycle $rise $fall]
        } elseif {[regexp {^shift cycle (\d+)$} $line -> cycle]} {
            dict set window shift $cycle
        }
    }
    close $handle
    foreach key {period enable_fall capture enable_rise shift} {
        if {![dict exists $window $key]} { error "flat: $path has no $key line" }
    }
    if {![llength $groups]} { error "flat: $path has no group lines" }
    dict set window groups $groups
    return $window
}

if {$mode eq "capture"} {
    set description $::env(FLAT_SCAN)
    if {![file readable $description]} { error "flat: FLAT_SCAN $description cannot be read" }
    emit input FLAT_SCAN [file normalize $description] [file size $description] [file mtime $description]
    set window [read_window $description]
    set period [dict get $window period]
    set sequence [expr {[dict get $window shift] * $period}]
    lassign [dict get $window capture] capture_cycle capture_rise capture_fall
    set capture_start [expr {$capture_cycle * $period}]

    # Each group keeps the uncertainty that capture mode gives its clock.
    set handle [open $out/effective.sdc]
    set effective [read $handle]
    close $handle
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} continue
        foreach pin [$clock sources] { set port_clock([name $pin]) [name $clock] }
    }
    delete_clock [all_clocks]

    set targets {shift {} capture {}}
    foreach {group port rise fall} [dict get $window groups] {
        if {![info exists port_clock($port)]} { error "flat: capture mode has no clock on $port" }
        create_clock -name shift_$group -period $sequence -waveform [list $rise $fall] [get_ports $port]
        create_clock -name capture_$group -period $sequence -add \
            -waveform [list [expr {$capture_start + $capture_rise}] [expr {$capture_start + $capture_fall}]] [get_ports $port]
        foreach check {setup hold} {
            set pattern "^set_clock_uncertainty -$check (\\S+) $port_clock($port)$"
            if {![regexp -line $pattern $effective -> uncertainty]} {
                error "flat: no $check uncertainty for $port_clock($port) in capture mode"
            }
            set_clock_uncertainty -$check $uncertainty [get_clocks "shift_$group capture_$group"]
        }
        dict lappend targets shift shift_$group
        dict lappend targets capture capture_$group
        set_propagated_clock [get_clocks "shift_$group capture_$group"]
    }
    foreach change {enable_fall enable_rise} {
        lassign [dict get $window $change] cycle from to
        set start [expr {$cycle * $period}]
        create_clock -name $change -period $sequence -waveform [list $start [expr {$start + $period / 2}]]
        set_input_delay -clock $change -min $from -add_delay [get_ports scan_en]
        set_input_delay -clock $change -max $to -add_delay [get_ports scan_en]
    }

    set handle [open $out/scan_window.tsv w]
    foreach {relation launch kind side} {
        fall_hold enable_fall shift min
        fall_setup enable_fall capture max
        rise_hold enable_rise capture min
        rise_setup enable_rise shift max
    } {
        set count 0
        foreach end [sta::find_timing_paths -from [get_clocks $launch] -to [get_clocks [dict get $targets $kind]] \
                -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
            puts $handle [join [list slack $relation [ns [$end slack]] [name [$end pin]] [name [$end target_clk]]] \t]
            incr count
        }
        puts $handle [join [list paths $relation $count] \t]
    }
    puts $handle end
    close $handle
}

if {$env(FLAT_SCALE_CAPACITANCE)} { file delete $top_parasitics $lane_parasitics }
emit end
close $tsv
puts "flat: $mode $corner finished"

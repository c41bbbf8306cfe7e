source flow/common.tcl
source flow/ldc_top/setup.tcl
source flow/via_resistance.tcl

# The routed top is repaired on its extracted wires, in every mode that the layout
# must close at once, since a repair of one mode alone undoes another's: the shift
# mode's hold cells on the scan inputs cost func setup. The global-route estimates
# read the clock tree's insertion delay too long (0.44 ns at the slow corner), so port
# paths are only judged right here.

# Capture mode joins func and shift here, for scan_en. The lane clocks have no registers
# of their own at the top, so scan_en counts from their pins, and the hold arc of the
# lane's scan_en pin binds (0.77 ns short at u_lane0 at the slow corner without it).
lappend eco_modes capture $constraints_dir/ldc_top_capture.sdc

set ::clock_tree_built 1
foreach suffix {odb def v} {
    file delete [stage_file 5_3_eco $suffix]
}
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
read_db [stage_file $::env(ECO_FROM) odb]
read_wire_rc
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers
run_hook eco_start

# Each corner's parasitics are read under its own name, which the scenes refer to.
# A speed grade may set extraction_vias to kit, and each round's extraction then takes
# the kit's via resistance (flow/via_resistance.tcl).
proc extract_routed {name} {
    if {[info exists ::extraction_vias] && $::extraction_vias eq "kit"} {
        kit_via_resistance
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    set handle [open $::build_dir/$name.spef]
    set text [read $handle]
    close $handle
    foreach corner $::repair_corners {
        set factor [dict get $::capacitance_factor $corner]
        set copy $::build_dir/${name}_$corner.spef
        set handle [open $copy w]
        puts -nonewline $handle [regsub -line {^\*C_UNIT\s+\S+} $text "*C_UNIT $factor"]
        close $handle
        read_spef -name $corner $copy
    }
}

# SCENES
extract_routed eco_0
foreach {mode sdc} $eco_modes {
    set_mode $mode
    foreach corner $repair_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner] -spef $corner
    }
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Cells that are new, resized or moved, with their nets.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

proc touched_nets {before} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

proc measure {label} {
    set ::setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set ::hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    set ::limits [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
    puts [format "eco: %s, setup %.3f ns, hold %.3f ns, %d pins over a load or slew limit, over every mode and corner" \
        $label $::setup $::hold $::limits]
}

# CLOCK SLEW
# repair_design leaves clock nets alone, so a tree cell whose net slews over the
# clock-path limit gets the next drive of its own kind. Where it already has the
# strongest, the loads over the limit are moved behind a new buffer, the strongest
# too, halfway from the driver towards them, so that each edge crosses half the wire.
set clock_split_cell sg13g2_buf_16
proc upsize_clock_drivers {} {
    set block [ord::get_db_block]
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers {}
    set late {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $text] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                dict set drivers [[$load getInst] getName] [$load getInst]
            }
        }
        if {[$iterm isInputSignal]} {
            dict set late [$net getName] $pin $iterm
        }
    }
    set sizes {1 2 4 8 16}
    dict for {name inst} $drivers {
        if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size]} continue
        set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
        if {$next ne ""} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$next]
            puts "eco: clock cell $name sized from ${kind}_$size to ${kind}_$next"
            continue
        }
        set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
        set net [$output getNet]
        if {![dict exists $late [$net getName]]} continue
        set loads [dict get $late [$net getName]]
        lassign [$output getAvgXY] found driver_x driver_y
        set xs {}
        set ys {}
        dict for {pin iterm} $loads {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {($driver_x + ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0) / 2000.0}]
        set y [expr {($driver_y + ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0) / 2000.0}]
        set buffer [$net getName]_split
        insert_buffer -buffer_cell $::clock_split_cell -load_pins [get_pins [dict keys $loads]] \
            -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
        # The names given are stems, to which insert_buffer may add a number.
        set split [[lindex [dict values $loads] 0] getNet]
        $split setSigType CLOCK
        set driver [lindex [lmap iterm [$split getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
        puts [format "eco: clock net %s over its slew limit at %s: %s put ahead of them at %.1f %.1f, driving %s" \
            [$net getName] [join [dict keys $loads] {, }] [$driver getName] $x $y [$split getName]]
    }
}

# LONG WIRES TO THE BANKS
# A speed grade may set eco_bank_wire_limit. Each bank input whose driver stands
# further away than that, in um, then gets a buffer amid the long loads of its net,
# in the first round.
proc buffer_long_bank_inputs {limit} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *u_macro [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [$iterm getAvgXY] found x y
            lassign [$driver getAvgXY] found driver_x driver_y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit * 1000} continue
            dict lappend groups [$net getName] [list $iterm $x $y]
        }
    }
    dict for {name loads} $groups {
        set xs [lmap load $loads { lindex $load 1 }]
        set ys [lmap load $loads { lindex $load 2 }]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2000.0}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2000.0}]
        set pins [lmap load $loads { set iterm [lindex $load 0]; format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -location [list $x $y] -buffer_name eco_bank_input
        puts [format "eco: %d bank inputs of %s buffered at %.1f %.1f" [llength $pins] $name $x $y]
    }
}

# REPAIR ROUNDS
# Each round is judged on a fresh extraction, and the last one only measures.
set bank_wires_pending [info exists eco_bank_wire_limit]
for {set round 1} {1} {incr round} {
    measure "round $round"
    if {($setup >= $eco_setup_margin && $hold >= $eco_hold_margin && !$limits && !$bank_wires_pending) \
        || $round > $eco_rounds} break

    # The port buffers drive the long wires to the south pins, which no earlier stage
    # saw extracted.
    set before [cell_states]
    global_route -start_incremental
    if {$bank_wires_pending} {
        buffer_long_bank_inputs $eco_bank_wire_limit
        set bank_wires_pending 0
    }
    with_port_nets_free repair_design
    upsize_clock_drivers
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    set nets [touched_nets $before]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $nets] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 0
    extract_routed eco_$round
}

# ANTENNAS
# The rerouted nets can break antenna rules again, and their diodes are measured anew.
if {[check_antennas]} {
    repair_port_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt -verbose 0
    extract_routed eco_antennas
    measure "after antenna repair"
}
check_antennas -report_file $build_dir/reports/5_3_eco_antenna.rpt
check_placement

# VERDICT
# A routed top that still misses is not saved, so that no later stage builds on it.
if {$setup < 0 || $hold < 0 || $limits} {
    error [format "eco: ends with setup %.3f ns, hold %.3f ns and %d pins over a limit; no database saved" \
        $setup $hold $limits]
}

run_hook eco_end
save_stage 5_3_eco
set report $build_dir/reports/5_3_eco.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report

set level $::env(POWER_LEVEL)
set layout $::env(POWER_LAYOUT)
set out_dir $::env(POWER_OUT)
set supply 1.2
file mkdir $out_dir

# LIBRARIES AND LAYOUT
# The typical corner, as sign-off times power, with the final DEF and SPEF.
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram $::env(POWER_SRAMS) {
    read_lef $sram_dir/lef/$sram.lef
    read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
}
foreach block [split [string trim [expr {[info exists ::env(POWER_BLOCKS)] ? $::env(POWER_BLOCKS) : ""}]]] {
    lassign [split $block =] lef lib
    read_lef $lef
    read_liberty $lib
}
foreach file [list $layout/6_final.def $layout/6_final.spef] {
    if {![file exists $file]} { error "power: $file is missing" }
}
read_def $layout/6_final.def
read_spef $layout/6_final.spef

# CLOCKS AND PORTS
# The clocks only sort the clock network into its own group; every net's activity
# comes from the simulation.
foreach {clock period waveform} $::env(POWER_CLOCKS) {
    create_clock -name $clock -period $period -waveform [split $waveform /] [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# ACTIVITY
# Each table gives a net's toggles per ns and the share of time it is high. The
# activity goes on every pin of the net, and on the net's input port.
proc load_activity {file} {
    if {![file exists $file]} { error "power: $file is missing" }
    set handle [open $file]
    gets $handle
    set found 0
    set missing 0
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name density duty
        set net [get_nets -quiet $name]
        if {[llength $net] != 1} {
            incr missing
            continue
        }
        incr found
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins]} {
            set_power_activity -pins $pins -density $density -duty $duty
        }
        set port [get_ports -quiet $name]
        if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
    }
    close $handle
    return [list $found $missing]
}

proc power_groups {} {
    with_output_to_variable text { report_power -digits 6 }
    set groups {}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        set number {([-+0-9.eE]+)}
        if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $text -> internal switching leakage total]} {
            error "power: no $group row in report_power"
        }
        dict set groups $group [list $internal $switching $leakage $total]
    }
    return $groups
}

proc unannotated_pins {} {
    with_output_to_variable text { report_activity_annotation }
    if {![regexp -line {^unannotated\s+(\d+)} $text -> count]} {
        set count 0
    }
    return $count
}

# RUNS
set pins [llength [get_pins -hierarchical *]]
set results [open $out_dir/$level.tsv.new w]
puts $results [join {run nets missing_nets unannotated_pins pins total_w internal_w switching_w leakage_w sequential_w combinational_w clock_w macro_w stdcell_w} \t]
set totals {}
foreach run $::env(POWER_RUNS) {
    lassign [load_activity $::env(POWER_ACTIVITY)/$run.tsv] found missing
    set groups [power_groups]
    lassign [dict get $groups Total] internal switching leakage total
    set macro [lindex [dict get $groups Macro] 3]
    set row [list $run $found $missing [unannotated_pins] $pins $total $internal $switching $leakage]
    foreach group {Sequential Combinational Clock Macro} {
        lappend row [lindex [dict get $groups $group] 3]
    }
    lappend row [expr {$total - $macro}]
    puts $results [join $row \t]
    dict set totals $run $total
    puts [format "power: %s %s total %.4f mW, standard cells %.4f mW" $level $run [expr {$total * 1e3}] [expr {($total - $macro) * 1e3}]]
}
close $results

# GRID
# The grid is solved at the named run's power, the highest of its runs when several
# are named. Block instances draw the power that their own level gave them.
if {[info exists ::env(POWER_GRID)] && $::env(POWER_GRID) ne ""} {
    set grid_run ""
    foreach run $::env(POWER_GRID) {
        if {$grid_run eq "" || [dict get $totals $run] > [dict get $totals $grid_run]} {
            set grid_run $run
        }
    }
    load_activity $::env(POWER_ACTIVITY)/$grid_run.tsv
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid_report [open $out_dir/${level}_grid.txt.new w]
    puts $grid_report "run $grid_run"

    if {[info exists ::env(POWER_BLOCK_POWER)] && $::env(POWER_BLOCK_POWER) ne ""} {
        set handle [open $::env(POWER_BLOCK_POWER)]
        while {[gets $handle line] >= 0} {
            lassign $line instance watts
            if {[$block findInst $instance] eq "NULL"} { error "power: no instance $instance for its block power" }
            set_pdnsim_inst_power -inst $instance -power $watts
            puts $grid_report "block $instance $watts"
        }
        close $handle
    }

    # FEED POINTS
    # Sign-off feeds the top at its listed taps, so the strap pins are removed (the
    # straps stay as wires) and one pin per net is made of the taps, each a square of
    # the tapped wire's width.
    set sources {}
    if {[info exists ::env(POWER_SOURCES)] && $::env(POWER_SOURCES) ne ""} {
        set handle [open $::env(POWER_SOURCES)]
        while {[gets $handle line] >= 0} {
            lassign $line net_name layer x y
            dict lappend sources $net_name [list $layer [expr {round($x * 1000)}] [expr {round($y * 1000)}]]
        }
        close $handle
    }
    dict for {net_name points} $sources {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "power: no supply net $net_name" }
        set boxes {}
        foreach point $points {
            lassign $point layer x y
            set tap ""
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
                    if {$x >= [$wire xMin] && $x <= [$wire xMax] && $y >= [$wire yMin] && $y <= [$wire yMax]} {
                        set half [expr {min([$wire getDX], [$wire getDY]) / 2}]
                        set tap [list [expr {max($x - $half, [$wire xMin])}] [expr {max($y - $half, [$wire yMin])}] \
                            [expr {min($x + $half, [$wire xMax])}] [expr {min($y + $half, [$wire yMax])}]]
                        break
                    }
                }
                if {$tap ne ""} break
            }
            if {$tap eq ""} { error "power: no $net_name wire on $layer at $point" }
            lappend boxes [list $layer $tap]
            puts $grid_report "source $net_name $layer $tap"
        }
        set ports [$net getBTerms]
        if {[llength $ports] == 0} { error "power: $net_name has no port to feed" }
        foreach port $ports {
            foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
        }
        set pin [odb::dbBPin_create [lindex $ports 0]]
        foreach box $boxes {
            lassign $box layer tap
            odb::dbBox_create $pin [$tech findLayer $layer] {*}$tap
        }
        $pin setPlacementStatus FIRM
    }

    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0
    foreach net_name {VDD VSS} {
        analyze_power_grid -net $net_name -voltage_file $out_dir/${level}_$net_name.voltage.csv
    }
    close $grid_report
    file rename -force $out_dir/${level}_grid.txt.new $out_dir/${level}_grid.txt
}
file rename -force $out_dir/$level.tsv.new $out_dir/$level.tsv
puts "power: $level done"

# SCAN FLOP TWINS
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}

# Removes a tie cell or buffer once nothing reads its output, then its drivers the same way.
proc remove_if_unread {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $inputs] {
        set drivers {}
        set readers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr readers
            }
        }
        if {$readers == 0 && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers {
                remove_if_unread $driver
            }
        }
    }
}

# The scan twin has two more pins, so the flop is rebuilt under its own name with the
# same connections.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst rename "${name}_replaced"
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
    return $twin
}

# Swaps every flop for its scan twin with SCE on scan_en. Clock gates whose test
# enable synthesis tied low are moved to scan_en too, so that every gated register
# shifts. SCD stays open until the chains are stitched.
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set swapped 0
    set gates 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::scan_twins $master]} {
            set twin [replace_master $inst [$db findMaster [dict get $::scan_twins $master]]]
            [$twin findITerm SCE] connect $enable
            incr swapped
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set test_pin [$inst findITerm SCE]
            set net [$test_pin getNet]
            if {$net eq "NULL" || [string match sg13g2_tie* [driver_master $net]]} {
                set tie ""
                if {$net ne "NULL"} {
                    foreach iterm [$net getITerms] {
                        if {[$iterm isOutputSignal]} {
                            set tie [$iterm getInst]
                        }
                    }
                }
                $test_pin disconnect
                $test_pin connect $enable
                if {$tie ne ""} {
                    remove_if_unread $tie
                }
                incr gates
            }
        }
    }
    puts "scan: $swapped flops swapped, $gates clock gates moved to scan_en"
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

# Drives a scan output port from a chain's last flop, dropping the tie that the RTL left on it.
proc connect_scan_out {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        set drivers {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        $bterm disconnect
        if {[llength $drivers] == 0 && [llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
        foreach driver $drivers {
            remove_if_unread $driver
        }
    }
    $bterm connect $net
}

# Stitches the placed scan flops into equal chains by location: the flops are taken
# row by row in a serpentine and cut into consecutive runs.
proc scan_stitch {chains first_port in_format out_format report {avoid_end {}}} {
    set rows {}
    foreach inst [scan_flops] {
        lassign [$inst getLocation] x y
        lappend rows [list $y $x $inst]
    }
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set order {}
    set band {}
    set band_y ""
    set flip 0
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
        lassign $item y x inst
        set row [expr {$y / $row_height}]
        if {$band_y ne "" && $row != $band_y} {
            lappend order {*}[expr {$flip ? [lreverse $band] : $band}]
            set band {}
            set flip [expr {!$flip}]
        }
        set band_y $row
        lappend band $inst
    }
    lappend order {*}[expr {$flip ? [lreverse $band] : $band}]

    set total [connect_chains $order $chains $first_port $in_format $out_format $report $avoid_end]
    puts "scan: $total flops in $chains chains"
}

# SCAN STITCH IN STRIPS
# Like scan_stitch, but the flops are taken in upright strips of the given width, in
# a serpentine within each strip. On a wide die with scattered logic, rows taken whole
# join flops that lie millimetres apart.
proc scan_stitch_strips {chains first_port in_format out_format report avoid_end width} {
    set keyed {}
    foreach inst [scan_flops] {
        lassign [$inst getLocation] x y
        lappend keyed [list [expr {int($x / ($width * 1e3))}] $y $inst]
    }
    set order {}
    set strip {}
    set current ""
    set flip 0
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lassign $item column y inst
        if {$current ne "" && $column != $current} {
            lappend order {*}[expr {$flip ? [lreverse $strip] : $strip}]
            set strip {}
            set flip [expr {!$flip}]
        }
        set current $column
        lappend strip $inst
    }
    lappend order {*}[expr {$flip ? [lreverse $strip] : $strip}]

    set total [connect_chains $order $chains $first_port $in_format $out_format $report $avoid_end]
    puts "scan: $total flops in $chains chains, strips of $width um"
}

# CHAIN CUTTING
# Cuts the ordered flops into equal consecutive chains, connects them and writes the
# chain report. Chain k runs between the scan ports numbered first_port + k. A flop
# whose name matches one of avoid_end never ends a chain, since a chain may not end on
# a synchronizer's first stage. Returns the number of flops.
proc connect_chains {order chains first_port in_format out_format report avoid_end} {
    set total [llength $order]
    set handle [open $report w]
    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set end [lindex $order $last]
        if {[matches_any [$end getName] $avoid_end]} {
            for {set index [expr {$last - 1}]} {$index >= $first} {incr index -1} {
                set other [lindex $order $index]
                if {![matches_any [$other getName] $avoid_end]} {
                    lset order $index $end
                    lset order $last $other
                    break
                }
            }
        }
        set port [expr {$first_port + $chain}]
        set previous [port_net [format $in_format $port]]
        puts $handle "chain $chain [expr {$last - $first + 1}] [format $in_format $port] [format $out_format $port]"
        for {set index $first} {$index <= $last} {incr index} {
            set inst [lindex $order $index]
            set pin [$inst findITerm SCD]
            $pin disconnect
            $pin connect $previous
            set previous [output_net $inst]
            puts $handle "  [$inst getName]"
        }
        connect_scan_out [format $out_format $port] $previous
        set first [expr {$last + 1}]
    }
    close $handle
    return $total
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

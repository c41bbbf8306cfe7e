# LEAVES
# The clock-path limit in the constraints is a ceiling for the whole network. Given it
# alone, the tree builder would take it as its aim at the registers and double their
# slew, so both levels keep the libraries' own aim at the slow corner.
set clock_leaf_slew 0.0836

# CLOCK ARRIVALS
proc pin_arrival {clock pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "cts: no clock arrival at $pin"
}

# SRAM CLOCK LEAD
# A macro that leads the registers by more than planned gets delay cells ahead of its
# buffer, at most four.
proc lead_srams {clock sram_buffers} {
    set mean [mean_clock_arrival $clock slow]
    dict for {buffer pin} $sram_buffers {
        for {set step 0} {$step < 4} {incr step} {
            set lead [expr {$mean - [pin_arrival $clock $pin slow]}]
            puts [format "cts: %s leads the registers by %.3f ns" [$buffer getName] $lead]
            if {$lead < $::sram_clock_lead + $::sram_clock_tolerance} break
            set location [$buffer getLocation]
            insert_buffer -buffer_cell $::sram_clock_delay -net [[$buffer findITerm A] getNet] \
                -load_pins [list [$buffer getName]/A] \
                -location [list [expr {[lindex $location 0] / 1e3}] [expr {[lindex $location 1] / 1e3}]] \
                -buffer_name [$buffer getName]_delay -net_name [$buffer getName]_delay_net
            detailed_placement
            estimate_parasitics -placement
        }
    }
}

# PORT BUDGETS
# The port delays count from the mean register arrival, which the tree has just set.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# TIMING REPAIR
proc repair_after_tree {} {
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    check_placement
    estimate_parasitics -placement
}

# SCAN ENABLE
# Counts the pins that a net reaches through buffers and inverters, and those cells.
proc scan_enable_tree {net} {
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            incr loads
            continue
        }
        incr buffers
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                lassign [scan_enable_tree [$pin getNet]] more deeper
                incr loads $more
                incr buffers $deeper
            }
        }
    }
    return [list $loads $buffers]
}

# TRUNKS
# A trunk is a chain of strong buffers from a far pin to a hub, one at the farthest row
# site within the spacing. Where no row lies within reach (a channel without rows, a
# macro), the next free site takes the buffer.
proc row_boxes {} {
    set boxes {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Rows lie on one pitch from the core's lower edge.
proc free_site {boxes x y} {
    set core [[ord::get_db_block] getCoreArea]
    set pitch [expr {[lindex [dict get $boxes [lindex [dict keys $boxes] 0]] 0 2] - [lindex [dict keys $boxes] 0]}]
    set low [expr {[$core yMin] + ($y - [$core yMin]) / $pitch * $pitch}]
    if {![dict exists $boxes $low]} {
        return 0
    }
    foreach span [dict get $boxes $low] {
        lassign $span left right high
        if {$y < $high && $x >= $left && $x < $right} {
            return 1
        }
    }
    return 0
}

proc nearest_row_point {boxes x y} {
    set best {}
    dict for {low spans} $boxes {
        foreach span $spans {
            lassign $span left right high
            set px [expr {min(max($x, $left), $right - 1)}]
            set py [expr {min(max($y, $low), $high - 1)}]
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $px $py]
            }
        }
    }
    return [lrange $best 1 2]
}

# From a pin on an edge into the nearest row, along that edge to the hub's line, then
# straight to the hub. A pin with no row within reach runs along its edge to the hub's
# line first, so that its long wire goes straight. Points are in database units.
proc trunk_route {boxes x y hub_x hub_y reach} {
    lassign [nearest_row_point $boxes $x $y] row_x row_y
    set horizontal [expr {abs($row_y - $y) >= abs($row_x - $x)}]
    if {abs($row_y - $y) + abs($row_x - $x) > $reach} {
        if {$horizontal} {
            return [list $x $y $hub_x $y $hub_x $hub_y]
        }
        return [list $x $y $x $hub_y $hub_x $hub_y]
    }
    if {$horizontal} {
        return [list $x $y $x $row_y $hub_x $row_y $hub_x $hub_y]
    }
    return [list $x $y $row_x $y $row_x $hub_y $hub_x $hub_y]
}

proc trunk_sites {boxes points spacing} {
    set step 2000
    set sites {}
    set last {}
    set candidate {}
    set travelled 0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq ""} break
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set count [expr {max(1, $length / $step)}]
        for {set index 0} {$index <= $count} {incr index} {
            set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
            set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
            set here [expr {$travelled + $length * $index / $count}]
            if {![free_site $boxes $x $y]} continue
            if {$last eq ""} {
                lappend sites [list $x $y]
                set last $here
                continue
            }
            if {$here - $last <= $spacing} {
                set candidate [list $x $y $here]
                continue
            }
            if {$candidate ne ""} {
                lappend sites [lrange $candidate 0 1]
                set last [lindex $candidate 2]
                set candidate {}
                if {$here - $last <= $spacing} {
                    set candidate [list $x $y $here]
                    continue
                }
            }
            lappend sites [list $x $y]
            set last $here
        }
        set travelled [expr {$travelled + $length}]
    }
    if {$candidate ne "" && $travelled - $last > $spacing} {
        lappend sites [lrange $candidate 0 1]
    }
    return $sites
}

# Buffers the net from its driver to the given loads along the route and returns the
# new nets, first to last. A trunk from a pin is a data path in the modes where that pin
# is no clock, and repairs there would size its buffers down or take them out, so the
# buffers are kept from them.
proc build_trunk {name net loads points master spacing} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set sites [trunk_sites $::trunk_rows $points [expr {round($spacing * 1e3)}]]
    if {![llength $sites]} {
        error "cts: no row site on the way of $name"
    }
    set nets {}
    set driven $net
    set index 0
    foreach site $sites {
        lassign $site x y
        set buffer [odb::dbInst_create $block $cell ${name}_$index]
        set next [odb::dbNet_create $block ${name}_${index}_net]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $driven
        [$buffer findITerm X] connect $next
        $buffer setLocation [expr {$x - [$cell getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        lappend nets $next
        set driven $next
        incr index
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
    }
    set length 0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    puts [format "cts: trunk %s, %d x %s over %.0f um" $name $index $master [expr {$length / 1e3}]]
    return $nets
}

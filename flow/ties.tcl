# SHARED TIE CELLS
# Every pin that synthesis tied to a constant is regrouped under ties of its value, at
# most max_fanout pins a tie and every pin of a group inside a box of span um, with the
# tie at the centre of the box. Ties of ports and nets under dont_touch are left alone.
set tie_masters {0 sg13g2_tielo 1 sg13g2_tiehi}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Timing-driven placement may have buffered a constant net. The buffers and inverters
# on it are taken out and their loads tied directly, an inverter's to the other value.
proc constant_loads {net value loads_name removed_name} {
    upvar 1 $loads_name loads $removed_name removed
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind] && ![$inst isDoNotTouch]} {
            set next [[output_iterm $inst] getNet]
            if {$next ne "NULL" && [llength [$next getBTerms]] == 0 && ![$next isDoNotTouch]} {
                lappend removed $inst
                constant_loads $next [expr {$kind eq "inv" ? !$value : $value}] loads removed
                continue
            }
        }
        lassign [$iterm getAvgXY] placed x y
        if {!$placed} {
            lassign [$inst getLocation] x y
        }
        dict lappend loads $value [list $x $y $iterm]
    }
}

proc drop_instance {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} \
                && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

# West first, then south.
proc sort_pins {pins} {
    return [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
}

proc share_ties {max_fanout span} {
    set block [ord::get_db_block]
    set ties {}
    set removed {}
    set loads [dict create 0 {} 1 {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_tie* [$master getName]] || [$inst isDoNotTouch]} continue
        set net [[output_iterm $inst] getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [$net isDoNotTouch])} continue
        lappend ties $inst
        if {$net ne "NULL"} {
            set value [expr {[$master getName] eq [dict get $::tie_masters 1]}]
            constant_loads $net $value loads removed
        }
    }
    set pins 0
    foreach {value items} $loads {
        foreach item $items {
            [lindex $item 2] disconnect
            incr pins
        }
    }
    foreach inst [concat $ties $removed] {
        drop_instance $inst
    }

    # GROUPS
    # Each group starts from the free pin farthest west (then south) and takes the
    # nearest free pins while its box stays within span.
    set span [expr {round($span * 1e3)}]
    set added 0
    set largest 0
    foreach {value items} $loads {
        set master [[ord::get_db] findMaster [dict get $::tie_masters $value]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                set output [$mterm getName]
            }
        }
        set free [sort_pins $items]
        while {[llength $free] > 0} {
            lassign [lindex $free 0] seed_x seed_y
            set by_distance [lsort -integer -index 0 [lmap item $free {
                lassign $item x y
                list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $item
            }]]
            set group {}
            set rest {}
            lassign [list $seed_x $seed_x $seed_y $seed_y] x_min x_max y_min y_max
            foreach entry $by_distance {
                set item [lindex $entry 1]
                lassign $item x y
                set low_x [expr {min($x_min, $x)}]
                set high_x [expr {max($x_max, $x)}]
                set low_y [expr {min($y_min, $y)}]
                set high_y [expr {max($y_max, $y)}]
                if {[llength $group] < $max_fanout && $high_x - $low_x <= $span && $high_y - $low_y <= $span} {
                    lappend group $item
                    lassign [list $low_x $high_x $low_y $high_y] x_min x_max y_min y_max
                } else {
                    lappend rest $item
                }
            }
            set free [sort_pins $rest]

            set name tie_$added
            while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
                append name _
            }
            set tie [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $output] connect $net
            foreach item $group {
                [lindex $item 2] connect $net
            }
            $tie setLocation [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
            $tie setPlacementStatus PLACED
            # Repair would give every macro pin a tie of its own again.
            $net setDoNotTouch 1
            set largest [expr {max($largest, [llength $group])}]
            incr added
        }
    }
    puts "ties: [llength $ties] tie cells and [llength $removed] buffers on constant nets replaced by\
        $added ties for $pins pins, at most $largest pins a tie"
}

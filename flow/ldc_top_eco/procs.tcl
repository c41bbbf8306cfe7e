# LOADING
# The ECO's stages read a database by its path, since the first one reads release 1.0's.
proc load_base {path} {
    define_corners {*}$::repair_corners
    foreach ::corner $::repair_corners {
        lassign [dict get $::corner_names $::corner] cells macros
        read_liberty -corner $::corner $::env(PLATFORM_DIR)/lib/$cells.lib
        foreach name $::macro_names {
            read_liberty -corner $::corner [macro_library $name $macros]
        }
    }
    set ::corner [lindex $::repair_corners 0]
    set ::session_corners $::repair_corners
    read_db $path
    read_constraints
}

# EDITS
# Every net that gains or loses a pin is noted, for the sweep and the reroute.
set touched_nets {}
set new_instances {}
set removed_cells {}
set tie_nets {}
set max_fanout 8
set cell_pattern {^sg13g2_(buf|inv)_\d+$}

proc touch {net} {
    lappend ::touched_nets [$net getName]
}

# A tie or port net, or a cell of the test-mode repair, that repair must leave alone is
# freed for the moment of the edit.
proc connect_pin {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    set inst [$iterm getInst]
    set kept_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        touch $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    $inst setDoNotTouch $kept_inst
    touch $net
}

proc unique_name {base} {
    set block [ord::get_db_block]
    set name $base
    set count 0
    while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        set name ${base}_[incr count]
    }
    return $name
}

proc create_cell {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell [unique_name $name]]
    lappend ::new_instances $inst
    return $inst
}

proc output_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [unique_name [$inst getName]_$pin]]
        $iterm connect $net
    }
    return $net
}

# The database keeps the brackets of a register's bit escaped, as the netlist reader left
# them, so that no later reader takes them for a bus index.
proc escaped {name} {
    string map [list \[ \\\[ \] \\\]] $name
}

proc find_instance {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}

proc function_of {master} {
    regsub {_\d+$} $master {} function
    return $function
}

# REFERENCES
# A cone's source is a port, a boundary output, a gate of release 1.0, a copied gate or
# a constant, each as cones.py writes it.
proc reference_net {reference} {
    lassign $reference kind name pin function
    set block [ord::get_db_block]
    switch $kind {
        port {
            return [with_room [nearest_copy [port_net $name] 0 0]]
        }
        out {
            set inst [find_instance $name]
            if {$inst eq "NULL"} {
                error "eco: no instance $name in the layout"
            }
            return [with_room [output_pin_net $inst $pin]]
        }
        gate {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [function_of [[$inst getMaster] getName]] eq $function} {
                set net [output_pin_net $inst $pin]
                if {[has_room $net] || ![dict exists $::fallbacks $name]} {
                    return [with_room $net]
                }
            }
            if {![dict exists $::fallbacks $name]} {
                error "eco: gate $name of release 1.0 is not in the layout"
            }
            return [copied_net [dict get $::fallbacks $name] eco_rebuilt]
        }
        cell {
            return [copied_net [dict get $::cone_cells $name] eco_cell]
        }
        const {
            return [tie_net $name]
        }
    }
    error "eco: unknown source $reference"
}

set copied {}
proc copied_net {item prefix} {
    lassign $item name master output inputs
    if {[dict exists $::copied $prefix/$name]} {
        return [dict get $::copied $prefix/$name]
    }
    set inst [create_cell $master ${prefix}[string trim $name _]]
    set net [odb::dbNet_create [ord::get_db_block] [unique_name [$inst getName]_net]]
    [$inst findITerm $output] connect $net
    touch $net
    dict set ::copied $prefix/$name $net
    foreach input $inputs {
        lassign $input pin source
        connect_pin [$inst findITerm $pin] [reference_net $source]
    }
    return $net
}

# Each constant pin gets a tie of its own, kept from repair like the placement's ties.
set tie_masters {0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}}
proc tie_net {value} {
    lassign [dict get $::tie_masters $value] master pin
    set inst [create_cell $master eco_tie]
    set net [odb::dbNet_create [ord::get_db_block] [unique_name [$inst getName]_net]]
    [$inst findITerm $pin] connect $net
    lappend ::tie_nets [$net getName]
    touch $net
    return $net
}

# The buffer that layout put between an output port and its logic.
proc port_buffer_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                return [$inst findITerm A]
            }
        }
    }
    error "eco: output $name has no port buffer"
}

# SWEEP
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {![regexp {^sg13g2_(s?dfr|s?dfb|dl|s?lgcp|fill|decap)} [$master getName]]}]
}

proc remove_instance {inst} {
    # A copied gate that the sweep finds unread leaves the new cells, not release 1.0.
    set index [lsearch -exact $::new_instances $inst]
    if {$index >= 0} {
        set ::new_instances [lreplace $::new_instances $index $index]
    } else {
        lappend ::removed_cells [list [$inst getName] [[$inst getMaster] getName]]
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            touch $net
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch $kept
        }
    }
    odb::dbInst_destroy $inst
}

proc diode {iterm} {
    expr {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]}
}

proc sweep_unread {} {
    set block [ord::get_db_block]
    set queue [lsort -unique $::touched_nets]
    while {[llength $queue]} {
        set name [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
        set drivers {}
        set readers 0
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } elseif {[diode $iterm]} {
                lappend diodes [$iterm getInst]
            } else {
                incr readers
            }
        }
        if {$readers} continue
        if {[llength $drivers] && ![removable [lindex $drivers 0]]} continue
        foreach inst [concat $diodes $drivers] {
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other ne "NULL" && $other ne $net && [$iterm isInputSignal]} {
                    lappend queue [$other getName]
                }
            }
            remove_instance $inst
        }
        odb::dbNet_destroy $net
    }
}

# FIRST PLACES
# Nets of many pins (clocks, resets, scan_en) say nothing of where a cell belongs, and
# are read only for a cell that has no other placed neighbour. A cell that still has
# none goes to the centre of the others.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_new_cells {cells {again {}}} {
    set placed {}
    foreach inst $cells {
        if {[$inst getPlacementStatus] ne "NONE" && $again eq ""} {
            dict set placed $inst 1
        }
    }
    foreach largest {12 100000} {
        for {set pass 0} {$pass < 100} {incr pass} {
            set moved 0
            foreach inst $cells {
                if {[dict exists $placed $inst]} continue
                set points [neighbour_points $inst $cells $placed $largest]
                if {![llength $points]} continue
                set_centre $inst $points
                dict set placed $inst 1
                incr moved
            }
            if {!$moved} break
        }
    }
    set points {}
    foreach inst $cells {
        if {[dict exists $placed $inst]} {
            lappend points [pin_centre [lindex [$inst getITerms] 0]]
        }
    }
    foreach inst $cells {
        if {![dict exists $placed $inst]} {
            if {![llength $points]} {
                error "eco: no placed neighbour for [$inst getName]"
            }
            set_centre $inst $points
        }
    }
}

proc neighbour_points {inst cells placed largest} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $largest} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {$neighbour in $cells && ![dict exists $placed $neighbour]} continue
            if {[$neighbour getPlacementStatus] eq "NONE"} continue
            lappend points [pin_centre $other]
        }
    }
    return $points
}

proc set_centre {inst points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set master [$inst getMaster]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2)}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# COPIES OF A SOURCE
# The nets that carry a net's value through buffers and inverter pairs, each with its
# driver's place and its readers.
proc net_copies {net} {
    set copies {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current parity]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        set readers 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal] || [diode $iterm]} continue
            incr readers
            set inst [$iterm getInst]
            if {![regexp $::cell_pattern [[$inst getMaster] getName] -> kind]} continue
            set inverts [expr {$kind eq "inv"}]
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend queue [$pin getNet] [expr {$parity ^ $inverts}]
                }
            }
        }
        if {$parity == 0} {
            lappend copies [list $current $readers]
        }
    }
    return $copies
}

proc net_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_centre $iterm]
        }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The nearest copy with room under the fanout limit, or the nearest one if none has it.
# A port's own net is taken only where it has no buffer.
proc nearest_copy {net x y {exclude {}}} {
    set best {}
    foreach item [net_copies $net] {
        lassign $item copy readers
        if {[llength [$copy getBTerms]] || [$copy getName] in $exclude} continue
        lassign [net_place $copy] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        set full [expr {$readers >= $::max_fanout}]
        set key [list $full $distance]
        if {$best eq "" || [lindex $best 0 0] > $full || ([lindex $best 0 0] == $full && [lindex $best 0 1] > $distance)} {
            set best [list $key $copy]
        }
    }
    if {$best eq ""} {
        return $net
    }
    return [lindex $best 1]
}

# A source whose every copy is at the fanout limit gets a buffer that takes one of its
# readers besides the new one, so that its own fanout stays as it was. A gate of
# release 1.0 is copied from its own inputs instead, where cones.py gave its inputs.
proc has_room {net} {
    foreach item [net_copies $net] {
        lassign $item copy readers
        if {![llength [$copy getBTerms]] && $readers < $::max_fanout} {
            return 1
        }
    }
    return 0
}

proc with_room {net} {
    if {[has_room $net]} {
        return $net
    }
    set taken ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![diode $iterm] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
            set taken $iterm
            break
        }
    }
    if {$taken eq ""} {
        return $net
    }
    set buffer [create_cell sg13g2_buf_2 eco_split]
    set copy [odb::dbNet_create [ord::get_db_block] [unique_name [$buffer getName]_net]]
    [$buffer findITerm X] connect $copy
    touch $copy
    connect_pin $taken $copy
    connect_pin [$buffer findITerm A] $net
    return $copy
}

proc rebind_sources {} {
    set moved 0
    foreach inst $::new_instances {
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[[$iterm getMTerm] getName] in {CLK SCD}} continue
            if {[string match eco_* [$net getName]] || [$net isDoNotTouch] && ![llength [$net getBTerms]]} continue
            set own {}
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend own [[$pin getNet] getName]
                }
            }
            set copy [nearest_copy $net $x $y $own]
            if {$copy ne $net} {
                connect_pin $iterm $copy
                incr moved
            }
        }
    }
    puts "eco: $moved pins moved to a nearer copy of their source"
}

# CLOCKS
# A new register joins the nearest leaf of its clock's tree that has room and whose
# arrival lies near the tree's mean, below the clock gate, mux or port that clocks it in
# the patch. The nearest leaf alone can be a short branch near the root: one with a
# single sink clocked a new flop 0.81 ns before the mean, which broke the port skew bar
# of 0.6 ns and missed hold by 0.39 ns on the scan path into its neighbour. A window of
# 0.25 ns sent the flops to leaves 700 um away, whose wires broke the clock slew limit.
set clock_window 0.45e-9
set leaf_arrivals {}
set root_means {}

proc sequential {inst} {
    regexp {^sg13g2_(s?dfr|s?dfb|s?lgcp|dl)} [[$inst getMaster] getName]
}

# The latest arrival at the clock pin of a leaf's first register, on release 1.0's
# extraction. The first call for each leaf and each root comes before the edits, and its
# figures are kept, so that every later choice reads the same arrivals.
proc leaf_arrival {leaf} {
    set name [$leaf getName]
    if {[dict exists $::leaf_arrivals $name]} {
        return [dict get $::leaf_arrivals $name]
    }
    set arrival ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal] || ![sequential [$iterm getInst]]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            set value [$path arrival]
            if {$arrival eq "" || $value > $arrival} {
                set arrival $value
                regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> ::leaf_clocks($name)
            }
        }
        $paths finish
        break
    }
    dict set ::leaf_arrivals $name $arrival
    return $arrival
}

proc choose_leaf {inst root} {
    set block [ord::get_db_block]
    lassign $root kind name pin
    if {$kind eq "port"} {
        set net [[$block findBTerm $name] getNet]
    } else {
        set net [[[find_instance $name] findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set leaves {}
    set total 0.0
    set weight 0
    foreach item [net_copies $net] {
        lassign $item leaf readers
        set sinks {}
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal] && [sequential [$iterm getInst]] && [$iterm getInst] ne $inst} {
                lappend sinks [pin_centre $iterm]
            }
        }
        if {![llength $sinks]} continue
        set arrival [leaf_arrival $leaf]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival * [llength $sinks]}]
            incr weight [llength $sinks]
        }
        lappend leaves [list $leaf $readers $sinks $arrival]
    }
    # The target is the mean register arrival of the leaves' clock at the slow corner,
    # as the port budgets and sign-off's port skew count it.
    if {![dict exists $::root_means $root]} {
        set clock ""
        foreach item $leaves {
            set leaf_name [[lindex $item 0] getName]
            if {[info exists ::leaf_clocks($leaf_name)]} {
                set clock $::leaf_clocks($leaf_name)
                break
            }
        }
        if {$clock eq ""} {
            error "eco: no leaf of $root has a timed register"
        }
        dict set ::root_means $root [expr {[mean_clock_arrival $clock slow] * 1e-9}]
    }
    set mean [dict get $::root_means $root]
    set best {}
    foreach item $leaves {
        lassign $item leaf readers sinks arrival
        if {$arrival eq "" || abs($arrival - $mean) > $::clock_window} continue
        set distance 0
        foreach point $sinks {
            set distance [expr {$distance + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        }
        set distance [expr {$distance / [llength $sinks]}]
        set full [expr {$readers >= $::max_fanout}]
        if {$best eq "" || [lindex $best 0] > $full || ([lindex $best 0] == $full && [lindex $best 1] > $distance)} {
            set best [list $full $distance $leaf $readers $sinks $arrival $mean]
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of $root clocks a register within [expr {$::clock_window * 1e9}] ns of the mean arrival"
    }
    return $best
}

# A flop whose leaf lies farther than the reach gets a leaf buffer of its own, placed
# beside the leaf's driver and driven from its input, so that the long wire hangs on a
# strong driver and the branch above gains only a short stub. A new flop joined straight
# to a leaf 342 um away, whose driver was an sg13g2_buf_1, saw a 0.41 ns clock edge at
# the typical corner, and a buffer beside the flop put the same wire on the branch above,
# whose pins then saw 0.36 ns at the slow corner.
set clock_reach 100000
set clock_leaf_master sg13g2_buf_8
set clock_leaf_inverter sg13g2_inv_8

proc join_clock {inst root} {
    lassign [choose_leaf $inst $root] full distance leaf readers sinks arrival mean
    set driver [$leaf getFirstOutput]
    if {$distance > $::clock_reach && $driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set source [[$driver getInst] findITerm A]
        # The tree's stages may invert, so the new leaf keeps the sense of the one it copies.
        set master $::clock_leaf_master
        set output X
        if {[string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} {
            set master $::clock_leaf_inverter
            set output Y
        }
        set buffer [create_cell $master eco_clock_leaf]
        lassign [[$driver getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set ::planned [$buffer getName] [list $x $y]
        set net [odb::dbNet_create [ord::get_db_block] [unique_name [$buffer getName]_net]]
        $net setSigType CLOCK
        [$buffer findITerm $output] connect $net
        touch $net
        connect_pin [$buffer findITerm A] [$source getNet]
        connect_pin [$inst findITerm CLK] $net
        puts [format "eco: %s gets leaf buffer %s (%s) beside %s, %.1f um from its leaf" [$inst getName] \
            [$buffer getName] [[$buffer getMaster] getName] [[$driver getInst] getName] [expr {$distance / 1e3}]]
        return
    }
    connect_pin [$inst findITerm CLK] $leaf
    puts [format "eco: %s joins clock leaf %s (%d sinks before, %.1f um away, arrival %.3f ns against a mean of %.3f)" \
        [$inst getName] [$leaf getName] $readers [expr {$distance / 1e3}] [expr {$arrival * 1e9}] [expr {$mean * 1e9}]]
}

# SCAN CHAINS
# The top's chains as placement stitched them, chain number to ports and flops.
proc read_chains {path} {
    set chains {}
    set handle [open $path]
    foreach line [split [string trim [read $handle]] \n] {
        if {[regexp {^chain (\d+) (\d+) (\S+) (\S+)$} $line -> chain count scan_in scan_out]} {
            dict set chains $chain [list $scan_in $scan_out {}]
            set current $chain
        } elseif {[regexp {^  (\S+)$} $line -> flop]} {
            dict set chains $current [lreplace [dict get $chains $current] 2 2 \
                [concat [lindex [dict get $chains $current] 2] [list $flop]]]
        } else {
            error "eco: unread line in $path: $line"
        }
    }
    close $handle
    return $chains
}

proc write_chains {chains path} {
    set handle [open $path w]
    set lengths {}
    dict for {chain item} $chains {
        lassign $item scan_in scan_out flops
        puts $handle "chain $chain [llength $flops] $scan_in $scan_out"
        foreach flop $flops {
            puts $handle "  $flop"
        }
        lappend lengths [llength $flops]
    }
    close $handle
    set low [tcl::mathfunc::min {*}$lengths]
    set high [tcl::mathfunc::max {*}$lengths]
    puts [format "eco: chains of %d to %d flops (%.1f%%)" $low $high [expr {100.0 * ($high - $low) / $low}]]
    if {$high > 1.05 * $low} {
        error "eco: the chains differ by more than 5% in length"
    }
}

# The pin that a chain's element takes its scan data on: a flop's SCD or a scan output.
proc scan_input {element} {
    set block [ord::get_db_block]
    set inst [$block findInst $element]
    if {$inst ne "NULL"} {
        return [list iterm [$inst findITerm SCD]]
    }
    return [list bterm [$block findBTerm $element]]
}

proc reconnect_scan {pin net} {
    lassign $pin kind object
    if {$kind eq "iterm"} {
        connect_pin $object $net
        return
    }
    set old [$object getNet]
    if {$old ne "NULL"} {
        touch $old
        $object disconnect
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $object connect $net
    $net setDoNotTouch $kept
    touch $net
}

# A new flop goes after the nearest flop of the top's chains, or before it where it
# would end a chain that must not end on it.
proc stitch {inst} {
    lassign [$inst getLocation] x y
    set block [ord::get_db_block]
    set best {}
    dict for {chain item} $::chains {
        set index 0
        foreach flop [lindex $item 2] {
            lassign [[$block findInst $flop] getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $chain $index]
            }
            incr index
        }
    }
    lassign $best distance chain index
    lassign [dict get $::chains $chain] scan_in scan_out flops
    set last [expr {$index == [llength $flops] - 1}]
    if {$last && [matches_any [$inst getName] $::scan_avoid_end]} {
        set after [expr {$index - 1}]
    } else {
        set after $index
    }
    if {$after < 0} {
        set source_net [[lindex [scan_input [lindex $flops 0]] 1] getNet]
    } else {
        set source_net [[[$block findInst [lindex $flops $after]] findITerm Q] getNet]
    }
    set next [expr {$after + 1 < [llength $flops] ? [lindex $flops [expr {$after + 1}]] : $scan_out}]
    reconnect_scan [scan_input $next] [output_pin_net $inst Q]
    connect_pin [$inst findITerm SCD] $source_net
    dict set ::chains $chain [list $scan_in $scan_out [linsert $flops [expr {$after + 1}] [$inst getName]]]
    puts [format "eco: %s stitched into chain %d after %s, %.1f um away" [$inst getName] $chain \
        [expr {$after < 0 ? $scan_in : [lindex $flops $after]}] [expr {$distance / 1e3}]]
}

# A removed register leaves its chain, its neighbours joined.
proc unstitch {inst} {
    set name [$inst getName]
    dict for {chain item} $::chains {
        lassign $item scan_in scan_out flops
        set index [lsearch -exact $flops $name]
        if {$index < 0} continue
        set source [[$inst findITerm SCD] getNet]
        set next [expr {$index + 1 < [llength $flops] ? [lindex $flops [expr {$index + 1}]] : $scan_out}]
        reconnect_scan [scan_input $next] $source
        dict set ::chains $chain [list $scan_in $scan_out [lreplace $flops $index $index]]
        return
    }
    error "eco: $name is in no top chain"
}

# REPORTS
proc report_moves {start planned path} {
    set moved 0
    set handle [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} continue
        lassign [dict get $start $name] status x y master
        lassign [$inst getLocation] nx ny
        if {$nx != $x || $ny != $y || [[$inst getMaster] getName] ne $master} {
            puts $handle "$name $master $x $y -> [[$inst getMaster] getName] $nx $ny"
            incr moved
        }
    }
    # New cells by name, since repair and the sweep may have taken some of them out.
    set largest 0
    foreach name [dict keys $planned] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        lassign [dict get $planned $name] px py
        set distance [expr {(abs($x - $px) + abs($y - $py)) / 1e3}]
        set largest [expr {max($largest, $distance)}]
        puts $handle [format "new %s %s at %.2f %.2f, planned %.2f %.2f, moved %.1f um" [$inst getName] \
            [[$inst getMaster] getName] [expr {$x / 1e3}] [expr {$y / 1e3}] [expr {$px / 1e3}] [expr {$py / 1e3}] $distance]
    }
    close $handle
    puts [format "eco: new cells legalized at most %.1f um from their planned places" $largest]
    puts "eco: $moved start cells moved or resized"
    if {$moved} {
        error "eco: start cells moved; see $path"
    }
}

proc new_register_pins {} {
    set pins {}
    foreach item $::eco_registers {
        lappend pins [lindex $item 0]/D
    }
    foreach item $::eco_points {
        lassign $item name pin
        if {$name ne "port" && $pin ni {RESET_B}} {
            lappend pins $name/$pin
        }
    }
    return [lsort -unique $pins]
}

proc report_new_paths {path label} {
    set handle [open $path w]
    puts $handle "# Paths into the changed pins $label"
    close $handle
    report_worst_slack -max -digits 3 >> $path
    report_worst_slack -min -digits 3 >> $path
    foreach pin [new_register_pins] {
        set found [get_pins -quiet $pin]
        if {$found eq ""} continue
        report_checks -path_delay max -to $found -format end -digits 3 >> $path
        report_checks -path_delay min -to $found -format end -digits 3 >> $path
    }
    set from {}
    foreach item $::eco_registers {
        lappend from [lindex $item 0]/CLK
    }
    if {[llength $from]} {
        report_checks -path_delay max -from [get_pins $from] -group_path_count [llength $from] -format end -digits 3 >> $path
        report_checks -path_delay min -from [get_pins $from] -group_path_count [llength $from] -format end -digits 3 >> $path
        report_checks -path_delay max -from [get_pins $from] -fields {slew cap fanout} -digits 3 >> $path
    }
}

# The cells added and removed, and the nets to reroute, for the run record and sign-off.
proc write_lists {dir start} {
    set block [ord::get_db_block]
    set handle [open $dir/eco_added.txt w]
    foreach inst [$block getInsts] {
        if {![dict exists $start [$inst getName]]} {
            puts $handle "[$inst getName] [[$inst getMaster] getName]"
        }
    }
    close $handle
    set handle [open $dir/eco_removed.txt w]
    foreach item $::removed_cells {
        if {![dict exists $start [lindex $item 0]]} continue
        puts $handle [join $item]
    }
    close $handle
    set handle [open $dir/eco_nets.txt w]
    foreach name [lsort -unique $::touched_nets] {
        if {[$block findNet $name] ne "NULL"} {
            puts $handle $name
        }
    }
    close $handle
}

# ROUTING
set eco_antenna_rounds 3

proc route_violations {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] [$inst getPlacementStatus]
    }
    return $names
}

proc with_start_locked {start script} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    uplevel 1 $script
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name]} {
            $inst setPlacementStatus [dict get $start $name]
        }
    }
}

# REPAIR
# Start cells and every net that the edit left alone are kept from the repairs, which
# then buffer and size the new cells and the changed nets alone. With the nets left
# free it put 33 buffers on 30 nets for a patch that needed 6.
proc with_start_kept {start script} {
    set block [ord::get_db_block]
    set freed {}
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend freed $inst
        }
    }
    set changed {}
    foreach name $::touched_nets {
        dict set changed $name 1
    }
    foreach net [$block getNets] {
        if {![dict exists $changed [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 1
            lappend freed $net
        }
    }
    uplevel 1 $script
    foreach object $freed {
        $object setDoNotTouch 0
    }
}

# Every net of a cell that the start lacks has new pins.
proc touch_new_cells {start} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                touch $net
            }
        }
    }
}

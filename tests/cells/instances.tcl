source flow/common.tcl
source flow/$design/setup.tcl
set stage $::env(CELLS_STAGE)
set out $::env(CELLS_OUT)

if {$stage eq "synth"} {
    read_views
    read_verilog $netlist
    link_design $design
} else {
    read_db [stage_file $stage odb]
}
set block [ord::get_db_block]

proc microns {value} {
    return [format %.1f [expr {$value / 1e3}]]
}

# Clock pins by their LEF use, or by name where the abstract of a partition says SIGNAL.
proc clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [string match -nocase *clk [$mterm getName]]} {
            return 1
        }
    }
    return 0
}

proc constant_net {net} {
    if {[$net getSigType] in {POWER GROUND}} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# TIES AND DIODES
# A tie gets its fanout and the distance to its farthest load, a diode the kind of net
# it sits on.
proc tie_notes {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set placed [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
        if {$placed} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [$inst getLocation] x y
            }
        }
        set fanout 0
        set farthest 0
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            incr fanout
            if {$placed} {
                lassign [$load getAvgXY] found load_x load_y
                set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
                set farthest [expr {max($farthest, $distance)}]
            }
        }
        incr fanout [llength [[$iterm getNet] getBTerms]]
        return "fanout=$fanout distance=[expr {$placed ? [microns $farthest] : {-}}]"
    }
    return "fanout=0 distance=-"
}

proc diode_notes {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set block_pin 0
        foreach other [$net getITerms] {
            if {[[$other getInst] isBlock]} {
                set block_pin 1
            }
        }
        return "net=[$net getName] clock=[clock_net $net] constant=[constant_net $net] block=$block_pin"
    }
    return "net=-"
}

# DUMP
set handle [open $out w]
puts $handle "# $design $stage [llength [$block getInsts]] instances"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set notes ""
    if {[string match sg13g2_tie* $name]} {
        set notes [tie_notes $inst]
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        set notes [diode_notes $inst]
    }
    puts $handle [join [list [$inst getName] $name [$master getType] $notes] \t]
}
close $handle
puts "instances: [llength [$block getInsts]] of $design at $stage written to $out"

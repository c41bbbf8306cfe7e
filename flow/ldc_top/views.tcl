source flow/common.tcl
source flow/ldc_top/setup.tcl
load_stage 6_final

# NETLIST
write_verilog -remove_cells $fill_cells $build_dir/ldc_top.v

# SCAN CHAINS
# Each top chain is traced in the routed netlist from its scan input, through the
# buffers and inverter pairs that repair put on it, and must match the order stitched
# at placement. The lane chains are traced from the port to the lane's own pin.
proc scan_loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} $master kind]} {
            set flip [expr {[string match *inv $kind] ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[scan_loads [$output getNet] $flip]
                }
            }
        } elseif {$pin eq "SCD" || [string match scan_in* $pin]} {
            lappend found [list $iterm $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list [$bterm getName] $inverted]
        }
    }
    return $found
}

proc single_load {net where} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
        error "views: $where branches or stops ($loads)"
    }
    lassign [lindex $loads 0] next inverted
    if {$inverted} {
        error "views: $where is inverted"
    }
    return $next
}

set block [ord::get_db_block]
set placed_file [open $build_dir/scan_chains.txt]
set placed [split [string trim [read $placed_file]] \n]
close $placed_file
set traced {}
set top_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_first_chain + $chain}]
    set scan_in [format $scan_in_format $port]
    set scan_out [format $scan_out_format $port]
    set flops {}
    set net [[$block findBTerm $scan_in] getNet]
    while 1 {
        set next [single_load $net "chain $chain after [llength $flops] flops"]
        if {$next eq $scan_out} break
        set flop [$next getInst]
        lappend flops [$flop getName]
        set net [[$flop findITerm Q] getNet]
    }
    lappend traced "chain $chain [llength $flops] $scan_in $scan_out"
    foreach flop $flops {
        lappend traced "  $flop"
    }
    lappend top_chains $port $scan_in $scan_out $flops
}
if {$traced ne $placed} {
    error "views: the routed scan chains differ from those stitched at placement"
}

for {set lane 0} {$lane < 4} {incr lane} {
    for {set bit 0} {$bit < 4} {incr bit} {
        set chain [expr {4 * $lane + $bit}]
        set scan_in [format $scan_in_format $chain]
        set lane_pin [single_load [[$block findBTerm $scan_in] getNet] $scan_in]
        set lane_out [[[$lane_pin getInst] findITerm scan_out\[$bit\]] getNet]
        set scan_out [single_load $lane_out "u_lane$lane/scan_out\[$bit\]"]
        set expected [list u_lane$lane scan_in\[$bit\] [format $scan_out_format $chain]]
        if {[list [[$lane_pin getInst] getName] [[$lane_pin getMTerm] getName] $scan_out] ne $expected} {
            error "views: $scan_in does not run through u_lane$lane chain $bit"
        }
    }
}

# LANE CHAINS
# The lane's own description gives the cells of its chains, which run from each lane
# pin in the order traced in the lane's layout.
proc read_lane_chains {path} {
    set lengths {}
    set cells {}
    set chain ""
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp {^chain (\d+) in \S+ out \S+ group \S+ clock \S+ length (\d+)$} $line -> chain length]} {
            dict set lengths $chain $length
            dict set cells $chain {}
        } elseif {[regexp {^  (\S+)$} $line -> cell] && $chain ne ""} {
            dict lappend cells $chain $cell
        } elseif {![regexp {^(#.*|period .*|hold .*|group .*|capture .*|)$} $line]} {
            error "views: $path has an unread line: $line"
        }
    }
    close $handle
    if {[dict size $cells] != 4} {
        error "views: $path has [dict size $cells] chains, not 4"
    }
    dict for {chain list} $cells {
        if {[llength $list] != [dict get $lengths $chain]} {
            error "views: chain $chain of $path lists [llength $list] cells, not [dict get $lengths $chain]"
        }
    }
    return $cells
}
set lane_chains [read_lane_chains [file join $::env(BUILD) $lane_name ${lane_name}_scan.txt]]

# SHIFT MODE
# The shift constraints replace the flow's, so that the clocks and the held pins of the
# description are those that sign-off times. Every cell of a chain must be clocked by
# exactly one scan clock, the same for the whole chain.
set shift_sdc $constraints_dir/ldc_top_shift.sdc
# SHIFT_SDC can name a changed copy, to see the checks below fail.
if {[info exists ::env(SHIFT_SDC)]} {
    set shift_sdc $::env(SHIFT_SDC)
}
delete_clock [all_clocks]
read_sdc $shift_sdc
set shift_period ""
set groups {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![regsub {^scan_clk_} $name {} group]} {
        error "views: the shift constraints define $name, which is not a scan clock"
    }
    set period [get_property $clock period]
    if {$shift_period ne "" && $period != $shift_period} {
        error "views: $name has a period of $period, not $shift_period"
    }
    set shift_period $period
    lassign [lmap edge [$clock waveform] { sta::time_sta_ui $edge }] rise fall
    lappend groups [list $group $name $rise $fall]
    set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
    if {[llength $sources] != 1 || [get_ports -quiet [lindex $sources 0]] eq ""} {
        error "views: $name is not defined on one port ($sources)"
    }
    dict set clock_ports $group [lindex $sources 0]
    foreach cell [all_registers -clock $clock -cells] {
        lappend cell_clocks([[sta::sta_to_db_inst $cell] getName]) $name
    }
}
proc chain_clock {cells where} {
    set clocks {}
    foreach cell $cells {
        if {![info exists ::cell_clocks($cell)]} {
            error "views: $cell of $where has no scan clock"
        }
        if {[llength $::cell_clocks($cell)] != 1} {
            error "views: $cell of $where is clocked by $::cell_clocks($cell)"
        }
        lappend clocks $::cell_clocks($cell)
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        error "views: $where runs on [llength $clocks] scan clocks ($clocks)"
    }
    return [lindex $clocks 0]
}
set holds {}
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value eq "0" || $value eq "1"} {
        lappend holds $port $value
    }
}
set described {}
for {set lane 0} {$lane < 4} {incr lane} {
    set clock [chain_clock [list u_lane$lane] "the chains of u_lane$lane"]
    dict for {bit cells} $lane_chains {
        set port [expr {4 * $lane + $bit}]
        lappend described $port [format $scan_in_format $port] [format $scan_out_format $port] \
            [regsub {^scan_clk_} $clock {}] $clock [lmap cell $cells { string cat u_lane$lane/ $cell }]
    }
}
foreach {port scan_in scan_out flops} $top_chains {
    set clock [chain_clock $flops "chain $port"]
    lappend described $port $scan_in $scan_out [regsub {^scan_clk_} $clock {}] $clock $flops
}

# SCAN ENABLE WINDOW
# scan_en falls in a cycle without pulses after the last shift cycle and rises in the
# capture cycle after its pulse, each change 2.5 to 8.0 ns into its cycle.
set enable_from 2.5
set enable_to 8.0
set fall_cycle 1
set capture_cycle 2
set shift_cycle 3

# DESCRIPTION
set handle [open $build_dir/ldc_top_scan.txt w]
puts $handle "# Scan chains of ldc_top, traced in the routed netlist from scan input to scan output."
puts $handle "# Shift: hold every pin of a hold line at its value and pulse each group's clock with"
puts $handle "# its rising edge at the group's offset of the shift period ($shift_sdc)."
puts $handle "# Capture: the scan clocks are aligned and each pattern pulses the clock of one group only,"
puts $handle "# so that the other groups hold their values."
puts $handle "# Cells are listed from scan input to scan output under their names in the DEF, and a"
puts $handle "# lane's cells under its instance name and a slash."
puts $handle "# Times are in ns."
puts $handle "# Shift enable: scan_en, held at 1 while the chains shift and at 0 in capture."
puts $handle "# Enable window: cycles of the period count from the last shift cycle of a load (cycle 0)."
puts $handle "# scan_en falls in cycle $fall_cycle, in which no clock rises, and rises in capture cycle $capture_cycle"
puts $handle "# after the pattern's pulse. Each change comes between the from and to times of its line,"
puts $handle "# counted from the start of its cycle at the pins. The next load shifts from cycle $shift_cycle."
puts $handle "# This is the tester's window. The lane's own description gives none."
set chain_counts {}
foreach {port scan_in scan_out group clock cells} $described {
    dict incr chain_counts $group
}
dict for {group port} $clock_ports {
    puts $handle "# Group $group: clock port $port, [dict get $chain_counts $group] chains."
}
puts $handle [format "period %.3f" $shift_period]
foreach {port value} $holds {
    puts $handle "hold $port $value"
}
foreach group [lsort -real -index 2 $groups] {
    puts $handle [format "group %s clock %s rise %.3f fall %.3f" {*}$group]
}
puts $handle "capture groups_per_pattern 1"
puts $handle [format "enable_fall cycle %d from %.3f to %.3f" $fall_cycle $enable_from $enable_to]
puts $handle [format "capture cycle %d rise %.3f fall %.3f" $capture_cycle 0.0 [expr {$shift_period / 2}]]
puts $handle [format "enable_rise cycle %d from %.3f to %.3f" $capture_cycle $enable_from $enable_to]
puts $handle [format "shift cycle %d" $shift_cycle]
foreach {port scan_in scan_out group clock cells} $described {
    puts $handle "chain $port in $scan_in out $scan_out group $group clock $clock length [llength $cells]"
    foreach cell $cells {
        puts $handle "  $cell"
    }
}
close $handle
puts "views: $scan_chains top chains traced as stitched, 16 lane chains reach their lanes, [llength $groups] shift groups"

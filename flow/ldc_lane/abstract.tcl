source flow/common.tcl
source flow/ldc_lane/setup.tcl
load_stage 6_final

# ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers $build_dir/ldc_lane.lef
write_verilog -remove_cells $fill_cells $build_dir/ldc_lane.v

# SCAN CHAINS
# Each chain is traced in the routed netlist from its scan input, through the buffers
# and inverter pairs that repair put on it, and must match the order stitched at
# placement.
proc scan_loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} $master kind]} {
            set flip [expr {[string match *inv $kind] ? !$inverted : $inverted}]
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    lappend found {*}[scan_loads [$pin getNet] $flip]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list $inst $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list [$bterm getName] $inverted]
        }
    }
    return $found
}

set block [ord::get_db_block]
set placed [split [string trim [read [set placed_file [open $build_dir/scan_chains.txt]]]] \n]
close $placed_file
set traced {}
set chain_cells {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_first_chain + $chain}]
    set scan_in [format $scan_in_format $port]
    set scan_out [format $scan_out_format $port]
    set flops {}
    set net [[$block findBTerm $scan_in] getNet]
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "abstract: chain $chain branches or stops after [llength $flops] flops ($loads)"
        }
        lassign [lindex $loads 0] next inverted
        if {$inverted} {
            error "abstract: chain $chain is inverted after [llength $flops] flops"
        }
        if {$next eq $scan_out} break
        lappend flops [$next getName]
        set net [[$next findITerm Q] getNet]
    }
    lappend traced "chain $chain [llength $flops] $scan_in $scan_out"
    foreach flop $flops {
        lappend traced "  $flop"
    }
    lappend chain_cells $port $scan_in $scan_out $flops
}
if {$traced ne $placed} {
    error "abstract: the routed scan chains differ from those stitched at placement"
}

# SHIFT MODE
# The shift constraints replace the flow's, so that the clock and the held pins of the
# description are those that sign-off times.
set shift_sdc $constraints_dir/ldc_lane_shift.sdc
# SHIFT_SDC can name a changed copy, to see the checks below fail.
if {[info exists ::env(SHIFT_SDC)]} {
    set shift_sdc $::env(SHIFT_SDC)
}
delete_clock [all_clocks]
read_sdc $shift_sdc
if {[llength [all_clocks]] != 1} {
    error "abstract: the shift constraints give [llength [all_clocks]] clocks, not one"
}
set shift_clock [lindex [all_clocks] 0]
set clock_name [get_name $shift_clock]
set shift_period [get_property $shift_clock period]
lassign [lmap edge [$shift_clock waveform] { sta::time_sta_ui $edge }] rise fall
foreach cell [all_registers -clock $shift_clock -cells] {
    set on_clock([[sta::sta_to_db_inst $cell] getName]) 1
}
foreach {port scan_in scan_out flops} $chain_cells {
    foreach flop $flops {
        if {![info exists on_clock($flop)]} {
            error "abstract: $flop of chain $port is not clocked by $clock_name in shift mode"
        }
    }
}
set holds {}
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
    if {$value eq "0" || $value eq "1"} {
        lappend holds $port $value
    }
}

# DESCRIPTION
set handle [open $build_dir/ldc_lane_scan.txt w]
puts $handle "# Scan chains of ldc_lane, traced in the routed netlist from scan input to scan output."
puts $handle "# Shift: hold every pin of a hold line at its value and pulse each group's clock with"
puts $handle "# its rising edge at the group's offset of the shift period ($shift_sdc)."
puts $handle "# At the top, test_mode 1 puts scan_clk_laneN on clk and bypasses the reset synchronizers."
puts $handle "# Capture: the scan clocks are aligned and each pattern pulses the clock of one group only,"
puts $handle "# so that the other groups hold their values."
puts $handle "# Cells are listed from scan input to scan output under their names in the DEF."
puts $handle "# Times are in ns."
puts $handle [format "period %.3f" $shift_period]
foreach {port value} $holds {
    puts $handle "hold $port $value"
}
puts $handle [format "group lane clock %s rise %.3f fall %.3f" $clock_name $rise $fall]
puts $handle "capture groups_per_pattern 1"
foreach {port scan_in scan_out flops} $chain_cells {
    puts $handle "chain $port in $scan_in out $scan_out group lane clock $clock_name length [llength $flops]"
    foreach flop $flops {
        puts $handle "  $flop"
    }
}
close $handle
puts "abstract: $scan_chains scan chains traced, as stitched, on $clock_name"

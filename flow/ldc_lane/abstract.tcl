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
set handle [open $build_dir/ldc_lane_scan.txt w]
set placed [split [string trim [read [set placed_file [open $build_dir/scan_chains.txt]]]] \n]
close $placed_file
set traced {}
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
    puts $handle "chain $chain [llength $flops] $scan_in $scan_out"
    lappend traced "chain $chain [llength $flops] $scan_in $scan_out"
    foreach flop $flops {
        puts $handle "  $flop"
        lappend traced "  $flop"
    }
}
close $handle
if {$traced ne $placed} {
    error "abstract: the routed scan chains differ from those stitched at placement"
}
puts "abstract: $scan_chains scan chains traced, as stitched"

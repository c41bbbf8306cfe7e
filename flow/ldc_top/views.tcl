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
set handle [open $build_dir/ldc_top_scan.txt w]
set placed_file [open $build_dir/scan_chains.txt]
set placed [split [string trim [read $placed_file]] \n]
close $placed_file
set traced {}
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
}
if {$traced ne $placed} {
    error "views: the routed scan chains differ from those stitched at placement"
}
puts $handle [join $traced \n]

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
        puts $handle "lane chain $scan_in [[$lane_pin getInst] getName]/[[$lane_pin getMTerm] getName] $scan_out"
    }
}
close $handle
puts "views: $scan_chains top chains traced as stitched, 16 lane chains reach their lanes"

source flow/common.tcl
source flow/clock_tree.tcl
source flow/ldc_top/setup.tcl
load_stage_corners 4_place $repair_corners
estimate_parasitics -placement
run_hook cts_start

# SRAM CLOCK PINS
# Each bank's clock pins leave its gate's net before the tree is built and are fed
# from the gate's output afterwards, so that the macro is clocked ahead of the bank's
# registers for its data hold.
set block [ord::get_db_block]
set db [ord::get_db]
set sram_pins {}
set bank_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_macro} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match *CLK [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                dict set bank_gates $inst [$driver getInst]
            }
        }
        dict lappend sram_pins $inst $iterm
        $iterm disconnect
    }
}

# CLOCK HUB
# The muxes stand where placement put them, together at the hub, and the tree may not
# move them.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set muxes {}
set hub_x 0
set hub_y 0
foreach inst [$block getInsts] {
    if {[string match u_clock_reset.*clk_mux* [$inst getName]]} {
        lappend muxes $inst
        $inst setPlacementStatus FIRM
        lassign [centre [$inst getBBox]] x y
        incr hub_x $x
        incr hub_y $y
    }
}
set hub_x [expr {$hub_x / [llength $muxes]}]
set hub_y [expr {$hub_y / [llength $muxes]}]
puts [format "cts: clock hub at %.1f %.1f um" [expr {$hub_x / 1e3}] [expr {$hub_y / 1e3}]]

# TREE
# The tree is built whole first, so that the branches behind the clock gates are balanced
# against the free-running registers. What it puts ahead of the muxes and on the lane
# branches then gives way to the trunks.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_leaf_slew

# TRUNKS
# Every clock pin reaches the muxes at the hub through a trunk of its own, and each lane
# mux reaches its lane's clock pin through another.
set trunk_buffer sg13g2_buf_16
set trunk_spacing 500.0             ;# um, the longest Metal3 stretch that keeps a trunk under 0.12 ns
set trunk_reach 100.0               ;# um, farthest row that a pin's first buffer may seek
set trunk_rows [row_boxes]

# Placement gave the scan clocks, which are plain inputs in the flow's constraints, small
# port buffers, and the tree buffered the long wires ahead of the muxes. Those buffers are
# taken out, so that each trunk starts at its pin.
proc buffer_chain {net} {
    set chain {}
    set inversions 0
    while {![llength [$net getBTerms]]} {
        set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
            break
        }
        if {$kind eq "inv"} {
            incr inversions
        }
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$inversions % 2} {
        error "cts: an odd number of inverters ahead of [$net getName]"
    }
    list $net $chain
}

proc remove_chain {net chain} {
    foreach buffer $chain {
        set output [lindex [lmap iterm [$buffer getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getNet }] 0]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ni $chain} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

set trunk_nets {}
set clock_ports {}
foreach mux $muxes {
    foreach input {A0 A1} {
        lassign [buffer_chain [[$mux findITerm $input] getNet]] net chain
        if {![llength [$net getBTerms]]} {
            error "cts: [$mux getName]/$input reaches no clock pin through buffers"
        }
        dict lappend clock_ports $net {*}$chain
    }
}
dict for {net chain} $clock_ports {
    set bterm [lindex [$net getBTerms] 0]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $net setSigType CLOCK
    remove_chain $net [lsort -unique $chain]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set route [trunk_route $trunk_rows {*}[centre [$bterm getBBox]] $hub_x $hub_y [expr {round($trunk_reach * 1e3)}]]
    lappend trunk_nets {*}[build_trunk [$bterm getName]_trunk $net $loads $route $trunk_buffer $trunk_spacing]
    $net setDoNotTouch $kept
}

foreach lane {0 1 2 3} {
    set pin [[$block findInst u_lane$lane] findITerm clk]
    lassign [buffer_chain [$pin getNet]] net chain
    remove_chain $net $chain
    set route [trunk_route $trunk_rows {*}[centre [$pin getBBox]] $hub_x $hub_y [expr {round($trunk_reach * 1e3)}]]
    set reversed {}
    foreach {x y} [lreverse $route] {
        lappend reversed $y $x
    }
    lappend trunk_nets {*}[build_trunk lane${lane}_clock_trunk [$pin getNet] [list $pin] $reversed $trunk_buffer $trunk_spacing]
}

# The trunks keep double width and spacing. The port nets keep the usual rule, because
# the test pins stand one track pair apart, but they are marked as clock nets, which the
# router takes first. Taken with the scan nets, one of them was sent round the lanes when
# the south channel filled.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
global_connect
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK BUFFERS
# One strong buffer beside each bank's gate drives the wire to the macro's clock pins.
# A bank's gate can sit 1.2 mm from its macro, so the buffer is the strongest there is.
set bank_clock_buffer sg13g2_buf_16
set sram_buffers {}
dict for {macro pins} $sram_pins {
    set gate [dict get $bank_gates $macro]
    set name [string map {.u_sram.u_macro {}} [$macro getName]]_sram_clock
    set buffer [odb::dbInst_create $block [$db findMaster $bank_clock_buffer] ${name}_buffer]
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    dict set sram_buffers $buffer [$macro getName]/[[[lindex $pins 0] getMTerm] getName]
}

# BANK GATE BUFFERS
# The bank gates are drive-1 cells, the only gates with a test enable, and with the
# strong SRAM buffer beside the tree their edge would be too slow. Each one drives a
# small buffer that takes over all of its loads, so the macro and the bank's registers
# move later together and the lead stays.
set gate_buffer sg13g2_buf_4
foreach gate [lsort -unique [dict values $bank_gates]] {
    set gated [[$gate findITerm GCLK] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $gate_buffer] [$gate getName]_buffer]
    set net [odb::dbNet_create $block [$gate getName]_buffer_net]
    $net setSigType CLOCK
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
read_tree_constraints

# SRAM CLOCK LEAD
lead_srams core_clk $sram_buffers

set report $build_dir/reports/5_cts_clock.rpt
close [open $report w]
foreach corner $repair_corners {
    set mean [mean_clock_arrival core_clk $corner]
    set handle [open $report a]
    puts $handle [format "%s: mean register arrival %.3f ns" $corner $mean]
    dict for {buffer pin} $sram_buffers {
        puts $handle [format "  %s lead %.3f ns" $pin [expr {$mean - [pin_arrival core_clk $pin $corner]}]]
    }
    foreach lane {0 1 2 3} {
        puts $handle [format "  u_lane%d/clk arrives %.3f ns" $lane [pin_arrival core_clk u_lane$lane/clk $corner]]
    }
    close $handle
}
report_clock_skew -digits 3 >> $report
report_clock_latency -digits 3 >> $report

# TIMING REPAIR
repair_after_tree

# SCAN ENABLE
lassign [scan_enable_tree [[$block findBTerm scan_en] getNet]] loads buffers
puts "cts: scan_en reaches $loads pins through $buffers buffers and inverters"

run_hook cts_end
save_stage 5_cts
report_stage 5_cts

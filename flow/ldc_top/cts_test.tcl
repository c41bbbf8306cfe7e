source flow/common.tcl
source flow/ldc_top/setup.tcl

# TEST MODE
# The functional constraints can't show two things that only test mode has. The top's
# core and ring registers share scan_clk_top there, and the lane chains' scan clocks
# reach no top register, so their ports count from the clock's own edge. This session
# times the tree under the shift constraints.
set ::clock_tree_built 1
set flow_sdc $constraints_dir/ldc_top_shift.sdc
load_stage_corners 5_cts $repair_corners
set_propagated_clock [all_clocks]
estimate_parasitics -placement
run_hook cts_test_start

# RING CLOCK DELAY
# The ring tree is shallower than the core's, so the ring registers would be clocked
# early in test mode. Delay cells on the ring muxes' scan clock input make up the
# difference, which leaves functional timing alone since ring_clk is asynchronous.
proc group_mean {pattern inside} {
    set found [::clock_arrival::sinks scan_clk_top]
    set pins [expr {[dict exists $found slow] ? [dict get $found slow] : [lindex $found 1]}]
    set times {}
    dict for {pin time} $pins {
        if {[string match $pattern [get_full_name $pin]] == $inside} {
            lappend times $time
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set block [ord::get_db_block]
set ring_muxes {}
foreach inst [$block getInsts] {
    if {[string match *u_ring_clk_mux* [$inst getName]]} {
        lappend ring_muxes $inst
    }
}
proc ring_gap {} {
    expr {[group_mean u_ring.* 0] - [group_mean u_ring.* 1]}
}

# A delay cell that would leave the ring later than it was early is taken out again.
set gap [ring_gap]
for {set step 0} {$step < $ring_clock_delays && $gap > $ring_clock_tolerance} {incr step} {
    puts [format "cts: the ring registers lead the core registers by %.3f ns in test mode" $gap]
    set source [[[lindex $ring_muxes 0] findITerm A1] getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $ring_clock_delay] ring_clock_delay$step]
    set net [odb::dbNet_create $block ring_clock_delay${step}_net]
    $net setSigType CLOCK
    [$delay findITerm X] connect $net
    foreach mux $ring_muxes {
        set pin [$mux findITerm A1]
        $pin disconnect
        $pin connect $net
    }
    [$delay findITerm A] connect $source
    lassign [[lindex $ring_muxes 0] getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set next [ring_gap]
    if {abs($next) > abs($gap)} {
        foreach mux $ring_muxes {
            set pin [$mux findITerm A1]
            $pin disconnect
            $pin connect $source
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        detailed_placement
        estimate_parasitics -placement
        break
    }
    set gap $next
}
puts [format "cts: the ring registers lead the core registers by %.3f ns in test mode" [ring_gap]]

# TIMING REPAIR
# The cells added here are kept from later repairs, which time func mode alone and
# would take them out again.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set kept 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "cts: $kept cells of the test-mode repair kept"
detailed_placement
check_placement
estimate_parasitics -placement

run_hook cts_test_end
save_stage 5_cts
report_stage 5_cts_test

source flow/common.tcl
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

# TREE
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# SRAM CLOCK BUFFERS
# One strong buffer beside each bank's gate drives the wire to the macro's clock pins,
# so that the weak gate sees only the buffer's input.
set sram_buffers {}
dict for {macro pins} $sram_pins {
    set gate [dict get $bank_gates $macro]
    set name [string map {.u_sram.u_macro {}} [$macro getName]]_sram_clock
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] ${name}_buffer]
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
global_connect
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
# The port delays count from the mean register arrival, which the tree has just set.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK LEAD
# A macro that leads the registers by more than planned gets delay cells ahead of its
# buffer, at most a few.
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "cts: no clock arrival at $pin"
}

set mean [mean_clock_arrival core_clk slow]
dict for {buffer pin} $sram_buffers {
    for {set step 0} {$step < 4} {incr step} {
        set lead [expr {$mean - [pin_arrival $pin slow]}]
        puts [format "cts: %s leads the registers by %.3f ns" [$buffer getName] $lead]
        if {$lead < $sram_clock_lead + $sram_clock_tolerance} break
        set location [$buffer getLocation]
        insert_buffer -buffer_cell $sram_clock_delay -net [[$buffer findITerm A] getNet] -load_pins [list [$buffer getName]/A] \
            -location [list [expr {[lindex $location 0] / 1e3}] [expr {[lindex $location 1] / 1e3}]] \
            -buffer_name [$buffer getName]_delay -net_name [$buffer getName]_delay_net
        detailed_placement
        estimate_parasitics -placement
    }
}

set report $build_dir/reports/5_cts_clock.rpt
close [open $report w]
foreach corner $repair_corners {
    set mean [mean_clock_arrival core_clk $corner]
    set handle [open $report a]
    puts $handle [format "%s: mean register arrival %.3f ns" $corner $mean]
    dict for {buffer pin} $sram_buffers {
        puts $handle [format "  %s lead %.3f ns" $pin [expr {$mean - [pin_arrival $pin $corner]}]]
    }
    foreach lane {0 1 2 3} {
        puts $handle [format "  u_lane%d/clk arrives %.3f ns" $lane [pin_arrival u_lane$lane/clk $corner]]
    }
    close $handle
}
report_clock_skew -digits 3 >> $report
report_clock_latency -digits 3 >> $report

# TIMING REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# SCAN ENABLE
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
lassign [scan_enable_tree [[$block findBTerm scan_en] getNet]] loads buffers
puts "cts: scan_en reaches $loads pins through $buffers buffers and inverters"

run_hook cts_end
save_stage 5_cts
report_stage 5_cts

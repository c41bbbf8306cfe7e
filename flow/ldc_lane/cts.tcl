source flow/common.tcl
source flow/clock_tree.tcl
source flow/ldc_lane/setup.tcl
load_stage_corners 4_place $repair_corners
estimate_parasitics -placement
run_hook cts_start

# SRAM CLOCK PINS
# The macros' clock pins leave the tree before it is built and are fed from the root
# gate's output afterwards, so that they are clocked ahead of the registers for their
# data hold.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict lappend sram_pins $inst $iterm
            $iterm disconnect
        }
    }
}

# TREE
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_leaf_slew

# ROOT GATE LOAD
# The root gate is the kit's only size of gated clock cell. With two sg13g2_buf_16 inputs
# and the data-path gate on its output it slewed 0.27 ns at the slow corner, over the
# 0.23 ns clock-path limit, so the tree's first buffer is an sg13g2_buf_8, as is the SRAM
# clock root below (0.17 ns).
set root_gate [$block findInst u_root_gate.u_cell]
foreach iterm [[[$root_gate findITerm GCLK] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master getName] eq "sg13g2_buf_16"} {
        [$iterm getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    }
}

# SRAM CLOCK BUFFERS
# The macros lie far from the root gate, so a buffer beside the gate drives the wire to
# one buffer at each macro.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_root] sram_clock_root]
[$sram_root findITerm A] connect [[$root_gate findITerm GCLK] getNet]
set root_net [odb::dbNet_create $block sram_clock_root_net]
$root_net setSigType CLOCK
[$sram_root findITerm X] connect $root_net
$sram_root setLocation {*}[$root_gate getLocation]
$sram_root setPlacementStatus PLACED
set sram_buffers {}
dict for {macro pins} $sram_pins {
    set name [string map {.u_macro {}} [$macro getName]]_clock
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }

    # Just outside the halo, on the macro's pin edge.
    set box [[lindex $pins 0] getBBox]
    set pins_up [expr {[$box yMin] > [[$macro getBBox] yMin] + 1000}]
    $buffer setLocation [$box xMin] [expr {$pins_up ? [$box yMax] + 12000 : [$box yMin] - 12000}]
    $buffer setPlacementStatus PLACED
    dict set sram_buffers $buffer [$macro getName]/[[[lindex $pins 0] getMTerm] getName]
}
global_connect
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
read_tree_constraints

# SRAM CLOCK LEAD
lead_srams clk $sram_buffers

set report $build_dir/reports/5_cts_clock.rpt
close [open $report w]
foreach corner $repair_corners {
    set mean [mean_clock_arrival clk $corner]
    set handle [open $report a]
    puts $handle [format "%s: mean register arrival %.3f ns" $corner $mean]
    foreach buffer [dict keys $sram_buffers] {
        set net [[$buffer findITerm X] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $buffer} continue
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            puts $handle [format "  %s lead %.3f ns" $pin [expr {$mean - [pin_arrival clk $pin $corner]}]]
        }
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


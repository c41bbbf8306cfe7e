source flow/common.tcl
source flow/$design/setup.tcl

set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)
set out $::env(HANDOFF_OUT)
set tsv [open $out w]
proc emit {args} { puts $::tsv [join $args \t] }
emit run $design $mode

# A fresh session at the slow corner with the hand-off netlist and extraction. The top
# takes the lane's hand-off timing view.
set corner slow
set macro_names [lsearch -all -inline -not -exact $macro_names ldc_lane]
read_libraries
if {$design eq "ldc_top"} {
    read_liberty $views/ldc_lane/ldc_lane_slow.lib
}
read_verilog $views/$design/$design.v
link_design $design
read_spef $views/$design/${design}_slow.spef
read_sdc $views/$design/${design}_$mode.sdc

foreach clock [all_clocks] {
    emit clock [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]
}
emit slack max [sta::format_time [sta::worst_slack_cmd max] 3]
emit slack min [sta::format_time [sta::worst_slack_cmd min] 3]
emit end
close $tsv
puts "sdc readback: $design $mode read"

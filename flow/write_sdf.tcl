source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# Each corner is written in a session of its own, since a session with several corners
# mixes their delays in one file. The shift constraints give the scan clocks' slews and
# hold the pins that the tester holds. The arcs that those constants switch off, and the
# reset arcs, which the timer leaves out, are written as zero. The shift bench holds the
# same pins, so none of them switches.
set corner $::env(CORNER)
set flow_sdc $constraints_dir/${design}_shift.sdc
set ::clock_tree_built 1

if {![info exists lane_name]} {
    load_stage 6_final
    set_propagated_clock [all_clocks]
    read_corner_spef [stage_file 6_final spef]
} else {
    # LANES
    # The simulator times a block that the SDF lists as a cell at the block's pins, in
    # place of the cells inside, and without that it leaves the wires into the block's
    # pins unannotated. The top is therefore linked with its lanes' netlist and each
    # lane's extraction, so that one file holds every cell of both levels. The link is
    # made from Liberty alone, because with LEF read the router writes each lane cell as
    # one flat name with an escaped separator (u_lane0\/...).
    set session_corners [list $corner]
    set macro_names [concat [lsearch -all -inline -exact -not $macro_names $lane_name] $::env(LANE_MACROS)]
    read_libraries
    read_verilog $::env(BUILD)/$lane_name/$lane_name.v
    read_verilog $build_dir/$design.v
    link_design -hier $design
    read_sdc $flow_sdc
    set_propagated_clock [all_clocks]
    read_corner_spef [stage_file 6_final spef]

    set lanes [get_cells -filter "ref_name == $lane_name" *]
    if {[llength $lanes] == 0} {
        error "write_sdf: no instance of $lane_name in $design"
    }
    foreach lane $lanes {
        read_spef -path [get_name $lane] $::env(BUILD)/$lane_name/spef/${lane_name}_$corner.spef
    }
}

# Every driven net must carry the extraction, or its wire delays would be estimates.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "write_sdf: nets without extraction\n$annotation"
}

write_sdf -divider / -digits 4 $build_dir/${design}_shift_$corner.sdf

source flow/common.tcl
source flow/ldc_lane/setup.tcl

# Each corner's timing view is written in a session of its own, since a session with
# several corners gives every view the slow clock-to-output.
set corner $::env(CORNER)
set timing_view 1
set ::clock_tree_built 1
load_stage 6_final
set_propagated_clock [all_clocks]
read_corner_spef [stage_file 6_final spef]
write_timing_model -library_name ldc_lane_$corner $build_dir/ldc_lane_$corner.lib

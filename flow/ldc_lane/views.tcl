source flow/common.tcl
source flow/ldc_lane/setup.tcl

# Each corner's timing view is written in a session of its own, since a session with
# several corners gives every view the slow clock-to-output.
set corner $::env(CORNER)
set timing_view 1
load_stage 4_place
estimate_parasitics -placement
write_timing_model -library_name ldc_lane_$corner $build_dir/ldc_lane_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/ldc_lane.lef
}

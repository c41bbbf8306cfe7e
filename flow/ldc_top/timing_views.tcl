source flow/common.tcl
source flow/ldc_top/setup.tcl

# Each corner's timing view is written in a session of its own, since a session with
# several corners gives every view the slow clock-to-output.
set corner $::env(CORNER)
set ::clock_tree_built 1

# The model would count an input's driving cell into every arc, and the top's
# constraints set one on every input, so set_driving_cell is made a no-op while they
# are read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
load_stage 6_final
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

set_propagated_clock [all_clocks]
read_corner_spef [stage_file 6_final spef]
write_timing_model -library_name ldc_top_$corner $build_dir/ldc_top_$corner.lib

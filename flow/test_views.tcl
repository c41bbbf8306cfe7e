source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# Each mode and corner is written in a session of its own, since a session with several
# corners gives every view the slow clock-to-output.
set mode $::env(MODE)
set corner $::env(CORNER)
set flow_sdc $constraints_dir/${design}_$mode.sdc
set ::clock_tree_built 1

# LANE VIEWS
# The top's lanes take the lane's view of the same mode and corner, so that the top's
# model holds the paths through the lanes' chains.
rename macro_library functional_library
proc macro_library {name corner_suffix} {
    set library [functional_library $name $corner_suffix]
    if {[string match $::env(SRAM_DIR)/* $library]} {
        return $library
    }
    return [file join [file dirname $library] ${name}_${::mode}_$::corner.lib]
}

# The model would count an input's driving cell into every arc, the clock inputs'
# included, and both levels' mode files set one, so set_driving_cell is made a no-op
# while they are read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
load_stage 6_final
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

set_propagated_clock [all_clocks]
read_corner_spef [stage_file 6_final spef]
write_timing_model -library_name ${design}_${mode}_$corner $build_dir/${design}_${mode}_$corner.lib

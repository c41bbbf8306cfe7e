source flow/common.tcl
source flow/$::env(LEVEL)/setup.tcl

# The paths of a routed level under the grade's constraints of one mode and corner,
# one line each: check, slack, startpoint and endpoint.
set corner $::env(CORNER)
set mode $::env(MODE)
set flow_sdc $constraints_dir/${design}_$mode.sdc
set ::clock_tree_built 1
load_stage $::env(STAGE)
set_propagated_clock [all_clocks]
read_corner_spef [stage_file $::env(STAGE) spef]

set handle [open $::env(PATHS_OUT) w]
foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 20000 -endpoint_path_count $::env(PATHS_PER_ENDPOINT) \
        -unique_paths_to_endpoint -slack_max $::env(PATHS_SLACK)]
    foreach path $paths {
        puts $handle [join [list $delay [format %.4f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
}
close $handle
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

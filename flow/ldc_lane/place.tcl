source flow/common.tcl
source flow/scan.tcl
source flow/ties.tcl
source flow/ldc_lane/setup.tcl
load_stage 3_pdn
run_hook place_start

# FIRST PLACEMENT
# A quick placement gives the flops their places, so the chains can be stitched by location.
global_placement -density $placement_density
scan_stitch $scan_chains $scan_first_chain $scan_in_format $scan_out_format $build_dir/scan_chains.txt $scan_avoid_end

# TIMING-DRIVEN PLACEMENT
global_placement -density $placement_density -timing_driven -incremental
estimate_parasitics -placement

# TIE CELLS
share_ties $tie_fanout $tie_span

buffer_ports -inputs -outputs
keep_port_buffers
repair_design

# LEGALIZATION
detailed_placement
check_placement
estimate_parasitics -placement

run_hook place_end
save_stage 4_place
report_stage 4_place

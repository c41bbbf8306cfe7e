# Synthesis of the lane partition on its own. Arguments: output folder, RTL file list.
lassign $argv out_dir file_list

set_thread_count $::env(TOOL_THREADS)

# LIBRARIES
read_liberty $::env(SLOW_LIB)
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN
set handle [open $file_list]
set sources [split [string trim [read $handle]]]
close $handle
read_rtl -top ldc_lane {*}$sources

# REGISTERS AND CLOCK GATES
# Registers keep their names and polarity so that the layout can be proved against the RTL.
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n
set_design_rules -same_polarity
# Inferred gates use the scan-enabled cell. The scan step ties their SCE to scan_en,
# since synthesis leaves that pin tied low.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# CONSTRAINTS
# A speed grade names its own functional constraints in SYNTH_SDC.
set sdc constraints/ldc_lane_func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc

# BUILD
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/ldc_lane.v
report_cell_usage -flat
report_design_area
report_checks -path_count 5

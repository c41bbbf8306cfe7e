# VIEWS
set macro_names {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set macro_lefs [lmap name $macro_names { file join $::env(SRAM_DIR) lef $name.lef }]
set netlist $::env(BUILD_DIR)/synth/ldc_lane.v
set constraints_dir constraints
set flow_sdc $constraints_dir/ldc_lane_flow.sdc
set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}


# OUTLINE
set aspect 2.0                    ;# width over height
set utilization 0.53              ;# of the placed design, macros included
set growth 1.17                   ;# clock tree and repair over the scan netlist
set core_rows_margin 1            ;# rows left free inside the outline, on every side


# MACROS
set store_gap 60.0                ;# register row between the two block stores
# The rows left between the halos of the stores and the context macro must hold a
# VSS and a VDD strap of the TopMetal1 pattern (centred 440 and 470 um into the core),
# or the grid generator draws a narrow repair strap there. At 64 um the rows end
# 2.2 um past the VDD strap.
set context_gap 64.0              ;# channel between the stores and the context macro
set macro_halo 10.0


# PINS
set pin_layer Metal4
# Fractions of the north edge, west to east, for each group of ports.
set pin_groups {
    {s_tvalid s_tready s_tdata[*] s_tuser[*]}      0.02 0.16
    {cfg_valid cfg_addr[*] cfg_data[*]}             0.17 0.25
    {stat_drops[*]}                                 0.26 0.31
    {bist_*}                                        0.32 0.39
    {scan_en scan_in[*] scan_out[*]}                0.40 0.44
    {clk rst_n lane_id[*]}                          0.46 0.50
    {rel_valid rel_chan[*]}                         0.52 0.55
    {wr_valid wr_ready wr_bank[*] wr_addr[*] wr_data[*] wr_last} 0.58 0.98
}


# POWER GRID
set strap_width 4.0               ;# TopMetal1, one VDD and one VSS strap per pitch
set strap_pitch 60.0
set strap_offset 20.0
set sram_strap_width 2.0          ;# Metal5 over the macros
set sram_strap_pitch 20.0
set sram_strap_offset 5.0


# SCAN
set scan_chains 4
set scan_first_chain 0
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set scan_avoid_end {}


# PLACEMENT
set placement_density 0.60
set tie_fanout 8                    ;# the library's fanout limit
set tie_span 40.0                   ;# largest side of the box around the pins of one tie

# CLOCK TREE
set clock_max_skew 0.20
set clock_cluster_size 8            ;# Liberty's fanout limit binds the tree too
set sram_clock_lead 0.95            ;# SRAM clock pins ahead of the mean register arrival
set sram_clock_tolerance 0.10
set sram_clock_root sg13g2_buf_8
set sram_clock_buffer sg13g2_buf_8
set sram_clock_delay sg13g2_dlygate4sd3_1
set repair_corners {slow fast}
set hold_margin 0.10


# ROUTING
set signal_layers Metal2-Metal5     ;# Metal1 is taken by the cells and rails
# Capacity held back from the global router, most on the crowded lower layers.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SPEED GRADE
# A speed grade runs these scripts in its own build folder. GRADE_SETTINGS names its
# settings files for the stage, which change the values above.
if {[info exists ::env(GRADE_SETTINGS)]} {
    foreach settings $::env(GRADE_SETTINGS) {
        source $settings
    }
}

# VIEWS
set lane_name ldc_lane
set macro_names {RM_IHPSG13_2P_512x32_c2_bm_bist ldc_lane}
set macro_lefs [list \
    [file join $::env(SRAM_DIR) lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef] \
    [file join $::env(BUILD) ldc_lane ldc_lane.lef]]
set netlist $::env(BUILD_DIR)/synth/ldc_top.v
set flow_sdc constraints/ldc_top_flow.sdc
set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}


# OUTLINE
set ring_space 32.0               ;# die edge to core: ring offset, two rings and their gap
set lane_clearance 10.0           ;# between the core edge and the lanes
set lane_channel 30.0             ;# between the lanes of a row
set bank_corridor 40.0            ;# between the bank ends and the lane edges


# MACROS
set bank_column 60.0              ;# logic between the two banks of a pair
set macro_halo 5.0


# PINS
# Each group gets a stretch of its edge around a centre line, as a share of the spine
# (west and east) or of the die width (south).
set spine_pins {
    left  {core_clk core_rst_n}                                            -0.02 0.02
    left  {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid[*] s_axis_tready[*]} -0.40 0.40
    right {m_axis_tdata[*] m_axis_tvalid m_axis_tready m_axis_tlast}     -0.20 0.20
}
set south_pins {
    {ring_clk ring_rst_n ring_in_* ring_out_*}                              -0.090 -0.005
    {test_mode scan_en scan_clk_* scan_in[*] scan_out[*] bist_en bist_done bist_fail} 0.005 0.090
}


# POWER GRID
set strap_width 4.0               ;# TopMetal1 in the spine, the channels and the margins
set strap_spacing 6.0             ;# between the VDD and VSS strap of a pair
set strap_pitch 60.0
set top_width 10.0                ;# TopMetal2 over the whole die
set top_pitch 60.0
set ring_width 10.0
set ring_spacing 5.0
set taps_per_edge 3


# SCAN
set scan_chains 6
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set scan_first_chain 16
set scan_avoid_end {*.meta* *.stage1*}


# PLACEMENT
set placement_density 0.60


# ROUTING
set signal_layers Metal2-Metal5     ;# Metal1 is taken by the cells and rails

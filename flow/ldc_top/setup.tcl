# VIEWS
set lane_name ldc_lane
set macro_names {RM_IHPSG13_2P_512x32_c2_bm_bist ldc_lane}
set macro_lefs [list \
    [file join $::env(SRAM_DIR) lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef] \
    [file join $::env(BUILD) ldc_lane ldc_lane.lef]]
set netlist $::env(BUILD_DIR)/synth/ldc_top.v
set constraints_dir constraints
set flow_sdc $constraints_dir/ldc_top_flow.sdc
set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}


# OUTLINE
set ring_space 32.5               ;# die edge to core: 2.5 um edge clearance, ring offset, two rings and their gap
set lane_clearance 10.0           ;# between the core edge and the lanes
set lane_channel 30.0             ;# between the lanes of a row
set bank_corridor 40.0            ;# between the bank ends and the lane edges


# MACROS
set bank_macro RM_IHPSG13_2P_512x32_c2_bm_bist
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
# The pattern is centred on the lane channel, and the logic columns lie 659.2 um apart
# and symmetric about it, so the pitch must divide 329.6 um for each column to hold a
# whole pair. At 60 um they fall half a pitch off and the grid generator repairs each
# with a lone VDD strap.
set strap_pitch 55.0
set top_width 10.0                ;# TopMetal2 over the whole die
set top_pitch 60.0
# The ring lines are as wide as the TopMetal2 straps, so that the channel straps meet them
# with the same 5x2 TopVia2 array as the straps. At 8.5 um the array was 4x2, and the drop
# analysis then left the ring unjoined to the vias along the channel straps. The outer line
# keeps half of TM2.bR (2.5 um) from the die edge through ring_space.
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
set taps_per_edge 3


# SCAN
set scan_chains 6
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set scan_first_chain 16
# No chain ends on a synchronizer's first stage, nor on a ring register, because the
# scan outputs are timed on core_clk.
set scan_avoid_end {*.meta* *.stage1* u_ring.* u_command_crossing.* u_status_crossing.acknowledge* u_status_crossing.u_request_sync.* u_clock_reset.u_ring_rst.*}
set scan_strip_width 60.0          ;# stitching strips, as wide as a bank pair's logic column


# PLACEMENT
set placement_density 0.60
set tie_fanout 8                    ;# the library's fanout limit
set tie_span 40.0                   ;# largest side of the box around the pins of one tie


# CLOCK TREE
set clock_max_skew 0.20
set clock_cluster_size 8            ;# Liberty's fanout limit binds the tree too
set sram_clock_lead 0.95            ;# SRAM clock pins ahead of the mean register arrival
set sram_clock_tolerance 0.10
set sram_clock_delay sg13g2_dlygate4sd3_1
set ring_clock_delay sg13g2_dlygate4sd1_1
set ring_clock_delays 4             ;# at most, on the ring muxes' scan clock input
set ring_clock_tolerance 0.15
set repair_corners {slow fast}
set hold_margin 0.10


# ROUTING
set signal_layers Metal2-Metal5     ;# Metal1 is taken by the cells and rails
# Capacity held back from the global router. The channel mouths and corridors need
# more of it than the lane does.
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set repair_margin 15               ;# percent of the load and slew limits kept at global route
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}


# ECO
set eco_modes [list func $constraints_dir/ldc_top_flow.sdc shift $constraints_dir/ldc_top_shift.sdc]
set eco_rounds 3
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# SPEED GRADE
# A speed grade runs these scripts in its own build folder. GRADE_SETTINGS names its
# settings files for the stage, which change the values above.
if {[info exists ::env(GRADE_SETTINGS)]} {
    foreach settings $::env(GRADE_SETTINGS) {
        source $settings
    }
}

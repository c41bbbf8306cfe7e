# A speed grade sets core_period before it reads the mode file.
if {![info exists core_period]} {
    set core_period 8.47
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# CLOCK GATES
set_clock_gating_check -setup 0.10 -hold 0.05

# Port delays count from the mean clock arrival at the registers, so this file must
# be sourced again once the clock tree is built. The mode file names the clock of
# each interface (core_clock, ring_clock and one for each scan group).
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival $core_clock]
set ring_ports [at_mean_arrival $ring_clock]

# SAMPLES
set_input_delay {*}$core_ports -max 3.4 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid[*]}]
set_input_delay {*}$core_ports -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid[*]}]
set_output_delay {*}$core_ports -max 3.8 [get_ports {s_axis_tready[*]}]
set_output_delay {*}$core_ports -min 0.0 [get_ports {s_axis_tready[*]}]

# PACKETS
set_output_delay {*}$core_ports -max 4.2 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_ports -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_ports -max 4.2 [get_ports m_axis_tready]
set_input_delay {*}$core_ports -min 0.0 [get_ports m_axis_tready]

# BIST STATUS
set_output_delay {*}$core_ports -max 4.2 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_ports -min 0.0 [get_ports {bist_done bist_fail}]

# bist_en is asynchronous and enters through the synchronizer of the BIST sequencer,
# so its delay is bounded by one core clock period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports bist_en]
# A synchronizer needs no hold check on its asynchronous input.
set_false_path -hold -from [get_ports bist_en]

# REGISTER RING
set_input_delay {*}$ring_ports -max $ring_budget [get_ports {ring_in_valid ring_in_write ring_in_addr[*] ring_in_data[*]}]
set_input_delay {*}$ring_ports -min 0.0 [get_ports {ring_in_valid ring_in_write ring_in_addr[*] ring_in_data[*]}]
set_output_delay {*}$ring_ports -max $ring_budget [get_ports {ring_out_valid ring_out_write ring_out_ack ring_out_addr[*] ring_out_data[*]}]
set_output_delay {*}$ring_ports -min 0.0 [get_ports {ring_out_valid ring_out_write ring_out_ack ring_out_addr[*] ring_out_data[*]}]

# SCAN
# The mode file sets scan_budget, the share of the period that the tester's side of
# a chain takes.
set top_scan [at_mean_arrival $scan_clock(top)]
set_input_delay {*}$top_scan -max $scan_budget [get_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]
set_input_delay {*}$top_scan -min 0.0 [get_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]
set_output_delay {*}$top_scan -max $scan_budget [get_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]
set_output_delay {*}$top_scan -min 0.0 [get_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]
foreach lane {0 1 2 3} {
    set lane_scan [at_mean_arrival $scan_clock(lane$lane)]
    set chains [get_ports [lmap bit {0 1 2 3} { format {scan_in[%d]} [expr {4 * $lane + $bit}] }]]
    set_input_delay {*}$lane_scan -max $scan_budget $chains
    set_input_delay {*}$lane_scan -min 0.0 $chains
    set chains [get_ports [lmap bit {0 1 2 3} { format {scan_out[%d]} [expr {4 * $lane + $bit}] }]]
    set_output_delay {*}$lane_scan -max $scan_budget $chains
    set_output_delay {*}$lane_scan -min 0.0 $chains
}

# SCAN ENABLE
# Only modes that set scan_enable_budget time scan_en. The tester drives it on the scan
# period, and each group's SE pins, clock gates and SRAM enables are timed against that
# group's own clock. The budget is dropped once used, so that a session that reads
# several modes keeps none of it.
if {[info exists scan_enable_budget]} {
    set add {}
    foreach clock [lsort -unique [lmap group {top lane0 lane1 lane2 lane3} { set scan_clock($group) }]] {
        set enable [at_mean_arrival $clock]
        set_input_delay {*}$enable -max $scan_enable_budget {*}$add [get_ports scan_en]
        set_input_delay {*}$enable -min 0.0 -add_delay [get_ports scan_en]
        set add -add_delay
    }
    unset scan_enable_budget
}

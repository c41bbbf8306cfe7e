# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Timing views are written without drivers, which the model would count into every arc.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# CLOCK GATES
set_clock_gating_check -setup 0.10 -hold 0.05

# Port delays count from the mean clock arrival at the lane's registers, so this
# file must be sourced again once the clock tree is built.
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival clk]

# BUDGETS
# A speed grade sets its own budgets before it reads this file (plan, Port budgets).
# The raw valids and the BIST controls that open the root clock gate in the cycle that
# they arrive can take a budget of their own.
if {![info exists input_budget]} {
    set input_budget 5.5
}
if {![info exists gate_budget]} {
    set gate_budget $input_budget
}
if {![info exists output_budget]} {
    set output_budget 6.0
}
if {![info exists reset_budget]} {
    set reset_budget 4.0
}

# SAMPLES
set_input_delay {*}$lane_clock -max $gate_budget [get_ports s_tvalid]
set_input_delay {*}$lane_clock -min 0.0 [get_ports s_tvalid]
set_input_delay {*}$lane_clock -max $input_budget [get_ports {s_tdata[*] s_tuser[*]}]
set_input_delay {*}$lane_clock -min 0.0 [get_ports {s_tdata[*] s_tuser[*]}]
set_output_delay {*}$lane_clock -max $output_budget [get_ports s_tready]
set_output_delay {*}$lane_clock -min 0.0 [get_ports s_tready]

# PACKET WORDS
set_output_delay {*}$lane_clock -max $output_budget [get_ports {wr_valid wr_bank[*] wr_addr[*] wr_data[*] wr_last}]
set_output_delay {*}$lane_clock -min 0.0 [get_ports {wr_valid wr_bank[*] wr_addr[*] wr_data[*] wr_last}]
set_input_delay {*}$lane_clock -max $input_budget [get_ports wr_ready]
set_input_delay {*}$lane_clock -min 0.0 [get_ports wr_ready]

# RELEASES
set_input_delay {*}$lane_clock -max $gate_budget [get_ports rel_valid]
set_input_delay {*}$lane_clock -min 0.0 [get_ports rel_valid]
set_input_delay {*}$lane_clock -max $input_budget [get_ports {rel_chan[*]}]
set_input_delay {*}$lane_clock -min 0.0 [get_ports {rel_chan[*]}]

# CONFIGURATION AND STATUS
set_input_delay {*}$lane_clock -max $gate_budget [get_ports cfg_valid]
set_input_delay {*}$lane_clock -min 0.0 [get_ports cfg_valid]
set_input_delay {*}$lane_clock -max $input_budget [get_ports {cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$lane_clock -min 0.0 [get_ports {cfg_addr[*] cfg_data[*]}]
set_output_delay {*}$lane_clock -max $output_budget [get_ports {stat_drops[*]}]
set_output_delay {*}$lane_clock -min 0.0 [get_ports {stat_drops[*]}]

# MEMORY BIST
set_input_delay {*}$lane_clock -max $gate_budget [get_ports {bist_hold bist_en bist_valid bist_clear}]
set_input_delay {*}$lane_clock -min 0.0 [get_ports {bist_hold bist_en bist_valid bist_clear}]
set_input_delay {*}$lane_clock -max $input_budget [get_ports {bist_write bist_port bist_data bist_addr[*]}]
set_input_delay {*}$lane_clock -min 0.0 [get_ports {bist_write bist_port bist_data bist_addr[*]}]
set_output_delay {*}$lane_clock -max $output_budget [get_ports {bist_fail[*]}]
set_output_delay {*}$lane_clock -min 0.0 [get_ports {bist_fail[*]}]

# RESET AND LANE NUMBER
# The reset leaves a synchronizer on the same clock at the top and fans out to every
# register here, so the lane keeps more of the period for its own buffer tree.
set_input_delay {*}$lane_clock -max $reset_budget [get_ports rst_n]
set_input_delay {*}$lane_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$lane_clock -max 1.0 [get_ports {lane_id[*]}]
set_input_delay {*}$lane_clock -min 0.0 [get_ports {lane_id[*]}]

# SCAN
# Capture mode sets its own budget for scan_en, since the top's wire to the lane pins
# comes on top of the tester's share. The budget is dropped once used, so that a
# session that reads several modes keeps none of it.
if {![info exists scan_enable_budget]} {
    set scan_enable_budget $input_budget
}
set_input_delay {*}$lane_clock -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$lane_clock -min 0.0 [get_ports scan_en]
unset scan_enable_budget
set_input_delay {*}$lane_clock -max $input_budget [get_ports {scan_in[*]}]
set_input_delay {*}$lane_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$lane_clock -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$lane_clock -min 0.0 [get_ports {scan_out[*]}]

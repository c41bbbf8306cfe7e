# CLOCKS
create_clock -name scan_clk_top -period 20.0 -waveform {0.0 10.0} [get_ports scan_clk_top]
create_clock -name scan_clk_lane0 -period 20.0 -waveform {0.0 10.0} [get_ports scan_clk_lane0]
create_clock -name scan_clk_lane1 -period 20.0 -waveform {0.0 10.0} [get_ports scan_clk_lane1]
create_clock -name scan_clk_lane2 -period 20.0 -waveform {0.0 10.0} [get_ports scan_clk_lane2]
create_clock -name scan_clk_lane3 -period 20.0 -waveform {0.0 10.0} [get_ports scan_clk_lane3]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The scan clocks enter at the south edge, 0.7 mm from the nearest row, so their pins
# carry the port driver's edge into the whole channel.
set_max_transition -clock_path 0.40 [all_clocks]

# TEST CONTROLS
# The clock muxes select the scan clocks, and the reset pins reach the registers directly.
set_case_analysis 1 [get_ports test_mode]

set core_clock scan_clk_top
set ring_clock scan_clk_top
# The ring ports keep their 45% share of the period on the tester's 20 ns clock.
set ring_budget 9.0
set scan_budget 8.0
# Capture pulses load the functional D inputs. scan_en is left free here, because the
# tester lowers it after the last shift pulse and raises it after the capture pulse while
# the clocks are still, and this mode times it to every SE pin, clock-gate test enable
# and SRAM enable against each group's clock.
set scan_enable_budget 8.0
array set scan_clock {top scan_clk_top lane0 scan_clk_lane0 lane1 scan_clk_lane1 lane2 scan_clk_lane2 lane3 scan_clk_lane3}
source constraints/ldc_top.sdc

# RESETS
# The reset pins reach every group's registers past the bypassed synchronizers, and the
# tester may move them inside a pattern, so each group's clock times them as it does scan_en.
set add {}
foreach group {top lane0 lane1 lane2 lane3} {
    set reset_ports [at_mean_arrival $scan_clock($group)]
    set_input_delay {*}$reset_ports -max 6.0 {*}$add [get_ports {core_rst_n ring_rst_n}]
    set_input_delay {*}$reset_ports -min 0.0 -add_delay [get_ports {core_rst_n ring_rst_n}]
    set add -add_delay
}

# CAPTURE GROUPS
# Each capture pattern pulses the clock of one group only, and the other groups hold
# their values, so paths between groups are bounded by one period and have no hold check.
foreach lane {scan_clk_lane0 scan_clk_lane1 scan_clk_lane2 scan_clk_lane3} {
    # From the top group into a lane: never captured in the launching pulse, bounded by one period.
    set_max_delay -ignore_clock_latency 20.0 -from [get_clocks scan_clk_top] -to [get_clocks $lane]
    # From the top group into a lane: the receiving group holds, so no hold check.
    set_false_path -hold -from [get_clocks scan_clk_top] -to [get_clocks $lane]
    # From a lane into the top group: never captured in the launching pulse, bounded by one period.
    set_max_delay -ignore_clock_latency 20.0 -from [get_clocks $lane] -to [get_clocks scan_clk_top]
    # From a lane into the top group: the receiving group holds, so no hold check.
    set_false_path -hold -from [get_clocks $lane] -to [get_clocks scan_clk_top]
}

# CLOCKS
# The shift edges are staggered by 4 ns so that the five groups never switch together.
create_clock -name scan_clk_top -period 20.0 -waveform {0.0 10.0} [get_ports scan_clk_top]
create_clock -name scan_clk_lane0 -period 20.0 -waveform {4.0 14.0} [get_ports scan_clk_lane0]
create_clock -name scan_clk_lane1 -period 20.0 -waveform {8.0 18.0} [get_ports scan_clk_lane1]
create_clock -name scan_clk_lane2 -period 20.0 -waveform {12.0 22.0} [get_ports scan_clk_lane2]
create_clock -name scan_clk_lane3 -period 20.0 -waveform {16.0 26.0} [get_ports scan_clk_lane3]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The scan clocks enter at the south edge, 0.7 mm from the nearest row, so their pins
# carry the port driver's edge into the whole channel.
set_max_transition -clock_path 0.40 [all_clocks]

# TEST CONTROLS
# The clock muxes select the scan clocks, and the reset pins reach the registers directly.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both reset pins inactive during shift.
set_case_analysis 1 [get_ports core_rst_n]
# The tester holds both reset pins inactive during shift.
set_case_analysis 1 [get_ports ring_rst_n]

set core_clock scan_clk_top
set ring_clock scan_clk_top
# The ring ports keep their 45% share of the period on the tester's 20 ns clock.
set ring_budget 9.0
set scan_budget 8.0
array set scan_clock {top scan_clk_top lane0 scan_clk_lane0 lane1 scan_clk_lane1 lane2 scan_clk_lane2 lane3 scan_clk_lane3}
source constraints/ldc_top.sdc

# SHIFT GROUPS
# Paths between groups end on D pins, which scan_en masks during shift, and no chain
# crosses a group. They are bounded by one shift period and have no hold check.
foreach lane {scan_clk_lane0 scan_clk_lane1 scan_clk_lane2 scan_clk_lane3} {
    # From the top group into a lane: masked by scan_en, bounded by one shift period.
    set_max_delay -ignore_clock_latency 20.0 -from [get_clocks scan_clk_top] -to [get_clocks $lane]
    # From the top group into a lane: no chain crosses, so no hold check.
    set_false_path -hold -from [get_clocks scan_clk_top] -to [get_clocks $lane]
    # From a lane into the top group: masked by scan_en, bounded by one shift period.
    set_max_delay -ignore_clock_latency 20.0 -from [get_clocks $lane] -to [get_clocks scan_clk_top]
    # From a lane into the top group: no chain crosses, so no hold check.
    set_false_path -hold -from [get_clocks $lane] -to [get_clocks scan_clk_top]
}

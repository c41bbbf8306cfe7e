# CLOCKS
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_max_transition -clock_path 0.23 [get_clocks clk]

# TEST CONTROLS
# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the reset pins inactive during shift, so no reset pulse can cut a chain.
set_case_analysis 1 [get_ports rst_n]

source constraints/ldc_lane.sdc

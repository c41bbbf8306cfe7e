# CLOCKS
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_max_transition -clock_path 0.23 [get_clocks clk]

# TEST CONTROLS
# Capture pulses load the functional D inputs.
set_case_analysis 0 [get_ports scan_en]

source constraints/ldc_lane.sdc

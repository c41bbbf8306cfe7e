# CLOCKS
# A speed grade sets lane_period before it reads this file.
if {![info exists lane_period]} {
    set lane_period 8.47
}
create_clock -name clk -period $lane_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_max_transition -clock_path 0.23 [get_clocks clk]

# TEST CONTROLS
# Memory BIST runs at speed on the functional clock with the chains held still.
set_case_analysis 0 [get_ports scan_en]

source constraints/ldc_lane.sdc

# CLOCKS
# A speed grade sets lane_period before it reads this file.
if {![info exists lane_period]} {
    set lane_period 8.47
}
create_clock -name clk -period $lane_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_max_transition -clock_path 0.23 [get_clocks clk]

# The layout is timed with scan_en free, so that the shift paths get hold repair
# together with the functional ones. The sign-off modes fix it by case analysis.
source constraints/ldc_lane.sdc

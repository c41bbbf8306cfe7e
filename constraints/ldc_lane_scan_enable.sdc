# CLOCKS
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# TEST CONTROLS
# The tester moves scan_en while the scan clock is still, and it is left free here so
# that its paths to every SE pin, the clock gate's test enable and the SRAM enables are
# timed. It reaches the pin 8.0 ns after the clock at the top's pin and takes up to 3 ns
# to cross the top.
set scan_enable_budget 11.0

source constraints/ldc_lane.sdc

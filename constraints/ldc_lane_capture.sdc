# CLOCKS
create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_max_transition -clock_path 0.23 [get_clocks clk]

# TEST CONTROLS
# Capture pulses load the functional D inputs. scan_en is left free, since the tester moves
# it while the clock is still, and is timed with the top's wire to the lane pins on top
# of the tester's share.
set scan_enable_budget 11.0

source constraints/ldc_lane.sdc

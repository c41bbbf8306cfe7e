# RESETS
# core_rst_n is asserted asynchronously and released through the reset synchronizers on
# the core clock, so its delay is bounded by one core clock period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# The synchronizers need no hold check on the raw reset.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n is released through its own synchronizer on the ring clock.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports ring_rst_n]
# The synchronizer needs no hold check on the raw reset.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# ring_clk and core_clk are asynchronous. Each crossing enters a two-flop synchronizer
# or is held stable behind a synchronized request, so it is bounded by one core clock period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The status crossing back to the ring has the same structure and the same bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

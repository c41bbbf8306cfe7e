# CLOCKS
# A speed grade sets core_period before it reads this file.
if {![info exists core_period]} {
    set core_period 8.47
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_max_transition -clock_path 0.23 [get_clocks core_clk]
# ring_clk enters at the south edge, 0.7 mm from the nearest row, so its pin carries the
# port driver's edge into the whole channel.
set_max_transition -clock_path 0.40 [get_clocks ring_clk]

# TEST CONTROLS
# The clock muxes select core_clk and ring_clk, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# The layout leaves scan_en free, so that the shift paths get hold repair together
# with the functional ones. The sign-off modes fix it by case analysis.
set core_clock core_clk
set ring_clock ring_clk
set ring_budget 18.0
# Scan ports get the functional mode's nominal share, and shift paths are timed on
# core_clk here for their hold repair.
set scan_budget 1.0
array set scan_clock {top core_clk lane0 core_clk lane1 core_clk lane2 core_clk lane3 core_clk}
# scan_en takes the same nominal 1 ns on core_clk, so that its tree is repaired for setup
# and hold. That leaves the tree 7.2 ns, against 11.75 ns in capture mode.
set scan_enable_budget 1.0
source constraints/ldc_top.sdc
source constraints/ldc_top_crossings.sdc

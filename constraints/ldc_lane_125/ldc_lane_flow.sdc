# CLOCKS AND BUDGETS
# The raw valids and BIST controls that open the root clock gate keep 2.75 ns of the
# 8.0 ns period inside the lane (plan, Port budgets).
set lane_period 8.0
set gate_budget 5.0

source constraints/ldc_lane_flow.sdc

# DATA SLEW
# Repair holds data nets to 0.8 ns at the slow corner. The library's limit let a nand4_1
# drive the coder's chunk select at 0.95 ns on a path that the grade needs.
set_max_transition 0.8 [current_design]

# CLOCKS AND BUDGETS
# The raw valids and BIST controls that open the root clock gate keep 2.75 ns of the
# 8.0 ns period inside the lane (plan, Port budgets).
set lane_period 8.0
set gate_budget 5.0

source constraints/ldc_lane_bist.sdc

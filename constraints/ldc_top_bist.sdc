# Memory BIST runs at speed on core_clk with the functional test controls and the ring
# running, so this mode takes the functional constraints unchanged.
source constraints/ldc_top_func.sdc

# Sign-off's extraction gave one 700 um wire to two banks' BIST enables three times the
# resistance that the flow's did, and 0.42 ns at the SRAM pins, which allow 0.38 ns at
# the fast corner, where the flow saw 0.15 ns. Bank inputs driven from further than
# 400 um get a buffer beside them.
set eco_bank_wire_limit 400

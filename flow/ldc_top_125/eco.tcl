# Sign-off's extraction gave one 700 um wire to two banks' BIST enables three times the
# resistance that the flow's did, and 0.42 ns at the SRAM pins, which allow 0.38 ns at
# the fast corner, where the flow saw 0.15 ns. Bank inputs driven from further than
# 400 um get a buffer beside them.
set eco_bank_wire_limit 400

# The platform's RC settings leave the cut layers a tenth of the kit's resistance, which
# hid two clock-path slews over 0.23 ns at sign-off's extraction: 0.289 ns at
# clkbuf_3_10__f__01098_/A, where the ECO's own extraction read 0.197 ns. The rounds
# judge the routed top with the kit's via resistance.
set extraction_vias kit

First synthesis and the choice of N
===================================

We synthesized both levels at the slow corner at 8.47 ns from commit
55e7f8f (``make ldc_lane.synth ldc_top.synth``), with registers kept under
their RTL names and clock gates inferred in the lane.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ldc_lane
     - ldc_top (lanes as blocks)
     - planned
   * - cells, macros aside
     - 12,332
     - 17,943
     - 14,000 a lane, 16,000 at the top
   * - cells without buffers and ties
     - 11,819
     - 16,785
     -
   * - flops
     - 2,279
     - 3,470
     -
   * - clock gates
     - 417
     - 8
     -
   * - standard-cell area
     - 213,552 um2
     - 295,968 um2
     - about 150,000 um2 a lane

The lane at N = 2 comes to 12,332 cells, and 14,313 once placed with scan,
repair and ties, which is the nearest of the two values to the planned
14,000 placed cells. The front alone synthesized to 6,151 cells at N = 2
and 5,682 at N = 1, so N = 1 would save under 500 cells a lane, and at N = 1
the reader needs all 16 cycles of a block and falls behind on any coder
stall. We keep ``SAMPLES_PER_CYCLE`` = 2.

The lane is larger in area than planned (213,552 against about
150,000 um2), mostly in flops: the two block records of the front hold 855
flops. The outline therefore follows the synthesized netlist (LDC design
plan, Floorplan): 1373.8 x 688.0 um instead of the first cut of
1230 x 615 um, and the top die grows from 2590 x 2070 um to
2861.8 x 2222.6 um.

Not yet right: the top infers no clock gates, because every top register's
clock passes through the kit mux cell of ``clock_mux``, and only the eight
bank gates exist, so the share of flops behind gates is about 83% against
the 95% target. Explicit gates for the top's register groups are the next
RTL change.

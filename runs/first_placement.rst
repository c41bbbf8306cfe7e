First placement of both levels
==============================

Both levels were placed on their designed floorplans at 8.47 ns from commit
55e7f8f (``make ldc_lane.place ldc_top.place``): scan flops swapped after
the floorplan, chains stitched by location after a first global placement,
timing-driven global placement and legalization. Timing is at the slow
corner with 5% derate and 250 ps uncertainty, ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ldc_lane
     - ldc_top
   * - placed cells (macros and lanes aside)
     - 14,313
     - 32,113
   * - buffers and ties
     - 1,618 and 341
     - 13,990 and 1,338
   * - cell area
     - 261,905 um2
     - 493,279 um2
   * - utilization
     - 50.9% of the core
     - spine and channels only
   * - worst setup slack, func
     - +0.37 ns (scan_en to a gate's SCE)
     - -0.28 ns (scan ports timed in func mode)
   * - total negative slack
     - 0
     - -1.13 ns
   * - worst hold slack (before repair)
     - -0.23 ns
     - -0.55 ns

The lane's worst functional paths end in the option selection
(``u_front.u_select`` final length and option) and in the coder's length
stage, each about 7.3 ns of logic, with +0.50 ns to spare. At the top the
failing endpoints are scan ports timed in func mode (``scan_in[6]`` to
``u_lane1/scan_in[2]``), then the bank read registers with +0.21 ns. Both
levels are within 5% of the period (no worse than -0.42 ns), which was the
target for placement.

Open after this run:

* The top's placement adds 13,990 buffers (38% of its area), mostly for the
  fanout limit of 8 on long spine nets such as ``scan_en``. The buffering
  strategy of the spine needs a closer look before routing.
* The lane's functional paths have +0.5 ns, and global route usually costs
  about 0.6 ns on this kit, so the option selection may need another stage.
* Hold is not repaired yet, and the SRAM clocks are not yet taken early.

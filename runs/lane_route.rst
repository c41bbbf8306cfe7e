Lane to GDS and its first sign-off run
======================================

The lane went from its placed database through clock tree, global route,
detailed route, fill, GDS merge and views at commit 71803de
(``make ldc_lane.gds ldc_lane.views``, floorplan to views in 25 to 34 s on
four threads), and then through a whole sign-off run
(``signoff run signoff/ldc_lane.toml``, 7.5 minutes). The verdict was
SIGNOFF OPEN: 25 checks passed, among them every timing, layout and deck
check, and four stayed open (mutants, gatesim, structure, record).

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 14 32

   * - stage
     - setup WNS (ns)
     - TNS
     - hold (ns)
     - routing
   * - placement, ideal clock
     - +0.368
     - 0
     - -0.229
     -
   * - clock tree, first try
     - -0.415
     - -0.4
     - +0.102
     -
   * - clock tree, final
     - +0.180
     - 0
     - +0.103
     -
   * - global route
     - +0.268
     - 0
     - +0.099
     - 43 gcell edges over the adjusted capacity, all with free tracks
   * - detailed route and fill, extracted
     - +0.292
     - 0
     - +0.093
     - 0 violations, 0 antenna
   * - sign-off
     - +0.178 (func, bist)
     - 0
     - +0.096 (fast)
     - router 0, DRC 0, LVS clean

**Root gate path.** The first tree missed setup by 0.415 ns from
``cfg_valid`` to the root gate's GATE pin. The weak gate drove the long
wire to the three SRAM clock pins, with 0.89 ns of slew and 0.79 ns of
delay. The SRAM clock pins now come off the tree before it is built and
hang on one strong buffer beside the gate and a buffer at each macro. The
mean register arrival fell from 2.13 to 1.50 ns at slow, and the SRAMs lead
the registers by 0.77 to 0.79 ns at slow and 0.33 to 0.38 ns at fast. That
is less than the planned 0.95 ns, and hold into the macros is met by
repair.

Sign-off figures: 15,015 cells, 270,812 um2 of cells, 51.9% utilization,
1.28 m of signal wire, clock skew 0.138 ns, clock slew 68 ps, power
7.69 mW on the workload, static IR drop 0.015% against the lane's 0.4%
budget. ``scan_en`` reaches 2,696 pins through 532 buffers and inverters.

Open after this run:

* structure: ``cfg_data[15:6]`` are unread inputs; the lane's widest
  configuration field has six bits. Listed as allowed with that reason
  (799a938), after which the check passed.
* gatesim: every run fails from the random starts and passes from all
  ones. Two failures are assertions in the top's RTL that look back across
  the reset, and one is a real difference: lanes 1 to 3 count one more
  dropped sample than the model on both netlists.
* mutants: 24 of 30 and 11 of 20 caught, below the bars of 26 and 14; the
  survivors need better tests.
* record: no ``runs/signoff.csv`` yet.

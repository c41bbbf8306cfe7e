Clock-path slew on sign-off's extraction
========================================

Finding
-------

Release 1.3's grade top (commit e9847cd's layouts; commit 3caa627 builds them
from the same flow files) passed sign-off and the clock check, whose worst ``core_clk``
slew on the layout's own extraction was 0.197 ns at
``clkbuf_3_10__f__01098_/A``. Timed on the extractions that the grade's
sign-off runs write, two inputs of the top's ``core_clk`` tree are over the
constraints' clock-path limit of 0.23 ns (``set_max_transition -clock_path``)
in func and bist mode, for both configurations (``ldc_top_125`` and
``ldc_top_118`` read the same layout):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16

   * - pin
     - slow
     - typical
     - fast
   * - ``clkbuf_3_10__f__01098_/A``
     - 0.289 ns
     - 0.245 ns
     - 0.212 ns
   * - ``clkbuf_3_2__f__01109_/A``
     - 0.256 ns
     - under 0.23
     - under 0.23

Measured with ``make clock-check-signoff-125``, the check of commit
4c1d3e9, on a build of commit 3caa627 and that build's grade sign-off runs
(the check's first run; it ended 89 measurements, 4 failed:
``slew/func/slow``, ``slew/func/typ``, ``slew/bist/slow`` and
``slew/bist/typ`` on ``core_clk``).

Cause
-----

The two nets are the level-2 nets ``clknet_2_2_0__01098_`` and
``clknet_2_1__f__01109_`` of two gated branches, each driven by an
``sg13g2_buf_16``, the strongest buffer. The first runs from its driver at
(1430, 1191) um up to y = 1442 um on Metal5 and back down on Metal4 to its
load at (1773, 1123) um, through many Metal4 and Metal5 jogs. Its
extractions:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - extraction
     - resistors
     - total R
     - C (slow)
   * - the layout's (``6_final_slow.spef``)
     - 22
     - 796 ohm
     - 0.194 pF
   * - sign-off's (``parasitics/slow_1p08V_125C.spef``)
     - 35
     - 1,413 ohm
     - 0.190 pF

Both use the same extraction rules file. Sign-off sets each cut layer's
resistance to the kit's before extracting (Cont 22, Via1 to Via4 20, TopVia1
4, TopVia2 2.2 ohm, as in its script under ``parasitics/``). The flow's
stages source the platform's RC settings, whose ``set_layer_rc -via`` lines
give Via1 to Via4 2 ohm and the top vias a tenth of the kit's too, and the
database keeps those values, which the flow's extraction then reads: a
session that read the routed database printed 2.0 ohm for Via1, and the
technology LEF gives 20. The gap grows with the number of cuts on a net, so
it showed on the long, jogged clock wires.

The ECO's clock-slew step (``upsize_clock_drivers``) could not have mended the
two pins even had it seen them, since it only sizes a driver up and both were
already at the strongest size.

Change
------

Commit a6970c1, in the grade top's ECO and final stages only (the base top,
a floorplan reference, is built as before and its layout is unchanged):

* ``flow/via_resistance.tcl`` sets each cut layer's resistance from the
  technology LEF; the grade's stage settings (``flow/ldc_top_125/eco.tcl``
  and ``final.tcl``) choose it with ``extraction_vias kit``, so that every
  ECO round and the final SPEF, from which the timing views, the SDFs and the
  own checks read, take the kit's values;
* where a clock net is over its limit at some loads and its driver is already
  the strongest, the ECO puts an ``sg13g2_buf_16`` halfway from the driver
  towards those loads and moves them behind it.

The ECO ran from release 1.3's routed database (``5_2_route.odb``, unchanged):

::

    eco: round 1, setup 0.539 ns, hold -0.867 ns, 5 pins over a load or slew limit, over every mode and corner
    eco: clock net clknet_2_2_0__01098_ over its slew limit at clkbuf_3_10__f__01098_/A: clknet_2_2_0__01098__split57440 put ahead of them at 1609.3 1158.4, ...
    eco: clock net clknet_2_1__f__01109_ over its slew limit at clkbuf_3_2__f__01109_/A: clknet_2_1__f__01109__split57441 put ahead of them at 1303.0 1001.8, ...
    eco: 701 nets rerouted
    eco: round 2, setup 0.539 ns, hold 0.101 ns, 0 pins over a load or slew limit, over every mode and corner

Round 1 found the two clock pins and three others (the long bank inputs that
the grade buffers in its first round). Hold repair inserted 313 buffers,
against 98 in release 1.3's ECO, for 12 endpoints with hold violations
(8 there), the worst at ``u_lane2/rst_n`` in both. The layout gained 133 cells (2
``sg13g2_buf_16``, 209 ``sg13g2_buf_1``, and small changes in other buffers
and delay cells, against fewer fill cells). The router reported no violation.

Result
------

On the build of commit a6970c1 (working tree with the check of commit
4c1d3e9), with the grade's sign-off runs made on it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.3
     - commit a6970c1
   * - ``SIGNOFF`` ``ldc_lane_125`` / ``ldc_top_125``
     - PASS / PASS
     - PASS (30 checks) / PASS (31 checks)
   * - top setup, hold (sign-off, worst over modes and corners)
     - +0.531, +0.050 ns
     - +0.542, +0.095 ns
   * - top cell area
     - 416,909 um2
     - 418,631 um2
   * - ``core_clk`` worst clock-path slew on sign-off's extraction, slow
     - 0.289 ns, 2 pins over
     - 0.222 ns at ``clkbuf_2_3__f__01083_/A``, none over
   * - the same, typical
     - 0.245 ns, 1 pin over
     - 0.167 ns, none over
   * - the same, fast
     - 0.212 ns
     - 0.136 ns
   * - the same on the layout's extraction (``make clock-check-125``), slow
     - 0.197 ns
     - 0.220 ns
   * - ``make clock-check-signoff-125``
     - 89 measurements, 4 failed
     - 89 measurements, 0 failed

The run of release 1.4 (a clean checkout of commit 04bcae9, ``release``)
rebuilt these layouts with byte-identical DEF files and gave the same
figures.

The worst pin now leaves 8 ps to the limit at the slow corner; the ECO judges
against the limit itself, with no margin, so this is the closest clock pin.
The layout's extraction and sign-off's now read it within 2 ps.

The check itself failed ``layout/top`` when given release 1.3's top sign-off
run with the new DEF, and both layout items when given no run. Its planted
copy in ``make planted-125`` (0.15 pF on ``core_clk``, sign-off's
parasitics) failed at 0.280 ns on ``core_clk_trunk_0/A``.

Not changed
-----------

The lane's extraction (its final stage, its SPEF and timing views) still reads
the platform's via resistance: changing it would rebuild the lane's views and
so the whole top. Its clock pins are judged on sign-off's extraction by the
same check, which reads the lane's sign-off run through every copy, and pass;
its timing views are not compared with views from the kit's via resistance.

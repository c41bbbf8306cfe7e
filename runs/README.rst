Runs
====

Every run that decided something has a record beside this file. The table
gives the figures of each layout run at the stage it reached. Slacks are at
the slow corner (1.08 V, 125 C) in func mode with ideal clocks unless the
record says otherwise; hold is before hold repair.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 9 9 9 10 7 18

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - `first_placement`_ (55e7f8f)
     - ldc_lane
     - placement
     - +0.37
     - 0
     - -0.23
     - not routed
     - not run
     - 261,905
   * - `first_placement`_ (55e7f8f)
     - ldc_top
     - placement
     - -0.28
     - -1.13
     - -0.55
     - not routed
     - not run
     - 493,279

   * - `lane_route`_ (71803de)
     - ldc_lane
     - GDS, sign-off
     - +0.178
     - 0
     - +0.096 (fast, after repair)
     - 0
     - 0
     - 270,812

   * - `top_route`_ run 1 (faad33a working tree)
     - ldc_top
     - GDS, sign-off
     - -0.595 (shift)
     - -4.47
     - -1.233 (shift)
     - 0
     - 0
     - 409,851
   * - `top_route`_ run 2 (faad33a)
     - ldc_top
     - GDS, sign-off
     - -0.106 (shift), -0.037 (func)
     - -0.131, -0.063
     - +0.047
     - 0
     - 0
     - 409,970

Records:

* `first_synthesis`_: cell counts per level and the choice of N.
* `first_placement`_: both levels placed at 8.47 ns.
* `bench_integration`_: the first runs of the testbench on the whole RTL.
* `lane_route`_: the lane through clock tree, routing and GDS, and its
  first whole sign-off run.
* `top_route`_: the top's placement rework, routing, GDS and two whole
  sign-off runs.
* `mutants`_: the mutant rounds and the survivors.

.. _first_synthesis: first_synthesis.rst
.. _first_placement: first_placement.rst
.. _bench_integration: bench_integration.rst
.. _lane_route: lane_route.rst
.. _top_route: top_route.rst
.. _mutants: mutants.rst

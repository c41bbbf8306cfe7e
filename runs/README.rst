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

   * - `top_eco`_ lane (361dc04)
     - ldc_lane
     - GDS, sign-off PASS
     - +0.191
     - 0
     - +0.090 (fast, after repair)
     - 0
     - 0
     - 275,141
   * - `top_eco`_ top (abc55bd)
     - ldc_top
     - GDS, sign-off PASS
     - +0.126 (func), +5.762 (shift)
     - 0
     - +0.067 (fast, after repair)
     - 0
     - 0
     - 416,722
   * - `release`_ lane (039320b)
     - ldc_lane
     - GDS, sign-off PASS
     - +0.119
     - 0
     - +0.086 (fast, after repair)
     - 0
     - 0
     - 274,337
   * - `release`_ top (039320b)
     - ldc_top
     - GDS, sign-off PASS
     - +0.818 (func), +6.820 (shift)
     - 0
     - +0.068 (fast, after repair)
     - 0
     - 0
     - 405,103
   * - `release`_ lane (b2f55f5, layout byte-identical to 039320b)
     - ldc_lane
     - GDS, sign-off PASS
     - +0.119
     - 0
     - +0.086 (fast, after repair)
     - 0
     - 0
     - 274,337
   * - `release`_ top (b2f55f5, layout byte-identical to 039320b)
     - ldc_top
     - GDS, sign-off PASS
     - +0.818 (func), +6.820 (shift)
     - 0
     - +0.068 (fast, after repair)
     - 0
     - 0
     - 405,103
   * - `top_functional_eco`_ (release 1.1's change, round 6)
     - ldc_top
     - ECO, GDS, sign-off PASS
     - +0.818 (func)
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 405,939
   * - `release`_ lane (fa6ab9c, release 1.0, layout byte-identical to 039320b)
     - ldc_lane
     - GDS, sign-off PASS
     - +0.119
     - 0
     - +0.086 (fast, after repair)
     - 0
     - 0
     - 274,337
   * - `release`_ top (fa6ab9c, release 1.0, layout byte-identical to 039320b)
     - ldc_top
     - GDS, sign-off PASS
     - +0.818 (func), +6.820 (shift)
     - 0
     - +0.068 (fast, after repair)
     - 0
     - 0
     - 405,103
   * - `release`_ top ECO (ea4f863, release 1.1, layout byte-identical to round 6)
     - ldc_top
     - ECO, GDS, sign-off PASS
     - +0.818 (func)
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 405,939

   * - `grade_125`_ round 1 (2c05128, worktree)
     - ldc_lane_125
     - GDS, sign-off PASS
     - +0.188
     - 0
     - +0.092 (fast)
     - 123 entries (1.1: 440)
     - 0
     - 306,679
   * - `grade_125`_ round 1 (2c05128, worktree)
     - ldc_top_125
     - GDS, sign-off PASS
     - +0.589
     - 0
     - +0.054 (fast)
     - 619 entries (1.1: 612)
     - 0
     - 413,505
   * - `grade_125`_ round 2 (879caa1, worktree)
     - ldc_lane_125
     - GDS, sign-off PASS
     - +0.131
     - 0
     - +0.089 (fast)
     - 84 entries (1.1: 440)
     - 0
     - 293,281
   * - `grade_125`_ round 2 (879caa1, worktree)
     - ldc_top_125
     - GDS, sign-off PASS
     - +0.417
     - 0
     - +0.079 (fast)
     - 556 entries (1.1: 612)
     - 0
     - 416,572
   * - `release`_ grade lane (3b094b7, release 1.2, layout byte-identical to round 2's build)
     - ldc_lane_125
     - GDS, sign-off PASS
     - +0.131
     - 0
     - +0.089 (fast)
     - 84 entries (1.1: 440)
     - 0
     - 293,281
   * - `release`_ grade top (3b094b7, release 1.2, layout byte-identical to round 2's build)
     - ldc_top_125
     - GDS, sign-off PASS
     - +0.417
     - 0
     - +0.079 (fast)
     - 556 entries (1.1: 612)
     - 0
     - 416,572

   * - `bucket_capture`_ base top (d522221, capture-mode hold cells)
     - ldc_top
     - GDS, sign-off PASS
     - +0.818 (func)
     - 0
     - +0.068 (fast)
     - 612 entries
     - 0
     - 405,186
   * - `bucket_capture`_ grade top (d522221, token bucket's mend)
     - ldc_top_125
     - GDS, sign-off PASS
     - +0.531
     - 0
     - +0.050 (fast)
     - 760 entries (1.2: 556)
     - 0
     - 416,909
   * - `clock_slew`_ grade top (a6970c1, ECO with the kit's via resistance)
     - ldc_top_125
     - GDS, sign-off PASS
     - +0.542
     - 0
     - +0.095 (fast)
     - 760 entries (release 1.3's global route, not run again)
     - 0
     - 418,631

Records:

* `first_synthesis`_: cell counts per level and the choice of N.
* `first_placement`_: both levels placed at 8.47 ns.
* `bench_integration`_: the first runs of the testbench on the whole RTL.
* `lane_route`_: the lane through clock tree, routing and GDS, and its
  first whole sign-off run.
* `top_route`_: the top's placement rework, routing, GDS and two whole
  sign-off runs.
* `mutants`_: the mutant rounds and the survivors.
* `shift_power`_: the SRAM enables held low while the chains shift, the last
  RTL change before the freeze.
* `top_eco`_: the flow at maximum RC, the kept port buffers, the routed ECO of
  the top, and the first passing whole runs of both levels.
* `power_grid`_: the TopMetal1 pattern aligned to the bank columns, the
  lane's context gap sized for a strap pair, TopMetal2 kept off the die edge,
  and the tap check.
* `cell_breakdown`_: every cell of both levels by class at each stage, shared
  tie cells and antenna diodes only where the repair needs them.
* `handoff`_: the hand-off views of both levels and their read-back.
* `power`_: idle, steady full-load and shift power, and the IR figures at
  1.25 times.
* `bist_netlist`_: the March BIST on the routed netlists, clean and with a
  stuck bit.
* `clock_tree`_: the top's clock trunks from a hub, the clock-path slew limit
  and its own check, and the lane's root gate.
* `timing_correlation`_: scan_en timed in capture mode, the global-route RC
  fitted to extraction, and the ECO that fails on a miss.
* `scan_enable`_: the tester's window for scan_en in the top's scan chain
  description, and its flat check on the staggered shift edges.
* `bench_checks`_: the testbench held to the interface figures, the reset
  sweeps and the BIST fault runs, and configuration writes that meet a frame
  start.
* `top_functional_eco`_: the functional ECO of release 1.1 on release 1.0's
  routed top, with its development patches and the rounds of the change.
* `release`_: the runs of ``make signoff`` from a clean checkout (commits
  039320b, b2f55f5, cece98c, fa6ab9c for release 1.0, ea4f863 for release
  1.1, 3b094b7 for release 1.2 and e9847cd for release 1.3) and the
  ``--release`` runs of both levels and of both grade levels.
* `grade_125`_: the 125 MHz grade, release 1.1 timed at 8.0 ns, the lane's
  budgets and transition limit, release 1.1's pins, and the rounds of both
  levels.
* `port_budgets`_: the default port entry moved last in the lane's, the
  top's and the ECO's sign-off configurations, so that every named budget
  matches first, and the timing runs before and after.
* `bucket_capture`_: the token bucket of one word, its mend and the ECO that
  could not take it, the reset pins timed in capture mode against every
  group's clock, and the reset X check judged from the first ring edge.
* `cycle_bounds`_: the interface's input hold and reload bounds measured at
  the pins, the hold sentence's missing rate condition, and the bound for a
  reset during the other side's reload.
* `timed_shift`_: the shift simulation with the routed delays, and the D
  checks of the chain cells left out.

.. _first_synthesis: first_synthesis.rst
.. _cycle_bounds: cycle_bounds.rst
.. _timed_shift: timed_shift.rst
.. _top_functional_eco: top_functional_eco.rst
.. _first_placement: first_placement.rst
.. _bench_integration: bench_integration.rst
.. _lane_route: lane_route.rst
.. _top_route: top_route.rst
.. _mutants: mutants.rst
.. _shift_power: shift_power.rst
.. _top_eco: top_eco.rst
.. _power_grid: power_grid.rst
.. _cell_breakdown: cell_breakdown.rst
.. _handoff: handoff.rst
.. _power: power.rst
.. _bist_netlist: bist_netlist.rst
.. _clock_tree: clock_tree.rst
.. _timing_correlation: timing_correlation.rst
.. _scan_enable: scan_enable.rst
.. _bench_checks: bench_checks.rst
.. _release: release.rst
.. _port_budgets: port_budgets.rst
.. _grade_125: grade_125.rst
.. _bucket_capture: bucket_capture.rst
.. _clock_slew: clock_slew.rst

Final netlist and open weaknesses
---------------------------------

Sign-off's gate-level simulation ran every testbench run, the bist run with
all 20 macros among them, on the synthesized and the final netlist of each
level from three random starts and from all ones: 24 of 24 items pass at
both levels in the recorded runs. The March BIST therefore passes on the
final netlists of the lane (three macros a copy) and of the top (eight banks
and the four lanes' twelve macros).

Open, as found by the runs, the project's checks or reading the design:

* The block's lane (the 125 MHz grade's) is release 1.0's RTL with release
  1.0's testbench, and its ``--release`` run misses the same control-mutant
  bar with the same seven survivors as release 1.0's lane (``release``,
  Release 1.3).

* At a ``--release`` run the design's own testbench catches 13 of the lane's
  20 control mutants (bar 14). The seven survivors change a clock-gate enable,
  which no pin shows, or need a reset without clock edges; a gate monitor bound
  into the kit's clock-gate cell catches four of them but is refused by
  sign-off's design check. ``make survivor-trace`` found no port of the top or
  of a lane that any of the seven changes, in the 12 testbench runs and four
  rest bench seeds (``mutants``).
* Frames that start before ring edge *t* + 3 after a configuration write are
  not checked; the model gives only the new value there, while the design may
  code them with the old one (``bench_checks``).
* The SRAM clocks lead the registers by about 0.87 ns in the lane and 0.27 to
  0.36 ns at the banks of the block, not the planned 0.95 ns; hold buffers
  make up the difference (``clock_tree``, ``grade_125``).
* The scan capture simulation is zero-delay; capture timing rests on
  sign-off's capture mode. The shift simulation also runs with the routed
  delays (``make scan-shift-timed-125``), but with the chain cells' D checks
  left out and the tester's edges mid-period (``tests/scan_shift/README.rst``,
  Timed runs). Random capture patterns, with random
  functional inputs, leave many lane cells behind closed clock gates (1,365 of
  the block lane's 2,279 cells captured at least once in 16 patterns, in the
  run of release 1.3), so a wrong data net on a cell that never
  captures is not seen.
* The rest bench's directed release-and-header cases depend on timing
  constants measured on this RTL. ``make rest-bench`` runs seeds 1 to 4, all
  passing at ead173f; sign-off's mutant runs use seed 1 only.
* The lane's final extraction, and so its SPEF and timing views, takes the
  platform's via resistance, a tenth of the kit's; only the grade top's ECO
  and final extraction take the kit's. The lane's clock pins pass the clock
  check on sign-off's extraction, but its views were not compared with views
  written from the kit's values (``clock_slew``).
* The grade top's worst ``core_clk`` clock-path slew is 0.222 ns at the slow
  corner, 8 ps under the 0.23 ns limit; the ECO judges against the limit
  itself, with no margin (``clock_slew``).
* Dynamic IR drop is not analysed in any mode, and ``func-ir`` scales each
  level's sign-off drop to the steady full-load power instead of solving the
  grid at it (``power``).

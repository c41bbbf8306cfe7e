125 MHz grade: measurement and rounds
=====================================

The 125 MHz grade is release 1.1's function at 8.0 ns, built afresh at both
levels in the outline, macro places and pins of release 1.1. This record
gives the failing paths of release 1.1 timed at 8.0 ns, the changes that
followed and each round's figures.

Starting point
--------------

Release 1.1's routed lane (release 1.0's, build ``rel11`` of commit ea4f863)
and top (the ECO's layout) were timed at 8.0 ns before anything was changed,
with the grade's constraints and release 1.0's lane budgets. Each level was
timed on its own extraction with ``flow/grade_paths.tcl`` (one session per
corner, func mode), and both levels together with the flat timing session of
``tests/flat_timing`` at ``core_period`` 8.0 ns.

.. list-table:: Release 1.1 at 8.0 ns, func mode
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - timing
     - setup slow
     - hold slow
     - setup fast
     - hold fast
     - failing endpoints
   * - lane alone
     - -0.342
     - +0.311
     - > +0.5
     - +0.085
     - 2 (root gate enable, ``chunk_data[63]``)
   * - top alone, with the lane's views
     - +0.332
     - +0.277
     - > +0.5
     - +0.092
     - 0
   * - flat, register paths
     - -0.026
     - met
     - +2.342
     - met
     - 4 (``chunk_data[63]`` of each lane), TNS -0.105

The failing paths fall in two classes, both inside the lane:

* **Root clock gate enable, 7 startpoints, worst -0.342 ns.** Every lane input
  that opens the root gate in the cycle it arrives fails against its 5.5 ns
  budget: ``rel_valid`` -0.342, ``cfg_valid`` -0.300, ``s_tvalid`` -0.299,
  ``bist_hold`` -0.294, ``bist_valid`` -0.282, ``bist_clear`` -0.261 and
  ``bist_en`` -0.220 ns. The logic after the pin is short (0.73 ns for
  ``rel_valid``: input buffer, ``nor4``, ``nand2`` and two inverters). The
  cause is the gate's place in the tree. Its clock pin is at the root (0.087 ns
  at slow) while the budget counts from the registers' mean arrival (1.778 ns),
  so 1.69 ns of the period are lost before the input starts. The same paths
  meet in flat timing by at least +0.45 ns, so only the split of the period
  between the levels is wrong, not the path.
* **Coder chunk select, 1 endpoint, -0.026 ns.** ``out_pointer`` to
  ``u_back.u_coder.chunk_data[63]`` runs through 26 cells, among them four
  ``rebuffer`` cells and an ``sg13g2_nand4_1`` that drives 52 fF with a
  0.95 ns transition and takes 0.85 ns. Repair left it because the path met at
  8.47 ns (+0.467 ns) and the library's transition limit is 2.5 ns, so no rule
  asked for a larger driver.

The flat paths across the lane edge meet: the worst path into a root gate starts
inside the lane (``u_front.u_select.term_valid``, +0.451 ns). The top's own
paths keep +0.332 ns. Hold at the top ports is as at 8.47 ns (``m_axis_tdata``
output hold, -0.220 ns flat, which the flat check does not count as a register
path). No SRAM endpoint is within 0.5 ns.

Changes
-------

* **Lane budgets.** The seven root-gate inputs get 5.0 ns in place of 5.5 ns
  (plan, Budgets at 125 MHz), which leaves the lane 2.75 ns and the top about
  0.3 ns over what it took in release 1.1.
* **Data transition.** The grade's flow constraints hold data nets to 0.5 ns (0.8 ns from round 2)
  at slow (``constraints/ldc_lane_125/ldc_lane_flow.sdc``).
* **No RTL change.** Neither class needs a pipeline or latency change.

Round 1
-------

Both levels were built once with these changes (``make ldc_lane_125
ldc_top_125``, eight threads, worktree build of commit 2c05128): the lane
synthesized afresh from release 1.0's RTL at 8.0 ns, the top from release
1.1's patched copy, each in release 1.1's outline with its macros and pins
in the same places (the lane keeps its outline through ``fixed_outline``, and
the top's outline follows from the lane's). The flow's final reports read
+0.113 ns setup and +0.079 ns hold on the lane, +0.517 and +0.080 ns on the
top, with no routing violation at either level. The flat timing of the two
routed grade levels at 8.0 ns gave +0.490 ns setup at slow and +2.306 ns at
fast on register paths, and the ``m_axis_tdata`` output hold of release 1.1
(-0.147 ns slow, -0.093 ns fast).

The first sign-off runs of both levels failed only on items of the
configuration, not of the layout:

* ``ldc_lane_125`` (``build/checks/ldc_lane_125_r1``): 29 checks passed,
  ``record`` failed because ``runs/signoff.csv`` had no row for the new level.
  The run with ``--record`` (``build/signoff/ldc_lane_125``) gave ``SIGNOFF
  PASS ldc_lane_125: 29 passed``.
* ``ldc_top_125`` (``build/checks/ldc_top_125_r1``): 28 checks passed. ``lvs``
  and ``levels`` failed because the lane's entry named no report of its own,
  so sign-off looked for the grade lane's run under the base lane's folder and
  then took a failed run of the grade lane. The lane's ``[[macro]]`` now
  names ``build/signoff/ldc_lane_125/report.json``, and ``record`` failed as
  for the lane.

::

    SIGNOFF PASS ldc_lane_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL ldc_top_125 (not signed off): 28 passed; failed: lvs, levels, record; not applicable: frozen, rebuilt, faults

With the lane's report named, the top's run with ``--record``
(``build/signoff/ldc_top_125``) passed every check, ``levels`` reading the
grade lane's passing run::

    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ldc_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record

Round 2
-------

The own checks on round 1's layouts (``make own-checks-125``) failed on two
findings, and both go back to what the flow took from the new netlists:

* **Pins.** The hand-off check's comparison with release 1.1's abstracts found
  the sizes equal but the pins moved: 65 of the lane's 148 (every ``wr_*`` and
  ``bist_*`` pin, 7.68 and 8.64 um east) and 205 of the top's 244 (the
  ``s_axis`` pins 12.6 um down the west edge, the ring and test pins 2.9 to
  6.7 um along the south edge). The pin placer spreads each group inside its
  stretch of the edge by the netlist's connections, so a new netlist moves
  them. The grade now takes every signal pin's shapes from release 1.1's
  abstract (``place_reference_pins`` in ``flow/common.tcl``, named by the
  grade's floorplan settings), in place of the pin placer.
* **Lane utilization.** 55.7% of the core against the plan's 53% +- 2. The
  0.5 ns data transition limit added 1,700 buffers. At 0.8 ns, which still
  holds the chunk select's 0.95 ns, the lane has 16,700 cells and 54.3%.

::

    FAIL utilization: 55.7% of the core (306679 um2 of cells...), plan 53% +-2
    LEF MATCH: 0 of 2 abstracts match their reference in SIZE and pins FAIL

Release 1.0's and 1.1's layouts were rebuilt with the new floorplan scripts
and stayed byte-identical (DEF, netlist and SPEF of both levels and of the
ECO). Round 2 (commit 879caa1's flow, eight threads) gave the lane +0.124 ns
setup and +0.087 ns hold in the flow's final report, +0.148 ns and +0.084 ns
in func mode at 8.0 ns, and the top +0.394 and +0.084 ns, with no routing
violation. Both abstracts now match release 1.1's::

    lane: ... 148 pins with 281 shapes, against build/ldc_lane/ldc_lane.lef: 0 differences PASS
    top: ... 244 pins with 318 shapes, against build/ldc_top_eco/ldc_top.lef: 0 differences PASS

Both levels were signed off again on round 2's layouts, the lane first, since
the top's ``drc``, ``lvs`` and ``levels`` read the lane's report (a top run
started beside the lane's found the lane's folder emptied and failed ``drc``;
it was stopped)::

    SIGNOFF PASS ldc_lane_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldc_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks
----------

``make own-checks-125`` ran every own check on round 2's layouts against the
grade's own sign-off runs (four threads, 2,701 s)::

    flat-timing: 16 checks, 0 findings: PASS
    clock-check: 58 measurements, 0 failed: PASS
    layout-check: ldc_lane: 39 passed, 0 failed; ldc_top: 54 passed, 0 failed: PASS
    tm2-spacing: 0 pairs under 5 um, closest pair 5.000 um ...: PASS
    tap-check: 12 taps from the grid step, 12 in [power] sources, 0 unmatched: PASS
    antenna-strict: 0 violations, 0 at most 220, 0 failing, worst ratio 0.00: PASS
    power_idle: design (4 lanes and top) standard cells idle 2.056 mW, full load 43.781 mW, 4.7% (at most 15%) PASS
    gated_flops: design (4 lanes and top) 12435 of 12596 flops behind a clock gate, 98.72% (at least 95%) PASS
    hold_buffers: lane ... 0.16% (under 10%) PASS; top ... 1.16% (under 10%) PASS
    shift_ir: VDD ... 1.777% (at most 2%) PASS; VSS ... 1.602% PASS
    func_ir: VDD ... 0.936% at 1.25 times full load (at most 2%) PASS; VSS ... 0.876% PASS
    LEF MATCH: 2 of 2 abstracts match their reference in SIZE and pins PASS
    own checks on the 125 MHz grade: 11 passed: PASS

Flat timing of the two grade levels reads +0.394 ns setup at slow (a bank's
SRAM read) and +0.084 ns hold at fast on register paths. The scan shift
bench flushed all 22 chains of the top and 4 of the lane with no error, the
capture bench found none, and the BIST ran on all 20 macros of the routed
netlists. The SRAM clocks lead their registers by 0.870 to 0.885 ns in the
lanes and 0.270 to 0.357 ns at the banks at slow, below the plan's 0.95 ns as
in release 1.1, with hold met.

A first run of ``make planted-125`` beside this one shared its power folder
and lost the workload dump to it (``vcd_activity: the dump ends at 18208.0
ns``), so power-checks-bad counted as missed. The two must run one after the
other. Run alone after the own checks (eight threads, 2,032 s), every check
failed on its planted copy::

    scan-shift: ... 161693 errors (326 at scan_out, 1024 unknown) FAIL
    flat-timing: 2 checks, 1 findings: FAIL
    clock-check: 15 measurements, 1 failed: FAIL
    tm2-spacing: 1 pairs under 5 um, closest pair 3.000 um ...: FAIL
    antenna-strict: 14 violations, 7 at most 220, 7 failing, worst ratio 800.32: FAIL
    handoff-check: HANDOFF CHECK: 4 findings FAIL
    power-checks-bad: every check failed on its planted copy PASS
    lef-match-planted: the comparison failed on the moved pin PASS
    planted faults on the 125 MHz grade: 13 checks caught theirs: PASS

Before and after
----------------

Release 1.1's figures are from its clean-checkout run (commit ea4f863); the
lane of release 1.1 is release 1.0's. The grade's are from round 2's sign-off
runs (``build/signoff/ldc_lane_125`` and ``build/signoff/ldc_top_125``, commit
879caa1's flow). Slacks are sign-off's worst over every mode and corner (setup
at slow in func mode, hold at fast). Overflow counts the entries of the
global-route congestion report after repair; both levels route with no
violation.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - lane, release 1.1
     - lane, grade
     - top, release 1.1
     - top, grade
   * - period
     - 8.47 ns
     - 8.0 ns
     - 8.47 ns
     - 8.0 ns
   * - WNS (setup)
     - +0.119 ns
     - +0.131 ns
     - +0.818 ns
     - +0.417 ns
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - hold
     - +0.086 ns
     - +0.089 ns
     - +0.051 ns
     - +0.079 ns
   * - global-route overflow entries
     - 440
     - 84
     - 612
     - 556
   * - DRC (router, sign-off deck)
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - cells
     - 15,027
     - 16,700
     - 23,922
     - 25,324
   * - buffers
     - 2,282
     - 3,133
     - 4,782
     - 5,747
   * - cell area
     - 274,337 um2
     - 293,281 um2
     - 405,939 um2
     - 416,572 um2
   * - utilization of the core, macros included
     - 52.3%
     - 54.3%
     - 89.1%
     - 89.3%
   * - power at workload (typical)
     - 7.99 mW
     - 8.44 mW
     - 41.56 mW
     - 44.09 mW
   * - static IR drop at workload
     - 0.018%
     - 0.017%
     - 0.574%
     - 0.576%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 16 of 20
     - 27 of 30, 19 of 20
     - 28 of 30, 18 of 20

Round 1's lane had 18,408 cells and 306,679 um2 at +0.188 ns; its top
+0.589 ns and 413,505 um2. The top's setup margin falls by 0.17 ns in round 2
only through the new lane views and pins, and stays four times the lane's.

The grade top's picture, ``doc/images/ldc_top_125.png`` (``make
picture-top-125``, round 2), differs from release 1.1's in the placement of
the lanes' logic, so it is committed beside it.

Release run
-----------

Release 1.2 is made from commit 3b094b7 by one clean-checkout ``make signoff
SIGNOFF_ARGS=--record`` (``release.rst``, Release 1.2). It built the grade's
synthesized netlists, layouts and views byte-identical to the build that gave
round 2's sign-off figures (the ``klayout.lyt`` files differ in the depth of
their relative LEF paths, the GDS in their write dates), passed ``SIGNOFF
PASS ldc_lane_125`` and ``SIGNOFF PASS ldc_top_125`` again with the figures
of round 2 (``--record`` left ``signoff.csv`` unchanged), and every own check
on the grade's layouts. The grade levels' ``--release`` runs, on the same
layouts in the development build, failed the lane's control-mutant bar with
release 1.0's seven survivors and passed the top.

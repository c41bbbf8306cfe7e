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
* **Data transition.** The grade's flow constraints hold data nets to 0.5 ns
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

Before and after
----------------

Release 1.1's figures are from its clean-checkout run (commit ea4f863); the
lane of release 1.1 is release 1.0's. The grade's are from round 1. Slacks
are sign-off's worst over every mode and corner (setup at slow in func mode,
hold at fast). Global-route overflow counts the congestion report's entries
after repair; both levels route with no violation.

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
     - +0.188 ns
     - +0.818 ns
     - +0.589 ns
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - hold
     - +0.086 ns
     - +0.092 ns
     - +0.051 ns
     - +0.054 ns
   * - global-route overflow entries
     - 440
     - 123
     - 612
     - 619
   * - DRC (router, sign-off deck)
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - cells
     - 15,027
     - 18,408
     - 23,922
     - 24,986
   * - buffers
     - 2,282
     - 3,990
     - 4,782
     - 5,715
   * - cell area
     - 274,337 um2
     - 306,679 um2
     - 405,939 um2
     - 413,505 um2
   * - power at workload (typical)
     - 7.99 mW
     - 8.48 mW
     - 41.56 mW
     - 44.04 mW
   * - static IR drop at workload
     - 0.018%
     - 0.025%
     - 0.574%
     - 0.567%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 17 of 20
     - 27 of 30, 19 of 20
     - 28 of 30, 18 of 20

The lane grows by 1,700 buffers, almost all from the 0.5 ns data transition
limit. Its timing and drop keep a wide margin to their limits, so the limit
stays as it is.

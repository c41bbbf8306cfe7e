Timed scan shift
================

The scan shift simulation had run with every cell at zero delay, so shift timing rested on
sign-off's shift mode alone. ``make scan-shift-timed-125`` now runs the same bench on the
grade's routed netlists with an SDF written from each layout in shift mode, one router
session per corner, at the slow (maximum values) and the fast corner (minimum values). The
top's SDF is written with its lanes linked in, so one file annotates all 91,010 timed cell
instances (tests/scan_shift/README.rst, Timed runs).

First run
---------

On a copy of release 1.3's build, the lane passed at both corners and the top at the fast
corner. The slow top run failed::

    ldc_top slow: ... 91010 of 91010 cell instances annotated, 289 timing-check violations
    SCAN SHIFT ldc_top: ... 74017 errors (160 at scan_out, ...)

Every violation was a setup check on the D pin of one of 27 top-group registers fed by lane
3 (``u_store.u_input3.out_data``, and ``out_data`` and ``skid_data`` of
``u_store.u_crossbar.g_lane[3].u_write``). Lane 3 shifts 4 ns before the top group's next
edge, and its outputs reached those D pins 10 to 130 ps inside the window. While the chains
shift, scan_en holds SCE high and the cell passes SCD alone, so the shift constraints bound
these paths by one period with no hold check. The kit's cell models check D whatever SCE
holds, and the notifier made the registers unknown, which then shifted down the chains.

Fix and result
--------------

The run's copy of the SDF leaves out the four D checks of every chain cell (2,279 in the
lane, 12,596 at the top), and fails unless it finds exactly four for each. SCD, SCE, reset
and clock-width checks stay in. At commit 7e6ecad, on the same build:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - corner, level
     - time
     - before
     - after
   * - slow, lane
     - 4 s
     - PASS
     - PASS, 0 violations
   * - slow, top
     - 33 s
     - FAIL, 289 violations
     - PASS, 0 violations
   * - fast, lane
     - 6 s
     - PASS
     - PASS, 0 violations
   * - fast, top
     - 40 s
     - PASS
     - PASS, 0 violations

One chain cell slowed to 19.65 ns fails both levels at both corners (548 setup violations at
the next cell's SCD in the lane at slow, 548 wrong bits at fast), and the run is part of
``make own-checks-125`` and ``make planted-125``.

Unchecked
---------

* The SDF uses the layout's own extraction, scaled per corner, with no clock uncertainty,
  derating or crosstalk.
* The tester's input and strobe edges sit 5 ns and 15 ns after each group's edge, so the
  shift budgets at the pins are timed only by sign-off.
* 14 cells of the slow top run and 3 of the slow lane run had negative limits that the
  simulator could not meet together. They were not traced.
* Capture stays zero-delay.

Scan enable window
==================

The top's scan chain description gave the shift period, the five groups'
staggered edges and the held pins, but not when ``scan_en`` may change. Shift
mode holds it at 1 by case analysis, and capture mode times it against the
five clocks aligned, so a tester that runs the staggered shift clocks had no
stated window. The description now states one, and flat timing times it on the
staggered sequence.

Every figure below comes from the layouts of the clean-checkout build of
commit cece98c (layouts of commit 039320b, byte-identical), with the code of
this branch at commit 430a261, on four threads (``TOOL_THREADS=4``). The
scan benches and the planted runs were made on the working tree just before
the commits that hold their code (7c63e07, 460f57e and 758dc1e), the benches
on a description that differed only in its comments.

Derivation
----------

We traced ``scan_en`` through both routed netlists. It reaches 3,472 SE pins,
27 clock-gate test enables, the four enables of each of the eight banks and
eight ``load_b`` registers at the top (3,539 pins), and 2,279 SE pins, 417
clock-gate test enables, 12 SRAM enables and three ``load_b`` registers in
each lane (2,711), 14,383 in all, the same set that capture mode times. The
clock check's sessions find only rising-edge registers on every scan clock,
and the clock gate (``sg13g2_slgcp_1``) has its test enable's setup and hold
on the rising edge. The falling edges therefore bound nothing.

At the slow corner a change must come about 4 ns before a rising edge to
reach the latest pins in time, and lane3's last shift edge is only 4 ns before
the start of the next cycle. A capture pulse there would leave the fall a
window of 1.3 ns at slow and 0.4 ns common to both corners, just before
lane3's own edge, so the tester leaves one cycle in which no clock rises. The window chosen is 2.5 to 8.0 ns into the cycle for both
changes. It ends at the tester's 8.0 ns share, and the 2.5 ns start puts it
inside capture mode's window at every corner, whose top part counts from the
mean register arrival of ``scan_clk_top`` (2.008 ns at slow in sign-off).

::

    enable_fall cycle 1 from 2.500 to 8.000
    capture cycle 2 rise 0.000 fall 10.000
    enable_rise cycle 2 from 2.500 to 8.000
    shift cycle 3

``make top`` wrote the description again with these lines. Its netlist
``ldc_top.v`` compared equal with ``cmp`` to the one written before the change.

Timed check
-----------

The capture sessions of ``make flat-timing`` now replace their clocks with the
tester's sequence, one period of 60 ns: each group's shift edges and its
capture pulse on the same pin, and two virtual clocks at the starts of cycles 1
and 2 with the window as input delay. Each change is timed against the last
rising edge before it and the first after it. The report fails when a check
misses an endpoint that capture mode times or has a negative slack.

.. list-table:: Worst slack of the window, flat (ns)
   :header-rows: 1
   :widths: 34 13 13 40

   * - check
     - slow
     - fast
     - pin
   * - fall, hold, last shift edges
     - +7.794
     - +6.916
     - lane3's ``u_back.u_packer.sequence_count[13]`` SE
   * - fall, setup, capture pulse
     - +7.963
     - +10.291
     - lane3's context SRAM, ``B_MEN`` (``B_BIST_MEN`` at fast)
   * - rise, hold, capture pulse
     - +1.528
     - +2.059
     - ``u_ring.ring_out_data[10]`` SE
   * - rise, setup, first shift edges
     - +8.036
     - +10.425
     - bank 0's ``B_MEN`` (bank 7's ``B_BIST_MEN`` at fast)

::

    slow    fall    setup  capture pulse      14383      7.963   u_lane3/u_context.u_macro/B_MEN                             PASS
    slow    rise    hold   capture pulse      14383      1.528   u_ring.ring_out_data[10]$_DFF_P_/SCE                        PASS
      slow fall setup: lane0 8.247, lane1 8.299, lane2 8.193, lane3 7.963, top 8.036
      slow rise hold: lane0 3.597, lane1 3.572, lane2 3.710, lane3 3.794, top 1.528
      fast fall setup: lane0 10.388, lane1 10.454, lane2 10.377, lane3 10.291, top 10.425
      fast rise hold: lane0 2.906, lane1 2.808, lane2 2.924, lane3 2.916, top 2.059
    flat-timing: 16 checks, 0 findings: PASS

The aligned timing of the same pins is unchanged. The sign-off figures are
those of the clean checkout's runs, made on the same layouts:

.. list-table:: Worst ``scan_en`` slack against the aligned capture clocks (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - setup, slow / fast
     - hold, slow / fast
   * - top sign-off (``build/signoff/ldc_top``)
     - +5.177 / +9.244
     - +0.935 / +0.274
   * - lane sign-off (``build/signoff/ldc_lane``)
     - +6.193 / +7.717
     - +0.477 / +0.168
   * - ``make flat-timing``, capture mode
     - +3.794 / +8.762
     - +0.896 / +0.324

With both windows made 8 ns later in a copy of the description
(``make flat-plant PLANT=window``, in ``build/flat_timing/plant/window``) the
check failed on the fall at slow::

    slow    fall    setup  capture pulse      14383      -0.037  u_lane3/u_context.u_macro/B_MEN                             FAIL
    flat-timing: slow scan_en fall setup against the capture pulse: worst slack -0.037 ns below 0.000 ns at u_lane3/u_context.u_macro/B_MEN
    flat-timing: 4 checks, 1 findings: FAIL

With the window's lines dropped from the copy (``PLANT=unwindowed``) the
capture session stopped, and the check with it::

    Error: flat_session.tcl, 307 flat: .../build/flat_timing/plant/unwindowed/ldc_top_scan.txt has no enable_fall line
    flat-timing: build/flat_timing/plant/unwindowed/capture_slow/flat.tsv has no end record (the session stopped part way)
    flat-timing: 2 checks, 1 findings: FAIL

The hand-off check now requires the four window lines in the top's
description. ``make handoff-check`` passed, and its planted copy, which now
also drops the lines, failed on them among its other findings::

    FAIL ldc_top: scan description has no enable_fall, capture, enable_rise, shift line
    HANDOFF CHECK: 3 findings FAIL

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - command
     - wall time
     - result
   * - ``make build/ldc_top/ldc_top_scan.txt``
     - 2 s
     - netlist byte-identical
   * - ``make flat-timing clock-check``
     - 1 min 46 s
     - PASS, 16 checks and 58 measurements
   * - ``make flat-plant PLANT=window``
     - 38 s
     - FAIL, as it must
   * - ``make flat-plant PLANT=unwindowed``
     - 19 s
     - FAIL, as it must
   * - ``make scan-shift-top scan-capture-top``
     - 4 min 40 s
     - PASS, the lines of the release run
   * - ``make scan-views``
     - 1 s
     - PASS
   * - ``make handoff-check``
     - 14 s
     - PASS
   * - ``make handoff-check HANDOFF_PLANT=1``
     - 11 s
     - FAIL, as it must

Not checked
-----------

* The typical corner is timed only by sign-off's aligned capture mode.
* The tester's edges are taken exactly at their stated times. Skew between
  the tester's pins and a slower edge at ``scan_en`` than an ``sg13g2_buf_4``
  gives were not analysed.
* Both edges of ``scan_en`` are timed at both changes, which is pessimistic
  by the difference between its rising and falling tree delays.
* No sign-off run was made, since no layout or sign-off input changed.

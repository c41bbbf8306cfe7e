Timing correlation: scan enable and global-route parasitics
===========================================================

Two gaps in the timing of the passing layouts (commit abc55bd) are closed
here. ``scan_en`` was held by case analysis in every sign-off mode, so none of
its paths was ever timed. Separately, the top's global-route estimates read
the spine nets far kinder than extraction did, so its timing closed only in
the routed ECO. The ECO now also refuses to save a database that still misses.

Every run below used three threads (``TOOL_THREADS=3``, ``signoff run -j 3``)
on the layouts built from commit b97a54a. The recorded runs used eight, which
is again the default.

Scan enable
-----------

Cause
~~~~~

The four sign-off modes of both levels set ``scan_en`` to a constant, and
the top's layout SDC left it free but gave it no arrival. Its tree to the
12,588 SE pins, the clock gates' test enables and the SRAM enables that the
RTL holds low during shift was therefore never timed, at either level or
flat.

Fix
~~~

* Capture mode at both levels now leaves ``scan_en`` free. Its clocks are
  aligned and still when the tester moves ``scan_en``, so the mode times the
  transition after the last shift pulse and the one after the capture pulse.
  At the top ``scan_en`` gets the tester's 8.0 ns share against each group's
  clock, and at the lane pins 11.0 ns. The budgets are derived in the plan
  (Port budgets), and sign-off holds them through ``[[timing.port]]`` entries
  for capture mode.
* A mode of its own was tried first, with capture mode's clocks and
  exceptions. Sign-off's sdc check refused its 20 ns clocks, because the locked
  limits give that period to shift and capture mode only::

      fail period/scan_enable: scan_clk_top, scan_clk_lane0, scan_clk_lane1 and 2 more: 20 ns, and neither the design's clocks nor a [[timing.clock]] period_ns gives its limit

  Its timing figures equalled those of capture mode below.
* The top's layout SDC gives ``scan_en`` the scan ports' nominal 1 ns on
  ``core_clk``, so the flow repairs its tree. The lane's layout SDC already
  timed it at 5.5 ns.
* The first sign-off run that timed ``scan_en``, in the separate mode, failed hold at
  ``u_lane0/scan_en`` by 0.767 ns at the slow corner. At the top the lane
  clocks have no registers of their own, so the port delay counts from the
  clock pin, and the lane's timing view asks 0.87 ns of hold at its
  ``scan_en`` pin. The ECO now repairs capture mode together with func and
  shift, which left that pin +0.065 ns.
* Flat timing lists every ``scan_en`` endpoint of every mode and fails when
  capture mode misses, when ``scan_en`` does not reach the top and all four
  lanes there, or when it has a path in a mode that holds it.

::

    FAIL  slack  111 of 114 items passed, 168 s
            fail hold/scan_enable/slow_1p08V_125C: -0.76679 ns (at least 0), scan_en to u_lane0/scan_en; 1 of 11555 endpoints miss
    eco: round 1, setup 0.697 ns, hold -0.758 ns, 0 pins over a load or slew limit, over every mode and corner
    eco: round 2, setup 0.684 ns, hold 0.054 ns, 0 pins over a load or slew limit, over every mode and corner

.. list-table:: Worst ``scan_en`` slack in capture mode (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - endpoints (setup)
     - setup, slow / fast
     - hold, slow / fast
   * - lane sign-off (``build/checks/lane_timing``)
     - 2,711
     - +6.275 / +7.690
     - +0.478 / +0.167
   * - top sign-off, lanes by their views (``build/checks/top_timing``)
     - 3,543
     - +4.749 / +8.981
     - +0.065 / +0.062
   * - ``make flat-timing``, flat through the lanes
     - 14,383
     - +2.677 / +8.173
     - +0.898 / +0.417

The flat worst setup is a top SE pin reached from the input delay on a lane
group's clock, under capture mode's one-period bound between groups. Flat
timing counts that delay from the mean arrival at the lane's flops, about 3 ns
after the clock pin from which the top's own run counts it, and the bound
ignores latency on the capture side only. The top's run reads the same pin
+5.819 ns.

Global-route parasitics
-----------------------

Cause
~~~~~

The flow took the platform's per-layer values, which were fitted on other
designs, scaled only by the corner's capacitance factor. We timed the
global-route database and the routed database of the recorded top on the same
endpoints, and found its worst 20 routed endpoints, all on the scheduler's read
of the eight banks, read 1.5 to 2.6 ns kinder before routing. The nets on
those paths cross the banks on Metal5 at minimum pitch, and much of their
capacitance is to each other.

We compared the extraction of that top (``eco_0.spef``) with the routed
lengths of each net and with the lengths of its global routes. Against
extraction the platform values read Metal5 at about half its capacitance and
every layer's resistance 1.2 to 5 times too high:

.. list-table:: Wire values per micron at nominal RC
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - layer
     - platform R (ohm), C (fF)
     - extraction, median C over routed length
     - fit over global-route length, R (ohm), C (fF)
     - in the flow, top
   * - Metal2
     - 2.54, 0.169
     - 0.160
     - 0.52, 0.195
     - 0.52, 0.195
   * - Metal3
     - 1.54, 0.183
     - 0.184
     - 0.51, 0.195
     - 0.51, 0.195
   * - Metal4
     - 0.63, 0.166
     - 0.191
     - 0.53, 0.182
     - 0.53, 0.182
   * - Metal5
     - 0.68, 0.086
     - 0.164 over the banks, 0.184 elsewhere
     - 0.48, 0.152
     - 0.48, 0.152

The medians are over nets with at least 70% of their length on one layer.
The fit is a least-squares fit over the 4,332 signal nets with 100 um or more
of global route, whose lengths are what the estimate sees. Its residual is
23% RMS per net, which is the spread of coupling between crowded and lone
wires that no per-layer value can follow. The fit and the medians were made
in a scratch script on the SPEF and the global routes and are not kept.

Fix
~~~

The top's routing layers take the fitted values (``flow/common.tcl``,
``layer_rc``). Vias and the placement estimate keep the platform's values.

The lane keeps the platform's values. On them its global-route estimate
already reads its five worst routed endpoints within 0.035 ns of extraction
(the worst 20 by 0.06 ns on average). With the lane's own fit the worst of
them, the root clock gate's enable from ``rel_valid``, read 0.25 ns worse,
because the reference clock arrival grew with the tree's estimate (below).

Figures
~~~~~~~

Slack at the slow corner in func mode, from the layout's global-route
estimate on ``5_1_grt`` and from the extraction of ``5_2_route`` before the
ECO, on the same netlist. Before is the layout of commit 4dc29aa's build,
which gives the recorded figures (26,160 cells), after is this branch's.

.. list-table:: Before, the worst routed endpoints (ns)
   :header-rows: 1
   :widths: 52 16 16 16

   * - endpoint
     - routed
     - global route
     - difference
   * - ``u_store.u_scheduler.buffer[28]``
     - -0.284
     - +1.842
     - +2.126
   * - ``u_store.u_scheduler.buffer[16]``
     - -0.242
     - +1.598
     - +1.839
   * - ``u_store.u_scheduler.buffer[82]``
     - -0.207
     - +1.634
     - +1.841
   * - ``u_store.u_scheduler.buffer[49]``
     - -0.181
     - +1.638
     - +1.819
   * - ``u_store.u_scheduler.buffer[4]``
     - -0.084
     - +2.450
     - +2.535
   * - worst 20 routed endpoints
     -
     -
     - mean +2.165, +1.463 to +2.591

.. list-table:: After, the worst routed register-to-register endpoints (ns)
   :header-rows: 1
   :widths: 52 16 16 16

   * - endpoint
     - routed
     - global route
     - difference
   * - ``u_store.u_bank7.u_sram.u_ctrl.a_dout_q[18]``
     - +0.697
     - +0.787
     - +0.090
   * - ``u_store.u_bank7.u_sram.u_ctrl.a_dout_q[17]``
     - +0.799
     - +0.841
     - +0.042
   * - ``u_store.u_bank0.u_sram.u_ctrl.a_dout_q[1]``
     - +0.852
     - +0.888
     - +0.037
   * - ``u_store.u_bank0.u_sram.u_ctrl.a_dout_q[0]``
     - +0.873
     - +0.901
     - +0.028
   * - ``u_store.u_bank5.u_sram.u_ctrl.a_dout_q[7]``
     - +0.896
     - +0.996
     - +0.100
   * - worst 10 and worst 50 register endpoints
     -
     -
     - mean +0.038 and +0.027, at most +0.100

The scheduler's read paths no longer bind. The flow now repairs them before
routing, and the routed top needs no setup repair in the ECO (round 1 setup
+0.697 ns).

Port paths still read pessimistic before routing, by 0.13 to 0.17 ns for
``m_axis_tready``, up to 0.31 ns for the input slices, 0.8 to 1.05 ns for the
``scan_en`` tree and up to 1.14 ns for the lanes' scan inputs. Their budgets
count from the mean clock arrival, and the estimate reads the top's mean
``core_clk`` insertion delay 0.44 ns long (2.93 ns for 2.48 ns at the slow
corner). The tree's wires run on a non-default rule and extract lighter than
the per-layer values: in the lane the estimate read their capacitance 1.37
times the extraction. ``set_wire_rc -clock`` does not reach global-route
estimates (it moved no clock arrival when tried), so this stays open. It errs
on the safe side, at the cost of some buffering on port paths.

ECO verdict
-----------

``flow/ldc_top/eco.tcl`` deletes its old outputs when it starts, measures
again after an antenna repair, and stops with an error before saving when it
ends with a setup, hold or limit miss. Planted once on the routed top of this
branch, with 1.0 ns of setup uncertainty in a copy of the func SDC and no
repair rounds, it stopped with exit 1 and left no ``5_3_eco.odb``::

    Error: eco.tcl, 144 eco: ends with setup -0.053 ns, hold -0.758 ns and 0 pins over a limit; no database saved

Results
-------

.. list-table:: Level sign-off, ``--only slack,electrical,sdc,constrained,exceptions``
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - recorded (361dc04, abc55bd)
     - this branch (b97a54a)
   * - lane setup, hold
     - +0.191, +0.090 ns
     - +0.191, +0.090 ns (the same layout)
   * - lane setup, capture, slow
     - +11.721 ns
     - +6.275 ns (``scan_en`` to an SRAM enable)
   * - top setup, func
     - +0.126 ns
     - +0.658 ns
   * - top setup, shift
     - +5.762 ns
     - +5.071 ns
   * - top hold, every mode
     - +0.067 ns
     - +0.045 ns (fast)
   * - top hold, capture, slow
     -
     - +0.065 ns (``u_lane0/scan_en``)
   * - top placed cells, cell area
     - 26,160, 416,722 um2
     - 25,859, 416,546 um2
   * - flat timing, register paths
     - setup +0.201, hold +0.090 ns
     - setup +0.587, hold +0.091 ns, 16 checks PASS

Some lines of the runs::

    PASS  slack        78 of 78 items passed, 73 s
    PASS  electrical   37 of 37 items passed, 73 s
    PASS  exceptions   3 of 3 items passed, 171 s
    PASS  constrained  33 of 33 items passed, 171 s
    PASS  sdc          38 of 38 items passed, 171 s
    figures: period_ns=8.47 setup_slack_ns=0.19062 hold_slack_ns=0.089939 timed_endpoints=30538 exceptions=4 excepted_endpoints=0
    PASS  electrical   37 of 37 items passed, 145 s
    PASS  slack        90 of 90 items passed, 145 s
    PASS  constrained  33 of 33 items passed, 403 s
    PASS  exceptions   3 of 3 items passed, 403 s
    PASS  sdc          39 of 39 items passed, 403 s
    figures: period_ns=8.47 setup_slack_ns=0.65772 hold_slack_ns=0.04496 timed_endpoints=45571 exceptions=25 excepted_endpoints=34324 max_delays_ns=68.47
    flat-timing: 16 checks, 0 findings: PASS

Flat timing's ``scan_en`` verdict was seen to fail once, with the top's
``scan_en`` budget raised to 18.0 ns in a copy of the capture SDC::

    capture  slow    setup  14383              -7.323  -6.123           FAIL
    flat-timing: capture slow setup: scan_en worst slack -7.323 ns below 0.000 ns

Not checked
-----------

* Besides the five checks above, only sign-off's clocks check (``--only
  clocks``), ``make early`` and ``make clock-check`` were run. All pass at
  both levels with ``scan_en`` free in capture mode (clock-check: 74
  measurements, 0 failed).
* No whole sign-off run was made at either level. The capture figures of both
  levels and the top's func and shift figures now differ from
  ``runs/signoff.csv`` by more than 2%, so its record check will fail until the
  file is brought up to date from a whole run.
* The drc, lvs, simulation and layout groups were not run on these layouts,
  and the GDS was not merged again.
* The layouts were built on three threads, the recorded ones on eight.
* Why the top's shift setup fell from +5.762 to +5.071 ns was not read.
* The clock tree's latency before routing, as above.
* ``scan_en`` is timed against the aligned capture clocks. A tester that moves
  it between the staggered shift edges needs a cycle without pulses, which the
  scan chain description does not state.

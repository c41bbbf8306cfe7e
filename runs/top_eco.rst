Top closure: corner RC, port buffers and the routed ECO
=======================================================

The top's second sign-off run (commit faad33a, ``runs/top_route.rst``) missed
setup on two groups of paths, and the lane's first run after the flow changes
below failed one electrical item. This record gives the causes, the fixes and
the figures before and after.

Causes
------

* **Nominal RC in the flow.** Sign-off times the slow corner with 12% more wire
  capacitance than the extraction's nominal value and the fast corner with 12%
  less (its parasitics files carry ``*C_UNIT 1.12 PF`` and ``0.88 PF``). The
  flow timed both corners at nominal. On the scheduler's eight-bank read mux,
  whose nets run along the spine, the flow read +0.606 ns where sign-off read
  -0.037 ns. Timed in the flow with sign-off's own parasitics file the same path
  read -0.040 ns, so the extraction itself agreed and only the corner factor
  was missing.
* **Global-route estimates.** Even at maximum RC the global-route estimates read
  the spine nets up to 1.2 ns kinder than extraction (the grt stage ended at
  +0.915 ns, the routed top at -0.282 ns on the same endpoints), so no repair
  before routing could be relied on for them.
* **The ring ports' test-mode budget.** In shift and capture mode the ring ports
  kept their absolute 18 ns against the 20 ns scan period. The wire from the
  south pins up the channel to the spine is 0.85 to 3.4 mm long once routed, and
  2 ns did not cover it and the input buffer.
* **A port without its buffer.** With the new RC, timing repair rebuffered the
  lane's ``rst_n`` and remapped a gate onto the port net, and sign-off's
  electrical check failed ``port_buffers: rst_n``.

Fixes
-----

* Every flow session scales the platform's wire values by its corner's factor,
  and the final reports and the lane's timing views read per-corner copies of
  the SPEF (``flow/common.tcl``, ``read_wire_rc`` and ``read_corner_spef``).
* The nets between the ports and their buffers are kept from repairs
  (``keep_port_buffers``), and antenna repair releases them for its diodes.
* A stage ``5_3_eco`` between detailed routing and fill (``flow/ldc_top/eco.tcl``)
  extracts the routed top and repairs setup and hold in func and shift mode in
  one session, with a scene per mode and corner, then reroutes the touched nets
  and extracts again. A first version repaired one mode a session; it
  oscillated, because the shift mode's hold cells on the scan inputs cost func
  setup (-0.94 ns at ``u_lane0/scan_in[0]``) and the func repair then took them
  out.
* The ring ports keep their 45% share of the period in shift and capture mode,
  9 ns of 20 (plan, Port budgets).

Two tries were dropped. Rows at the mouth of the south channel, for the port
buffers to stand at their pins, overflowed global routing at 150 um deep and at
60 um did not hold all of the south ports' buffers, so some still sat at the
spine; moving the buffers there by script put delay cells at the scan inputs.

Figures
-------

Before is the top's sign-off run 2 (commit faad33a). After is the whole
sign-off run recorded at commit abc55bd (layout of 2e51437), which passes
every check; the ECO figures are from ``build/ldc_top/5_3_eco.log`` of that
layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before (faad33a)
     - after (abc55bd)
   * - setup, func, slow
     - -0.037 ns (3 endpoints)
     - +0.126 ns
   * - setup, shift, slow
     - -0.106 ns (2 endpoints)
     - +5.762 ns (ring ports at 9 ns)
   * - hold, worst mode and corner
     - +0.047 ns
     - +0.067 ns (shift, fast)
   * - electrical
     - pass
     - pass (after the load repair in the ECO)
   * - ECO, over func and shift at both corners
     - no ECO
     - round 1 setup -0.284 ns, hold +0.010 ns, one pin over its load
       limit; round 2 +0.201 ns, +0.099 ns, none (245 nets rerouted)
   * - placed cells
     - 25,280
     - 26,160
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

Some lines of the passing run::

    PASS  electrical   37 of 37 items passed, 314 s
    PASS  slack        90 of 90 items passed, 317 s
    PASS  lvs          11 of 11 items passed, 812 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ldc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Not checked here: a ``--release`` run, which would count the main testbench
alone for mutants (83.3% of the top's overall draw against 85%).

Top to GDS and its sign-off runs
================================

The top was reworked at placement and then taken through clock tree,
global and detailed route, fill, GDS merge (with the lane's own GDS) and
views (``make ldc_top.gds ldc_top.views``, about 1.6 minutes on eight
threads), and two whole sign-off runs followed (about 34 minutes each, 33
of them DRC). The final state is commit faad33a.

**Placement.** With the routed lane's views the first placement missed by
2.06 ns on ``scan_out[8]``, a scan output timed in func mode at the scan
budget of 3.4 ns, and it carried 14,219 buffers. Of those, 11,958 were on
scan links: stitching by rows joined flops millimetres apart (459 mm of
scan wire). Stitching in 60 um upright strips cut that to 102 mm. The
synthesis buffers are removed before the first placement. Scan ports keep a
nominal 1 ns in func and bist mode, since the chains hold still there.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - run
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cells, area
   * - placement before
     - -2.059
     - -2.072
     - -0.50 (before repair)
     - 32,698, 500,406 um2
   * - placement after the fixes
     - +0.237
     - 0
     - -0.60 (before repair)
     - 23,507, 390,336 um2
   * - sign-off run 1
     - -0.595 (shift)
     - -4.47
     - -1.233 (shift)
     - 25,357, 409,851 um2
   * - sign-off run 2
     - -0.106 shift, -0.037 func
     - -0.131, -0.063
     - +0.047
     - 25,280, 409,970 um2

**Routing.** The first global route overflowed by 13,900 tracks: 45 cells
in the 30 um south channel brought 217 nets against about 102 tracks. The
channels now hold no rows, and nothing overflows. DRC found 0 markers and
the router's checker 0 violations.

**Run 1 to run 2.** Run 1 showed a tie-low net that synthesis had named
``scan_out[16]`` and that also drove bank 7's ``B_DIN[1]``; stitching had
put the chain's last flop on it (structure: drivers that fight; rtl: one
macro input differs). The net is renamed after stitching. Bank registers
arrived 0.86 ns late (port skew in capture), and the bank clock buffers
now sit beside each bank's gate. The shift-mode tree is repaired a second
time under the shift constraints.

Run 2 figures: IR drop 0.18% (2.2 mV) against the top's 1.2%, power
8.72 mW for the top's own cells, clock latency 4.64 ns, skew 0.50 ns, hold
buffers 1.4% of cell area.

Open after run 2:

* slack: func and bist -0.037 ns on 3 endpoints, from
  ``u_store.u_scheduler.data_bank[0]`` through the eight-bank read mux to
  ``buffer[45]``; shift and capture -0.106 ns on 2 endpoints,
  ``ring_in_data[3]`` to ``u_ring.stage0_data[3]``. A setup margin at repair
  made both worse in a trial.
* The banks lead their registers by only 0.14 to 0.44 ns at slow, not the
  planned 0.95 ns; hold is met by repair.
* The ``core_clk`` trunk from the pin to the six muxes is built from
  small cells, with 1.1 ns of slew and 3.1 ns to the top's mux, which sets
  the 4.6 ns latency.
* lvs of the lane inside the top and levels wait for a lane run that
  passes, which the lane's control mutants still prevent.
* mutants: 25 of 30 overall (runs/mutants.rst).

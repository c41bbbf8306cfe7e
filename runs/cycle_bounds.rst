Cycle bounds of the interface
=============================

The interface specification gives three cycle bounds that had only been derived: a full
block store holds its input for at most 512 cycles (Top level ports), and the configuration
reloads after a reset take at most 80 ``ring_clk`` cycles, or 152 where the reset cuts a
reload of its own side (Resets). A probe of the 512-cycle sentence found it false as then
written. With ``m_axis_tready`` high and ``m_axis`` sending a word in under half of the
cycles, the inputs were held for up to 3,540 cycles at ``TB_RATE`` 100, because the token
bucket held the output below the coded packets and the coder waited for free packet slots.

Fix
---

* The sentence now also asks for ``TB_RATE`` at 256 or more, and the one after it names
  every case in which the output falls behind the coded packets (commit 02084fd).
* ``tests/bounds`` measures all three bounds at the top's pins on the patched copy, and
  ``make bounds bounds-faults`` runs in CI and in ``make signoff`` (commit 869faff).
* The bench's first sweeps found no bound in the specification for a reset of one side
  during the other side's reload. There neither side is valid, as with overlapping resets,
  and the 80-cycle bound of overlapping resets, counted from the later release, now covers
  every such case and ``s_axis_tready`` as well as the first write (commit 18cee54). Counted
  from ``core_rst_n`` instead, ``s_axis_tready`` rose up to 147.1 cycles after it.

Figures
-------

``make bounds TOOL_THREADS=4`` on a working tree at commit 7e6ecad holding the bench (RTL
and patches as at that commit)::

    hold_256: TB_RATE 256: 9609 holds, longest 936 cycles (m_axis busy 100.0%); 16 judged, longest 17 cycles (busy 26.1%, bound 512): PASS
    reload: core reset 70.1 of 80, core reset in the reload 136.1 of 152, ring reset 77.0 of 80, ring reset in the reload 137.0 of 152, overlapping resets 78.0 of 80, ...: PASS
    cycle bounds: 3 runs within their bounds: PASS

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - bound
     - before
     - measured
   * - input hold, judged (``TB_RATE`` 256 and 511)
     - 512
     - not measured
     - 17
   * - input hold at ``TB_RATE`` 100, judged with the rate condition off
     - none
     - 3,540 (probe)
     - 2,953
   * - reloads, lone and overlapping resets
     - 80
     - not measured
     - 78.0
   * - reloads cut by a reset of their own side
     - 152
     - not measured
     - 137.0
   * - a reset of one side during the other side's reload
     - none, now 80
     - not measured
     - 78.0

``make bounds-faults`` failed each check once, as listed in the bench's notes: a hold of 1,714
cycles at ``TB_RATE`` 100 with the rate condition off, a run of 1,000 cycles too short to
hold, and two copies of the RTL whose configuration crossing is slower (up to 179.9 cycles
against 152).

Unchecked
---------

* Every judged hold is short. Holds longer than 512 cycles came only where ``m_axis`` sent a
  word in every cycle of the hold and the frame before it, so the bound holds with a wide
  margin but is checked by 16 holds.
* The core clock runs at 8.47 ns, the slower of the two signed-off periods. The figures are
  from zero-delay RTL simulation, and the planted crossings slow every word, so they show
  that each check fails, not how small a slip it would catch.

Top clock structure: hub, trunks and clock-path slew
====================================================

The top's clock tree was the stock tree builder's, given only a cluster size and
a skew bound. It left the six clock muxes and the reset synchronizers wherever
placement had put them, and reached them from the pins through whatever the
builder's long-wire repair inserted. ``core_clk`` ran about 1 mm from the west
pin unbuffered into a single ``sg13g2_buf_2``, which then drove all five of its
muxes, 0.65 ns of slew at slow. The scan clocks came up the south channel into
``sg13g2_buf_1`` port buffers at its top, which drove the muxes across the spine
(1.07 ns at ``g_lane[1]``'s mux). No clock-path transition limit was set, so
neither sign-off nor the clock check judged any of it. The mean top register
arrival at slow was 4.64 ns in the second run of the top's first sign-off and
2.61 ns in the run recorded at commit abc55bd, and the port budgets count from
it.

Fix
---

The muxes and synchronizers are now placed at a hub midway between the four
lanes' ``clk`` pins, which is the middle of the spine's centre gap. After the
tree is built, whatever the builder put ahead of the muxes and on the lane
branches is taken out and replaced with trunks of ``sg13g2_buf_16``, one at the
farthest free row site within 500 um of the one before (plan, Clocks, resets and
test). ``core_clk`` takes four buffers along the spine's centre line, each south
clock takes one where the spine's rows start above the channel, and each lane
branch takes three along the corridor. The trunk nets are routed at double
width and spacing.

Three problems showed up on the way, each in a trial build of this branch:

* The trunk from a pin is a data path in the modes where that pin is no clock
  (``core_clk`` in shift mode, the scan clocks in func mode), and the repairs of
  those modes took the ``core_clk`` buffers out and sized the scan clocks' down
  to ``sg13g2_buf_1``. Trunk buffers are now kept from repairs.
* Built only below the muxes and clock gates (``-clk_nets``), the tree left the
  155 free-running top flops 1.3 ns ahead of the banks' (top skew 1.29 ns late
  to late). The whole tree is now built first, as before, and then cut back to
  the muxes.
* The test pins stand 0.96 um apart at the channel's mouth, and in two of four
  trial routes one scan clock's port net was led round the east lanes (3.5 mm,
  0.97 ns at its first buffer). The port nets are now marked as clock nets, which
  the router takes first, and keep the usual width.

The bank gates are drive-1 cells, and the SRAM clock buffer beside each now is
an ``sg13g2_buf_16``, since a gate can sit 1.2 mm from its bank (0.241 ns at
bank 7's clock pins with ``sg13g2_buf_8``). Each bank gate drives one
``sg13g2_buf_4``, which carries both the bank's tree and its SRAM buffer.

The constraints of both levels set ``set_max_transition -clock_path``: 0.23 ns
on ``core_clk`` and the lane's ``clk``, and 0.40 ns on ``ring_clk`` and the scan
clocks, which enter through the channel with no row for a buffer within 0.7 mm.
Both levels' tree builds keep the libraries' leaf aim of 83.6 ps, which the
limit alone would have doubled.

The clock check (``make clock-check``) now measures every pin that a clock
reaches, inside the lanes too (22,000 pins for ``core_clk`` against 5,200
before), prints the worst slew by kind of pin and fails on one pin over its
clock's limit or on a clock without one. It prints each SRAM's lead and no
longer judges port registers, which sign-off's clocks rule covers.

Figures
-------

Before is the layout of commit abc55bd, copied aside before the rebuild and
measured with this branch's clock check; its sign-off figures are those of the
run recorded at abc55bd. After is this branch rebuilt with ``make top``: the lane
from its placement (its clock tree script changed) and the top from its
placement. The sign-off figures are from ``signoff run signoff/ldc_top.toml
--only slack,electrical,clocks``, the rest from ``make clock-check`` (slow
corner, func unless named), ``make flat-timing`` against those two sign-off
runs and ``make hold-buffers``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (slow corner unless named)
     - before
     - after
   * - mean top register arrival, ``core_clk`` (sign-off)
     - 2.606 ns
     - 2.236 ns
   * - clock skew (sign-off)
     - 0.457 ns
     - 0.346 ns
   * - port register spread (sign-off)
     - 0.229 ns
     - 0.180 ns
   * - ``core_clk`` at the mux inputs
     - 0.655 ns
     - 0.054 ns
   * - worst clock pin slew, ``core_clk``
     - 0.655 ns (mux input), 21,484 pins
     - 0.184 ns (lane SRAM root buffer), 21,685 pins
   * - worst clock pin slew, scan clocks (shift)
     - 1.070 ns (``g_lane[1]`` mux input)
     - 0.244 ns (``scan_clk_top`` first buffer)
   * - ``ring_clk`` at its mux input
     - 0.646 ns
     - 0.059 ns
   * - SRAM lead, banks (flat, func)
     - 0.283 to 0.378 ns
     - 0.344 to 0.411 ns
   * - SRAM lead, lanes (flat, func)
     - 0.829 to 0.843 ns
     - 0.871 to 0.888 ns
   * - shift stagger, least
     - 2.695 ns
     - 2.997 ns
   * - skew in a group, most (late to late)
     - 0.409 ns (top, shift)
     - 0.325 ns (top, func and shift)
   * - hold buffers, top
     - 1.09% of cell area
     - 1.12% of cell area
   * - setup, func / shift (sign-off)
     - +0.126 / +5.762 ns
     - +0.240 / +6.113 ns
   * - hold, worst mode and corner (sign-off)
     - +0.067 ns
     - +0.079 ns (func and capture, fast)
   * - flat register paths across both levels, setup / hold
     - +0.201 / +0.090 ns (recorded at abc55bd)
     - +0.505 / +0.093 ns

Some lines of the runs::

    PASS  electrical   37 of 37 items passed, 141 s
    PASS  slack        90 of 90 items passed, 141 s
    PASS  clocks       26 of 26 items passed, 363 s
    figures: period_ns=8.47 setup_slack_ns=0.23982 hold_slack_ns=0.079208
    cts: trunk core_clk_trunk, 4 x sg13g2_buf_16 over 1432 um
    cts: trunk lane0_clock_trunk, 3 x sg13g2_buf_16 over 1076 um
    slew/func/slow/core_clk: 21685 pins (port 1 to 0.058, buffer 6306 to 0.184,
      gate 3380 to 0.184, mux 10 to 0.162, register 11904 to 0.084, macro 80 to
      0.134, diode 4 to 0.048), worst 0.184 ns at u_lane3/sram_clock_root/A
      (buffer), 0 over, at most 0.230: PASS
    clock-check: 58 measurements, 0 failed: PASS

On the layout before, the same check fails eight items, for example::

    slew/func/slow/core_clk: 21484 pins (..., mux 10 to 0.655, ...), worst 0.655 ns
      at u_clock_reset.g_lane[2].u_lane_clk_mux.u_cell/A0 (mux), 8 over, at most
      0.230: FAIL

and on a planted 0.15 pF at the ``core_clk`` pin (``make flat-plant PLANT=slew``)
it fails with ``core_clk_trunk_0/A (buffer) 0.281 ns`` over 0.230.

Not checked here
----------------

* The lane's tree is not exactly the one it was. Run from the same placement,
  the old and the new ``cts.tcl`` both aim the leaves at 83.6 ps, but the new one
  gives 539 leaf buffers against 551, a register slew of 85 ps against 102 and
  a latency 16 ps longer (the tree builder's own figures). The lane rebuilt
  with it passes ``signoff run signoff/ldc_lane.toml --only
  slack,electrical,clocks`` with setup +0.212 ns and hold +0.081 ns (recorded at
  361dc04: +0.191 and +0.090 ns), and the top above was timed with its views.
* No whole sign-off run of either level. Beside slack, electrical and clocks,
  only sdc, constrained and exceptions were run on the new constraints (all
  pass at both levels); drc, lvs, antenna, levels and the rest were not run on
  the new layouts, nor any own check other than ``clock-check``,
  ``flat-timing``, ``hold-buffers`` and the planted slew fault.
* Each clock-path limit in the constraints changes the synthesis inputs, so a
  clean ``make`` resynthesizes both levels. These runs kept the synthesized
  netlists (``make -o``), since synthesis does not read clock-path limits.
* The lanes still lag the top's flops by about 0.5 ns at slow, as before, and
  the banks' SRAMs still lead their registers by less than the planned 0.95 ns.

The lane's root gate
--------------------

On the merged layouts (commit ecc2c13), ``make clock-check`` failed in func
and bist mode at the slow corner on 16 pins, the same four in every lane:

    slew/func/slow/core_clk: 21443 pins (..., gate 3380 to 0.270, ...), worst 0.270 ns at u_lane1/clkbuf_0__00196_/A (buffer), 16 over, at most 0.230: FAIL

The lane's root gate (``u_root_gate``) is an ``sg13g2_slgcp_1``, the kit's only
size of gated clock cell, and its output drove two ``sg13g2_buf_16`` inputs (the
tree builder's first buffer and the SRAM clock root) and the data-path gate.
The lane's own sign-off run passes, because sign-off's clocks check limits the
registers' clock pins, not a gate's output. Both buffers are now
``sg13g2_buf_8`` (``flow/ldc_lane/cts.tcl``, ``sram_clock_root`` in the lane's
settings). A session on the routed lane with the two masters swapped read
0.17 ns at the gate's output and 0.16 ns at the SRAM clock buffers at slow,
where it read 0.27 and 0.11 ns before. The rebuilt figures are in the release
record.

Lane 1's scan clock pin
-----------------------

In every clean run since commit 039320b, ``make clock-check`` gives the scan
clocks' worst clock-path slew as 0.327 ns at ``scan_clk_lane1_trunk_0/A`` in
shift and capture at the slow corner, with 0.321 ns at the port itself,
against 0.230 to 0.241 ns for the other four scan clocks and a limit of
0.40 ns. The figure below is from the run of commit cece98c (release record),
whose top layout is byte-identical to the earlier ones::

    slew/shift/slow/scan_clk_lane1: 4308 pins (port 1 to 0.321, buffer 1180 to 0.327, ...), worst 0.327 ns at scan_clk_lane1_trunk_0/A (buffer), 0 over, at most 0.400: PASS
    slew/shift/slow/scan_clk_lane3: 4308 pins (port 1 to 0.234, buffer 1180 to 0.240, ...), worst 0.240 ns at scan_clk_lane3_trunk_0/A (buffer), 0 over, at most 0.400: PASS

The five scan clock pins sit side by side on the south edge at a pitch of
0.96 um, and each runs about 737 um up Metal4 to its first trunk buffer, so
the five wires are of one length. The port's edge is the ``sg13g2_buf_4``
driver that the constraints give every input driving that wire, so the slew
follows the wire's capacitance. We read the extracted top (``6_final.spef``
of that run) for the five nets:

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 30

   * - net
     - total
     - to ground
     - coupling
     - largest neighbour
   * - ``scan_clk_top``
     - 0.108 pF
     - 0.032 pF
     - 0.076 pF
     - ``scan_in[21]``, 0.031 pF
   * - ``scan_clk_lane0``
     - 0.111 pF
     - 0.029 pF
     - 0.082 pF
     - ``scan_in[6]``, 0.034 pF
   * - ``scan_clk_lane1``
     - 0.160 pF
     - 0.030 pF
     - 0.130 pF
     - ``scan_out[5]``, 0.072 pF
   * - ``scan_clk_lane2``
     - 0.109 pF
     - 0.030 pF
     - 0.079 pF
     - ``scan_in[12]``, 0.029 pF
   * - ``scan_clk_lane3``
     - 0.110 pF
     - 0.027 pF
     - 0.083 pF
     - ``scan_in[19]``, 0.030 pF

Lane 1's clock wire has 45% more load than the others, all of it coupling.
The router led the ``scan_out[5]`` port net up the neighbouring Metal4 track,
0.415 um away (x = 1443.435 um against 1443.850 um), for about 620 um of the
clock wire's 737 um, and that one neighbour adds 0.072 pF. The other scan
clocks have a signal neighbour for a shorter run. At the fast corner the same
pin reads 0.122 ns against 0.092 to 0.093 ns.

The edge stays within the 0.40 ns limit with 73 ps to spare, and the clock
check and sign-off's clocks pass, so the layout is kept. A routing rule of
double spacing on the five scan clocks' port wires would remove the coupling
in a later layout, and has not been tried.

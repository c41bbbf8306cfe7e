Power grid repair straps, TopMetal2 edge clearance and supply taps
==================================================================

``make layout-check`` on the layouts of commit 4dc29aa failed at both levels on
TopMetal1 shapes that are no part of the strap pattern.

::

    FAIL tm1_other: 1 TopMetal1 supply shapes that are no full strap {VDD 2.00 um wide at x 436.94, 148.27 um long}
    FAIL tm1_lone: 4 TopMetal1 straps outside a pair VDD 439.22, VDD 1098.14, VDD 1759.34, VDD 2418.26 (centre x in um)

Neither comes from the flow scripts. The grid generator finds rows whose
Metal1 rails reach no strap of their net and draws a repair strap into them,
as wide as the rows allow. The top's power grid log also held 226 warnings of
vias that could not be placed, 184 of them from Metal1 to TopMetal1 at the west
ends of the rows of two logic columns, which a VDD strap only grazed.

Cause
-----

In the lane, the context macro stood 40 um east of the block stores. With the
10 um halos that left 20 um of rows (434 to 454 um) beside the even store,
which the VSS strap at 442 to 446 um crosses and no VDD strap does. The VDD
rails there got a 2 um repair strap, and the lane's LEF carried it as a pin.

At the top, the TopMetal1 pairs (VSS and VDD, centres 10 um apart) repeat every
60 um from the pair in the lane channel. The four logic columns between the
banks of a pair are symmetric about the channel, 329.6 and 988.8 um from it,
which is 5.49 and 16.48 pitches, so every column fell half a pitch off the
pattern. Each column's rows (about 49.4 um between the 5 um halos) held only a
VSS strap, and the VDD strap beside it ended over the bank halo, so each got a
lone VDD strap. The first pair also sat 1.9 um west of the channel centre,
because the grid generator's offset places the centre of the first strap, not
its edge.

Two more faults turned up while this was traced:

* The top's outer ring line (10 um wide, 5 um outside a 10 um line, 5 um from
  the core) lay 0.24 um inside the north and south die edges, and the
  TopMetal2 straps that run to it ended 2.16 um from the west and east edges.
  TopMetal2 of a neighbour placed against the block would then break TM2.bR.
* ``signoff/ldc_top.toml`` still gave the taps of an earlier core width
  (498.40, 1430.88 and 2363.36 um, against 498.24, 1430.40 and 2362.56 um from
  the grid step). The points still lay on the ring lines, so the recorded drop
  analyses were fed on the ring, 0.16 to 0.80 um from the planned places.

Fix
---

* The lane's context gap is 64 um (commit b5fea67). The rows between the halos
  now run from 434 to 478 um and hold the VSS strap at 442 to 446 um and the
  VDD strap at 472 to 476 um, with 2.2 um to spare at the east end.
* The top's TopMetal1 pitch is 55 um (commit a885310), six pitches to the
  inner columns and 18 to the outer ones, and the pattern's pair is centred on
  the channel. Each column's pair now lies within 1.5 um of the column centre.
  The banks did not move. Every bank has four pairs over it, where three are
  planned.
* The top's ring lines are 8.5 um wide (commit a885310), which keeps the ring
  3.24 um from the north and south edges and the straps 5.16 um from the west
  and east edges, with the die, the core and the ring's spacings unchanged.
* The taps in the configuration are the grid step's again (commit 393c1c5),
  and ``make tap-check`` compares the two lists from now on.
* ``make tm2-spacing`` also flags TopMetal2 within 2.5 um (half of TM2.bR) of
  the die edge (commit ae4d94c).

The plan's figures of 40 um for the context gap, 60 um for the top's TopMetal1
pitch and 10 um for the ring lines are superseded by these values.

Results
-------

Before are the layouts of commit 4dc29aa, as this branch found them. After are
both levels rebuilt from commit a885310 (``make lane top``, three threads).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - lane layout check
     - 38 passed, 1 failed (VDD stub)
     - 39 passed
   * - top layout check
     - 53 passed, 1 failed (4 lone VDD straps)
     - 54 passed
   * - vias the grid generator could not place, top
     - 226
     - 0
   * - TopMetal1 pairs at the top, pairs over each bank
     - 47, 3 or 4
     - 51, 4
   * - TopMetal2 to the die edge (west, east, south, north)
     - 2.16, 2.16, 0.24, 0.24 um
     - 5.16, 5.16, 3.24, 3.24 um
   * - closest TM2.bR pair
     - 5.000 um
     - 5.000 um
   * - configured taps that match the grid step
     - 0 of 12
     - 12 of 12
   * - lane, setup and hold slack (sign-off, slow and fast corner)
     - +0.191 ns, +0.090 ns
     - +0.165 ns, +0.090 ns
   * - lane, static drop
     - 0.019%
     - 0.020%
   * - top, setup and hold slack (sign-off)
     - +0.126 ns (func), +0.067 ns
     - -0.062 ns (func and bist), +0.073 ns
   * - top, static drop (VDD, VSS)
     - 0.521%, 0.522%
     - 0.696%, 0.545%

The before slacks and drops are the recorded sign-off figures. The after
figures come from ``signoff run --only grid,ir,slack`` at each level
(``build/checks/grid_lane`` and ``build/checks/grid_top``), where the grid
checks pass at both levels. Sign-off counts each lane at its own run's power
only after a whole run of the lane, so the top's run in ``build/checks/grid_top``
gave the lanes no power (0.249%). The top's drop in the table is from a second
run, ``--only power,ir`` in ``build/checks/grid_top_ir``, with
``macro_mw.ldc_lane = 7.7885`` added to ``[power]`` for that run only (the
lane's power from ``--only power`` in ``build/signoff/ldc_lane``, against
7.754 mW recorded). That line is not committed. The top's power was then
40.05 mW, against 39.90 mW recorded.

::

    PASS  grid         7 of 7 items passed, 16 s
    PASS  slack        78 of 78 items passed, 160 s
    PASS  ir           2 of 2 items passed, 180 s
    figures: period_ns=8.47 setup_slack_ns=0.16486 hold_slack_ns=0.090318

    PASS  grid         7 of 7 items passed, 86 s
    FAIL  slack        88 of 90 items passed, 202 s
          fail setup/func/slow_1p08V_125C: -0.061978 ns (at least 0), u_store.u_bank7.read_slot[9]$_DFFE_PN0P_/Q to u_store.u_scheduler.u_clock_gate.u_cell/GATE; 1 of 8289 endpoints miss, by 0.06198 ns in all

    PASS  ir           2 of 2 items passed, 158 s
    drop/VDD: 0.69633 % (at most 1.2), 8.36 mV at clkbuf_5_0__f__01080_ (1778.64, 1288.47)
    drop/VSS: 0.54492 % (at most 1.2), 6.54 mV at _18413_ (1773.12, 1284.91)

Timing after the rebuild
------------------------

Both worst paths are those of the recorded runs, and both lost their slack in
the clock trees, which were built anew on the new placements.

* Lane: ``cfg_valid`` to ``u_root_gate.u_cell/GATE`` (+0.165 ns, was
  ``s_tvalid`` to the same pin at +0.191 ns). The input budget starts at the
  clock of a register at the port, which now arrives 0.11 ns later (1.784
  against 1.672 ns). The root and data-path gates now drive 42.8 and 20.9 fF,
  where they drove 31.6 and 9.1 fF.
* Top: ``u_store.u_bank7.read_slot[9]`` to ``u_store.u_scheduler.u_clock_gate.u_cell/GATE``
  (-0.062 ns). In the recorded run the same path, from ``read_slot[13]``, had
  +0.145 ns, and the worst was ``u_store.u_scheduler.data_bank[1]`` to
  ``buffer[4]`` at +0.126 ns. The tree ahead of ``u_clock_reset.u_top_clk_mux``
  is now seven stages (two ``sg13g2_inv_1``, a ``sg13g2_buf_2`` and four
  ``sg13g2_buf_1``), 2.98 ns to the mux output, where it was one
  ``sg13g2_buf_2``, 1.38 ns. That tree is common to launch and capture, but
  the derate on its extra 1.6 ns is not all given back, and the enable now
  reaches the gate with a 0.48 ns slew (0.21 ns before), which adds 0.14 ns of
  setup time. The flow's own report of the final top shows +0.139 ns on the
  same layout.

Drop at the top
---------------

The top's VDD drop rose by 1.5 to 2.7 mV everywhere, the lanes' pins included,
so the loss lies in the feed from the taps and not in the spine. The drop
analysis's current files show where. Of the VDD current, the via from the south
ring line into the south channel's VDD strap now carries 1.82 mA, against
6.48 mA before, and the north one 9.69 mA, against 8.26 mA. In the analysis's
network, each channel's VDD strap now runs as one resistor from the ring to the
spine (7.49 to 729.54 um in the south), and its vias to the TopMetal2 straps
over the channel hang on a second line of nodes 0.98 um beside it
(x = 1434.42 against 1435.40 um), which joins the spine end but not the ring.
Before, both lay on one line, and the ring fed every TopMetal2 strap that the
channel crosses. The vias are in the layout (12 or 13 a channel and rail, as
before). What changed is the via where the strap meets the 8.5 um ring line,
now two columns of four cuts where it was two of five, and with it where the
analysis puts that via's nodes. VSS,
whose strap meets the inner ring line, keeps its joints, and its drop rose by
only 0.02 points. The narrower ring adds a share of its own, which was not
separated from this.

Not checked
-----------

* The whole sign-off runs, DRC and LVS of both levels, and the own checks
  other than ``layout-check``, ``tm2-spacing``, ``tap-check`` and
  ``antenna-strict`` were not run on these layouts.
* The top's timing miss was not repaired. It lies in the clock tree and the
  ECO, which this change did not touch.
* The own checks of drop at 1.25 times full load and shift power, levels
  added (``make func-ir``, ``make shift-ir``), were not run. They read whole
  sign-off runs, and the top's rise from 0.52% to 0.70% bears on the shift
  figure (1.74% recorded, bar 2%).
* No layout with the 60 um pitch and the new lane was built, so the part of the
  timing change that comes from the grid alone, and not from the new placement
  of both levels, is not known.

IR regression and the 10 um ring
--------------------------------

After the grid repair the top's static drop rose, and ``make shift-ir`` on the
layouts of commit 0c1c36d failed on both rails (it gave VDD 1.735% and VSS
1.596% before the repair):

::

    shift_ir: VDD at shift power: lane (shift_lane0) 0.025%, top 1.768%; at 1.25 times 0.031% + 2.210% = 2.241% (at most 2%) FAIL
    shift_ir: VSS at shift power: lane (shift_lane0) 0.023%, top 1.620%; at 1.25 times 0.029% + 2.025% = 2.054% (at most 2%) FAIL

Cause
~~~~~

We reran the top's shift session of ``tests/power/power.tcl`` on the same
layout in a scratch copy with the analysis's current output switched on
(``build/checks/grid2_probe``, not committed). It reproduced the drop of
``make shift-ir`` (VDD 21.2 mV, 1.77%). The worst VDD node lay in the spine at
(1079.5, 1190.7) um, and no instance pin of the top was less than 13.7 mV
down. The pins of the south lanes were at 20.3 mV and those of the north lanes
at 16.5 mV, so the loss was in the feed, and worst in the south half.

Between the ring corners, only the two channel straps join the north and south
ring lines, so the TopMetal2 straps over the lanes are fed from the west and
east ring lines and from the channels. Of the 86.9 mA of VDD current at shift
power, the south ring line gave the south channel's VDD strap 4.8 mA and the
north one gave its strap 25.3 mA.

In the channels, which have no rows and so no rail vias, the drop analysis
builds the nodes of a strap at its TopVia2 arrays alone. Each 5x2 array to a
TopMetal2 strap over the channel (4 by 10 um) gets two nodes on its west cut
column, 0.98 um off the strap's centre line. The 4x2 array where the strap
meets an 8.5 um ring line got one node at its centre, on the centre line. The
analysis chained the nodes of each line on its own. The south VDD strap thus
became one resistor from the ring node (y = 7.49 um) to the first rail via at
the spine edge (729.54 um), and the nodes of its 11 arrays to the TopMetal2
straps formed a second line, which met the first only at the spine. The south
VSS strap was joined to the ring through its first TopMetal2 strap only. In
the north both lines happened to meet at the ring. In the layout every strap
is one shape with all its vias, so the loss is the model's. It still counts,
because sign-off's drop analysis builds the same network: its current files of
the repair's run (``build/checks/grid_top_ir``) show the same two lines. In
those of the top's sign-off on the grid before the repair, the ring via was a
5x2 array like the others, and the south channel's VDD strap ran as one line
of nodes from the ring through every TopMetal2 strap to the spine. That strap
carried the 6.48 mA at workload power of the section above, against 1.82 mA
after the repair.

Fix
~~~

The ring lines are 10 um wide again, as wide as the TopMetal2 straps (commit
8e903a8). Each channel strap then meets the ring with the same 5x2 array as
the straps, and the ring regains the section it lost. To keep TopMetal2
2.5 um from the die edge without a larger die, the ring now lies 2.5 um
outside the core instead of 5 um (the new setting ``ring_offset``). The die,
the core, the lanes and the banks did not move. The taps move with the ring
lines to y = 7.74 and 2214.90 um (VDD) and 22.74 and 2199.90 um (VSS), at the
same three x positions. The layout check now compares the ring's offset with
that setting, where it used the spacing of the lines (commit 28e698a).

A taller die would also have served: with the ring 5 um outside the core, a
10 um ring needs one more row at each end and one more site at each side, for
2861.8 x 2230.2 um (6,382,297 um2). We kept the die, so that the floorplan and
the placement see the same core as before. Wider channel straps or more
TopVia2 connections were not needed, because the arrays along the straps were
already in place and the fault lay in the joint at the ring.

Results
~~~~~~~

Before is the layout of commit 0c1c36d. After is the top rebuilt from commit
8e903a8 (``make TOOL_THREADS=4 top``), with the lane unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - ring lines, offset from the core
     - 8.5 um, 5 um
     - 10 um, 2.5 um
   * - TopVia2 array, channel strap to ring line
     - 4x2
     - 5x2
   * - TopMetal2 to the die edge (west, east, south, north)
     - 5.16, 5.16, 3.24, 3.24 um
     - 4.66, 4.66, 2.74, 2.74 um
   * - closest TM2.bR pair
     - 5.000 um
     - 5.000 um
   * - die
     - 2860.8 x 2222.64 um
     - 2860.8 x 2222.64 um
   * - top layout check, configured taps that match the grid step
     - 54 passed, 12 of 12
     - 54 passed, 12 of 12
   * - VDD feed of the channel straps at shift power, south and north
     - 4.8 and 25.3 mA
     - 17.0 and 21.7 mA
   * - worst VDD node at shift power, top
     - 21.2 mV at (1079.5, 1190.7)
     - 15.9 mV at (1735.4, 1115.1)
   * - shift IR at 1.25 times, levels added, VDD and VSS
     - 2.241% and 2.054%
     - 1.687% and 1.508%
   * - func IR at 1.25 times full load, levels added, VDD and VSS
     - not run
     - 0.900% and 0.778%
   * - top, static drop at workload power (sign-off), VDD and VSS
     - 0.696% and 0.545%
     - 0.546% and 0.468%
   * - top, setup and hold slack (sign-off)
     - -0.062 ns (func and bist), +0.073 ns
     - +0.234 ns (func and bist), +0.053 ns

The shift and func IR figures are from ``make shift-ir func-ir`` on each
layout. The feeds and worst nodes are from the scratch session. The before
drops and slacks at sign-off are the runs on the layout of commit a885310,
which has the grid of 0c1c36d (``build/checks/grid_top`` and
``grid_top_ir`` above). The after ones come from these runs:

* ``signoff run signoff/ldc_lane.toml --only power`` in
  ``build/signoff/ldc_lane`` (7.7426 mW), and ``--only power,ir`` in
  ``build/checks/grid2_lane`` (drop 0.0142%), which ``make func-ir`` reads;
* ``signoff run signoff/ldc_top.toml --only grid,power,ir,slack`` in
  ``build/checks/grid2_top``, where grid and slack pass;
* ``--only power,ir`` in ``build/checks/grid2_top_ir``, with
  ``macro_mw.ldc_lane = 7.7426`` added to ``[power]`` for that run only and
  not committed, since the top's run does not count a lane's power from a
  partial lane run. The top with its lanes then drew 39.923 mW.

::

    PASS  grid         7 of 7 items passed, 60 s
    PASS  slack        90 of 90 items passed, 152 s
    figures: power_mw=8.9529 period_ns=8.47 setup_slack_ns=0.23408 hold_slack_ns=0.052881

    PASS  ir           2 of 2 items passed, 146 s
    drop/VDD: 0.546 % (at most 1.2), 6.55 mV at clkbuf_leaf_4__01110_ (1743.12, 1115.61)
    drop/VSS: 0.468 % (at most 1.2), 5.62 mV at clkbuf_0__01085_ (1745.26, 1119.21)

The flow's ECO log of the rebuilt top ends at +0.150 ns setup and +0.099 ns
hold over every mode and corner. The worst setup path at sign-off is
``u_store.u_crossbar.g_lane[0].u_write.out_data[42]`` to
``u_store.u_bank6.write_addr[1]``, and the worst hold path is in shift and
capture, ``u_ring.u_node2.value[81]`` to the scan input of
``u_store.u_bank2.u_sram.u_ctrl.b_dout_q[31]``. The rebuild also built the
clock tree and the ECO anew, so the timing change is not the grid's alone.

Not checked
~~~~~~~~~~~

* The whole sign-off runs, DRC and LVS of both levels, and the own checks
  other than ``layout-check``, ``tm2-spacing``, ``tap-check``, ``shift-ir``
  and ``func-ir`` were not run on the rebuilt top.
* The VSS feeds of the channel straps were read but not tabulated, and no
  node of the grid was read beyond the channel straps and the worst nodes.
* ``make func-ir`` scales the top's drop from 39.900 mW, where this sign-off
  run solved it at 39.923 mW. The difference is under 0.1%.
* Dynamic drop was not analysed.

Routing with the ring 2.5 um outside the core
---------------------------------------------

Merged with the new clock trunks and the fitted layer RC, the top with the ring
2.5 um outside the core (commit 8e903a8) did not route. Detailed routing started
from 54,912 violations, ten times the 4,800 to 6,100 of the builds before, and
stopped after three rounds with 2,906 (``5_2_route.log``), nearly all shorts and
spacing on Metal2 to Metal5 among the crossbar and bank write nets of the spine
centre (x 1300 to 1800 um, y 1000 to 1300 um). The ECO's extraction then refused
the layout::

    [WARNING DRT-9910] 2906 violations are left after 3 rounds; this call does not close the route.
    [ERROR RCX-0577] 1129 faults of the layout; no parasitics are kept.

The same database routed to the same 2,906 at six threads, so the result does not
depend on the thread count. With the ring back at 5 um outside the core and the
die unchanged, the route closed in 13 iterations, but TopMetal2 came back to
0.24 um from the edge. We therefore took the taller die noted above: the margin
between die and core (``ring_space``) is now 32.5 um, the 2.5 um clearance, the
5 um ring offset and two 10 um lines 5 um apart, snapped to 32.64 um (sites) and
34.02 um (rows). The die is 2861.76 x 2230.20 um (6,382,297 um2, goal at most
6,400,000). The route closed in nine iterations with no violation, and the route
stage now stops on any violation left, so that a short can no longer reach the
ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ring 2.5 um outside (8e903a8)
     - taller die (ecc2c13)
   * - die
     - 2860.8 x 2222.64 um
     - 2861.76 x 2230.20 um
   * - TopMetal2 to the die edge (west, east, south, north)
     - 4.66, 4.66, 2.74, 2.74 um
     - 2.64, 2.64, 4.02, 4.02 um
   * - detailed route, first and last iteration
     - 54,912 and 2,906 (stopped)
     - 5,640 and 0
   * - taps (x; VDD y; VSS y)
     - 498.24, 1430.40, 2362.56; 7.74, 2214.90; 22.74, 2199.90 um
     - 498.72, 1430.88, 2363.04; 9.02, 2221.18; 24.02, 2206.18 um

The figures of the taller die are from ``make layout-check``, ``make tm2-spacing``
and ``make tap-check`` on the layout of commit ecc2c13; its IR and timing are in
the release record.

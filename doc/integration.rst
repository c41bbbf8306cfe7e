Integration notes
=================

The LDC reaches chip integration as one hard block, ``ldc_top``, with four
copies of the lane partition ``ldc_lane`` and 20 two-port SRAMs inside it.
The block is release 1.4, the 125 MHz grade. It runs on ``core_clk`` at up
to 125 MHz (8.0 ns at the slow corner) and so serves 118 MHz (8.47 ns) as
well, on ``ring_clk`` at 25 MHz for the register ring, and on five scan
clocks at 50 MHz (20 ns) in test. Ports, registers and the behaviour behind
them are in the interface specification (LDC interface specification), and
the design in the plan (LDC design plan), each with the patches of ``eco/``
applied: they add the stall and drop records of ``HW_STATUS[10:9]`` and a
token bucket that keeps its remainder after a read (``make eco-synth``
writes the patched copy to ``build/eco/src``). These notes give what is
needed to place, time, power and test the block.

Figures read from the layouts come from the run of release 1.4, a clean
checkout of commit 04bcae9 (run record, Release run, Release 1.4), unless
they name another record.

Views
-----

``make handoff-125`` gathers the block's views into ``build/handoff_1.4``,
one folder a level (``ldc_top`` and ``ldc_lane``), with ``manifest.tsv``
giving each file's level, view, corner or mode, release, commit, SHA-256 and
grade. ``make handoff-check-125`` reads them back at 8.0 ns (run record,
Hand-off views of both levels). It compares each abstract with the floorplan
reference's (``build/ldc_top`` and ``build/ldc_lane``) in size and in every
pin's layer and shapes, and ends with ``make gds-readback``, which reads each
GDS in KLayout and requires one top cell named as the level, the abstract's
outline as the cell's extent and as its die area box, every pin of the
abstract as a label and shapes on the pin's layer, and only layers that the
kit's DRC and LVS decks read, besides the outline layer 189/4. In the run of
release 1.4 both abstracts matched the reference and both GDS files passed.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - view
     - files of ``ldc_top``
     - notes
   * - layout
     - ``ldc_top.gds``
     - the merged final layout
   * - abstract
     - ``ldc_top.lef``
     - pins, antenna data per pin, every layer obstructed
   * - netlist
     - ``ldc_top.v``
     - routed, without fill, with the lanes as instances of ``ldc_lane``
   * - timing
     - ``ldc_top_slow.lib``, ``_typ``, ``_fast``
     - func mode, arcs on ``core_clk`` and ``ring_clk`` only
   * - timing, test modes
     - ``ldc_top_shift_slow.lib`` to ``_fast``, ``ldc_top_capture_slow.lib``
       to ``_fast``
     - shift and capture mode, arcs on the five scan clocks through the clock
       muxes, the lanes' chains included
   * - parasitics
     - ``ldc_top_slow.spef``, ``_typ``, ``_fast``
     - capacitance 1.12, 1.0 and 0.88 times nominal; the kit's via
       resistance at the top, the platform's (a tenth of it) in the lane
   * - constraints
     - ``ldc_top_func.sdc``, ``_shift``, ``_capture``, ``_bist``
     - one per mode, each clock with its mean register arrival as latency
   * - scan chains
     - ``ldc_top_scan.txt``
     - traced in the routed netlist, with the tester's ``scan_en`` window (Test)

The lane has the same set under ``ldc_lane``. Its netlist and SPEF are
needed to time ``ldc_top`` flat, and its timing views to time it with the
lanes as models.

The timing views hold only where the constraints' 5% derates are set. In
the run of release 1.4 the functional views came within -7.9 to +0.6 ps of flat
timing at 8.0 ns, and the shift and capture views within -9.5 to +0.6 ps in
their own mode, at every corner (``make handoff-check-125``). Each test view holds the arcs of its mode only, with ``test_mode``,
and in shift ``scan_en`` and both resets, held at 1, so it must be used with
those pins held.

The test views leave out the one-period bound and the missing hold check
between scan groups. A port arc that crosses groups is therefore a plain
setup and hold arc in the views, tighter than in the shift and capture SDCs.

Outline and keep-outs
---------------------

The block is a rectangle with its origin at the lower left. Its abstract
obstructs Metal1 to TopMetal2 over the whole outline, so the chip routes no
signal across it and meets it only at its pins. In the GDS the outline is a
box on prBoundary's boundary purpose (189/4). It sets the cell's extent,
because the shapes end 4.02 um below the upper edge (``make gds-readback``). The kit's decks read prBoundary only on 189/0, so they see
no outline of the block, and the read-back takes 189/4 as the outline layer. Inside, the four lanes are hard blocks in two rows
around a horizontal spine that holds the eight packet banks. The ring and test
nets reach the spine through the south channel between the lanes, which holds
no rows.

.. list-table:: Outline and hard blocks (final layout of the top)
   :header-rows: 1
   :widths: 34 66

   * - item
     - value (um)
   * - outline
     - 2861.76 x 2230.20
   * - core (rows)
     - x = 32.64 to 2829.12, y = 34.02 to 2196.18
   * - ``u_lane0``, ``u_lane1`` (north row, mirrored about the x axis)
     - lower left at (42.72, 1497.47) and (1445.76, 1497.47)
   * - ``u_lane2``, ``u_lane3`` (south row)
     - lower left at (42.72, 44.02) and (1445.76, 44.02)
   * - each lane
     - 1373.28 x 687.96, obstructed from Metal1 to TopMetal1
   * - spine between the lane rows
     - y = 731.98 to 1497.47
   * - channel between the lanes of a row
     - x = 1416.00 to 1445.76 (29.76 wide), no rows

Every SRAM is kept clear of cells by a halo in which the rows are cut: 5 um
around the banks (run record, Power grid repair straps, TopMetal2 edge
clearance and supply taps) and 10 um around the lanes' macros (plan,
Floorplan). The top's TopMetal2 straps run over the lanes and join their
TopMetal1 straps.

The kit asks 5 um (TM2.bR) between TopMetal2 lines where one is wider than
5 um and they run side by side for over 50 um. The block keeps its own
TopMetal2 at least 2.5 um, half of that, from every edge. The chip must do
the same on its side of the edge, so that any two such lines across the edge
stay 5 um apart.

The margin between the die edge and the core holds that clearance, the two
10 um ring lines 5 um apart and 5 um from the ring to the core, 32.5 um in
all. It is rounded up to whole sites on the west and east sides and to whole
rows on the north and south sides (plan, Floorplan), which gives the core
above.

.. list-table:: TopMetal2 to the block's edge (the top's abstract)
   :header-rows: 1
   :widths: 40 30 30

   * - edge
     - clearance (um)
     - TopMetal2 there
   * - north, south
     - 4.02
     - outer ring line (VDD), 10 um wide
   * - west, east
     - 2.64
     - ends of the 10 um straps and of the outer ring lines

``make tm2-spacing`` flags TopMetal2 within 2.5 um of the edge. In the same
abstract the closest TM2.bR pairs inside the block are the two ring lines on
the north side and those on the south side, 5.00 um apart.

Pins
----

In the top's abstract, signal
pins are 0.20 um wide and reach 0.72 um into the block: on Metal3 along the
west and east edges, at a pitch of 0.84 um, and on Metal4 along the south
edge, at 0.96 um. Within a bus the most significant bit has the lowest
coordinate. The north edge holds no signal pin. Positions are pin centres
along the edge, y on the west and east edges and x on the south edge.

.. list-table:: Pins of ``ldc_top`` (the top's abstract)
   :header-rows: 1
   :widths: 30 8 10 10 42

   * - group
     - pins
     - edge
     - layer
     - span along the edge (um)
   * - ``core_clk``, ``core_rst_n``
     - 2
     - west
     - Metal3
     - 1128.54 to 1129.38
   * - ``s_axis_tdata[63:0]``
     - 64
     - west
     - Metal3
     - 1309.98 to 1362.90
   * - ``s_axis_tuser[27:0]``
     - 28
     - west
     - Metal3
     - 1363.74 to 1386.42
   * - ``s_axis_tvalid[3:0]``
     - 4
     - west
     - Metal3
     - 1387.26 to 1389.78
   * - ``s_axis_tready[3:0]``
     - 4
     - west
     - Metal3
     - 1390.62 to 1393.14
   * - ``m_axis_tdata[31:0]``
     - 32
     - east
     - Metal3
     - 1238.58 to 1264.62
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - 3
     - east
     - Metal3
     - 1265.46 to 1267.14, in that order
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_write``
     - 4
     - south
     - Metal4
     - 1298.40 to 1301.28, in that order
   * - ``ring_in_addr[5:0]``, ``ring_in_data[15:0]``
     - 22
     - south
     - Metal4
     - 1302.24 to 1322.40
   * - ``ring_out_ack``, ``ring_out_valid``, ``ring_out_write``
     - 3
     - south
     - Metal4
     - 1323.36 to 1325.28, in that order
   * - ``ring_out_addr[5:0]``, ``ring_out_data[15:0]``
     - 22
     - south
     - Metal4
     - 1326.24 to 1346.40
   * - ``test_mode``, ``scan_en``, ``scan_clk_lane0`` to ``3``,
       ``scan_clk_top``
     - 7
     - south
     - Metal4
     - 1459.68 to 1465.44, in that order
   * - ``scan_in[21:0]``
     - 22
     - south
     - Metal4
     - 1466.40 to 1486.56
   * - ``scan_out[21:0]``
     - 22
     - south
     - Metal4
     - 1487.52 to 1507.68
   * - ``bist_en``, ``bist_done``, ``bist_fail``
     - 3
     - south
     - Metal4
     - 1508.64 to 1510.56, in that order
   * - ``VDD``, ``VSS``
     - 2
     - none
     - TopMetal2
     - ring lines and straps (Power)

That is 242 signal pins. The abstract gives each input pin the gate area
behind it and each output pin the driver's diffusion, with the metal the
block has put on the pin, so the chip's router can judge antennas on the
nets into the block.

Clocks
------

Six clock muxes (``sg13g2_mux2_2``, select ``test_mode``) in
``u_clock_reset`` choose each register group's clock. They stand at a hub in
the middle of the spine, which every clock pin reaches through a buffered
trunk of its own (plan, Clocks, resets and test).

.. list-table:: Clock muxes
   :header-rows: 1
   :widths: 36 24 20 20

   * - mux
     - clocks
     - func and bist (``test_mode`` 0)
     - shift and capture (``test_mode`` 1)
   * - ``u_top_clk_mux``
     - the top's core registers
     - ``core_clk``
     - ``scan_clk_top``
   * - ``u_ring_clk_mux``
     - the ring's registers
     - ``ring_clk``
     - ``scan_clk_top``
   * - ``g_lane[n].u_lane_clk_mux``
     - ``clk`` of ``u_laneN``
     - ``core_clk``
     - ``scan_clk_laneN``

``core_clk`` and ``ring_clk`` are asynchronous. Every path between them
enters a two-flop synchronizer or a word held behind a synchronized request,
and the SDCs bound it to one ``core_clk`` period (8.0 ns) without a hold
check. The scan groups meet
only in the ways described under Test.

Insertion delay
~~~~~~~~~~~~~~~

Each hand-off SDC gives every clock the mean arrival at its registers as its
latency, the slow figure on the ``set_clock_latency`` line and the typical and
fast ones in the comment above it.

.. list-table:: Mean register arrival from the clock pin (hand-off SDCs of both levels)
   :header-rows: 1
   :widths: 24 20 13 13 13 17

   * - clock
     - modes
     - slow (ns)
     - typical (ns)
     - fast (ns)
     - registers
   * - ``core_clk``
     - func, bist
     - 2.471
     - 1.565
     - 1.055
     - top core
   * - ``ring_clk``
     - func, bist
     - 1.832
     - 1.160
     - 0.777
     - ring
   * - ``scan_clk_top``
     - shift, capture
     - 2.312
     - 1.450
     - 0.963
     - top core and ring
   * - lane ``clk``
     - every mode
     - 1.638
     - 1.022
     - 0.661
     - lane, from the lane's own pin

The lanes' scan clocks clock no register of the top level, so the top's SDCs
give them no latency, and the port delays of the lane chains count from the
clock edge at the ``scan_clk_laneN`` pin. The lane's timing view holds the
latency inside the lane.

The SDC figures come from the flow's extraction. Sign-off's whole runs of the
block gave a mean register arrival of 2.458 ns at the top and 1.669 ns in
the lane at slow, 13 ps earlier and 31 ps later than the SDCs, and the port
registers' spread about the mean as 0.147 ns at the top and 0.073 ns in the
lane (sign-off's figures ``clock_latency_ns`` and ``port_skew_ns``).

Balancing the chip's clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget below counts from the mean register arrival of its clock,
not from the clock pin. An input budget is the time from that edge to the
data at the pin, and an output budget is the time the chip keeps from the data
at the pin to the next edge. The minimum delay is 0 ns on every port, so an
input must not change before that edge, and the block's outputs were checked
to hold until it.

The chip's front end, which drives ``s_axis``, and the formatter, which
takes ``m_axis``, must therefore be clocked from ``core_clk`` so that their
interface registers see the edge when the block's registers do: the arrival
at the block's ``core_clk`` pin plus the figure above, at each corner. The
ring controller is balanced the same way to ``ring_clk``, and the tester's
strobes to ``scan_clk_top``. A chip register that clocks late by some amount
loses that amount from its setup share on a path into the block and from the
hold margin on a path out of it, and one that clocks early does the reverse.

Clock pins
~~~~~~~~~~

Each clock pin was timed with an ``sg13g2_buf_4`` driving it. The
constraints of both levels limit the transition on every clock path to 0.23 ns on
``core_clk`` and the lanes' ``clk``, and 0.40 ns on ``ring_clk`` and the scan
clocks, whose pins drive about 0.7 mm of channel before their first buffer.
Clock uncertainty is 0.25 ns for setup and 0.05 ns for hold, with 5% early
and late derates. A slower edge at a clock pin than the buffer gives was not
analysed.

Port budgets
------------

The budgets are the outside share of the period, counted as above. Periods
are 8.0 ns for ``core_clk``, 40 ns for ``ring_clk`` and 20 ns for the scan
clocks. The functional budgets are the locked limits of sign-off, the rest
are set in ``signoff/ldc_top_125.toml`` and the constraints (plan, Port budgets).

.. list-table:: ``ldc_top`` port budgets (ns)
   :header-rows: 1
   :widths: 26 7 9 9 9 10 14 16

   * - ports
     - dir
     - func
     - bist
     - shift
     - capture
     - clock, func and bist
     - clock, shift and capture
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``
     - in
     - 3.4
     - 3.4
     - 3.4
     - 3.4
     - ``core_clk``
     - ``scan_clk_top``
   * - ``s_axis_tready``
     - out
     - 3.8
     - 3.8
     - 3.8
     - 3.8
     - ``core_clk``
     - ``scan_clk_top``
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 4.2
     - 4.2
     - 4.2
     - 4.2
     - ``core_clk``
     - ``scan_clk_top``
   * - ``m_axis_tready``
     - in
     - 4.2
     - 4.2
     - 4.2
     - 4.2
     - ``core_clk``
     - ``scan_clk_top``
   * - ``bist_done``, ``bist_fail``
     - out
     - 4.2
     - 4.2
     - 4.2
     - 4.2
     - ``core_clk``
     - ``scan_clk_top``
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 18.0
     - 18.0
     - 9.0
     - 9.0
     - ``ring_clk``
     - ``scan_clk_top``
   * - ``scan_in[4n+3:4n]``, ``scan_out[4n+3:4n]``
     - in, out
     - 1.0
     - 1.0
     - 8.0
     - 8.0
     - ``core_clk``
     - ``scan_clk_laneN`` at its pin
   * - ``scan_in[21:16]``, ``scan_out[21:16]``
     - in, out
     - 1.0
     - 1.0
     - 8.0
     - 8.0
     - ``core_clk``
     - ``scan_clk_top``
   * - ``scan_en``
     - in
     - held 0
     - held 0
     - held 1
     - 8.0
     - none
     - each group's own
   * - ``core_rst_n``
     - in
     - at most 8.0
     - at most 8.0
     - held 1
     - 6.0
     - none
     - each group's own
   * - ``ring_rst_n``
     - in
     - at most 40
     - at most 40
     - held 1
     - 6.0
     - none
     - each group's own
   * - ``bist_en``
     - in
     - at most 8.0
     - at most 8.0
     - at most 8.0
     - at most 8.0
     - none
     - none
   * - ``test_mode``
     - in
     - held 0
     - held 0
     - held 1
     - held 1
     - none
     - none

"At most" marks an asynchronous input, bounded from the pin to its first
register with clock latency ignored and no hold check. The scan ports keep a
nominal 1.0 ns in func and bist mode only to stay constrained, since the
chains hold still there.

The scan ports' 8.0 ns and the ring ports' 9.0 ns in test are 40% and 45% of
the tester's 20 ns period. The functional ports keep their absolute budgets
against ``scan_clk_top`` in shift and capture mode.

At 118 MHz (``core_clk`` at 8.47 ns) every budget keeps its value in ns, and
the bounds of one core period become 8.47 ns. The hand-off SDCs and views are
written at 8.0 ns. Both levels are signed off at 8.47 ns as well, with the
limits and constraints of the 118 MHz reference (``make signoff-118``: setup
+0.101 ns in the lane and +1.012 ns at the top at slow, hold +0.089 and
+0.095 ns at fast), and timed flat at 8.47 ns they pass every mode at both
corners (``make flat-timing-118``: setup +1.008 ns and hold +0.099 ns on
register paths).

The top's hand-off capture SDC leaves ``scan_en``
free and gives it the capture budget above as its maximum input delay, with
0 ns as the minimum, against each of the five scan clocks. Only
``test_mode`` is held there by case analysis. The lane's capture SDC does the
same against ``clk`` with the lane's budget (Lane ports), and the SDCs of the
other modes hold ``scan_en`` at both levels.

Every input of both levels is driven by ``sg13g2_buf_4`` and every output
drives 10 fF (``[[timing.port]]`` entries of both sign-off configurations).
The hand-off SDCs name the driver without a library.

Lane ports
~~~~~~~~~~

The lane's ports are inside the block and never reach the chip, but its
views are handed off. Every lane port has a register at its pin, so the lane
keeps only a short share of the period and the top the rest.

.. list-table:: ``ldc_lane`` port budgets (ns, against ``clk``)
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - ports
     - func, bist
     - shift
     - capture
     - dir
   * - ``s_tvalid``, ``rel_valid``, ``cfg_valid``, ``bist_hold``,
       ``bist_en``, ``bist_valid``, ``bist_clear`` (they open the root clock
       gate)
     - 5.0
     - 5.0
     - 5.0
     - in
   * - ``s_tdata``, ``s_tuser``, ``wr_ready``, ``rel_chan``, ``cfg_addr``,
       ``cfg_data``, the other ``bist_*`` inputs, ``scan_in``
     - 5.5
     - 5.5
     - 5.5
     - in
   * - ``s_tready``, ``wr_*`` outputs, ``stat_drops``, ``bist_fail``,
       ``scan_out``
     - 6.0
     - 6.0
     - 6.0
     - out
   * - ``scan_en``
     - held 0
     - held 1
     - 11.0
     - in
   * - ``rst_n``
     - 4.0
     - held 1
     - 4.0
     - in
   * - ``lane_id``
     - 1.0
     - 1.0
     - 1.0
     - in

``clk`` has an 8.0 ns period in func and bist mode and 20 ns in shift and
capture mode.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at the kit's core voltage
(1.20 V at the typical corner, where power and drop are analysed). Both are
TopMetal2 pins, made of the north and south sides of the ring around the core
and of 10 um straps that run east and west across the whole die, one of each
rail every 60 um. The ring's west and east sides are TopMetal1 and no part of
the pins.

Supply enters at twelve taps on the north and south ring lines, three per
rail on each side, at the middle of each third of the core width. These are
the feed points of every drop analysis of the block.

.. list-table:: Supply taps, TopMetal2 (the top's power grid step)
   :header-rows: 1
   :widths: 16 16 34 34

   * - rail
     - side
     - x (um)
     - y (um)
   * - VDD
     - south
     - 498.72, 1430.88, 2363.04
     - 9.02
   * - VDD
     - north
     - 498.72, 1430.88, 2363.04
     - 2221.18
   * - VSS
     - south
     - 498.72, 1430.88, 2363.04
     - 24.02
   * - VSS
     - north
     - 498.72, 1430.88, 2363.04
     - 2206.18

The same points stand in ``signoff/ldc_top_125.toml``, and ``make tap-check-125``
compares the two lists. VDD taps lie on the outer ring line and VSS taps on
the inner one. A VSS tap therefore cannot be reached on TopMetal2 straight
across the north or south edge without crossing VDD. In the top's
abstract the inner line ends 17.64 um from the west and east edges, where it
can be met on TopMetal2. How the chip's network reaches the taps is the
chip's design, and no feed other than these twelve points was analysed.

.. list-table:: Power of the whole block (``make power-checks-125``, typical corner)
   :header-rows: 1
   :widths: 46 18 18 18

   * - case
     - standard cells (mW)
     - macros (mW, est.)
     - total (mW, est.)
   * - idle, every channel enabled, no samples
     - 2.251
     - 0.003
     -
   * - steady full load, incompressible input, output saturated
     - 44.510
     - 12.045
     - 56.555
   * - scan shift with random fill
     - 104.285
     - 4.640
     - 108.926

The macros' power is estimated from the access energies of the kit's SRAM
Liberty at the typical corner.

IR drop
~~~~~~~

The static drop per rail must stay within 2% at 1.25 times full-load power,
and the same at 1.25 times shift power. The levels' drops add, so the block's
budget is 0.4% for a lane and 1.2% for the top level at the workload's own
power (plan, Sizes and margins), which sign-off checks at each level. Scaled
by 1.25, those two shares use the whole 2% and leave the chip nothing. The
chip's network may therefore drop, from its supply to the taps, up to 2% less
the block's measured figure on each rail. Shift power has bound on every
layout measured so far.

The chip's network may drop up to 0.227% of the supply on VDD and 0.398% on
VSS from its source to the taps in shift, the binding case.

.. list-table:: Static drop of the block per rail (``make power-checks-125``)
   :header-rows: 1
   :widths: 36 16 16 32

   * - at 1.25 times
     - block, VDD
     - block, VSS
     - lane and top
   * - full load, lane and top added
     - 0.980% (est.)
     - 0.888% (est.)
     - VDD 0.025% + 0.955%, VSS 0.023% + 0.865%
   * - shift, lane and top added
     - 1.773% (est.)
     - 1.602% (est.)
     - VDD 0.041% + 1.733%, VSS 0.029% + 1.573%

Macro power is estimated in both cases, and the full-load figures scale each
level's sign-off drop to the full-load power above instead of solving the
grid at it (run record, Power and IR at steady full load, Estimates).

Resets
------

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers on their own clock, so a release takes effect at the
second rising edge after the pin rises. Both ``core_clk`` and ``ring_clk``
must run while either reset is applied, because the length is what lets the
other side of the configuration crossing see its handshake fall.

.. list-table:: Resets (interface specification, Resets)
   :header-rows: 1
   :widths: 16 24 24 36

   * - reset
     - minimum length
     - synchronizer (``u_clock_reset``)
     - clears
   * - ``core_rst_n``
     - 160 ns (4 ``ring_clk`` cycles, 20 ``core_clk`` cycles at 8.0 ns)
     - ``u_core_rst`` on ``core_clk``
     - data path, the core's configuration copies, the stall and drop
       records, BIST sequencer (the ring's registers are kept)
   * - ``ring_rst_n``
     - 160 ns (4 ``ring_clk`` cycles)
     - ``u_ring_rst`` on ``ring_clk``
     - the ring's registers and its side of the crossing
   * - data-path reset (lanes' ``rst_n``)
     - no pin of its own
     - ``u_dp_rst`` on ``core_clk``
     - the lanes, banks, scheduler and input stage

The lanes' ``rst_n`` is the data-path reset. It is low from ``core_rst_n``
falling to the second ``core_clk`` edge after ``core_rst_n`` rises, and for
six cycles at the end of every BIST run (four of data-path reset and two of
the synchronizer), and never leaves reset before the core reset.

No order is required between the two pins. Each may be applied alone, and the
side that was reset reloads its configuration from the other if the other is
valid. ``s_axis_tready`` stays low until the core's load is complete and the
lanes have their configuration. After a core reset while the ring is valid,
that is at most 80 ``ring_clk`` cycles after ``core_rst_n`` rises, or at most
152 where ``core_rst_n`` falls while the core still reloads after an earlier
core reset, since the ring first finishes the stream that the reset cut. If
neither side is valid (both reset, or one reset during the other's load), the
ring takes its reset values and the core loads from it, and the ring takes a
write and ``s_axis_tready`` is high at most 80 ``ring_clk`` cycles after the
later of the two pins rises (interface specification, Resets). The ring's own
reload after a ring reset, during which it takes no command, and the first
write it takes after a core reset are bounded there too (Resets, Ring
protocol). Commands offered to the ring while it is in reset or not yet valid
pass through with ack 0. At power-up, apply both pins with both clocks running
for at least the minimum length, and hold ``ring_rst_n`` low across at least
five rising edges of ``ring_clk``, because the ring's command stages have no
reset. ``ring_out`` is meaningful from the first edge after the release.

Under ``test_mode`` the synchronizers are bypassed: ``core_rst_n`` reaches the
core registers and the lanes directly, ``ring_rst_n`` reaches the ring, and
the BIST's data-path reset is blocked. The tester holds both pins at 1 while
the chains shift.

Test
----

``test_mode`` is high for the whole of a test session and tied low in
operation. It switches the six clock muxes, which are plain multiplexer
cells, so we assume it changes only while the clocks at both inputs are
stopped. That assumption was not analysed.

Scan chains
~~~~~~~~~~~

Full scan has 22 chains in five shift groups: four chains in each lane and
six at the top, each group on its own scan clock. No chain crosses a group,
so there are no lockup latches. While ``scan_en`` is high, every SRAM's
enables are held low, so the macros are neither read nor written during
shift.

The scan chain description, ``ldc_top_scan.txt`` in the hand-off folder, is
traced in the routed netlist. It is plain text: lines starting with ``#`` are
comments, and the other lines are, in order,

* ``period 20.000``, the shift period in ns,
* ``hold PORT VALUE``, a pin held at that value while the chains shift,
* ``group NAME clock PORT rise T fall T``, each group's clock pin and edge
  times in the shift period,
* ``capture groups_per_pattern 1``, the number of group clocks that one
  capture pattern may pulse,
* ``enable_fall cycle 1 from 2.500 to 8.000``, ``capture cycle 2 rise 0.000
  fall 10.000``, ``enable_rise cycle 2 from 2.500 to 8.000`` and ``shift cycle
  3``, the cycles after the last shift cycle of a load in which ``scan_en``
  falls, the capture pulse comes, ``scan_en`` rises and the next load shifts,
  with the times of each within its cycle (Scan enable),
* ``chain N in PORT out PORT group NAME clock PORT length L``, each chain,
  followed by its L cells, one per indented line, from scan input to scan
  output, under their DEF names (a lane's cells after the lane's instance
  name and a slash).

The lane's own description, ``ldc_lane_scan.txt``, has the same format with
one group on ``clk`` and without the ``scan_en`` window. It feeds the top's
layout and views. The top's description is the one for the tester.

.. list-table:: Shift groups (the top's scan chain description)
   :header-rows: 1
   :widths: 14 18 20 16 10 22

   * - group
     - clock pin
     - chains (``scan_in``, ``scan_out`` bits)
     - flops a chain
     - rise (ns)
     - fall (ns)
   * - top
     - ``scan_clk_top``
     - 16 to 21
     - 580
     - 0.0
     - 10.0
   * - lane0
     - ``scan_clk_lane0``
     - 0 to 3
     - 569 or 570
     - 4.0
     - 14.0
   * - lane1
     - ``scan_clk_lane1``
     - 4 to 7
     - 569 or 570
     - 8.0
     - 18.0
   * - lane2
     - ``scan_clk_lane2``
     - 8 to 11
     - 569 or 570
     - 12.0
     - 22.0
   * - lane3
     - ``scan_clk_lane3``
     - 12 to 15
     - 569 or 570
     - 16.0
     - 26.0

The chains hold 12,596 cells in all. During shift the description holds
``test_mode``, ``scan_en``, ``core_rst_n`` and ``ring_rst_n`` at 1. The
stagger between the groups, measured as the earliest register edge of a
group less the latest of the group before, must be at least 1.5 ns at every
corner, and the skew in a group at most 0.6 ns (plan, Clocks, resets and
test). ``make clock-check-125`` measured the least stagger as 3.261 ns (lane3
to top, slow) and the largest skew in a group as 0.277 ns (top, slow, late
to late).

In capture mode the scan clocks are aligned (rise at 0 ns), ``scan_en`` is
low, and each pattern pulses the clock of one group only, so that the other
groups hold their values and no pattern depends on the tester's skew between
the five clock pins. A path between two groups is launched in one pattern
and captured in another. The capture SDC bounds such a path to one period
and gives it no hold check, and the ATPG setup must keep to one group a
pattern.

Scan enable
~~~~~~~~~~~

``scan_en`` reaches the SE pin of every scan flop, the test enable of every
clock gate, the four enables of every SRAM (``A_MEN``, ``B_MEN`` and their
BIST twins) and each SRAM controller's ``load_b`` register, which follows a
read on port B. That is 14,391 pins, flat through the lanes. Every one of them samples on the rising edge of its group's clock.
Neither netlist has a flop on a falling edge or a latch outside the clock
gates. The only clock gate, ``sg13g2_slgcp_1``, takes its enables at the
rising edge, since its latch is open only while the clock, and so its output,
is low. The falling edges of the scan clocks therefore set no bound.

The tester moves ``scan_en`` only in the cycles that the scan chain
description gives. Cycles of the 20 ns period count from the last shift cycle
of a load, and times from the start of each cycle at the pins.

.. list-table:: ``scan_en`` between two loads (the top's scan chain description)
   :header-rows: 1
   :widths: 12 58 30

   * - cycle
     - clocks
     - ``scan_en``
   * - 0
     - last shift cycle, each group rising at its offset (0 to 16 ns)
     - 1
   * - 1
     - no clock rises (lane2 and lane3 fall at 2 and 6 ns)
     - falls 2.5 to 8.0 ns into the cycle
   * - 2
     - capture: the pattern's group rises at 0 ns and falls at 10 ns
     - rises 2.5 to 8.0 ns into the cycle
   * - 3
     - first shift cycle of the next load
     - 1

So ``scan_en`` falls 6.5 to 12.0 ns after lane3's last shift edge and 12.0 to
17.5 ns before the capture pulse, and rises 2.5 to 8.0 ns after the capture
pulse and 12.0 ns or more before the next load's first edge (the top's). The
lanes' first edges come 4 to 16 ns later still. The cycle without pulses is
needed because at the slow corner each change must come about 4 ns before the
next rising edge, and lane3's last shift edge is only 4 ns before the start of
the next cycle. With a capture pulse there, a fall would have to land within
0.4 ns common to both corners, a little before lane3's own edge.

.. list-table:: How close ``scan_en`` may come to a rising edge of each group (``make flat-timing-125``, ns)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - group
     - after the edge, slow
     - after the edge, fast
     - before the next edge, slow
     - before the next edge, fast
   * - top
     - 1.32
     - 0.61
     - 3.56
     - 1.55
   * - lane0
     - -1.42
     - -0.56
     - 3.65
     - 1.66
   * - lane1
     - -1.01
     - -0.31
     - 3.29
     - 1.40
   * - lane2
     - -1.44
     - -0.57
     - 3.69
     - 1.66
   * - lane3
     - -1.11
     - -0.33
     - 3.34
     - 1.41

A negative figure means that the change may come that long before the edge
at the pin, because the tree takes longer than the group's clock. The figures
follow from the flat check below: 2.5 ns less each group's hold slack at the
capture pulse, and 12.0 ns less its setup slack there.

``make flat-timing-125`` times this sequence flat in its capture sessions,
with every edge at the pins (run record, Scan enable window). It reaches
every one of those pins in each check.

.. list-table:: Worst slack of the ``scan_en`` window (``make flat-timing-125``, ns)
   :header-rows: 1
   :widths: 26 14 14 46

   * - check
     - slow
     - fast
     - pin
   * - fall, hold, last shift edges
     - +7.612
     - +6.830
     - ``u_lane3/u_front.u_buffer.resid[0][138]$_DFFE_PN0P_/SCE``
   * - fall, setup, capture pulse
     - +8.315
     - +10.336
     - ``u_lane2/u_context.u_macro/B_MEN``
   * - rise, hold, capture pulse
     - +1.184
     - +1.895
     - ``u_status_crossing.hold_data[91]$_DFFE_PP_/SCE``
       (``u_ring.stage0_addr[3]$_DFF_P_/SCE`` at fast)
   * - rise, setup, first shift edges
     - +8.436
     - +10.446
     - ``u_store.u_scheduler.candidate[20]$_DFF_PN0_/SCE``

Capture mode times the same changes against the aligned clocks, with the
tester's 8.0 ns budget against each group's clock (Port budgets). At the top
that budget counts from the mean register arrival of ``scan_clk_top`` (2.312,
1.450 and 0.963 ns at slow, typical and fast, hand-off SDCs) and from the
pins of the lane clocks, which clock no register of the top. The window of
2.5 to 8.0 ns lies inside it at every corner. The block's sign-off run passed
capture mode at every corner, with +4.104 ns of setup at slow and +0.095 ns
of hold at fast over all its paths. Among the paths that its reports list,
``scan_en`` has +5.143 ns of setup (``u_lane2/scan_en``) and +0.982 ns of
hold (``u_lane1/scan_en``) at the lane pins at slow, and +9.145 and +0.291 ns
at fast. The
lane's run lists +6.600 ns of setup at slow and +7.834 ns at fast on
``scan_en``, both at the context SRAM.

Memory BIST
~~~~~~~~~~~

A March C- test runs at speed on ``core_clk`` over all 20 macros at once,
twice, once writing through port A and reading through port B and once the
other way (plan, Memory BIST). It runs in functional operation, with
``test_mode`` and ``scan_en`` low and both clocks running.

1. Release both resets. Keep ``bist_en`` low until the core reset has ended,
   because a pin that is already high then does not start a run.
2. Raise ``bist_en`` for at least two ``core_clk`` cycles, after it has been
   low for at least two. It is asynchronous and taken through a two-flop
   synchronizer, and its rising edge starts the run. A write of 1 to
   ``CTRL[0]`` over the ring does the same.
3. The block stalls every input, lets the packet on ``m_axis`` finish, then
   runs both March passes. A start while a run is going is ignored.
4. ``bist_done`` rises at the end of the run, with ``bist_fail`` high if any
   macro failed. Both hold until the next start or core reset.
5. Read ``BIST_STATUS`` (0x10: done, fail, running in bits 0 to 2),
   ``BIST_RESULT_LO`` (0x11, macros 0 to 15) and ``BIST_RESULT_HI``
   (0x12, macros 16 to 19) over the ring to find the failing macro.

If the packet store holds no complete packet and ``m_axis`` is idle at the
start, a run takes 10,271 ``core_clk`` cycles from the first edge that sees
``bist_en`` high to the edge that raises ``bist_done``, 82.2 us at 8.0 ns
and 87.0 us at 8.47 ns (``make bist-netlist-125``). A packet that is being
sent is finished first, and ``bist_done`` then rises at the later of those
10,271 edges and the 10,269th edge after the transfer of the packet's last
word (interface specification, Memory BIST).

BIST destroys every stored sample and packet. At the end the data path is
reset, the configuration is kept and sent to the lanes again, and the inputs
run on.

.. list-table:: Result bits
   :header-rows: 1
   :widths: 30 70

   * - macro
     - memory
   * - 3n (n = 0 to 3)
     - lane n's even block store (256x16)
   * - 3n + 1
     - lane n's odd block store (256x16)
   * - 3n + 2
     - lane n's context (256x32)
   * - 12 + b (b = 0 to 7)
     - packet bank b (512x32)

Not analysed
------------

These were not checked by any run, or only in part:

* Dynamic IR drop, in any mode.
* The scan capture simulation is zero-delay, so capture timing rests on
  sign-off's capture mode. The shift simulation also runs with the routed
  delays at the slow and the fast corner, from the layouts' own extraction
  without clock uncertainty or derating, and with the chain cells' D checks
  left out, since scan_en masks D during shift. The tester's input and strobe
  edges sit mid-period there, so the shift budgets at the pins are timed
  only by sign-off. With random
  patterns and random inputs many lane cells sit behind closed clock gates in
  capture (1,365 of the lane's 2,279 cells captured at least once in 16
  patterns), so a fault on a cell that never captures is not seen
  (tests/scan_shift/README.rst). Test patterns must set the gate enables.
* Macro power is estimated from the typical corner's Liberty alone, and the
  top's share of every drop sees each lane only through its abstract. The
  power simulation switches cells without delay, so glitches are not
  counted, and full load is one random stream per input.
* The comparison of views against flat timing leaves out each mode's
  clocks and held pins, the top's ``bist_en``, and in func mode both resets.
  The view writer drops the clock-gating check margins and the ``-through``
  and ``-to`` exceptions, between ``core_clk`` and ``ring_clk`` in the
  functional views and between the scan groups in the test views, and the
  comparison sets neither. In the test views the lanes' minimum period does
  not reach the top's ``scan_clk_laneN`` pins, and no view's minimum period
  or pulse width was compared. The GDS is read back against the abstract at
  its outline and pins only, not against the DEF or the netlist. The SPEF
  scales capacitance by corner and keeps the nominal resistance. The lane's
  SPEF and timing views come from an extraction with the platform's via
  resistance, a tenth of the kit's that sign-off and the top's extraction
  take, and were not compared with views written from the kit's values.
* The manifest records the commit at which the views were gathered, so a
  view built at an older commit and left current by make carries the newer
  one.
* ``scan_en`` is timed against the staggered shift edges only in the
  sequence of the scan chain description, with every edge exactly at its
  stated time, at the slow and fast corners of flat timing. The typical corner
  is timed only in sign-off's aligned capture mode. Skew between the tester's
  pins, a slower edge at ``scan_en`` than an ``sg13g2_buf_4`` gives and a
  capture pulse in the cycle right after the last shift cycle are not
  covered.
* The netlist BIST run uses the kit's behavioural SRAM models without
  delays. Only a stuck 1 on port B's data out was planted, on two macros,
  and the start by ``CTRL[0]`` and a start during traffic are covered only by
  the testbench.
* A feed of the supply other than the twelve taps, a slower clock edge at the
  pins than an ``sg13g2_buf_4`` gives, and changes of ``test_mode`` with the
  clocks running.

Open items
----------

* The design is not signed off at a release. The run of release 1.4 passed
  both levels' whole sign-off and every own check, but the lane's
  ``--release`` run fails on its control mutants: the design's own testbench
  catches 13 of 20 (bar 14). The seven survivors change a clock-gate enable
  that no pin shows or need a reset without clock edges, and a trace of every
  port found none of them moving a port in any testbench or rest bench run
  (run record, Mutant runs and survivors).
* A frame whose first sample comes before ring edge *t* + 3 after a
  configuration write captured at edge *t* can be coded with the old or the
  new value, and the testbench does not check such frames. Software that
  must have the new value applied starts the input after that edge (run
  record, Testbench checks from the interface figures).
* The SRAM clocks lead their registers by less than the planned 0.95 ns, and
  hold buffers make up the difference.
* The rest bench's directed release and header cases rely on timing
  constants measured on this RTL. ``make rest-bench`` runs four seeds, and
  sign-off's mutant runs use one.

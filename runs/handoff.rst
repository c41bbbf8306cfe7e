Hand-off views of both levels
=============================

Chip integration takes the lane and the top as blocks. Until now ``make top``
wrote only the top's netlist and scan chain description, and the top's one SDC
was the layout's (``scan_en`` free, scan ports on ``core_clk`` at 1 ns). Both
levels now have the same set of views, written from ``6_final`` and gathered by
``make handoff`` into ``build/handoff`` with a manifest (``manifest.tsv``: file,
level, view, corner or mode, commit and SHA-256). ``make handoff-check`` reads
them back.

The views come from the layouts that the top's last whole sign-off run judged
(verdict PASS). The GDS and the lane's timing views carry the same SHA-256 as
that run's inputs in ``build/signoff/ldc_top/report.json`` (top GDS
``d0c6178f``, lane GDS ``be820b06``). The figures below are from
``make handoff-check`` at commit 71355f9, with a manifest at that commit and a
clean tree.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - view
     - files (per level)
     - how it is written
   * - GDS
     - ``LEVEL.gds``
     - the merged ``6_final.gds``
   * - abstract
     - ``LEVEL.lef``
     - the router's abstract with every occupied layer blocked
   * - timing
     - ``LEVEL_slow.lib``, ``_typ``, ``_fast``
     - one session a corner, flow SDC, propagated clocks, corner SPEF, no input
       drivers
   * - netlist
     - ``LEVEL.v``
     - routed netlist without fill
   * - parasitics
     - ``LEVEL_slow.spef``, ``_typ``, ``_fast``
     - the flow's own corner copies (capacitance 1.12, 1.0 and 0.88 times
       nominal)
   * - constraints
     - ``LEVEL_func.sdc``, ``_shift``, ``_capture``, ``_bist``
     - the mode SDC read on the final layout and written out, standing alone
   * - scan chains
     - ``LEVEL_scan.txt``
     - traced in the routed netlist

The top's timing views are written from the layout's SDC, as the lane's are.
That SDC sets a driver on every input, so ``set_driving_cell`` is a no-op while
it is read. With the clock muxes on the functional clocks, the top's model has
arcs on ``core_clk`` and ``ring_clk`` only, and no scan clock arcs.

The mode SDCs of the constraints folder count every port delay from a register
near the mean clock arrival, through the sign-off helper and a reference pin.
The hand-off SDC drops the reference pins, gives each clock the layout's mean
register arrival as its latency (the slow figure, with the fast one in a
comment), and writes the input drivers without a library name. The lanes'
scan clocks at the top reach no register of the top, so they get no latency
and the lane's timing view holds theirs.

.. list-table:: Mean register arrival given in the hand-off SDCs (ns)
   :header-rows: 1
   :widths: 30 25 15 15 15

   * - clock
     - modes
     - slow
     - fast
     - sign-off, slow
   * - lane ``clk``
     - all
     - 1.568
     - 0.635
     - 1.593
   * - top ``core_clk``
     - func, bist
     - 2.539
     - 0.988
     - 2.606
   * - top ``ring_clk``
     - func, bist
     - 2.134
     - 0.798
     - 2.159
   * - top ``scan_clk_top``
     - shift, capture
     - 2.531
     - 0.969
     - 2.589

The last column is the sign-off run's own ``clock_arrival`` figure. It comes
from sign-off's extraction and timer and lies 25 to 67 ps later at the slow
corner (88 ps at the fast one for ``core_clk``). The SDCs carry the router's
figure on the flow's extraction, which is also what the timing views were
written from.

The scan chain descriptions already gave the chains, their scan ports, group,
scan clock, length and cell order, and the held pins. The shift bench reads the
format strictly, so the top's description gains only comment lines, naming the
clock port of each group and the shift enable. The lane's description is
unchanged, since its writer also writes the lane's abstract and netlist, which
the top's layout reads.

Read-back
---------

Each abstract is read into a fresh router session with the technology LEF
alone. Its pins must be the netlist's ports with the same direction, each with a
shape, plus one power and one ground pin, its size must be the layout's die,
and every signal layer must be blocked::

    ldc_lane: abstract 1373.280 x 687.960 um, 146 signal pins on Metal4, supply VDD on TopMetal1, VSS on TopMetal1
    ldc_lane: obstructions Metal1 1 (944,762 um2), ... TopMetal1 1 (944,762 um2)
    ldc_top: abstract 2860.800 x 2222.640 um, 242 signal pins on Metal3, Metal4, supply VDD on TopMetal2, VSS on TopMetal2
    ldc_top: obstructions Metal1 1 (6,358,528 um2), ... TopMetal2 1 (6,358,528 um2)

Each scan chain description must name ports of the netlist for its chains, held
pins and group clocks, hold ``scan_en`` at 1, and list exactly the cells that its
lengths add up to, each an instance of the netlist (a lane's cells of the lane's
netlist)::

    ldc_lane: scan description 4 chains, 1 groups, 2279 cells, holds rst_n=1 scan_en=1
    ldc_top: scan description 22 chains, 5 groups, 12588 cells, holds core_rst_n=1 ring_rst_n=1 scan_en=1 test_mode=1

Each mode's SDC is read on the hand-off netlist and extraction at the slow
corner (the top with the lane's timing view). It must name no sourced file, no
reference pin and no object that the netlist lacks. The slacks it gives use ideal
clocks at the stated latency and are only printed::

    ldc_lane func: 1 clocks, 145 ports with delays, 1 held, read back with ideal clocks: setup 0.615 ns, hold -0.390 ns
    ldc_top func: 2 clocks, 230 ports with delays, 2 held, read back with ideal clocks: setup 0.035 ns, hold -0.188 ns, no delay on bist_en core_rst_n ring_rst_n scan_clk_lane0 ...
    ldc_top shift: 5 clocks, 230 ports with delays, 4 held, read back with ideal clocks: setup 6.801 ns, hold 0.399 ns, no delay on bist_en core_clk ring_clk

The negative hold slacks are those of ideal clocks, which leave out the SRAM
clocks' lead and the hold buffers placed for it. They are not sign-off figures,
so the hand-off SDCs are for the blocks' boundaries, not for timing their
netlists again.

Each timing view is compared with flat timing, port by port. The flat design is
the hand-off netlist with its corner's SPEF, and at the top the lanes are linked
from their own netlist and SPEF. The model sits in a wrapper with the block's
ports. Both sessions take the same clocks, a zero outside delay on every port,
10 fF on every output, no input drivers and the constraints' 5% derates, so
each slack is the period less the block's own share of the arc. We compare the
worst setup and hold slack from every input and into every output at every
corner, and the check fails where the model differs by more than 15 ps (0.2% of
the period). An arc is one port and one check.

.. list-table:: Timing view less flat slack, worst by port (ps), commit 71355f9
   :header-rows: 1
   :widths: 8 8 8 20 20 20 16

   * - level
     - corner
     - arcs
     - setup, port to register
     - setup, register to port
     - hold
     - range
   * - lane
     - slow
     - 268
     - -3.2 (``s_tvalid``)
     - -1.4 (``wr_data[8]``)
     - -0.4 (``stat_drops[11]``)
     - -3.2 to 0.0
   * - lane
     - typ
     - 268
     - -2.2 (``rel_valid``)
     - -0.9 (``stat_drops[9]``)
     - -0.4 (``wr_data[30]``)
     - -2.2 to 0.0
   * - lane
     - fast
     - 268
     - -2.2 (``rel_valid``)
     - -0.5 (``scan_out[1]``)
     - 0.0
     - -2.2 to 0.0
   * - top
     - slow
     - 462
     - -1.9 (``s_axis_tvalid[1]``)
     - -6.8 (``scan_out[7]``)
     - -1.8 (``m_axis_tdata[27]``)
     - -6.8 to +1.2
   * - top
     - typ
     - 462
     - -2.5 (``s_axis_tvalid[1]``)
     - -5.1 (``scan_out[7]``)
     - -1.0 (``scan_in[15]``)
     - -5.1 to +0.9
   * - top
     - fast
     - 462
     - -1.7 (``s_axis_tvalid[1]``)
     - -2.1 (``scan_out[5]``)
     - -1.3 (``scan_out[0]``)
     - -2.1 to +1.1

The differences are mostly negative, so the views read slightly pessimistic. A trial of the same sessions
without the derates in either left the lane's view up to 276 ps off
(``lane_id[1]``), and one with them in the flat session only up to 136 ps. The
views therefore hold only where the constraints' derates are set, as the top's
constraints set them.

``make handoff-check HANDOFF_PLANT=1`` runs the same on a copy of the views in
which ``s_tvalid`` is taken out of the lane's abstract and every value of its
slow setup arc is raised by 100 ps. It fails on both::

    FAIL ldc_lane: port s_tvalid of the netlist has no pin in the abstract
    FAIL ldc_lane slow: s_tvalid setup slack 7.4443 ns in the model, 7.5475 ns flat, -103.2 ps
    HANDOFF CHECK: 2 findings FAIL

The whole check takes about half a minute on two threads.

GDS read-back
-------------

``make gds-readback`` reads each level's GDS from the hand-off folder in
KLayout's Python module and compares it with the level's abstract:

* The GDS holds exactly one top cell, named as the level.
* The cell's extent equals the abstract's ``SIZE`` at its ``ORIGIN``, and the
  top cell holds exactly one box on the die area pair of the layer map, the
  same rectangle. The abstracts give no ``ORIGIN``, so it is 0 0.
* Every pin of the abstract has a label with its name on the label pair of its
  layer (``NAME Metal4/PIN`` in the map), inside one of its rectangles and on
  a pin shape, and every rectangle is covered by top-cell shapes on each pair
  that the map gives the layer's ``PIN`` purpose (drawing and pin). A label
  on a pin layer that names no pin fails too.
* Every layer and datatype in the GDS is one that the kit's DRC or LVS decks
  read. We take these from every ``.drc`` and ``.lvs`` file of the kit's
  KLayout decks, where the inputs are declared as ``get_polygons(8, 0)``,
  ``labels(8, 25)`` or ``source.polygons("8/0")``. That gives 303 pairs. A
  call with other arguments fails as an unparsed line, unless it is a deck's
  own function passing on its parameters.

The pairs come from the layer map that the GDS merge used, so none is written
into the script. The map, the abstract, the decks and the GDS are read
strictly, and an unreadable file, an unparsed line or a missing section is a
finding.

We ran it at commit 069800c on the build of the clean-checkout run of commit
cece98c (layouts of commit 039320b, GDS SHA-256 lane ``edfca46a``, top
``83f3f144``), on its own and as the last step of
``make handoff-check TOOL_THREADS=2``. The rest of the hand-off check passed
in the same run::

    ldc_lane: top cell ldc_lane, database unit 0.001 um, extent (0,0;1373.28,687.96) um, abstract 1373.28 x 687.96 um at origin 0 0 (LEF default), boundary on 189/4, shapes without it (0.38,0;1369.68,687.96) um
    ldc_lane: 148 pins, Metal4 146 (146 rectangles covered on 50/0 and 50/2, 146 labelled on 50/25), TopMetal1 2 (135 rectangles covered on 126/0 and 126/2, 2 labelled on 126/25)
    FAIL ldc_lane: 189/4 holds 51,909 shapes and 0 labels, and no DRC or LVS deck of the kit reads it
    ldc_top: top cell ldc_top, database unit 0.001 um, extent (0,0;2861.76,2230.2) um, abstract 2861.76 x 2230.2 um at origin 0 0 (LEF default), boundary on 189/4, shapes without it (0,0;2861.76,2226.18) um
    ldc_top: 244 pins, Metal3 137 (137 rectangles covered on 30/0 and 30/2, 137 labelled on 30/25), Metal4 105 (105 rectangles covered on 50/0 and 50/2, 105 labelled on 50/25), TopMetal2 2 (76 rectangles covered on 134/0 and 134/2, 2 labelled on 134/25)
    FAIL ldc_top: 189/4 holds 544,901 shapes and 0 labels, and no DRC or LVS deck of the kit reads it
    GDS READBACK: 2 findings FAIL

.. list-table:: Pins of the abstracts found in the GDS (commit 069800c)
   :header-rows: 1
   :widths: 16 18 12 26 28

   * - level
     - layer
     - pins
     - rectangles covered
     - labels
   * - lane
     - Metal4
     - 146
     - 146 on 50/0 and 50/2
     - 146 on 50/25
   * - lane
     - TopMetal1
     - 2
     - 135 on 126/0 and 126/2
     - 2 on 126/25
   * - top
     - Metal3
     - 137
     - 137 on 30/0 and 30/2
     - 137 on 30/25
   * - top
     - Metal4
     - 105
     - 105 on 50/0 and 50/2
     - 105 on 50/25
   * - top
     - TopMetal2
     - 2
     - 76 on 134/0 and 134/2
     - 2 on 134/25

Top cells, outlines and pins agree with the abstracts on both levels. The
outline is set by the die area box on 189/4 (prBoundary, boundary purpose).
Without it the lane's shapes end 3.6 um short of its right edge and the top's
4.02 um short of its upper edge, so a tool that took the extent of the shapes
alone would see a smaller block.

The pairs of the top, each with the name that the decks give it (excerpt)::

    ldc_top: layer/datatype pairs in the GDS, shapes and labels with every instance expanded
        1/0     18,276,186            0  activ_drw
        8/0     23,834,852            0  metal1_drw
        8/2      2,449,210      697,528  metal1_pin
       30/2      6,760,793            0  metal3_pin
       63/0              0   10,660,948  text_drw
      ...
      134/2             76            0  topmetal2_pin
      189/4        544,901            0  -

Both levels failed on 189/4 alone in that run. Every other pair (33 in the
lane, 37 in the top) is read by the decks. The standard cells and SRAMs of the
kit carry their cell boundary on 189/4, and the merge writes the die area
there, so the lane's 51,909 shapes are mostly cell boundaries. The kit's decks
read prBoundary only as 189/0, which neither GDS holds, so DRC and LVS ignore
these shapes, and the density deck, which takes its area from a prBoundary on
189/0, finds none. The layer carries no mask data, and any layout built from
the kit's cells holds it. We therefore take the map's die area pair as the
outline layer: it is checked as the outline above, and in the layer list it
passes only while it holds no label. Every other pair must be read by a deck.
To show that this leaves the layer check able to fail, the planted lane copy
also carries one box on 1000/0. On the hand-off folder of the main build,
``make gds-readback`` then passes::

    189/4        544,437            0  outline, read by no deck
    GDS READBACK: top cells, outlines, pins and layers of the GDS agree with the abstracts and the kit's decks PASS

``make gds-readback-planted`` copies the GDS into
``build/handoff_check/planted_gds`` with the lane's top cell renamed
``ldc_lane_planted`` and a box on 1000/0, and with the top's ``m_axis_tdata[3]`` moved 10 um along
the east edge (its pin boxes on 30/0 and 30/2 and its label together, the
abstract unchanged). It passes only when each copy fails with the expected
message::

    ldc_lane: FAIL ldc_lane: top cell is ldc_lane_planted, not ldc_lane
    ldc_lane: FAIL ldc_lane: 1000/0 holds 1 shapes and 0 labels, and no DRC or LVS deck of the kit reads it
    ldc_top: FAIL ldc_top: pin m_axis_tdata[3] shape (2861.04,1262;2861.76,1262.2) um on Metal3 is not covered on 30/2 in the GDS
    ldc_top: FAIL ldc_top: pin m_axis_tdata[3] label at 2861.4,1272.1 um lies outside its Metal3 shapes in the abstract
    GDS read-back on planted copies: 2 of 2 caught PASS

The top's copy also fails on 30/0. The
read-back takes 4 s for both levels, the planted run 8 s, and the whole
``make handoff-check`` 24 s on two threads.

Not checked
-----------

* Ports under exceptions or without a plain budget are left out of the
  comparison: the clocks, ``test_mode``, ``core_rst_n``, ``ring_rst_n``,
  ``bist_en`` and the scan clocks. Ten unread bits of the lane's ``cfg_data``
  (6 to 15) have no timed path in either session.
* The router's model writer warns that it leaves out the margins of
  ``set_clock_gating_check`` and, at the top, the exceptions with ``-through``
  or ``-to`` (the crossings between ``core_clk`` and ``ring_clk``). The
  comparison sets neither, so it does not see them.
* The top's timing views hold no test-mode arcs. Test-mode timing at the
  boundary rests on the shift and capture SDCs and on sign-off. The views
  written since are in Shift and capture views below.
* The GDS is read back against the abstract at its outline and pins only. Its
  shapes are not compared with the DEF, nor its devices with the netlist. The
  SPEF is read back only through the flat sessions.
* The SPEF scales capacitance by corner and keeps the nominal resistance, as the
  flow does.
* The manifest records the commit at which the views were gathered. A view
  built at an older commit and left current by make carries the newer commit.

Shift and capture views
-----------------------

The functional views hold no test-mode arcs, so chip-level shift and capture
through the scan ports, ``scan_en``, ``test_mode`` and the scan clocks could
not be timed from them. Each level now has a shift and a capture view at every
corner, ``LEVEL_shift_slow.lib`` to ``LEVEL_capture_fast.lib``, each library
named as its file. ``flow/test_views.tcl`` writes each one in a session of its
own from the mode's SDC, with ``set_driving_cell`` a no-op as in the top's
functional views, propagated clocks and the corner's SPEF. The top's sessions
read the lane's view of the same mode and corner for the four lanes.
``make lane`` and ``make top`` write them, and ``make handoff`` lists them as
``timing`` with mode and corner (``shift slow``) in the manifest.

The figures below are from ``make TOOL_THREADS=4 handoff handoff-check`` and
``make TOOL_THREADS=4 handoff-check HANDOFF_PLANT=1`` at commit aedfb24 with a
clean tree. The build is a copy of a clean-checkout build of the layouts of
commit 039320b. ``make -n lane top`` listed only the twelve new sessions, and
after the change to ``flow/mode_sdc.tcl`` only the eight SDC sessions. The
manifest gives the GDS, abstracts, netlists, SPEF and functional views the
SHA-256 of the earlier gathering. Only the hand-off SDCs changed, in their
comments (below).

What the view writer kept
~~~~~~~~~~~~~~~~~~~~~~~~~

The writer follows the clock muxes. In the top's shift view every scan port
is related to its group's clock, a lane chain's ``scan_in`` and ``scan_out``
to ``scan_clk_laneN`` through the lane's view. The capture view gives
``scan_en`` and ``core_rst_n`` setup and hold arcs against all five scan
clocks and ``ring_rst_n`` against ``scan_clk_top``.
Flat timing of the same ports runs through the lanes' chains, for example at
slow in shift::

    scan_in[0]   max 17.874 ns flat, 17.877 ns model  scan_in[0] -> u_lane0/u_context.u_ctrl.a_dout_q[15]$_DFFE_PN0P_/SCD
    scan_out[0]  max 15.478 ns flat, 15.469 ns model  u_lane0/u_front.u_select.param_end_seg$_DFFE_PN0P_/Q -> scan_out[0]

The held pins and ``core_clk`` and ``ring_clk`` have no arcs in the test
views. The writer warned, as for the functional views, that it leaves out
the ``-to`` exceptions (here the one-period bound and the missing hold check
between groups) and the margins of ``set_clock_gating_check``. The lanes'
minimum period (8.03 ns in the lane's slow shift view) does not reach the
top's ``scan_clk_laneN`` pins, which carry only a minimum pulse width, while
``scan_clk_top`` has its own (7.99 ns at slow).

Comparison with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each test view is compared with flat timing in its own mode as the
functional views are: the same flat design, a zero outside delay on every
port, 10 fF on every output, no drivers, the 5% derates and the 15 ps
tolerance. The clocks are the mode's, with its periods and edges (the
staggered shift edges, the aligned capture edges). At the top a lane chain's
ports count from that lane's scan clock and ``scan_en`` from every group's
clock, and every other port from ``scan_clk_top``. The check now also fails
where a port that has a delay in the mode's hand-off SDC, and is not held, is
left out of the comparison.

.. list-table:: Compared ports and held pins
   :header-rows: 1
   :widths: 12 12 16 60

   * - level
     - mode
     - arcs a corner
     - held, and left out
   * - lane
     - shift
     - 266
     - ``scan_en`` and ``rst_n`` held at 1, ``clk``
   * - lane
     - capture
     - 270
     - ``clk``
   * - top
     - shift
     - 460
     - ``test_mode``, ``scan_en``, ``core_rst_n``, ``ring_rst_n`` held at 1,
       the clocks, ``bist_en``
   * - top
     - capture
     - 466
     - ``test_mode`` held at 1, the clocks, ``bist_en``

Every arc came within the tolerance. An excerpt of the two new tables
(``make handoff-check``, commit aedfb24)::

    shift views against flat timing in shift mode, model less flat slack, tolerance 15 ps
    level     corner check arcs              count worst ps mean ps  worst port
    ldc_lane  slow   setup port to register     63     -2.4    -0.2  cfg_valid
    ldc_lane  slow   setup register to port     70     -1.6    -0.9  wr_data[23]
    ldc_top   slow   setup port to register    143     +3.0    +0.3  scan_in[9]
    ldc_top   slow   setup register to port     87     -9.7    -3.7  scan_out[9]
    ldc_top   slow   hold  port to register    143     -3.3    -0.4  scan_in[10]
    ldc_top   fast   setup register to port     87     -2.9    -0.5  scan_out[10]
    capture views against flat timing in capture mode, model less flat slack, tolerance 15 ps
    ldc_top   slow   setup port to register    146     +3.0    +0.3  scan_in[11]
    ldc_top   typ    setup register to port     87     -6.9    -1.2  scan_out[9]
    ldc_top   fast   hold  port to register    146     -1.5    -0.2  scan_in[10]
    HANDOFF CHECK: abstracts, scan descriptions, mode constraints and timing views read back PASS

.. list-table:: Worst view less flat slack by port, over the three corners (ps)
   :header-rows: 1
   :widths: 12 12 24 26 26

   * - level
     - mode
     - setup, port to register
     - setup, register to port
     - hold
   * - lane
     - func
     - -2.4 (``cfg_valid``, slow)
     - -1.6 (``wr_data[23]``, slow)
     - -0.6 to 0.0
   * - lane
     - shift
     - -2.4 (``cfg_valid``, slow)
     - -1.6 (``wr_data[23]``, slow)
     - -0.6 to 0.0
   * - lane
     - capture
     - -2.4 (``cfg_valid``, slow)
     - -1.6 (``wr_data[23]``, slow)
     - -0.6 to 0.0
   * - top
     - func
     - -2.4 to +3.0
     - -5.8 (``scan_out[9]``, slow)
     - -3.3 to +2.1
   * - top
     - shift
     - -2.4 to +3.0
     - -9.7 (``scan_out[9]``, slow)
     - -3.3 to +2.1
   * - top
     - capture
     - -2.4 to +3.0
     - -9.7 (``scan_out[9]``, slow)
     - -3.3 to +2.1

The top's test views read a little further off than its functional views on
the lane chain outputs (``scan_out[9]`` is a chain of lane 2), which is a
model of the lane's model. We did not trace the 3.9 ps between them.

Faults found on the way
~~~~~~~~~~~~~~~~~~~~~~~

The first run failed on the top's capture ``scan_en`` at the typical and fast
corners::

    FAIL ldc_top capture typ: scan_en setup slack 17.7011 ns in the model, 17.7161 ns flat, -15.1 ps
    FAIL ldc_top capture fast: scan_en setup slack 18.5525 ns in the model, 18.5947 ns flat, -42.2 ps

The flat top session read the top's SRAM library but not the lanes', so the
lanes' 12 macros were linked as empty boxes (``STA-0198``) and the paths into
them were lost in every mode. The model's worst ``scan_en`` paths end at the
lanes' context SRAM enables (``u_lane3/u_context.u_macro/B_BIST_MEN`` at
18.551 ns, fast). With the lanes' SRAM libraries read, every slack of the
functional flat sessions is the same, digit for digit, as with the earlier
scripts, and the capture ``scan_en`` comes within 2.9 ps at every corner.

The same run found that the lane's ``bist_en``, which has a plain budget in
the lane, had been left out of every comparison with the top's, which enters
a synchronizer under a maximum delay::

    FAIL ldc_lane slow: bist_en has a delay in the func SDC but is not compared

It is now compared at the lane (1.8 ps setup at slow). The functional rows of
the table are otherwise the same as those of the scripts of commit 7e9d938
run on the same views:

.. list-table:: Functional rows that changed
   :header-rows: 1
   :widths: 40 30 30

   * - row
     - before
     - after
   * - lane, every corner, setup and hold, port to register
     - 64 ports
     - 65 ports, same worst and mean

Planted faults
~~~~~~~~~~~~~~

``make handoff-check HANDOFF_PLANT=1`` now also raises every value of the
setup arc of ``scan_in[0]`` in the top's slow shift view by 100 ps, besides
the pin taken out of the lane's abstract and the lane's slow ``s_tvalid``
arc. The planting used to move values up to the next timing group, which can
belong to the next pin, and now stops at the end of the arc. The run fails on
exactly the three::

    handoff plant: s_tvalid dropped from the lane's abstract, its slow setup arc and the setup arc of scan_in[0] in ldc_top_shift_slow.lib moved 100 ps later, in build/handoff_check/planted/views
    FAIL ldc_lane: port s_tvalid of the netlist has no pin in the abstract
    FAIL ldc_lane slow: s_tvalid setup slack 7.4932 ns in the model, 7.5956 ns flat, -102.4 ps
    FAIL ldc_top shift slow: scan_in[0] setup slack 17.7767 ns in the model, 17.8737 ns flat, -97.1 ps
    HANDOFF CHECK: 3 findings FAIL

Typical insertion delay
~~~~~~~~~~~~~~~~~~~~~~~

``flow/mode_sdc.tcl`` now loads the typical corner beside the slow and fast
ones and writes its mean register arrival into the comment above each
latency::

    # mean register arrival of scan_clk_top: 1.966 slow, 1.224 typ, 0.805 fast
    set_clock_latency 1.966 [get_clocks {scan_clk_top}]

The slow and fast figures, and every line of the eight SDCs but the comments,
are those of the SDCs gathered before the change. The figures are in the
integration notes (Clocks, Insertion delay).

Run times
~~~~~~~~~

On four threads, the twelve view sessions took about half a minute in all
(about 2 s for a lane view and 4 s for a top view). ``make handoff handoff-check``
took 28.2 s and the planted run 28.0 s, with 36 port timing sessions each.

Not checked
~~~~~~~~~~~

* ``bist_en`` at the top, which the test modes bound with a maximum delay from
  the pin, as in func mode. The clocks of either mode and the held pins are
  not compared.
* The ``-to`` exceptions between the scan groups and the clock-gating margins,
  which the views leave out and the comparison does not set. A port arc that
  crosses groups is therefore a plain setup and hold arc in the views,
  tighter than the SDC's one-period bound without a hold check.
* Minimum period and pulse width of the clock pins, in every mode.
* ``test_mode`` changing with the clocks running, which no view can express.

Cell breakdown, shared ties and lane-edge diodes
================================================

The top synthesized to 18,385 cells and reached sign-off with 26,160 (commit
abc55bd), and the lane went from 12,332 to 15,215, with no record of where the
difference came from. We wrote ``make cell-breakdown``, which lists every
instance of both levels at each stage and sorts it into classes. Two of the
classes turned out to hold cells that serve no function: a tie cell for every
tied macro pin, and an antenna diode beside every lane pin and every gate that a
lane drives. Both are fixed here.

Classes
-------

Each stage's database (the synthesized netlist for synthesis) is read in a
session of the router (``tests/cells/instances.tcl``), which lists every
instance with its master, the fanout and farthest load of each tie, and the net
under each diode. ``tests/cells/cell_breakdown.py`` then sorts the instances in
the order of the table below and fails if any instance falls in no class, if a
list is missing or if a line cannot be read. ``make cell-breakdown-planted``
adds one buffer under a name that no step gives to the final lists and passes
only when the breakdown fails on it. It did so on the lists of both runs below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - class
     - recognised by
   * - fill, tap, decap
     - master type ``CORE_SPACER`` or a well tap or end cap, or master
       ``sg13g2_fill_*``, ``sg13g2_decap_*``; counted apart, not in the cells
   * - macros
     - master type ``BLOCK`` (SRAMs and lanes); counted apart
   * - antenna diodes
     - master type ``CORE_ANTENNACELL`` (``sg13g2_antennanp``)
   * - ties
     - master ``sg13g2_tiehi`` or ``sg13g2_tielo``, under any name
   * - flops
     - master ``sg13g2_dfr*``, ``sg13g2_sdfr*``, ``sg13g2_*dfbb*`` or a latch
       ``sg13g2_dlh*``, ``sg13g2_dll*``
   * - logic
     - an instance name of the synthesized netlist, or ``remapN``, ``cloneN``
       for gates that setup repair wrote anew
   * - clock tree
     - ``clkbuf_*``, ``clkinv_*``, ``clkload*`` from the tree builder, and the
       clock steps' own cells: ``*_clock_buffer``, ``*_clock_buffer_delay*``,
       ``sram_clock_root``, ``ring_clock_delayN``
   * - hold buffers
     - ``holdN``
   * - port buffers
     - ``inputN``, ``outputN`` from ``buffer_ports``, also where repair has
       resized them to delay cells
   * - repair buffers
     - ``load_slewN``, ``fanoutN``, ``max_lengthN``, ``max_capN``,
       ``rebufferN``, ``splitN``, ``wireN``

Clock gates and the kit cells behind the RTL's wrappers count as logic.

Where the top's cells came from
-------------------------------

On the layouts of main at commit 4dc29aa, which equal the signed-off ones
(15,215 and 26,160 cells), the 7,775 cells that the top gained are 5,640 repair
buffers, 1,394 ties, 828 clock tree cells, 695 antenna diodes, 455 hold buffers
and 239 port buffers, less 1,476 logic cells. The logic shrinks because
placement removes the synthesized buffers and repair rebuilds some gates. The
tables of that run are under Tables, Before.

Ties
----

Synthesis leaves one tie cell of each value, and placement's repair gave every
tied pin of a macro or lane its own tie, whatever the fanout limit: 1,388 ties at
the top, 1,328 of them for bank pins, and 341 in the lane. Where repair did let
a tie drive several cells, its farthest load lay up to 356 um away.

Placement now regroups the tied pins itself (``flow/ties.tcl``), right after the
timing-driven placement. A tie takes at most eight pins of its value, the
library's fanout limit, whose box is at most 40 um on a side, and stands at the
box's centre. Buffers and inverters that timing-driven placement had already put
on a constant net are taken out, and their loads tied directly, an inverter's to
the other value. The tie nets are kept from later repairs, which would otherwise
split them up again. The placement logs of the new build read::

    ties: 2 tie cells and 86 buffers on constant nets replaced by 75 ties for 366 pins, at most 8 pins a tie
    ties: 2 tie cells and 0 buffers on constant nets replaced by 320 ties for 1630 pins, at most 8 pins a tie

The lane's 86 buffers were a tree of ``rebuffer`` cells below each tie, which
repair had mostly taken out again in main's flow, though main's signed-off lane
still had one such inverter behind a tie. Each bank now has 31 to 33 ties for
its 166 tied pins, ``A_DLY`` and ``B_DLY`` among them, which
stay tied high. The farthest tied pin lies 39.0 um from its tie in the lane and
47.8 um at the top, against 117.8 and 356.4 um before.

Antenna diodes
--------------

The top's global-route stage put an ``sg13g2_antennanp`` beside every lane input
and every gate that a lane drives, 676 in all, because the sign-off tool's
closing notes (section ihp-sg13g2) say that a block's abstract carries no
antenna values. Ours does: the lane's LEF, written from its routed layout, gives each input pin
the gate area behind it and each output pin the driver's diffusion, with the
layer at which the lane reaches them and the metal it has put on the pin. On
the final lane, ``bist_addr[0]`` has 0.1092 um2 of gate (the input delay cell)
and ``wr_data[0]`` 0.7086 um2 of diffusion (the output buffer), as the LEF says.
Only the ten unread ``cfg_data[15:6]`` pins carry no values, and nothing behind
them can be charged. The unconditional diodes also sat on the four lanes' clock
nets and on the eight tied ``lane_id`` nets, where no diode can help.

The loop is gone, and the router's repair now places diodes where the ratios
are broken: 23 after global routing (21 on top-level nets and two on the
``core_clk`` and ``ring_clk`` port nets, as main also had on ``core_clk``) and 61
more during detailed routing, all 61 on nets into the lanes. The antenna
checks after detailed routing and after the ECO found no violation.

Sign-off checks
---------------

Both levels were rebuilt from the floorplan with ``make TOOL_THREADS=2 lane top``
on commit 9c9c90d and checked with
``signoff run -j 2 signoff/LEVEL.toml --only antenna,lvs,slack,electrical``
(``build/checks/lane_cells``, ``build/checks/top_cells``). Commit be0c773
only restructures the tie step, and a rebuild from it gave final DEFs of both
levels equal byte for byte to these. Before is the whole sign-off run of each
level recorded in the run table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - before (361dc04, abc55bd)
     - after, lane
     - after, top
   * - antenna, electrical, slack
     - pass at both levels
     - pass (1, 37, 78 items)
     - pass (1, 37, 90 items)
   * - lvs
     - pass at both levels
     - pass (11 items)
     - 11 of 12 items pass, see below
   * - setup, slow
     - lane +0.191 ns, top +0.126 ns (func)
     - +0.217 ns
     - +0.161 ns (func), +5.443 ns (shift)
   * - hold, fast
     - lane +0.090 ns, top +0.067 ns
     - +0.083 ns
     - +0.080 ns (shift)
   * - cells
     - lane 15,215, top 26,160
     - 14,999
     - 23,782
   * - cell area (flow's final report)
     - lane 275,141 um2, top 416,722 um2
     - 273,846 um2
     - 401,008 um2
   * - placed cells, four lanes and the top
     - 87,020
     - 83,778
     -

The placed lane is still proved equal to its RTL (``make ldc_lane.equiv``).
``make antenna-strict`` ran the stricter antenna deck on the new top's GDS in
756 s and found no violation::

    antenna-strict: 0 violations, 0 at most 220, 0 failing, worst ratio 0.00: PASS

``make hold-buffers`` gives a hold-buffer area of 0.18% in the lane and 1.27% at
the top (0.17% and 1.10% before), under the 10% limit.

Open and unchecked
------------------

* The top's lvs check fails one item, ``inside/ldc_lane``: it accepts the lane's
  layout only from a whole sign-off run of the lane on the same GDS, and this
  work ran none. Every other item passes, with 64,919 instances, 24,647 nets and
  244 ports compared and no fault at the lane's edge.
* The lane's hold slack fell from +0.090 to +0.083 ns, on the input path from
  ``s_tdata[14]`` to its register in the input slice at the fast corner. The top's
  shift-mode setup fell from +5.762 to +5.443 ns. Both still pass. Placement
  moved throughout both levels, and neither path was traced further.
* The top has 24 more hold buffers than before (479 against 455), while its
  hold slack rose. Of the project's own checks only ``antenna-strict`` and
  ``hold-buffers`` were run on the new layouts. The whole sign-off runs, the
  kit's DRC deck, gate-level simulation, scan shift, flat timing, the layout
  and power checks were not.
* The recorded figures in ``runs/signoff.csv`` (cell area, slacks) and the
  README's cell counts no longer hold for these layouts, so the record check of
  a whole run fails until they are taken from new whole runs.

Tables
------

Before
~~~~~~

Generated by ``make cell-breakdown CELLS_DIR=build/cells_main`` on main's
layouts (commit 4dc29aa).

.. list-table:: ldc_lane, cells by class and stage (make cell-breakdown CELLS_DIR=build/cells_main)
   :header-rows: 1
   :widths: 10 8 8 8 8 8 8 8 8 8 8

   * - stage
     - logic
     - flops
     - clock tree
     - port buffers
     - repair buffers
     - hold buffers
     - ties
     - antenna diodes
     - cells
     - fill, tap, decap
   * - synthesis
     - 10,051
     - 2,279
     - 0
     - 0
     - 0
     - 0
     - 2
     - 0
     - 12,332
     - 0
   * - floorplan
     - 10,051
     - 2,279
     - 0
     - 0
     - 0
     - 0
     - 2
     - 0
     - 12,332
     - 0
   * - place
     - 9,623
     - 2,279
     - 0
     - 135
     - 2,095
     - 0
     - 341
     - 0
     - 14,473
     - 0
   * - cts
     - 9,568
     - 2,279
     - 595
     - 135
     - 2,115
     - 37
     - 341
     - 0
     - 15,070
     - 0
   * - grt
     - 9,568
     - 2,279
     - 595
     - 135
     - 2,254
     - 43
     - 341
     - 0
     - 15,215
     - 0
   * - route
     - 9,568
     - 2,279
     - 595
     - 135
     - 2,254
     - 43
     - 341
     - 0
     - 15,215
     - 0
   * - final
     - 9,568
     - 2,279
     - 595
     - 135
     - 2,254
     - 43
     - 341
     - 0
     - 15,215
     - 36,968

.. list-table:: ldc_lane, ties and diodes by stage (make cell-breakdown CELLS_DIR=build/cells_main)
   :header-rows: 1
   :widths: 12 10 12 14 10 12 12 18

   * - stage
     - ties
     - largest tie fanout
     - farthest tie load (um)
     - diodes
     - on clock nets
     - on constant nets
     - on nets into macros or lanes
   * - synthesis
     - 2
     - 515
     - not placed
     - 0
     - 0
     - 0
     - 0
   * - floorplan
     - 2
     - 270
     - not placed
     - 0
     - 0
     - 0
     - 0
   * - place
     - 341
     - 3
     - 22.3
     - 0
     - 0
     - 0
     - 0
   * - cts
     - 341
     - 3
     - 117.8
     - 0
     - 0
     - 0
     - 0
   * - grt
     - 341
     - 3
     - 117.8
     - 0
     - 0
     - 0
     - 0
   * - route
     - 341
     - 3
     - 117.8
     - 0
     - 0
     - 0
     - 0
   * - final
     - 341
     - 3
     - 117.8
     - 0
     - 0
     - 0
     - 0

.. list-table:: ldc_top, cells by class and stage (make cell-breakdown CELLS_DIR=build/cells_main)
   :header-rows: 1
   :widths: 10 8 8 8 8 8 8 8 8 8 8

   * - stage
     - logic
     - flops
     - clock tree
     - port buffers
     - repair buffers
     - hold buffers
     - ties
     - antenna diodes
     - cells
     - fill, tap, decap
   * - synthesis
     - 14,911
     - 3,472
     - 0
     - 0
     - 0
     - 0
     - 2
     - 0
     - 18,385
     - 0
   * - floorplan
     - 14,911
     - 3,472
     - 0
     - 0
     - 0
     - 0
     - 2
     - 0
     - 18,385
     - 0
   * - place
     - 13,723
     - 3,472
     - 0
     - 239
     - 4,935
     - 0
     - 1,388
     - 0
     - 23,757
     - 0
   * - cts
     - 13,435
     - 3,472
     - 828
     - 239
     - 4,673
     - 192
     - 1,388
     - 0
     - 24,227
     - 0
   * - grt
     - 13,435
     - 3,472
     - 828
     - 239
     - 5,617
     - 377
     - 1,396
     - 695
     - 26,059
     - 0
   * - route
     - 13,435
     - 3,472
     - 828
     - 239
     - 5,617
     - 377
     - 1,396
     - 695
     - 26,059
     - 0
   * - eco
     - 13,435
     - 3,472
     - 828
     - 239
     - 5,640
     - 455
     - 1,396
     - 695
     - 26,160
     - 0
   * - final
     - 13,435
     - 3,472
     - 828
     - 239
     - 5,640
     - 455
     - 1,396
     - 695
     - 26,160
     - 39,822

.. list-table:: ldc_top, ties and diodes by stage (make cell-breakdown CELLS_DIR=build/cells_main)
   :header-rows: 1
   :widths: 12 10 12 14 10 12 12 18

   * - stage
     - ties
     - largest tie fanout
     - farthest tie load (um)
     - diodes
     - on clock nets
     - on constant nets
     - on nets into macros or lanes
   * - synthesis
     - 2
     - 1310
     - not placed
     - 0
     - 0
     - 0
     - 0
   * - floorplan
     - 2
     - 1310
     - not placed
     - 0
     - 0
     - 0
     - 0
   * - place
     - 1,388
     - 8
     - 356.4
     - 0
     - 0
     - 0
     - 0
   * - cts
     - 1,388
     - 8
     - 356.4
     - 0
     - 0
     - 0
     - 0
   * - grt
     - 1,396
     - 8
     - 356.4
     - 695
     - 5
     - 8
     - 667
   * - route
     - 1,396
     - 8
     - 356.4
     - 695
     - 5
     - 8
     - 667
   * - eco
     - 1,396
     - 8
     - 356.4
     - 695
     - 5
     - 8
     - 660
   * - final
     - 1,396
     - 8
     - 356.4
     - 695
     - 5
     - 8
     - 660

After
~~~~~

Generated by ``make cell-breakdown CELLS_BEFORE=build/cells_main`` on the
layouts built from commit 9c9c90d, which the sign-off checks above read.

.. list-table:: ldc_lane, cells by class and stage (make cell-breakdown)
   :header-rows: 1
   :widths: 10 8 8 8 8 8 8 8 8 8 8

   * - stage
     - logic
     - flops
     - clock tree
     - port buffers
     - repair buffers
     - hold buffers
     - ties
     - antenna diodes
     - cells
     - fill, tap, decap
   * - synthesis
     - 10,051
     - 2,279
     - 0
     - 0
     - 0
     - 0
     - 2
     - 0
     - 12,332
     - 0
   * - floorplan
     - 10,051
     - 2,279
     - 0
     - 0
     - 0
     - 0
     - 2
     - 0
     - 12,332
     - 0
   * - place
     - 9,623
     - 2,279
     - 0
     - 135
     - 2,078
     - 0
     - 75
     - 0
     - 14,190
     - 0
   * - cts
     - 9,574
     - 2,279
     - 589
     - 135
     - 2,094
     - 39
     - 75
     - 0
     - 14,785
     - 0
   * - grt
     - 9,568
     - 2,279
     - 589
     - 135
     - 2,313
     - 40
     - 75
     - 0
     - 14,999
     - 0
   * - route
     - 9,568
     - 2,279
     - 589
     - 135
     - 2,313
     - 40
     - 75
     - 0
     - 14,999
     - 0
   * - final
     - 9,568
     - 2,279
     - 589
     - 135
     - 2,313
     - 40
     - 75
     - 0
     - 14,999
     - 36,727

.. list-table:: ldc_lane, ties and diodes by stage (make cell-breakdown)
   :header-rows: 1
   :widths: 12 10 12 14 10 12 12 18

   * - stage
     - ties
     - largest tie fanout
     - farthest tie load (um)
     - diodes
     - on clock nets
     - on constant nets
     - on nets into macros or lanes
   * - synthesis
     - 2
     - 515
     - not placed
     - 0
     - 0
     - 0
     - 0
   * - floorplan
     - 2
     - 270
     - not placed
     - 0
     - 0
     - 0
     - 0
   * - place
     - 75
     - 8
     - 39.0
     - 0
     - 0
     - 0
     - 0
   * - cts
     - 75
     - 8
     - 39.0
     - 0
     - 0
     - 0
     - 0
   * - grt
     - 75
     - 8
     - 39.0
     - 0
     - 0
     - 0
     - 0
   * - route
     - 75
     - 8
     - 39.0
     - 0
     - 0
     - 0
     - 0
   * - final
     - 75
     - 8
     - 39.0
     - 0
     - 0
     - 0
     - 0

.. list-table:: ldc_lane, final cells by class, build/cells_main against build/cells (make cell-breakdown)
   :header-rows: 1
   :widths: 40 20 20 20

   * - class
     - before
     - after
     - change
   * - logic
     - 9,568
     - 9,568
     - +0
   * - flops
     - 2,279
     - 2,279
     - +0
   * - clock tree
     - 595
     - 589
     - -6
   * - port buffers
     - 135
     - 135
     - +0
   * - repair buffers
     - 2,254
     - 2,313
     - +59
   * - hold buffers
     - 43
     - 40
     - -3
   * - ties
     - 341
     - 75
     - -266
   * - antenna diodes
     - 0
     - 0
     - +0
   * - cells
     - 15,215
     - 14,999
     - -216

.. list-table:: ldc_top, cells by class and stage (make cell-breakdown)
   :header-rows: 1
   :widths: 10 8 8 8 8 8 8 8 8 8 8

   * - stage
     - logic
     - flops
     - clock tree
     - port buffers
     - repair buffers
     - hold buffers
     - ties
     - antenna diodes
     - cells
     - fill, tap, decap
   * - synthesis
     - 14,911
     - 3,472
     - 0
     - 0
     - 0
     - 0
     - 2
     - 0
     - 18,385
     - 0
   * - floorplan
     - 14,911
     - 3,472
     - 0
     - 0
     - 0
     - 0
     - 2
     - 0
     - 18,385
     - 0
   * - place
     - 13,723
     - 3,472
     - 0
     - 239
     - 4,981
     - 0
     - 320
     - 0
     - 22,735
     - 0
   * - cts
     - 13,420
     - 3,472
     - 805
     - 239
     - 4,626
     - 164
     - 320
     - 0
     - 23,046
     - 0
   * - grt
     - 13,414
     - 3,472
     - 805
     - 239
     - 4,943
     - 387
     - 320
     - 23
     - 23,603
     - 0
   * - route
     - 13,414
     - 3,472
     - 805
     - 239
     - 4,943
     - 387
     - 320
     - 84
     - 23,664
     - 0
   * - eco
     - 13,414
     - 3,472
     - 805
     - 239
     - 4,969
     - 479
     - 320
     - 84
     - 23,782
     - 0
   * - final
     - 13,414
     - 3,472
     - 805
     - 239
     - 4,969
     - 479
     - 320
     - 84
     - 23,782
     - 41,125

.. list-table:: ldc_top, ties and diodes by stage (make cell-breakdown)
   :header-rows: 1
   :widths: 12 10 12 14 10 12 12 18

   * - stage
     - ties
     - largest tie fanout
     - farthest tie load (um)
     - diodes
     - on clock nets
     - on constant nets
     - on nets into macros or lanes
   * - synthesis
     - 2
     - 1310
     - not placed
     - 0
     - 0
     - 0
     - 0
   * - floorplan
     - 2
     - 1310
     - not placed
     - 0
     - 0
     - 0
     - 0
   * - place
     - 320
     - 8
     - 49.7
     - 0
     - 0
     - 0
     - 0
   * - cts
     - 320
     - 8
     - 47.8
     - 0
     - 0
     - 0
     - 0
   * - grt
     - 320
     - 8
     - 47.8
     - 23
     - 2
     - 0
     - 0
   * - route
     - 320
     - 8
     - 47.8
     - 84
     - 2
     - 0
     - 61
   * - eco
     - 320
     - 8
     - 47.8
     - 84
     - 2
     - 0
     - 61
   * - final
     - 320
     - 8
     - 47.8
     - 84
     - 2
     - 0
     - 61

.. list-table:: ldc_top, final cells by class, build/cells_main against build/cells (make cell-breakdown)
   :header-rows: 1
   :widths: 40 20 20 20

   * - class
     - before
     - after
     - change
   * - logic
     - 13,435
     - 13,414
     - -21
   * - flops
     - 3,472
     - 3,472
     - +0
   * - clock tree
     - 828
     - 805
     - -23
   * - port buffers
     - 239
     - 239
     - +0
   * - repair buffers
     - 5,640
     - 4,969
     - -671
   * - hold buffers
     - 455
     - 479
     - +24
   * - ties
     - 1,396
     - 320
     - -1,076
   * - antenna diodes
     - 695
     - 84
     - -611
   * - cells
     - 26,160
     - 23,782
     - -2,378

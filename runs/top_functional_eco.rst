Functional ECO of the top: development runs
===========================================

These are runs of the functional ECO flow (``make eco``, ``eco/README.rst``)
on release 1.0's routed top with a **provisional development patch**. That
patch is not release 1.1's change, whose RTL is still to be written. It was
kept under ``build/eco_dev/`` and never committed, and it was named with
``ECO_PATCHES=build/eco_dev/provisional.patch``. Every run used four threads
(``TOOL_THREADS=4``) and this worktree's build, whose release 1.0 layouts are
those of the clean-checkout build. No file of release 1.0's build was
written, and ``make -n`` listed no stage of the base flow before any run.

The development patch
---------------------

It is of the size and kind of the planned change, though not the change
itself: two sticky flags in ``config_core``, set by a start command and by a
lane configuration write and cleared by a ``CTRL`` write with bit 2 set, carried
through the status snapshot crossing, widened from 97 to 99 bits, into
``BIST_STATUS[4:3]`` on the ring side. The reload flag stays at bit 96.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - what the cone comparison found
     - count
   * - new registers
     - 4 (``u_config.start_seen``, ``u_config.config_seen``,
       ``u_status_crossing.hold_data[97]``, ``[98]``)
   * - changed pins
     - 10 (the new registers' D and reset, ``u_ring.u_node2.value[3]`` and
       ``[4]`` D)
   * - pins proved unchanged by the solver
     - 13,400
   * - gates copied from the patch's synthesis
     - 17 (6 inv, 4 o21ai, 3 nand3, 2 a22oi, nor2b, or2)
   * - nets taken from release 1.0's gates
     - 16
   * - gates of release 1.0 freed
     - 2 (and2)

A second patch (the stress patch, ``build/eco_dev/variant_flag.patch``) moves
the reload flag from bit 96 to bit 98 as well, so that every register of the
ring's nodes that a reload writes changes. It was run in its own folders
(``ECO_NAME=ldc_top_eco_trial ECO_SRC=build/eco_trial/src``) and never signed
off.

Rounds
------

**Round 1** (commit 8b9b8af). The whole flow ran in about 1.5 minutes:
synthesis 8 s, cones 2 s, edit and global route 9 s, detailed route and fill
14 s, the timing sessions of both databases 44 s and the equivalence check 8 s.
The proof passed. Sign-off with ``--only logic,timing,layout`` (7 min 14 s)
failed four checks. The new registers had been created under the names that
synthesis writes, ``hold_data[97]$_DFFE_PP_``, while the database keeps the
brackets of release 1.0's registers escaped. The DEF then named them as a bus
bit, and sign-off's extraction lost every net on their pins:

::

    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 9 of 24780 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_12__01107_, ...
    FAIL  electrical   25 of 37 items passed
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst _24271_/Y 9 (at most 8)
    ERROR power        error run: the parasitics do not fit the layout (net u_status_crossing.hold_data\[97\]$_DFFE_PP_ not found)

The fanout fault had its own cause: a gate of release 1.0 taken for a copied
gate's input already drove eight pins.

**Round 2** (2d5c27b). New names are escaped like the database's, and a
source at the fanout limit is either copied from its own inputs or split by a
buffer. Sign-off passed all 21 checks of the three groups, with release 1.0's
setup and hold. The worst clock slew rose from 50.1 ps to 72.9 ps, at a new
flop: the flops had joined their clock leaves at their first places, and
legalization then moved two of them 112 and 130 um.

**Round 3** (e63eb37). The flops are legalized before their gates, and join
their clock leaves and chains at their legal places, 22 to 50 um from the
leaves' sinks. Clock slew fell to 66.7 ps. The goal ``nets_rerouted`` failed,
138 against a bound of 110. The edit had touched 65 nets. Of the 110 nets
whose wires differ from release 1.0 apart from the new ones, 70 were untouched,
each with a few segments rerouted near the new wires by the router's repair. The
bound of the first cut left that out. It is now twice as large (formula in
``eco/README.rst``), a change of the flow made after this run.

**Stress patch** (from e63eb37 to e190afc). This patch showed five faults that
the small one had not. Each round of it took 0.5 to 2 minutes.

* The edit stopped where it disconnected a cell of the test-mode repair,
  which is dont_touch. Such a cell is now freed for the moment of an edit.
* A copied gate read only high-fanout nets and other copied gates, and had no
  first place. Such gates now fall back to those nets, then to the centre of
  the other new cells.
* The routed top missed setup by 7.93 ns with 232 pins over a slew or load
  limit, because the copies leave out synthesis buffers, and one new net
  drove the B2 pins of dozens of a22oi gates at a slew of 6.42 ns. The new nets are now buffered by their places, with
  start cells kept from the repair. A rebound input of a splitting buffer had
  also taken the buffer's own output, a loop that the proof refused.
* The proof then failed on 152 points of the ring's nodes. Random words had
  missed that their next state changed only while the old and new flag bits
  differed during a reload. Pins whose words agree but whose supports differ
  now go to the SAT solver (339 changed pins, where words alone found 187).
* The proof still failed on 32 points, behind gates taken from release 1.0
  whose word and support matched but whose function differed in rare cases.
  Every point and every taken net is now proved by the solver.

With that (e190afc) the stress patch proved equivalent: 339 changed pins, 722
copied gates, 755 cells created and 830 removed, 1,532 nets to reroute, no
routing violation, and setup 0.797 ns where release 1.0 has 0.802 ns (the
flow's timing sessions, func mode, slow corner).

**Round 4** (97d0e68). On the development patch the placement repair, kept
only from the start cells, inserted 33 buffers on 30 nets. Every net that the
edit did not touch is now kept from it as well, and it inserts 6 buffers on 6
changed nets, which had gained pins of new cells some distance away. The cone
comparison takes 41 s, most of it in the 13,400 proofs. Sign-off (6 min 53 s)
passed every check of the logic, timing and layout groups and every goal of
the ECO. The goal group as a whole is an error because the locked input-rate
goal needs the testbench, which these groups do not run.

**Round 5** is round 4's flow from an empty ECO folder (``make eco``,
1 min 11 s). Its DEF, netlist, cones and scan description are byte-identical
to round 4's. The GDS differs only in its header date. Sign-off's decks on it
(``--only decks``, 11 min 47 s) passed DRC (590 rules, without the kit's extra
rules, as for release 1.0) and LVS, with the lanes and SRAMs as black boxes.

**Round 6** (2e09c38) is the committed flow, rebuilt after a comment and an
import order changed. Its DEF and scan description equal round 4's again, and
``make eco-scan`` ran the top's scan benches on its netlist (4 min with the
rest of the flow):

::

    SCAN SHIFT ldc_top: 22 chains, 1226 edges, 14402 scan_out bits and 11840280 cell values checked, 0 errors (0 at scan_out, 0 unknown) PASS
    SCAN CAPTURE ldc_top: 20 patterns, 251840 cells checked, 19779 captured, 30589 behind closed gates, 2336 unknown captures, 251840 scan_out bits checked, 0 errors (0 at scan_out) PASS

The project's flat timing and clock checks (``make flat-timing clock-check``
with ``FLAT_INPUTS`` and ``FLAT_REPORT`` naming the ECO's netlist, extraction,
DEF and sign-off run, and ``HC=build/eco_dev/flat_timing``, 1 min 33 s) read
the ECO's top linked with the lanes as release 1.0 reads: register paths
+0.444 ns setup and +0.092 ns hold over every mode and corner, the figures of
release 1.0, and 58 clock measurements within their limits.

::

    flat-timing: 16 checks, 0 findings: PASS
    clock-check: 58 measurements, 0 failed: PASS

A whole sign-off run of round 6 (``make eco-signoff``, 28 min 20 s on four
threads) passed 30 checks, the function group and the decks among them: the
testbench and the rest and fault benches on the patched copy, coverage
(99.35% of lines, 99.17% of branches), mutants (28 of 30, control 17 of 20),
gate simulation of the synthesized and the final netlist, DRC and LVS, and
every goal, the input rate of 4,000 samples per 1,000 cycles included. Only
``record`` failed, since ``runs/signoff.csv`` has no row for ``ldc_top_eco``.
We did not record one, because its figures would be the development patch's.

::

    SIGNOFF FAIL ldc_top_eco (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, faults

The stricter antenna deck (``tests/layout/antenna_strict.sh --gds
build/ldc_top_eco/6_final.gds``, 15 min on four threads) found no violation
in the ECO's GDS:

::

    antenna-strict: 0 violations, 0 at most 220, 0 failing, worst ratio 0.00: PASS

The stress patch, run again at 2e09c38 from empty folders (1 min 39 s), proved
equivalent with 758 cells created, 141 buffers of the repair among them, 830
removed, 1,480 nets to reroute and no routing violation. Its flow timing
equals release 1.0's but for hold in shift mode at the slow corner, +0.342 ns
against +0.353 ns.

A third patch (``build/eco_dev/variant_removal.patch``), the development patch
with ``u_config.stall`` turned into a wire, removes a register. At 4f6c60e the
flow took it out of its chain and swept its cone (23 cells removed, 39
created, 19 changed pins), the traced chains matched the stitched ones, and the
proof passed (1 min 7 s from empty folders).

Figures
-------

Release 1.0 is its own top sign-off run in this build, with the flow's
timing sessions (``make eco-timing``) on release 1.0's ``6_final.odb``. The ECO
is round 4 (commit 97d0e68), whose layout rounds 5 and 6 rebuilt byte for byte;
round 6's whole sign-off run, in ``build/checks/ldc_top_eco``, gave the same
figures.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0
     - ECO, round 4
   * - setup, func, slow (sign-off)
     - +0.818 ns
     - +0.818 ns
   * - hold, func, fast (sign-off)
     - +0.068 ns
     - +0.069 ns
   * - setup, shift, slow (sign-off)
     - +6.820 ns
     - +6.819 ns
   * - clock skew, worst clock slew (sign-off)
     - 0.273 ns, 50.1 ps
     - 0.273 ns, 66.7 ps (``hold_data[98]/CLK``)
   * - setup and hold, func, slow, flow's sessions
     - +0.802, +0.276 ns
     - +0.802, +0.276 ns
   * - hold, shift, slow, flow's sessions
     - +0.353 ns
     - +0.352 ns
   * - placed cells, cell area
     - 23,880, 405,103 um2
     - 23,908, 405,537 um2
   * - cells added, removed, moved, resized (bound)
     -
     - 31 (37), 3 (12), 0 (0), 0
   * - nets rerouted (bound)
     -
     - 143 (220), of which 71 touched by the edit
   * - scan chains of the top
     - 578 to 579 flops
     - 578 to 581 flops (0.5%)
   * - equivalence with the patched RTL
     -
     - proved (``make eco-equiv``, 8 s), and refuted on a planted wrong gate
       (``make eco-equiv-planted``)

The cells added are the 4 flops, the 17 copied gates, 2 gates of release 1.0
copied again because their own outputs were full (``_24271_``) or gone from the
layout (``_24687_``), 2 ties and 6 buffers of the repair. The cells removed are
the two freed and2 gates and one buffer on the old scan path, which the
restitched chain no longer reads.

Placement
---------

Legalization with every start cell locked moved one new flop
(``hold_data[98]``) 130 um from its first place, while the
gates moved 1 to 11 um. A scan flop is 16.8 um (35 sites) wide. Release 1.0's
fill shows free runs of at most 48 sites within 25 um of that place and 59
within 50 um, and the first flop of the pair took the nearest. We expect that
the router's rule on a routed layout, which keeps new cells off sites whose
pins the existing wires would block, narrows these further, but have not
checked it. Timing at that flop is far from binding: its D path has 3.5 ns of
setup slack at global route, and its clock pin has the worst clock slew of the
design at 66.7 ps against 150 ps allowed at the typical corner. The global
route stored no congestion markers after the incremental route.

Not done or not checked
-----------------------

* The development patch changes no testbench or model, so the whole sign-off
  run shows only that the new flags break no existing check; nothing tests
  the flags themselves.
* Of the project's own checks the scan benches, flat timing, the clock check
  and the stricter antenna deck ran on the ECO's layout. The power checks and
  the hand-off views did not, and the ECO writes no timing views or abstract.
* The detailed router's ``DRT-1231`` on untouched nets, met on other
  designs, did not occur, and the flow has no handling for it: the route
  stage would stop with the router's error.
* The antenna rounds of the route stage never ran, because the detailed
  router's own diodes left no violation.
* No patch adds a register in the ring clock's domain, so a chain end on a
  ring register was not exercised.

Own checks on the ECO layout
----------------------------

Release 1.1's patches in ``eco/`` give the top eight new flops
(``u_config.drop_seen``, ``stall_seen``, ``drops_copy[3:0]``,
``u_status_crossing.hold_data[97]`` and ``[98]``), 20 copied gates and 2 ties.
We ran the project's own checks on the routed ECO top in this worktree's build
(commit a758752 for the checks, ECO database of 14:51 made by ``make eco`` from
commit 5197f9f), with release 1.0's lane, on six threads:

::

    make TOOL_THREADS=6 eco-signoff ECO_SIGNOFF_ARGS="--only slack,power,ir"   (6 min 4 s)
    make TOOL_THREADS=6 own-checks-eco
    make TOOL_THREADS=6 handoff-eco handoff-check-eco

Flat timing and the power checks compare with the top's sign-off run, so the
ECO's sign-off was run first with the groups that they read, into
``build/checks/ldc_top_eco``. ``make -n`` listed no stage of the base flow or
of the ECO's layout before each run. Each check writes into
``build/ldc_top_eco/checks``, the hand-off into ``build/handoff_1.1``.

Release 1.0's column is this build's own-check outputs of release 1.0 (commit
fa6ab9c, the run of the release record). With the code of d25ad37 we ran again on
release 1.0 the checks whose commands changed, ``make -k TOOL_THREADS=6
layout-check tm2-spacing tap-check power-checks bist-netlist handoff-check
flat-timing clock-check`` (12 min 20 s). Every one passed with the figures in
the table. The power benches ran again, because the worktree's checkout dates
its sources after the build's power outputs and those rules go by file dates.

Hold on the restitched scan path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO fails hold in every mode and corner at one endpoint, the scan input of
``u_store.u_bank2.u_sram.u_ctrl.compare_port``, from the new flop
``u_config.drops_copy[1]``. The flat sessions and the ECO's sign-off agree:

::

    func     slow    hold   -0.406    -0.406    1          -0.220        -0.393   0.308     12171/31774  FAIL
    func     fast    hold   -0.210    -0.210    1          -0.101        -0.208   0.086     14430/31764  FAIL
    fail hold/func/slow_1p08V_125C: -0.39338 ns (at least 0), u_config.drops_copy[1]$_DFF_PN0_/Q to u_store.u_bank2.u_sram.u_ctrl.compare_port$_DFF_PN0_/SCD

The edit stitched ``drops_copy[1]`` into chain 18 directly ahead of
``compare_port``, where release 1.0 had ``u_store.u_bank3.u_sram.u_ctrl.b_dout_q[2]``.
Its clock pin joined ``clkbuf_leaf_0__01110_``, the nearest leaf below the top
clock mux with room. In release 1.0 that leaf drives only the clock gate of
``u_config``, so it lies close to the root: the flop is clocked at 1.277 ns
(slow), while ``compare_port`` sits behind the clock gate of bank 2 at 2.396 ns.
The Q to SCD path has no cell on it (0.400 ns), against 0.260 ns of hold time
and the 1.1 ns clock difference. The same flop is the earliest of the top's
group in the clock check:

::

    skew/func/slow/core_clk/top: 2796 flops, 1.015 ns late to late (early to late 1.144 ns), latest u_store.u_bank2.slot_full[1]$_DFFE_PN0P_/CLK, at most 0.600: FAIL
    scan_clk_top: 3480 flops (0 on the falling edge), earliest 1.097 ns at u_config.drops_copy[1]$_DFF_PN0_/CLK, latest 2.227 ns at u_store.u_bank2.slot_full[1]$_DFFE_PN0P_/CLK
    skew/shift/slow/scan_clk_top: 1.015 ns late to late (early to late 1.130 ns), at most 0.600: FAIL

The ECO's route stage saw it too (``reports/6_final.rpt``: ``worst slack min
-0.417``) and went on, since it stops on setup and routing faults but not on
hold. The fault lies in the ECO flow's choice of leaf, which takes distance
and fanout but not the leaf's insertion delay, and in the missing hold repair
of the new scan paths. Both are layout scripts of the ECO, which this work does
not change, so the checks stay failing and release 1.1 is not signed off.

Verdicts
~~~~~~~~

``make own-checks-eco`` took 39 min (antenna deck 1,038 s, power checks
about 9 min, the ECO's hand-off views under a minute) and ended with:

::

    own checks on the ECO failed: flat-timing-eco clock-check-eco power-checks-eco: FAIL

The power checks failed in that run for a fault of our own: the hold-buffer
check counts the buffers in the DEF against the stage logs beside it, and the
ECO's folder holds only the edit and route logs, which report no hold repair
(``top: 451 cells named as hold buffers, but no stage log reports hold
repair``). The buffers are release 1.0's, kept by the ECO. The check now also
reads the logs of the layout that the ECO started from (``POWER_TOP_LOGS``),
and ``make power-checks-eco`` then passed (6 s, the power tables were current).
The make run had stopped at that check, so the two IR checks ran only in the
second run.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - release 1.0
     - ECO
   * - scan-shift
     - PASS, top 22 chains, 1,222 edges, 14,318 scan_out bits
     - PASS, top 22 chains, 1,234 edges, 14,574 scan_out bits
   * - scan-capture
     - PASS, top 251,760 cells, 20,300 captured, 30,052 behind closed gates
     - PASS, top 251,920 cells, 15,904 captured, 34,480 behind closed gates
   * - flat-timing
     - PASS, 16 checks, register paths +0.444 ns setup, +0.092 ns hold
     - **FAIL**, 8 findings, setup +0.444 ns, hold -0.406 ns (slow) and
       -0.210 ns (fast) at one endpoint in every mode
   * - clock-check
     - PASS, 58 measurements, most group skew 0.283 ns
     - **FAIL**, 2 of 58, top group skew 1.015 ns in func and shift at slow
       (at most 0.600)
   * - layout-check
     - PASS, lane 39 and top 54 passed
     - PASS, lane 39 and top 54 passed
   * - tm2-spacing
     - PASS, closest pair 5.000 um, edge 2.640 um
     - PASS, the same
   * - tap-check
     - PASS, 12 taps
     - PASS, 12 taps
   * - antenna-strict
     - PASS, 0 violations
     - PASS, 0 violations
   * - power-idle
     - PASS, idle 1.753 mW of 41.440 mW, 4.2%
     - PASS, idle 1.807 mW of 41.495 mW, 4.4%
   * - gated-flops
     - PASS, 12,433 of 12,588, 98.77%
     - PASS, 12,435 of 12,596, 98.72%
   * - hold-buffers
     - PASS, 4,129.6 of 405,102.9 um2, 1.02%
     - PASS (second run), 4,129.6 of 405,892.2 um2, 1.02%
   * - shift-ir (VDD, VSS)
     - PASS, 1.754% and 1.557%
     - PASS (second run), 1.756% and 1.558%
   * - func-ir (VDD, VSS)
     - PASS, 0.934% and 0.801%
     - PASS (second run), 0.938% and 0.803%
   * - bist-netlist
     - PASS, all 20 macros, stuck macros 7 and 17 found alone
     - PASS, the same, 10,272 core cycles
   * - handoff-check
     - PASS, abstracts, scan descriptions, constraints, timing views, GDS
     - PASS, the same on ``build/handoff_1.1``

The other figures follow from the eight flops. The top's chains grow from
578 to 579 flops to 578 to 585 (chain 17 of the description took both
``hold_data`` bits, ``drop_seen``, ``stall_seen``, ``drops_copy[0]`` and
``[2]``, chain 18 took ``drops_copy[1]`` and ``[3]``), within 1.2% of each other.
Six of the new flops are clocked straight from the top clock mux, so gated
flops gain 2 of 8. The ECO adds no hold buffer, and the cell area grows by
789 um2. The IR and power figures move by under 0.1% of their values. The top's
capture bench loads random patterns, and with the longer chains other clock
gates open. We take the lower count of captured flops to come from that but
have not traced it.

The hand-off ``make handoff-eco handoff-check-eco`` took 23 s with the views
already written. Its manifest gives the top's 20 files release 1.1 and the
lane's 20 files release 1.0, all at the commit of the run. The top's abstract
is byte-identical to release 1.0's, as no pin or outline moved. Netlist, scan
description, timing views, SDC, extraction and GDS differ.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* The ECO's sign-off ran only the groups slack, power and ir, which the own
  checks read. Its hold failure above is sign-off's own.
* We did not repeat ``make own-checks`` on release 1.0 as a whole. The scan
  benches and the antenna deck were not run again, and their commands under
  ``make -n`` are unchanged. ``make -n own-checks handoff handoff-check``
  listed no layout stage, and the same commands as before except that the
  TopMetal2 and antenna checks name the top's GDS and the layout check its
  folder, with the values that they took by default.
* ``make own-checks-eco`` as a whole was not run again after the fix of the
  hold-buffer check. Only ``make power-checks-eco`` was.
* The tap check on the ECO compares the grid step's taps of release 1.0 with
  the ECO's sign-off configuration, because the ECO keeps the grid and never
  runs the grid step. It does not read the ECO's DEF.
* The planted-fault targets (``HANDOFF_PLANT``, ``LAYOUT_FAULT``, ``BAD``,
  ``flat-plant``) were not run on these rounds' ECO. ``make planted-eco``,
  added later, runs them on release 1.1's (Planted faults on the ECO, below).

Release 1.1's change
--------------------

The runs above used development patches. This section is release 1.1's own
change, the stall and drop records (``eco/spec.patch``, ``eco/rtl.patch`` and
``eco/tb.patch``), run with ``make eco`` and sign-off in a build whose release
1.0 layouts are those of the clean-checkout run of commit fa6ab9c, on eight
threads. Every round's layout stage took under two minutes.

**Round 1.** The RTL first followed the plan's first layout of the status
crossing, which moved the reload flag from bit 96 to bit 98. The cone
comparison then found 347 changed points (every ring register that a reload
writes), 722 gates to copy and 806 to free, and the edit stopped on its own
check because legalization moved one start cell (``_27193_``, an
``sg13g2_nand4_1``, by 0.48 um)::

    eco: 1 start cells moved or resized
    Error: edit.tcl, 145 eco: start cells moved; see build/ldc_top_eco/reports/6_1_eco_place_moves.rpt

The flag now stays at bit 96 and the records ride above it in bits 97 and 98,
so that no older bit of the crossing moves (plan and RTL patch changed
together). The comparison then found 18 changed points, 20 gates to copy and
2 to free.

**Round 2.** The flow joined each new flop to the nearest clock leaf. For
``u_config.drops_copy[1]``, near lane 1's pins, that was a short leaf near the
root, so the flop was clocked 0.81 ns before the mean, and its scan output
feeds a flop behind bank 2's clock gate, clocked late::

    fail hold/func/slow_1p08V_125C: -0.39338 ns (at least 0), u_config.drops_copy[1]$_DFF_PN0_/Q to u_store.u_bank2.u_sram.u_ctrl.compare_port$_DFF_PN0_/SCD
    fail port_skew/capture/slow_1p08V_125C/scan_clk_top: 0.81323 ns (at most 0.6), u_config.drops_copy[1]$_DFF_PN0_/CLK at 1.196, mean 2.01

The edit now reads release 1.0's extraction and takes only leaves whose
arrival lies near the clock's mean register arrival at the slow corner.

**Round 3.** With a window of 0.25 ns around the mean of the root's own
leaves, the flops went to leaves 520 to 750 um away. The long clock wires gave
a 0.336 ns edge at the typical corner (limit 0.15 ns), and two shift paths
missed hold by up to 0.043 ns at the fast corner.

**Round 4.** With a window of 0.45 ns around the clock's mean as the port
budgets count it (2.114 ns for ``core_clk``), every flop took a near leaf but
``drops_copy[1]``, whose nearest acceptable leaf lay 342 um away and was
driven by an ``sg13g2_buf_1``. Slack passed and the clock check failed::

    fail slew/func/typ_1p20V_25C: 406.36 ps (at most 150), u_config.drops_copy[1]$_DFF_PN0_/CLK; 2 of 3480 pins over

Moving such a flop beside its leaf's registers instead (two more rounds, not
signed off) legalized it up to 212 um from its place, since the spine around
the configuration core has no free sites.

**Round 5.** A flop more than 100 um from its leaf got a leaf buffer of its
own (``sg13g2_buf_4``) beside it, driven from the input of the leaf's driver.
Sign-off passed, but the project's clock check failed: the 342 um wire now
hung on the branch above, whose pins saw 0.36 ns at the slow corner::

    slew/func/slow/core_clk: 21475 pins (..., buffer 6092 to 0.359, ...), worst 0.359 ns at eco_clock_leaf_1/A (buffer), 4 over, at most 0.230: FAIL

**Round 6.** The leaf buffer, now an ``sg13g2_buf_8``, is placed beside the
leaf's driver, so that the long wire hangs on it and the branch above gains
only a short stub::

    eco: u_config.drops_copy\[0\]$_DFF_PN0_ gets leaf buffer eco_clock_leaf (sg13g2_buf_8) beside clkbuf_leaf_15__01110_, 231.8 um from its leaf
    eco: u_config.drops_copy\[1\]$_DFF_PN0_ gets leaf buffer eco_clock_leaf_1 (sg13g2_buf_8) beside clkbuf_leaf_17__01110_, 342.4 um from its leaf
    eco: chains of 578 to 585 flops (1.2%)
    eco: 0 start cells moved or resized

``make eco-equiv eco-equiv-planted`` proved the routed netlist of round 5
equal to the patched RTL and saw the planted gate fail; round 6 changed only
the two buffers' places and size, and sign-off's equivalence passed on it. The
whole sign-off run with ``--record`` (``make eco-signoff
ECO_SIGNOFF_ARGS=--record``, 16:22 to 16:52) passed, and its figures are the
``ldc_top_eco`` rows of ``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        90 of 90 items passed
    PASS  clocks       26 of 26 items passed
    PASS  mutants      2 of 2 items passed, 1764 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ldc_top_eco: 30 passed; not applicable: lock, rebuilt, faults, record

``lock`` was not applicable because the worktree has no locked limits beside
it; the configuration includes the same ``signoff/ldc_top.limits.toml``.

.. list-table:: Release 1.0's top sign-off against release 1.1's ECO (round 6)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0
     - release 1.1
   * - cells added, removed, moved (bound)
     - none
     - 44 (46), 2 (12), 0 (0)
   * - nets rerouted (bound)
     - none
     - 201 (318)
   * - setup, func slow
     - +0.818 ns
     - +0.818 ns
   * - hold, worst (fast)
     - +0.068 ns
     - +0.051 ns
   * - clock skew
     - 0.273 ns
     - 0.273 ns
   * - cell area
     - 405,103 um2
     - 405,939 um2
   * - power at workload
     - 41.48 mW
     - 41.56 mW
   * - static IR drop
     - 0.573%
     - 0.574%
   * - coverage, lines and branches
     - 99.544% and 99.302%
     - 99.548% and 99.306%
   * - mutants, all and control
     - 93.3% and 90.0%
     - 93.3% and 90.0%

The worst hold path of round 5 ran from the core reset synchronizer's last
stage to the ring-valid synchronizer of the configuration core at the fast
corner (+0.029 ns), since the new flops joined that reset net; in round 6 it
is +0.051 ns.

Every own check then ran on round 6's layout, target by target
(``make TOOL_THREADS=8`` or ``6``, 16:22 to 17:05), beside the sign-off run
where they did not read it, and passed::

    SCAN SHIFT ldc_top: 22 chains, 1234 edges, 14574 scan_out bits and 11943622 cell values checked, 0 errors (0 at scan_out, 0 unknown) PASS
    SCAN CAPTURE ldc_top: 20 patterns, 251920 cells checked, 15904 captured, 34480 behind closed gates, 2256 unknown captures, 251920 scan_out bits checked, 0 errors (0 at scan_out) PASS
    flat-timing: 16 checks, 0 findings: PASS
    clock-check: 58 measurements, 0 failed: PASS
    layout-check: ldc_lane: 39 passed, 0 failed; ldc_top: 54 passed, 0 failed: PASS
    tm2-spacing: 0 pairs under 5 um, closest pair 5.000 um at (1430.88, 16.52) in ldc_top; 0 shapes within 2.5 um of the die edge, nearest 2.640 um: PASS
    tap-check: 12 taps from the grid step, 12 in [power] sources, 0 unmatched: PASS
    antenna-strict: 0 violations, 0 at most 220, 0 failing, worst ratio 0.00: PASS
    power_idle: design (4 lanes and top) standard cells idle 1.829 mW, full load 41.517 mW, 4.4% (at most 15%) PASS
    gated_flops: design (4 lanes and top) 12435 of 12596 flops behind a clock gate, 98.72% (at least 95%) PASS
    hold_buffers: every level under 10% PASS
    shift_ir: VDD ... 1.756% (at most 2%) PASS; VSS ... 1.558% PASS
    func_ir: VDD ... 0.936% (at most 2%) PASS; VSS ... 0.803% PASS
    BIST BENCH PASS: exactly macro 7 (u_lane2 odd store) failed, and bist_fail is high
    BIST BENCH PASS: exactly macro 17 (bank 5) failed, and bist_fail is high
    HANDOFF CHECK: abstracts, scan descriptions, mode constraints and timing views read back PASS
    GDS READBACK: top cells, outlines, pins and layers of the GDS agree with the abstracts and the kit's decks PASS

Flat register paths keep +0.444 ns setup, and hold in shift and capture
falls from +0.094 to +0.085 ns at the fast corner on the new flops' scan
paths. The clock check's worst register clock pin is 0.113 ns at slow, where
it was 0.083 ns, at the flops behind the two new leaf buffers. The top's
abstract in ``build/handoff_1.1`` is byte-identical to release 1.0's.

The ECO's mutant draw passed its bars (28 of 30, 18 of 20, with the records
run as an extra bench), but it held no mutant in the new logic: no row of its
``mutants.csv`` names ``stall_seen``, ``drop_seen``, ``drops_copy`` or the
clear. The draw is sent to the edited logic in Mutants of the new logic,
below.

These rounds ran in a build whose release 1.0 part was copied from the
clean run of commit fa6ab9c. Release 1.1's clean-checkout run is in the
release run record (Release 1.1).

Mutants of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~

A first attempt kept every module but the two that the change edits
(``[[mutants.keep]]``). Sign-off refused a keep of the top itself, and 25 of
the other 33 keeps with "the design has 0 instances of this module". Those 25
are the modules that only a kept module instantiates: ``axis_slice`` and
``reset_sync`` below the lanes and ``clock_reset``, the SRAM wrappers,
the lane's own modules below ``ldc_lane``, and ``bank``, ``high_water``,
``scheduler`` and ``write_crossbar`` below ``packet_store``. Once a module is
kept, its children are not in the design that the draw reads. Our earlier
account of this as a refusal of the lanes' modules was a misreading.

The ECO's configuration now keeps exactly the modules that the top,
``config_core`` and ``register_ring`` instantiate: ``ldc_lane``,
``packet_store``, ``bist_sequencer``, ``clock_reset``, ``config_mailbox``,
``ring_node``, ``clock_gate`` and ``sync_2ff``, all unchanged since release
1.0, whose sign-off drew over every module. The draw then holds only the
logic that the change edits and the top's own logic. Sign-off's own draw of
that logic still holds no mutant of the new records, so ``make
eco-mutants-review`` runs the ECO configuration's mutants check again on the
draws of seeds 1 and 2 (``--only mutants --seed N``), and ``make signoff``
runs it after the ECO's sign-off. The seeds were the first two tried, and
both are kept whatever their result.

The first runs of these draws were in this worktree's build (round 6's
layout), with ``--only mutants`` on four and three threads, before the
configuration was committed. Release 1.1's clean-checkout run of commit
ea4f863 (release run record, Release 1.1) gave every count and verdict
below again, sign-off's own draw inside ``SIGNOFF PASS ldc_top_eco``:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - draw
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - mutants in the new logic
   * - sign-off's own
     - 27 of 30
     - 19 of 20
     - none
   * - seed 1
     - 28 of 30
     - 18 of 20
     - 2, both caught by the records run
   * - seed 2
     - 27 of 30
     - 17 of 20
     - 2, both caught by the records run

The four mutants of the new logic, each caught by ``+test=records``:

* seed 1, 7: ``~records_clear`` stuck at 1 in ``stall_seen & ~records_clear``
  (the clear lost on the stall record);
* seed 1, 23: bit 0 of the XOR of the four ``stat_drops`` copies stuck at 1
  (lane 0's drop always seen);
* seed 2, 7: ``drops_copy[2]`` inverted (lane 2's copy);
* seed 2, 23: ``item_data[1]`` inverted in ``records_clear`` (the clear on
  the wrong value).

The first attempt's run (33 keeps, 25 of them refused) drew the same
mutants as the committed configuration's sign-off, with the same verdicts,
since the refused keeps lie inside kept modules; its check failed only on
the refused keeps.
The survivors in these draws are all in release 1.0's logic of the two
modules (``chan_en`` and ``dirty`` bits behind the configuration read-back,
the ring's ``send_open`` reset, ``stall`` unreset, the ring's reload
conditions). They are not in the ECO's change, and the release 1.0 draw over
every module passed with its own survivors.

Planted faults on the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

``make planted-eco`` runs the own checks that read the ECO's files once more
on copies of them with release 1.0's planted faults. Each of nine must fail
with its own verdict line (a run that stops without one is a miss), and
``power-checks-bad`` and ``gds-readback-planted`` pass only when every copy
that they plant fails. It ran in this worktree's build on round 6's layout,
at commit ea4f863, on six threads, 19:38 to 20:03, and passed::

    scan-shift: SCAN SHIFT ldc_top: 22 chains, 1234 edges, 14574 scan_out bits and 11943622 cell values checked, 163583 errors (326 at scan_out, 1034 unknown) FAIL
    scan-capture: SCAN CAPTURE ldc_top: 20 patterns, 251920 cells checked, 15904 captured, 34480 behind closed gates, 2256 unknown captures, 251920 scan_out bits checked, 12 errors (6 at scan_out) FAIL
    flat-timing: flat-timing: 2 checks, 1 findings: FAIL
    clock-check: clock-check: 15 measurements, 1 failed: FAIL
    layout-check: layout-check: ldc_lane: 33 passed, 6 failed; ldc_top: 46 passed, 8 failed: FAIL
    tm2-spacing: tm2-spacing: 1 pairs under 5 um, closest pair 3.000 um at (42.64, -37.48) in ldc_top; 2 shapes within 2.5 um of the die edge, nearest 0.000 um: FAIL
    tap-check: tap-check: 12 taps from the grid step, 12 in [power] sources, 2 unmatched: FAIL
    antenna-strict: antenna-strict: 14 violations, 7 at most 220, 7 failing, worst ratio 800.32: FAIL
    handoff-check: HANDOFF CHECK: 4 findings FAIL
    power-checks-bad: power-checks-bad: every check failed on its planted copy PASS
    gds-readback-planted: GDS read-back on planted copies: 2 of 2 caught PASS
    planted faults on the ECO: 11 checks caught theirs: PASS

The scan benches count 1,234 edges on the ECO's chains, where release 1.0's
have 1,222, so they read the ECO's netlist and description. The tap check
reads release 1.0's grid-step taps, as on the ECO it always does, and the
BIST bench is its own planted run (a stuck bit in macro 7 or 17).

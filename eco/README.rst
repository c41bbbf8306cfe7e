Functional ECO of the top
=========================

Release 1.1 changes a few registers of ``ldc_top`` after release 1.0's top has
been routed and signed off. We bring such a change into release 1.0's routed
database as an all-layer ECO, so that every lane, macro, pin and the outline
stay where they are and only the changed logic is placed and routed anew. The
118 MHz reference is not touched: ``make lane top`` builds it from release
1.0's RTL.

This folder holds the patches of the change, one or more files ``*.patch``.
Nothing else here is read by the flow. ``rtl.patch``, ``spec.patch`` and
``tb.patch`` are release 1.1's stall and drop records, and ``bucket.patch``
holds the token bucket with the coming edge's gain, so that a one-word
bucket keeps its remainder. The block that is delivered, the 125 MHz grade,
synthesizes the patched copy that they make.

The ECO's stages below are outside ``make signoff`` and CI. They ran for
release 1.1 at commit ea4f863. With ``bucket.patch`` the cone crosses the
spine, and the ECO missed setup at the scheduler's clock gate by 2.17 ns, so
the grade, laid out afresh, carries the mend instead
(``runs/bucket_capture.rst``).

Patches
-------

``make`` copies the tracked files of ``rtl/``, ``tb/``, ``model/``, ``doc/``,
``tests/cases/``, ``designs/`` and ``design.json`` to ``build/eco/src`` and
applies every ``eco/*.patch`` there in name order with ``patch -p1 --fuzz=0``.
The ECO's synthesis, equivalence check and sign-off read that copy, never the
sources themselves. A patch must therefore:

* be made against release 1.0's files from the repository root with the usual
  ``a/`` and ``b/`` prefixes (``git diff`` gives exactly that) and apply without
  fuzz;
* touch only the trees above; a patch that reaches ``constraints/``, ``flow/``,
  ``tools/`` or ``signoff/`` stops the flow, since synthesis and layout read
  those from the repository;
* add any new RTL file to ``design.json`` as well, because synthesis takes its
  file list from the patched copy's ``design.json``.

``ECO_PATCHES`` names other patches for a trial run, for example one kept under
``build/``.

What the flow takes
-------------------

Synthesis names each register instance after its RTL register, followed by a
dollar sign and the kind of flop (``u_config.cfg_valid$_DFF_PP0_``). The flow
pairs registers of release 1.0 and of the patch by the part before the dollar
sign, so a change is taken when:

* every register that stays keeps its RTL name and hierarchy, since a renamed
  register counts as one removed and one added;
* new and removed registers are plain flops (``sg13g2_dfrbp*``), each clocked
  through a clock gate, clock mux or clock port that release 1.0 has already;
* no clock gate, clock mux, lane, macro or port is added or removed, and no
  register of release 1.0 changes its clock.

A change that breaks one of these rules stops ``make eco-cones`` with the name
of the register or pin. A clock gate that synthesis might infer for new
registers counts as a new clock gate and is refused too.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - what it does
   * - ``make eco-synth``
     - applies the patches and synthesizes the copy with the top's own script
       into ``build/ldc_top_eco/synth``
   * - ``make eco-cones``
     - compares the patched netlist with release 1.0's, register by register
       and pin by pin, and writes the gates to copy (``cones.tcl``), a summary
       with the cone sizes by master (``cones.txt``) and the sign-off bounds
       (``bounds.json``)
   * - ``make eco-edit``
     - ``6_1_eco_place.odb``: the cones in a copy of release 1.0's
       ``6_final.odb`` without fill, old cones swept, new flops stitched and
       clocked, new cells legalized with every start cell locked;
       ``6_2_eco_grt.odb``: the changed nets routed globally
   * - ``make eco-route``
     - ``6_final.odb``: detailed routing, antenna rounds, fill, extraction
   * - ``make eco``
     - the above, the traced scan views and the merged GDS
   * - ``make eco-timing``
     - release 1.0's and the ECO's routed top, each on its own extraction, in
       func, shift and capture mode at the slow and fast corner
   * - ``make eco-equiv``
     - proves the ECO's routed netlist equal to the patched RTL, with the
       lanes as boxes and ``scan_en`` held low; ``make eco-equiv-planted``
       must see the proof fail on a copy with one wrong gate
   * - ``make eco-scan``
     - the top's scan shift and capture benches on the ECO's netlist and
       traced chains
   * - ``make eco-signoff``
     - ``signoff run signoff/ldc_top_eco.toml --out build/checks/ldc_top_eco``;
       ``ECO_SIGNOFF_ARGS`` adds options such as ``--only``
   * - ``make eco-mutants-review``
     - the mutants check of ``signoff/ldc_top_eco.toml`` again on the draws of
       seeds 1 and 2 (``--only mutants --seed N``), each into
       ``build/checks/ldc_top_eco_seedN``, since sign-off's own draw of the
       edited logic holds no mutant of the new records
   * - ``make own-checks-eco``
     - the project's own checks on the ECO's top with release 1.0's lane, each
       in ``build/ldc_top_eco/checks``; flat timing and the power checks read
       the ECO's sign-off run, which needs at least the groups slack, power
       and ir
   * - ``make handoff-eco``
     - the hand-off of release 1.1 in ``build/handoff_1.1``: the top's views
       written from the ECO's database by the top's view scripts, the lane's
       of release 1.0
   * - ``make handoff-check-eco``
     - the read-back of ``make handoff-check``, GDS included, on that folder
   * - ``make planted-eco``
     - the own checks that read the ECO's files, once more on copies of them
       with release 1.0's planted faults, each of which must fail

Every stage has content stamps like the base rules, so a new patch redoes the
ECO from the copy on, and nothing of release 1.0.

Cone comparison
---------------

The whole top is synthesized again, and gate names and structure change
throughout, so cones are compared by function. Every net of both netlists is
simulated on random words over the boundary signals (ports and the outputs of
registers, clock gates, muxes, lanes and macros), each drawn from its name, with
parts of the word biased towards 1 and towards 0 so that wide gates still
toggle. Each net also carries its support, the boundary signals that its cone
reaches.

* A register pin or output port whose word differs from release 1.0's has a
  changed cone.
* One whose word agrees goes to a SAT solver with both cones, and is taken as
  unchanged only where the solver proves the two equal. Words alone missed
  node registers whose function changed only while a moved flag bit was set.
* Behind each changed pin, a net whose word and support release 1.0 has, and
  which the solver proves equal to it, is taken from there by the name of its
  gate or boundary. Only the gates behind the other nets are copied, without
  synthesis buffers. Nets with too few ones or zeros in their word are always
  copied.

The equivalence check of the routed ECO then proves the whole layout against
the patched RTL.

Layout
------

* Inputs of copied gates are reached through the layout's own buffer trees,
  the nearest copy of each source net with fewer than eight readers.
* The new flops are legalized first, since gaps as wide as a scan flop are few
  near dense logic, and their gates then follow them and are legalized again.
* A new flop takes its scan twin (``flow/scan.tcl``), goes into the top chain
  whose flop lies nearest to its legal place, after that flop, and never ends a
  chain on a ring register or a synchronizer's first stage. The chains stay
  within 5% of each other, or the stage stops.
* A new flop's clock pin joins the nearest leaf of the tree below its gate or
  mux that has room under the fanout limit.
* The new nets are buffered by the placement's repair, with every start cell and
  every net that the edit left alone kept from it.
* Cells that read nothing any more, with the diodes on their nets, are removed
  back to the registers. Start cells are set ``LOCKED`` around every
  ``detailed_placement`` and then get their own status back, and the edit
  stage stops if any of them moved.
* Every net whose pins changed loses its wires inside an incremental global
  route, and the detailed router reroutes them with its own antenna diodes.

The removed cells and the bounds of the change go into
``build/ldc_top_eco/signoff_eco.toml``, which ``signoff/ldc_top_eco.toml``
includes. Each bound is set from the cones before the layout runs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - figure
     - at most
   * - ``cells_added``
     - 1.25 times the copied gates, new registers and ties, plus 8
   * - ``cells_removed``
     - twice the freed gates of release 1.0 and the removed registers, plus 8
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - twice the sum of the copied gates' pins, seven for each new register, one
       for each changed pin and 16, since the router also repairs the wires of
       neighbouring nets

Mutants
-------

``signoff/ldc_top_eco.toml`` keeps as written every module that the top,
``packet_store``, ``config_core``, ``register_ring`` or ``scheduler``
instantiates, except those four (the lane, the banks, the crossbar, the
high-water logic, the stream slices, BIST, clocking, the mailboxes, the ring
nodes, the clock gate and the synchronizer), so that sign-off's mutants fall
in the logic that the patches edit and in the packet store's own. A keep cannot name the top, and sign-off refuses a keep of a
module whose every instance lies inside a kept one. A change to another
module needs that module taken off the list.

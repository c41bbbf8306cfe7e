First testbench runs on the whole RTL
=====================================

The testbench was written from the specification while the RTL was being
written, and first run on the complete RTL at commit 1efd591 in the
simulator (Verilator, the kit's SRAM and cell models).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - first result
     - after the fix
   * - workload
     - pass, 4,000 samples per 1,000 cycles
     - pass
   * - throttle
     - fail: HW_STATUS never showed the stall
     - pass (6540721)
   * - bist, early event
     - fail: context assertion in ``u_lane1.u_back``
     - pass (623f5f3)
   * - the other eight
     - pass
     - pass

**Throttle.** The case held the output with ``HW_MARK`` = 20, and the
largest bank occupancy seen was 10 slots (a probe on bank 0). A lane stops
at its first channel without a credit, so under a held output no bank gets
near 20 full slots. The design was right and the case could not reach its
own check. We lowered the case's mark to 6; the stall then showed in 420 of
458 status reads, and every packet still matched.

**BIST in mid-traffic.** A BIST start while the lanes were still coding let
them go on reading March data from the context macro, and the back's
assertion on context word 2 fired. The lane's front and back now sit behind a
second gate that closes while the macros are held, and the crossbar refuses
lane words during the hold, so no slot flag changes on a word that never
reached an SRAM. The data-path reset after BIST restarts them.

**Coverage.** With the eleven runs, sign-off's coverage check gave 99.6% of
lines (1,476 of 1,482) and 99.4% of branches (684 of 688). Not reached: the
BIST compare finding a fault, the test-mode arm of the reset bypass, and one
branch of the option selection.

**Mutants.** Sign-off first runs the testbench on the RTL as synthesis
reads it, and every run failed there (the workload run stalled with 569
packets outstanding), while the same RTL passed in Verilator with the same
cell models. Swapping one synthesized module at a time into an otherwise
RTL build put the fault in ``config_core``: its channel-enable copy was
written with a variable-offset part-select, which the synthesized netlist
turns into a part-select with a negative start, and the simulator gets that
read wrong (16-bit example: ``data[$signed(-8) +: 32]`` gives
``00000012`` where the language keeps the in-range bits). Every enable but
the first loaded as zero, so the lanes dropped their channels. Constant
part-selects in a loop (37a0cb5) give the same function, and the mutant
check then ran (commit 37a0cb5 with the top's clock gates half added in the
working tree):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - draw
     - caught
     - bar
   * - all modules
     - 26 of 30
     - 26
   * - control logic
     - 17 of 20
     - 14

The survivors are the frame's enable copy overwritten on every write
(lane 3), the front's busy stuck at 1 (power only), the context
write-back's busy stuck at 0 (lane 2), the reset bypass under
``test_mode``, an invalid term accumulated by the option selection
(lane 0), a configuration send flag of ``config_core``, and the
end-of-segment flag of lane 1's option selection. Each gets a better test.

Also seen: from a random start state two assertions fire in the first
cycles (``sram_2p_ctrl`` on ``$past`` values from before reset, and the
scheduler's in-flight count at the first edge). Both look back across the
reset and are not design faults, but they stop such runs.

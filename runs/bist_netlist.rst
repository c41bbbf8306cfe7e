Memory BIST on the final netlist
================================

The March C- BIST of the plan (Memory BIST) tests all 20 macros at once on
``core_clk``: the twelve lane macros through the lanes' ``bist_`` ports and
the eight banks at the top. Sign-off's gate-level simulation already runs the
testbench's bist run on the final netlists. We wanted a run that shows each
macro's own result on the routed top, and one that shows a broken macro is
caught where it is.

Bench
-----

``tests/bist_netlist/bist_bench.sv`` drives the routed top netlist
(``build/ldc_top/ldc_top.v``) with the lanes' routed netlist and the kit's
SRAM models and cell models, in four states and without specify delays.
After both resets it raises ``bist_en`` and waits for ``bist_done``. It then
reads ``BIST_STATUS``, ``BIST_RESULT_LO`` and ``BIST_RESULT_HI`` over the ring
and prints one line a macro with its result bit and whether the fail flop of
the macro's wrapper was high at any edge of the run. The data-path reset at
the end of BIST clears those flops, so the bench keeps every bit it has seen
high.

For a fault, ``+stuck_macro=N`` forces bit 3 of macro N's ``B_DOUT`` at the
model's port to 1 for the whole run. The first March pass writes through
port A and reads through port B, so its ``r0`` elements read a 1 there. The
bench passes only when the result bits, the fail flops seen high and
``bist_fail`` all name exactly the broken macro, or no macro at all when none
is broken.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - runs
   * - ``make bist-netlist``
     - no fault, then macro 7 (lane 2 odd store) and macro 17 (bank 5)
       broken, each of which must pass
   * - ``make bist-netlist-bad``
     - macro 7 broken with no failure expected, so the bench must fail

Results
-------

Runs of ``make bist-netlist`` and ``make bist-netlist-bad`` at commit
36c888c on the netlists of commit abc55bd (RTL b3904eb). Without a fault:

::

    BIST duration 10272 core cycles (87.0 us at 8.47 ns), bist_done at 90425.7 ns, bist_fail 0
    BIST_STATUS 0001 (done 1, fail 0, running 0), BIST_RESULT_HI 0000, BIST_RESULT_LO 0000
    BIST macro  0 (u_lane0 even store): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro  1 (u_lane0 odd store): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro  2 (u_lane0 context): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro  3 (u_lane1 even store): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro  4 (u_lane1 odd store): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro  5 (u_lane1 context): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro  6 (u_lane2 even store): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro  7 (u_lane2 odd store): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro  8 (u_lane2 context): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro  9 (u_lane3 even store): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro 10 (u_lane3 odd store): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro 11 (u_lane3 context): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro 12 (bank 0): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro 13 (bank 1): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro 14 (bank 2): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro 15 (bank 3): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro 16 (bank 4): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro 17 (bank 5): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro 18 (bank 6): result bit 0, wrapper fail flop seen high 0, pass
    BIST macro 19 (bank 7): result bit 0, wrapper fail flop seen high 0, pass
    BIST BENCH PASS: all 20 macros pass, bist_fail low

With a stuck data-out bit (the other 19 lines of each run read ``pass``):

::

    bist_bench: B_DOUT[3] of macro 7 (u_lane2 odd store) held at 1
    BIST duration 10272 core cycles (87.0 us at 8.47 ns), bist_done at 90425.7 ns, bist_fail 1
    BIST_STATUS 0003 (done 1, fail 1, running 0), BIST_RESULT_HI 0000, BIST_RESULT_LO 0080
    BIST macro  7 (u_lane2 odd store): result bit 1, wrapper fail flop seen high 1, FAIL
    BIST BENCH PASS: exactly macro 7 (u_lane2 odd store) failed, and bist_fail is high

    bist_bench: B_DOUT[3] of macro 17 (bank 5) held at 1
    BIST duration 10272 core cycles (87.0 us at 8.47 ns), bist_done at 90425.7 ns, bist_fail 1
    BIST_STATUS 0003 (done 1, fail 1, running 0), BIST_RESULT_HI 0002, BIST_RESULT_LO 0000
    BIST macro 17 (bank 5): result bit 1, wrapper fail flop seen high 1, FAIL
    BIST BENCH PASS: exactly macro 17 (bank 5) failed, and bist_fail is high

The bench's own comparison, with macro 7 broken and no failure expected:

::

    ERROR: result bits 00000000000010000000, bist_fail 1, expected 00000000000000000000
    BIST BENCH FAIL
    bist-netlist-bad: the bench failed on a macro it did not expect to fail PASS

The bench stops any run after 200,000 core cycles. A copy with that limit cut
to 2,000 stopped before the March ended, as it must::

    ERROR at 16944.2 ns: watchdog: the run passed 2000 core cycles
    BIST BENCH FAIL

Duration
--------

A run takes 10,272 core cycles, counted from the first rising edge that sees
``bist_en`` high to the edge that raises ``bist_done``, which is 87.0 us at
8.47 ns. Each March pass makes ten operations at each of the 512 addresses,
one a cycle, so the two passes take 10,240 cycles. The other 32 cover the
``bist_en`` synchronizer, the check that the output is idle, the hold and
enable steps and the data-path reset. The output was idle at the start, so
this figure holds no wait for a packet in flight, which a start during
traffic adds.

Not checked
-----------

* The SRAM models are the kit's behavioural ones, so the run shows the
  sequencer, the wrappers' comparators and the result path on the routed
  netlist, not the macros' own timing. The cells switch without delay.
* Only a stuck 1 on port B's data out was planted, on two macros. Faults
  that only the second pass or an address order can find (port A reads,
  coupling, address decoder) were not planted.
* The start by ``CTRL[0]`` and a start during traffic are left to the
  testbench's bist run.

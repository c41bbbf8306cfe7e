Mutant runs and survivors
=========================

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and runs the testbench on each (``signoff run ... --only mutants``). A
mutant of the lane module changes all four lanes at once; the top's draw
mutates single instances. We answered each round of survivors with better
tests, never with a design change.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - run
     - commit
     - level
     - all (bar 26)
     - control (bar 14)
   * - first run after the part-select fix
     - 37a0cb5
     - ldc_top
     - 26
     - 17
   * - lane's first whole sign-off
     - 71803de
     - ldc_lane
     - 24
     - 11
   * - after zero_runs, resync and test mode
     - 08e4168
     - ldc_top
     - 26
     - 16
   * - after zero_runs, resync and test mode
     - 08e4168
     - ldc_lane
     - 24
     - 10
   * - after the local-0 and lone-sample tests
     - 44f06b3
     - ldc_lane
     - 26
     - 11
   * - after the local-0 and lone-sample tests
     - 44f06b3
     - ldc_top
     - 25
     - 17
   * - with the rest bench, partial run
     - 2128e68 and the rest bench
     - ldc_lane
     - 28
     - 17
   * - with the rest bench, partial run
     - 2128e68 and the rest bench
     - ldc_top
     - 28
     - 18
   * - whole sign-off run, recorded
     - 361dc04
     - ldc_lane
     - 28
     - 17
   * - whole sign-off run, recorded
     - abc55bd
     - ldc_top
     - 28
     - 18
   * - release run, design's testbench alone
     - 4dc29aa
     - ldc_lane
     - 26
     - 11
   * - release run, design's testbench alone
     - 4dc29aa
     - ldc_top
     - 25
     - 17
   * - release run, gate monitor bound into the design's testbench (design check fails)
     - 4dc29aa and the monitor
     - ldc_lane
     - 27
     - 15
   * - release run, gate monitor bound into the design's testbench (design check fails)
     - 4dc29aa and the monitor
     - ldc_top
     - 27
     - 18
   * - release run, design's testbench alone, after the rate and pause checks
     - 1a280d9
     - ldc_lane
     - 26
     - 11
   * - release run, design's testbench alone, after the rate and pause checks
     - 1a280d9
     - ldc_top
     - 26
     - 17
   * - with the rest bench, partial run
     - 1a280d9
     - ldc_lane
     - 28
     - 17
   * - with the rest bench, partial run
     - 1a280d9
     - ldc_top
     - 28
     - 18
   * - release run, design's testbench alone, credit sweep at one offset per channel
     - 057edf9
     - ldc_lane
     - 26
     - 12
   * - release run, design's testbench alone, credit sweep over 32 offsets
     - 6a8280c
     - ldc_lane
     - 26
     - 13
   * - release run, design's testbench alone, credit sweep over 32 offsets
     - 6a8280c
     - ldc_top
     - 26
     - 17

The top's figure moved from 26 to 25 because the clock gates added to the
top (6ee77ed, f135f27) changed the draw: the new survivors are gate
enables.

The two partial rows come from ``signoff run -j 4 signoff/ldc_lane.toml --only
bench,coverage,mutants`` and the same for ``ldc_top.toml``, with the rest bench declared as
an ``[[extra_bench]]``; the working tree then also held the SRAM enable change of b3904eb.
The draw is that of the runs before, except that the top's control mutant 102 was set
aside and redrawn. Sign-off notes that the design's own bench alone catches 86.7% and
55.0% of the lane's draws and 83.3% and 85.0% of the top's, so every new catch is the
rest bench's. The whole runs that follow give the same counts.

Tests added for survivors:

* ``zero_runs``: every run kind (ROS, short runs, runs ended by a block,
  with and without a reference) on every lane, each in a packet that the
  testbench receives in full. It catches the end-of-segment flag of the
  option selection, which no lane had exercised in a checked packet.
* ``resync``: one channel switched on and another off in mid-frame on
  every lane, and a sample of the lane's own local channel 0 in mid-frame.
  They catch the per-frame enable copy and the frame start on a mismatch.
* ``idle``: a test-mode section (reset bypass with the clocks stopped, no
  BIST start on the scan clocks).
* ``worst_block``: the last sample of each input reaches an idle lane, which
  must still take it and complete its packet. It catches the front's busy
  terms stuck at 0.
* The rest bench ``rest_tb`` (tb/README.rst, Rest bench) watches the gating
  cells and the bank and context macros through bound monitors, since a
  mutant is simulated on a flattened netlist. At every rest no gated clock
  but those of the status mailbox and ring node 2 may pulse, which catches
  the busy and active terms stuck at 1 (lane_back, block_store, lane_bist,
  lane_front, block_coder ``length_valid``, the output slice and the
  scheduler). Two rests in mid-frame catch the reader's waits dropped from
  block_store ``read_waits_input``. A sweep makes the header of every
  channel meet the release of its own channel (lanes 0 and 1) or of a
  neighbour (lanes 2 and 3) on one edge, and a probe with the output held
  then shows a lost credit as a lane that stops early; this catches both
  slot_credits survivors. The traffic part changes an enable in mid-frame
  in a frame of each parity and checks the order of the coded blocks, which
  catches block_store's frame copy taken at every edge.

Survivors of the last two runs, with the reason from the RTL (none is proved):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no check sees it
   * - lane 2: lane_config ``cfg_valid`` inverted
     - the top holds ``cfg_addr`` and ``cfg_data`` between writes, so the
       mutant writes the same value at the lane's next clock edge, which
       comes before the next frame's first write takes its copy
   * - lane 30: block_coder ``fs_last_index[0]`` stuck at 0
     - a group of FS words is at most 36 bits for any option that can be
       chosen, so the index is always 0
   * - lane 96: context_fetch ``word_valid`` never reset
     - every functional reset has clock edges that clear it; only a
       clockless reset under test mode keeps it, and the next context read
       overwrites the word
   * - lane 103: option_select ``final_valid`` stuck at 0 in busy
     - ``buffer_busy`` already covers every cycle where it is high, so the
       lane's gate never closes early
   * - lane 109: sram_2p_ctrl read register load in port order 1
     - the compare uses the other port's register, and the data-path reset
       after BIST clears it
   * - top 29: context_writeback ``busy`` stuck at 0 (lane 2)
     - the other busy terms of the back end cover every cycle of the
       write-back, so the lane's gate never closes early; the lane's own
       draw proved the same mutant equivalent, and the top's proof does not
       finish
   * - top 31: reset_sync ``test_mode`` stuck at 0
     - the synchronizer also asserts asynchronously; the mutant only
       delays the release by two scan-clock edges, which reaches no pin
   * - top 96: option_select ``term_valid`` stuck at 1 for one
       ``split_length`` (lane 0)
     - a block's terms come on consecutive edges, the length is taken in the
       cycle after the last term, before an extra addition shows, and the next
       block's first term starts again from the base
   * - top 103: config_core ``send_open`` stuck at 0
     - it matters only if the ring becomes valid during the core's reload
       stream, which the handshake rules out

Release runs
------------

At a release only the design's own testbench counts for mutants and coverage, and sign-off
refuses ``--release`` together with ``--only``. We therefore ran ``signoff run -j 3
signoff/ldc_lane.toml --release`` and the same for ``ldc_top.toml`` on a tree without layouts
and read the design, bench, coverage and mutant lines. Every check that needs a netlist or a
layout fails there for a missing file, so these runs judge nothing else. The draw is the same
in every run of this section (seed unchanged). The runs at 4dc29aa gave::

    FAIL  mutants      1 of 2 items passed, 380 s
            fail control: 55 % (at least 70), 11 of 20 caught (5 others proved equivalent)
    FAIL  mutants      1 of 2 items passed, 644 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)

The first line is the lane, the second the top. The lane's overall draw (26 of 30) and the
top's control draw (17 of 20) passed.

Clock gates from the design's testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most survivors of the design's testbench change a clock-gate enable and nothing at any port.
The plan makes gating at rest part of the design (Clock gating, Clock gating at the top), so we
moved the rest bench's gate monitor into a file of the design's testbench, bound into
``sg13g2_slgcp_1``, and checked every gate at each rest of every run. That took the lane to 27
and 15 and the top to 27 and 18, but the design check of both levels failed::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/gate_watch.sv:94 bind sg13g2_slgcp_1

Sign-off holds the design's testbench to its ports, and a bind into a kit cell counts as
reaching inside. We took the monitor out again, so the gate checks stay in the rest bench,
which counts for the whole runs but not at a release.

Checks added to the design's testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both look only at the ports.

* ``zero_runs`` pauses every input at frame position 496 of frames 2 and 3 and clears and
  restores ``CHAN_EN[4]`` to ``CHAN_EN[7]`` while the reader waits for local channel 16. The
  frame keeps its own copy of the enables (Interface specification, Where requests meet), so
  the model's packets must come out unchanged. It catches the top's survivor 15 (lane 3's frame
  copy retaken at every edge), which ``resync`` had missed because its one mid-frame change
  falls in a frame of the other parity.
* Every run bounds the words on ``m_axis`` in every window by the bucket (Interface
  specification, Output rate), and ``throttle`` bounds the rate from below while the stall
  shows that packets wait. In ``throttle`` (``TB_RATE`` 64, ``TB_DEPTH`` 8) the windows came
  within 1.5 words of the upper bound and the output fell at most 0.75 words behind the rate,
  against 7 allowed. No mutant of either draw touches the bucket, so this check moved no
  figure.

The runs at 1a280d9 gave::

    FAIL  mutants      1 of 2 items passed, 402 s
            fail control: 55 % (at least 70), 11 of 20 caught (5 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 655 s

The top's line is ``all: 86.667 % (at least 85), 26 of 30 caught``, with survivor 15 caught by
``test=zero_runs``. Design, bench and coverage passed at both levels (lines 99.3% and 99.4%,
branches 99.1% and 99.2%).

Each new check was seen to fail on a planted fault, in copies of the RTL under
``build/planted/`` built with Verilator, one run each:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - planted fault
     - run
     - first error
   * - frame copy of slot 0 taken at every edge (block_store)
     - ``zero_runs``
     - channel 65 packet 1 of phase a: word 1 is 003907d2, expected 003903e9
   * - frame copy of slot 1 taken at every edge
     - ``zero_runs``
     - channel 64 packet 1 of phase a: word 8 is cf11ded7, expected cf11d6b6
   * - slot 0 fault, pauses left out of the testbench
     - ``zero_runs``
     - none, the run passes
   * - bucket gains twice ``TB_RATE`` (scheduler)
     - ``throttle``
     - 18 words left on m_axis in 18 cycles, which TB_RATE 64 and TB_DEPTH 8 limit to 17
   * - bucket holds twice ``TB_DEPTH``
     - ``throttle``
     - the same line
   * - bucket gains half ``TB_RATE``
     - ``throttle``
     - m_axis fell more than 7 words behind TB_RATE 64 while packets waited
   * - testbench with the pauses moved to frames 40 and 41, past the stream
     - ``zero_runs``
     - 0 of 2 pauses with an enable change were made
   * - testbench whose stall condition can never hold
     - ``throttle``
     - no span with packets waiting and m_axis_tready high, so the rate was not checked from below

A read that ignores the bucket altogether is stopped first by the scheduler's own assertion
(``issue |-> tokens >= 16'd256``), so it was not used as a planted fault.

Survivors of the release runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these has been proved equivalent.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why the design's testbench does not see it
   * - lane 4, 32, 90, 93, 103, 106, 112; top 25, 26, 98
     - each holds a clock-gate enable high or lets it fall only where another term covers it
       (back end, reader wait, BIST, block store, option selection, coder length, lane front,
       output slice, scheduler). No port changes, only the pulses of a gated clock, which the
       rest bench counts at every rest and the design's testbench may not watch
   * - lane 91, 107: slot_credits loses a credit when a header and a release meet on one edge
     - the channel goes on with one slot, so packets leave later but unchanged and in order.
       Only the rest bench's meeting sweep times a header onto a release, and its credit probe
       sees the lane stop one block early
   * - lane 2, 30, 96, 109; top 29, 31, 96, 103
     - as in the list above (no effect at any port that we found)

Open: the top now meets both bars with its own testbench alone. The lane does not: its
control draw stays at 11 of 20 (bar 14), because seven of its nine survivors change nothing
at a port but a gate enable or a credit count, and the design's testbench may watch neither.
A lane release therefore needs port-visible stimulus for the credit meeting at least (two
mutants) and a decision on how gating at rest is to be verified at a release. The rest bench
runs on RTL and in the mutant check only, never on a netlist.

Credit sweep in the design's testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two slot_credits survivors lose a credit when a release and a header meet on one edge.
A credit is part of the flow control that the pins show: a lane that has lost one stops
taking samples early while packets wait. We added the property to the interface
specification (Where requests meet), since the RTL meets it, and moved the rest bench's
meeting sweep into ``ldc_tb`` as a pin-only check at the end of ``reset_both`` (tb/README.rst,
Credit sweep). It uses no measured delay. Sample 15 of every channel is aimed at a release as
the first packets leave m_axis, with an offset that the sweep steps from -16 to +15 cycles,
and a probe with the output held then shows a lost credit as an input that stops in the
second probe frame.

The first form aimed each channel at its own offset (local channel *ch* at *ch* - 16), so
that only one channel per lane met its release. It caught mutant 107, whose channel happens
to be a neighbour of the one that met, but not 91, since a mutant of the draw changes one
channel's credit logic only. The second form runs one pass per offset with every channel
aimed at it, 32 passes from a core reset each, and catches both at offset -6. The release
run of the lane at 6a8280c gave::

    PASS  design       14 of 14 items passed, 2 s
    PASS  coverage     3 of 3 items passed, 97 s
    PASS  bench        15 of 15 items passed, 100 s
    FAIL  mutants      1 of 2 items passed, 419 s
            fail control: 65 % (at least 70), 13 of 20 caught (5 others proved equivalent)

The overall draw stayed at 26 of 30 (86.7%). Lines and branches stayed at 99.3% and 99.1%.
All twelve runs took 7.9 s of simulation (sign-off's ``rtl_simulation_s``), against 4.1 s
at 1a280d9. The top's run at 6a8280c gave ``PASS  mutants      2 of 2 items passed, 670 s``, with 26 of 30
and 17 of 20 caught and the same survivors as at 1a280d9 (25, 26, 29, 31, 96, 98, 103), and
design, bench and coverage passed (lines 99.4%, branches 99.2%). Every other check of both
runs fails there for a missing layout or netlist, and we did not read those lines.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - release run, design's testbench alone
     - lane, all (bar 26)
     - lane, control (bar 14)
     - top, all (bar 26)
     - top, control (bar 14)
   * - before, 1a280d9
     - 26
     - 11
     - 26
     - 17
   * - one offset per channel, 057edf9
     - 26
     - 12
     - not run
     - not run
   * - 32 offsets, 6a8280c
     - 26
     - 13
     - 26
     - 17

The tree at 8820734 differs from 6a8280c only by one check of the aim that was dropped
because no planted fault made it fail, and that no mutant run had failed on. All twelve runs
pass on it in Verilator by hand. We did not repeat the release runs there.

Every check of the sweep was seen to fail on a planted fault, among them a copy of
slot_credits with mutant 91's change for local channel 5 only and one with mutant 107's
change for local channel 27 only (tb/README.rst, Credit sweep).

We then went through each remaining control survivor of the lane and asked whether any pin
of the top shows it in any cycle, valid or not: the data, ready and last of both streams,
the ring's read-back of every register (``DROPS``, ``HW_STATUS``, ``BIST_*``), ``bist_done``,
``bist_fail`` and the packet timing on m_axis. From the RTL we found no pin for any of them
(none is proved):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no pin shows it
   * - lane 90: lane_bist ``active`` held at 1
     - the term feeds only the lane's root gate, which then never closes. Every lane register
       holds its value at each edge where the real gate is closed, so the extra edges change
       no register and no lane port. Only the gated clock shows it
   * - lane 93: block_store ``busy`` held at 1
     - the same: ``busy`` reaches only the root gate's enable, directly and through
       ``busy_last``
   * - lane 106: ``!channel_written`` dropped from ``read_waits_input``
     - ``read_waits_input`` feeds only ``busy``, so the gate stays open while the reader waits
       for an enabled channel's sample 15. The reader itself decides by ``channel_written``,
       which the mutant leaves alone
   * - lane 112: block_coder ``length_valid`` never cleared by a take
     - the length stage hands the last FS group to the prefix stage again, which the chunk
       stage never takes in that block, and the next block's start clears both stages. The
       coder's ``busy`` stays high, so only the gated clock shows it
   * - lane 103: ``final_valid`` dropped from option_select ``busy``
     - ``final_valid`` is a one-cycle copy of ``sums_valid``, and ``busy_last`` (the lane's busy
       at the edge before) keeps the root gate open at the edge that takes it, so no edge is
       lost
   * - lane 96: context_fetch ``word_valid`` not reset
     - it differs only after a reset without clock edges. The interface specification
       requires the clock to run during either reset (Resets), the root gate is open under
       reset, and the first edge clears the flop. Only a reset under ``test_mode`` with the
       scan clocks stopped keeps it, and no functional traffic runs in test mode
   * - lane 109: sram_2p_ctrl ``load_b`` also loads in BIST port order 1
     - the extra loads take port B's output while BIST reads port A, the compare uses A's
       register in that order, the front's clock is stopped while BIST holds the macros, and
       the data-path reset at the end of BIST clears the register before any functional read

Open: the lane's control draw is at 13 of 20 with its own testbench, one short of the bar.
The seven survivors are the four gate enables held high (90, 93, 106, 112), which show only
as pulses of a gated clock, and three (96, 103, 109) that change no pin and no gated clock in
any operation that the interface specification allows. Port-only checks of the interface
(the first attempt) reach none of them, because none changes a port in any sampled cycle. The
gate monitor bound into ``sg13g2_slgcp_1`` (the second attempt) reached the four gate enables
and with the sweep would make 17 of 20 (not run), but sign-off's design check refuses a bind into a kit
cell from the design's testbench. The credit sweep (the third) reaches the two credit
mutants only. The rest bench still catches the gate enables, but it does not count at a
release. A lane release therefore still needs a decision on how gating at rest is verified
at a release, or a proof of the three survivors that change nothing.

Sign-off's equivalence proofs of the seven, read from the proof logs of the clean-checkout
release run (``mutants/proofs/proofN.log``), start from all zeros rather than from the reset
state (``signoff help function``). They decided none of the seven equivalent::

    90, 93, 112: Output 0 of miter "proof_proof_miter" was asserted in frame 1.
    106:         Output 0 of miter "proof_proof_miter" was asserted in frame 4.
    96, 103, 109: No output failed in 7 frames. Reached limit on the number of timeframes (8).

We did not read the counterexamples. Every lane register that has a reset value other than
zero (for example the channel enables, reset to ones) starts the proof from a state that no
reset gives, so a first-frame difference does not by itself show a reachable one.

Port traces of the seven survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To measure rather than argue that the seven survivors reach no pin, ``make survivor-trace``
(tests/survivor_trace/README.rst) hashes every settled change of every port of the top and
of each lane instance, for the unmutated RTL and for a copy with each mutant written in by
hand, through the 12 runs of the design's testbench and the rest bench at seeds 1 to 4.
Run on commit 737815b, 144 simulations in 3 min 51 s on four threads:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - mutant
     - runs with a port difference
     - note
   * - 90, 93, 96, 103, 106, 109, 112
     - 0 of 16 each
     - the rest bench catches 90, 93 and 106 here through its clock-gate probes, with
       the ports equal up to the stop; sign-off's whole run also has it catch 112
   * - planted credit fault (rest bench's)
     - 2 of 16
     - lane 0 and 1 ``wr_valid`` falls at 55,234.48 ns in ``rest_1`` where the unmutated
       lane sends word 0 of the next packet

A hash of each mutated signal showed every survivor active in these runs (109 only in the
three runs that start BIST). So the design's testbench, which sign-off holds to the ports,
has nothing to check for them in any cycle of its own stimulus or the rest bench's. This is
a simulation, not a proof; an equivalence proof of the ports from the reset state was not
run.

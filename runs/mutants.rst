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

Open: both levels meet both bars in their whole runs. At a ``--release`` run only the
design's own bench counts, and it catches 83.3% of the top's overall draw, below the
85% bar. The rest bench runs on RTL and in the mutant check only, never on a netlist.

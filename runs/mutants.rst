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

The top's figure moved from 26 to 25 because the clock gates added to the
top (6ee77ed, f135f27) changed the draw: the new survivors are gate
enables.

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

Survivors that no port can show, with the reason from the RTL:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no port changes
   * - busy or active terms stuck at 1 (lane_back, block_store, lane_bist,
       lane_front, block_coder ``length_valid``, the top's output and
       scheduler gate enables)
     - the clock gate stays open longer; only power changes
   * - option_select ``final_valid`` stuck at 0 in busy
     - ``buffer_busy`` already covers every cycle where it is high
   * - block_coder ``fs_last_index[0]`` stuck at 0
     - a group of FS words is at most 36 bits for any option that can be
       chosen, so the index is always 0
   * - context_fetch ``word_valid`` never reset
     - every functional reset has clock edges that clear it; only a
       clockless reset under test mode keeps it, and the next context read
       overwrites the word
   * - sram_2p_ctrl read register load in port order 1
     - the compare uses the other port's register, and the data-path reset
       after BIST clears it
   * - lane_config ``cfg_valid`` inverted
     - the top holds ``cfg_addr`` and ``cfg_data`` between writes, so the
       mutant rewrites the same value one edge late
   * - slot_credits release and take of one channel in one cycle
     - the release of a channel cannot meet the take of its next header
       except after an exact 512-bit fit on the same edge; a trial case
       with five such meetings in 120 frames still passed, since one lost
       credit only slows the channel
   * - reset_sync ``test_mode`` stuck at 0
     - the synchronizer also asserts asynchronously; the mutant only
       delays the release by two scan-clock edges, which reaches no pin
   * - config_core ``send_open`` stuck at 0
     - it matters only if the ring becomes valid during the core's reload
       stream, which the handshake rules out

Open: the lane's control draw (11 of 20) and the top's overall draw (25 of
30) stay below their bars, and both are listed in ``signoff/pending``.

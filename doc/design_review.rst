Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second review of the plan added the cases S1 to S6. Each row gives the
failing case, its severity, the fix now in the plan (LDC design plan) or
the interface specification, and the test or run that covers it. Test
names are the testbench runs (``+test=NAME``) listed in the testbench's
README.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - At N = 2 a nine-bit rotation puts samples 0 and 1 of a channel in
       one macro in 8 of 9 frames, so a pair can't be read in one cycle;
       at N = 1 with per-macro rotation a write of the next frame meets a
       read of the current one at one address.
     - Macro chosen by the sample's low bit and eight in-macro bits rotated
       by 3 a frame at N = 2; nine bits rotated by 4 at N = 1; reads and
       writes ordered by the three rules of Read and write order.
     - Corner-turn check of the reference model (ten frames and more at
       both N, with gaps); block-store assertions in every run; workload
       (16 frames at full rate)
   * - R2
     - serious
     - A coder that merges N fields a cycle needs 17 cycles for the 33
       fields of a split-sample block, so the lane sustains only 94% of
       the input rate.
     - Fields assembled into chunks of up to 64 bits ahead of a one-chunk
       merge loop; budget of 16 cycles a block.
     - workload prints ``input_samples_per_1000_cycles`` (goal 3,960)
   * - R3
     - serious
     - A ready loop over three registers against a two-entry skid buffer
       loses two samples and shifts the channel order.
     - Every valid/ready hop across a register is a full register slice.
     - backpressure and throttle, every sample and packet checked against
       the model
   * - R4
     - serious
     - With both slots of a channel full, a choice by flags alone can send
       sequence 7 before 6, and the lane then overwrites 6.
     - Read-slot bit per channel, toggled on each release.
     - throttle (output held, slow token bucket), per-channel order and
       sequence count checked
   * - R5
     - serious
     - A lane whose root gate has closed misses a release, a configuration
       write or a BIST start, and deadlocks.
     - The root gate opens on any incoming valid in the same cycle.
     - idle (output held until every lane is idle, then released; a
       configuration write to idle lanes); bist (start from idle)
   * - R6
     - serious
     - A core reset alone in mid-traffic lets the lane store channel 77 as
       its local channel 0, and every later packet carries the wrong
       channel.
     - Out of frame after reset and after any mismatch; drops until local
       index 0; drops counted.
     - reset_core (restart at a random channel phase); resync (mismatch,
       skipped and doubled sample)
   * - R7
     - serious
     - The context macro keeps stale or random contents over reset, and
       the first block after reset resumes a stale packet.
     - 32 context-valid flops, cleared by reset and after BIST.
     - every reset run and bist compare packets with the model; gate-level
       runs from random starts
   * - R8
     - serious
     - BIST started in mid-traffic raises BIST_EN while the block stores
       are written, and March patterns leave as packets.
     - BIST entry stalls the inputs, lets the output packet finish, holds
       every memory enable low for a cycle around each BIST_EN change, and
       leaves through a data-path reset.
     - bist (start in mid-traffic, traffic checked after); BIST on the
       final netlist
   * - R9
     - serious
     - A reset of one domain alone leaves the core and the ring with
       different configurations, and a later read-modify-write enables a
       channel that was off.
     - Each side reloads from the other after its own reset.
     - reset_core and reset_ring with a non-default configuration and
       read-back
   * - R10
     - serious
     - In shift mode the flops' D checks are timed between the staggered
       groups, and a plain false path removes the required bound.
     - set_max_delay -ignore_clock_latency of one shift period and
       set_false_path -hold between the scan clocks, with the reason.
     - sign-off timing in shift mode, constrained and exceptions checks at
       both levels on the routed layouts (lane sign-off, top_eco); the ring
       inputs' shift budget is their 45% share of the scan period
   * - R11
     - serious
     - Offsets of 2.5 ns leave 0.9 ns between groups with 1 ns of
       insertion difference and 0.6 ns of skew.
     - Offsets of 4.0 ns; stagger measured edge to edge at every corner.
     - make clock-check on the flat final layouts: stagger at least
       2.69 ns, skew in a group at most 0.41 ns, at both corners
       (top_eco)
   * - R12
     - serious
     - Turned macros have their Metal4 supply bars parallel to Metal5, so
       Metal5 straps over them connect nothing.
     - Block-store and context macros unturned; upright banks joined by
       TopMetal1 straps.
     - sign-off macros and grid checks, passed at both levels on the
       routed layouts (lane_route, top_route)
   * - R13
     - serious
     - A lane outline sized from the synthesized area reaches 56% and more
       after scan, tree and repair.
     - Outline sized from the placed area.
     - the project's floorplan check on the placed lane, in CI, and on
       the final layouts (make layout-check): 52.3% after routing
   * - R14
     - minor
     - The bank's slow clock-to-output is 6.62 ns, so a mux before the
       read register does not fit.
     - A register at each bank's DOUT, the mux after it, banks clocked
       early.
     - sign-off setup at the slow corner at both levels; at the top the
       read mux after the bank registers closed in the routed ECO once the
       flow timed the slow corner at maximum RC (top_eco)
   * - R15
     - minor
     - SRAM data hold is up to 1.04 ns at slow; an early clock sized for
       0.85 ns leaves about 850 pins short.
     - Early clock sized for about 0.95 ns, checked at fast.
     - sign-off hold at both corners, passed at both levels; the banks
       lead by 0.14 to 0.44 ns only, so hold buffers make up the rest:
       make hold-buffers gives 0.17% of the lane's cell area and 1.10% of
       the top's (top_eco)
   * - R16
     - minor
     - Striping by c[4:2] sends all four lanes to one bank at a time.
     - Bank ``(c[4:2] + 2 c[1:0]) mod 8``.
     - workload throughput figure
   * - R17
     - minor
     - The worst emission with a pending run is 345 bits, not 330.
     - The specification uses 345.
     - worst_block (63 zero blocks from a reference, then an uncoded
       block); model self-test
   * - R18
     - minor
     - The top group has two functional clock roots, so five clock muxes
       are one short.
     - Six clock muxes.
     - make scan-shift on the routed top (commit abc55bd): all 22 chains
       flushed, among them the ring registers, which shift only through
       their own mux onto ``scan_clk_top``
   * - R19
     - minor
     - Blocks that never straddle packets leave 44% fill under
       incompressible input.
     - Kept for packet independence; duty recorded with the power
       figures.
     - workload full-load phase prints its accepted rate
   * - S1
     - serious
     - Reads that start on a cycle count code stale samples after an input
       gap: only 4 of 16 samples of channel 0 are written when the read
       starts.
     - Rule 1 of Read and write order: a channel is read only after its
       sample 15 of the frame is written, counted in accepted samples.
     - backpressure (1,000-cycle gap in mid-frame); block-store
       assertion; corner-turn check with gaps
   * - S2
     - serious
     - Overlapping core and ring resets hang (each waits for the other's
       copy) or load a configuration that nobody wrote.
     - A configuration-valid flag per domain, set only after a complete
       load; reload only from a valid side; defaults when neither is
       valid; an interrupted load restarts.
     - reset_both: both resets together, then a core reset at 15 points
       of the ring's reload and a ring reset at 15 points of the core's
       reload, each checked for the old configuration or the reset values
       on both sides; reset_core and reset_ring: each reset in every core
       cycle of a ring write and of a status transfer
   * - S3
     - serious
     - A mismatch after reads have started leaves channels of the frame
       without sample 15.
     - Short frame: channels whose sample 15 was written are coded, the
       others skipped with their context unchanged; rule 2 holds the next
       frame's writes.
     - resync (mismatch late in a frame) against the model
   * - S4
     - serious
     - An enable in mid-frame codes a block of eight stale and eight new
       samples.
     - Enables and REF_INTERVAL copied at each frame's first write and
       used for that frame.
     - resync (an enable switched on and another off while every input
       pauses in mid-frame, against the model); the rest bench's traffic
       part (``CHAN_EN[7]`` written in a mid-frame pause, 63 blocks a lane)
   * - S5
     - serious
     - BIST started during a packet cuts it short and may withdraw valid
       before its transfer.
     - The scheduler finishes the packet being sent and starts no other;
       BIST waits for ``m_axis_tvalid`` low.
     - bist (start in mid-traffic; the bench's stream checker sees every
       packet whole and valid never withdrawn)
   * - S6
     - serious
     - Aligned capture on five external clock pins has no margin for tester
       skew between them.
     - Each capture pattern pulses one group's scan clock; capture
       constraints bound the paths between groups with that reason.
     - capture-mode constraints (exceptions check); the scan chain
       descriptions state the rule (``capture groups_per_pattern 1``), and
       make scan-shift reads them

Release 1.1 review
------------------

The specification of the release 1.1 change (the stall and drop records in
``HW_STATUS[10:9]``, cleared by ``CTRL[1]``) was reviewed before its RTL was
written, by a reviewer who had only the requirements, the plan and the change,
and who worked the cases of a clear meeting a stall or a drop, a stall of one
cycle, each reset alone and both at their minimum length, a clear with a BIST
start and a clear that the ring does not take. The rows below are its
findings. The change's specification and testbench are patches of the ECO
(``eco/``), so their rows name the patched text and runs.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - The 14-cycle rule for ``DROPS`` counted from the dropped sample's
       transfer on ``s_axis``. With the output held and the lane's input
       stalled, a sample can be transferred into the input slice and wait
       there for many cycles, so a read 14 ring cycles after the transfer
       returns the old count.
     - Corrected in release 1.0's interface specification (Register map): the
       change counts from the edge at which the slice passes the sample on
       where it waits.
     - not covered: no testbench run checks the rule for a dropped sample
       that waits in the input slice
   * - E2
     - serious
     - The release 1.0 text said that after a ring reset the core's status
       values are there 14 ring cycles after ``ring_rst_n`` rises. A reset in
       the second half of a status handshake makes the core's next word a
       reload item, so until the reload ends node 2 keeps 0 or a snapshot from
       before the reset, and an acknowledged read of ``BIST_STATUS`` can show
       the old value.
     - Corrected in release 1.0's interface specification (Register map): a
       read captured 8 ring edges or more after the capture of the first read
       that the ring acknowledges returns the core's values, derived in the
       plan (Register ring and configuration crossing).
     - reset_ring (status transfer sweep), which accepts 0 or the count from
       before the sample on the first acknowledged read
   * - E3
     - serious
     - The change's 14-cycle rule for drop seen counted from the dropped
       sample's transfer, which fails where the sample waits in the input
       slice (as E1).
     - The patched Register map counts drop seen as ``DROPS`` (E1).
     - not covered, as E1
   * - E4
     - minor
     - The 16-cycle rule after a clear said "unless an event at or after the
       clear's edge" without saying which event or what the read then shows.
       A drop whose sample was transferred four edges before the clear sets
       the record at the clear's edge and stays set.
     - The patched Stall and drop records names the drop by the edge its
       sample is passed on and says such a read follows the 14-cycle rule.
     - records, part 2: a clear meeting a drop at offsets -8 to +4 core
       edges
   * - E5
     - minor
     - A read counted 8 ring cycles from the first acknowledged read's
       arrival at node 2 can still return the old snapshot.
     - Counted from the capture of that read at ``ring_in`` (E2).
     - records, part 7: ring reset alone, reads on every ring edge
   * - E6
     - minor
     - Where a core edge falls within the ring's launch delay after ring
       edge *t + 1*, a write reaches the core at the fourth core edge, not the
       third, so an event one edge before the stated clear edge is cleared.
     - The patched text gives the third or the fourth edge, and a testbench
       treats an event at either as meeting the clear. The same holds for the
       fifth edge of a ``CTRL[0]`` start in release 1.0's Ring protocol,
       which is not changed.
     - records, parts 2 and 4 (either outcome only at the stated offsets);
       the RTL's assertions for the edge itself
   * - E7
     - minor
     - The row of a clear with a BIST start said that a stall high at the
       clear's edge keeps stall seen set, against the record's rule.
     - Sentence removed; the rule and the row of a clear meeting an event
       cover the case.
     - records, part 4
   * - E8
     - minor
     - The row of a clear that the ring does not take listed only a busy
       crossing, a reload and a reset, not a write that loses to node 1.
     - The row refers to every case of the Ring protocol in which a write is
       not taken.
     - records, part 5: a clear behind a taken write and one that meets a
       ``CHAN_EN[0]`` write
   * - E9
     - minor
     - The row of both resets said 0 in every read, also for a read that
       leaves between the two falling edges with the old snapshot.
     - Only reads acknowledged after both resets have risen read 0.
     - records, part 7: both resets together
   * - E10
     - note
     - "Whatever the run sets is kept" read as if BIST set a record.
     - "Whatever is set during the run is kept"; the plan's margins are
       given as spare margin, recomputed at 2.9, 4.1 and 3.7 ring cycles.
     - none needed

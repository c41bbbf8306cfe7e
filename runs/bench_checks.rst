Testbench checks from the interface figures
===========================================

Until this run the testbench allowed more than the interface specification
promised in several places, and it only ever saw BIST report zero. We gave
the specification exact figures where it said "about" or left a figure out,
and held the bench to them. The RTL is unchanged (frozen at commit b3904eb).

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - before
     - after
   * - initial resets
     - both 400 ns
     - ring 160 ns, core 19 cycles (160.9 ns), the minimum
   * - status registers after a change
     - read 30 ring cycles after the last sample
     - read as they reach node 2 exactly 14 ring cycles after it
   * - next phase after a configuration
     - 25 ring cycles after the read-back
     - 3 ring edges after the capture of the last write, before its
       response
   * - ``s_axis_tready`` and ``m_axis`` under a core reset
     - checked from the third cycle
     - checked in every cycle
   * - BIST results
     - always zero
     - stuck bits in all 20 macros (late run) or a pattern of them (early
       run), each reported
   * - BIST length
     - not checked
     - 10,271 core edges from the first that samples ``bist_en`` high,
       and ``bist_done`` falling 3 edges after it (5 after the ring edge
       that takes a ``CTRL`` write)
   * - ``bist_en`` times
     - held high for many cycles
     - 2 cycles low, then 2 high, must start a run
   * - resets during transfers
     - one reset point per run
     - each reset in every core cycle of a ring write (32) and of a status
       transfer (48)
   * - reset during the other side's reload
     - not tested
     - 15 points in each direction

The sign-off takes twelve runs at most, and the list already had twelve, so
the new parts run inside ``bist``, ``reset_core``, ``reset_ring`` and
``reset_both``. The stuck bits are forced by small probes bound into the
three SRAM models, since the sign-off bench must not name signals inside
the design. The BIST length came from the sequencer's steps (interface
specification, Memory BIST) and was then seen in every run that starts
BIST by ``bist_en`` from an idle design.

Two faults of the bench turned up on the way. The configuration phase was
first timed from the capture of the write before the last one, because the
response thread and the main sequence both woke at the same ring edge, and
``resync`` failed; the capture is now taken in the main sequence. The
read-back called the ring command from inside itself, which Verilator
compiled in a plain build but not in the sign-off's split build. Both are
fixed in the bench.

Planted faults
--------------

Each new check was seen to fail once, on a copy of the RTL with one fault or
on a copy of the bench with one wrong figure, run by hand in the team's
simulator. The table in the testbench's README lists them with the first
error of each. Some of the lines:

.. code-block:: text

   bist:              ERROR at 90892.4 ns: bist_fail is 0 with bist_done 1
   bist +event=early: ERROR at 91633.7 ns: BIST_RESULT_LO reads 6c96, expected 6c93
   bist:              ERROR at 281112.0 ns: BIST by CTRL: bist_done fell 6 core edges after the start edge, expected 5
   reset_core:        ERROR at 48336.7 ns: core reset 0 core cycles after the capture of a write to 03: the ring read 0008, the core's copy 0040
   reset_both:        ERROR at 75938.4 ns: s_axis_tready is 0000 400 ring cycles after a core reset in the ring's reload

The bench of commit 4dc29aa passed each of the RTL faults in the same runs.
No RTL fault was found that the ring reset during the core's reload
catches; that check was seen to fail only on a bench copy that counts the
reset values as a fault.

Results
-------

Every run of the sign-off list passes in Verilator (the sign-off's own build
flags) and in the team's simulator in four states, and in the team's
simulator with every register of ``ldc_top`` started from random two-state
values, seeds 1 to 3 (36 runs, commit faa3c53). The whole list takes about
11 s in Verilator, against 5.5 s before; ``FIGURE cycles`` grows
from 26,904 to 47,071 in ``bist`` and from 6,129 to 68,745 in
``reset_both``. The workload still prints 4,000 samples per 1,000 cycles and
a full load of 1,366.

Sign-off's bench and coverage checks of both levels ran on commit faa3c53
and again on the final bench of commit ff3b2db (``signoff run
signoff/ldc_top.toml -j 2 --only bench,coverage`` and the same for
``ldc_lane.toml``), with the same results and coverage figures:

.. code-block:: text

   ldc_top:  PASS  bench        16 of 16 items passed, 249 s
             PASS  coverage     3 of 3 items passed, 253 s
   ldc_lane: PASS  bench        15 of 15 items passed, 240 s
             PASS  coverage     3 of 3 items passed, 240 s

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - level
     - lines
     - branches
     - RTL simulation
   * - ``ldc_top``, before (abc55bd)
     - 99.4%
     - 99.2%
     -
   * - ``ldc_top``, after
     - 99.54%
     - 99.30%
     - 8.6 s
   * - ``ldc_lane``, before (361dc04)
     - 99.3%
     - 99.1%
     -
   * - ``ldc_lane``, after
     - 99.49%
     - 99.34%
     - 11.4 s

The top's mutant check (``--only mutants``) on commit 1a48bec, with the
same draw as before, caught 28 of 30 and 18 of 20, as recorded at abc55bd.
The design's own bench alone still catches 83.3% and 85.0%: the new checks
found none of the remaining survivors (a lane's write-back ``busy``, the
test-mode reset bypass, an option-select term and the core's ``send_open``
in ``send_item``). The lane's mutant check on commit 30b01f9 caught 28 of
30 and 17 of 20, also as recorded at 361dc04, with the design's bench alone
at 86.7% and 55.0%.

Configuration writes that meet a frame start
--------------------------------------------

One stimulus outside the sign-off list fails. With every configured phase of
``resync`` started 2 ring edges after the capture of its last write, instead
of 3, lane 3 codes blocks of channel 111 that the model does not expect:

.. code-block:: text

   ERROR at 46563.3 ns: channel 111 packet 0 of phase b: word 1 is 0039f5d0, expected 0039f1a6
   ERROR at 52170.5 ns: channel 111 packet 1 of phase b: word 1 is 0039fe59, expected 0039fe2e
   ERROR at 56236.1 ns: extra packet on channel 111 (header 006fc002) after 2 expected packets

An earlier record of this run put the cause in phase b, at the write of lane
register 7, and called it a miss of the design. We traced it again, in
Verilator with the bench copy at commit faa3c53 (RTL and case files as now)
and at the present commit, dumping lane 3 from 0 to 60 us in a failing run
(``CONFIG_SETTLE`` 2, and 0 at the present commit) and a passing one (3).
The cause is in phase a:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - lane 3, phase a
     - ``CONFIG_SETTLE`` 2
     - ``CONFIG_SETTLE`` 3
   * - first write of the frame (position 0), copy of the enables taken
     - 4,883.0 ns
     - 4,925.3 ns
   * - ``cfg_`` write of ``CHAN_EN[6]`` (channel 111 off) reaches the enables
     - 4,899.9 ns
     - 4,899.9 ns
   * - channel 111 in the frame's copy
     - enabled
     - disabled

In the failing run the frame starts two core edges before the write reaches
the lane, so it keeps the old enables and codes channel 111. The bits stay in
the channel's packer context and come out in its first packet of phase b,
after ``config_b`` has enabled the channel again. From 30 us on, the block
store's writes, block starts and skips are the same in both runs; the first
difference is that channel 111's context is valid (read from the macro) in
the failing run and not yet valid in the passing one.

The interface specification codes a frame with a write only when its first
sample is transferred after ring edge *t* + 3 (Ring protocol). The case
file's model applies a phase's writes before its first sample, so it is right
only from that edge on. The stimulus with 2 ring edges is therefore outside
what the model can predict, and the design behaves as specified: this is not
a miss of the design, and it is no longer listed in ``signoff/pending``. The
specification now also says that an earlier frame is coded with the old or
the new value. The bench does not check such frames.

Not checked
-----------

* The high-water timing and the lane's ``rst_n`` length are specified but
  not seen at the pins; the bench never drives a lane's reset apart from the
  top.
* Only ``s_axis_tready`` was planted for the check in every reset cycle;
  the ``m_axis`` half of it was not seen to fail.
* The crossing's free time is checked at 7 ring edges, the figure the
  specification gives, and not below.

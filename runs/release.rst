Release run
===========

The whole sign-off ran from a clean checkout ten times, at commits
039320b, b2f55f5, cece98c, fa6ab9c, ea4f863, 3b094b7, e9847cd, 02084fd,
649fed3 and 04bcae9. The fourth is release 1.0, the fifth release 1.1 (with
the ECO), the sixth release 1.2 (with the 125 MHz grade), the seventh release
1.3, where ``make signoff`` builds and signs off only the block that is
delivered, the grade with the token bucket's mend, and the tenth release 1.4,
whose top was taken through the ECO and final stages again
(``clock_slew``). The eighth and ninth are release 1.3's block with later
documents and checks. The README's table of targets comes from the tenth.
Between the first four, only documents, checks, the hand-off views and the
scan descriptions changed, and every run rebuilt the layouts of the first
byte for byte with the same sign-off figures.

Release 1.4: run of commit 04bcae9
----------------------------------

Release 1.3's RTL and lane layout, and its top's routed database, with the
top's ECO and final stages run again with the kit's via resistance and the
clock-net split (commit a6970c1, ``clock_slew``), the clock check on
sign-off's extraction as a fourteenth own check and a fifteenth planted check
(commit 4c1d3e9), and the hand-off named release 1.4. In a fresh clone,
placed where sign-off finds the locked limits, with an empty build folder and
an empty ``HOME``, on eight threads::

    make signoff SIGNOFF_ARGS=--record
    make planted-125

The times within ``make signoff`` are read from the modification times of
each step's last files.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - step
     - from
     - to
     - exit
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 16:43
     - 19:01 (138 min)
     - 0
   * - of it, layouts of all four levels, model, reset X check, bucket runs, cycle bounds
     - 16:43
     - 16:56
     -
   * - of it, ``make grade-signoff``, lane and top
     - 16:56
     - 17:39
     -
   * - of it, ``make own-checks-125`` (14 checks)
     - 17:39
     - 18:20
     -
   * - of it, ``make signoff-118``
     - 18:20
     - 19:01
     -
   * - ``make planted-125``
     - 19:01
     - 19:23 (22 min)
     - 0

The layouts' DEF files equal those of the development build of commit
a6970c1 byte for byte. Against a build of commit 3caa627 (release 1.3's
layouts), the grade lane's and both base levels' final DEF files and the grade
top's routed DEF before the ECO are byte-identical, and the grade top's final
DEF is not. The verdict lines::

    SIGNOFF PASS ldc_lane_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldc_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record
    clock-check: 58 measurements, 0 failed: PASS
    clock-check: 89 measurements, 0 failed: PASS
    own checks on the 125 MHz grade: 14 passed: PASS
    SIGNOFF PASS ldc_lane_118: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldc_top_118: 30 passed; not applicable: frozen, rebuilt, faults, record
    clock-check-signoff: clock-check: 9 measurements, 1 failed: FAIL
    planted faults on the 125 MHz grade: 15 checks caught theirs: PASS

The second ``clock-check`` line is ``clock-check-signoff-125``, on sign-off's
extractions at slow, typical and fast. ``--record`` changed the top's rows of
``runs/signoff.csv`` only.

The top's ``--release`` run was made in the development checkout's build of
commit a6970c1, whose DEF files are byte-identical to this run's (the GDS
files differ only in their time stamps), with ``signoff run -j 6 --release
signoff/ldc_top_125.toml --out build/signoff/ldc_top_125.release``: ``SIGNOFF
PASS ldc_top_125: 31 passed`` in 1,559 s, mutants 26 of 30 and control 17 of
20, as at release 1.3. The lane's ``--release`` run was not repeated: its
RTL, testbench and layout are release 1.3's, whose run missed the control
bar (13 of 20, bar 14).

A fresh clone of commit 04bcae9 ran ``.ci/run`` with ``HOME`` unset and
``TOOL_THREADS=4``, beside this run, in 1,982 s and passed, and one of commit
e9aa449, which records this run, in 1,129 s on eight threads, and passed.

Sign-off of commit 649fed3
--------------------------

After release 1.3 only documents and checks changed: two sentences of the interface
specification (``cycle_bounds``), the cycle-bounds bench and the timed scan shift, both
now part of ``make signoff`` (``timed_shift``). In a fresh clone, placed where sign-off
finds the locked limits, with an empty build folder and an empty ``HOME``, on eight
threads, we ran::

    make signoff SIGNOFF_ARGS=--record
    make planted-125

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - step
     - from
     - to
     - exit
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 04:42:54
     - 06:36:50 (114 min)
     - 0
   * - of it, layouts of all four levels, model, reset X check, bucket runs, cycle bounds
     - 04:42:54
     - 04:51:04 (8 min)
     -
   * - of it, ``make grade-signoff``, lane and top
     - 04:51:04
     - 05:25:27 (34 min)
     -
   * - of it, ``make own-checks-125`` (13 checks)
     - 05:25:27
     - 05:58:53 (33 min)
     -
   * - of it, ``make signoff-118``
     - 05:58:53
     - 06:36:50 (38 min)
     -
   * - ``make planted-125``
     - 06:36:50
     - 07:01:25 (25 min)
     - 0

The layouts' DEF files are byte-identical to release 1.3's, ``--record`` left
``runs/signoff.csv`` unchanged, and every verdict line of the own checks equals release 1.3's
but for times and dates. The lines that differ from release 1.3's run or are new::

    cycle bounds: 3 runs within their bounds: PASS
    cycle bound faults: 4 runs failed as listed: PASS
    SCAN SHIFT TIMED 125 MHz slow: ldc_lane passed, ldc_top passed PASS
    SCAN SHIFT TIMED 125 MHz fast: ldc_lane passed, ldc_top passed PASS
    own checks on the 125 MHz grade: 13 passed: PASS
    SIGNOFF PASS ldc_lane_118: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldc_top_118: 30 passed; not applicable: frozen, rebuilt, faults, record
    scan-shift-timed: SCAN SHIFT TIMED 125 MHz fast: ldc_lane failed, ldc_top failed FAIL
    planted faults on the 125 MHz grade: 14 checks caught theirs: PASS

A clean checkout of commit 02084fd, the interface correction alone, had run ``make signoff
SIGNOFF_ARGS=--record`` before, in 114 min with exit 0, with the same layouts and figures and
twelve own checks. Neither run repeated the ``--release`` runs, so the mutant figures at a
release are release 1.3's.

A fresh clone of commit 869faff ran ``.ci/run`` with ``HOME`` unset in 1,065 s, and one of
252e760 in 1,471 s with ``TOOL_THREADS=4`` beside the sign-off run, and one of 013ad84 in
1,166 s, each passing with the cycle bounds and their faults.

Release 1.3: run of commit e9847cd
----------------------------------

In a fresh clone, placed where sign-off finds the locked limits, with an
empty build folder and an empty ``HOME``, on eight threads, we ran::

    make signoff SIGNOFF_ARGS=--record
    make planted-125

and, beside the own checks, ``signoff run -j 4 --release`` on each grade
level with ``--out build/release/LEVEL``. ``make signoff`` built both base
levels to their abstracts and both grade levels to GDS and views, ran the
model's checks, the reset X check with its faults and the bucket runs, then
``make grade-signoff`` and ``make own-checks-125``. A first clone, of
commit 5f89956, was placed where sign-off found no locked limits, so its lane
run reported the lock check as not applicable. It was stopped, and its build
was not used.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - step
     - from
     - to
     - exit
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 22:56:25
     - 00:14:28 (78 min)
     - 0
   * - of it, synthesis, layouts and views of both base and both grade levels
     - 22:56:25
     - 23:04:12 (8 min)
     -
   * - of it, ``make grade-signoff``, lane
     - 23:04
     - 23:14:51 (10 min)
     -
   * - of it, ``make grade-signoff``, top
     - 23:14:51
     - 23:38:04 (23 min)
     -
   * - of it, ``make own-checks-125``
     - 23:38:04
     - 00:14:28 (36 min)
     -
   * - ``signoff run --release``, lane (four threads)
     - 23:15:00
     - 23:34:49
     - 1 (mutants)
   * - ``signoff run --release``, top (four threads)
     - 23:38:12
     - 00:14:20
     - 0
   * - ``make planted-125``
     - 00:14:31
     - 00:37:26
     - 0

``--record`` rewrote ``runs/signoff.csv`` with the values already committed,
so every sign-off figure of both grade levels equals the development build's
(``bucket_capture.rst``). The grade top's picture, drawn again from this
run's GDS (``make picture-top-125``), is byte-identical to the committed
one. The verdict lines::

    selftest: 121 passed, 0 failed
    reset X check faults: 4 runs failed as listed: PASS
    patched small_bucket: BENCH PASS as expected (1.0 s)
    release_1.0 small_bucket: BENCH FAIL on the output rate as expected (0.5 s)
    bucket runs: 4 as expected: PASS
    SIGNOFF PASS ldc_lane_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldc_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record
    SCAN SHIFT ldc_lane: 4 chains, 1204 edges, 2541 scan_out bits and 2095825 cell values checked, 0 errors (0 at scan_out, 0 unknown) PASS
    SCAN SHIFT ldc_top: 22 chains, 1224 edges, 14354 scan_out bits and 11817680 cell values checked, 0 errors (0 at scan_out, 0 unknown) PASS
    SCAN CAPTURE ldc_lane: 16 patterns, 36464 cells checked, 8578 captured, 27886 behind closed gates, 1168 unknown captures, 36464 scan_out bits checked, 0 errors (0 at scan_out) PASS
    SCAN CAPTURE ldc_top: 20 patterns, 251920 cells checked, 18722 captured, 31662 behind closed gates, 2080 unknown captures, 251920 scan_out bits checked, 0 errors (0 at scan_out) PASS
    flat-timing: 16 checks, 0 findings: PASS
    clock-check: 58 measurements, 0 failed: PASS
    layout-check: ldc_lane: 39 passed, 0 failed; ldc_top: 54 passed, 0 failed: PASS
    tm2-spacing: 0 pairs under 5 um, closest pair 5.000 um at (1430.88, 16.52) in ldc_top; 0 shapes within 2.5 um of the die edge, nearest 2.640 um: PASS
    tap-check: 12 taps from the grid step, 12 in [power] sources, 0 unmatched: PASS
    antenna-strict: 0 violations, 0 at most 220, 0 failing, worst ratio 0.00: PASS
    power_idle: design (4 lanes and top) standard cells idle 2.238 mW, full load 44.488 mW, 5.0% (at most 15%) PASS
    gated_flops: design (4 lanes and top) 12435 of 12596 flops behind a clock gate, 98.72% (at least 95%) PASS
    hold_buffers: lane hold-buffer area 457.2 um2 of 293281.4 um2 cell area, 0.16% (under 10%) PASS
    hold_buffers: top hold-buffer area 4140.5 um2 of 416909.2 um2 cell area, 0.99% (under 10%) PASS
    shift_ir: VDD at shift power: lane (shift_lane0) 0.032%, top 1.386%; at 1.25 times 0.041% + 1.732% = 1.772% (at most 2%) PASS
    shift_ir: VSS at shift power: lane (shift_lane0) 0.024%, top 1.258%; at 1.25 times 0.029% + 1.572% = 1.601% (at most 2%) PASS
    func_ir: VDD: lane 0.203 mV at 8.440 mW gives 0.025%, top 7.060 mV at 44.600 mW gives 0.932%, sum 0.957% at 1.25 times full load (at most 2%) PASS
    func_ir: VSS: lane 0.183 mV at 8.440 mW gives 0.023%, top 6.550 mV at 44.600 mW gives 0.865%, sum 0.887% at 1.25 times full load (at most 2%) PASS
    BIST BENCH PASS: all 20 macros pass, bist_fail low
    BIST BENCH PASS: exactly macro 7 (u_lane2 odd store) failed, and bist_fail is high
    BIST BENCH PASS: exactly macro 17 (bank 5) failed, and bist_fail is high
    handoff: 40 files of 2 levels in build/handoff_1.3, release 1.3, grade 125 MHz, commit e9847cd
    HANDOFF CHECK: abstracts, scan descriptions, mode constraints and timing views read back PASS
    GDS READBACK: top cells, outlines, pins and layers of the GDS agree with the abstracts and the kit's decks PASS
    LEF MATCH: 2 of 2 abstracts match their reference in SIZE and pins PASS
    flat-timing: 16 checks, 0 findings: PASS
    own checks on the 125 MHz grade: 12 passed: PASS

The first ``flat-timing`` line is at 8.0 ns, the second ``flat-timing-118``,
both levels timed flat at 8.47 ns with the 118 MHz reference's constraints::

    func     slow    setup  1.009     0.000     0          1.412         0.531    0.131     990/31698    PASS
    func     fast    hold   0.101     0.000     0          -0.007        0.071    0.089     13006/31683  PASS

The port column is for information only (the top's own sign-off judges the
ports). The ``--release`` runs::

    FAIL  mutants      1 of 2 items passed, 1186 s
            fail control: 65 % (at least 70), 13 of 20 caught (5 others proved equivalent)
    SIGNOFF FAIL ldc_lane_125 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

    SIGNOFF PASS ldc_top_125: 31 passed; not applicable: frozen, rebuilt, faults

The lane's seven surviving control mutants are those of every release since
1.0 (``mutants.rst``), the item open in ``tb/pending``. The top's release run
catches 26 of 30 mutants and 17 of 20 control mutants.

``make planted-125`` ran after the sign-off, alone, and every own check
failed on its planted copy of the block's files::

    scan-shift: SCAN SHIFT ldc_top: 22 chains, 1224 edges, 14354 scan_out bits and 11817680 cell values checked, 161693 errors (326 at scan_out, 1024 unknown) FAIL
    scan-capture: SCAN CAPTURE ldc_top: 20 patterns, 251920 cells checked, 18722 captured, 31662 behind closed gates, 2080 unknown captures, 251920 scan_out bits checked, 8 errors (4 at scan_out) FAIL
    flat-timing: flat-timing: 2 checks, 1 findings: FAIL
    clock-check: clock-check: 15 measurements, 1 failed: FAIL
    layout-check: layout-check: ldc_lane: 33 passed, 6 failed; ldc_top: 46 passed, 8 failed: FAIL
    tm2-spacing: tm2-spacing: 1 pairs under 5 um, closest pair 3.000 um at (42.64, -37.48) in ldc_top; 2 shapes within 2.5 um of the die edge, nearest 0.000 um: FAIL
    tap-check: tap-check: 12 taps from the grid step, 12 in [power] sources, 2 unmatched: FAIL
    antenna-strict: antenna-strict: 14 violations, 7 at most 220, 7 failing, worst ratio 800.32: FAIL
    handoff-check: HANDOFF CHECK: 4 findings FAIL
    power-checks-bad: power-checks-bad: every check failed on its planted copy PASS
    bist-netlist-bad: bist-netlist-bad: the bench failed on a macro it did not expect to fail PASS
    gds-readback-planted: GDS read-back on planted copies: 2 of 2 caught PASS
    lef-match-planted: lef-match-planted: the comparison failed on the moved pin PASS
    planted faults on the 125 MHz grade: 13 checks caught theirs: PASS

Sign-off at 118 MHz
~~~~~~~~~~~~~~~~~~~

Commit 8f7bdb6 adds ``signoff/ldc_lane_118.toml`` and ``ldc_top_118.toml``,
which judge the block's layouts with the 118 MHz limits (8.47 ns) and
constraints and the patched copy's testbench at 8.47 ns, and ``make
signoff-118``, which ``make signoff`` now ends with. The release run's clone
was updated to that commit, and ``make signoff-118 SIGNOFF_ARGS=--record`` ran
there on eight threads from 00:56:57 to 01:33:51 and exited 0. Nothing was
rebuilt but the patched copy's sources, whose documents had changed::

    SIGNOFF PASS ldc_lane_118: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldc_top_118: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - target
     - at 8.0 ns (``ldc_*_125``)
     - at 8.47 ns (``ldc_*_118``)
   * - setup, hold, lane
     - >= 0
     - +0.131, +0.089 ns
     - +0.101, +0.089 ns
   * - setup, hold, top
     - >= 0
     - +0.531, +0.050 ns
     - +1.001, +0.050 ns
   * - power at workload, lane and top (typical)
     -
     - 8.44 and 44.57 mW
     - 7.99 and 42.18 mW
   * - static drop at workload, top (VDD)
     - 1.2%
     - 0.588%
     - 0.557%
   * - mutants, lane and top (all, control)
     - 26 of 30, 14 of 20
     - 28 and 17, 28 and 18
     - 28 and 17, 28 and 18

The lane's setup slack is lower at 8.47 ns because the 118 MHz constraints
give the inputs that open the root clock gate 5.5 ns of the period, which
leaves the lane 2.97 ns, against 3.0 ns at 8.0 ns. ``--record`` added the
rows of both configurations to ``runs/signoff.csv``.

A fresh clone of commit ea13db4 ran ``.ci/run`` with ``HOME`` unset in 818 s
and passed. It sits outside the folder where sign-off finds the locked
limits, so its quick runs report the lock check as not applicable.

Release 1.2: run of commit 3b094b7
----------------------------------

In a fresh clone with an empty build folder and an empty ``HOME``, on eight
threads, we ran in turn::

    make signoff SIGNOFF_ARGS=--record
    make handoff handoff-check
    make handoff-check-eco
    make handoff-125 handoff-check-125

``make signoff`` ran release 1.0's sign-off of both levels and its own checks,
then release 1.1's ECO with its sign-off, ``make eco-mutants-review`` and
``make own-checks-eco``, then both levels of the 125 MHz grade to GDS and
views, ``make grade-signoff`` (the grade lane, then the grade top) and
``make own-checks-125``. The times of its parts are the write times of each
part's last file in the build folder; the ECO's abstract and timing views are
written inside ``make own-checks-eco``, by its hand-off check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - step
     - from
     - to
     - exit
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 04:49:31
     - 09:26:46 (277 min)
     - 0
   * - of it, release 1.0's part, own checks included
     - 04:49:31
     - 06:07:44 (78 min)
     -
   * - of it, the ECO's patched copy, stages and GDS
     - 06:07:44
     - 06:08:43
     -
   * - of it, ``make eco-signoff``
     - 06:08:43
     - 06:42:53 (34 min)
     -
   * - of it, ``make eco-mutants-review`` (seeds 1 and 2)
     - 06:42:53
     - 07:06:32 (24 min)
     -
   * - of it, ``make own-checks-eco``
     - 07:06:32
     - 07:51:45 (45 min)
     -
   * - of it, the grade's synthesis, layouts and views
     - 07:51:45
     - 07:58:25 (7 min)
     -
   * - of it, ``make grade-signoff``, lane
     - 07:58:25
     - 08:13:02 (15 min)
     -
   * - of it, ``make grade-signoff``, top
     - 08:13:02
     - 08:44:21 (31 min)
     -
   * - of it, ``make own-checks-125``
     - 08:44:21
     - 09:26:46 (42 min)
     -
   * - ``make handoff handoff-check``
     - 09:26:46
     - 09:27:14
     - 0
   * - ``make handoff-check-eco``
     - 09:27:14
     - 09:27:42
     - 0
   * - ``make handoff-125 handoff-check-125``
     - 09:27:42
     - 09:28:09
     - 0

After the hand-offs, ``make planted-125`` ran alone in the same clone on six
threads (``TOOL_THREADS=6``), from 09:35:46 to 10:01:29, and exited 0 with
``planted faults on the 125 MHz grade: 13 checks caught theirs: PASS``: every
own check failed on its planted copy of the grade's files, as in the
development build (``grade_125.rst``, Own checks).

Beside it, in the development checkout's build of the same commit, whose
grade layouts are byte-identical to this run's, ``signoff run -j 6 --release`` ran
on each grade level with ``--out build/release/LEVEL``, the lane's from
04:50 to 05:04 and the top's from 05:04 to 05:29, and a clean clone of the
same commit ran ``.ci/run`` with ``HOME`` unset from 05:36 to 05:56 (1,195 s)
and passed. The machine therefore ran up to 14 threads in the run's first
70 minutes, and the run alone after them.

``--record`` rewrote ``runs/signoff.csv`` with the values already committed,
the grade's rows included, so the file did not change: every sign-off figure
of the five runs is the one already committed. The verdict lines::

    SIGNOFF PASS ldc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks: 11 passed: PASS
    registers added 8, removed 0; points changed 18; points proved unchanged by the solver 13400 of 13400
    bounds: cells_added 46, cells_removed 12, cells_moved 0, nets_rerouted 318
    SIGNOFF PASS ldc_top_eco: 31 passed; not applicable: rebuilt, faults, record
    PASS  mutants      10 of 10 items passed, 680 s        (seed 1)
    PASS  mutants      10 of 10 items passed, 727 s        (seed 2)
    own checks on the ECO: 11 passed: PASS
    SIGNOFF PASS ldc_lane_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldc_top_125: 30 passed; not applicable: frozen, rebuilt, faults, record
    SCAN SHIFT ldc_lane: 4 chains, 1204 edges, 2541 scan_out bits and 2095825 cell values checked, 0 errors (0 at scan_out, 0 unknown) PASS
    SCAN SHIFT ldc_top: 22 chains, 1224 edges, 14354 scan_out bits and 11817680 cell values checked, 0 errors (0 at scan_out, 0 unknown) PASS
    SCAN CAPTURE ldc_lane: 16 patterns, 36464 cells checked, 8578 captured, 27886 behind closed gates, 1168 unknown captures, 36464 scan_out bits checked, 0 errors (0 at scan_out) PASS
    SCAN CAPTURE ldc_top: 20 patterns, 251920 cells checked, 18334 captured, 32050 behind closed gates, 1920 unknown captures, 251920 scan_out bits checked, 0 errors (0 at scan_out) PASS
    flat-timing: 16 checks, 0 findings: PASS
    clock-check: 58 measurements, 0 failed: PASS
    layout-check: ldc_lane: 39 passed, 0 failed; ldc_top: 54 passed, 0 failed: PASS
    tm2-spacing: 0 pairs under 5 um, closest pair 5.000 um at (1430.88, 16.52) in ldc_top; 0 shapes within 2.5 um of the die edge, nearest 2.640 um: PASS
    tap-check: 12 taps from the grid step, 12 in [power] sources, 0 unmatched: PASS
    antenna-strict: 0 violations, 0 at most 220, 0 failing, worst ratio 0.00: PASS
    power_idle: design (4 lanes and top) standard cells idle 2.056 mW, full load 43.781 mW, 4.7% (at most 15%) PASS
    gated_flops: design (4 lanes and top) 12435 of 12596 flops behind a clock gate, 98.72% (at least 95%) PASS
    hold_buffers: lane hold-buffer area 457.2 um2 of 293281.4 um2 cell area, 0.16% (under 10%) PASS
    hold_buffers: top hold-buffer area 4824.5 um2 of 416571.7 um2 cell area, 1.16% (under 10%) PASS
    shift_ir: VDD at shift power: lane (shift_lane0) 0.032%, top 1.389%; at 1.25 times 0.041% + 1.737% = 1.777% (at most 2%) PASS
    shift_ir: VSS at shift power: lane (shift_lane0) 0.024%, top 1.258%; at 1.25 times 0.029% + 1.572% = 1.602% (at most 2%) PASS
    func_ir: VDD: lane 0.203 mV at 8.440 mW gives 0.025%, top 6.910 mV at 44.100 mW gives 0.911%, sum 0.936% at 1.25 times full load (at most 2%) PASS
    func_ir: VSS: lane 0.183 mV at 8.440 mW gives 0.023%, top 6.470 mV at 44.100 mW gives 0.853%, sum 0.876% at 1.25 times full load (at most 2%) PASS
    BIST BENCH PASS: all 20 macros pass, bist_fail low
    BIST BENCH PASS: exactly macro 7 (u_lane2 odd store) failed, and bist_fail is high
    BIST BENCH PASS: exactly macro 17 (bank 5) failed, and bist_fail is high
    handoff: 40 files of 2 levels in build/handoff_1.2, release 1.2, grade 125 MHz, commit 3b094b7
    HANDOFF CHECK: abstracts, scan descriptions, mode constraints and timing views read back PASS
    GDS READBACK: top cells, outlines, pins and layers of the GDS agree with the abstracts and the kit's decks PASS
    LEF MATCH: 2 of 2 abstracts match their reference in SIZE and pins PASS
    own checks on the 125 MHz grade: 11 passed: PASS

Every line from ``SCAN SHIFT`` on is ``make own-checks-125``'s. Each of the
three hand-off runs after it ended in the GDS read-back's PASS line, and ``make handoff-check-125`` in the ``LEF MATCH`` line above. The own
checks' lines on the grade are those of ``grade_125.rst`` (Own checks), with
the figures of round 2.

Every release 1.0 and release 1.1 file of the run (both levels' and the ECO's
databases, DEF, netlists, SPEF, abstracts, timing views of every mode and
corner, mode SDCs, scan descriptions and synthesized netlists: 101 files of
the lane, 117 of the top, 104 of the ECO) is byte-identical to the clean run
of ea4f863 (that run's build folder, compared file by file with ``cmp``); the GDS
files differ in their write dates only, and each hand-off folder's manifest in
the commit it names. The grade's 102 lane files and 122
top files are byte-identical to the development checkout's build, whose
sign-off runs gave round 2's figures of ``grade_125.rst``, except the two ``klayout.lyt``
files, whose relative LEF paths count the build folder's depth.

The grade's ``--release`` runs::

    FAIL  mutants      1 of 2 items passed, 855 s
            fail control: 65 % (at least 70), 13 of 20 caught (5 others proved equivalent)
    SIGNOFF FAIL ldc_lane_125 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

    SIGNOFF PASS ldc_top_125: 31 passed; not applicable: frozen, rebuilt, faults

The grade lane is release 1.0's RTL with release 1.0's testbench, and its
seven surviving control mutants are release 1.0's (90, 93, 96, 103, 106, 109,
112), so the lane's release item in ``signoff/pending`` carries over to the
grade as it stands. The grade top's release run passes, since its ``levels``
check reads the grade lane's whole run (``build/signoff/ldc_lane_125``), not
its release run.

Release 1.1: run of commit ea4f863
----------------------------------

In a fresh clone with an empty build folder and an empty ``HOME``, on eight
threads, we ran in turn::

    make signoff SIGNOFF_ARGS=--record
    make handoff handoff-check
    make handoff-check-eco

``make signoff`` ran release 1.0's sign-off of both levels and its own checks,
then the ECO (``make eco``), ``make eco-signoff``, ``make eco-mutants-review``
and ``make own-checks-eco``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - step
     - from
     - to
     - exit
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 19:37:04
     - 22:12:16 (155 min)
     - 0
   * - of it, release 1.0's part, own checks included
     - 19:37:04
     - 20:51:06 (74 min)
     -
   * - of it, the ECO's stages (patched copy to routed DEF)
     - 20:51:06
     - 20:51:42
     -
   * - of it, the ECO's GDS, views and sign-off
     - 20:51:42
     - 21:15:35
     -
   * - of it, ``make eco-mutants-review`` (seeds 1 and 2)
     - 21:15:35
     - 21:32:45
     -
   * - of it, ``make own-checks-eco``
     - 21:32:45
     - 22:12:16
     -
   * - ``make handoff handoff-check``
     - 22:12:16
     - 22:12:43
     - 0
   * - ``make handoff-check-eco``
     - 22:12:43
     - 22:13:12
     - 0

``--record`` rewrote ``runs/signoff.csv`` with the values already committed,
the ECO's rows included, so the file did not change. The verdict lines::

    SIGNOFF PASS ldc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks: 11 passed: PASS
    registers added 8, removed 0; points changed 18; points proved unchanged by the solver 13400 of 13400
    bounds: cells_added 46, cells_removed 12, cells_moved 0, nets_rerouted 318
    SIGNOFF PASS ldc_top_eco: 31 passed; not applicable: rebuilt, faults, record
    PASS  mutants      10 of 10 items passed, 520 s        (seed 1)
    PASS  mutants      10 of 10 items passed, 500 s        (seed 2)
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
    hold_buffers: top hold-buffer area 4129.6 um2 of 405939.3 um2 cell area, 1.02% (under 10%) PASS
    shift_ir: VDD at shift power: lane (shift_lane0) 0.030%, top 1.375%; at 1.25 times 0.037% + 1.719% = 1.756% (at most 2%) PASS
    func_ir: VDD: lane 0.192 mV at 7.990 mW gives 0.024%, top 6.890 mV at 41.600 mW gives 0.913%, sum 0.936% at 1.25 times full load (at most 2%) PASS
    BIST BENCH PASS: all 20 macros pass, bist_fail low
    BIST BENCH PASS: exactly macro 7 (u_lane2 odd store) failed, and bist_fail is high
    BIST BENCH PASS: exactly macro 17 (bank 5) failed, and bist_fail is high
    handoff: 40 files of 2 levels in build/handoff_1.1, release 1.1, commit ea4f863
    HANDOFF CHECK: abstracts, scan descriptions, mode constraints and timing views read back PASS
    GDS READBACK: top cells, outlines, pins and layers of the GDS agree with the abstracts and the kit's decks PASS
    own checks on the ECO: 11 passed: PASS

The two ``PASS mutants`` lines are those of ``--only mutants`` runs, each
ending in ``SIGNOFF PARTIAL``, as a run of some checks does; every line from
``SCAN SHIFT`` on is ``make own-checks-eco``'s. ``make handoff
handoff-check`` and ``make handoff-check-eco`` after it each ended in the GDS
read-back's PASS line.

Release 1.0's part rebuilt both levels' ``6_final`` databases, DEF, netlists,
SPEF and timing views byte for byte as the run of fa6ab9c did, with the same
verdicts and the same own-check lines. The ECO's synthesized netlist, routed
DEF, netlist and SPEF are byte-identical to round 6 of the ECO record
(``top_functional_eco.rst``, Release 1.1's change), which ran in a worktree
build, and so are its sign-off figures, which ``--record`` wrote unchanged.
Its cones: 8 registers added, 18 points changed, 13,400 proved unchanged,
20 gates copied, 20 nets taken from release 1.0, 2 ties, 2 gates freed; bounds
46, 12, 0 and 318.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (fa6ab9c)
     - release 1.1 (ea4f863)
   * - cells added, removed, moved, resized
     - none
     - 44, 2, 0, 0
   * - nets rerouted
     - none
     - 201
   * - top setup, func slow; shift; capture
     - +0.818, +6.820, +5.177 ns
     - +0.818, +6.820, +5.177 ns
   * - top hold, func fast; shift and capture fast
     - +0.068; +0.068 ns
     - +0.068; +0.051 ns
   * - clock skew and port skew (sign-off)
     - 0.273 and 0.162 ns
     - 0.273 and 0.162 ns
   * - static IR at workload power (sign-off)
     - 0.573%
     - 0.574%
   * - cell area
     - 405,103 um2
     - 405,939 um2
   * - the top's own scan chains
     - 6 of 578 to 579 flops
     - 6 of 578 to 585 flops
   * - mutants, all and control (with extra benches)
     - 28 and 18, drawn over every module
     - 27 and 19, drawn over the edited modules; seeds 1 and 2: 28 and 18, 27 and 17
   * - mutants of the new logic
     - none
     - none in sign-off's draw; 2 in seed 1's and 2 in seed 2's, all caught by ``+test=records``
   * - own checks
     - 11 passed
     - 11 passed on release 1.0, 11 on the ECO

The hold slack of the ECO's shift and capture modes falls from +0.068 to
+0.051 ns on the new flops' scan paths (ECO record, round 6).

Release 1.0: run of commit fa6ab9c
----------------------------------

In a fresh clone with an empty build folder and an empty ``HOME``, on eight
threads, we ran in turn::

    make signoff SIGNOFF_ARGS=--record
    make handoff handoff-check
    signoff run -j 8 signoff/ldc_lane.toml --release --out build/release/ldc_lane
    signoff run -j 8 signoff/ldc_top.toml --release --out build/release/ldc_top

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - step
     - from
     - to
     - exit
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 13:00:24
     - 14:08:32 (68 min)
     - 0
   * - ``make handoff handoff-check``
     - 14:08:32
     - 14:08:53
     - 0
   * - lane ``--release``
     - 14:08:53
     - 14:18:48
     - 1
   * - top ``--release``
     - 14:18:48
     - 14:34:07
     - 1

``--record`` rewrote ``runs/signoff.csv`` with the values already committed,
so the file did not change. The verdict lines::

    SIGNOFF PASS ldc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks: 11 passed: PASS
    HANDOFF CHECK: abstracts, scan descriptions, mode constraints and timing views read back PASS
    GDS READBACK: top cells, outlines, pins and layers of the GDS agree with the abstracts and the kit's decks PASS

    FAIL  mutants      1 of 2 items passed, 592 s
            fail control: 65 % (at least 70), 13 of 20 caught (5 others proved equivalent)
    SIGNOFF FAIL ldc_lane (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 914 s
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL ldc_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Release 1.0 is therefore made with one item open, the lane's control mutants
at a release (``signoff/pending``), and the design is not signed off at a
release. The top's release run fails only because its ``levels`` check reads
the lane's release run.

Both levels' ``6_final`` databases, DEF, netlists and SPEF, the synthesized
netlists, the abstracts and the functional timing views are byte-identical to
those of the run of cece98c, and the GDS files differ only in their write
dates. The lane's seven surviving control mutants are the same (90, 93, 96,
103, 106, 109, 112), and every mutant at both levels has the verdict of that
run. Three caught lane mutants (0, 13, 113) were caught by another testbench
run first, since the runs go in parallel. The figures against the run of
cece98c:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - cece98c
     - fa6ab9c (release 1.0)
   * - sign-off figures, both levels (115 and 123)
     - as recorded
     - the same, but ``rtl_simulation_s``
   * - ``rtl_simulation_s``, lane and top
     - 8.1 and 9.1 s
     - 12.2 and 11.9 s
   * - lane setup and hold (sign-off)
     - +0.119 and +0.086 ns
     - +0.119 and +0.086 ns
   * - top setup func, shift, capture; hold (sign-off)
     - +0.818, +6.820, +5.177; +0.068 ns
     - the same
   * - flat register paths, setup and hold
     - +0.444 and +0.092 ns
     - the same
   * - ``scan_en`` in capture mode, flat, setup and hold at slow
     - +3.794 and +0.896 ns
     - the same
   * - ``scan_en`` window on the staggered edges, worst at slow and fast
     - not timed
     - +1.528 ns (rise, hold against the capture pulse, slow); fast +2.059 ns
   * - clock-path slew, scan clocks, slow
     - 0.327 ns (``scan_clk_lane1_trunk_0/A``)
     - 0.327 ns, the same pin
   * - shift stagger at least, skew in a group at most
     - 2.985 and 0.283 ns
     - the same
   * - functional views against flat timing, worst
     - -5.8 to +3.0 ps
     - -5.8 to +3.0 ps, 65 lane input arcs compared where 64 were
   * - shift and capture views against flat timing, worst
     - not written
     - -9.7 to +3.0 ps (``scan_out[9]`` at slow)
   * - GDS read-back
     - not run
     - both levels PASS
   * - release mutants, lane control and top overall
     - 13 of 20, 26 of 30
     - 13 of 20, 26 of 30
   * - release coverage, lines and branches
     - lane 99.279% and 99.117%, top 99.414% and 99.162%
     - the same
   * - wall time of ``make signoff``
     - 50 min
     - 68 min

The lane's functional view comparison counts one more input arc, since the
hand-off check now compares the lane's ``bist_en``, which it had left out with
the top's (run record, Hand-off views of both levels). The README's clock-path
slew of the scan clocks read 0.240 ns in the last record, the worst of lane 3's
clock, where clock-check gives 0.327 ns for lane 1's in every run since
039320b. The cause is recorded in the clock tree record (Lane 1's scan clock
pin). We did not trace why the run took 68 minutes against 50.

Run of commit cece98c
---------------------

In a fresh clone with an empty build folder and an empty ``HOME``, on eight
threads::

    make signoff SIGNOFF_ARGS=--record

ran from 09:12 to 10:03 (50 minutes) and exited 0. ``--record`` rewrote
``runs/signoff.csv`` with the values already committed, so the file did not
change. Both ``--release`` runs followed in the same clone, each with
``--out build/release/LEVEL``, the lane's from 10:03 to 10:11 and the top's
from 10:11 to 10:26.

::

    SIGNOFF PASS ldc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks: 11 passed: PASS

    FAIL  mutants      1 of 2 items passed, 527 s
            fail control: 65 % (at least 70), 13 of 20 caught (5 others proved equivalent)
    SIGNOFF FAIL ldc_lane (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 851 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ldc_lane: .../release/ldc_lane/report.json says FAIL
    SIGNOFF FAIL ldc_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Every mutant has the verdict of the run of b2f55f5 at both levels, and the
release coverage is the same (lines and branches 99.279% and 99.117% in the
lane, 99.414% and 99.162% at the top). The own checks' lines are those of the
run of b2f55f5, word for word, except the two capture lines, which now come
from 16 and 20 patterns with random functional inputs::

    SCAN CAPTURE ldc_lane: 16 patterns, 36464 cells checked, 10684 captured, 25780 behind closed gates, 1088 unknown captures, 36464 scan_out bits checked, 0 errors (0 at scan_out) PASS
    SCAN CAPTURE ldc_top: 20 patterns, 251760 cells checked, 20300 captured, 30052 behind closed gates, 2224 unknown captures, 251760 scan_out bits checked, 0 errors (0 at scan_out) PASS

The sign-off figures of both whole runs equal those of b2f55f5 except
``rtl_simulation_s`` (8.1 and 9.1 s against 11.9 and 13.9 s). Every hand-off
view is byte-identical to that run's but the two GDS files, whose write dates
differ, and the manifest, which names the commit. The run took 50 minutes
against 71 on the same thread count; we did not trace the difference. The lane's release run again fails only on its control mutants and
the top's only on ``levels``, so release 1.0 is not made.

Run of commit b2f55f5
---------------------

The second run, in a fresh clone with an empty build folder and an empty ``HOME``, on eight
threads::

    make signoff SIGNOFF_ARGS=--record

ran from 06:45 to 07:56 (71 minutes) and exited 0. ``--record`` rewrote
``runs/signoff.csv`` with the values already committed, so the file did not
change. Both ``--release`` runs followed in the same clone, the lane's in 11
minutes and the top's in 15, each with ``--out build/release/LEVEL``.

::

    SIGNOFF PASS ldc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks: 11 passed: PASS

    FAIL  mutants      1 of 2 items passed, 678 s
            fail control: 65 % (at least 70), 13 of 20 caught (5 others proved equivalent)
    SIGNOFF FAIL ldc_lane (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 874 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ldc_lane: .../release/ldc_lane/report.json says FAIL
    SIGNOFF FAIL ldc_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The own checks are those of the first run below and the new scan capture
simulation (``make scan-capture``, tests/scan_shift/README.rst)::

    SCAN CAPTURE ldc_lane: 2 patterns, 4558 cells checked, 316 captured, 4242 behind closed gates, 144 unknown captures, 4558 scan_out bits checked, 0 errors (0 at scan_out) PASS
    SCAN CAPTURE ldc_top: 10 patterns, 125880 cells checked, 8971 captured, 16205 behind closed gates, 992 unknown captures, 125880 scan_out bits checked, 0 errors (0 at scan_out) PASS

Every other own-check line is the same as in the first run, word for word.

.. list-table:: The two clean-checkout runs compared
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 039320b
     - b2f55f5
   * - sign-off inputs (sources, constraints, DEF, netlists) by SHA-256
     - reference
     - same, except the benches and both GDS files, which differ only in their write dates
   * - sign-off figures of both whole runs
     - reference
     - same, except ``rtl_simulation_s`` (12.0 and 10.8 s against 11.9 and 13.9 s)
   * - whole runs: lane mutants, top mutants
     - 28 and 17 of 30 and 20, 28 and 18
     - the same
   * - release runs: lane mutants, top mutants (design's bench alone)
     - 26 and 13, 26 and 17
     - the same, with the same verdict for every mutant
   * - release runs: lines and branches, lane and top
     - 99.3% and 99.1%, 99.4% and 99.2%
     - 99.279% and 99.117%, 99.414% and 99.162%
   * - make signoff wall time
     - 67 minutes
     - 71 minutes
   * - own checks
     - 10 passed
     - 11 passed (scan capture added)

Sign-off's whole runs also gave the port registers' spread about the mean
register arrival (``port_skew_ns``) as 0.162 ns at the top and 0.075 ns in
the lane, and the mean arrival (``clock_latency_ns``) as 2.168 ns and
1.693 ns, in both runs.

The lane's release run again fails only on its control mutants, and the top's
only on ``levels``, which reads the lane's. Release 1.0 is therefore not made.

Run of commit 039320b
---------------------

We ran the whole sign-off from a clean checkout of commit 039320b, in a fresh
clone with an empty build folder and an empty ``HOME``, on eight threads (the
Makefile's pinned count)::

    make signoff SIGNOFF_ARGS=--record

It built both levels from the RTL, ran the model checks and the reset X check,
the sign-off command's whole run of the lane and then of the top, and the ten
own checks, and exited 0. ``--record`` wrote the runs' figures into
``runs/signoff.csv``, which was then committed as it stood (commit d67cc9c), so
each whole run's record check reads "written, not compared". Both
``--release`` runs followed in the same clone, on the same layouts, with
``runs/signoff.csv`` as recorded.

Verdicts
~~~~~~~~

::

    SIGNOFF PASS ldc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ldc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks: 10 passed: PASS

    FAIL  mutants      1 of 2 items passed, 913 s
            fail control: 65 % (at least 70), 13 of 20 caught (5 others proved equivalent)
    SIGNOFF FAIL ldc_lane (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

::

    PASS  mutants      2 of 2 items passed, 1196 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ldc_lane: .../release/ldc_lane/report.json says FAIL
    SIGNOFF FAIL ldc_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The top's release run passes its own bars, mutants with the design's bench
alone (26 of 30 overall, 17 of 20 control) and coverage (lines 99.4%, branches
99.2% by the design's bench alone) among them, and fails only on ``levels``,
which reads the lane's release run.

The lane's release run passes every check but its control mutants: at a release
only the design's own testbench counts, and it catches 13 of the 20. The
whole run, with the rest bench and the fault bench as ``[[extra_bench]]``,
catches 17. Three attempts are in the mutant record (Mutant runs and
survivors): checks at the pins (11), a gate monitor bound into the kit's
clock-gate cell (15, refused by the design check as reaching inside the
design) and a credit sweep at the pins (13). The release is therefore not
made, and the item stands in ``signoff/pending``.

Own checks
~~~~~~~~~~

::

    SCAN SHIFT ldc_top: 22 chains, 1222 edges, 14318 scan_out bits and 11787342 cell values checked, 0 errors (0 at scan_out, 0 unknown) PASS
    flat-timing: 16 checks, 0 findings: PASS
    clock-check: 58 measurements, 0 failed: PASS
    layout-check: ldc_lane: 39 passed, 0 failed; ldc_top: 54 passed, 0 failed: PASS
    tm2-spacing: 0 pairs under 5 um, closest pair 5.000 um at (1430.88, 16.52) in ldc_top; 0 shapes within 2.5 um of the die edge, nearest 2.640 um: PASS
    tap-check: 12 taps from the grid step, 12 in [power] sources, 0 unmatched: PASS
    antenna-strict: 0 violations, 0 at most 220, 0 failing, worst ratio 0.00: PASS
    power_idle: design (4 lanes and top) standard cells idle 1.753 mW, full load 41.440 mW, 4.2% (at most 15%) PASS
    gated_flops: design (4 lanes and top) 12433 of 12588 flops behind a clock gate, 98.77% (at least 95%) PASS
    hold_buffers: top hold-buffer area 4129.6 um2 of 405102.9 um2 cell area, 1.02% (under 10%) PASS
    shift_ir: VDD at shift power: lane (shift_lane0) 0.030%, top 1.373%; at 1.25 times 0.037% + 1.717% = 1.754% (at most 2%) PASS
    shift_ir: VSS at shift power: lane (shift_lane0) 0.023%, top 1.223%; at 1.25 times 0.028% + 1.528% = 1.557% (at most 2%) PASS
    func_ir: VDD: lane 0.192 mV at 7.990 mW gives 0.024%, top 6.870 mV at 41.500 mW gives 0.911%, sum 0.934% at 1.25 times full load (at most 2%) PASS
    func_ir: VSS: lane 0.214 mV at 7.990 mW gives 0.026%, top 5.840 mV at 41.500 mW gives 0.774%, sum 0.801% at 1.25 times full load (at most 2%) PASS
    BIST BENCH PASS: all 20 macros pass, bist_fail low
    BIST BENCH PASS: exactly macro 7 (u_lane2 odd store) failed, and bist_fail is high
    BIST BENCH PASS: exactly macro 17 (bank 5) failed, and bist_fail is high
    HANDOFF CHECK: abstracts, scan descriptions, mode constraints and timing views read back PASS

Figures against the last recorded runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before is the pair of whole runs recorded at commits 361dc04 (lane) and abc55bd
(top). After is this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - lane setup and hold slack
     - +0.191 and +0.090 ns
     - +0.119 and +0.086 ns
   * - top setup (func) and hold slack
     - +0.126 and +0.067 ns
     - +0.818 and +0.068 ns
   * - top die
     - 2860.8 x 2222.64 um (6,358,529 um2)
     - 2861.76 x 2230.20 um (6,382,297 um2)
   * - placed cells, lane and top
     - 15,215 and 26,160
     - 15,027 and 23,880
   * - workload power, lane and top (typical)
     - 7.75 and 39.90 mW
     - 7.99 and 41.48 mW
   * - static drop at workload power, lane and top
     - 0.019% and 0.52%
     - 0.018% and 0.573%
   * - idle power of the design
     - 3.1% of a transient full load
     - 4.2% of a steady full load
   * - static IR at 1.25 times shift power, VDD and VSS
     - 1.74% and 1.60%
     - 1.754% and 1.557%
   * - static IR at 1.25 times full load, VDD and VSS
     - 0.97% and 0.96% (transient window)
     - 0.934% and 0.801% (steady window)
   * - top hold-buffer share
     - 1.10%
     - 1.02%
   * - least stagger, most group skew
     - 2.69 and 0.41 ns
     - 2.985 and 0.283 ns
   * - worst clock-path slew, core clocks, slow
     - not measured (1.07 ns on a scan clock)
     - 0.186 ns (limit 0.23)
   * - flat register paths, setup and hold
     - +0.201 and +0.090 ns
     - +0.444 and +0.092 ns
   * - TopMetal1 lone straps
     - 4 in the top, a 2 um stub in the lane
     - none
   * - release mutants, design's bench alone (lane control, top overall)
     - 11 of 20, 25 of 30
     - 13 of 20, 26 of 30

Not checked or weak
-------------------

* The lane's release run fails on its control mutants; releases 1.0 and 1.1
  are made with that item open.
* Frames that start before ring edge *t* + 3 after a configuration write are
  not checked (Testbench checks from the interface figures).
* ``func-ir`` scales each level's sign-off drop to the steady full-load power
  rather than solving the grid at it, and macro power comes from the kit's
  typical SRAM tables; dynamic drop is not analysed.
* The scan shift and capture simulations are zero-delay. Random capture
  patterns leave most lane cells behind closed clock gates, so a wrong data
  net on a cell that never captures is not seen.
* Flat timing lists port paths for information only; at the top's ports it
  reads hold down to -0.221 ns (func, slow) against budgets that count from the
  mean register arrival, which the chip must match (integration notes, Clocks).

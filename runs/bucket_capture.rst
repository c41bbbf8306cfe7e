Token bucket, capture-mode resets and the reset X check
=========================================================

Three faults of releases 1.0 to 1.2 are mended here. The token bucket lost its
remainder when it could hold only one word. Capture mode did not time the
release of ``core_rst_n`` at the lane registers. The four-state reset check
started judging too late to see the ring's unreset stages. Every figure below
comes from the development build of this work, on eight threads for layout
and four for each sign-off run, at most three runs at once.

Token bucket at TB_DEPTH 0 or 1
-------------------------------

The scheduler decided a read on the bucket as it stood before the edge's
gain, while both of its next values were capped at the bucket's size. With a
size of one word (``TB_DEPTH`` 0 or 1), every gain that took the bucket past
one word before the read was cut. At ``TB_RATE`` 255 the bucket went 256,
255, 256, 255 and so on, with a read only at 256: one word every two cycles.
The interface specification promises at least *R W* / 256 - 7 words in any
*W* cycles while packets wait, and the shortfall grows without bound.

The locked testbench has a run ``small_bucket`` for this, with throttle's
sequence and check. The case generator now writes its case: throttle's data
with ``TB_RATE`` 200 and ``TB_DEPTH`` 1. ``make bucket-runs`` runs it::

    patched small_bucket: BENCH PASS as expected (1.0 s)
    patched throttle: BENCH PASS as expected (1.9 s)
    patched workload: BENCH PASS as expected (1.1 s)
    release_1.0 small_bucket: BENCH FAIL on the output rate as expected (0.5 s)
    bucket runs: 4 as expected: PASS

On release 1.0's RTL the run stops with "m_axis fell more than 7 words behind
TB_RATE 200 while packets waited". On the patched copy the output stays within
0.97 words of the rate in the run's six spans.

The first mend decided the read on the sum of the bucket and the edge's gain.
It passed the same runs, but the read decision then took an adder, and the
function of every register behind it changed: the ECO's cone comparison
against the base top found 596 changed points, with bounds of 2,231 cells
added, 3,686 removed and 13,472 nets rerouted, and the ECO's edit stage
stopped on it. The mend in ``eco/bucket.patch`` keeps the read decision on one
register instead. The register holds the bucket with the coming edge's gain
already added, so a read is still decided on the gain of its own edge. Both
next values are capped and gained ahead of the read decision, and the sums
saturate at 16 bits, which only a rate of a word a cycle can reach. A new
``TB_RATE`` counts from the edge after it arrives. The bucket now settles at
capacity plus rate, so the scheduler's clock gate compares with that value.

The ECO then took the cone, after three mends to its edit stage (a tie swept
with an old cone, new cells that the sweep or repair removed, and a new clock
leaf beside an inverting one, which clocked two of release 1.1's flops on the
falling edge until sign-off's equivalence found it). It did not meet timing.
The new cells find room in the spine only up to 200 um from their places,
with the drives of synthesis:

.. list-table:: ECO of the base top with eco/bucket.patch (sign-off's slack check, slow corner)
   :header-rows: 1
   :widths: 34 14 14 38

   * - form of the bucket
     - changed points
     - worst setup
     - where
   * - read decided on the sum
     - 596
     - not routed
     - the edit stage stopped
   * - cap compared ahead of the sum
     - 36
     - -3.54 ns
     - ``tokens[14]``, 17 endpoints
   * - cap compared beside the sum
     - 36
     - -1.98 ns
     - the scheduler's clock gate, 2 endpoints
   * - the same, gate term without an adder
     - 36
     - -2.17 ns
     - the clock gate, from ``slot_full``, 18 endpoints

In the last run the path ran through gates of the clock gate's enable that the
ECO rebuilt at the new places, each driving up to 88 fF at a 1.2 to 1.7 ns
edge. A run that held the new nets to 0.5 ns of transition had repair insert
136 buffers, and legalization then moved four start cells, which the edit
stage refuses. Its own setup repair of the new cells reached +0.48 ns at
placement but took itself back, since it cost hold slack. We stopped there:
every form changes the clock gate's enable, whose cone spans the eight banks.

The 125 MHz grade is laid out afresh from the patched copy, with release
1.1's pins, so it takes the mend as a new layout run. It is the design
delivered for both clock rates, and the ECO's stages left ``make signoff``.
The next values of the last form equal those of the earlier registered form
in 2 million random cases, and its gate term equals the compare with the
settled value in 3 million.

The grade's first layout with the last form failed sign-off's electrical
check at two SRAM pins, while every other check passed::

    fail slew/func/typ_1p20V_25C: 2 pins over; worst u_store.u_bank4.u_sram.u_macro/A_BIST_MEN 0.4845 ns (at most 0.476), u_store.u_bank5.u_sram.u_macro/A_BIST_MEN 0.4837 ns (at most 0.476)
    fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_store.u_bank4.u_sram.u_macro/A_BIST_MEN 0.4155 ns (at most 0.38), u_store.u_bank5.u_sram.u_macro/A_BIST_MEN 0.4148 ns (at most 0.38)

One ``sg13g2_inv_16`` drove both pins over about 700 um. The flow saw 0.27 ns
at slow and 0.15 ns at fast there, since its extraction gave the wire 703 ohms
and sign-off's 2,206 ohms, with nearly the same capacitance (199 and 188 fF).
The grade's routed repair now gives every bank input whose driver stands over
400 um away a buffer amid its net's long loads (``flow/ldc_top_125/eco.tcl``).
18 nets got one. The base top sets no limit, and its layout rebuilt
byte-identical.

Capture-mode resets
-------------------

Capture mode bypasses the reset synchronizers, and ``core_rst_n`` reaches
about 9,100 lane registers directly. The capture constraints timed the reset
pins against ``scan_clk_top`` only, and the capture groups' exceptions from
``scan_clk_top`` into the lanes (a one-period maximum delay and no hold check)
took in the pins too. So the release at the lane registers had no removal
check. The pins are now timed against every group's clock, as ``scan_en``
is. The lane clocks have no registers at the top, so their budget counts from
the clock pins, and the removal arc of the lane's ``rst_n`` pin binds.

Timed on release 1.0's routed top (``signoff run signoff/ldc_top.toml --only
slack``), the release missed removal at ``u_lane2/rst_n``::

    fail hold/capture/slow_1p08V_125C: -0.59331 ns (at least 0), core_rst_n to u_lane2/rst_n; 1 of 11559 endpoints miss
    fail hold/capture/typ_1p20V_25C: -0.44469 ns (at least 0), core_rst_n to u_lane2/rst_n; 1 of 11559 endpoints miss
    fail hold/capture/fast_1p32V_m40C: -0.34195 ns (at least 0), core_rst_n to u_lane2/rst_n; 2 of 11559 endpoints miss

The top's repair stage reads the capture constraints, so the base top was laid
out again from synthesis on. The layout is the same up to that stage. The
repair then put three delay cells on lane 2's reset input and one buffer on
lane 0's, and rerouted 497 nets where it had rerouted 484. The slack of the
reset pins at the lane pins after it:

.. list-table:: core_rst_n at the lane pins in capture mode, base top (ns)
   :header-rows: 1
   :widths: 28 24 24 24

   * - corner
     - release 1.0's layout
     - this layout
     - worst lane
   * - slow
     - -0.593
     - +0.840
     - lane 1
   * - typical
     - -0.445
     - +0.480
     - lane 0
   * - fast
     - -0.342
     - +0.245
     - lane 0

The top's sign-off with ``--record`` passed (``SIGNOFF PASS ldc_top: 30
passed``) with setup +0.818 ns and hold +0.068 ns, as on release 1.0's layout.
Flat timing passed in capture mode at both corners (``flat-timing: 16 checks,
0 findings``), where the reset pins are port paths and count for information
only. The lane's own capture run checks ``rst_n`` at its pin against its
4.0 ns budget and passed unchanged (``SIGNOFF PASS ldc_lane: 30 passed``).
The grade's top reads the same constraints and was laid out again anyway.

Reset X check
-------------

The check held ``ring_rst_n`` low for 160 ns from an unknown start and judged
the outputs from the third ``ring_clk`` edge after the release. That reset
spans four ring edges, while the ring's five command stages have no reset, so
``ring_out_valid`` is still unknown at the first edge after the release, and
the check could not see it. It also built release 1.0's RTL alone.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - before
     - after
   * - power-up ``ring_rst_n``
     - 160 ns, four ring edges
     - 200 ns, five ring edges
   * - outputs judged from
     - the third ring edge after the release
     - the first ring edge after the release
   * - RTL
     - release 1.0's
     - release 1.0's and the patched copy
   * - fault runs required to fail
     - none in a target
     - ``ring_reset`` (six outputs) and ``short_ring_reset`` (``ring_out_valid``)

``make xcheck`` passes on both RTLs, and ``make xcheck-faults`` ends with
"reset X check faults: 4 runs failed as listed: PASS". The four-edge power-up
fails as::

    XCHECK FAIL 1 findings, first at 173.7 ns, power-on, ring_out_valid is x at a ring_clk edge

``s_axis_tready`` rose 77 ring edges after ``core_rst_n`` at power-up and 70
after a core reset alone, on both RTLs, against 80.

Sign-off and own checks
-----------------------

The layouts are those of commit d522221. Each sign-off ran with ``--record``
on four or eight threads, and the own checks on six.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - base (118 MHz, release 1.0's RTL)
     - grade (125 MHz, patched copy)
   * - lane sign-off
     - ``SIGNOFF PASS ldc_lane: 30 passed`` (+0.119, +0.086 ns)
     - ``SIGNOFF PASS ldc_lane_125: 30 passed`` (+0.131, +0.089 ns)
   * - top sign-off
     - ``SIGNOFF PASS ldc_top: 30 passed`` (+0.818, +0.068 ns)
     - ``SIGNOFF PASS ldc_top_125: 30 passed`` (+0.531, +0.050 ns)
   * - top mutants (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - own checks
     - "own checks: 11 passed: PASS"
     - "own checks on the 125 MHz grade: 11 passed: PASS"
   * - abstracts
     - the ECO's, byte for byte
     - "LEF MATCH: 2 of 2 abstracts match their reference in SIZE and pins PASS"

Both lanes' figures equal the committed ones. The exceptions of both tops now
cover the reset pins' paths timed from a lane's clock into the top group, so
``excepted_endpoints`` rose from 34,344 to 60,480 (base) and from 34,484 to
60,640 (grade) in ``runs/signoff.csv``.

The grade's layouts were also timed flat at 8.47 ns with the base's mode
files, which is how they serve 118 MHz (``make flat-timing`` with the grade's
files and no grade constraints folder)::

    func     slow    setup  1.009     0.000     0          1.412         0.531    0.131     990/31698    PASS
    func     fast    hold   0.101     0.000     0          -0.007        0.071    0.089     13006/31683  PASS
    flat-timing: 16 checks, 0 findings: PASS

The port column is for information only. Its -0.007 ns at fast counts from a
mean clock arrival that takes in the lanes' flops as well, and the grade top's
own sign-off judges the ports.

``make planted-125`` on the new layout ended with "planted faults on the 125
MHz grade: 13 checks caught theirs: PASS", and CI (``.ci/run`` from a
fresh clone of commit e2ba82a, ``HOME`` unset) passed in 898 s.

The grade top's ``--release`` run (``signoff run --release`` into a folder of
its own) ended with ``SIGNOFF PASS ldc_top_125: 31 passed``.

Not run: a clean-checkout ``make signoff`` of these commits, the lanes'
``--release`` runs, and the ECO's own checks and mutant review, since the ECO
left the build. The ECO's sign-off of the first
registered form also missed its mutant bar (24 of 30, bar 26). Its draw now
takes in the scheduler, and three of the six survivors sit in the scheduler's
round-robin choice; whether they change more than the order of packets, which
the specification leaves free, was not traced. The ECO's configuration keeps
that draw, and nothing runs it at this commit.

Power and IR at steady full load
================================

The requirement's full load is incompressible noise on all four lanes with
the output saturated. Until now ``power-idle`` and ``func-ir`` took full load
from a window of the testbench's workload run: four frames from the edge at
which every input had taken half of phase b, at 1,366 accepted samples per
1,000 cycles. That window starts while the banks still fill, so the lanes
take samples faster than the output can ever send them, and it is not a
steady state.

Steady full load
----------------

We added a bench of the power checks (``tests/power/fullload_bench.sv``)
that offers a new random full-range sample on every input in every cycle,
with ``m_axis_tready`` always high, on the final netlists of the top and the
lanes. Random 16-bit samples never compress, so each block of 16 samples
becomes one packet of 16 words and the lanes together can take only one
sample for each word the output sends. A frame boundary is the edge at which
input 0 takes the first sample of a frame. The bench's frame lines:

::

    FRAME 0 cycles 512 words 0 taken 512 512 512 512
    FRAME 1 cycles 512 words 0 taken 512 512 512 512
    FRAME 2 cycles 512 words 508 taken 512 512 512 510
    FRAME 3 cycles 1417 words 1417 taken 512 496 480 478
    FRAME 4 cycles 2048 words 2048 taken 512 512 509 512
    FRAME 5 cycles 2048 words 2048 taken 512 512 515 512
    FRAME 6 cycles 2048 words 2048 taken 512 512 512 512 window
    FRAME 7 cycles 2048 words 2048 taken 512 512 512 512 window
    FRAME 8 cycles 2048 words 2048 taken 512 512 512 512 window
    FRAME 9 cycles 2048 words 2048 taken 512 512 512 512 window
    FIGURE fullload_start_ns 63139.6
    FIGURE fullload_end_ns 132525.9
    FIGURE fullload_cycles 8192
    FIGURE fullload_samples_per_1000_cycles 1000
    FIGURE fullload_words_per_1000_cycles 1000
    FIGURE fullload_words_per_sample 1.000

From frame 4 on every frame takes 2,048 cycles and the output sends a word in
each of them. The window is frames 6 to 9 of input 0: 8,192 cycles from
63,139.6 to 132,525.9 ns, in which each input takes 2,048 samples, so the four
together take 1,000 per 1,000 cycles, and the output sends 8,192 words. The bench fails
unless the window's frames are within 2% of their mean, the output sends at
least 0.99 words a cycle and every sample costs at least 0.99 words. On
frames 1 to 3 (``make power-checks-bad``) it fails all three:

::

    ERROR: a window frame is 74.15% off the mean of 813.7 cycles (at most 2.00%), not a steady state
    ERROR: the output moved 1925 words in 2441 cycles, so it is not saturated
    ERROR: 1925 words for 6060 samples, so blocks were compressed or still held in the pipeline
    BENCH FAIL

Figures
-------

Runs of ``make power-checks`` and ``make power-checks-bad`` from an empty
power folder at commit 17abc84, on the layouts of commit abc55bd (RTL
b3904eb), lane DEF sha256 ``94a2e6f1f7e0...``, top DEF ``0eed51e845a7...``. Power is at the typical
corner with the final SPEF (``tests/power/power.tcl``). The lane column gives
the range over the four copies. The top level's macros are its eight banks.
The lanes draw nothing in the top's own session, since their timing model
carries no power, so the design column adds the lane sessions to the top's.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 14 14 14

   * - power (mW)
     - each lane
     - four lanes
     - top level
     - design
     - run
   * - idle, standard cells
     - 0.005
     - 0.021
     - 1.310
     - 1.331
     - ``power-idle``
   * - idle, macros (est.)
     - 0.000
     - 0.001
     - 0.003
     - 0.004
     - ``power-idle``
   * - full load, standard cells
     - 7.281 to 7.284
     - 29.129
     - 10.990
     - 40.119
     - ``power-idle``
   * - full load, macros (est.)
     - 2.043
     - 8.171
     - 3.205
     - 11.376
     - ``power-idle``
   * - full load, total (est.)
     - 9.324 to 9.327
     - 37.300
     - 14.195
     - 51.495
     - ``func-ir``
   * - shift, standard cells
     - 18.490 to 18.804
     - 74.467
     - 26.527
     - 100.994
     - ``shift-ir``
   * - shift, macros (est.)
     - 0.558 to 0.575
     - 2.273
     - 2.461
     - 4.734
     - ``shift-ir``
   * - shift, total (est.)
     - 19.061 to 19.373
     - 76.740
     - 28.988
     - 105.728
     - ``shift-ir``

The idle standard-cell power is 0.1% of full load in each lane and 3.3% for
the design (limit 15%), as ``power-idle`` reports:

::

    power_idle: steady full load in frames 6 to 9 of input 0 (8192 cycles, 63139.6 to 132525.9 ns), 1000 samples taken and 1000 words sent per 1,000 cycles
    power_idle: design (4 lanes and top) standard cells idle 1.331 mW, full load 40.119 mW, 3.3% (at most 15%) PASS

The static drop per rail, the lane's and the top's added at their worst
nodes, is below 2% at 1.25 times both powers:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - drop at 1.25 times
     - lane
     - top
     - sum
     - run
   * - full load, VDD (est.)
     - 0.029%
     - 0.840%
     - 0.869%
     - ``func-ir``
   * - full load, VSS (est.)
     - 0.023%
     - 0.842%
     - 0.864%
     - ``func-ir``
   * - shift with random fill, VDD (est.)
     - 0.039%
     - 1.695%
     - 1.735%
     - ``shift-ir``
   * - shift with random fill, VSS (est.)
     - 0.031%
     - 1.566%
     - 1.596%
     - ``shift-ir``

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - workload window (transient)
     - steady full load
   * - accepted samples per 1,000 cycles
     - 1,366
     - 1,000
   * - each lane, total
     - 10.372 to 10.486 mW
     - 9.324 to 9.327 mW
   * - top level, total
     - 15.737 mW
     - 14.195 mW
   * - design, standard cells
     - 43.317 mW
     - 40.119 mW
   * - idle over full load, design
     - 3.1%
     - 3.3%
   * - drop at 1.25 times full load, VDD and VSS
     - 0.97% and 0.96%
     - 0.869% and 0.864%

The transient figures are the ``transient`` rows of the same power tables.
The steady load draws about 10% less than the transient one, because the
lanes now code one sample a cycle between them instead of 1.37.

Over-limit drops
----------------

Until now ``shift-ir`` and ``func-ir`` had only been seen to fail on a missing
file. With ``BAD=over`` each gets a copy in which every current is three
times the measured one, and ``make power-checks-bad`` needs both to fail on a
rail's verdict:

::

    shift_ir: VDD at shift power: lane (shift_lane0) 0.094%, top 4.068%; at 1.25 times 0.118% + 5.086% = 5.204% (at most 2%) FAIL
    shift_ir: VSS at shift power: lane (shift_lane0) 0.073%, top 3.757%; at 1.25 times 0.092% + 4.697% = 4.788% (at most 2%) FAIL
    func_ir: VDD: lane 0.229 mV at 7.750 mW gives 0.086%, top 6.250 mV at 39.900 mW gives 2.521%, sum 2.607% at 1.25 times full load (at most 2%) FAIL
    func_ir: VSS: lane 0.180 mV at 7.750 mW gives 0.068%, top 6.260 mV at 39.900 mW gives 2.525%, sum 2.592% at 1.25 times full load (at most 2%) FAIL

Estimates
---------

Figures marked (est.) rest on a model that is not the silicon's own:

* Macro power comes from the access energies of the kit's SRAM Liberty at the
  typical corner alone. No other corner and no macro netlist was used.
* The top's grid sees each lane only as its abstract (LEF pins on TopMetal1),
  which draws the lane session's power, so the top's share of every drop
  rests on the abstract.
* ``func-ir`` does not solve the grid at full load. It scales each level's
  drop per watt from the IR logs of its sign-off run (lane 7.750 mW, top with
  the four lanes 39.900 mW) to 1.25 times the full-load power above.

Not checked
-----------

* The workload's compressible phase takes up to 4,000 samples per 1,000
  cycles. It is not the requirement's full load and no steady window of it
  was measured.
* Dynamic drop is not analysed in any mode.
* The cells switch without delay, so glitches are not counted.
* The full-load window covers one random stream per input and one seed.

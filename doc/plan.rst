LDC design plan
===============

The LDC is the lossless compressor of a payload data unit. It takes 128
channels of 16-bit instrument samples on four AXI4-Stream inputs, codes each
channel in blocks of 16 samples with the Rice coder of CCSDS 121.0, and
sends fixed 64-byte space packets on one 32-bit AXI4-Stream output. It is
built on IHP SG13G2 and runs at 118 MHz (8.47 ns) at the slow corner
(1.08 V, 125 C).

The top level ``ldc_top`` holds four copies of the hardened lane partition
``ldc_lane`` (``u_lane0`` to ``u_lane3``), eight packet banks, the output
scheduler, memory BIST, the register ring and the clock and reset logic.
Ports and registers are listed in the interface specification (LDC
interface specification). This document is the specification of what is
inside.

Data flow
---------

Input *i* carries the channels with ``c mod 4 = i`` and feeds lane *i*, so
a lane owns 32 channels and knows each by its local index ``ch = c[6:2]``.
A lane accepts one sample per cycle, stores a frame of 16 samples of each
channel in its block store, reads it back channel by channel, and codes
one block (one channel's 16 samples) at a time. Coded blocks are packed
into the channel's current packet, and each 32-bit packet word is written
to one of the eight banks at the top. When a packet's 16 words are in a
bank, the scheduler may send it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - value
   * - channels, lanes, channels per lane
     - 128, 4, 32
   * - sample width *n*, block size *J*
     - 16 bits, 16 samples
   * - samples per cycle read and coded (``SAMPLES_PER_CYCLE``, *N*)
     - 2 (the RTL also takes 1)
   * - packet
     - 64 bytes: 6-byte primary header, 58 data bytes
   * - packet slots
     - two per channel, 256 in all, 32 in each bank
   * - macros
     - per lane two RM_IHPSG13_2P_256x16_c2_bm_bist (block store) and one
       RM_IHPSG13_2P_256x32_c2_bm_bist (context); eight
       RM_IHPSG13_2P_512x32_c2_bm_bist (banks); 20 in all

Coding
------

The coding follows CCSDS 121.0 with *n* = 16 and *J* = 16.

Preprocessor
~~~~~~~~~~~~

Samples are unsigned. The predictor is the previous sample of the same
channel, ``xp``, and the prediction error ``d = x - xp`` is mapped to an
unsigned residual with ``t = min(xp, 65535 - xp)``:

* ``r = 2d`` for ``0 <= d <= t``,
* ``r = 2|d| - 1`` for ``-t <= d < 0``,
* ``r = t + |d|`` otherwise.

Within a block the predictor of sample *s* is sample *s - 1*; for sample 0
it is the last sample of the channel's previous coded block, kept in the
context.

Reference blocks and segments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Blocks of a channel are counted in reference intervals of
``REF_INTERVAL`` blocks (1 to 64). The first block of each interval is a
reference block: its sample 0 is sent as a 16-bit reference in place of a
residual, and only its samples 1 to 15 are coded. A channel whose context
is not valid (after reset, after BIST) starts a new interval with its next
block. One reference interval is one segment for the zero-block option,
so a segment is at most 64 blocks and always starts with a reference. A block whose index is at or past the
interval's last block ends the segment, and the next block starts a new
interval; this only matters just after ``REF_INTERVAL`` is lowered.

The *coded residuals* of a block are ``r[0..15]``, or ``r[1..15]`` for a
reference block. A block is a *zero block* when all its coded residuals are
zero.

Options
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - option
     - ID (MSB first)
     - code after the ID (and the reference, if any)
   * - zero block
     - ``00000``
     - the run code (below)
   * - second extension
     - ``00001``
     - ``FS(g)`` for each of the 8 pairs
   * - split sample, k = 0 to 13
     - 4 bits, value k + 1
     - ``FS(r >> k)`` for every coded residual in order, then the k low
       bits of every coded residual in order, MSB first
   * - no compression
     - ``1111``
     - every coded residual as 16 bits

``FS(m)`` is *m* zeros followed by a one. For the second extension the
residuals are paired as ``(r[0], r[1]), (r[2], r[3]), ...``; in a
reference block the first pair is ``(0, r[1])``. A pair ``(a, b)`` gives
``g = (a + b)(a + b + 1)/2 + b``. In every option the 16-bit reference of a
reference block follows the ID directly. The no-compression code of a
reference block is the reference followed by 15 residuals, so it is always
260 bits.

Lengths, with ``R = 16`` for a reference block and 0 otherwise:

* split k: ``4 + R + sum((r >> k) + 1 + k)`` over the coded residuals;
* second extension: ``5 + R + sum(g + 1)`` over the pairs;
* no compression: 260.

Selection: a zero block always takes the zero-block option. Otherwise the
shortest of second extension, k = 0, 1, ..., 13 and no compression is
taken, the first in that order on a tie. No option longer than 260 bits can
win, so every length saturates at 261, and a pair sum ``a + b`` of 23 or
more saturates the second extension at once (it gives ``g >= 276``).

Zero-block runs
~~~~~~~~~~~~~~~

Consecutive zero blocks of a segment form a run, coded once, when the run
ends, as the ID ``00000``, the reference (if the run's first block is a
reference block, its sample 0) and a count code for the run of *m* blocks:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - run ends
     - count code
   * - at a non-zero block, m = 1 to 4
     - ``FS(m - 1)``
   * - at a non-zero block, m = 5 to 63
     - ``FS(m)``
   * - at the end of the segment, m = 1 to 4
     - ``FS(m - 1)``
   * - at the end of the segment, m = 5 to 64
     - ``FS(4)`` (remainder of segment, ROS)

A run that ends at a non-zero block is coded just before that block's code,
in the same packet. A run that reaches the segment end is coded as the
segment's last block is processed.

The longest *emission* (the code that one block adds to a packet) is a run
of 63 blocks from a reference ended by a no-compression block:
5 + 16 + 64 + 260 = 345 bits.

Packets
~~~~~~~

Each channel builds its own packets of 512 bits. A packet is the 48-bit
CCSDS space packet primary header followed by 464 data bits:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits (from MSB)
     - field
     - value
   * - 3
     - version
     - 000
   * - 1
     - type
     - 0
   * - 1
     - secondary header flag
     - 0
   * - 11
     - APID
     - the channel number *c*
   * - 2
     - sequence flags
     - 11
   * - 14
     - sequence count
     - per channel, 0 after the context is reset, plus one a packet, modulo
       16384
   * - 16
     - data length
     - 57

Emissions are appended MSB first. An emission never straddles packets: if
it does not fit in the bits left, the rest of the packet is filled with
zeros and the emission starts the next packet, after its header. A packet
is complete when its 512 bits are placed, whether by an emission that ends
exactly on the last bit or by fill. Since 345 is less than 464, every
emission fits an empty packet. Packets that are not complete stay in their
lane until later emissions complete them; nothing is flushed on a timer.

Word *w* (0 to 15) of a packet holds packet bits ``32w`` to ``32w + 31``,
the first of them in bit 31, and is sent as ``m_axis_tdata`` with
``m_axis_tlast`` on word 15.

Lane
----

Input and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's input is a full register slice (two entries, registered ready).
Behind it, a frame position ``p = 32 s + ch`` (0 to 511) gives the channel
that must come next: ``{ch, lane_id}``. A sample whose ``s_tuser`` differs
is a mismatch. After reset and after every mismatch the lane is out of
frame: it accepts and drops every sample until one with local index 0 (and
the lane's ``lane_id``) arrives, which starts a new frame at ``p = 0``.
Every dropped sample counts in ``stat_drops``, the mismatching one too;
the sample that ends the search is not dropped. A mismatching sample that
is itself local channel 0 of the lane starts the new frame at once and is
not dropped. ``stat_drops`` is cleared by the data-path reset. In frame, every sample is accepted, and its position
advances; after ``p = 511`` the next frame starts with ``p = 0``.

A frame cut by a mismatch is *short*. Its blocks whose sample 15 was
written (channels ``ch < p - 480`` at the mismatch) are coded as usual;
its other channels are skipped, which leaves their context unchanged.

At a frame's first write the lane takes a copy of its channel enables and
of ``REF_INTERVAL``, and uses that copy for all of the frame's blocks. The
samples of a disabled channel are written and never read; the channel's
blocks are skipped. So a configuration change takes effect at the next
frame, never in the middle of one.

Block store and corner turn (N = 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two 256x16 macros hold one frame. A sample goes to macro ``s[0]``
(even or odd), so both samples of a pair are read in one cycle. Within a
macro its *write index* is ``w = {s[3:1], ch}`` (8 bits), and it is read
in the order of the *read index* ``q = {ch, j}`` for pair ``j`` (samples
``2j`` and ``2j+1``). Each frame writes every sample into the slot that
the previous frame has just read, so the addresses rotate: with ``ROTR8``
an 8-bit rotation to the right and *f* the frame number modulo 8,

* write address ``ROTR8(w, 3f mod 8)``,
* read address ``ROTR8(q, 3(f + 1) mod 8)``.

Frame 0 after reset has ``f = 0``. The rotation repeats every eight
frames. A frame counts from its first write, so a short frame counts and a
search between two frames that writes nothing does not.

Block store with N = 1
~~~~~~~~~~~~~~~~~~~~~~

With one sample a cycle the two macros act as one 512-word store with a
9-bit index: ``w = {s, ch}``, ``q = {ch, s}``, write address
``ROTR9(w, 4f mod 9)``, read address ``ROTR9(q, 4(f + 1) mod 9)``,
macro ``address[8]``, word ``address[7:0]``, and *f* modulo 9.

Read and write order
~~~~~~~~~~~~~~~~~~~~

Three rules, counted in accepted samples and completed reads, never in
cycles, keep the store correct whatever the gaps in the input:

1. Channel ``ch`` of frame *f* is read only once its sample 15 of frame
   *f* has been written (position ``480 + ch``), at a later edge.
2. A write of frame *f + 1* with write index *w* goes to the slot of read
   index ``q = w`` of frame *f*. It waits until frame *f* has finished or
   skipped reading channel ``q[7:3]`` (``q[8:4]`` at N = 1), at an earlier
   edge. ``s_tready`` is low while the next write would wait.
3. A frame's reads go through its channels in order 0 to 31, so the reader
   needs one pointer.

No cycle reads and writes one address, no write overtakes the read of its
slot, and no read overtakes the write of its slot. The reference model
checks these rules over many frames at both values of *N*, and assertions
in the block store check them in every simulation.

With a sample in every cycle and *N* = 2, channel ``ch`` of a frame can be
read from 481 + ch samples after the frame's first write, and must be read
before the next frame reaches write index ``8ch`` in either macro, which
is ``512 + 64 floor(ch/4) + 8 (ch mod 4)`` samples after it, so the reader
has 31 cycles of slack for channel 0 and more for later ones. The coder's budget of 16 cycles a block keeps it
inside that window on average; when it falls behind, rule 2 holds the
input.

Block pipeline
~~~~~~~~~~~~~~

For each channel of a frame, in order:

1. The reader skips the channel if it is disabled in the frame's copy or
   missing from a short frame. Otherwise it waits for rule 1 and for the
   channel's previous block to have written its context back (a block of
   the same channel can follow after a long stall when most channels are
   disabled), and reads the channel's context.
2. It reads the eight pairs in eight cycles, maps them as they arrive,
   accumulates the option lengths, and stores the 16 residuals in one of
   two residual buffers.
3. The option is chosen three cycles after the last pair, together with
   the run decision and the emission's length, and the block record is
   complete 14 cycles after the block's first read.
4. The coder turns the emission into chunks of up to 64 bits, field by
   field (run ID, reference, count code, block ID, reference, FS words,
   remainders), one chunk a cycle.
5. The packer merges one chunk a cycle into the channel's packet in a
   one-cycle loop, adds header and fill, writes each complete word to the
   write port, and writes the context back.

The front holds two block records. It reuses a record in the cycle after
the back has finished with it, so the front keeps its pace of a block every
16 cycles as long as the back finishes a record within about 17 cycles of
taking it. The emission budget is 16 cycles a block on average: at most 12 chunks for
the emission, a header word and fill words. Words leave the lane at one a
cycle, so a fully incompressible channel stream (one packet a block) is
limited to one block every 16 cycles by the write port; at the top the
output limits it further.

Context
~~~~~~~

The 256x32 macro holds four words per channel at address ``{ch, w[2:0]}``
(words 4 to 7 unused). It is never cleared: 32 context-valid flops,
cleared by reset, mark the channels whose context has been written since.
A channel whose bit is clear reads the default context, all zero, which
makes its next block a reference block with an empty packet and sequence
count 0.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - word
     - bits
     - field
   * - 0
     - ``[15:0]``
     - last sample of the previous coded block
   * - 0
     - ``[21:16]``
     - block index in the reference interval
   * - 0
     - ``[27:22]``
     - pending zero-block run length (0 = none)
   * - 0
     - ``[28]``
     - the pending run started at a reference block
   * - 1
     - ``[15:0]``
     - reference sample of the pending run
   * - 2
     - ``[13:0]``
     - sequence count of the packet being filled
   * - 2
     - ``[14]``
     - slot being filled
   * - 2
     - ``[18:15]``
     - next word of the packet
   * - 2
     - ``[23:19]``
     - bits held in word 3 (0 to 31)
   * - 3
     - ``[31:0]``
     - the packet's partial word, MSB first

Word 0 ``[21:16]`` is the index of the channel's next block, so the all-zero
default gives a reference block. When no run is pending, word 0 ``[28]`` is
zero and word 1 is not read. An empty packet has word 2 ``[23:15]`` zero, and its sequence count and
slot then name the next packet to open; a packet that ends exactly on its
last bit is written back empty with the count advanced and the slot
toggled. Word 2 ``[31:24]`` and the bits of word 3 below the held ones are
zero. A block whose emission needs
a new packet consumes a credit for its slot first.

Write port, slots and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet word of channel *c* goes to bank ``(c[4:2] + 2 c[1:0]) mod 8``
at address ``{c[1:0], c[6:5], slot, word}``. The four lanes code the same
local channel at about the same time, and this mapping sends them to four
different banks. Each channel fills its two slots alternately. The lane
holds a credit count per channel (two after reset), takes one when it
writes the header of a new packet, and gets one back with each release.
With no credit the packer waits, and the lane behind it.

Clock gating
~~~~~~~~~~~~

A root gate at the lane's clock pin stops the lane when nothing is in
flight: no sample in the input slice, no block waiting for or in the
reader, coder or packer, no word in the write port, and no BIST. The gate
also opens in the same cycle on any incoming valid (``s_tvalid``,
``rel_valid``, ``cfg_valid``, ``bist_hold``), so every port event is taken
at the edge where it arrives. Every register group with an enable has a
gate of its own, inferred by synthesis.

Top
---

Input stage and high-water stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each input has a full register slice at the west edge. Every valid/ready
hop that crosses a register is such a slice, so no ready loop spans more
than one register.

Each bank counts its full slots. If the write of a packet's last word at
edge *t* makes some bank's count reach ``HW_MARK``, that bank's high flag
is set at edge *t + 1*, the stall at edge *t + 2*, and every
``s_axis_tready`` is low after edge *t + 3*. At most three more samples per
input are accepted (at edges *t + 1* to *t + 3*), one less than the front
end's skid buffer. The stall clears the same way when no bank is at its
mark.

Banks and crossbar
~~~~~~~~~~~~~~~~~~

Each bank has a round-robin write arbiter over the four lanes, full flags
for its 32 slots, a read-slot bit for each of its 16 channels and an
occupancy count. The read-slot bit names the slot that the scheduler reads
next for that channel; it toggles on each release, so a channel's packets
leave in the order they were filled. Each bank's read data goes into a
register at the macro's pins before any mux.

Scheduler and output
~~~~~~~~~~~~~~~~~~~~

A channel is ready when its read slot is full. After a packet of channel
*c*, the scheduler takes the first ready channel in the order *c + 1*,
*c + 2*, ..., *c + 127*, *c* (modulo 128), as the ready flags stood two
cycles before the choice; channel *c* itself is ready again only if its
other slot is full. The choice is made in two stages (the first candidate
of each bank, then the first of the eight), and it overlaps the reads of
the packet before. It reads the packet's 16 words in order, one a
cycle while the output has room and the token bucket allows. A word read
passes the register at the bank's pins, the eight-bank mux, a three-word
buffer and the output slice, and at most five words are in flight. The bucket
gains ``TB_RATE``/256 of a word every cycle up to ``TB_DEPTH`` words, and
each word read takes one word. When the last word has been read, the slot's
flag clears, the read-slot bit toggles and the lane gets its release.

The order of packets of different channels depends on timing; only the
order within a channel is fixed.

Memory BIST
~~~~~~~~~~~

A March C- test (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0)
runs at speed on ``core_clk`` over all 20 macros at once, twice: once
writing through port A and reading through port B, and once the other way.
Addresses run over 0 to 511; the 256-word macros take only addresses 0 to
255, which keeps each element's order. Each macro compares its read data
with the background, two cycles after the read, and keeps a sticky fail
bit.

A run starts on a rising edge of ``bist_en`` or a write of 1 to
``CTRL[0]`` and goes through these steps:

1. Stall every input and tell the scheduler to finish the packet it is
   sending and start no other.
2. Wait until the last word has left ``m_axis`` and ``m_axis_tvalid`` is
   low.
3. Hold every functional memory enable low (``bist_hold``) for one cycle,
   then raise ``BIST_EN`` of every macro. From here on the lanes may go on
   coding, but none of their memory accesses or bank writes reaches a
   macro.
4. Run both March passes.
5. Keep ``BIST_MEN`` low for one cycle, lower ``BIST_EN``, wait one cycle.
6. Reset the data path (lanes, banks, scheduler, input stage) for four
   cycles. This clears the context-valid flops, the slot flags and the
   credits. The configuration copies are kept and sent to the lanes again.
7. Raise ``bist_done``, with ``bist_fail`` and the result bits, and let
   the inputs run.

BIST destroys every stored sample and packet.

Register ring and configuration crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring registers are the masters of the configuration. Each accepted
write goes to the core through a four-phase request and acknowledge
handshake with two-flop synchronizers on both sides; the data is held in
unreset registers while the request is up, so a reset on the sending side
cannot change it under the receiver. The receiver takes the data on the
rising edge of its synchronized request. The core applies it to its copy
and, for a channel enable or the reference interval, sends ``cfg_`` writes
to the lanes. Status goes the other way through a second handshake that
repeats over the status registers.

The reload rules of the interface specification (Resets) use the same two
handshakes: a reload is a stream of every configuration register, marked
first and last, and the receiver sets its valid flag only at the last one
of an unbroken stream. Each side sees the other's valid flag through a
synchronizer.

A ring reset that falls in the second half of a status handshake leaves the
core's next word a reload item, so the ring's status registers keep 0, or a
snapshot from before the reset, until the reload has ended. The core then
sends a fresh snapshot as soon as the last reload item's handshake is over,
and node 2 holds it within 6 ring and 6 core cycles (291 ns, 7.3 ring cycles)
of the edge V that makes the ring valid. The first read that the ring
acknowledges reaches node 2 after V, so it was captured at V - 2 or later,
and a read captured 8 edges after it reaches node 2 at V + 9 or later, which
leaves 1.7 ring cycles of margin.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

Six clock muxes select the scan clocks under ``test_mode``: the top's core
registers and its ring registers take ``scan_clk_top``, and lane *n*'s
``clk`` pin takes ``scan_clk_laneN``. Reset synchronizers (two flops,
asynchronous assertion) give the core reset, the data-path reset (the core
reset or the BIST reset) and the ring reset; under ``test_mode`` the reset
pins reach the flops directly.

The muxes and the synchronizers are placed together at a hub midway between
the four lanes' ``clk`` pins, which is also the middle of the spine's centre
gap. From the hub the top's own tree and the four lane branches all start at
the same point, and every lane pin lies about 1.1 mm away. Each clock pin
reaches the hub through a trunk of its own, and each lane mux drives a trunk
to its lane's ``clk`` pin along the corridor between the banks and the lanes.
The tree builder first builds the whole tree, so that the branches behind
the clock gates are balanced against the free-running registers, and the
muxes are held in place while it runs. What it puts ahead of the muxes and on
the lane branches then gives way to the trunks. Each bank's SRAM is clocked
from its gate through an ``sg13g2_buf_16``, since a gate can sit 1.2 mm from
its bank. The gates are
drive-1 cells (``sg13g2_slgcp_1`` is the only gate with a test enable), so
each bank gate drives a single ``sg13g2_buf_4``, which carries both the
bank's tree and the SRAM buffer.

.. list-table:: Trunks
   :header-rows: 1
   :widths: 30 30 40

   * - trunk
     - route
     - buffers
   * - ``core_clk``
     - west pin along the spine's centre line, 1.44 mm
     - four, in the gaps and logic columns between the banks
   * - ``ring_clk``, ``scan_clk_*``
     - south pins up the channel, 1.15 to 1.22 mm
     - one, where the spine's rows begin above the channel
   * - lane *n*
     - hub up or down the centre gap and along the corridor, 1.08 to 1.09 mm
     - three

Every trunk buffer is ``sg13g2_buf_16``. At the slow corner its output
transition grows by 0.40 ns per pF of load (0.16 ns at 0.37 pF), and its input
takes 16 fF. A trunk's horizontal stretches run on Metal3 or Metal5, and only
Metal5 is free over a bank. We size the spacing for Metal3, the worse of the
two: 1.54 ohm/um and 0.205 fF/um at slow (0.183 fF/um nominal, with 12% more
for maximum RC). With the slew thresholds at 20% and 80%, a stretch of length
*L* gives at its far end about

    s(L) = sqrt(s_d^2 + s_w^2), s_d = 0.40 ns/pF (c L + 16 fF) + 0.02 ns,
    s_w = 1.39 r L (c L / 2 + 16 fF)

which is 0.10 ns at 500 um and 0.125 ns at 600 um. We aim the trunks at
0.12 ns, so that the muxes and the trees below them start from a sharp edge,
and place a buffer at the farthest free row site within 500 um of the one
before. On the spine the free sites lie in the gaps and columns about 330 um
apart, and the ``core_clk`` trunk takes every other one. On Metal5 the same
stretches would give under 0.06 ns. The trunks keep double width and
spacing, which halves their resistance. The port nets of the test pins keep
the usual rule, because those pins stand 0.96 um apart, but they are marked
as clock nets so that the router takes them before the scan nets that share
the channel.

The expected ``core_clk`` latency at slow is about 0.1 ns per trunk stage, so
0.45 ns to the muxes, 0.15 ns through a mux and 0.35 ns more along a lane
branch, about 1.0 ns at a lane pin. The lane adds its own 1.59 ns, and the top's
tree below the hub adds about 1.3 ns, so the lanes' flops lag the top's by
about 0.5 ns at slow, as they did with the stock tree. The interface paths
between the levels have more than that to spare in setup, and hold repair
covers the rest.

The south channel holds no rows, so the ring and scan clock pins drive about
0.74 mm of wire before the first trunk buffer. The port's ``sg13g2_buf_4``
into that 0.15 pF gives 0.26 ns at slow, and the wire adds a little. The
clock-path limits are therefore set per clock, at every corner:

.. list-table:: Clock-path transition limits
   :header-rows: 1
   :widths: 35 15 50

   * - clocks
     - limit
     - reason
   * - ``core_clk``, the lane's ``clk``
     - 0.23 ns
     - sign-off allows 150 ps at the clock pins at typical, and the clock
       buffers' transition at slow is 1.54 times that at typical
       (``sg13g2_buf_16``, 0.162 against 0.105 ns at 0.37 pF)
   * - ``ring_clk``, ``scan_clk_*``
     - 0.40 ns
     - the port driver's edge through the channel, about 0.3 ns, with room
       for the routed wire

The limits are a ceiling for the whole network. The tree builder would take
the limit as its aim at the registers if given nothing else, so both levels
keep the libraries' own leaf aim of 83.6 ps at slow.

Scan has five shift groups: the top and the four lanes. Chains never cross
a group, so no lockup latches are needed. In shift mode the rising edges
of ``scan_clk_top``, ``scan_clk_lane0`` to ``scan_clk_lane3`` are staggered
at 0, 4, 8, 12 and 16 ns of the 20 ns period. The stagger, measured as the
earliest register edge of a group less the latest of the group before, must
be at least 1.5 ns at every corner; 4 ns leaves room for 0.6 ns of skew in
each group and 1.9 ns between the groups' mean insertion delays. In capture
mode the clocks are aligned, and each capture pattern pulses the scan clock
of one group only, so that the other groups hold their values while it
captures. This keeps the pattern independent of tester skew between the
five clock pins.

Clock gating at the top
~~~~~~~~~~~~~~~~~~~~~~~

With every channel enabled and no samples arriving, at least 95% of the
flops of the design (the four lanes and the top) must be behind a clock
gate. Every lane flop is behind the lane's root gate.

Synthesis infers no gate at the top, because the reset of every top
register passes through the test-mode bypass of its reset synchronizer. We
place the gates in the RTL instead, one at the root of each register group,
with ``scan_en`` on the test enable. Each enable is taken from the group's
own next-state logic, so it is high at every edge where a register of the
group could change. A register that feeds its own enable can stay behind
the gate when its next value equals its value whenever the enable is low.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - group
     - clock
     - gate open while
   * - each input slice
     - core
     - a sample is offered or held, or the ready has to follow the stall
   * - each lane write slice, output slice
     - core
     - a word is offered or held, or the ready is low
   * - arbiter pointers
     - core
     - any lane write slice holds a word
   * - each bank
     - core
     - a write, a read and two edges after it, BIST, or a change of the
       high flag
   * - scheduler
     - core
     - a slot is full, a packet is chosen, read or in flight, a release is
       out or the bucket is filling, and for two edges after
   * - configuration core
     - core
     - an item from the ring, a start pulse, a reload to the ring, lane
       writes or the stall still to follow
   * - BIST sequencer
     - core
     - a run, a start, a change at the pin, or the warm-up after reset
   * - mailbox data
     - sender's
     - a word is taken
   * - ring node registers
     - ring
     - an update from the core, a write, or the fall-back to reset values
   * - ring reload control
     - ring
     - settling after reset, or a reload in either direction

These flops stay on the free-running clocks:

* the synchronizers and the reset synchronizers,
* the handshake flops of both mailboxes,
* the ring's command path, which copies the ring inputs at every edge,
* the high-water stall flop and the ``bist_done`` and ``bist_fail``
  registers.

With the netlist of this writing they are 155 of the top's 3,472 flops, so
98.8% of the design's 12,588 flops are behind a gate. In the idle part of
the workload every top gate is closed but those of the status mailbox and
of ring node 2, which take the status snapshot about once in 28 core cycles.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value and source
   * - register-to-register stage, slow corner
     - 8.47 ns less 0.25 ns uncertainty and 5% derate, about 7 ns of logic
       and wire
   * - SRAM read paths
     - clock-to-output 5.14 ns (256x16), 5.32 ns (256x32), 6.62 ns
       (512x32) at slow; every DOUT goes into a register at the macro's
       pins and the mux follows
   * - SRAM clocks
     - about 0.95 ns early from the tree, for data hold into the macros
       (up to 1.04 ns at slow, 0.39 ns at fast) and to give the reads that
       time back
   * - planned size
     - about 15,200 placed cells a lane and 26,200 at the top, about
       87,000 in all; these are the measured sizes of the frozen RTL, which
       replace the first estimate of 14,000 a lane (First synthesis and the
       choice of N, in the run records). The limits' cell counts are
       ceilings at twice each level's estimate, not the planned size.
   * - lane outline
     - 2:1 rectangle at 53% utilization of the placed design; width
       ``sqrt(2 (placed cell area + 211,300 um2) / 0.53)``. At the RTL
       freeze the outline is fixed, and the die area must stay within
       915,000 and 951,000 um2 (52% to 54% utilization); the top's die
       must stay at most 6,400,000 um2
   * - lane channels
     - 30 um between the lanes of a row
   * - IR budget per rail
     - 2% at 1.25 times full-load power: lane 0.4% and top 1.2% at the
       workload's own power, since the levels' drops add
   * - block emission
     - at most 345 bits, so it always fits the 464 data bits of an empty
       packet
   * - full-load duty
     - incompressible data gives one 260-bit block and 204 fill bits per
       packet (44% fill); four lanes then need four words a cycle and the
       output gives one, so the inputs accept about a quarter of the
       cycles

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers of its
clock, so the budgets hold whatever insertion delay the tree ends up with.
Every input, clocks included, is driven by ``sg13g2_buf_4``, and every output
drives 10 fF. The minimum delay is 0 ns on every port, which keeps a hold
check on every clocked pin.

At the top the functional budgets are the specification's. The ports that it
leaves to us are set as follows:

* ``bist_done`` and ``bist_fail`` leave core registers and get the packet
  budget.
* Scan ports get 40% of their group's period on the tester's side in shift
  and capture mode (8.0 ns), against the scan clock of the group that the
  chain belongs to. In func and bist mode the chains hold still, the scan
  inputs reach only SCD pins that ``scan_en`` masks and nothing samples the
  scan outputs, so they keep a nominal 1.0 ns on ``core_clk`` to stay
  constrained.
* ``bist_en``, ``core_rst_n`` and ``ring_rst_n`` are asynchronous. Each is
  bounded by one period of the clock of its synchronizer (8.47 ns, 8.47 ns
  and 40 ns) with no hold check. In shift mode the tester holds both resets
  inactive. In capture mode, where the synchronizers are bypassed, they are
  timed as inputs at 6.0 ns against the scan clock of every group, like
  ``scan_en``, because the tester may move them inside a pattern and
  ``core_rst_n`` reaches the lane registers directly. At the top the lane
  clocks have no registers of their own, so the budget counts from the lane
  pins, and the removal arc of the lane's ``rst_n`` pin needs the hold cells
  that the top's repair gives the reset wires.
* ``scan_en`` changes only while every scan clock is still, after the last
  shift pulse and before the capture pulse, and back after it. The tester
  drives it on the 20 ns scan period, like the scan inputs, with the same 40%
  share (8.0 ns) against the clock of each group. Capture mode leaves it free
  and times it, and every other mode holds it by case analysis. Its buffer
  tree, from the south pin across the top and through each lane to every SE
  pin, clock-gate test enable and SRAM enable, then has 20 - 8.0 - 0.25 =
  11.75 ns. Of these the top's part up the channel to the lane pins is given
  3 ns, so the lanes see it at 11.0 ns and keep 8.75 ns for their own tree.
  The layout times it on ``core_clk`` with the scan ports' nominal 1 ns
  (7.22 ns for the tree at the top, 2.72 ns in the lane), so the tree it
  builds fits capture mode by a wide margin, and gets its hold repair.
* The tester's window for ``scan_en`` follows from the same spacing. Every
  pin that ``scan_en`` reaches samples on a rising edge, and in shift the
  edges are staggered, so the change must keep clear of the last shift edge
  of every group and of the capture pulse. The tester therefore leaves one
  cycle after the last shift cycle in which no clock rises. ``scan_en`` falls
  2.5 to 8.0 ns into it and rises 2.5 to 8.0 ns into the capture cycle, after
  the pulse at its start, and the next load shifts from the cycle after. Each
  change then comes at least 2.5 ns after the last rising edge of every group
  and at least 12 ns before the next, a spacing that capture mode times
  against the aligned clocks as well. The 2.5 ns start keeps the window inside
  capture mode's own at every corner, since at the top the budget counts from
  the mean arrival at the registers (about 2.0 ns at slow). Without the empty
  cycle a fall would have to come between lane3's last edge at 16 ns and a
  capture pulse 4 ns later, where the tree leaves 1.3 ns at slow and 0.4 ns
  common to both corners.
* In shift and capture mode every functional port keeps its budget against
  ``scan_clk_top``, except the ring ports. Their 18 ns is 45% of the ring's
  40 ns period, and the tester drives them on the 20 ns scan period, so they
  keep the same share (9 ns). An absolute 18 ns would leave 2 ns for a wire
  that runs from the south edge up the channel to the spine.

.. list-table:: Top-level port budgets (outside share of the period)
   :header-rows: 1
   :widths: 40 15 15 30

   * - ports
     - input
     - output
     - clock
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``
     - 3.4 ns
     -
     - ``core_clk``
   * - ``s_axis_tready``
     -
     - 3.8 ns
     - ``core_clk``
   * - ``m_axis_*``
     - 4.2 ns
     - 4.2 ns
     - ``core_clk``
   * - ``bist_done``, ``bist_fail``
     -
     - 4.2 ns
     - ``core_clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 18 ns
     - 18 ns
     - ``ring_clk``
   * - ``scan_in[4n+3:4n]``, ``scan_out[4n+3:4n]``
     - 40% (1.0 ns in func and bist)
     - 40% (1.0 ns in func and bist)
     - ``scan_clk_laneN`` (``core_clk`` in func and bist)
   * - ``scan_in[21:16]``, ``scan_out[21:16]``
     - 40% (1.0 ns in func and bist)
     - 40% (1.0 ns in func and bist)
     - ``scan_clk_top`` (``core_clk`` in func and bist)
   * - ``scan_en``
     - 40% (capture mode only)
     -
     - each group's scan clock (``core_clk`` in the layout)

Every lane port is registered next to its pin, so the lane needs only a
buffer, a short wire and the setup of the pin register. The top gets most of
the period, because its side of a lane port is a wire across the spine: the
input slices sit at the spine's west end, about 1.5 mm from the pins of the
east lanes, and the write buses cross the banks to every logic column. The
tightest path inside the lane is a raw valid (``s_tvalid``, ``rel_valid``,
``cfg_valid``) that also opens the root clock gate in the cycle it arrives.
The reset fans out to every register of the lane, so it arrives earlier and
leaves the lane half the period for its buffer tree. ``lane_id`` is tied at
the top and never switches; it is given a nominal 1 ns.

.. list-table:: Lane port budgets (outside share, every mode)
   :header-rows: 1
   :widths: 50 15 15 20

   * - ports
     - input
     - output
     - left to the lane
   * - ``s_tvalid``, ``s_tdata``, ``s_tuser``, ``wr_ready``, ``rel_*``,
       ``cfg_*``, ``bist_*`` inputs, ``scan_en``, ``scan_in``
     - 5.5 ns
     -
     - 2.72 ns
   * - ``scan_en`` in capture mode (20 ns)
     - 11.0 ns
     -
     - 8.75 ns
   * - ``s_tready``, ``wr_*`` outputs, ``stat_drops``, ``bist_fail``,
       ``scan_out``
     -
     - 6.0 ns
     - 2.22 ns
   * - ``rst_n``
     - 4.0 ns
     -
     - 4.22 ns
   * - ``lane_id``
     - 1.0 ns
     -
     - 7.22 ns

The share left to the lane is the period less the budget and the 0.25 ns of
setup uncertainty. In shift and capture mode the same budgets hold against
the 20 ns period. ``scan_en`` is timed at the lane only in the layout, at
5.5 ns, and in capture mode.

Budgets at 125 MHz
~~~~~~~~~~~~~~~~~~

The 125 MHz grade keeps every top-level budget in nanoseconds, since they are
wires and the neighbours' logic rather than fractions of our clock. Only the
bounds that are one core period become 8.0 ns (``bist_en`` and ``core_rst_n``,
and the crossings between ``ring_clk`` and ``core_clk``). The test modes keep
their 20 ns period, so the scan and ``scan_en`` budgets do not change.

The lane loses the whole 0.47 ns where its budgets stay. That is too much for
the inputs that open the root clock gate in the cycle they arrive (the raw
valids ``s_tvalid``, ``rel_valid`` and ``cfg_valid``, and ``bist_hold``,
``bist_en``, ``bist_valid`` and ``bist_clear``). The gate's clock pin sits at
the root of the tree, 1.69 ns ahead of the registers' mean arrival (0.09
against 1.78 ns at slow), and the budget counts from the mean, so these paths
keep only the period less budget, uncertainty, gate setup and that lead. On
release 1.1's routed lane timed at 8.0 ns they needed 2.59 ns
(``rel_valid`` at -0.342 ns against 5.5 ns). The top delivers them much
earlier than 5.5 ns. In the flat timing of release 1.1 at 8.0 ns every path
into a root gate met by at least 0.45 ns, so the top's side takes at most
5.5 - 0.342 - 0.45 = 4.71 ns. The grade gives these seven inputs 5.0 ns, which
leaves the lane 2.75 ns and the top about 0.3 ns.

.. list-table:: Lane port budgets at 125 MHz (8.0 ns)
   :header-rows: 1
   :widths: 50 15 15 20

   * - ports
     - input
     - output
     - left to the lane
   * - ``s_tvalid``, ``rel_valid``, ``cfg_valid``, ``bist_hold``,
       ``bist_en``, ``bist_valid``, ``bist_clear``
     - 5.0 ns
     -
     - 8.0 - 5.0 - 0.25 = 2.75 ns
   * - the other inputs, ``scan_en`` in the layout, ``scan_in``
     - 5.5 ns
     -
     - 8.0 - 5.5 - 0.25 = 2.25 ns
   * - ``scan_en`` in capture mode (20 ns)
     - 11.0 ns
     -
     - 8.75 ns
   * - ``s_tready``, ``wr_*`` outputs, ``stat_drops``, ``bist_fail``,
       ``scan_out``
     -
     - 6.0 ns
     - 8.0 - 6.0 - 0.25 = 1.75 ns
   * - ``rst_n``
     - 4.0 ns
     -
     - 8.0 - 4.0 - 0.25 = 3.75 ns
   * - ``lane_id``
     - 1.0 ns
     -
     - 6.75 ns

The flow also holds the grade's data nets to 0.8 ns of transition at slow.
The library's own limit is 2.5 ns, and on release 1.1's lane the coder's chunk
select from ``out_pointer`` ran through an ``sg13g2_nand4_1`` at 0.95 ns. Repair
had no reason to touch it while the path met at 8.47 ns.

Floorplan
---------

Lane
~~~~

The lane is a 2:1 rectangle sized for 53% utilization of the placed design,
macros included. The placed cell area is not known at the floorplan, so the
flow estimates it from the synthesized netlist: every flop is counted at the
area of its scan twin, and the sum grows by 17% for the clock tree and
repair. With the netlist of this writing:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - synthesized cells (macros aside)
     - 213,552 um2, 12,332 cells, 2,279 flops
   * - with the scan twins
     - 246,706 um2
   * - placed estimate (x 1.17)
     - 288,646 um2
   * - macros (two 256x16, one 256x32)
     - 211,308 um2
   * - width ``sqrt(2 (288,646 + 211,308) / 0.53)``
     - 1373.8 um, snapped to the 0.48 um site
   * - height
     - 688.0 um, snapped to the 3.78 um row
   * - core
     - 3.84 um (eight sites) and 3.78 um (one row) inside the outline

The width and height follow the netlist at every run, so these figures move
with the RTL. Every figure is printed in the floorplan log.

In the lane's own orientation the ports are on the north edge, which faces the
spine at the top. The even block store is placed in the south-west corner of
the core, mirrored (MX) so that its pins face up. The odd store stands 60 um
above it, unmirrored with its pins down, so the two face each other across a
row of registers for their read data and addresses. The context macro lies
along the south edge 64 um east of the stores (so that the rows between
them hold a TopMetal1 pair), mirrored with its pins up. No
macro is turned, so their vertical Metal4 supply bars cross the Metal5 straps.
Rows are cut 10 um around every macro.

Pins are on Metal4 along the north edge, in groups that keep their prefix
together. The groups take these shares of the edge from west to east:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - ports
     - share of the north edge
   * - ``s_*``
     - 0.02 to 0.16
   * - ``cfg_*``
     - 0.17 to 0.25
   * - ``stat_drops``
     - 0.26 to 0.31
   * - ``bist_*``
     - 0.32 to 0.39
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 0.40 to 0.44
   * - ``clk``, ``rst_n``, ``lane_id``
     - 0.46 to 0.50
   * - ``rel_*``
     - 0.52 to 0.55
   * - ``wr_*``
     - 0.58 to 0.98

Top
~~~

The top places the lanes 2x2 around a horizontal spine. The north lanes
(``u_lane0`` west, ``u_lane1`` east) are mirrored (MX), so that their ports
face the spine like those of the south lanes (``u_lane2``, ``u_lane3``). The
lanes of a row are 30 um apart, and 10 um from the core edge.

The spine holds the eight banks upright, turned so that their Metal4 supply
bars run east and west, with a 40 um corridor between the bank ends and the
lane edges. The banks form four facing pairs (0 and 1, 2 and 3, 4 and 5, 6
and 7 from west to east): the west bank of a pair is turned R90 and the east
one R270, so their pins face the 60 um logic column between them. The five
gaps between and beside the pairs are equal, and hold the input stage at the
west end, the scheduler and output at the east end and the ring, BIST and
clock logic at the centre.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - spine height: bank length and two corridors, 685.49 + 2 x 40
     - 765.5 um
   * - core width: two lanes, the channel and the clearances, 2 x 1373.8 + 30 + 2 x 10
     - 2797.4 um, snapped to the 0.48 um site
   * - core height: two lanes, the spine and the clearances, 2 x 688.0 + 765.5 + 20
     - 2162.2 um, snapped to the 3.78 um row
   * - supply ring between core and die edge: 2.5 um edge clearance, the
       ring 5 um outside the core, two 10 um lines 5 um apart
     - 32.5 um, snapped to 32.64 um (site) and 34.02 um (row), so the die is
       2861.8 x 2230.2 um

Samples enter on the west edge and packets leave on the east edge, both
within the spine. ``core_clk`` and ``core_rst_n`` sit on the spine's centre
line. Ring and test pins are on the south edge at the mouth of the channel
between the south lanes, ring pins to its west and test pins to its east,
since no top-level wire can cross a lane.

Scan
~~~~

Flops are swapped for their scan twins right after the floorplan, with SCE
on ``scan_en``. The same step moves the test enable of every clock gate that
synthesis inferred to ``scan_en``, because synthesis leaves it tied low. After
a first global placement the flops are stitched by location: they are taken
row by row in a serpentine and cut into equal runs, four chains in each lane
and six at the top (``scan_in[21:16]``). The chains of a group differ by one
flop at most, and the chain counts keep every chain of the design within 5%
of every other: 2,279 lane flops give chains of 569 and 570, and 3,472 top
flops give chains of 578 and 579. At the top no chain ends on the first stage of a synchronizer.
The chain order is written beside each placement (``scan_chains.txt``), and
the routed netlist's chains, with each chain's group, scan clock and the
shift and capture rules, go to the scan chain description that is handed
off with each level (``ldc_lane_scan.txt``, ``ldc_top_scan.txt``).

While ``scan_en`` is high, every SRAM's enables are held low. The chains
carry random data through the registers that drive the enables, and without
this the 20 macros would be read and written on most shift edges, which put
a fifth of the shift power into them and the top's shift drop over its
limit.

Ties and antenna diodes
-----------------------

Tied pins share their tie cells. A tie drives at most eight pins of its value, the
library's fanout limit, all inside a 40 x 40 um box with the tie at its centre, so
a bank's 166 tied pins (bit masks, the unused write data and enables, ``A_DLY`` and
``B_DLY`` held at 1 as the datasheet asks) take about 32 ties instead of one each.

Antenna diodes are placed by the router's repair alone, on nets that break the
kit's ratios. The lane's abstract gives every pin the gate or diffusion area behind
it and the metal the lane has put on it, so nets that cross a lane's edge are judged
like any other. A tied net never needs a diode, because the tie's diffusion joins it
at the first metal.

Power grid
----------

Signals use Metal1 to Metal5, and the supply uses TopMetal1 and TopMetal2.

In the lane, Metal1 rails (0.44 um) under every row join TopMetal1 straps
directly. The straps are 4 um wide, one VDD and one VSS every 60 um, 30 um
apart, and they are the lane's supply pins. Over each macro, 2 um Metal5
straps every 20 um cross the macro's vertical Metal4 bars (``VDD!``,
``VDDARRAY!``, ``VSS!``) and join the TopMetal1 straps above.

At the top, a ring of 10 um TopMetal2 (north and south) and TopMetal1 (west
and east) lines, 5 um apart and 5 um outside the core, surrounds the core.
TopMetal2 straps 10 um wide run east and west over the whole die, one VDD and
one VSS every 60 um with 20 um between them, and end on the outer TopMetal1
lines. The kit asks 5 um between TopMetal2 lines wider than 5 um that run side
by side for over 50 um, and the closest such pair is the ring's, at exactly
5 um. Every TopMetal2 shape keeps at least half of that (2.5 um) from the die
edge, so that a neighbour that does the same meets the rule: the outer ring lines are
4.02 um from the north and south edges and the straps end 2.64 um from the west
and east edges (make tm2-spacing on the layout of commit ecc2c13).

TopMetal1 straps, 4 um wide in pairs 6 um apart, run wherever no lane is: in
the spine and in the two lane channels. The pattern repeats every 55 um from
the pair centred on the lane channel. The logic columns between the banks of a
pair lie 329.6 and 988.8 um from the channel, within 1.5 um of six and 18
pitches, so each column holds a whole pair. The banks' turned Metal4 bars join
the TopMetal1 straps above them, four pairs over each bank. The channel straps
are the only TopMetal1 that joins the north and south ring lines between the
corners. They meet the ring lines with the same 5x2 TopVia2 array as the
TopMetal2 straps, because the ring lines are as wide as the straps. The lanes'
TopMetal1 pins join the TopMetal2 straps that cross them, through a macro grid
with connections only.

Supply enters at six TopMetal2 taps per rail, three on the north side of the
ring and three on the south side, each at the middle of a third of the core
width. They are the ``power.sources`` of the static drop analysis.

The vertical path from the taps to the spine runs through the lanes' own
TopMetal1 straps if sign-off treats them as conductors, about 24 pairs a
lane. If it treats them as sinks only, the path is the ring's vertical sides
and the channel pairs alone, some 1 ohm a rail over 1.1 mm, which would miss
the top's 1.2% budget. The first drop analysis of the top decides which case
holds, and the top's own vertical straps are sized for it then.

Interface specification
=======================

The LDC is seen by chip integration as one top level, ``ldc_top``, and by
the floorplan as that top with four copies of one hardened partition,
``ldc_lane``. This document gives every port and register of both levels,
and the outcome wherever two requests can meet on one address or resource.
The coding itself, the packet format and the sizes are in the plan (LDC
design plan).

All times are in cycles of the clock that times the port. Every port
register sits next to its pin. A valid/ready interface follows AXI4-Stream:
a transfer happens at a rising edge where valid and ready are both high, and
valid never falls before its transfer except under reset.

Top level ports
---------------

Samples (west edge), clock ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``s_axis_tdata[63:0]``
     - in
     - input *i* carries its 16-bit sample in bits ``[16i+15:16i]``,
       unsigned
   * - ``s_axis_tuser[27:0]``
     - in
     - input *i* carries the 7-bit channel number *c* in bits
       ``[7i+6:7i]``; input *i* serves channels with ``c mod 4 = i``
   * - ``s_axis_tvalid[3:0]``
     - in
     - one valid per input
   * - ``s_axis_tready[3:0]``
     - out
     - one ready per input; driven from a register

Input *i* feeds lane *i*. The channels of a lane arrive in round-robin
order of their local index ``c[6:2]``: 0, 1, ..., 31, 0, 1, ... A frame is
16 such rounds (512 samples). Sample *s* (0 to 15) of local channel *ch* is
frame position ``p = 32 s + ch``.

``s_axis_tready[i]`` is low while the core reset is applied, until the core
configuration is valid after it (Resets), while the high-water stall is set,
while BIST runs, and while the lane's block store is full. With
``m_axis_tready`` high, ``TB_RATE`` at 256 or more and ``m_axis`` sending a
word in at most half of the cycles, a full block store holds its input for
at most 512 cycles: a write of the next frame waits only for reads of the
frame before (plan, Read and write order, rule 2), and the coder reads its
32 blocks at one every 16 cycles. Where the output falls behind the coded
packets, because ``TB_RATE`` or ``m_axis_tready`` holds it back or because
it sends a word in every cycle, the coder also waits for a free packet slot
of its channel, so the input is held until a slot of that channel has been
sent. ``s_axis_tready`` falls asynchronously with ``core_rst_n``, so no
sample is taken in any cycle in which the core reset is low.

The high-water stall is timed from the write of a packet's last word into a
bank. If that write at core edge *t* brings some bank's count of full slots
to ``HW_MARK``, the bank's high flag is set at edge *t + 1*, the stall at
edge *t + 2*, and every ``s_axis_tready`` is low after edge *t + 3*. Each
input therefore takes at most three more samples, at edges *t + 1* to
*t + 3*. The stall clears in the same way, three edges after the release
that leaves no bank at its mark. The flags follow each bank's count against
``HW_MARK`` at every edge, so a new ``HW_MARK`` alone can set or clear them
and the stall. For a write that reaches the core at edge *e*, the flags
change at edge *e + 1*, the stall at *e + 2*, and ``s_axis_tready`` after
edge *e + 3*. The bank write is not seen at a
pin, so assertions in the RTL check this timing.

Packets (east edge), clock ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``m_axis_tdata[31:0]``
     - out
     - packet word; byte *4w* of the packet in ``[31:24]``
   * - ``m_axis_tvalid``
     - out
     - word valid
   * - ``m_axis_tready``
     - in
     - formatter ready
   * - ``m_axis_tlast``
     - out
     - high on word 15 of every packet

Every packet is exactly 16 words. The words of one packet are sent in
order and without words of another packet between them, but
``m_axis_tvalid`` may be low between two of them while the token bucket is
empty. The packets of one channel leave in the order of their sequence
count. The order between channels is free: it depends on when their slots
fill and on the scheduler's round-robin pointer, and a checker must not
assume one. No word leaves in a cycle in which ``core_rst_n`` is low.

Output rate
~~~~~~~~~~~

The token bucket (``TB_RATE``, ``TB_DEPTH``) paces the scheduler's reads of
packet words. It gains ``TB_RATE``/256 of a word at every ``core_clk`` edge
up to its size *D* (``TB_DEPTH``, 0 counting as 1). A word is read only while
the bucket holds at least one whole word, and each read takes one word. At
most five words are between a read and ``m_axis``. With
*R* = min(``TB_RATE``, 256), these bounds follow:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - words sent on ``m_axis`` in *W* consecutive cycles
     - bound
   * - in any window
     - at most floor((256 *D* + *R W*) / 256) + 5
   * - while complete packets wait and ``m_axis_tready`` is high
     - at least *R W* / 256 - 7

The second bound allows for the five words in flight and for the bucket's
remainder, which stays below two words while words are read.

Register ring (south edge), clock ``ring_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``ring_clk``
     - in
     - 25 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asynchronous assertion
   * - ``ring_in_valid``
     - in
     - a command enters the ring at this edge
   * - ``ring_in_write``
     - in
     - 1 write, 0 read
   * - ``ring_in_addr[5:0]``
     - in
     - register address
   * - ``ring_in_data[15:0]``
     - in
     - write data (ignored on a read)
   * - ``ring_out_valid``
     - out
     - a command leaves the ring
   * - ``ring_out_write``
     - out
     - the command's write bit
   * - ``ring_out_ack``
     - out
     - 1 if a node took the command
   * - ``ring_out_addr[5:0]``
     - out
     - the command's address
   * - ``ring_out_data[15:0]``
     - out
     - read data, or else the data as sent

Test and BIST (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``test_mode``
     - in
     - static; 1 selects the scan clocks and bypasses the reset
       synchronizers
   * - ``scan_en``
     - in
     - 1 shifts the chains
   * - ``scan_clk_top``
     - in
     - shift and capture clock of the top group (core and ring registers)
   * - ``scan_clk_lane0`` .. ``scan_clk_lane3``
     - in
     - shift and capture clock of lane 0 to 3
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - in, out
     - bits ``4n`` to ``4n+3`` are lane *n*'s chains, bits 16 to 21 the
       top's; outputs are tied low in the RTL until insertion
   * - ``bist_en``
     - in
     - asynchronous; a rising edge starts memory BIST (Memory BIST)
   * - ``bist_done``
     - out
     - 1 once a BIST run has ended, until the next start or core reset
   * - ``bist_fail``
     - out
     - 1 if any macro failed in the last run

Memory BIST
~~~~~~~~~~~

A run is March C- (10 operations per address) over addresses 0 to 511,
done twice with the port order swapped, so it has 10,240 cycles of March
operations. ``bist_en`` passes a two-flop synchronizer and an edge detector.
It must be high for at least two ``core_clk`` cycles, and low for at least
two before the rising edge that starts a run. A level that stays high
starts nothing more, and a rising edge while a run is going on is ignored.

Take E0 as the first ``core_clk`` edge that samples ``bist_en`` high. If
the packet store holds no complete packet and ``m_axis`` is idle,
``bist_done`` falls at edge E0 + 3 (if it was high) and rises at edge
E0 + 10,271, with ``bist_fail`` and the result bits valid at the same edge:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - edges after E0
     - count
     - step
   * - 1 to 2
     - 2
     - synchronizer and start
   * - 3 to 4
     - 2
     - the scheduler seen idle twice
   * - 5 to 7
     - 3
     - functional enables held, ``BIST_EN`` raised, settle
   * - 8 to 10,247
     - 10,240
     - both March passes
   * - 10,248 to 10,249
     - 2
     - last operation done, ``BIST_EN`` lowered
   * - 10,250 to 10,265
     - 16
     - compares land and the fail bits are collected
   * - 10,266 to 10,269
     - 4
     - data-path reset
   * - 10,270 to 10,271
     - 2
     - done in the core, then at the pin

A packet that is being sent when the run starts is finished first.
``bist_done`` then rises at the later of E0 + 10,271 and the 10,269th edge
after the transfer of the packet's last word. A start by ``CTRL`` lowers ``bist_done``
at the fifth ``core_clk`` edge after the ring edge that takes the write
(Ring protocol). ``bist_fail`` is high exactly while ``bist_done`` is high
after a run in which a macro failed, and the result registers name the
failing macros.

Clocks and resets (west edge, spine centre line)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``core_clk``
     - in
     - 118 MHz (8.47 ns)
   * - ``core_rst_n``
     - in
     - core reset, active low, asynchronous assertion

Supply
~~~~~~

``VDD`` and ``VSS`` enter at three TopMetal2 taps per rail on the north edge
and three on the south edge.

Lane partition ports
--------------------

All lane ports are on the long edge that faces the spine and are timed by
``clk``. Every input is captured by a register at its pin, and every output
is driven by one. The lane accepts an event on ``rel_``, ``cfg_`` and
``bist_`` in every cycle, including the first cycle after its clock gate
has been closed.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - ``core_clk`` in func and bist mode, ``scan_clk_laneN`` under
       ``test_mode``
   * - ``rst_n``
     - in
     - data-path reset, active low, asynchronous assertion; see below
   * - ``lane_id[1:0]``
     - in
     - tied at the top; the lane serves channels with ``c[1:0] = lane_id``
   * - ``s_tvalid``, ``s_tready``
     - in, out
     - sample handshake
   * - ``s_tdata[15:0]``, ``s_tuser[6:0]``
     - in
     - sample and its channel number *c*
   * - ``wr_valid``, ``wr_ready``
     - out, in
     - packet word handshake
   * - ``wr_bank[2:0]``
     - out
     - ``(c[4:2] + 2 c[1:0]) mod 8``
   * - ``wr_addr[8:0]``
     - out
     - ``{c[1:0], c[6:5], slot, word[3:0]}``
   * - ``wr_data[31:0]``
     - out
     - packet word
   * - ``wr_last``
     - out
     - 1 on word 15; the slot is full once this word is written
   * - ``rel_valid``, ``rel_chan[4:0]``
     - in
     - one slot of local channel ``rel_chan`` has been read out
   * - ``cfg_valid``, ``cfg_addr[3:0]``, ``cfg_data[15:0]``
     - in
     - configuration write (Lane configuration)
   * - ``stat_drops[15:0]``
     - out
     - samples dropped by the channel check, saturating at 65535
   * - ``bist_hold``
     - in
     - forces every functional memory enable of the lane low
   * - ``bist_en``
     - in
     - drives BIST_EN of the lane's three macros
   * - ``bist_valid``, ``bist_write``, ``bist_port``, ``bist_data``
     - in
     - one March operation: write or read, port order, background bit
   * - ``bist_addr[7:0]``
     - in
     - March address
   * - ``bist_clear``
     - in
     - clears the sticky fail bits
   * - ``bist_fail[2:0]``
     - out
     - sticky fail bit of the even store, odd store and context macro
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - four chains; outputs tied low in the RTL until insertion
   * - ``VDD``, ``VSS``
     - supply
     - TopMetal1 straps

The lane has no reset synchronizer of its own. ``rst_n`` must be low across
at least one rising edge of ``clk`` and must rise synchronously to ``clk``,
within the pin's 4.0 ns input budget (plan, Port budgets). The top drives it
from its data-path reset synchronizer, which holds it low from
``core_rst_n`` falling to the second ``core_clk`` edge after ``core_rst_n``
rises, and for six cycles at the end of BIST (four of data-path reset and
two of the synchronizer).

Lane configuration
~~~~~~~~~~~~~~~~~~

A ``cfg_`` write takes effect at the edge after it is captured. Reset values
are in brackets.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - cfg_addr
     - field
     - meaning
   * - 0 to 7
     - ``cfg_data[3:0]`` [all 1]
     - enables of local channels ``4a`` to ``4a+3`` (bit *b* is local
       channel ``4a+b``)
   * - 8
     - ``cfg_data[5:0]`` [0]
     - reference interval in blocks, 1 to 63; 0 means 64
   * - 9 to 15
     - none
     - ignored

The top sends a lane the enables that belong to it: for ring register
``CHAN_EN[a]`` with data *d*, lane *n* receives ``cfg_addr = a`` and
``cfg_data[3:0] = {d[12+n], d[8+n], d[4+n], d[n]}``, since bit *b* of
``CHAN_EN[a]`` is channel ``16a + b``.

Register map
------------

Registers are 16 bits wide and reached over the ring. Bits above a
field read as 0. A write to a
read-only or unused address, and any access to an address that no node
owns, returns ``ring_out_ack = 0``. A read of an unused address inside a
node's range, or of ``CTRL``, returns ack 1 and data 0. Writing 0 to
``CTRL`` is taken and does nothing. Reset values are in brackets.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - addr
     - name
     - access
     - fields
   * - 0x00
     - ``CTRL``
     - W
     - ``[0]`` writing 1 starts memory BIST; reads 0
   * - 0x01
     - ``REF_INTERVAL``
     - RW
     - ``[5:0]`` [0] blocks per reference interval, 0 means 64
   * - 0x02
     - ``TB_RATE``
     - RW
     - ``[8:0]`` [256] tokens added per cycle, in 1/256 word; 256 or more
       is one word per cycle. 0 adds none: the bucket keeps what it holds,
       that many more words leave, and the output then stops, also in
       mid-packet, until ``TB_RATE`` is raised. A BIST start waits for such
       a packet, also when the output stopped between two packets, since
       the next packet has then been chosen.
   * - 0x03
     - ``TB_DEPTH``
     - RW
     - ``[7:0]`` [64] bucket size in words; 0 counts as 1. A bucket that
       holds more than a new size is cut to it at the next edge
   * - 0x04
     - ``HW_MARK``
     - RW
     - ``[5:0]`` [24] bank occupancy in slots that sets the high-water
       stall; 0 counts as 32. A bank has 32 slots, so 33 to 63 never set
       the stall.
   * - 0x08 to 0x0F
     - ``CHAN_EN[0..7]``
     - RW
     - ``[15:0]`` [0xFFFF] bit *b* of ``CHAN_EN[a]`` enables channel
       ``16a + b``
   * - 0x10
     - ``BIST_STATUS``
     - R
     - ``[0]`` done, ``[1]`` fail, ``[2]`` running
   * - 0x11
     - ``BIST_RESULT_LO``
     - R
     - ``[15:0]`` fail bits of macros 0 to 15
   * - 0x12
     - ``BIST_RESULT_HI``
     - R
     - ``[3:0]`` fail bits of macros 16 to 19
   * - 0x14 to 0x17
     - ``DROPS[0..3]``
     - R
     - ``[15:0]`` lane *n*'s ``stat_drops``
   * - 0x18
     - ``HW_STATUS``
     - R
     - ``[7:0]`` bank high flags, ``[8]`` stall

Macro numbers: lane *n* has macros ``3n`` (even samples), ``3n+1`` (odd
samples) and ``3n+2`` (context); bank *b* is macro ``12 + b``.

The core sends the status registers to the ring as one snapshot, again and
again. A read that reaches node 2 (Ring protocol) 14 ``ring_clk`` cycles or
more after a change in the core returns the new value. For ``DROPS`` the
change counts from the transfer of the dropped sample on ``s_axis``, or,
where the sample waits in the input slice while its lane is held, from the
edge at which the slice passes it on, which is not seen at a pin. For
``BIST_STATUS`` and the results it counts from the ``core_clk`` edge before
the one that changes ``bist_done``. After a core reset the cleared values
are shown 14 ring cycles after ``core_rst_n`` rises. After a ring reset the
ring takes no read before its own reload has ended (Resets), and the first
status update after the reset may carry a snapshot taken before it. A read
captured at ``ring_in`` 8 ring edges or more after the capture of the first
read that the ring acknowledges after the reset returns the core's values.

Ring protocol
-------------

The ring is a chain of three nodes on ``ring_clk``: node 0 owns 0x00 to
0x07, node 1 owns 0x08 to 0x0F and node 2 owns 0x10 to 0x1F. A command
captured at ``ring_in`` at edge *t* is served by node 0 at edge *t + 1*, by
node 1 at *t + 2* and by node 2 at *t + 3*, and is driven on ``ring_out``
after edge *t + 4*. Commands may enter at every edge.

A node takes a command in its range when its registers are valid (Resets)
and, for a write, when its crossing to the core is free. The crossing is
busy while either side reloads and after each taken write until its
handshake has ended. A write captured 7 or more edges after the capture of
the last write taken is itself taken, as long as neither side reloads.
After a core reset, a write captured 7 or more ring edges after
``s_axis_tready`` rises is taken. If
writes to two nodes would be taken at one edge, the command further along
the ring wins and the other goes on with ack 0. It then sets the ack bit; a
read replaces the data with the register's value. A write that
is not taken changes nothing and is sent on with ack 0, so the controller
sends it again. A read that follows a taken write returns the new value at
once.

A write captured at ring edge *t* reaches the core's copy at the third
``core_clk`` edge after ring edge *t + 1*, which is within 7.8 core cycles
of edge *t*, and a ``cfg_`` write of it reaches the lanes' copies three core
edges later. Every frame whose first sample is transferred on ``s_axis``
after ring edge *t + 3* is coded with it. A frame that starts earlier is coded
with the old or the new value, as its first write comes before or after the
change reaches the lane. A write of 1 to ``CTRL`` lowers
``bist_done`` two edges after it reaches the core, at the fifth ``core_clk``
edge after ring edge *t + 1*.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 160 ns (4 ``ring_clk`` cycles, 19 ``core_clk`` cycles)
     - the data path, the core's configuration copies and the BIST
       sequencer; keeps the ring's registers
   * - ``ring_rst_n``
     - 160 ns (4 ``ring_clk`` cycles), and at power-up at least five
       rising edges of ``ring_clk``
     - the ring's registers and its side of the crossing; the core runs on
       with its copies

Both need their clock running while applied. The length lets the other
side of the configuration crossing see its handshake fall. The ring's
command stages have no reset, so at power-up ``ring_rst_n`` must span five
``ring_clk`` edges to clear them. ``ring_out`` is then meaningful from the
first edge after the release. Each reset may
be asserted in any cycle, also during a transfer across the crossing or the
other side's reload, with the outcomes below.

Each domain keeps a configuration-valid flag, cleared by its own reset and
set only after a complete load:

* After a core reset, the core reloads every configuration register from
  the ring if the ring is valid. ``s_axis_tready`` stays low until the
  load is complete and the lanes have been sent their configuration, at
  most 80 ``ring_clk`` cycles after ``core_rst_n`` rises (twelve registers
  at about six crossing cycles each, and the lanes' writes). Where
  ``core_rst_n`` falls while the core still reloads after an earlier core
  reset, the bound is 152 cycles, because the ring first finishes the
  stream that the reset cut (another twelve registers at about six
  crossing cycles each).
* After a ring reset, the ring reloads every configuration register from
  the core if the core is valid, and takes no command until then, at most
  80 ``ring_clk`` cycles after ``ring_rst_n`` rises (the core's twelve
  registers at about six crossing cycles each, and the synchronizers).
  Where ``ring_rst_n`` falls while the ring still reloads after an earlier
  ring reset, the bound is 152 cycles, because the core first finishes the
  stream that the reset cut (another twelve registers at about six
  crossing cycles each).
* If neither side is valid (both reset, or one reset during the other's
  load), the ring takes its reset values and becomes valid, and the core
  then loads from it. A write is taken only once the core has loaded them.
  The ring takes a write, and ``s_axis_tready`` is high, at most 80
  ``ring_clk`` cycles after the later of the two pins rises.

A load interrupted by the other side's reset is started again from its
first register. A reset of one side during the other side's reload leaves
both sides with either the configuration from before or the reset values in
every register, never a mix. It is the configuration from before if the
reloading side had become valid before the reset. Commands offered to the
ring while it is in reset or not valid pass through with ack 0. A command
in the ring when ``ring_rst_n`` falls still leaves ``ring_out`` after edge
*t + 4*, with ack 0. The ring's status registers read 0 until the
first status update after a ring reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two or more lanes write one bank in one cycle
     - the bank's arbiter grants one lane a cycle in round-robin order
       (lane after the last granted first); the others wait with their
       word held
   * - a write and a read of one SRAM address in one cycle
     - never happens: the block store's schedule, the bank slot flags and
       the context hazard rule (plan) exclude it, and assertions check it
   * - a release and a refill of one slot
     - a lane writes a slot only while it holds a credit for it; the
       credit returns with the release, after the scheduler's last read
       of the slot, so the refill starts at least one cycle after it
   * - a release and a new packet's header in one lane on one edge
     - both count, whether they are of one channel or of two: the released
       channel gets its credit back and the new packet's channel gives one
       up
   * - a ring write and a core update of one register
     - configuration registers are written only from the ring; status
       registers only from the core. A write in flight when the core
       reloads is either in the reload or applied after it, never lost
       while its ack is 1
   * - a ring write and a ring reset
     - a write whose ack has left the ring is in the core's copy, or the
       core is reset too; a write cut by the reset before its ack may or
       may not reach the core, and both sides hold the same value after the
       reload
   * - BIST and traffic
     - a start stalls every input, lets the packet being sent finish, and
       starts no other; the stored samples and packets are lost and the
       data path is reset at the end
   * - two BIST starts
     - a start while BIST runs is ignored
   * - a BIST start and a core reset
     - a start whose ack has left the ring has started a run, or the core
       has been reset too, which ends the run or loses the start
   * - packets of two channels on ``m_axis``
     - the order is free (Packets); the packets of one channel keep their
       order
   * - ``cfg_`` enable change and a frame
     - a lane samples its channel enables at each frame's first write and
       uses that copy for all of the frame's blocks; the change takes
       effect at the next frame
   * - a TUSER mismatch and the block store
     - see the plan (Input and resynchronization)

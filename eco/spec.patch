diff --git a/doc/interface.rst b/doc/interface.rst
index da6b13b..e8af720 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -208,7 +208,7 @@ Test and BIST (south edge)
      - 1 once a BIST run has ended, until the next start or core reset
    * - ``bist_fail``
      - out
-     - 1 if any macro failed in the last run
+     - 1 while ``bist_done`` is high after a run in which a macro failed
 
 Memory BIST
 ~~~~~~~~~~~
@@ -259,11 +259,11 @@ E0 + 10,271, with ``bist_fail`` and the result bits valid at the same edge:
 
 A packet that is being sent when the run starts is finished first.
 ``bist_done`` then rises at the later of E0 + 10,271 and the 10,269th edge
-after the transfer of the packet's last word. A start by ``CTRL`` lowers ``bist_done``
-at the fifth ``core_clk`` edge after the ring edge that takes the write
-(Ring protocol). ``bist_fail`` is high exactly while ``bist_done`` is high
-after a run in which a macro failed, and the result registers name the
-failing macros.
+after the transfer of the packet's last word. A start by ``CTRL[0]`` lowers
+``bist_done`` two ``core_clk`` edges after the write reaches the core (Ring
+protocol). ``bist_fail`` is high exactly while ``bist_done`` is high after
+a run in which a macro failed, and the result registers name the failing
+macros.
 
 Clocks and resets (west edge, spine centre line)
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -413,8 +413,9 @@ Registers are 16 bits wide and reached over the ring. Bits above a
 field read as 0. A write to a
 read-only or unused address, and any access to an address that no node
 owns, returns ``ring_out_ack = 0``. A read of an unused address inside a
-node's range, or of ``CTRL``, returns ack 1 and data 0. Writing 0 to
-``CTRL`` is taken and does nothing. Reset values are in brackets.
+node's range, or of ``CTRL``, returns ack 1 and data 0. A write to
+``CTRL`` with ``[1:0]`` = 0 is taken and does nothing. Reset values are in
+brackets.
 
 .. list-table::
    :header-rows: 1
@@ -427,7 +428,9 @@ node's range, or of ``CTRL``, returns ack 1 and data 0. Writing 0 to
    * - 0x00
      - ``CTRL``
      - W
-     - ``[0]`` writing 1 starts memory BIST; reads 0
+     - ``[0]`` writing 1 starts memory BIST, ``[1]`` writing 1 clears
+       ``HW_STATUS[10:9]``. A write of 3 does both, the clear first (Stall
+       and drop records). Reads 0
    * - 0x01
      - ``REF_INTERVAL``
      - RW
@@ -476,24 +479,109 @@ node's range, or of ``CTRL``, returns ack 1 and data 0. Writing 0 to
    * - 0x18
      - ``HW_STATUS``
      - R
-     - ``[7:0]`` bank high flags, ``[8]`` stall
+     - ``[7:0]`` bank high flags, ``[8]`` stall, ``[9]`` stall seen,
+       ``[10]`` drop seen
 
 Macro numbers: lane *n* has macros ``3n`` (even samples), ``3n+1`` (odd
 samples) and ``3n+2`` (context); bank *b* is macro ``12 + b``.
 
 The core sends the status registers to the ring as one snapshot, again and
 again. A read that reaches node 2 (Ring protocol) 14 ``ring_clk`` cycles or
-more after a change in the core returns the new value. For ``DROPS`` the
-change counts from the transfer of the dropped sample on ``s_axis``, or,
-where the sample waits in the input slice while its lane is held, from the
-edge at which the slice passes it on, which is not seen at a pin. For
-``BIST_STATUS`` and the results it counts from the ``core_clk`` edge before
-the one that changes ``bist_done``. After a core reset the cleared values
-are shown 14 ring cycles after ``core_rst_n`` rises. After a ring reset the
-ring takes no read before its own reload has ended (Resets), and the first
-status update after the reset may carry a snapshot taken before it. A read
-captured at ``ring_in`` 8 ring edges or more after the capture of the first
-read that the ring acknowledges after the reset returns the core's values.
+more after a change in the core returns the new value. For ``DROPS`` and
+for drop seen (Stall and drop records) the change counts from the transfer
+of the dropped sample on ``s_axis``, or, where the sample waits in the input
+slice while its lane is held, from the edge at which the slice passes it on,
+which is not seen at a pin. For stall seen it counts from the ``core_clk``
+edge that sets the high-water stall. For ``BIST_STATUS`` and
+the results it counts from the ``core_clk`` edge before the one that changes
+``bist_done``. After a core reset the cleared values are shown 14 ring
+cycles after ``core_rst_n`` rises. After a ring reset the ring takes no read
+before its own reload has ended (Resets), and the first status update after
+the reset may carry a snapshot taken before it. A read captured at ``ring_in`` 8
+ring edges or more after the capture of the first read that the ring
+acknowledges after the reset returns the core's values.
+
+Stall and drop records
+~~~~~~~~~~~~~~~~~~~~~~
+
+A read sees the core only through the snapshot, so a high-water stall of a
+few core cycles can start and end between two snapshots and never show in
+``HW_STATUS[8]``. From release 1.1 the core keeps two sticky records and
+sends them in the snapshot as ``HW_STATUS[9]`` (stall seen) and
+``HW_STATUS[10]`` (drop seen). At every ``core_clk`` edge each record takes
+the value
+
+    seen = set or (seen and not clear)
+
+where *set* is the record's own event at that edge and *clear* is common to
+both. An event and a clear at one edge therefore leave the record set, and
+no event is lost.
+
+* Stall seen is set at every edge after which the high-water stall (Top
+  level ports) is high. These are the edge that sets the stall (edge *t + 2*
+  there) and every edge that keeps it, so a stall of one cycle sets the
+  record. Stall seen is high at every edge at which the stall is high, and
+  every read with ``[8]`` = 1 also has ``[9]`` = 1.
+* Drop seen is set at the edge after an edge at which the ``stat_drops``
+  output of any lane changes. A lane's count grows by one for each dropped
+  sample and saturates at 65535 without wrapping, so a drop at 65535 changes
+  nothing and sets nothing. The return of the count to 0 in a data-path
+  reset is not a change. If the dropped sample does not wait in the input
+  slices, ``stat_drops`` changes at the third edge after its transfer on
+  ``s_axis`` and drop seen is set at the fourth.
+* A write to ``CTRL`` with ``[1]`` = 1 clears both records at the edge at
+  which it reaches the core. For a write captured at ring edge *t* this is
+  the third ``core_clk`` edge after ring edge *t + 1* (Ring protocol), or the
+  fourth when a core edge falls within the ring's launch delay after edge
+  *t + 1*. A testbench must therefore treat an event at either edge as
+  meeting the clear.
+
+The records reach a read through the snapshot like the other status bits
+(above), as long as no clear reaches the core after the event. Drop seen is
+set one edge after the new count, so one snapshot can show a new ``DROPS``
+value with ``[10]`` still 0. A read that reaches node 2 16 ``ring_clk``
+cycles or more after ring edge *t* returns both records cleared, unless a
+record has been set again at or after the clear's edge. For drop seen that is
+a drop whose sample was passed on to its lane at or after the fourth core
+edge before the clear's edge. Such a read shows that record as the 14-cycle
+rule above gives it.
+
+BIST neither sets nor clears a record by itself. A run holds the inputs
+with a stall of its own, which is not the high-water stall. The high-water
+stall still follows the banks during the run, and it sets stall seen while a
+bank is at its mark. The lanes go on writing packet words until the macros
+are held (plan, Memory BIST, steps 1 and 2), so a bank can reach its mark
+then. A sample that a lane drops before the macros are held sets drop seen
+as usual. The data-path reset at the end of the run returns every
+``stat_drops`` to 0 and lowers the stall, and neither is an event. A write
+of 3 to ``CTRL`` clears before the run starts (Where requests meet), so
+whatever is set during the run is kept. A start by ``bist_en`` clears nothing.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 20 30 50
+
+   * - reset
+     - records
+     - reads of ``HW_STATUS[10:9]``
+   * - ``core_rst_n`` alone
+     - cleared. No sample is taken before the core configuration is valid
+       again, so no event sets them before then
+     - the records of the last snapshot before the reset, until the first
+       snapshot after it. 0 in both once the cleared values are shown
+       (above)
+   * - ``ring_rst_n`` alone
+     - kept, and set by events during the reset as at any other time
+     - 0, or the records of a snapshot taken before the reset, until the
+       core's values are there (above). A 0 read then is not a clear
+   * - both, low at one time
+     - cleared
+     - 0 in every read acknowledged after both resets have risen, until an
+       event sets them. A read that ends before the second reset falls is
+       as for the first reset alone
+   * - data-path reset at the end of BIST
+     - kept
+     - unchanged
 
 Ring protocol
 -------------
@@ -505,28 +593,29 @@ node 1 at *t + 2* and by node 2 at *t + 3*, and is driven on ``ring_out``
 after edge *t + 4*. Commands may enter at every edge.
 
 A node takes a command in its range when its registers are valid (Resets)
-and, for a write, when its crossing to the core is free. The crossing is
-busy while either side reloads and after each taken write until its
-handshake has ended. A write captured 7 or more edges after the capture of
-the last write taken is itself taken, as long as neither side reloads.
+and, for a write, when its crossing to the core is free. It then sets the
+ack bit, and for a read replaces the data with the register's value. The
+crossing is busy while either side reloads and after each taken write until
+its handshake has ended. A write captured 7 or more edges after the capture
+of the last write taken is itself taken, as long as neither side reloads.
 After a core reset, a write captured 7 or more ring edges after
-``s_axis_tready`` rises is taken. If
-writes to two nodes would be taken at one edge, the command further along
-the ring wins and the other goes on with ack 0. It then sets the ack bit; a
-read replaces the data with the register's value. A write that
-is not taken changes nothing and is sent on with ack 0, so the controller
-sends it again. A read that follows a taken write returns the new value at
-once.
+``s_axis_tready`` rises is taken. If writes to two nodes would be taken at
+one edge, the command further along the ring wins and the other goes on
+with ack 0. A write that is not taken changes nothing and is sent on with
+ack 0, so the controller sends it again. A read that follows a taken write
+returns the new value at once.
 
 A write captured at ring edge *t* reaches the core's copy at the third
-``core_clk`` edge after ring edge *t + 1*, which is within 7.8 core cycles
-of edge *t*, and a ``cfg_`` write of it reaches the lanes' copies three core
-edges later. Every frame whose first sample is transferred on ``s_axis``
-after ring edge *t + 3* is coded with it. A frame that starts earlier is coded
-with the old or the new value, as its first write comes before or after the
-change reaches the lane. A write of 1 to ``CTRL`` lowers
-``bist_done`` two edges after it reaches the core, at the fifth ``core_clk``
-edge after ring edge *t + 1*.
+``core_clk`` edge after ring edge *t + 1*, or at the fourth where a core
+edge falls within the ring's launch delay after edge *t + 1*. That is at
+most 7.8 core cycles and the launch delay after edge *t*, and a ``cfg_``
+write of it reaches the lanes' copies three core edges later. Every frame
+whose first sample is transferred on ``s_axis`` after ring edge *t + 3* is
+coded with it. A frame that starts earlier is coded with the old or the new
+value, as its first write comes before or after the change reaches the
+lane. A write of 1 to ``CTRL[0]`` lowers ``bist_done`` two edges after it
+reaches the core, at the fifth ``core_clk`` edge after ring edge *t + 1*,
+or the sixth where the write reaches the core at the fourth.
 
 Resets
 ------
@@ -540,16 +629,17 @@ Resets
      - what it clears
    * - ``core_rst_n``
      - 160 ns (4 ``ring_clk`` cycles, 19 ``core_clk`` cycles)
-     - the data path, the core's configuration copies and the BIST
-       sequencer; keeps the ring's registers
+     - the data path, the core's configuration copies, the stall and drop
+       records and the BIST sequencer; keeps the ring's registers
    * - ``ring_rst_n``
      - 160 ns (4 ``ring_clk`` cycles), and at power-up at least five
        rising edges of ``ring_clk``
      - the ring's registers and its side of the crossing; the core runs on
-       with its copies
+       with its copies and records
 
-Both need their clock running while applied. The length lets the other
-side of the configuration crossing see its handshake fall. The ring's
+Both ``core_clk`` and ``ring_clk`` must run while either reset is applied,
+because the length lets the other side of the configuration crossing see
+its handshake fall. The ring's
 command stages have no reset, so at power-up ``ring_rst_n`` must span five
 ``ring_clk`` edges to clear them. ``ring_out`` is then meaningful from the
 first edge after the release. Each reset may
@@ -635,6 +725,24 @@ Where requests meet
    * - a BIST start and a core reset
      - a start whose ack has left the ring has started a run, or the core
        has been reset too, which ends the run or loses the start
+   * - a clear of the records and an event on one ``core_clk`` edge
+     - the event wins and the record stays set. A stall meets the clear
+       when the high-water stall is high after the edge at which the clear
+       reaches the core, and a drop meets it when a lane's ``stat_drops``
+       changed at the edge before that one (Stall and drop records)
+   * - a clear and a BIST start
+     - a write of 3 clears at the edge at which it reaches the core and
+       starts the run at the next edge, so ``bist_done`` falls two edges
+       after the clear. A start while BIST runs is ignored
+       and the clear is still made
+   * - a clear that the ring does not take
+     - a write to ``CTRL`` that the ring does not take (Ring protocol) goes
+       on with ack 0 and clears nothing, and the controller sends it again
+   * - a clear and a reset
+     - a clear whose ack has left the ring has been made, or the core has
+       been reset too. A clear cut by a ring reset before its ack may or may
+       not be made. A core reset clears both records itself, so a clear lost
+       in it changes nothing
    * - packets of two channels on ``m_axis``
      - the order is free (Packets); the packets of one channel keep their
        order
diff --git a/doc/plan.rst b/doc/plan.rst
index 7d00175..45c7abb 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -509,6 +509,88 @@ acknowledges reaches node 2 after V, so it was captured at V - 2 or later,
 and a read captured 8 edges after it reaches node 2 at V + 9 or later, which
 leaves 1.7 ring cycles of margin.
 
+In release 1.1 the configuration core also keeps the stall and drop records
+of ``HW_STATUS[10:9]`` (interface specification, Stall and drop records).
+Their two flops sit in ``u_config`` next to the status sender, at the centre
+of the spine, on the free-running core clock and the core reset. Every signal
+they take reaches the configuration core already:
+
+* Stall seen is set by the OR of the eight bank high flags, which is the next
+  state of the stall flop in ``high_water``, so it rises at the same edge as
+  the stall.
+* Drop seen is set by the OR of four change terms, each the XOR of a lane's
+  ``stat_drops[0]`` with a copy of that bit from the edge before. A lane
+  copies its counter to ``stat_drops`` at the edge after every change (the
+  ``busy_last`` term of its root gate), and the counter only steps up by one,
+  so bit 0 toggles at every change and four one-bit copies do the work of a
+  64-bit compare. The copies are reset by the data-path reset, like the
+  counters, so a reset never looks like a change.
+* Both are cleared by a ``CTRL`` item with data bit 1, decoded from the
+  crossing at the edge that also sets the start command. The set term is ORed
+  in after the clear, so an event at that edge wins.
+
+The records ride on top of the status crossing word, as bits 98 (drop seen)
+and 97 (stall seen), above the reload flag, which stays at bit 96 with the
+snapshot in bits 95 to 0. The crossing grows from 97 to 99 bits, a reload item
+carries 0 in both new bits, and every older bit keeps its place, so the ring's
+reload logic and every register that a reload writes are untouched by the
+ECO. The ring maps bits 98 and 97 to ``HW_STATUS[10:9]`` beside bits 95 to 87
+for ``[8:0]``, and node 2's field mask for ``HW_STATUS`` grows from 0x01FF to
+0x07FF. The two new bits of the mailbox's hold register sit behind its data
+gate, and those of node 2 behind the node's gate.
+
+The snapshot's timing is unchanged, and the interface figures for the records
+follow from it. A status handshake takes at most 6 ring and 6 core cycles
+(291 ns), and node 2 takes a snapshot at most 3 ring cycles after the core has
+sampled it. A change at a core edge is therefore at node 2 within 411 ns, and
+a read that reaches node 2 11 ring cycles later returns it. Drop seen adds 4
+core cycles after the transfer of the dropped sample (445 ns in all), and a
+clear adds the 7.8 core cycles of the write from its capture (477 ns), so the
+14 and 16 ring cycles of the interface leave at least 2.9 and 4.1 ring cycles
+of margin, and 3.7 for the stall. A clear that reaches the core one edge late
+(interface specification, Stall and drop records) adds 8.5 ns. The stall and
+the crossing item are not seen at a pin, so assertions in the RTL check that stall seen is high wherever the stall is and
+that each record follows its rule at every edge.
+
+The change adds eight flops and about 25 cells of logic. Synthesis keeps
+node 2's flops of unused bits, held at 0, so the two ``HW_STATUS`` flops exist
+in release 1.0 and only their inputs change. We bound the ECO at ten
+flops and 40 cells, before the buffers and hold cells that the router adds:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 60 15 25
+
+   * - part
+     - flops
+     - cells
+   * - stall seen, OR of the eight flags, set and hold
+     - 1
+     - 4
+   * - drop seen, four bit copies, four XORs, OR, set and hold
+     - 5
+     - 8
+   * - clear decode from the crossing item
+     - 0
+     - 3
+   * - the two status bits held low in a reload item
+     - 0
+     - 2
+   * - status mailbox hold register
+     - 2
+     - 2
+   * - node 2's ``HW_STATUS[10:9]`` and their read mux
+     - 0
+     - 6
+   * - total
+     - 8
+     - 25
+
+The six flops in the configuration core stay on the free-running clock
+(Clock gating at the top). That brings the free-running flops to 161 of the
+top's 3,480 and keeps 98.7% of the design's flops behind a gate. The eight new
+flops join the top's scan chains, which must stay within 5% of each other.
+
 Clocks, resets and test
 ~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -682,7 +764,9 @@ These flops stay on the free-running clocks:
 * the handshake flops of both mailboxes,
 * the ring's command path, which copies the ring inputs at every edge,
 * the high-water stall flop and the ``bist_done`` and ``bist_fail``
-  registers.
+  registers,
+* from release 1.1, the stall and drop records and the copies of
+  ``stat_drops[0]``.
 
 With the netlist of this writing they are 155 of the top's 3,472 flops, so
 98.8% of the design's 12,588 flops are behind a gate. In the idle part of

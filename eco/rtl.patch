diff --git a/rtl/top/config_core.sv b/rtl/top/config_core.sv
index 5592c8d..912352d 100644
--- a/rtl/top/config_core.sv
+++ b/rtl/top/config_core.sv
@@ -10,7 +10,7 @@ module config_core (
   input  logic [22:0] from_ring_data,
   output logic        to_ring_valid,
   input  logic        to_ring_ready,
-  output logic [96:0] to_ring_data,
+  output logic [98:0] to_ring_data,
   input  logic        ring_valid,          // ring configuration valid, asynchronous
   output logic        core_valid,
   output logic [8:0]  tb_rate,
@@ -71,6 +71,13 @@ module config_core (
   logic                 stall;
   logic                 config_clk;
 
+  logic                 records_clear;
+  logic                 stall_set;
+  logic                 drop_set;
+  logic                 stall_seen;
+  logic                 drop_seen;
+  logic [3:0]           drops_copy;      // stat_drops[0] of each lane at the edge before
+
   sync_2ff u_ring_valid_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -179,8 +186,10 @@ module config_core (
   // Status goes out whenever no reload is due, so the ring's copy is renewed
   // once every handshake.
   assign to_ring_valid = 1'b1;
-  assign to_ring_data  = send_item ? {1'b1, 74'h0, send_index == 4'd0, send_index == LAST_INDEX, send_index, send_data}
-                                   : {1'b0, status_word};
+  // The records ride above the reload flag, so that every older bit keeps its place.
+  assign to_ring_data  = send_item ? {2'b00, 1'b1, 74'h0, send_index == 4'd0, send_index == LAST_INDEX, send_index,
+                                      send_data}
+                                   : {drop_seen, stall_seen, 1'b0, status_word};
 
   always_ff @(posedge config_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -266,9 +275,51 @@ module config_core (
 
   assign in_stall = stall || in_stall_bist;
 
+  // STALL AND DROP RECORDS
+
+  // The records and the copies stay on the free-running clock, because a stall or a drop
+  // can come while the configuration gate is closed.
+  assign records_clear = item_write && item_index == CTRL_INDEX && item_data[1];
+  assign stall_set     = |hw_flags;
+  assign drop_set      = |({lane_drops[48], lane_drops[32], lane_drops[16], lane_drops[0]} ^ drops_copy);
+
+  // Bit 0 of a lane's count toggles at every change, since the count only steps by one.
+  // The copies take the data-path reset with the counters, and its return to 0 is not a change.
+  always_ff @(posedge clk or negedge dp_rst_n) begin
+    if (!dp_rst_n) begin
+      drops_copy <= 4'd0;
+    end else begin
+      drops_copy <= {lane_drops[48], lane_drops[32], lane_drops[16], lane_drops[0]};
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stall_seen <= 1'b0;
+      drop_seen  <= 1'b0;
+    end else begin
+      stall_seen <= stall_set | (stall_seen & ~records_clear);
+      drop_seen  <= drop_set | (drop_seen & ~records_clear);
+    end
+  end
+
   // CHECKS
 
   assert property (@(posedge clk) disable iff (!rst_n) cfg_valid |-> core_valid);
   assert property (@(posedge clk) disable iff (!rst_n) !in_stall |-> core_valid);
 
+  assert property (@(posedge clk) disable iff (!rst_n) hw_stall |-> stall_seen);
+
+  assert property (@(posedge clk) disable iff (!rst_n)
+    stall_seen == $past(|hw_flags || (stall_seen && !records_clear)));
+
+  assert property (@(posedge clk) disable iff (!rst_n)
+    drop_seen == $past(drop_set || (drop_seen && !records_clear)));
+
+  // The bit-0 copy sees exactly the changes of the whole count.
+  for (genvar n = 0; n < 4; n++) begin : g_drops_check
+    assert property (@(posedge clk) disable iff (!dp_rst_n)
+      (lane_drops[16*n] != drops_copy[n]) == (lane_drops[16*n +: 16] != $past(lane_drops[16*n +: 16])));
+  end
+
 endmodule
diff --git a/rtl/top/ldc_top.sv b/rtl/top/ldc_top.sv
index f825518..bf510b0 100644
--- a/rtl/top/ldc_top.sv
+++ b/rtl/top/ldc_top.sv
@@ -117,9 +117,9 @@ module ldc_top #(
   logic [22:0] from_ring_data;
   logic        to_ring_valid;
   logic        to_ring_ready;
-  logic [96:0] to_ring_data;
+  logic [98:0] to_ring_data;
   logic        from_core_valid;
-  logic [96:0] from_core_data;
+  logic [98:0] from_core_data;
 
   // CLOCKING
 
@@ -180,7 +180,7 @@ module ldc_top #(
   );
 
   config_mailbox #(
-    .WIDTH (97)
+    .WIDTH (99)
   ) u_status_crossing (
     .send_clk   (top_clk),
     .send_rst_n (core_rst_sync_n),
diff --git a/rtl/top/register_ring.sv b/rtl/top/register_ring.sv
index 476a173..a0474de 100644
--- a/rtl/top/register_ring.sv
+++ b/rtl/top/register_ring.sv
@@ -18,12 +18,13 @@ module register_ring (
   input  logic        to_core_ready,
   output logic [22:0] to_core_data,
   input  logic        from_core_valid,
-  input  logic [96:0] from_core_data
+  input  logic [98:0] from_core_data
 );
 
   // Crossing words. To the core: [22] reload item, [21] first, [20] last,
   // [19:16] index, [15:0] data. From the core: [96] reload item, then the
-  // same [21:0] as above, or else the status snapshot in [95:0].
+  // same [21:0] as above, or else the status snapshot in [95:0] with the
+  // stall and drop records in [97] and [98].
   localparam logic [3:0] LAST_INDEX = 4'd11;
   localparam logic [3:0] CTRL_INDEX = 4'd12;
 
@@ -36,7 +37,7 @@ module register_ring (
   localparam logic [255:0] NODE1_RESET = {128'h0, {8{16'hffff}}};
 
   // Node 2: BIST_STATUS, BIST_RESULT_LO/HI, DROPS[0..3], HW_STATUS
-  localparam logic [255:0] NODE2_FIELD = {112'h0, 16'h01ff, {4{16'hffff}}, 16'h0000, 16'h000f,
+  localparam logic [255:0] NODE2_FIELD = {112'h0, 16'h07ff, {4{16'hffff}}, 16'h0000, 16'h000f,
                                           16'hffff, 16'h0007};
   localparam logic [15:0]  STATUS_REGS = 16'b0000_0001_1111_0111;
 
@@ -253,7 +254,7 @@ module register_ring (
   // STATUS FROM THE CORE
 
   assign status_data = {112'h0,
-                        7'h0, from_core_data[95:87],
+                        5'h0, from_core_data[98:97], from_core_data[95:87],
                         from_core_data[86:23],
                         16'h0,
                         12'h0, from_core_data[22:19],

diff --git a/doc/interface.rst b/doc/interface.rst
index d9f0398..da6b13b 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -109,9 +109,10 @@ Output rate
 
 The token bucket (``TB_RATE``, ``TB_DEPTH``) paces the scheduler's reads of
 packet words. It gains ``TB_RATE``/256 of a word at every ``core_clk`` edge
-up to its size *D* (``TB_DEPTH``, 0 counting as 1). A word is read only while
-the bucket holds at least one whole word, and each read takes one word. At
-most five words are between a read and ``m_axis``. With
+up to its size *D* (``TB_DEPTH``, 0 counting as 1). A word is read at an edge
+where the bucket, with that edge's gain, holds at least one whole word. The
+read takes one word, and the bucket keeps the rest up to *D*. At most five
+words are between a read and ``m_axis``. With
 *R* = min(``TB_RATE``, 256), these bounds follow:
 
 .. list-table::
diff --git a/rtl/top/scheduler.sv b/rtl/top/scheduler.sv
index ba7bc29..9e5bc9a 100644
--- a/rtl/top/scheduler.sv
+++ b/rtl/top/scheduler.sv
@@ -89,10 +89,16 @@ module scheduler #(
   logic [6:0]  best_channel;
   logic        next_valid;
   logic [6:0]  next_channel;
-  logic [15:0] tokens;              // 1/256 word
+  logic [15:0] tokens;              // 1/256 word, with the next edge's gain
   logic [15:0] capacity;
+  logic [15:0] settled;             // what the bucket holds when it stops moving
+  logic [7:0]  tokens_less_word;
+  logic        settled_reached;
+  logic [16:0] rate_less_word;      // TB_RATE - 256, modulo 2^17
   logic [16:0] filled;
   logic [16:0] drawn;
+  logic        over;
+  logic        over_drawn;
   logic [15:0] kept;
   logic [15:0] kept_drawn;
   logic [2:0]  in_flight;
@@ -121,8 +127,14 @@ module scheduler #(
   // With no slot full the candidates and the choice settle to constants within two edges, so
   // the gate stays open for two edges after the last activity and after reset. It is also open
   // under reset, for a simulation that starts with rst_n already low. The bucket term compares
-  // with the capacity, because the sum arrives too late for the gate.
-  assign bucket_moving = (tb_rate == 9'd0) ? (tokens > capacity) : (tokens != capacity);
+  // with the bucket's settled value, because the next value arrives too late for the gate. The
+  // capacity's low byte is 0, so the settled value is {capacity[15:8] + tb_rate[8], tb_rate[7:0]},
+  // and the compare takes the word off the bucket instead of adding it to the capacity.
+  assign tokens_less_word = tokens[15:8] - 8'd1;
+  assign settled_reached  = (capacity[15:8] == 8'hff && tb_rate[8]) ? (tokens == 16'hffff)
+                          : (tokens[7:0] == tb_rate[7:0])
+                            && ((tb_rate[8] ? tokens_less_word : tokens[15:8]) == capacity[15:8]);
+  assign bucket_moving    = (tb_rate == 9'd0) ? (tokens > capacity) : !settled_reached;
 
   assign active = (|ready_now) | (|ready_after) | next_valid | busy | read_valid | data_valid
                 | (fill_count != '0) | (|lane_rel_valid) | out_taken | bucket_moving;
@@ -300,12 +312,20 @@ module scheduler #(
   end
 
   // TOKEN BUCKET
-  // Both outcomes of a read are capped ahead of the issue decision, which then only selects.
-  assign capacity   = {(tb_depth == 8'd0) ? 8'd1 : tb_depth, 8'd0};
-  assign filled     = {1'b0, tokens} + {8'd0, tb_rate};
-  assign drawn      = filled - 17'd256;
-  assign kept       = (filled > {1'b0, capacity}) ? capacity : filled[15:0];
-  assign kept_drawn = (drawn > {1'b0, capacity}) ? capacity : drawn[15:0];
+  // The register holds the bucket with the coming edge's gain already added, so a read is
+  // decided on the gain of its own edge while issue still reads the register alone. A new
+  // TB_RATE counts from the edge after it arrives. The cap of each outcome is compared
+  // beside the sums rather than ahead of them, and issue then only selects. The sums
+  // saturate at 16 bits, where only a rate of a word a cycle or more can take them.
+  assign capacity       = {(tb_depth == 8'd0) ? 8'd1 : tb_depth, 8'd0};
+  assign settled        = ({1'b0, capacity} + {8'd0, tb_rate} > 17'hffff) ? 16'hffff : capacity + {7'd0, tb_rate};
+  assign rate_less_word = tb_rate[8] ? {9'd0, tb_rate[7:0]} : {9'h1ff, tb_rate[7:0]};
+  assign filled         = {1'b0, tokens} + {8'd0, tb_rate};
+  assign drawn          = {1'b0, tokens} + rate_less_word;
+  assign over           = tokens > capacity;
+  assign over_drawn     = {1'b0, tokens} > {1'b0, capacity} + 17'd256;
+  assign kept           = over ? settled : (filled[16] ? 16'hffff : filled[15:0]);
+  assign kept_drawn     = over_drawn ? settled : (drawn[16] ? 16'hffff : drawn[15:0]);
 
   always_ff @(posedge sched_clk or negedge rst_n) begin
     if (!rst_n) begin

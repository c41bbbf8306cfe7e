diff --git a/doc/interface.rst b/doc/interface.rst
index 48f3f39..c33cdf3 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -105,9 +105,10 @@ Output rate
 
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
index ba7bc29..ae2910c 100644
--- a/rtl/top/scheduler.sv
+++ b/rtl/top/scheduler.sv
@@ -256,7 +256,7 @@ module scheduler #(
 
   // PACKET READ
   assign room      = in_flight < 3'(IN_FLIGHT_LIMIT);
-  assign issue     = busy & (|tokens[15:8]) & room;
+  assign issue     = busy & (|filled[16:8]) & room;
   assign last_word = current_word == 4'd15;
   assign finish    = issue & last_word;
   assign start     = next_valid & ~sched_stop & (~busy | finish);
@@ -405,7 +405,7 @@ module scheduler #(
     int'(in_flight) <= IN_FLIGHT_LIMIT);
 
   assert property (@(posedge clk) disable iff (!rst_n)
-    issue |-> tokens >= 16'd256);
+    issue |-> filled >= 17'd256);
 
   assert property (@(posedge clk) disable iff (!rst_n)
     start |-> !$past(start) && !$past(start, 2));

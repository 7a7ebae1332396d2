--- a/rtl/ddt_sequencer.sv
+++ b/rtl/ddt_sequencer.sv
@@ -418,8 +418,11 @@
     end
   end
 
-  // A pass reads from its block's start, on both streams.
-  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) rd_first |-> (iss_ptr == blk_start))
+  // A pass reads from its block's start, on both streams. A capture reset
+  // clears its stream's start at the edge that issues the read, so that
+  // stream is not judged in the cycle after one.
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
+    rd_first |-> ($past(cap_reset[0]) || iss_ptr[0] == blk_start[0]) && ($past(cap_reset[1]) || iss_ptr[1] == blk_start[1]))
     else $error("first read of a pass is not at the block start");
 
   // BROADCAST PIPELINE

--- a/rtl/ddt_corr.sv
+++ b/rtl/ddt_corr.sv
@@ -230,9 +230,10 @@ module ddt_corr
     );
 
     // A first sample at the port loads the engine's input register at the second edge when the
-    // engine's clock runs at that edge.
+    // engine's clock runs at that edge. A first sample taken while the reset register was still
+    // low is dropped by the input register, since a reset release can meet any cycle of a pass.
     a_first_in: assert property (@(posedge clk) disable iff (!reset_n || !reset_done)
-        $past(bc_first) && (eng_en[e] || test_mode) |=> g_engine[e].u_engine.in_first)
+        $past(bc_first && reset_n) && (eng_en[e] || test_mode) |=> g_engine[e].u_engine.in_first)
       else $error("engine %0d: a first sample at the port did not reach the engine two cycles later", e);
     a_first_from: assert property (@(posedge clk) disable iff (!reset_n || !reset_done)
         $rose(g_engine[e].u_engine.in_first) |-> $past(bc_first, 2))
--- a/rtl/ddt_engine.sv
+++ b/rtl/ddt_engine.sv
@@ -833,10 +833,14 @@ module ddt_engine
   a_load_start: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) load |-> prep)
     else $error("seed load outside the first cycle of a pass");
 
-  a_update_in_time: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) upd_valid |-> !reached(update_slot_block, upd_block))
+  // With test_mode high the memories are off, so a lag update carries whatever
+  // block number the store's read register holds, and its timing is not checked.
+  a_update_in_time: assert property (@(posedge clk) disable iff (!rst_n || !reset_done || test_mode)
+                                     upd_valid |-> !reached(update_slot_block, upd_block))
     else $error("lag update of slot %0d for block %0d after its pass started", upd_slot, upd_block);
 
-  a_update_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) upd_valid |-> reached(update_slot_block, upd_block) || update_ahead <= 24'd9)
+  a_update_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_done || test_mode)
+                                   upd_valid |-> reached(update_slot_block, upd_block) || update_ahead <= 24'd9)
     else $error("lag update of slot %0d for block %0d is more than 9 blocks ahead", upd_slot, upd_block);
 
   a_slot_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) prep |-> in_slot == ctx_slot + 2'd1 || all_idle)

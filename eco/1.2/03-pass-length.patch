--- a/rtl/ddt_engine.sv
+++ b/rtl/ddt_engine.sv
@@ -847,4 +847,27 @@
   a_pass_gap: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) in_valid && !in_last |=> in_valid && !in_first)
     else $error("pass of slot %0d is not 64 samples", in_slot);
 
+  // PASS LENGTH
+  // Samples are counted from a pass's first one, so the tail of a pass that a
+  // reset cut short is not judged.
+  logic [6:0] pass_samples;
+  logic       pass_counted;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_samples <= 7'd0;
+      pass_counted <= 1'b0;
+    end else if (in_valid) begin
+      pass_samples <= in_first ? 7'd1 : pass_samples + 7'd1;
+      pass_counted <= in_first | (pass_counted & ~in_last);
+    end else begin
+      pass_samples <= pass_samples;
+      pass_counted <= pass_counted;
+    end
+  end
+
+  a_pass_length: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
+                                  in_valid && in_last && (in_first || pass_counted) |-> (in_first ? 7'd1 : pass_samples + 7'd1) == 7'd64)
+    else $error("pass of slot %0d has %0d samples, not 64 samples", in_slot, in_first ? 7'd1 : pass_samples + 7'd1);
+
 endmodule
--- a/rtl/ddt_lag_bank.sv
+++ b/rtl/ddt_lag_bank.sv
@@ -1,4 +1,4 @@
-// Lag bank of 32 complex correlators at one-sample spacing, with its drain bank.
+// Lag bank of 32 complex correlators at one-sample spacing, with the hold register that drains them.
 module ddt_lag_bank
   import ddt_pkg::*;
 (
@@ -12,7 +12,7 @@
   input  logic            drain_load,
   output logic [5:0]      noise_i,      // copy 0 of the rotated sample
   output logic [5:0]      noise_q,
-  output logic [11:0]     drain_i,      // lag 0 of the drain bank
+  output logic [11:0]     drain_i,      // drain head, one lag a cycle
   output logic [11:0]     drain_q
 );
 

--- a/rtl/ddt_lag_bank.sv
+++ b/rtl/ddt_lag_bank.sv
@@ -4,6 +4,7 @@
 (
   input  logic            clk,
   input  logic            rst_n,
+  input  logic            sample_valid, // a pass's sample is at sample_i and sample_q
   input  logic [5:0]      sample_i,     // rotated translated sample, 0 when idle
   input  logic [5:0]      sample_q,
   input  logic [LAGS-1:0] history,      // replica chip of lag k in bit k
@@ -26,16 +27,30 @@
   logic [LAGS-1:0][11:0]  sum_q;
   logic [LAGS-1:0][11:0]  next_i;
   logic [LAGS-1:0][11:0]  next_q;
-  logic [LAGS-1:0][11:0]  bank_i;
-  logic [LAGS-1:0][11:0]  bank_q;
+  logic                   copy_valid;
+  logic [LAGS-1:0][11:0]  hold_i;
+  logic [LAGS-1:0][11:0]  hold_q;
+  logic [5:0]             drain_lag;     // lag at the drain head next, LAGS + 1 when drained
+  logic [11:0]            head_i;
+  logic [11:0]            head_q;
 
   // ROTATED SAMPLE COPIES
   // Each copy drives the 16 sums of 8 lags, so synthesis must keep all four.
+  // The copies load a sample and the zero after the last one, and otherwise
+  // hold zero with their clock stopped.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      copy_valid <= 1'b0;
+    end else begin
+      copy_valid <= sample_valid;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sample_copy_i <= '0;
       sample_copy_q <= '0;
-    end else begin
+    end else if (sample_valid | copy_valid) begin
       for (int c = 0; c < COPIES; c++) begin
         sample_copy_i[c] <= sample_i;
         sample_copy_q[c] <= sample_q;
@@ -47,7 +62,8 @@
   assign noise_q = sample_copy_q[0];
 
   // LAG SUMS
-  // An idle cycle carries a zero sample, which adds zero whatever the chip.
+  // An idle cycle carries a zero sample, which adds zero whatever the chip, so
+  // the sums load only on a sample.
   always_comb begin
     for (int k = 0; k < LAGS; k++) begin
       next_i[k] = (first ? 12'd0 : sum_i[k]) + {{6{sample_copy_i[k / LAGS_PER_COPY][5] ^ history[k]}}, sample_copy_i[k / LAGS_PER_COPY] ^ {6{history[k]}}} + 12'(history[k]);
@@ -59,30 +75,48 @@
     if (!rst_n) begin
       sum_i <= '0;
       sum_q <= '0;
-    end else begin
+    end else if (copy_valid) begin
       sum_i <= next_i;
       sum_q <= next_q;
     end
   end
 
-  // DRAIN BANK
-  // The bank shifts towards lag 0 every cycle with zeros entering at lag 31, so
-  // lag k is at the head k cycles after the load. Loads are at least 72 cycles
-  // apart, so the bank is empty at a load and an OR takes the sums in.
+  // DRAIN HOLD
+  // The pass's sums are held at the load, and the head steps through them one
+  // lag a cycle, then reads zero. Loads are at least 72 cycles apart, so the
+  // head has drained at a load.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      bank_i <= '0;
-      bank_q <= '0;
-    end else begin
-      for (int k = 0; k < LAGS; k++) begin
-        bank_i[k] <= ((k < LAGS - 1) ? bank_i[(k + 1) % LAGS] : 12'd0) | (drain_load ? sum_i[k] : 12'd0);
-        bank_q[k] <= ((k < LAGS - 1) ? bank_q[(k + 1) % LAGS] : 12'd0) | (drain_load ? sum_q[k] : 12'd0);
-      end
+      hold_i <= '0;
+      hold_q <= '0;
+    end else if (drain_load) begin
+      hold_i <= sum_i;
+      hold_q <= sum_q;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drain_lag <= 6'(LAGS + 1);
+      head_i <= '0;
+      head_q <= '0;
+    end else if (drain_load) begin
+      drain_lag <= 6'd1;
+      head_i <= sum_i[0];
+      head_q <= sum_q[0];
+    end else if (drain_lag < 6'(LAGS)) begin
+      drain_lag <= drain_lag + 6'd1;
+      head_i <= hold_i[drain_lag[4:0]];
+      head_q <= hold_q[drain_lag[4:0]];
+    end else if (drain_lag == 6'(LAGS)) begin
+      drain_lag <= 6'(LAGS + 1);
+      head_i <= '0;
+      head_q <= '0;
     end
   end
 
-  assign drain_i = bank_i[0];
-  assign drain_q = bank_q[0];
+  assign drain_i = head_i;
+  assign drain_q = head_q;
 
   // ASSERTIONS
   // Assertions wait until the reset has reached the registers. In a two-state
@@ -98,7 +132,11 @@
     end
   end
 
-  a_drain_empty: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) drain_load |-> bank_i == '0 && bank_q == '0)
-    else $error("drain bank loaded before it has emptied");
+  a_drain_empty: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) drain_load |-> drain_lag == 6'(LAGS + 1))
+    else $error("drain hold loaded before it has drained");
+
+  a_copy_zero: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
+                                !copy_valid |-> sample_copy_i == '0 && sample_copy_q == '0)
+    else $error("a lag sum copy holds a sample outside a pass");
 
 endmodule
--- a/rtl/ddt_engine.sv
+++ b/rtl/ddt_engine.sv
@@ -639,6 +639,7 @@
   ddt_lag_bank u_lag (
     .clk        (clk),
     .rst_n      (rst_n),
+    .sample_valid (run_sample),
     .sample_i   (trans_rotated[11:6]),
     .sample_q   (trans_rotated[5:0]),
     .history    (work.history),

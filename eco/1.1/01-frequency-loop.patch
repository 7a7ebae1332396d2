diff --git a/model/track.py b/model/track.py
index db6f905..e3ff3f3 100644
--- a/model/track.py
+++ b/model/track.py
@@ -161,6 +161,8 @@ class SlotTracker:
         current_i = int(lag_i[peak])
         current_q = int(lag_q[peak])
         cross = sat((self.previous_i * current_q - self.previous_q * current_i) >> 14, 18)
+        dot = self.previous_i * current_i + self.previous_q * current_q
+        frequency_error = -cross if dot < 0 else cross
         self.previous_i = current_i
         self.previous_q = current_q
 
@@ -172,7 +174,7 @@ class SlotTracker:
 
         update = None
         if registers.loops_on:
-            self.trim = wrap(self.trim + gain(cross, registers.kf), 32)
+            self.trim = wrap(self.trim + gain(frequency_error, registers.kf), 32)
             update = LagUpdate(block=(block + 8) & 0xFFFFFF,
                                tca_delta=(self.tca_offset + self.trim) & MASK, move=move)
 
diff --git a/rtl/ddt_track.sv b/rtl/ddt_track.sv
index 327620c..80148ea 100644
--- a/rtl/ddt_track.sv
+++ b/rtl/ddt_track.sv
@@ -615,7 +615,7 @@ module ddt_track
 
   // LAG AND POST REGISTERS
   logic [15:0] lw_q;
-  logic [17:0] freq_err;
+  logic [17:0] freq_err;                       // cross product, before the dot product's sign
   logic [15:0] tn_pow;
   logic [31:0] sc_tca;
 
@@ -680,8 +680,19 @@ module ddt_track
             mul_a = sx16(lw_q);
             mul_b = sx16(lw_q);
           end
+          5'd10: begin
+            mul_a = sx16(tmp_b[31:16]);
+            mul_b = sx16(tmp_e[31:16]);
+          end
           5'd11: begin
-            mul_a = freq_err;
+            mul_a = sx16(tmp_b[15:0]);
+            mul_b = sx16(tmp_e[15:0]);
+          end
+          // Here acc_sum is the dot product of the two peaks. Its sign turns
+          // the cross product over, so that a data-bit edge between the
+          // intervals leaves the frequency error as it was.
+          5'd14: begin
+            mul_a = acc_sum[38] ? 18'(18'sd0 - freq_err) : freq_err;
             mul_b = {2'b00, gain_kf};
           end
           default: ;
@@ -703,7 +714,7 @@ module ddt_track
   // PRODUCT ARITHMETIC
   logic signed [38:0] acc;
   /* verilator lint_off UNUSEDSIGNAL */
-  logic signed [38:0] acc_sum;                 // bit 38 stays 0 where the sum is used
+  logic signed [38:0] acc_sum;                 // bit 38 is read only as the dot product's sign
   logic [32:0]        epl_diff;
   logic signed [38:0] acc_diff;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -774,7 +785,7 @@ module ddt_track
 
   assign pm_lag    = (best_lag == 5'd0) ? 5'd0 : best_lag - 5'd1;
   assign pp_lag    = (best_lag == 5'd31) ? 5'd31 : best_lag + 5'd1;
-  assign a_pause   = (a_job == A_POST) && (a_step == 5'd0 || a_step == 5'd15) && (hold || sc_cancel);
+  assign a_pause   = (a_job == A_POST) && (a_step == 5'd0 || a_step == 5'd18) && (hold || sc_cancel);
   assign lag_issue = (a_job == A_LAGS) && !sc_cancel && !hold && !sc_issued[5] && trk_grant[sc_e] && !sv[0] && !sv[6];
   assign post_read = (a_job == A_POST) && (a_step == 5'd0) && !a_pause && trk_grant[sc_e];
   assign a_pa      = lag_issue || post_read;
@@ -855,29 +866,29 @@ module ddt_track
             a_st_en   = 1'b1;
             a_st_addr = state_address(sc_g, OFF_TN);
           end
-          5'd12: begin
+          5'd15: begin
             a_st_en   = 1'b1;
             a_st_addr = state_address(sc_g, OFF_TRIM);
           end
-          5'd15: begin
+          5'd18: begin
             a_st_en    = !a_pause;
             a_st_we    = 1'b1;
             a_st_addr  = state_address(sc_g, OFF_STATE);
             a_st_wdata = {18'd0, sc_prn, 2'b00, count_next};
           end
-          5'd16: begin
+          5'd19: begin
             a_st_en    = loops_on && !sc_cancel;
             a_st_we    = 1'b1;
             a_st_addr  = state_address(sc_g, OFF_TRIM);
             a_st_wdata = sc_tca;
           end
-          5'd17: begin
+          5'd20: begin
             a_st_en    = !sc_cancel;
             a_st_we    = 1'b1;
             a_st_addr  = state_address(sc_g, OFF_NCPEAK);
             a_st_wdata = best;
           end
-          5'd18: begin
+          5'd21: begin
             a_st_en    = !sc_cancel;
             a_st_we    = 1'b1;
             a_st_addr  = state_address(sc_g, OFF_FINE);
@@ -945,7 +956,7 @@ module ddt_track
   end
 
   assign scan_take = go_a && (a_job == A_IDLE) && !(|w_dir) && !hold && !sc_held && (|lag_pend);
-  assign rec_set   = go_a && (a_job == A_POST) && (a_step == 5'd18) && !sc_cancel;
+  assign rec_set   = go_a && (a_job == A_POST) && (a_step == 5'd21) && !sc_cancel;
 
   always_comb begin
     dir_done = '0;
@@ -1119,20 +1130,24 @@ module ddt_track
                 div_neg  <= fine_num[32];
                 div_zero <= (best_lag == 5'd0) || (best_lag == 5'd31) || (fine_den == 33'd0);
               end
-              5'd6:  lw_q <= s_head[15:0];
+              5'd6: begin
+                lw_q  <= s_head[15:0];
+                tmp_b <= s_head;
+              end
               5'd8:  lw_q <= s_head[15:0];
               5'd9:  acc <= 39'(product);
               5'd10: freq_err <= sat18(21'(acc_diff >>> 14));
               5'd11: acc <= 39'(product);
               5'd12: tn_pow <= pow_sat;
-              5'd14: sc_tca <= gain_sum;
-              5'd15: begin
+              5'd13: acc <= 39'(product);
+              5'd17: sc_tca <= gain_sum;
+              5'd18: begin
                 if (!a_pause) begin
                   upd_valid[sc_e] <= loops_on && !sc_cancel;
                   sc_upd_done     <= 1'b1;
                 end
               end
-              5'd18: a_job <= A_IDLE;
+              5'd21: a_job <= A_IDLE;
               default: ;
             endcase
             if (a_step >= 5'd6 && a_step <= 5'd12) begin

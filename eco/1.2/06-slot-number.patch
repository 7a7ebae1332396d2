--- a/rtl/ddt_track.sv
+++ b/rtl/ddt_track.sv
@@ -1682,12 +1682,18 @@ module ddt_track
   // RESULT PORT
   assign beat_next = beat + 3'd1;
 
+  // Beat 0 carries bits 2:0 of the local slot and beat 4 its bit 3, which
+  // only ENGINES = 3 sets.
+  logic [3:0] rec_slot;
+
+  assign rec_slot = 4'(sl_g);
+
   always_comb begin
     case (beat_next)
       3'd1:    beat_word = {buf_dcode, buf_tcode};
       3'd2:    beat_word = {buf_dca, buf_tca};
       3'd3:    beat_word = {buf_ncpeak, buf_tn, buf_dn};
-      default: beat_word = {buf_ws[15:0], 16'd0, buf_prompt};
+      default: beat_word = {buf_ws[15:0], 15'd0, rec_slot[3], buf_prompt};
     endcase
   end
 
@@ -1705,7 +1711,7 @@ module ddt_track
           if (sl_complete) begin
             res_valid <= 1'b1;
             res_first <= 1'b1;
-            res_data  <= {buf_head[31], 3'(sl_g), buf_head[30:25], buf_head[24:1], buf_ws[31:16],
+            res_data  <= {buf_head[31], rec_slot[2:0], buf_head[30:25], buf_head[24:1], buf_ws[31:16],
                           buf_fine[12:5], 1'b0, buf_fine[4:0]};
             beat      <= 3'd0;
             send      <= SEND_HOLD;

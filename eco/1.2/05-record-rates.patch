--- a/rtl/ddt_track.sv
+++ b/rtl/ddt_track.sv
@@ -1394,11 +1394,12 @@ module ddt_track
     end
   end
 
-  // The last three words of a copy take the direct powers of the same pass,
-  // so they wait for its direct update.
+  // From the carrier rates on, a copy takes fields that the direct update of
+  // the same pass writes (both rates, prompt and noise powers), so it waits
+  // for that update.
   logic b_adv;
 
-  assign b_wait     = (b_job == B_COPY) && (b_step >= 5'd6) && dir_busy[b_e];
+  assign b_wait     = (b_job == B_COPY) && (b_step >= 5'd2) && dir_busy[b_e];
   assign b_adv      = (b_job != B_IDLE) && !b_wait && !cfg_store && !a_st_en;
   assign b_issue    = b_adv;
   assign b_rd_index = b_step[3:0];

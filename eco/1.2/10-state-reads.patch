--- a/rtl/ddt_track.sv
+++ b/rtl/ddt_track.sv
@@ -1480,8 +1480,12 @@
   // LANE B: LOOP STATE OF LOADED SLOTS, SLOT STATE READS AND RECORD COPIES
   // Each window's slot state (first flag, PRN, direct powers) is read right
   // after pass_done, and the direct update refreshes the powers in place, so
-  // a record copy after lag_end only writes. A slot that loaded in the pass
-  // gets its loop state written from the engine's context instead.
+  // a record copy after lag_end only writes. A window whose direct interval
+  // ends reads the first flag and PRN alone, since its update replaces both
+  // powers before the copy takes them, and the store has no cycle to spare
+  // when both engines' next sets are staged beside full-rate writes. A slot
+  // that loaded in the pass gets its loop state written from the engine's
+  // context instead.
   logic [EW-1:0]            load_pick;
   logic [EW-1:0]            pre_pick;
   logic [EW-1:0]            copy_pick;
@@ -1618,7 +1622,7 @@
     pre_done  = '0;
     copy_done = '0;
     if (b_issue && b_job == B_LOAD && b_step == 5'd3) load_done[b_e] = 1'b1;
-    if (b_issue && b_job == B_PRE && b_step == 5'd2) pre_done[b_e] = 1'b1;
+    if (b_issue && b_job == B_PRE && (b_step == 5'd2 || w_dir[b_e])) pre_done[b_e] = 1'b1;
     if (b_issue && b_job == B_COPY && b_step == 5'd8) copy_done[b_e] = 1'b1;
   end
 

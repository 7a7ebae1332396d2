--- a/rtl/ddt_nco.sv
+++ b/rtl/ddt_nco.sv
@@ -25,8 +25,8 @@
   assign current = phase[0];
   assign done = phase[3];
 
-  // The working position always loads the adder, which adds zero when it does
-  // not advance and takes position 1 in at a rotation.
+  // The working position loads the adder when it advances and takes position 1
+  // in at a rotation, and otherwise holds with its clock stopped.
   assign base = rotate ? phase[1] : phase[0];
   assign step = advance ? rate : 32'd0;
 
@@ -46,7 +46,9 @@
     if (!rst_n) begin
       phase <= '0;
     end else begin
-      phase[0] <= sum[31:0];
+      if (rotate | advance) begin
+        phase[0] <= sum[31:0];
+      end
       if (rotate) begin
         phase[1] <= phase[2];
         phase[2] <= done_hold;
--- a/rtl/ddt_epl.sv
+++ b/rtl/ddt_epl.sv
@@ -28,8 +28,9 @@
   assign wide_q = {{18{sample_q[5]}}, sample_q};
 
   // ADD OR SUBTRACT
-  // The working position always loads the adder, which adds zero without a
-  // sample and takes position 1 in at a rotation.
+  // The working position loads the adder on a sample and takes position 1 in
+  // at a rotation, and otherwise holds with its clock stopped. A fresh interval
+  // starts only with a sample.
   always_comb begin
     for (int c = 0; c < CHIPS; c++) begin
       base_i[c] = rotate ? acc_i[1][c] : (fresh ? 24'd0 : acc_i[0][c]);
@@ -44,9 +45,11 @@
       acc_i <= '0;
       acc_q <= '0;
     end else begin
-      for (int c = 0; c < CHIPS; c++) begin
-        acc_i[0][c] <= base_i[c] + step_i[c] + 24'(valid & chip[c]);
-        acc_q[0][c] <= base_q[c] + step_q[c] + 24'(valid & chip[c]);
+      if (valid | rotate) begin
+        for (int c = 0; c < CHIPS; c++) begin
+          acc_i[0][c] <= base_i[c] + step_i[c] + 24'(valid & chip[c]);
+          acc_q[0][c] <= base_q[c] + step_q[c] + 24'(valid & chip[c]);
+        end
       end
       if (rotate) begin
         acc_i[3:1] <= {acc_i[0], acc_i[3], acc_i[2]};

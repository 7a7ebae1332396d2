--- a/rtl/ddt_meas.sv
+++ b/rtl/ddt_meas.sv
@@ -49,6 +49,7 @@
   logic             beat_final;
   logic             status_pending;
   logic             status_second;
+  logic [15:0]      slips_held;          // slip count taken with status word 0
   logic             busy;
   logic             room;
   logic [7:0]       drop_count;
@@ -131,6 +132,7 @@
       word_valid     <= 1'b0;
       word_last      <= 1'b0;
       word_data      <= '0;
+      slips_held     <= '0;
     end else begin
       status_pending <= beat_final & ~dropping & ~abort;
       status_second  <= status_pending;
@@ -141,7 +143,11 @@
       end else if (status_pending) begin
         word_data <= {grant, seq_pace, seq_lost[0], seq_lost[1], 2'b00, seq_block, seq_time_sum};
       end else if (status_second) begin
-        word_data <= {cap_overflow_d, cap_overflow_t, seq_slips, rx_errors, drop_count};
+        word_data <= {cap_overflow_d, cap_overflow_t, slips_held, rx_errors, drop_count};
+      end
+      // The sequencer's status can change between the two status words.
+      if (status_pending) begin
+        slips_held <= seq_slips;
       end
     end
   end
--- a/rtl/ddt_sequencer.sv
+++ b/rtl/ddt_sequencer.sv
@@ -102,7 +102,8 @@
   logic [BLOCK_BITS-1:0] blk_number;
   logic [1:0]            blk_slip;
   logic [1:0]            blk_pace;
-  logic                  slip_count;         // the block's slip enters seq_slips
+  logic                  slip_count;         // the block's slip enters slip_total
+  logic [15:0]           slip_total;
 
   // READ ISSUE AND BROADCAST PIPELINE
   logic                  iss_valid;
@@ -139,6 +140,7 @@
   logic [15:0]           sum_low;
   logic [15:0]           sum_high;
   logic                  s6_valid;
+  logic [4:0]            status_due;         // a block's status on its way to the sum's stage
 
   // GATE ENABLES
   logic [CORRS-1:0]               busy_q;
@@ -325,7 +327,7 @@
       block_timer <= '0;
       timer_due   <= 1'b0;
       slip_count  <= 1'b0;
-      seq_slips   <= '0;
+      slip_total  <= '0;
     end else begin
       if (start_go) begin
         block_timer <= '0;
@@ -342,15 +344,13 @@
       end
       slip_count <= s1_valid;
       if (slip_count && blk_slip == 2'b01) begin
-        seq_slips <= seq_slips + 16'd1;
+        slip_total <= slip_total + 16'd1;
       end else if (slip_count && blk_slip == 2'b11) begin
-        seq_slips <= seq_slips - 16'd1;
+        slip_total <= slip_total - 16'd1;
       end
     end
   end
 
-  assign seq_block = blk_number;
-  assign seq_pace = blk_pace;
   assign seq_lost = lost;
 
   // PASSES
@@ -523,7 +523,6 @@
       sum_low      <= '0;
       sum_high     <= '0;
       s6_valid     <= 1'b0;
-      seq_time_sum <= '0;
     end else begin
       s2_valid <= s1_valid && s1_both;
       for (int i = 0; i < 2; i++) begin
@@ -552,13 +551,34 @@
       if (s5_valid) begin
         sum_high <= sum_high + {16{s5_negative}} + {15'd0, s5_carry};
       end
+    end
+  end
 
-      if (s6_valid) begin
+  // STATUS
+  // The block number, pacing, slip count and sum are loaded together at the
+  // sum's last stage, whether or not the block adds a term, so that a packet
+  // never mixes two blocks. The broadcast still takes blk_number and blk_slip.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_due   <= '0;
+      seq_block    <= '0;
+      seq_pace     <= PACE_DIRECT;
+      seq_slips    <= '0;
+      seq_time_sum <= '0;
+    end else begin
+      status_due <= {status_due[3:0], s1_valid};
+      if (status_due[4]) begin
+        seq_block    <= blk_number;
+        seq_pace     <= blk_pace;
+        seq_slips    <= slip_total;
         seq_time_sum <= {sum_high, sum_low};
       end
     end
   end
 
+  a_status_stage: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) s6_valid |-> status_due[4])
+    else $error("time-offset sum completes outside its block's status load");
+
   // GATE ENABLES
   always_comb begin
     for (int p = 0; p < CORRS; p++) begin

diff -ru a/rtl/ddt_sequencer.sv b/rtl/ddt_sequencer.sv
--- a/rtl/ddt_sequencer.sv
+++ b/rtl/ddt_sequencer.sv
@@ -377,6 +377,8 @@
   end
 
   // READ ISSUE
+  // Between passes the slot already names the next pass, so that a partition
+  // out of reset knows which slot's seeds to stage.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       iss_valid <= 1'b0;
@@ -389,7 +391,7 @@
       iss_valid <= in_block && (pass_count < 7'(BLOCK_SAMPLES));
       iss_first <= in_block && (pass_count == 7'd0);
       iss_last  <= in_block && (pass_count == 7'(BLOCK_SAMPLES - 1));
-      iss_slot  <= pass_index;
+      iss_slot  <= (in_block && pass_count >= 7'(BLOCK_SAMPLES)) ? pass_index + 2'd1 : pass_index;
       iss_zero  <= lost;
       for (int i = 0; i < 2; i++) begin
         iss_ptr[i] <= blk_start[i] + 11'(pass_count);
diff -ru a/rtl/ddt_track.sv b/rtl/ddt_track.sv
--- a/rtl/ddt_track.sv
+++ b/rtl/ddt_track.sv
@@ -83,6 +83,11 @@
   localparam int AB = STORE_ADDR_BITS;
   localparam int PB = AB - 5;
 
+  // At three engines the seed sets have a memory of their own, since the
+  // store cannot take the staging reads and configuration writes beside the
+  // windows of twelve slots in one pass.
+  localparam bit SEED_BANK = (ENGINES > 2);
+
   // SLOT STATE WORDS IN THE STORE, ABOVE THE NONCOHERENT POWERS
   // Words 0 to 10 hold the seed registers of the same index.
   localparam logic [4:0] OFF_STATE   = 5'd12;  // [31] first record, [13:8] PRN, [5:0] noncoherent count
@@ -129,7 +134,8 @@
   logic [GW-1:0] cfg_slot;
   logic [3:0]    cfg_index;
   logic          cfg_commit;
-  logic          cfg_store;                   // a seed register write takes the store port
+  logic          cfg_store;                   // a seed register write
+  logic          cfg_main;                    // a seed register write that takes the store port
   logic [31:0]   cfg_word;
 
   assign cfg_slot_hit = cfg_valid && (cfg_addr[11:4] < 8'(SLOTS));
@@ -137,6 +143,7 @@
   assign cfg_index    = cfg_addr[3:0];
   assign cfg_commit   = cfg_slot_hit && (cfg_index == SEED_COMMIT);
   assign cfg_store    = cfg_slot_hit && (cfg_index <= SEED_WINDOW);
+  assign cfg_main     = cfg_store && !SEED_BANK;
 
   always_comb begin
     case (cfg_index)
@@ -234,6 +241,13 @@
   logic [EW-1:0]              fill_e;
   logic [3:0]                 fill_idx;
   logic                       fill_issue;
+  logic                       fill_main;          // a staging read on the store port
+  logic [1:0]                 stage_next;
+  logic                       sa_v;               // staging read data arrives
+  logic [3:0]                 sa_i;
+  logic [EW-1:0]              sa_e;
+  logic                       sa_gen;
+  logic [31:0]                sa_data;
 
   logic [ENGINES-1:0]         load_due;
   logic [ENGINES-1:0]         load_pass;          // the engine's pass in progress loaded a set
@@ -249,6 +263,7 @@
   logic [ENGINES-1:0]         lag_take;
   logic [ENGINES-1:0][GW-1:0] window_slot;
   logic [ENGINES-1:0]         w_load;           // loop state of a loaded slot to write in this window
+  logic [ENGINES-1:0]         w_loaded;         // the window's pass loaded a set
   logic [ENGINES-1:0]         w_dir;            // direct update to do
   logic [ENGINES-1:0]         w_copy;           // record copy to do
   logic [ENGINES-1:0]         w_pre;            // slot state of the window to read ahead of a record copy
@@ -269,6 +284,7 @@
       pd_q      <= '0;
       pd_dir_q  <= '0;
       w_load    <= '0;
+      w_loaded  <= '0;
       w_dir     <= '0;
       w_copy    <= '0;
       w_pre     <= '0;
@@ -277,7 +293,8 @@
       pd_dir_q <= pass_done & dir_end;
       for (int e = 0; e < ENGINES; e++) begin
         if (pd_q[e]) begin
-          w_load[e] <= load_pass[e];
+          w_load[e]   <= load_pass[e];
+          w_loaded[e] <= load_pass[e];
           w_dir[e]  <= pd_dir_q[e];
           w_pre[e]  <= !load_pass[e];
         end else begin
@@ -345,11 +362,11 @@
   logic [ENGINES-1:0]       pre_busy;
 
   assign hold = (|w_load) || (|w_dir) || (|w_copy) || (|w_pre) || (b_job != B_IDLE) || (|pass_done) || (|pd_q) || (early_hold != 3'd0)
-                || fill_any;
+                || (fill_any && !SEED_BANK);
 
   // Lane A (multiplier jobs) steps only in cycles without a configuration
   // write, and holds its multiplier with it, so its schedule stays fixed in steps.
-  assign go_a = !cfg_store;
+  assign go_a = !cfg_main;
 
   // SCAN STATE
   logic [GW-1:0] sc_g;
@@ -400,7 +417,7 @@
     st_we    = 1'b1;
     st_addr  = state_address(cfg_slot, {1'b0, cfg_index});
     st_wdata = cfg_word;
-    if (!cfg_store) begin
+    if (!cfg_main) begin
       if (a_st_en) begin
         st_we    = a_st_we;
         st_addr  = a_st_addr;
@@ -409,7 +426,7 @@
         st_we    = b_st_we;
         st_addr  = b_st_addr;
         st_wdata = b_st_wdata;
-      end else if (fill_issue) begin
+      end else if (fill_main) begin
         st_we    = 1'b0;
         st_addr  = state_address(stage_g[fill_e], {1'b0, fill_idx});
         st_wdata = '0;
@@ -480,12 +497,44 @@
     end
   end
 
+  // LOOP STATE WORDS CLEARED BY A LOAD
+  // A load clears the direct prompt and noise powers and the previous peak by
+  // a flag for each word rather than by store writes, to keep the window of a
+  // loading pass short. The flag reads as 0 until the word is written.
+  logic [SLOTS-1:0][2:0] fresh;                 // [0] prompt, [1] previous peak, [2] noise
+  logic [2:0]            st_word;
+
+  always_comb begin
+    case (st_addr[4:0])
+      OFF_PROMPT: st_word = 3'b001;
+      OFF_PREV:   st_word = 3'b010;
+      OFF_DN:     st_word = 3'b100;
+      default:    st_word = 3'b000;
+    endcase
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fresh <= '0;
+    end else begin
+      for (int g = 0; g < SLOTS; g++) begin
+        if (kill[g]) begin
+          fresh[g] <= 3'b111;
+        end else if (st_en && st_we && st_addr[AB-1:5] == PB'(SLOTS) + PB'(g)) begin
+          fresh[g] <= fresh[g] & ~st_word;
+        end
+      end
+    end
+  end
+
   always_comb begin
     rd_region = st_addr[AB-1:5];
     rd_slot   = rd_region - PB'(SLOTS);
     rd_blank  = 1'b0;
     if (st_en && !st_we && rd_region >= PB'(SLOTS) && rd_slot < PB'(SLOTS) && st_addr[4:0] <= 5'd10)
       rd_blank = !seed_set[GW'(rd_slot)][st_addr[3:0]];
+    if (st_en && !st_we && rd_region >= PB'(SLOTS) && rd_slot < PB'(SLOTS) && (|(fresh[GW'(rd_slot)] & st_word)))
+      rd_blank = 1'b1;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -536,9 +585,9 @@
       rt2_gen <= 1'b0;
     end else begin
       rt1_v <= st_en && !st_we;
-      rt1_k <= (!cfg_store && a_st_en) ? TAG_A : b_issue ? TAG_PRE : fill_issue ? TAG_STAGE : TAG_SEND;
-      rt1_i <= b_issue ? b_rd_index : fill_issue ? fill_idx : sl_idx;
-      rt1_e <= fill_issue ? fill_e : b_e;
+      rt1_k <= (!cfg_main && a_st_en) ? TAG_A : b_issue ? TAG_PRE : fill_main ? TAG_STAGE : TAG_SEND;
+      rt1_i <= b_issue ? b_rd_index : fill_main ? fill_idx : sl_idx;
+      rt1_e <= fill_main ? fill_e : b_e;
       rt1_gen <= stage_gen;
       rt2_v <= rt1_v;
       rt2_k <= rt1_k;
@@ -548,20 +597,93 @@
     end
   end
 
+  // SEED BANK
+  // Configuration writes go first, then staging reads. A read of a word that
+  // was never written returns 0, as on the store.
+  generate
+    if (SEED_BANK) begin : g_seed_bank
+      logic          sb_en;
+      logic [7:0]    sb_addr;
+      logic [31:0]   sb_q;
+      logic          sb1_v;
+      logic          sb2_v;
+      logic          sb1_z;
+      logic          sb2_z;
+      logic [3:0]    sb1_i;
+      logic [3:0]    sb2_i;
+      logic [EW-1:0] sb1_e;
+      logic [EW-1:0] sb2_e;
+      logic          sb1_gen;
+      logic          sb2_gen;
+
+      assign sb_en   = cfg_store || fill_issue;
+      assign sb_addr = cfg_store ? 8'({cfg_slot, cfg_index}) : 8'({stage_g[fill_e], fill_idx});
+
+      ddt_sram_1p_256x32 u_seeds (
+        .clk       (clk),
+        .rst_n     (rst_n),
+        .test_mode (test_mode),
+        .en        (sb_en),
+        .we        (cfg_store),
+        .addr      (sb_addr),
+        .wdata     (cfg_word),
+        .rdata     (sb_q)
+      );
+
+      always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+          sb1_v   <= 1'b0;
+          sb2_v   <= 1'b0;
+          sb1_z   <= 1'b0;
+          sb2_z   <= 1'b0;
+          sb1_i   <= '0;
+          sb2_i   <= '0;
+          sb1_e   <= '0;
+          sb2_e   <= '0;
+          sb1_gen <= 1'b0;
+          sb2_gen <= 1'b0;
+        end else begin
+          sb1_v   <= fill_issue;
+          sb1_z   <= !seed_set[stage_g[fill_e]][fill_idx];
+          sb1_i   <= fill_idx;
+          sb1_e   <= fill_e;
+          sb1_gen <= stage_gen;
+          sb2_v   <= sb1_v;
+          sb2_z   <= sb1_z;
+          sb2_i   <= sb1_i;
+          sb2_e   <= sb1_e;
+          sb2_gen <= sb1_gen;
+        end
+      end
+
+      assign sa_v    = sb2_v;
+      assign sa_i    = sb2_i;
+      assign sa_e    = sb2_e;
+      assign sa_gen  = sb2_gen;
+      assign sa_data = sb2_z ? 32'd0 : sb_q;
+    end else begin : g_seed_store
+      assign sa_v    = rt2_v && rt2_k == TAG_STAGE;
+      assign sa_i    = rt2_i;
+      assign sa_e    = rt2_e;
+      assign sa_gen  = rt2_gen;
+      assign sa_data = st_rdata;
+    end
+  endgenerate
+
   // SEED STAGING
   // A load takes the seed registers as they stand at the slot's pass start,
   // which is too late to read them from the store. Each engine's staging
   // register therefore holds the set of its slot in the next pass: it is read
-  // from the store while that set is pending or has been written since the
-  // slot's last load, and takes every later write to it.
+  // while that set is pending or has been written since the slot's last load,
+  // and takes every later write to it.
   always_comb begin
     for (int e = 0; e < ENGINES; e++) begin
       stage_g[e]      = GW'(4 * e) + GW'(stage_slot);
       stage_snoop[e]  = '0;
       stage_arrive[e] = '0;
       if (cfg_store && cfg_slot == stage_g[e]) stage_snoop[e][cfg_index] = 1'b1;
-      if (rt2_v && rt2_k == TAG_STAGE && rt2_gen == stage_gen && rt2_e == EW'(e) && rt2_i <= 4'd10)
-        stage_arrive[e][rt2_i] = !stage_have[e][rt2_i] && !stage_snoop[e][rt2_i];
+      if (sa_v && sa_gen == stage_gen && sa_e == EW'(e) && sa_i <= 4'd10)
+        stage_arrive[e][sa_i] = !stage_have[e][sa_i] && !stage_snoop[e][sa_i];
       stage_ready[e] = &(stage_have[e] | stage_snoop[e] | stage_arrive[e]);
       fill_want[e]   = (pend[stage_g[e]] || touched[stage_g[e]]) && !(&stage_asked[e]);
     end
@@ -583,15 +705,17 @@
   end
 
   // The target follows the broadcast: a sample of slot s's pass makes s + 1
-  // the next, and slot 0 is taken until a sample has been seen.
+  // the next, and between passes bc_slot names the next pass's slot.
+  assign stage_next = pass_valid ? pass_slot + 2'd1 : pass_slot;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage_slot  <= '0;
       stage_gen   <= 1'b0;
       stage_have  <= '0;
       stage_asked <= '0;
-    end else if (pass_valid && stage_slot != pass_slot + 2'd1) begin
-      stage_slot  <= pass_slot + 2'd1;
+    end else if (stage_slot != stage_next) begin
+      stage_slot  <= stage_next;
       stage_gen   <= !stage_gen;
       stage_have  <= '0;
       stage_asked <= '0;
@@ -611,27 +735,27 @@
     end else begin
       for (int e = 0; e < ENGINES; e++) begin
         if (stage_snoop[e][SEED_PRN]) seed[e].prn <= cfg_word[5:0];
-        else if (stage_arrive[e][SEED_PRN]) seed[e].prn <= st_rdata[5:0];
+        else if (stage_arrive[e][SEED_PRN]) seed[e].prn <= sa_data[5:0];
         if (stage_snoop[e][SEED_DCA_RATE]) seed[e].dca_rate <= cfg_word;
-        else if (stage_arrive[e][SEED_DCA_RATE]) seed[e].dca_rate <= st_rdata;
+        else if (stage_arrive[e][SEED_DCA_RATE]) seed[e].dca_rate <= sa_data;
         if (stage_snoop[e][SEED_DCA_PHASE]) seed[e].dca_phase <= cfg_word;
-        else if (stage_arrive[e][SEED_DCA_PHASE]) seed[e].dca_phase <= st_rdata;
+        else if (stage_arrive[e][SEED_DCA_PHASE]) seed[e].dca_phase <= sa_data;
         if (stage_snoop[e][SEED_DCO_RATE]) seed[e].dco_rate <= cfg_word;
-        else if (stage_arrive[e][SEED_DCO_RATE]) seed[e].dco_rate <= st_rdata;
+        else if (stage_arrive[e][SEED_DCO_RATE]) seed[e].dco_rate <= sa_data;
         if (stage_snoop[e][SEED_DCO_FRAC]) seed[e].dco_frac <= cfg_word;
-        else if (stage_arrive[e][SEED_DCO_FRAC]) seed[e].dco_frac <= st_rdata;
+        else if (stage_arrive[e][SEED_DCO_FRAC]) seed[e].dco_frac <= sa_data;
         if (stage_snoop[e][SEED_DCO_STATE]) seed[e].dco_state <= cfg_word;
-        else if (stage_arrive[e][SEED_DCO_STATE]) seed[e].dco_state <= st_rdata;
+        else if (stage_arrive[e][SEED_DCO_STATE]) seed[e].dco_state <= sa_data;
         if (stage_snoop[e][SEED_TCA_OFFSET]) seed[e].tca_offset <= cfg_word;
-        else if (stage_arrive[e][SEED_TCA_OFFSET]) seed[e].tca_offset <= st_rdata;
+        else if (stage_arrive[e][SEED_TCA_OFFSET]) seed[e].tca_offset <= sa_data;
         if (stage_snoop[e][SEED_TCA_PHASE]) seed[e].tca_phase <= cfg_word;
-        else if (stage_arrive[e][SEED_TCA_PHASE]) seed[e].tca_phase <= st_rdata;
+        else if (stage_arrive[e][SEED_TCA_PHASE]) seed[e].tca_phase <= sa_data;
         if (stage_snoop[e][SEED_TCO_FRAC]) seed[e].tco_frac <= cfg_word;
-        else if (stage_arrive[e][SEED_TCO_FRAC]) seed[e].tco_frac <= st_rdata;
+        else if (stage_arrive[e][SEED_TCO_FRAC]) seed[e].tco_frac <= sa_data;
         if (stage_snoop[e][SEED_TCO_STATE]) seed[e].tco_state <= cfg_word[30:0];
-        else if (stage_arrive[e][SEED_TCO_STATE]) seed[e].tco_state <= st_rdata[30:0];
+        else if (stage_arrive[e][SEED_TCO_STATE]) seed[e].tco_state <= sa_data[30:0];
         if (stage_snoop[e][SEED_WINDOW]) seed[e].window <= cfg_word[15:0];
-        else if (stage_arrive[e][SEED_WINDOW]) seed[e].window <= st_rdata[15:0];
+        else if (stage_arrive[e][SEED_WINDOW]) seed[e].window <= sa_data[15:0];
       end
     end
   end
@@ -977,14 +1101,16 @@
     a_st_addr  = '0;
     a_st_wdata = '0;
     case (a_job)
+      // After a load the rates are those of the engine's context, which the
+      // window writes to the store anyway, so they are not read back.
       A_DIR: begin
         case (a_step)
           5'd0: begin
-            a_st_en   = 1'b1;
+            a_st_en   = !w_loaded[a_e];
             a_st_addr = state_address(dir_g, OFF_FREQ);
           end
           5'd2: begin
-            a_st_en   = 1'b1;
+            a_st_en   = !w_loaded[a_e];
             a_st_addr = state_address(dir_g, OFF_DCO);
           end
           5'd12: begin
@@ -1214,9 +1340,9 @@
             a_step <= a_step + 5'd1;
             if (a_step <= 5'd6 || a_step == 5'd10) opnd <= dir_field;
             case (a_step)
-              5'd2:  tmp_a <= s_head;
+              5'd2:  tmp_a <= w_loaded[a_e] ? ctx_dca_rate[a_e] : s_head;
               5'd4: begin
-                tmp_b <= s_head;
+                tmp_b <= w_loaded[a_e] ? ctx_dco_rate[a_e] : s_head;
                 acc   <= 39'(product);
               end
               5'd5: begin
@@ -1392,20 +1518,24 @@
         copy_want = 1'b1;
       end
     end
+    for (int e = ENGINES - 1; e >= 0; e--) begin
+      if (w_copy[e] && !pre_busy[e] && !dir_busy[e]) copy_pick = EW'(e);
+    end
   end
 
-  // From the carrier rates on, a copy takes fields that the direct update of
-  // the same pass writes (both rates, prompt and noise powers), so it waits
-  // for that update.
+  // A copy writes the fields that the direct update of the same pass leaves
+  // alone first, then waits for that update before both rates, prompt and
+  // noise powers.
   logic b_adv;
 
-  assign b_wait     = (b_job == B_COPY) && (b_step >= 5'd2) && dir_busy[b_e];
-  assign b_adv      = (b_job != B_IDLE) && !b_wait && !cfg_store && !a_st_en;
+  assign b_wait     = (b_job == B_COPY) && (b_step >= 5'd5) && dir_busy[b_e];
+  assign b_adv      = (b_job != B_IDLE) && !b_wait && !cfg_main && !a_st_en;
   assign b_issue    = b_adv;
   assign b_rd_index = b_step[3:0];
 
-  // Fill reads wait for lane B, and the scans wait for both.
-  assign fill_issue = fill_any && !cfg_store && !a_st_en && !b_issue;
+  // On the store, staging reads wait for lane B, and the scans wait for both.
+  assign fill_issue = SEED_BANK ? (fill_any && !cfg_store) : (fill_any && !cfg_store && !a_st_en && !b_issue);
+  assign fill_main  = fill_issue && !SEED_BANK;
 
   always_comb begin
     b_st_we    = 1'b1;
@@ -1414,18 +1544,15 @@
     case (b_job)
       B_LOAD: begin
         case (b_step)
-          5'd0: b_st_addr = state_address(b_g, OFF_PROMPT);
-          5'd1: b_st_addr = state_address(b_g, OFF_PREV);
-          5'd2: begin
+          5'd0: begin
             b_st_addr  = state_address(b_g, OFF_FREQ);
             b_st_wdata = ctx_dca_rate[b_e];
           end
-          5'd3: b_st_addr = state_address(b_g, OFF_DN);
-          5'd4: begin
+          5'd1: begin
             b_st_addr  = state_address(b_g, OFF_STATE);
             b_st_wdata = {1'b1, 17'd0, ctx_prn[b_e], 8'd0};
           end
-          5'd5: begin
+          5'd2: begin
             b_st_addr  = state_address(b_g, OFF_DCO);
             b_st_wdata = ctx_dco_rate[b_e];
           end
@@ -1454,33 +1581,33 @@
             b_st_wdata = ctx_tcode[b_e];
           end
           5'd2: begin
-            b_st_addr  = state_address(b_g, record_offset(4'd3));
-            b_st_wdata = ctx_dca_rate[b_e];
+            b_st_addr  = state_address(b_g, record_offset(4'd5));
+            b_st_wdata = {ctx_window[b_e], ctx_slips[b_e]};
           end
           5'd3: begin
-            b_st_addr  = state_address(b_g, record_offset(4'd4));
-            b_st_wdata = ctx_tca_rate[b_e];
+            b_st_addr  = state_address(b_g, OFF_TN);
+            b_st_wdata = {ctx_tn_i[b_e][23:8], ctx_tn_q[b_e][23:8]};
           end
           5'd4: begin
-            b_st_addr  = state_address(b_g, record_offset(4'd5));
-            b_st_wdata = {ctx_window[b_e], ctx_slips[b_e]};
+            b_st_addr  = state_address(b_g, OFF_HEAD);
+            b_st_wdata = {pre_first[b_e], pre_prn[b_e], ctx_block[b_e], ctx_bank[b_e]};
           end
           5'd5: begin
-            b_st_addr  = state_address(b_g, OFF_TN);
-            b_st_wdata = {ctx_tn_i[b_e][23:8], ctx_tn_q[b_e][23:8]};
+            b_st_addr  = state_address(b_g, record_offset(4'd3));
+            b_st_wdata = ctx_dca_rate[b_e];
           end
           5'd6: begin
+            b_st_addr  = state_address(b_g, record_offset(4'd4));
+            b_st_wdata = ctx_tca_rate[b_e];
+          end
+          5'd7: begin
             b_st_addr  = state_address(b_g, record_offset(4'd6));
             b_st_wdata = pre_prompt[b_e];
           end
-          5'd7: begin
+          default: begin
             b_st_addr  = state_address(b_g, record_offset(4'd7));
             b_st_wdata = {16'd0, pre_dn[b_e]};
           end
-          default: begin
-            b_st_addr  = state_address(b_g, OFF_HEAD);
-            b_st_wdata = {pre_first[b_e], pre_prn[b_e], ctx_block[b_e], ctx_bank[b_e]};
-          end
         endcase
       end
     endcase
@@ -1490,7 +1617,7 @@
     load_done = '0;
     pre_done  = '0;
     copy_done = '0;
-    if (b_issue && b_job == B_LOAD && b_step == 5'd6) load_done[b_e] = 1'b1;
+    if (b_issue && b_job == B_LOAD && b_step == 5'd3) load_done[b_e] = 1'b1;
     if (b_issue && b_job == B_PRE && b_step == 5'd2) pre_done[b_e] = 1'b1;
     if (b_issue && b_job == B_COPY && b_step == 5'd8) copy_done[b_e] = 1'b1;
   end
@@ -1505,14 +1632,14 @@
       case (b_job)
         B_IDLE: begin
           b_step <= '0;
-          if (load_want) begin
-            b_job <= B_LOAD;
-            b_e   <= load_pick;
-            b_g   <= window_slot[load_pick];
-          end else if (pre_want) begin
+          if (pre_want) begin
             b_job <= B_PRE;
             b_e   <= pre_pick;
             b_g   <= window_slot[pre_pick];
+          end else if (load_want) begin
+            b_job <= B_LOAD;
+            b_e   <= load_pick;
+            b_g   <= window_slot[load_pick];
           end else if (copy_want) begin
             b_job <= B_COPY;
             b_e   <= copy_pick;
@@ -1626,7 +1753,7 @@
 
   assign send_tags   = (rt1_v && rt1_k == TAG_SEND) || (rt2_v && rt2_k == TAG_SEND);
   assign sl_start    = !sl_active && (send == SEND_IDLE) && (|rec_valid) && !send_tags;
-  assign sl_issue    = sl_active && (sl_idx < 4'd10) && (b_job == B_IDLE) && !load_want && !pre_want && !(|w_copy) && !fill_any;
+  assign sl_issue    = sl_active && (sl_idx < 4'd10) && (b_job == B_IDLE) && !load_want && !pre_want && !(|w_copy) && !(fill_any && !SEED_BANK);
   assign sl_addr     = state_address(sl_g, record_offset(sl_idx));
   assign sl_complete = sl_active && (sl_count == 4'd10) && !kill[sl_g];
 
@@ -1656,7 +1783,7 @@
       end else if (sl_complete || (sl_active && kill[sl_g])) begin
         sl_active <= 1'b0;
       end else begin
-        if (sl_issue && !cfg_store && !a_st_en) sl_idx <= sl_idx + 4'd1;
+        if (sl_issue && !cfg_main && !a_st_en) sl_idx <= sl_idx + 4'd1;
         if (rt2_v && rt2_k == TAG_SEND) sl_count <= sl_count + 4'd1;
       end
       if (rt2_v && rt2_k == TAG_SEND) begin

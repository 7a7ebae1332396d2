--- a/rtl/ddt_corr.sv
+++ b/rtl/ddt_corr.sv
@@ -116,6 +116,7 @@ module ddt_corr
   logic [ENGINES-1:0]              lag_end;
   logic [ENGINES-1:0][1:0]         ctx_slot;
   logic [ENGINES-1:0][23:0]        ctx_block;
+  logic [ENGINES-1:0][5:0]         ctx_prn;
   logic [ENGINES-1:0][23:0]        ctx_e_i;
   logic [ENGINES-1:0][23:0]        ctx_e_q;
   logic [ENGINES-1:0][23:0]        ctx_p_i;
@@ -132,11 +133,13 @@ module ddt_corr
   logic [ENGINES-1:0][31:0]        ctx_dcode;
   logic [ENGINES-1:0][31:0]        ctx_tcode;
   logic [ENGINES-1:0][31:0]        ctx_dca_rate;
+  logic [ENGINES-1:0][31:0]        ctx_dco_rate;
   logic [ENGINES-1:0][31:0]        ctx_tca_rate;
   logic [ENGINES-1:0]              wr_valid;
   logic [ENGINES-1:0][3:0]         wr_field;
   logic [ENGINES-1:0][31:0]        wr_data;
-  logic [ENGINES-1:0]              restart;
+  logic [ENGINES-1:0]              load;
+  seed_t [ENGINES-1:0]             seed;
   logic [ENGINES-1:0]              upd_valid;
   logic [1:0]                      upd_slot;
   logic [31:0]                     upd_tca_delta;
@@ -190,6 +193,7 @@ module ddt_corr
       .lag_end       (lag_end[e]),
       .ctx_slot      (ctx_slot[e]),
       .ctx_block     (ctx_block[e]),
+      .ctx_prn       (ctx_prn[e]),
       .ctx_e_i       (ctx_e_i[e]),
       .ctx_e_q       (ctx_e_q[e]),
       .ctx_p_i       (ctx_p_i[e]),
@@ -206,11 +210,13 @@ module ddt_corr
       .ctx_dcode     (ctx_dcode[e]),
       .ctx_tcode     (ctx_tcode[e]),
       .ctx_dca_rate  (ctx_dca_rate[e]),
+      .ctx_dco_rate  (ctx_dco_rate[e]),
       .ctx_tca_rate  (ctx_tca_rate[e]),
       .wr_valid      (wr_valid[e]),
       .wr_field      (wr_field[e]),
       .wr_data       (wr_data[e]),
-      .restart       (restart[e]),
+      .load          (load[e]),
+      .seed          (seed[e]),
       .upd_valid     (upd_valid[e]),
       .upd_slot      (upd_slot),
       .upd_tca_delta (upd_tca_delta),
@@ -235,7 +241,9 @@ module ddt_corr
 
   // TRACKING UNIT
   // Every engine's copy of the broadcast carries the same passes, so the
-  // first copy marks pass starts and ends for the tracking unit.
+  // first copy marks pass starts and ends for the tracking unit. The
+  // tracking unit reads eng_en as the gates do, so that it loads a seed set
+  // only into an engine whose clock takes the pass.
   ddt_track u_track (
     .clk           (clk),
     .rst_n         (reset_n),
@@ -249,6 +257,7 @@ module ddt_corr
     .lag_end       (lag_end),
     .ctx_slot      (ctx_slot),
     .ctx_block     (ctx_block),
+    .ctx_prn       (ctx_prn),
     .ctx_e_i       (ctx_e_i),
     .ctx_e_q       (ctx_e_q),
     .ctx_p_i       (ctx_p_i),
@@ -265,11 +274,14 @@ module ddt_corr
     .ctx_dcode     (ctx_dcode),
     .ctx_tcode     (ctx_tcode),
     .ctx_dca_rate  (ctx_dca_rate),
+    .ctx_dco_rate  (ctx_dco_rate),
     .ctx_tca_rate  (ctx_tca_rate),
     .wr_valid      (wr_valid),
     .wr_field      (wr_field),
     .wr_data       (wr_data),
-    .restart       (restart),
+    .eng_en        (eng_en),
+    .load          (load),
+    .seed          (seed),
     .upd_valid     (upd_valid),
     .upd_slot      (upd_slot),
     .upd_tca_delta (upd_tca_delta),
@@ -279,8 +291,10 @@ module ddt_corr
     .trk_rd_en     (trk_rd_en),
     .trk_rd_addr   (trk_rd_addr),
     .trk_rd_data   (trk_rd_data),
+    .pass_valid    (bcq_valid[0]),
     .pass_start    (bcq_valid[0] & bcq_first[0]),
     .pass_slot     (bcq_slot[0]),
+    .pass_block    (bcq_block[0]),
     .pass_end      (bcq_valid[0] & bcq_last[0]),
     .res_ready     (res_ready_q),
     .res_valid     (res_valid),
--- a/rtl/ddt_engine.sv
+++ b/rtl/ddt_engine.sv
@@ -26,6 +26,7 @@ module ddt_engine
   // context of the slot whose pass ended last
   output logic [1:0]            ctx_slot,
   output logic [23:0]           ctx_block,
+  output logic [5:0]            ctx_prn,
   output logic [23:0]           ctx_e_i,
   output logic [23:0]           ctx_e_q,
   output logic [23:0]           ctx_p_i,
@@ -42,13 +43,17 @@ module ddt_engine
   output logic [31:0]           ctx_dcode,
   output logic [31:0]           ctx_tcode,
   output logic [31:0]           ctx_dca_rate,
+  output logic [31:0]           ctx_dco_rate,
   output logic [31:0]           ctx_tca_rate,
 
-  // context writes
+  // direct loop writes
   input  logic                  wr_valid,
   input  logic [3:0]            wr_field,
   input  logic [31:0]           wr_data,
-  input  logic                  restart,
+
+  // seed load
+  input  logic                  load,              // with the pass's first sample
+  input  seed_t                 seed,
 
   // lag update
   input  logic                  upd_valid,
@@ -84,7 +89,6 @@ module ddt_engine
     logic        lag_hit;
     logic        bank;                           // bank that accumulates
     logic [1:0]  move_waiting;
-    logic        restart;                        // restart at the next pass start
     logic        update_pending;
     logic [31:0] update_delta;
     logic [1:0]  update_move;
@@ -187,7 +191,7 @@ module ddt_engine
   // PASS START DECISIONS
   logic       prep;
   logic       active;
-  logic       restart_now;
+  logic       load_now;
   logic [3:0] update_distance;
   logic       update_due;
   logic       run_prep;
@@ -206,10 +210,10 @@ module ddt_engine
 
   assign prep = in_valid & in_first;
   assign active = |work.prn;
-  assign restart_now = prep & work.restart;
+  assign load_now = prep & load;
   assign update_distance = in_block[3:0] - work.update_block;
-  assign update_due = prep & ~work.restart & work.update_pending & ~update_distance[3];
-  assign run_prep = prep & ~work.restart & active;
+  assign update_due = prep & ~load & work.update_pending & ~update_distance[3];
+  assign run_prep = prep & ~load & active;
   assign run_sample = s1_valid & active;
 
   // Adjustment: a slip wins over a window move, which then waits for the next block.
@@ -232,15 +236,12 @@ module ddt_engine
     end
   end
 
-  // CONTEXT WRITE DECODE
-  logic [10:0] field_write;
+  // DIRECT LOOP WRITE DECODE
+  logic dca_rate_write;
+  logic dco_rate_write;
 
-  always_comb begin
-    field_write = '0;
-    if (wr_valid && wr_field <= 4'd10) begin
-      field_write[wr_field] = 1'b1;
-    end
-  end
+  assign dca_rate_write = wr_valid && (wr_field == SEED_DCA_RATE);
+  assign dco_rate_write = wr_valid && (wr_field == SEED_DCO_RATE);
 
   // CARRIER NCOS
   logic [31:0] delta_now;
@@ -260,8 +261,8 @@ module ddt_engine
     .advance    (direct_step),
     .rate       (work.dca_rate),
     .offset     (32'd0),
-    .write      (field_write[SEED_DCA_PHASE]),
-    .write_data (wr_data),
+    .load       (load_now),
+    .load_data  (seed.dca_phase),
     .current    (dca_now),
     .done       (dca_done),
     .carry      (unused_carrier_carry)
@@ -274,8 +275,8 @@ module ddt_engine
     .advance    (trans_step),
     .rate       (work.dca_rate),
     .offset     (delta_now),
-    .write      (field_write[SEED_TCA_PHASE]),
-    .write_data (wr_data),
+    .load       (load_now),
+    .load_data  (seed.tca_phase),
     .current    (tca_now),
     .done       (tca_done),
     .carry      (unused_trans_carry)
@@ -303,8 +304,8 @@ module ddt_engine
     .advance    (direct_step),
     .rate       (work.dco_rate),
     .offset     (32'd0),
-    .write      (field_write[SEED_DCO_FRAC]),
-    .write_data (wr_data),
+    .load       (load_now),
+    .load_data  (seed.dco_frac),
     .current    (dco_now),
     .done       (dco_done),
     .carry      (dco_carry)
@@ -349,8 +350,8 @@ module ddt_engine
     .advance    (trans_step),
     .rate       (work.dco_rate),
     .offset     (32'd0),
-    .write      (field_write[SEED_TCO_FRAC]),
-    .write_data (wr_data),
+    .load       (load_now),
+    .load_data  (seed.tco_frac),
     .current    (tco_now),
     .done       (tco_done),
     .carry      (tco_carry)
@@ -383,12 +384,12 @@ module ddt_engine
   logic       fresh_dir;                         // the pass starts a direct interval
   logic       fresh_lag;                         // the pass starts a lag interval
 
-  assign dir_clear = restart_now | (prep & work.dir_hit);
+  assign dir_clear = load_now | (prep & work.dir_hit);
   assign dir_count_base = dir_clear ? 4'd0 : work.dir_count;
   assign dir_hit_base = ~dir_clear & work.dir_hit;
   assign dir_final = dir_count_base == loop_len;
 
-  assign lag_clear = restart_now | (prep & work.lag_hit);
+  assign lag_clear = load_now | (prep & work.lag_hit);
   assign lag_count_base = lag_clear ? 4'd0 : work.lag_count;
   assign lag_hit_base = ~lag_clear & work.lag_hit;
   assign lag_final = lag_count_base == loop_len;
@@ -398,8 +399,8 @@ module ddt_engine
       fresh_dir <= 1'b0;
       fresh_lag <= 1'b0;
     end else if (prep) begin
-      fresh_dir <= work.restart | work.dir_hit;
-      fresh_lag <= work.restart | work.lag_hit;
+      fresh_dir <= load | work.dir_hit;
+      fresh_lag <= load | work.lag_hit;
     end
   end
 
@@ -419,12 +420,19 @@ module ddt_engine
       end
     end
 
-    // A restart drops the window move and the lag update held for the slot.
-    if (restart_now) begin
+    // A seed load restarts the slot, and drops its window move and the lag
+    // update held for it.
+    if (load_now) begin
+      work_next.prn = seed.prn;
+      work_next.dca_rate = seed.dca_rate;
+      work_next.dco_rate = seed.dco_rate;
+      work_next.tca_delta = seed.tca_offset;
+      work_next.dco_state = seed.dco_state;
+      work_next.tco_state = seed.tco_state;
+      work_next.window = seed.window;
       work_next.history = 32'd0;
       work_next.slips = 16'd0;
       work_next.move_waiting = 2'd0;
-      work_next.restart = 1'b0;
       work_next.update_pending = 1'b0;
     end
 
@@ -468,14 +476,8 @@ module ddt_engine
 
   always_comb begin
     done_hold = ring[3];
-    if (field_write[SEED_PRN]) done_hold.prn = wr_data[5:0];
-    if (field_write[SEED_DCA_RATE]) done_hold.dca_rate = wr_data;
-    if (field_write[SEED_DCO_RATE]) done_hold.dco_rate = wr_data;
-    if (field_write[SEED_DCO_STATE]) done_hold.dco_state = wr_data;
-    if (field_write[SEED_TCA_OFFSET]) done_hold.tca_delta = wr_data;
-    if (field_write[SEED_TCO_STATE]) done_hold.tco_state = wr_data[30:0];
-    if (field_write[SEED_WINDOW]) done_hold.window = wr_data[15:0];
-    if (restart) done_hold.restart = 1'b1;
+    if (dca_rate_write) done_hold.dca_rate = wr_data;
+    if (dco_rate_write) done_hold.dco_rate = wr_data;
     if (bank_flip) done_hold.bank = ~ring[3].bank;
   end
 
@@ -770,7 +772,9 @@ module ddt_engine
   assign ctx_slips = ring[3].slips;
   assign ctx_dcode = {ring[3].dco_state[9:0], dco_done[31:10]};
   assign ctx_tcode = {ring[3].tco_state[9:0], tco_done[31:10]};
+  assign ctx_prn = ring[3].prn;
   assign ctx_dca_rate = ring[3].dca_rate;
+  assign ctx_dco_rate = ring[3].dco_rate;
   assign ctx_tca_rate = ring[3].dca_rate + ring[3].tca_delta;
   assign unused_bits = ^{dca_done, tca_done, dca_now[28:0], tca_now[28:0], dco_now[30:0], tco_now, dco_done[9:0], tco_done[9:0],
                          upd_block[23:4], unused_carrier_carry, unused_trans_carry};
@@ -820,11 +824,14 @@ module ddt_engine
   a_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) trk_rd_en |-> trk_grant)
     else $error("trk_rd_en without trk_grant");
 
-  a_write_window: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) (wr_valid || restart) |-> window_open)
-    else $error("context write or restart before the first pass_done");
+  a_write_window: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) wr_valid |-> window_open)
+    else $error("context write before the first pass_done");
+
+  a_write_field: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) wr_valid |-> dca_rate_write || dco_rate_write)
+    else $error("context write of field %0d, which the direct loop does not write", wr_field);
 
-  a_write_field: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) wr_valid |-> wr_field <= 4'd10)
-    else $error("context write of field %0d, which does not exist", wr_field);
+  a_load_start: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) load |-> prep)
+    else $error("seed load outside the first cycle of a pass");
 
   a_update_in_time: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) upd_valid |-> !reached(update_slot_block, upd_block))
     else $error("lag update of slot %0d for block %0d after its pass started", upd_slot, upd_block);
--- a/rtl/ddt_nco.sv
+++ b/rtl/ddt_nco.sv
@@ -8,8 +8,8 @@ module ddt_nco #(
   input  logic        advance,              // step the working position, never with rotate
   input  logic [31:0] rate,
   input  logic [31:0] offset,
-  input  logic        write,                // write the done position
-  input  logic [31:0] write_data,
+  input  logic        load,                 // pass start of a seed load: the working position takes load_data
+  input  logic [31:0] load_data,
   output logic [31:0] current,              // working position
   output logic [31:0] done,                 // slot whose pass ended last
   output logic        carry                 // carry of the advance, without offset only
@@ -20,7 +20,6 @@ module ddt_nco #(
   logic [31:0]      base;
   logic [31:0]      step;
   logic [32:0]      sum;
-  logic [31:0]      done_hold;
 
   assign current = phase[0];
   assign done = phase[3];
@@ -39,22 +38,20 @@ module ddt_nco #(
   end
 
   assign carry = sum[32];
-  assign done_hold = write ? write_data : phase[3];
 
-  // A write in the cycle of a rotation follows its slot into position 2.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       phase <= '0;
     end else begin
-      if (rotate | advance) begin
+      if (load) begin
+        phase[0] <= load_data;
+      end else if (rotate | advance) begin
         phase[0] <= sum[31:0];
       end
       if (rotate) begin
         phase[1] <= phase[2];
-        phase[2] <= done_hold;
+        phase[2] <= phase[3];
         phase[3] <= phase[0];
-      end else begin
-        phase[3] <= done_hold;
       end
     end
   end
--- a/rtl/ddt_pkg.sv
+++ b/rtl/ddt_pkg.sv
@@ -51,6 +51,21 @@ package ddt_pkg;
   localparam logic [3:0] SEED_START_BLOCK = 4'd11;
   localparam logic [3:0] SEED_COMMIT = 4'd12;
 
+  // SEED SET OF ONE SLOT, AS THE ENGINE LOADS IT
+  typedef struct packed {
+    logic [5:0]  prn;
+    logic [31:0] dca_rate;
+    logic [31:0] dca_phase;
+    logic [31:0] dco_rate;
+    logic [31:0] dco_frac;
+    logic [31:0] dco_state;
+    logic [31:0] tca_offset;
+    logic [31:0] tca_phase;
+    logic [31:0] tco_frac;
+    logic [30:0] tco_state;
+    logic [15:0] window;
+  } seed_t;
+
   // PACKETS
   localparam logic [7:0] PKT_TYPE_CONFIG = 8'h43;
   localparam logic [7:0] PKT_TYPE_MEAS = 8'h4D;
--- a/rtl/ddt_track.sv
+++ b/rtl/ddt_track.sv
@@ -18,6 +18,7 @@ module ddt_track
   input  logic [ENGINES-1:0]            lag_end,
   input  logic [ENGINES-1:0][1:0]       ctx_slot,
   input  logic [ENGINES-1:0][23:0]      ctx_block,
+  input  logic [ENGINES-1:0][5:0]       ctx_prn,
   input  logic [ENGINES-1:0][23:0]      ctx_e_i,
   input  logic [ENGINES-1:0][23:0]      ctx_e_q,
   input  logic [ENGINES-1:0][23:0]      ctx_p_i,
@@ -34,13 +35,18 @@ module ddt_track
   input  logic [ENGINES-1:0][31:0]      ctx_dcode,
   input  logic [ENGINES-1:0][31:0]      ctx_tcode,
   input  logic [ENGINES-1:0][31:0]      ctx_dca_rate,
+  input  logic [ENGINES-1:0][31:0]      ctx_dco_rate,
   input  logic [ENGINES-1:0][31:0]      ctx_tca_rate,
 
-  // CONTEXT WRITES
+  // DIRECT LOOP WRITES
   output logic [ENGINES-1:0]            wr_valid,
   output logic [ENGINES-1:0][3:0]       wr_field,
   output logic [ENGINES-1:0][31:0]      wr_data,
-  output logic [ENGINES-1:0]            restart,
+
+  // SEED LOADS
+  input  logic [ENGINES-1:0]            eng_en,          // engine clock enables at the partition's port
+  output logic [ENGINES-1:0]            load,            // with the first sample of the pass in the engine
+  output seed_t [ENGINES-1:0]           seed,
 
   // LAG UPDATES, SHARED BY THE ENGINES
   output logic [ENGINES-1:0]            upd_valid,
@@ -56,8 +62,10 @@ module ddt_track
   input  logic [ENGINES-1:0][31:0]      trk_rd_data,
 
   // REGISTERED BROADCAST
+  input  logic                          pass_valid,      // a sample of a pass
   input  logic                          pass_start,      // first sample of a pass
   input  logic [1:0]                    pass_slot,
+  input  logic [23:0]                   pass_block,
   input  logic                          pass_end,        // last sample of a pass
 
   // RESULTS
@@ -179,60 +187,80 @@ module ddt_track
   // PENDING FLAGS AND START BLOCKS
   logic [SLOTS-1:0]       pend;
   logic [SLOTS-1:0][23:0] start_block;
-  logic [SLOTS-1:0]       kill;                 // the slot's seed set loads in this window
+  logic [SLOTS-1:0]       touched;              // a seed register written since the slot's last load
+  logic [SLOTS-1:0]       kill;                 // the slot's seed set loads at this pass start
+  logic                   cfg_start;
+
+  assign cfg_start = cfg_slot_hit && (cfg_index == SEED_START_BLOCK);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       start_block <= '0;
-    end else if (cfg_slot_hit && cfg_index == SEED_START_BLOCK) begin
+    end else if (cfg_start) begin
       start_block[cfg_slot] <= cfg_data[23:0];
     end
   end
 
-  // A COMMIT in the cycle of the load decision leaves the set pending.
+  // The load decision takes this cycle's COMMIT and START_BLOCK write in, so
+  // a load clears the flags whatever this cycle writes.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      pend <= '0;
+      pend    <= '0;
+      touched <= '0;
     end else begin
       for (int g = 0; g < SLOTS; g++) begin
-        if (cfg_commit && cfg_slot == GW'(g)) begin
-          pend[g] <= 1'b1;
-        end else if (kill[g]) begin
-          pend[g] <= 1'b0;
+        if (kill[g]) begin
+          pend[g]    <= 1'b0;
+          touched[g] <= 1'b0;
+        end else if (cfg_slot_hit && cfg_slot == GW'(g) && cfg_index <= SEED_COMMIT) begin
+          touched[g] <= 1'b1;
+          if (cfg_commit) pend[g] <= 1'b1;
         end
       end
     end
   end
 
+  // SEED STAGING AND LOAD DECISION STATE
+  logic [1:0]                 stage_slot;         // engine slot of the next pass
+  logic [ENGINES-1:0][GW-1:0] stage_g;
+  logic [ENGINES-1:0][10:0]   stage_have;         // field holds the register's value
+  logic [ENGINES-1:0][10:0]   stage_asked;        // field read or written since the target moved
+  logic                       stage_gen;          // flips when the target moves, to drop older reads
+  logic [ENGINES-1:0][10:0]   stage_snoop;
+  logic [ENGINES-1:0][10:0]   stage_arrive;
+  logic [ENGINES-1:0]         stage_ready;
+  logic [ENGINES-1:0]         fill_want;
+  logic                       fill_any;
+  logic [EW-1:0]              fill_e;
+  logic [3:0]                 fill_idx;
+  logic                       fill_issue;
+
+  logic [ENGINES-1:0]         load_due;
+  logic [ENGINES-1:0]         load_pass;          // the engine's pass in progress loaded a set
+
+
   // WINDOW CONTROL
-  // Decisions are taken one cycle after pass_done, when ctx_* show the pass
-  // that ended under either reading of the engine's timing.
+  // Window jobs start one cycle after pass_done, when ctx_* show the pass
+  // that ended under either reading of the engine's timing. The window of a
+  // pass that loaded a set writes the slot's fresh loop state instead of
+  // reading it.
   logic [ENGINES-1:0]         pd_q;
   logic [ENGINES-1:0]         pd_dir_q;
-  logic [ENGINES-1:0]         due;
   logic [ENGINES-1:0]         lag_take;
   logic [ENGINES-1:0][GW-1:0] window_slot;
-  logic [ENGINES-1:0]         w_load;           // seed load to do in this window
+  logic [ENGINES-1:0]         w_load;           // loop state of a loaded slot to write in this window
   logic [ENGINES-1:0]         w_dir;            // direct update to do
   logic [ENGINES-1:0]         w_copy;           // record copy to do
   logic [ENGINES-1:0]         w_pre;            // slot state of the window to read ahead of a record copy
-  logic [ENGINES-1:0]         w_loadwin;        // this window loads, so its events are dropped
   logic [ENGINES-1:0]         pre_done;
   logic [ENGINES-1:0]         load_done;
   logic [ENGINES-1:0]         dir_done;
   logic [ENGINES-1:0]         copy_done;
 
   always_comb begin
-    kill = '0;
     for (int e = 0; e < ENGINES; e++) begin
-      /* verilator lint_off UNUSEDSIGNAL */
-      logic [23:0] ahead;                      // only the sign of the distance is used
-      /* verilator lint_on UNUSEDSIGNAL */
       window_slot[e] = GW'(4 * e) + GW'(ctx_slot[e]);
-      ahead = ctx_block[e] + 24'd1 - start_block[window_slot[e]];
-      due[e] = pd_q[e] && pend[window_slot[e]] && !ahead[23];
-      lag_take[e] = lag_end[e] && !w_loadwin[e] && !due[e];
-      if (due[e]) kill[window_slot[e]] = 1'b1;
+      lag_take[e]    = lag_end[e];
     end
   end
 
@@ -244,16 +272,14 @@ module ddt_track
       w_dir     <= '0;
       w_copy    <= '0;
       w_pre     <= '0;
-      w_loadwin <= '0;
     end else begin
       pd_q     <= pass_done;
       pd_dir_q <= pass_done & dir_end;
       for (int e = 0; e < ENGINES; e++) begin
         if (pd_q[e]) begin
-          w_loadwin[e] <= due[e];
-          w_load[e]    <= due[e];
-          w_dir[e]     <= !due[e] && pd_dir_q[e];
-          w_pre[e]     <= !due[e];
+          w_load[e] <= load_pass[e];
+          w_dir[e]  <= pd_dir_q[e];
+          w_pre[e]  <= !load_pass[e];
         end else begin
           if (pre_done[e]) w_pre[e] <= 1'b0;
           if (load_done[e]) w_load[e] <= 1'b0;
@@ -318,7 +344,8 @@ module ddt_track
   logic [ENGINES-1:0]       dir_busy;
   logic [ENGINES-1:0]       pre_busy;
 
-  assign hold = (|w_load) || (|w_dir) || (|w_copy) || (|w_pre) || (b_job != B_IDLE) || (|pass_done) || (|pd_q) || (early_hold != 3'd0);
+  assign hold = (|w_load) || (|w_dir) || (|w_copy) || (|w_pre) || (b_job != B_IDLE) || (|pass_done) || (|pd_q) || (early_hold != 3'd0)
+                || fill_any;
 
   // Lane A (multiplier jobs) steps only in cycles without a configuration
   // write, and holds its multiplier with it, so its schedule stays fixed in steps.
@@ -349,7 +376,7 @@ module ddt_track
   assign sc_s = sc_g[1:0];
 
   // STORE PORT
-  // Priority: configuration writes, lane A, lane B, the record loader.
+  // Priority: configuration writes, lane A, lane B, staging reads, the record loader.
   logic          a_st_en;
   logic          a_st_we;
   logic [AB-1:0] a_st_addr;
@@ -382,6 +409,10 @@ module ddt_track
         st_we    = b_st_we;
         st_addr  = b_st_addr;
         st_wdata = b_st_wdata;
+      end else if (fill_issue) begin
+        st_we    = 1'b0;
+        st_addr  = state_address(stage_g[fill_e], {1'b0, fill_idx});
+        st_wdata = '0;
       end else if (sl_issue) begin
         st_we    = 1'b0;
         st_addr  = sl_addr;
@@ -473,7 +504,7 @@ module ddt_track
   // Every store read carries its owner to the cycle its data arrives.
   typedef enum logic [1:0] {
     TAG_A,
-    TAG_LOAD,
+    TAG_STAGE,
     TAG_PRE,
     TAG_SEND
   } tag_t;
@@ -486,6 +517,8 @@ module ddt_track
   logic [3:0]    rt2_i;
   logic [EW-1:0] rt1_e;
   logic [EW-1:0] rt2_e;
+  logic          rt1_gen;
+  logic          rt2_gen;
   logic [3:0]    b_rd_index;
   logic [3:0]    sl_idx;
 
@@ -499,15 +532,146 @@ module ddt_track
       rt2_i <= '0;
       rt1_e <= '0;
       rt2_e <= '0;
+      rt1_gen <= 1'b0;
+      rt2_gen <= 1'b0;
     end else begin
       rt1_v <= st_en && !st_we;
-      rt1_k <= (!cfg_store && a_st_en) ? TAG_A : b_issue ? ((b_job == B_LOAD) ? TAG_LOAD : TAG_PRE) : TAG_SEND;
-      rt1_i <= b_issue ? b_rd_index : sl_idx;
-      rt1_e <= b_e;
+      rt1_k <= (!cfg_store && a_st_en) ? TAG_A : b_issue ? TAG_PRE : fill_issue ? TAG_STAGE : TAG_SEND;
+      rt1_i <= b_issue ? b_rd_index : fill_issue ? fill_idx : sl_idx;
+      rt1_e <= fill_issue ? fill_e : b_e;
+      rt1_gen <= stage_gen;
       rt2_v <= rt1_v;
       rt2_k <= rt1_k;
       rt2_i <= rt1_i;
       rt2_e <= rt1_e;
+      rt2_gen <= rt1_gen;
+    end
+  end
+
+  // SEED STAGING
+  // A load takes the seed registers as they stand at the slot's pass start,
+  // which is too late to read them from the store. Each engine's staging
+  // register therefore holds the set of its slot in the next pass: it is read
+  // from the store while that set is pending or has been written since the
+  // slot's last load, and takes every later write to it.
+  always_comb begin
+    for (int e = 0; e < ENGINES; e++) begin
+      stage_g[e]      = GW'(4 * e) + GW'(stage_slot);
+      stage_snoop[e]  = '0;
+      stage_arrive[e] = '0;
+      if (cfg_store && cfg_slot == stage_g[e]) stage_snoop[e][cfg_index] = 1'b1;
+      if (rt2_v && rt2_k == TAG_STAGE && rt2_gen == stage_gen && rt2_e == EW'(e) && rt2_i <= 4'd10)
+        stage_arrive[e][rt2_i] = !stage_have[e][rt2_i] && !stage_snoop[e][rt2_i];
+      stage_ready[e] = &(stage_have[e] | stage_snoop[e] | stage_arrive[e]);
+      fill_want[e]   = (pend[stage_g[e]] || touched[stage_g[e]]) && !(&stage_asked[e]);
+    end
+  end
+
+  always_comb begin
+    fill_any = 1'b0;
+    fill_e   = '0;
+    fill_idx = '0;
+    for (int e = ENGINES - 1; e >= 0; e--) begin
+      if (fill_want[e]) begin
+        fill_any = 1'b1;
+        fill_e   = EW'(e);
+      end
+    end
+    for (int i = 10; i >= 0; i--) begin
+      if (!stage_asked[fill_e][i]) fill_idx = 4'(i);
+    end
+  end
+
+  // The target follows the broadcast: a sample of slot s's pass makes s + 1
+  // the next, and slot 0 is taken until a sample has been seen.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage_slot  <= '0;
+      stage_gen   <= 1'b0;
+      stage_have  <= '0;
+      stage_asked <= '0;
+    end else if (pass_valid && stage_slot != pass_slot + 2'd1) begin
+      stage_slot  <= pass_slot + 2'd1;
+      stage_gen   <= !stage_gen;
+      stage_have  <= '0;
+      stage_asked <= '0;
+    end else begin
+      for (int e = 0; e < ENGINES; e++) begin
+        stage_have[e]  <= stage_have[e] | stage_snoop[e] | stage_arrive[e];
+        stage_asked[e] <= stage_asked[e] | stage_snoop[e];
+        if (fill_issue && fill_e == EW'(e)) stage_asked[e][fill_idx] <= 1'b1;
+      end
+    end
+  end
+
+  // A write wins over a read of the same field that is still on its way.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      seed <= '0;
+    end else begin
+      for (int e = 0; e < ENGINES; e++) begin
+        if (stage_snoop[e][SEED_PRN]) seed[e].prn <= cfg_word[5:0];
+        else if (stage_arrive[e][SEED_PRN]) seed[e].prn <= st_rdata[5:0];
+        if (stage_snoop[e][SEED_DCA_RATE]) seed[e].dca_rate <= cfg_word;
+        else if (stage_arrive[e][SEED_DCA_RATE]) seed[e].dca_rate <= st_rdata;
+        if (stage_snoop[e][SEED_DCA_PHASE]) seed[e].dca_phase <= cfg_word;
+        else if (stage_arrive[e][SEED_DCA_PHASE]) seed[e].dca_phase <= st_rdata;
+        if (stage_snoop[e][SEED_DCO_RATE]) seed[e].dco_rate <= cfg_word;
+        else if (stage_arrive[e][SEED_DCO_RATE]) seed[e].dco_rate <= st_rdata;
+        if (stage_snoop[e][SEED_DCO_FRAC]) seed[e].dco_frac <= cfg_word;
+        else if (stage_arrive[e][SEED_DCO_FRAC]) seed[e].dco_frac <= st_rdata;
+        if (stage_snoop[e][SEED_DCO_STATE]) seed[e].dco_state <= cfg_word;
+        else if (stage_arrive[e][SEED_DCO_STATE]) seed[e].dco_state <= st_rdata;
+        if (stage_snoop[e][SEED_TCA_OFFSET]) seed[e].tca_offset <= cfg_word;
+        else if (stage_arrive[e][SEED_TCA_OFFSET]) seed[e].tca_offset <= st_rdata;
+        if (stage_snoop[e][SEED_TCA_PHASE]) seed[e].tca_phase <= cfg_word;
+        else if (stage_arrive[e][SEED_TCA_PHASE]) seed[e].tca_phase <= st_rdata;
+        if (stage_snoop[e][SEED_TCO_FRAC]) seed[e].tco_frac <= cfg_word;
+        else if (stage_arrive[e][SEED_TCO_FRAC]) seed[e].tco_frac <= st_rdata;
+        if (stage_snoop[e][SEED_TCO_STATE]) seed[e].tco_state <= cfg_word[30:0];
+        else if (stage_arrive[e][SEED_TCO_STATE]) seed[e].tco_state <= st_rdata[30:0];
+        if (stage_snoop[e][SEED_WINDOW]) seed[e].window <= cfg_word[15:0];
+        else if (stage_arrive[e][SEED_WINDOW]) seed[e].window <= st_rdata[15:0];
+      end
+    end
+  end
+
+  // LOAD DECISION
+  // Taken when the pass's first sample reaches the tracking unit, one cycle
+  // before the engine's, against the block of that pass. An engine whose
+  // clock is off misses the pass, so its set stays pending.
+  always_comb begin
+    kill = '0;
+    for (int e = 0; e < ENGINES; e++) begin
+      logic [GW-1:0] g;
+      logic          committed;
+      logic [23:0]   start_now;
+      /* verilator lint_off UNUSEDSIGNAL */
+      logic [23:0]   ahead;                     // only the sign of the distance is used
+      /* verilator lint_on UNUSEDSIGNAL */
+      g           = GW'(4 * e) + GW'(pass_slot);
+      committed   = pend[g] || (cfg_commit && cfg_slot == g);
+      start_now   = (cfg_start && cfg_slot == g) ? cfg_data[23:0] : start_block[g];
+      ahead       = pass_block - start_now;
+      load_due[e] = pass_start && committed && !ahead[23] && (eng_en[e] || test_mode)
+                    && stage_slot == pass_slot && stage_ready[e];
+      if (load_due[e]) kill[g] = 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      load      <= '0;
+      load_pass <= '0;
+    end else begin
+      load <= load_due;
+      for (int e = 0; e < ENGINES; e++) begin
+        if (load_due[e]) begin
+          load_pass[e] <= 1'b1;
+        end else if (pd_q[e]) begin
+          load_pass[e] <= 1'b0;
+        end
+      end
     end
   end
 
@@ -1162,7 +1326,7 @@ module ddt_track
               5'd17: sc_tca <= gain_sum;
               5'd18: begin
                 if (!a_pause) begin
-                  upd_valid[sc_e] <= loops_on && !sc_cancel;
+                  upd_valid[sc_e] <= loops_on && !sc_cancel && !kill[sc_g];
                   sc_upd_done     <= 1'b1;
                 end
               end
@@ -1187,10 +1351,11 @@ module ddt_track
     end
   end
 
-  // LANE B: SEED LOADS, SLOT STATE READS AND RECORD COPIES
+  // LANE B: LOOP STATE OF LOADED SLOTS, SLOT STATE READS AND RECORD COPIES
   // Each window's slot state (first flag, PRN, direct powers) is read right
   // after pass_done, and the direct update refreshes the powers in place, so
-  // a record copy after lag_end only writes.
+  // a record copy after lag_end only writes. A slot that loaded in the pass
+  // gets its loop state written from the engine's context instead.
   logic [EW-1:0]            load_pick;
   logic [EW-1:0]            pre_pick;
   logic [EW-1:0]            copy_pick;
@@ -1202,7 +1367,7 @@ module ddt_track
   always_comb begin
     for (int e = 0; e < ENGINES; e++) begin
       dir_busy[e] = w_dir[e] || (a_job == A_DIR && a_e == EW'(e));
-      pre_busy[e] = w_pre[e] || (b_job == B_PRE && b_e == EW'(e));
+      pre_busy[e] = w_pre[e] || w_load[e] || ((b_job == B_PRE || b_job == B_LOAD) && b_e == EW'(e));
     end
   end
 
@@ -1231,36 +1396,15 @@ module ddt_track
 
   // The last three words of a copy take the direct powers of the same pass,
   // so they wait for its direct update.
-  logic b_st_en;
   logic b_adv;
 
   assign b_wait     = (b_job == B_COPY) && (b_step >= 5'd6) && dir_busy[b_e];
-  assign b_st_en    = !((b_job == B_LOAD) && (b_step == 5'd17 || b_step == 5'd18));
-  assign b_adv      = (b_job != B_IDLE) && !b_wait && (!b_st_en || (!cfg_store && !a_st_en));
-  assign b_issue    = b_adv && b_st_en;
+  assign b_adv      = (b_job != B_IDLE) && !b_wait && !cfg_store && !a_st_en;
+  assign b_issue    = b_adv;
+  assign b_rd_index = b_step[3:0];
 
-  // A seed load reads DCA_RATE, DCO_RATE and TCA_OFFSET last, each three
-  // steps before the loop state copy that takes it from the engine's write
-  // register, where it waits until the next field arrives.
-  always_comb begin
-    b_rd_index = b_step[3:0];
-    if (b_job == B_LOAD) begin
-      case (b_step)
-        5'd0:    b_rd_index = SEED_PRN;
-        5'd1:    b_rd_index = SEED_DCA_PHASE;
-        5'd2:    b_rd_index = SEED_DCO_FRAC;
-        5'd3:    b_rd_index = SEED_DCO_STATE;
-        5'd4:    b_rd_index = SEED_TCA_PHASE;
-        5'd5:    b_rd_index = SEED_TCO_FRAC;
-        5'd6:    b_rd_index = SEED_TCO_STATE;
-        5'd7:    b_rd_index = SEED_WINDOW;
-        5'd8:    b_rd_index = SEED_DCA_RATE;
-        5'd12:   b_rd_index = SEED_DCO_RATE;
-        5'd16:   b_rd_index = SEED_TCA_OFFSET;
-        default: ;
-      endcase
-    end
-  end
+  // Fill reads wait for lane B, and the scans wait for both.
+  assign fill_issue = fill_any && !cfg_store && !a_st_en && !b_issue;
 
   always_comb begin
     b_st_we    = 1'b1;
@@ -1269,28 +1413,24 @@ module ddt_track
     case (b_job)
       B_LOAD: begin
         case (b_step)
-          5'd9:  b_st_addr = state_address(b_g, OFF_PROMPT);
-          5'd10: b_st_addr = state_address(b_g, OFF_PREV);
-          5'd11: begin
+          5'd0: b_st_addr = state_address(b_g, OFF_PROMPT);
+          5'd1: b_st_addr = state_address(b_g, OFF_PREV);
+          5'd2: begin
             b_st_addr  = state_address(b_g, OFF_FREQ);
-            b_st_wdata = wr_data[b_e];
+            b_st_wdata = ctx_dca_rate[b_e];
           end
-          5'd13: b_st_addr = state_address(b_g, OFF_DN);
-          5'd14: begin
+          5'd3: b_st_addr = state_address(b_g, OFF_DN);
+          5'd4: begin
             b_st_addr  = state_address(b_g, OFF_STATE);
-            b_st_wdata = {1'b1, 17'd0, pre_prn[b_e], 8'd0};
+            b_st_wdata = {1'b1, 17'd0, ctx_prn[b_e], 8'd0};
           end
-          5'd15: begin
+          5'd5: begin
             b_st_addr  = state_address(b_g, OFF_DCO);
-            b_st_wdata = wr_data[b_e];
-          end
-          5'd19: begin
-            b_st_addr  = state_address(b_g, OFF_TRIM);
-            b_st_wdata = wr_data[b_e];
+            b_st_wdata = ctx_dco_rate[b_e];
           end
           default: begin
-            b_st_we   = 1'b0;
-            b_st_addr = state_address(b_g, {1'b0, b_rd_index});
+            b_st_addr  = state_address(b_g, OFF_TRIM);
+            b_st_wdata = ctx_tca_rate[b_e] - ctx_dca_rate[b_e];
           end
         endcase
       end
@@ -1349,7 +1489,7 @@ module ddt_track
     load_done = '0;
     pre_done  = '0;
     copy_done = '0;
-    if (b_issue && b_job == B_LOAD && b_step == 5'd19) load_done[b_e] = 1'b1;
+    if (b_issue && b_job == B_LOAD && b_step == 5'd6) load_done[b_e] = 1'b1;
     if (b_issue && b_job == B_PRE && b_step == 5'd2) pre_done[b_e] = 1'b1;
     if (b_issue && b_job == B_COPY && b_step == 5'd8) copy_done[b_e] = 1'b1;
   end
@@ -1360,9 +1500,7 @@ module ddt_track
       b_step   <= '0;
       b_e      <= '0;
       b_g      <= '0;
-      restart  <= '0;
     end else begin
-      restart <= '0;
       case (b_job)
         B_IDLE: begin
           b_step <= '0;
@@ -1383,7 +1521,6 @@ module ddt_track
         default: begin
           if (b_adv) begin
             b_step <= b_step + 5'd1;
-            if (b_job == B_LOAD && b_step == 5'd9) restart[b_e] <= 1'b1;
             if (load_done[b_e] || pre_done[b_e] || copy_done[b_e]) b_job <= B_IDLE;
           end
         end
@@ -1391,10 +1528,9 @@ module ddt_track
     end
   end
 
-  // READ ARRIVALS FOR LANE B AND CONTEXT WRITES
-  // Direct updates (lane A) and seed loads (lane B) never meet on one engine,
-  // since a load window has no direct update. A direct update starts only
-  // after its engine's slot state has arrived, and then writes its powers.
+  // READ ARRIVALS FOR LANE B AND DIRECT LOOP WRITES
+  // A direct update starts only after its engine's slot state has arrived or
+  // been written, and then writes its powers.
   logic [ENGINES-1:0] dir_wr;
   logic [31:0]        dir_wr_data;
   logic               dir_prompt_wr;
@@ -1425,13 +1561,14 @@ module ddt_track
           wr_valid[e] <= 1'b1;
           wr_field[e] <= (a_step == 5'd11) ? SEED_DCO_RATE : SEED_DCA_RATE;
           wr_data[e]  <= dir_wr_data;
-        end else if (rt2_v && rt2_k == TAG_LOAD && rt2_e == EW'(e)) begin
-          wr_valid[e] <= 1'b1;
-          wr_field[e] <= rt2_i;
-          wr_data[e]  <= st_rdata;
+        end
+        if (pd_q[e] && load_pass[e]) begin
+          pre_first[e]  <= 1'b1;
+          pre_prn[e]    <= ctx_prn[e];
+          pre_prompt[e] <= '0;
+          pre_dn[e]     <= '0;
         end
       end
-      if (rt2_v && rt2_k == TAG_LOAD && rt2_i == SEED_PRN) pre_prn[rt2_e] <= st_rdata[5:0];
       if (rt2_v && rt2_k == TAG_PRE) begin
         if (rt2_i == 4'd0) begin
           pre_first[rt2_e] <= st_rdata[31];
@@ -1488,7 +1625,7 @@ module ddt_track
 
   assign send_tags   = (rt1_v && rt1_k == TAG_SEND) || (rt2_v && rt2_k == TAG_SEND);
   assign sl_start    = !sl_active && (send == SEND_IDLE) && (|rec_valid) && !send_tags;
-  assign sl_issue    = sl_active && (sl_idx < 4'd10) && (b_job == B_IDLE) && !load_want && !pre_want && !(|w_copy);
+  assign sl_issue    = sl_active && (sl_idx < 4'd10) && (b_job == B_IDLE) && !load_want && !pre_want && !(|w_copy) && !fill_any;
   assign sl_addr     = state_address(sl_g, record_offset(sl_idx));
   assign sl_complete = sl_active && (sl_count == 4'd10) && !kill[sl_g];
 
@@ -1628,7 +1765,7 @@ module ddt_track
     end
   end
 
-  assign busy = (a_job != A_IDLE) || sc_held || (b_job != B_IDLE) || (|w_load) || (|w_dir) || (|w_copy) || (|pd_q)
+  assign busy = (a_job != A_IDLE) || sc_held || (b_job != B_IDLE) || (|w_load) || (|w_dir) || (|w_copy) || (|pd_q) || fill_any
              || (|lag_pend) || (|rec_valid) || sl_active || (send != SEND_IDLE);
 
   // ASSERTIONS
@@ -1690,10 +1827,6 @@ module ddt_track
     (s_pop -> (s_push || sq_full)) && (a_pop -> (a_push || aq_full)) && !(s_push && sq_full && !s_pop) && !(a_push && aq_full && !a_pop))
     else $error("lane A read queue out of step");
 
-  a_write_clash: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
-    !(|(dir_wr & ({ENGINES{rt2_v && rt2_k == TAG_LOAD}} & (ENGINES'(1) << rt2_e)))))
-    else $error("direct update and seed load write one engine in the same cycle");
-
   for (genvar e = 0; e < ENGINES; e++) begin : g_engine_checks
     a_window_deadline: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
       pass_done[e] |-> !w_load[e] && !w_dir[e] && !w_copy[e] && !pd_q[e]

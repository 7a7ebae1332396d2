// Behavioural engine stand-in with release 1.2's seed load ports: events, context and lag sums come from trk_bench_pkg.
module ddt_engine
  import ddt_pkg::*;
  import trk_bench_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                test_mode,
  input  logic                bc_valid,
  input  logic [1:0]          bc_slot,
  input  logic                bc_first,
  input  logic                bc_last,
  input  logic [1:0]          bc_slip,
  input  logic [23:0]         bc_block,
  input  logic [7:0]          bc_direct,
  input  logic [7:0]          bc_translated,
  input  logic [3:0]          loop_len,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                pass_done,
  output logic                dir_end,
  output logic                lag_end,
  output logic [1:0]          ctx_slot,
  output logic [23:0]         ctx_block,
  output logic [5:0]          ctx_prn,
  output logic [23:0]         ctx_e_i,
  output logic [23:0]         ctx_e_q,
  output logic [23:0]         ctx_p_i,
  output logic [23:0]         ctx_p_q,
  output logic [23:0]         ctx_l_i,
  output logic [23:0]         ctx_l_q,
  output logic [23:0]         ctx_n_i,
  output logic [23:0]         ctx_n_q,
  output logic [23:0]         ctx_tn_i,
  output logic [23:0]         ctx_tn_q,
  output logic                ctx_bank,
  output logic [15:0]         ctx_window,
  output logic [15:0]         ctx_slips,
  output logic [31:0]         ctx_dcode,
  output logic [31:0]         ctx_tcode,
  output logic [31:0]         ctx_dca_rate,
  output logic [31:0]         ctx_dco_rate,
  output logic [31:0]         ctx_tca_rate,
  input  logic                wr_valid,
  input  logic [3:0]          wr_field,
  input  logic [31:0]         wr_data,
  input  logic                load,
  input  seed_t               seed,
  input  logic                upd_valid,
  input  logic [1:0]          upd_slot,
  input  logic [31:0]         upd_tca_delta,
  input  logic [1:0]          upd_move,
  input  logic [23:0]         upd_block,
  output logic                trk_grant,
  input  logic                trk_rd_en,
  input  logic [7:0]          trk_rd_addr,
  output logic [31:0]         trk_rd_data,
  output logic                busy
);

  int unsigned index;

  // The engine number is read off the instance path, since the real engine has no parameter for it.
  initial begin
    string path;
    path  = $sformatf("%m");
    index = 0;
    for (int i = 0; i + 2 < path.len(); i++) begin
      if (path.substr(i, i + 2) == "[1]") index = 1;
      if (path.substr(i, i + 2) == "[2]") index = 2;
    end
  end

  // INPUT REGISTER AND PASS END, TIMED AS THE ENGINE
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic [1:0]  in_slot;
  logic [23:0] in_block;
  logic        s1_last;
  logic        rotate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
      in_slot  <= '0;
      in_block <= '0;
      s1_last  <= 1'b0;
      rotate   <= 1'b0;
    end else begin
      in_valid <= bc_valid;
      in_first <= bc_first;
      in_last  <= bc_last;
      if (bc_valid) begin
        in_slot  <= bc_slot;
        in_block <= bc_block;
      end
      s1_last <= in_valid & in_last;
      rotate  <= s1_last;
    end
  end

  // LOOP FIELDS OF EACH SLOT
  // A seed load sets the slot's PRN and rates as the engine does. The pass
  // that loaded shows the seeded rates, later passes the bench's context.
  logic [3:0]       fresh;
  logic [3:0][5:0]  slot_prn;
  logic [3:0][31:0] slot_dca_rate;
  logic [3:0][31:0] slot_dco_rate;
  logic [3:0][31:0] slot_tca_rate;

  // CONTEXT OF THE LATEST PASS
  // By default the context changes with pass_done; +ctx_late moves it one cycle later.
  ctx_t        shown;
  logic [5:0]  shown_prn;
  logic [31:0] shown_dco_rate;
  logic        late;
  logic        ctx_load;
  logic [6:0]  lag_timer;
  logic [6:0]  drain_count;

  initial late = $test$plusargs("ctx_late");

  assign ctx_load = late ? pass_done : rotate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done      <= 1'b0;
      dir_end        <= 1'b0;
      lag_end        <= 1'b0;
      lag_timer      <= '0;
      ctx_slot       <= 2'd3;
      ctx_block      <= '0;
      shown          <= '0;
      shown_prn      <= '0;
      shown_dco_rate <= '0;
      fresh          <= '0;
      slot_prn       <= '0;
      slot_dca_rate  <= '0;
      slot_dco_rate  <= '0;
      slot_tca_rate  <= '0;
      drain_count    <= '0;
    end else begin
      pass_done <= rotate;
      dir_end   <= rotate && ev_dir[index][in_slot];
      if (rotate) begin
        ev_dir[index][in_slot] <= 1'b0;
        if (ev_lag[index][in_slot]) begin
          lag_timer <= 7'(lag_delay);
          ev_lag[index][in_slot] <= 1'b0;
        end
      end else if (lag_timer != 7'd0) begin
        lag_timer <= lag_timer - 7'd1;
      end
      lag_end <= (lag_timer == 7'd1);
      if (load) begin
        fresh[in_slot]         <= 1'b1;
        slot_prn[in_slot]      <= seed.prn;
        slot_dca_rate[in_slot] <= seed.dca_rate;
        slot_dco_rate[in_slot] <= seed.dco_rate;
        slot_tca_rate[in_slot] <= seed.dca_rate + seed.tca_offset;
      end
      if (ctx_load) begin
        ctx_slot       <= in_slot;
        ctx_block      <= in_block;
        shown          <= ctx[index][in_slot];
        shown_prn      <= slot_prn[in_slot];
        shown_dco_rate <= slot_dco_rate[in_slot];
        if (fresh[in_slot]) begin
          shown.dca_rate <= slot_dca_rate[in_slot];
          shown.tca_rate <= slot_tca_rate[in_slot];
          fresh[in_slot] <= 1'b0;
        end
      end
      if (s1_last) drain_count <= 7'd32;
      else if (drain_count != 7'd0) drain_count <= drain_count - 7'd1;
    end
  end

  assign ctx_e_i      = shown.e_i;
  assign ctx_e_q      = shown.e_q;
  assign ctx_p_i      = shown.p_i;
  assign ctx_p_q      = shown.p_q;
  assign ctx_l_i      = shown.l_i;
  assign ctx_l_q      = shown.l_q;
  assign ctx_n_i      = shown.n_i;
  assign ctx_n_q      = shown.n_q;
  assign ctx_tn_i     = shown.tn_i;
  assign ctx_tn_q     = shown.tn_q;
  assign ctx_bank     = shown.bank;
  assign ctx_window   = shown.window;
  assign ctx_slips    = shown.slips;
  assign ctx_dcode    = shown.dcode;
  assign ctx_tcode    = shown.tcode;
  assign ctx_prn      = shown_prn;
  assign ctx_dca_rate = shown.dca_rate;
  assign ctx_dco_rate = shown_dco_rate;
  assign ctx_tca_rate = shown.tca_rate;

  // DIRECT LOOP WRITES, COLLECTED PER WINDOW
  // A window is closed by the next pass_done and may hold fields 1 and 3
  // of a direct update, nothing else.
  logic        seen_pass;
  logic [1:0]  win_slot;
  logic [1:0]  win_mask;
  logic [31:0] win_dca;
  logic [31:0] win_dco;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_pass <= 1'b0;
      win_slot  <= '0;
      win_mask  <= '0;
    end else begin
      if (wr_valid && (!seen_pass || pass_done)) begin
        window_errors <= window_errors + 1;
        $error("engine %0d: direct loop write outside a window", index);
      end
      if (wr_valid && seen_pass) begin
        if (wr_field == SEED_DCA_RATE && !win_mask[0]) begin
          win_mask[0] <= 1'b1;
          win_dca     <= wr_data;
        end else if (wr_field == SEED_DCO_RATE && !win_mask[1]) begin
          win_mask[1] <= 1'b1;
          win_dco     <= wr_data;
        end else begin
          window_errors <= window_errors + 1;
          $error("engine %0d: field %0d written twice or not a direct loop field", index, wr_field);
        end
      end
      if (pass_done) begin
        if (seen_pass) begin
          if (win_mask == 2'b11) begin
            wr_count[index][win_slot] <= wr_count[index][win_slot] + 1;
            wr_dca[index][win_slot]   <= win_dca;
            wr_dco[index][win_slot]   <= win_dco;
          end else if (win_mask != 2'b00) begin
            window_errors <= window_errors + 1;
            $error("engine %0d slot %0d: direct update with fields %b only", index, win_slot, win_mask);
          end
        end
        seen_pass <= 1'b1;
        win_slot  <= in_slot;
        win_mask  <= '0;
      end

      // Seed loads come with a pass's first sample.
      if (load) begin
        if (!(in_valid && in_first)) begin
          window_errors <= window_errors + 1;
          $error("engine %0d: seed load outside the first sample of a pass", index);
        end
        load_count[index][in_slot] <= load_count[index][in_slot] + 1;
        load_block[index][in_slot] <= in_block;
        load_seed[index][in_slot][SEED_PRN]        <= 32'(seed.prn);
        load_seed[index][in_slot][SEED_DCA_RATE]   <= seed.dca_rate;
        load_seed[index][in_slot][SEED_DCA_PHASE]  <= seed.dca_phase;
        load_seed[index][in_slot][SEED_DCO_RATE]   <= seed.dco_rate;
        load_seed[index][in_slot][SEED_DCO_FRAC]   <= seed.dco_frac;
        load_seed[index][in_slot][SEED_DCO_STATE]  <= seed.dco_state;
        load_seed[index][in_slot][SEED_TCA_OFFSET] <= seed.tca_offset;
        load_seed[index][in_slot][SEED_TCA_PHASE]  <= seed.tca_phase;
        load_seed[index][in_slot][SEED_TCO_FRAC]   <= seed.tco_frac;
        load_seed[index][in_slot][SEED_TCO_STATE]  <= 32'(seed.tco_state);
        load_seed[index][in_slot][SEED_WINDOW]     <= 32'(seed.window);
      end
      if (upd_valid) begin
        upd_count[index][upd_slot] <= upd_count[index][upd_slot] + 1;
        upd_delta[index][upd_slot] <= upd_tca_delta;
        upd_mv[index][upd_slot]    <= upd_move;
        upd_blk[index][upd_slot]   <= upd_block;
      end
      if (trk_rd_en && !trk_grant) begin
        grant_errors <= grant_errors + 1;
        $error("engine %0d: lag read outside the grant", index);
      end
    end
  end

  // PORT A: THE DRAIN READS FOR 32 CYCLES AFTER EACH PASS
  logic       rd_q;
  logic [7:0] rd_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_q        <= 1'b0;
      rd_addr_q   <= '0;
      trk_rd_data <= '0;
    end else begin
      rd_q      <= trk_rd_en;
      rd_addr_q <= trk_rd_addr;
      // Drain reads overwrite the read register, so late captures show up.
      trk_rd_data <= rd_q ? lag_mem[index][rd_addr_q] : 32'hdead_beef;
    end
  end

  assign trk_grant = (drain_count == 7'd0);
  assign busy      = 1'b0;

endmodule

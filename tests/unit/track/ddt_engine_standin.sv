// Behavioural engine stand-in for the tracking unit testbench: events, context and lag sums come from trk_bench_pkg.
module ddt_engine
  import ddt_pkg::*;
  import trk_bench_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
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
  output logic [3:0][5:0]     prn,
  input  logic [3:0]          seed_pending,
  input  logic [3:0][5:0]     seed_prn,
  input  logic [3:0][31:0]    seed_dca_rate,
  input  logic [3:0][31:0]    seed_dca_phase,
  input  logic [3:0][31:0]    seed_dco_rate,
  input  logic [3:0][31:0]    seed_dco_frac,
  input  logic [3:0][31:0]    seed_dco_state,
  input  logic [3:0][31:0]    seed_tca_offset,
  input  logic [3:0][31:0]    seed_tca_phase,
  input  logic [3:0][31:0]    seed_tco_frac,
  input  logic [3:0][31:0]    seed_tco_state,
  input  logic [3:0][15:0]    seed_window,
  input  logic [3:0][23:0]    seed_start_block,
  output logic [3:0]          seed_taken,
  output logic [3:0]          dir_end,
  output logic [3:0]          lag_end,
  input  logic                ctx_rd,
  input  logic [1:0]          ctx_sel,
  output logic [23:0]         ctx_block,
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
  output logic [31:0]         ctx_tca_rate,
  input  logic                wr_valid,
  input  logic [1:0]          wr_slot,
  input  logic [31:0]         wr_dca_rate,
  input  logic [31:0]         wr_dco_rate,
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

  // ENGINE INPUT REGISTER
  logic        in_valid;
  logic        in_first;
  logic [1:0]  in_slot;
  logic [23:0] in_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_slot  <= '0;
      in_block <= '0;
    end else begin
      in_valid <= bc_valid;
      in_first <= bc_first;
      in_slot  <= bc_slot;
      in_block <= bc_block;
    end
  end

  logic       pass_start;
  logic [5:0] prn_q [4];
  logic [3:0] dir_window;
  logic [3:0] ctx_window_open;

  assign pass_start = in_valid && in_first;

  always_comb begin
    seed_taken = '0;
    if (pass_start && seed_pending[in_slot] && (24'(in_block - seed_start_block[in_slot]) < 24'h800000)) begin
      seed_taken[in_slot] = 1'b1;
    end
    for (int s = 0; s < 4; s++) prn[s] = prn_q[s];
  end

  // SEED LOAD, UPDATES AND THE DIRECT UPDATE WINDOW
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) prn_q[s] <= '0;
      dir_window <= '0;
      ctx_window_open <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (dir_end[s] || lag_end[s]) ctx_window_open[s] <= 1'b1;
      end
      if (pass_start) ctx_window_open[in_slot] <= 1'b0;
      if (ctx_rd && (!ctx_window_open[ctx_sel] || (pass_start && in_slot == ctx_sel))) begin
        window_errors <= window_errors + 1;
        $error("engine %0d slot %0d context read outside its window", index, ctx_sel);
      end
      for (int s = 0; s < 4; s++) begin
        if (dir_end[s]) dir_window[s] <= 1'b1;
      end
      if (pass_start) dir_window[in_slot] <= 1'b0;
      if (|seed_taken) begin
        prn_q[in_slot] <= seed_prn[in_slot];
        load_count[index][in_slot] <= load_count[index][in_slot] + 1;
        load_block[index][in_slot] <= in_block;
        load_seed[index][in_slot][0]  <= 32'(seed_prn[in_slot]);
        load_seed[index][in_slot][1]  <= seed_dca_rate[in_slot];
        load_seed[index][in_slot][2]  <= seed_dca_phase[in_slot];
        load_seed[index][in_slot][3]  <= seed_dco_rate[in_slot];
        load_seed[index][in_slot][4]  <= seed_dco_frac[in_slot];
        load_seed[index][in_slot][5]  <= seed_dco_state[in_slot];
        load_seed[index][in_slot][6]  <= seed_tca_offset[in_slot];
        load_seed[index][in_slot][7]  <= seed_tca_phase[in_slot];
        load_seed[index][in_slot][8]  <= seed_tco_frac[in_slot];
        load_seed[index][in_slot][9]  <= seed_tco_state[in_slot];
        load_seed[index][in_slot][10] <= 32'(seed_window[in_slot]);
        load_seed[index][in_slot][11] <= 32'(seed_start_block[in_slot]);
      end
      if (wr_valid && !seed_taken[wr_slot]) begin
        if (!dir_window[wr_slot] || (pass_start && in_slot == wr_slot)) begin
          window_errors <= window_errors + 1;
          $error("engine %0d slot %0d direct update outside its window", index, wr_slot);
        end
        wr_count[index][wr_slot] <= wr_count[index][wr_slot] + 1;
        wr_dca[index][wr_slot]   <= wr_dca_rate;
        wr_dco[index][wr_slot]   <= wr_dco_rate;
      end
      if (upd_valid && !seed_taken[upd_slot]) begin
        upd_count[index][upd_slot] <= upd_count[index][upd_slot] + 1;
        upd_delta[index][upd_slot] <= upd_tca_delta;
        upd_mv[index][upd_slot]    <= upd_move;
        upd_blk[index][upd_slot]   <= upd_block;
      end
      if (trk_rd_en && !trk_grant) begin
        grant_errors <= grant_errors + 1;
        $error("engine %0d lag read outside the grant", index);
      end
    end
  end

  // EVENTS AND CONTEXT
  assign dir_end      = ev_dir[index];
  assign lag_end      = ev_lag[index];
  assign ctx_block    = ctx[index][ctx_sel].block;
  assign ctx_e_i      = ctx[index][ctx_sel].e_i;
  assign ctx_e_q      = ctx[index][ctx_sel].e_q;
  assign ctx_p_i      = ctx[index][ctx_sel].p_i;
  assign ctx_p_q      = ctx[index][ctx_sel].p_q;
  assign ctx_l_i      = ctx[index][ctx_sel].l_i;
  assign ctx_l_q      = ctx[index][ctx_sel].l_q;
  assign ctx_n_i      = ctx[index][ctx_sel].n_i;
  assign ctx_n_q      = ctx[index][ctx_sel].n_q;
  assign ctx_tn_i     = ctx[index][ctx_sel].tn_i;
  assign ctx_tn_q     = ctx[index][ctx_sel].tn_q;
  assign ctx_bank     = ctx[index][ctx_sel].bank;
  assign ctx_window   = ctx[index][ctx_sel].window;
  assign ctx_slips    = ctx[index][ctx_sel].slips;
  assign ctx_dcode    = ctx[index][ctx_sel].dcode;
  assign ctx_tcode    = ctx[index][ctx_sel].tcode;
  assign ctx_dca_rate = ctx[index][ctx_sel].dca_rate;
  assign ctx_tca_rate = ctx[index][ctx_sel].tca_rate;

  // PORT A: 32 DRAIN CYCLES, THEN 40 FOR THE TRACKING UNIT
  logic [6:0]  frame;
  logic        rd_q;
  logic [7:0]  rd_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame       <= '0;
      rd_q        <= 1'b0;
      rd_addr_q   <= '0;
      trk_rd_data <= '0;
    end else begin
      frame     <= (frame == 7'd71) ? 7'd0 : frame + 7'd1;
      rd_q      <= trk_rd_en;
      rd_addr_q <= trk_rd_addr;
      // Drain reads overwrite the read register, so late captures show up.
      trk_rd_data <= rd_q ? lag_mem[index][rd_addr_q] : 32'hdead_beef;
    end
  end

  assign trk_grant = (frame >= 7'd32);
  assign busy      = 1'b0;

endmodule

// Correlator partition: port registers, engine clock gates, engines and the tracking unit.
module ddt_corr
  import ddt_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,          // chains are stitched in the layout
  input  logic [1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]         scan_out,

  // BROADCAST
  input  logic               bc_valid,
  input  logic [1:0]         bc_slot,
  input  logic               bc_first,
  input  logic               bc_last,
  input  logic [1:0]         bc_slip,
  input  logic [23:0]        bc_block,
  input  logic [7:0]         bc_direct,
  input  logic [7:0]         bc_translated,
  input  logic [ENGINES-1:0] eng_en,
  output logic               busy,

  // CONFIGURATION
  input  logic               cfg_valid,
  input  logic [11:0]        cfg_addr,
  input  logic [31:0]        cfg_data,

  // RESULTS
  output logic               res_valid,
  output logic [63:0]        res_data,
  output logic               res_first,
  output logic               res_last,
  input  logic               res_ready
);

  assign scan_out = 2'b00;

  // PARTITION RESET REGISTER
  // It stays off the scan chains, so with rst_n high it holds the partition out
  // of reset during shift. The reset is then timed to the clock, which lets
  // synthesis gate register banks.
  logic reset_q;
  logic reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q <= 1'b0;
    end else begin
      reset_q <= 1'b1;
    end
  end

  assign reset_n = reset_q;

  // BROADCAST INPUT REGISTERS, ONE COPY PER ENGINE
  logic [ENGINES-1:0]        bcq_valid;
  logic [ENGINES-1:0][1:0]   bcq_slot;
  logic [ENGINES-1:0]        bcq_first;
  logic [ENGINES-1:0]        bcq_last;
  logic [ENGINES-1:0][1:0]   bcq_slip;
  logic [ENGINES-1:0][23:0]  bcq_block;
  logic [ENGINES-1:0][7:0]   bcq_direct;
  logic [ENGINES-1:0][7:0]   bcq_translated;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bcq_valid      <= '0;
      bcq_slot       <= '0;
      bcq_first      <= '0;
      bcq_last       <= '0;
      bcq_slip       <= '0;
      bcq_block      <= '0;
      bcq_direct     <= '0;
      bcq_translated <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        bcq_valid[e]      <= bc_valid;
        bcq_slot[e]       <= bc_slot;
        bcq_first[e]      <= bc_first;
        bcq_last[e]       <= bc_last;
        bcq_slip[e]       <= bc_slip;
        bcq_block[e]      <= bc_block;
        bcq_direct[e]     <= bc_direct;
        bcq_translated[e] <= bc_translated;
      end
    end
  end

  // CONFIGURATION AND RESULT HANDSHAKE REGISTERS
  logic        cfgq_valid;
  logic [11:0] cfgq_addr;
  logic [31:0] cfgq_data;
  logic        res_ready_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfgq_valid  <= 1'b0;
      cfgq_addr   <= '0;
      cfgq_data   <= '0;
      res_ready_q <= 1'b0;
    end else begin
      cfgq_valid  <= cfg_valid;
      cfgq_addr   <= cfg_addr;
      cfgq_data   <= cfg_data;
      res_ready_q <= res_ready;
    end
  end

  // ENGINE INTERFACE
  logic [3:0]                      loop_len;
  logic [ENGINES-1:0]              pass_done;
  logic [ENGINES-1:0]              dir_end;
  logic [ENGINES-1:0]              lag_end;
  logic [ENGINES-1:0][1:0]         ctx_slot;
  logic [ENGINES-1:0][23:0]        ctx_block;
  logic [ENGINES-1:0][23:0]        ctx_e_i;
  logic [ENGINES-1:0][23:0]        ctx_e_q;
  logic [ENGINES-1:0][23:0]        ctx_p_i;
  logic [ENGINES-1:0][23:0]        ctx_p_q;
  logic [ENGINES-1:0][23:0]        ctx_l_i;
  logic [ENGINES-1:0][23:0]        ctx_l_q;
  logic [ENGINES-1:0][23:0]        ctx_n_i;
  logic [ENGINES-1:0][23:0]        ctx_n_q;
  logic [ENGINES-1:0][23:0]        ctx_tn_i;
  logic [ENGINES-1:0][23:0]        ctx_tn_q;
  logic [ENGINES-1:0]              ctx_bank;
  logic [ENGINES-1:0][15:0]        ctx_window;
  logic [ENGINES-1:0][15:0]        ctx_slips;
  logic [ENGINES-1:0][31:0]        ctx_dcode;
  logic [ENGINES-1:0][31:0]        ctx_tcode;
  logic [ENGINES-1:0][31:0]        ctx_dca_rate;
  logic [ENGINES-1:0][31:0]        ctx_tca_rate;
  logic [ENGINES-1:0]              wr_valid;
  logic [ENGINES-1:0][3:0]         wr_field;
  logic [ENGINES-1:0][31:0]        wr_data;
  logic [ENGINES-1:0]              restart;
  logic [ENGINES-1:0]              upd_valid;
  logic [1:0]                      upd_slot;
  logic [31:0]                     upd_tca_delta;
  logic [1:0]                      upd_move;
  logic [23:0]                     upd_block;
  logic [ENGINES-1:0]              trk_grant;
  logic [ENGINES-1:0]              trk_rd_en;
  logic [7:0]                      trk_rd_addr;
  logic [ENGINES-1:0][31:0]        trk_rd_data;
  logic [ENGINES-1:0]              eng_busy;
  logic [ENGINES-1:0]              eng_clk;
  logic                            trk_busy;

  // Assertions wait until the reset has reached the registers. In a two-state
  // simulation from a random start, a reset that is low from the first
  // instant acts only at the first clock edge.
  logic reset_done = 1'b0;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset_done <= 1'b1;
    end else begin
      reset_done <= reset_done;
    end
  end

  // ENGINES
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    ddt_clock_gate u_gate (
      .clk     (clk),
      .en      (eng_en[e] | ~reset_n),
      .test_en (test_mode),
      .gclk    (eng_clk[e])
    );

    ddt_engine u_engine (
      .clk           (eng_clk[e]),
      .rst_n         (reset_n),
      .test_mode     (test_mode),
      .bc_valid      (bcq_valid[e]),
      .bc_slot       (bcq_slot[e]),
      .bc_first      (bcq_first[e]),
      .bc_last       (bcq_last[e]),
      .bc_slip       (bcq_slip[e]),
      .bc_block      (bcq_block[e]),
      .bc_direct     (bcq_direct[e]),
      .bc_translated (bcq_translated[e]),
      .loop_len      (loop_len),
      .pass_done     (pass_done[e]),
      .dir_end       (dir_end[e]),
      .lag_end       (lag_end[e]),
      .ctx_slot      (ctx_slot[e]),
      .ctx_block     (ctx_block[e]),
      .ctx_e_i       (ctx_e_i[e]),
      .ctx_e_q       (ctx_e_q[e]),
      .ctx_p_i       (ctx_p_i[e]),
      .ctx_p_q       (ctx_p_q[e]),
      .ctx_l_i       (ctx_l_i[e]),
      .ctx_l_q       (ctx_l_q[e]),
      .ctx_n_i       (ctx_n_i[e]),
      .ctx_n_q       (ctx_n_q[e]),
      .ctx_tn_i      (ctx_tn_i[e]),
      .ctx_tn_q      (ctx_tn_q[e]),
      .ctx_bank      (ctx_bank[e]),
      .ctx_window    (ctx_window[e]),
      .ctx_slips     (ctx_slips[e]),
      .ctx_dcode     (ctx_dcode[e]),
      .ctx_tcode     (ctx_tcode[e]),
      .ctx_dca_rate  (ctx_dca_rate[e]),
      .ctx_tca_rate  (ctx_tca_rate[e]),
      .wr_valid      (wr_valid[e]),
      .wr_field      (wr_field[e]),
      .wr_data       (wr_data[e]),
      .restart       (restart[e]),
      .upd_valid     (upd_valid[e]),
      .upd_slot      (upd_slot),
      .upd_tca_delta (upd_tca_delta),
      .upd_move      (upd_move),
      .upd_block     (upd_block),
      .trk_grant     (trk_grant[e]),
      .trk_rd_en     (trk_rd_en[e]),
      .trk_rd_addr   (trk_rd_addr),
      .trk_rd_data   (trk_rd_data[e]),
      .busy          (eng_busy[e])
    );

    // A first sample at the port loads the engine's input register at the second edge when the
    // engine's clock runs at that edge.
    a_first_in: assert property (@(posedge clk) disable iff (!reset_n || !reset_done)
        $past(bc_first) && (eng_en[e] || test_mode) |=> g_engine[e].u_engine.in_first)
      else $error("engine %0d: a first sample at the port did not reach the engine two cycles later", e);
    a_first_from: assert property (@(posedge clk) disable iff (!reset_n || !reset_done)
        $rose(g_engine[e].u_engine.in_first) |-> $past(bc_first, 2))
      else $error("engine %0d: in_first rose without a first sample at the port two cycles before", e);
  end

  // TRACKING UNIT
  // Every engine's copy of the broadcast carries the same passes, so the
  // first copy marks pass starts and ends for the tracking unit.
  ddt_track u_track (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .cfg_valid     (cfgq_valid),
    .cfg_addr      (cfgq_addr),
    .cfg_data      (cfgq_data),
    .loop_len      (loop_len),
    .pass_done     (pass_done),
    .dir_end       (dir_end),
    .lag_end       (lag_end),
    .ctx_slot      (ctx_slot),
    .ctx_block     (ctx_block),
    .ctx_e_i       (ctx_e_i),
    .ctx_e_q       (ctx_e_q),
    .ctx_p_i       (ctx_p_i),
    .ctx_p_q       (ctx_p_q),
    .ctx_l_i       (ctx_l_i),
    .ctx_l_q       (ctx_l_q),
    .ctx_n_i       (ctx_n_i),
    .ctx_n_q       (ctx_n_q),
    .ctx_tn_i      (ctx_tn_i),
    .ctx_tn_q      (ctx_tn_q),
    .ctx_bank      (ctx_bank),
    .ctx_window    (ctx_window),
    .ctx_slips     (ctx_slips),
    .ctx_dcode     (ctx_dcode),
    .ctx_tcode     (ctx_tcode),
    .ctx_dca_rate  (ctx_dca_rate),
    .ctx_tca_rate  (ctx_tca_rate),
    .wr_valid      (wr_valid),
    .wr_field      (wr_field),
    .wr_data       (wr_data),
    .restart       (restart),
    .upd_valid     (upd_valid),
    .upd_slot      (upd_slot),
    .upd_tca_delta (upd_tca_delta),
    .upd_move      (upd_move),
    .upd_block     (upd_block),
    .trk_grant     (trk_grant),
    .trk_rd_en     (trk_rd_en),
    .trk_rd_addr   (trk_rd_addr),
    .trk_rd_data   (trk_rd_data),
    .pass_start    (bcq_valid[0] & bcq_first[0]),
    .pass_slot     (bcq_slot[0]),
    .pass_end      (bcq_valid[0] & bcq_last[0]),
    .res_ready     (res_ready_q),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_first     (res_first),
    .res_last      (res_last),
    .busy          (trk_busy)
  );

  // BUSY
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|eng_busy) | trk_busy;
    end
  end

endmodule

// Correlator engine that time-shares four satellite slots.
module ddt_engine
  import ddt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // broadcast
  input  logic                  bc_valid,
  input  logic [1:0]            bc_slot,
  input  logic                  bc_first,
  input  logic                  bc_last,
  input  logic [1:0]            bc_slip,
  input  logic [BLOCK_BITS-1:0] bc_block,
  input  logic [7:0]            bc_direct,
  input  logic [7:0]            bc_translated,

  input  logic [3:0]            loop_len,          // interval length L - 1, code periods

  // seeds
  output logic [3:0][5:0]       prn,
  input  logic [3:0]            seed_pending,
  input  logic [3:0][5:0]       seed_prn,
  input  logic [3:0][31:0]      seed_dca_rate,
  input  logic [3:0][31:0]      seed_dca_phase,
  input  logic [3:0][31:0]      seed_dco_rate,
  input  logic [3:0][31:0]      seed_dco_frac,
  input  logic [3:0][31:0]      seed_dco_state,
  input  logic [3:0][31:0]      seed_tca_offset,
  input  logic [3:0][31:0]      seed_tca_phase,
  input  logic [3:0][31:0]      seed_tco_frac,
  input  logic [3:0][31:0]      seed_tco_state,
  input  logic [3:0][15:0]      seed_window,
  input  logic [3:0][23:0]      seed_start_block,
  output logic [3:0]            seed_taken,

  // events
  output logic [3:0]            dir_end,
  output logic [3:0]            lag_end,

  // context read
  input  logic                  ctx_rd,            // the tracking unit reads the ctx outputs
  input  logic [1:0]            ctx_sel,
  output logic [23:0]           ctx_block,
  output logic [23:0]           ctx_e_i,
  output logic [23:0]           ctx_e_q,
  output logic [23:0]           ctx_p_i,
  output logic [23:0]           ctx_p_q,
  output logic [23:0]           ctx_l_i,
  output logic [23:0]           ctx_l_q,
  output logic [23:0]           ctx_n_i,
  output logic [23:0]           ctx_n_q,
  output logic [23:0]           ctx_tn_i,
  output logic [23:0]           ctx_tn_q,
  output logic                  ctx_bank,
  output logic [15:0]           ctx_window,
  output logic [15:0]           ctx_slips,
  output logic [31:0]           ctx_dcode,
  output logic [31:0]           ctx_tcode,
  output logic [31:0]           ctx_dca_rate,
  output logic [31:0]           ctx_tca_rate,

  // direct update
  input  logic                  wr_valid,
  input  logic [1:0]            wr_slot,
  input  logic [31:0]           wr_dca_rate,
  input  logic [31:0]           wr_dco_rate,

  // lag update
  input  logic                  upd_valid,
  input  logic [1:0]            upd_slot,
  input  logic [31:0]           upd_tca_delta,
  input  logic [1:0]            upd_move,
  input  logic [23:0]           upd_block,

  // lag sum reads
  output logic                  trk_grant,
  input  logic                  trk_rd_en,
  input  logic [7:0]            trk_rd_addr,
  output logic [31:0]           trk_rd_data,

  output logic                  busy
);

  // INPUT REGISTER
  logic                  in_valid;
  logic [1:0]            in_slot;
  logic                  in_first;
  logic                  in_last;
  logic [1:0]            in_slip;
  logic [BLOCK_BITS-1:0] in_block;
  logic [7:0]            in_direct;
  logic [7:0]            in_translated;

  // Slot and block hold after the pass, because the drain and ctx_block use them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_slot <= 2'd0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_slip <= 2'd0;
      in_block <= '0;
      in_direct <= 8'd0;
      in_translated <= 8'd0;
    end else begin
      in_valid <= bc_valid;
      in_first <= bc_first;
      in_last <= bc_last;
      in_slip <= bc_slip;
      in_direct <= bc_direct;
      in_translated <= bc_translated;
      if (bc_valid) begin
        in_slot <= bc_slot;
        in_block <= bc_block;
      end
    end
  end

  // SLOT CONTEXT
  logic [3:0][31:0] dca_rate;
  logic [3:0][31:0] dco_rate;
  logic [3:0][31:0] tca_delta;
  logic [3:0][31:0] dco_state;                   // DCO_STATE format
  logic [3:0][30:0] tco_state;                   // TCO_STATE format
  logic [3:0][31:0] history;
  logic [3:0][15:0] window;
  logic [3:0][15:0] slips;
  logic [3:0][3:0]  dir_count;
  logic [3:0][3:0]  lag_count;
  logic [3:0]       dir_hit;                     // L-th epoch seen, interval ends with the pass
  logic [3:0]       lag_hit;
  logic [3:0]       acc_bank;                    // bank that accumulates
  logic [3:0]       update_pending;
  logic [3:0][31:0] update_delta;
  logic [3:0][1:0]  update_move;
  logic [3:0][23:0] update_block;
  logic [3:0][1:0]  move_waiting;
  logic [3:0][31:0] dca_phase;
  logic [3:0][31:0] tca_phase;
  logic [3:0][31:0] dco_frac;
  logic [3:0][31:0] tco_frac;

  // PASS START DECISIONS
  function automatic logic reached(input logic [23:0] block, input logic [23:0] target);
    return (block - target) < 24'h800000;
  endfunction

  logic seed_due;
  logic update_due;
  logic load_q;
  logic update_due_q;

  assign seed_due = bc_valid & bc_first & seed_pending[bc_slot] & reached(bc_block, seed_start_block[bc_slot]);
  assign update_due = bc_valid & bc_first & update_pending[bc_slot] & reached(bc_block, update_block[bc_slot]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      update_due_q <= 1'b0;
    end else begin
      load_q <= seed_due;
      update_due_q <= update_due;
    end
  end

  // SAMPLE DELAY
  // The first cycle of a pass prepares the slot, so its samples follow one cycle later.
  logic       s1_valid;
  logic       s1_first;
  logic       s1_last;
  logic [7:0] s1_direct;
  logic [7:0] s1_translated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_direct <= 8'd0;
      s1_translated <= 8'd0;
    end else begin
      s1_valid <= in_valid;
      s1_first <= in_first;
      s1_last <= in_last;
      s1_direct <= in_direct;
      s1_translated <= in_translated;
    end
  end

  // CONTEXT STAGE CONTROL
  logic       prep;
  logic       load;
  logic       active;
  logic       run_prep;
  logic       run_sample;
  logic [1:0] move_now;
  logic       slip_up;
  logic       slip_down;
  logic       has_slip;
  logic       adjust_up;
  logic       adjust_down;
  logic       pre_step;
  logic       hold_first;
  logic       hold_now;
  logic       direct_step;
  logic       trans_step;

  assign prep = in_valid & in_first;
  assign load = prep & load_q;
  assign active = |prn[in_slot];
  assign run_prep = prep & ~load_q & active;
  assign run_sample = s1_valid & active;

  // Adjustment: a slip wins over a window move, which then waits for the next block.
  assign move_now = update_due_q ? update_move[in_slot] : move_waiting[in_slot];
  assign slip_up = in_slip == 2'b01;
  assign slip_down = in_slip == 2'b11;
  assign has_slip = slip_up | slip_down;
  assign adjust_up = slip_up | (~has_slip & (move_now == 2'b01));
  assign adjust_down = slip_down | (~has_slip & (move_now == 2'b11));
  assign pre_step = run_prep & adjust_up;
  assign hold_now = s1_first & hold_first;
  assign direct_step = run_sample;
  assign trans_step = pre_step | (run_sample & ~hold_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_first <= 1'b0;
    end else if (prep) begin
      hold_first <= run_prep & adjust_down;
    end
  end

  // CARRIER NCOS
  logic [31:0] delta_now;
  logic [31:0] dca_now;
  logic [31:0] tca_now;
  logic        unused_carrier_carry;
  logic        unused_trans_carry;

  assign delta_now = (prep & update_due_q) ? update_delta[in_slot] : tca_delta[in_slot];

  ddt_nco #(.OFFSET(1'b0)) u_dca (
    .clk     (clk),
    .rst_n   (rst_n),
    .slot    (in_slot),
    .load    (load),
    .advance (direct_step),
    .seed    (seed_dca_phase),
    .rate    (dca_rate[in_slot]),
    .offset  (32'd0),
    .phase   (dca_phase),
    .current (dca_now),
    .carry   (unused_carrier_carry)
  );

  ddt_nco #(.OFFSET(1'b1)) u_tca (
    .clk     (clk),
    .rst_n   (rst_n),
    .slot    (in_slot),
    .load    (load),
    .advance (trans_step),
    .seed    (seed_tca_phase),
    .rate    (dca_rate[in_slot]),
    .offset  (delta_now),
    .phase   (tca_phase),
    .current (tca_now),
    .carry   (unused_trans_carry)
  );

  // DIRECT CODE
  logic [31:0] dco_now;
  logic        dco_carry;
  logic [31:0] dstate_now;
  logic        dco_chip;
  logic        dco_noise;
  logic        dco_wrap;
  logic [9:0]  dco_index_next;
  logic [9:0]  dco_g1_next;
  logic [9:0]  dco_g2_next;
  logic [31:0] dstate_next;
  logic        direct_epoch;
  logic        early;
  logic        prompt;
  logic        late;

  ddt_nco #(.OFFSET(1'b0)) u_dco (
    .clk     (clk),
    .rst_n   (rst_n),
    .slot    (in_slot),
    .load    (load),
    .advance (direct_step),
    .seed    (seed_dco_frac),
    .rate    (dco_rate[in_slot]),
    .offset  (32'd0),
    .phase   (dco_frac),
    .current (dco_now),
    .carry   (dco_carry)
  );

  assign dstate_now = dco_state[in_slot];

  ddt_ca_gen u_dgen (
    .prn        (prn[in_slot]),
    .index      (dstate_now[9:0]),
    .g1         (dstate_now[19:10]),
    .g2         (dstate_now[29:20]),
    .chip       (dco_chip),
    .noise      (dco_noise),
    .epoch      (dco_wrap),
    .index_next (dco_index_next),
    .g1_next    (dco_g1_next),
    .g2_next    (dco_g2_next)
  );

  assign dstate_next = load ? seed_dco_state[in_slot] : {dstate_now[30], dco_chip, dco_g2_next, dco_g1_next, dco_index_next};
  assign direct_epoch = direct_step & dco_carry & dco_wrap;

  // Early is half a chip ahead of prompt, late half a chip behind.
  assign prompt = dstate_now[30];
  assign early = dco_now[31] ? dco_chip : prompt;
  assign late = dco_now[31] ? prompt : dstate_now[31];

  // TRANSLATED CODE
  logic [31:0] tco_now;
  logic        tco_carry;
  logic [30:0] tstate_now;
  logic        tco_chip;
  logic        tco_noise;
  logic        tco_wrap;
  logic [9:0]  tco_index_next;
  logic [9:0]  tco_g1_next;
  logic [9:0]  tco_g2_next;
  logic [30:0] tstate_next;
  logic        trans_epoch;
  logic [31:0] history_now;
  logic [31:0] history_next;

  ddt_nco #(.OFFSET(1'b0)) u_tco (
    .clk     (clk),
    .rst_n   (rst_n),
    .slot    (in_slot),
    .load    (load),
    .advance (trans_step),
    .seed    (seed_tco_frac),
    .rate    (dco_rate[in_slot]),
    .offset  (32'd0),
    .phase   (tco_frac),
    .current (tco_now),
    .carry   (tco_carry)
  );

  assign tstate_now = tco_state[in_slot];

  ddt_ca_gen u_tgen (
    .prn        (prn[in_slot]),
    .index      (tstate_now[9:0]),
    .g1         (tstate_now[19:10]),
    .g2         (tstate_now[29:20]),
    .chip       (tco_chip),
    .noise      (tco_noise),
    .epoch      (tco_wrap),
    .index_next (tco_index_next),
    .g1_next    (tco_g1_next),
    .g2_next    (tco_g2_next)
  );

  assign tstate_next = load ? seed_tco_state[in_slot][30:0] : {tco_chip, tco_g2_next, tco_g1_next, tco_index_next};
  assign trans_epoch = trans_step & tco_carry & tco_wrap;

  // A held first sample shifts in a copy of h[0] instead of the current chip.
  assign history_now = history[in_slot];
  assign history_next = load ? 32'd0 : {history_now[30:0], hold_now ? history_now[0] : tstate_now[30]};

  // INTERVAL COUNTS
  logic       dir_clear;
  logic [3:0] dir_count_base;
  logic       dir_hit_base;
  logic       dir_final;
  logic [3:0] dir_count_next;
  logic       dir_hit_next;
  logic       lag_clear;
  logic [3:0] lag_count_base;
  logic       lag_hit_base;
  logic       lag_final;
  logic [3:0] lag_count_next;
  logic       lag_hit_next;
  logic       fresh_dir;                         // the pass starts a direct interval
  logic       fresh_lag;                         // the pass starts a lag interval

  assign dir_clear = load | (prep & dir_hit[in_slot]);
  assign dir_count_base = dir_clear ? 4'd0 : dir_count[in_slot];
  assign dir_hit_base = ~dir_clear & dir_hit[in_slot];
  assign dir_final = dir_count_base == loop_len;
  assign dir_count_next = (direct_epoch & ~dir_hit_base & ~dir_final) ? dir_count_base + 4'd1 : dir_count_base;
  assign dir_hit_next = dir_hit_base | (direct_epoch & dir_final);

  assign lag_clear = load | (prep & lag_hit[in_slot]);
  assign lag_count_base = lag_clear ? 4'd0 : lag_count[in_slot];
  assign lag_hit_base = ~lag_clear & lag_hit[in_slot];
  assign lag_final = lag_count_base == loop_len;
  assign lag_count_next = (trans_epoch & ~lag_hit_base & ~lag_final) ? lag_count_base + 4'd1 : lag_count_base;
  assign lag_hit_next = lag_hit_base | (trans_epoch & lag_final);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_dir <= 1'b0;
      fresh_lag <= 1'b0;
    end else if (prep) begin
      fresh_dir <= load_q | dir_hit[in_slot];
      fresh_lag <= load_q | lag_hit[in_slot];
    end
  end

  // WINDOW AND SLIPS
  logic [15:0] window_next;
  logic [15:0] slips_next;

  always_comb begin
    if (load) begin
      window_next = seed_window[in_slot];
      slips_next = 16'd0;
    end else begin
      window_next = window[in_slot] - {{15{adjust_down}}, adjust_up | adjust_down};
      slips_next = slips[in_slot] + {{15{slip_down}}, has_slip};
    end
  end

  // CONTEXT REGISTERS
  logic context_write;

  assign context_write = load | run_prep | run_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prn <= '0;
      dca_rate <= '0;
      dco_rate <= '0;
      tca_delta <= '0;
      dco_state <= '0;
      tco_state <= '0;
      history <= '0;
      window <= '0;
      slips <= '0;
      dir_count <= '0;
      lag_count <= '0;
      dir_hit <= '0;
      lag_hit <= '0;
      move_waiting <= '0;
      update_pending <= '0;
      update_delta <= '0;
      update_move <= '0;
      update_block <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (in_slot == 2'(s)) begin
          if (load) begin
            prn[s] <= seed_prn[s];
          end
          if (load | (direct_step & dco_carry)) begin
            dco_state[s] <= dstate_next;
          end
          if (load | (trans_step & tco_carry)) begin
            tco_state[s] <= tstate_next;
          end
          if (load | pre_step | run_sample) begin
            history[s] <= history_next;
          end
          if (load | run_prep) begin
            window[s] <= window_next;
            slips[s] <= slips_next;
          end
          if (context_write) begin
            dir_count[s] <= dir_count_next;
            lag_count[s] <= lag_count_next;
            dir_hit[s] <= dir_hit_next;
            lag_hit[s] <= lag_hit_next;
          end
          if (load) begin
            tca_delta[s] <= seed_tca_offset[s];
          end else if (prep & update_due_q) begin
            tca_delta[s] <= update_delta[s];
          end
          if (load) begin
            move_waiting[s] <= 2'd0;
          end else if (prep) begin
            move_waiting[s] <= (has_slip | ~active) ? move_now : 2'd0;
          end
        end

        // A seed load wins over a direct update in the same cycle.
        if (load && in_slot == 2'(s)) begin
          dca_rate[s] <= seed_dca_rate[s];
          dco_rate[s] <= seed_dco_rate[s];
        end else if (wr_valid && wr_slot == 2'(s)) begin
          dca_rate[s] <= wr_dca_rate;
          dco_rate[s] <= wr_dco_rate;
        end

        // A seed load drops the held lag update and any update in the same cycle.
        if (load && in_slot == 2'(s)) begin
          update_pending[s] <= 1'b0;
        end else if (upd_valid && upd_slot == 2'(s)) begin
          update_pending[s] <= 1'b1;
          update_delta[s] <= upd_tca_delta;
          update_move[s] <= upd_move;
          update_block[s] <= upd_block;
        end else if (prep && update_due_q && in_slot == 2'(s)) begin
          update_pending[s] <= 1'b0;
        end
      end
    end
  end

  // CARRIER ROTATION
  function automatic logic [13:0] rotate(input logic [7:0] sample, input logic [2:0] phase);
    logic [6:0] i;
    logic [6:0] q;
    logic [6:0] ri;
    logic [6:0] rq;
    i = {{3{sample[7]}}, sample[7:4]};
    q = {{3{sample[3]}}, sample[3:0]};
    case (phase)
      3'd0: begin
        ri = (i << 1) + q;
        rq = (q << 1) - i;
      end
      3'd1: begin
        ri = i + (q << 1);
        rq = q - (i << 1);
      end
      3'd2: begin
        ri = (q << 1) - i;
        rq = -q - (i << 1);
      end
      3'd3: begin
        ri = q - (i << 1);
        rq = -(q << 1) - i;
      end
      3'd4: begin
        ri = -(i << 1) - q;
        rq = i - (q << 1);
      end
      3'd5: begin
        ri = -i - (q << 1);
        rq = (i << 1) - q;
      end
      3'd6: begin
        ri = i - (q << 1);
        rq = q + (i << 1);
      end
      default: begin
        ri = (i << 1) - q;
        rq = (q << 1) + i;
      end
    endcase
    return {ri, rq};
  endfunction

  logic [13:0] direct_rotated;
  logic [13:0] trans_rotated;

  assign direct_rotated = rotate(s1_direct, dca_now[31:29]);
  assign trans_rotated = run_sample ? rotate(s1_translated, tca_now[31:29]) : 14'd0;

  // CORRELATOR STAGE REGISTERS
  logic       s2_valid;
  logic       s2_first;
  logic       s2_last;
  logic [6:0] s2_direct_i;
  logic [6:0] s2_direct_q;
  logic       s2_early;
  logic       s2_prompt;
  logic       s2_late;
  logic       s2_dnoise;
  logic       s2_tnoise;
  logic       pass_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_direct_i <= 7'd0;
      s2_direct_q <= 7'd0;
      s2_early <= 1'b0;
      s2_prompt <= 1'b0;
      s2_late <= 1'b0;
      s2_dnoise <= 1'b0;
      s2_tnoise <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      s2_valid <= run_sample;
      s2_first <= run_sample & s1_first;
      s2_last <= run_sample & s1_last;
      s2_direct_i <= direct_rotated[13:7];
      s2_direct_q <= direct_rotated[6:0];
      s2_early <= early;
      s2_prompt <= prompt;
      s2_late <= late;
      s2_dnoise <= dco_noise;
      s2_tnoise <= tco_noise;
      pass_done <= s2_valid & s2_last;
    end
  end

  // DIRECT CORRELATORS
  logic [3:0][23:0] direct_sum_i;
  logic [3:0][23:0] direct_sum_q;

  ddt_epl #(.CHIPS(4)) u_epl (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid     (s2_valid),
    .slot      (in_slot),
    .fresh     (s2_first & fresh_dir),
    .sample_i  (s2_direct_i),
    .sample_q  (s2_direct_q),
    .chip      ({s2_dnoise, s2_late, s2_prompt, s2_early}),
    .read_slot (ctx_sel),
    .sum_i     (direct_sum_i),
    .sum_q     (direct_sum_q)
  );

  // LAG BANK AND TRANSLATED NOISE
  logic [6:0]  copy_i;
  logic [6:0]  copy_q;
  logic [12:0] drain_i;
  logic [12:0] drain_q;

  ddt_lag_bank u_lag (
    .clk        (clk),
    .rst_n      (rst_n),
    .sample_i   (trans_rotated[13:7]),
    .sample_q   (trans_rotated[6:0]),
    .history    (history[in_slot]),
    .first      (s2_first),
    .drain_load (pass_done),
    .copy_i     (copy_i),
    .copy_q     (copy_q),
    .drain_i    (drain_i),
    .drain_q    (drain_q)
  );

  ddt_epl #(.CHIPS(1)) u_tnoise (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid     (s2_valid),
    .slot      (in_slot),
    .fresh     (s2_first & fresh_lag),
    .sample_i  (copy_i),
    .sample_q  (copy_q),
    .chip      (s2_tnoise),
    .read_slot (ctx_sel),
    .sum_i     (ctx_tn_i),
    .sum_q     (ctx_tn_q)
  );

  // DRAIN
  // Reads run in the 32 cycles after the last sample, writes two cycles behind them.
  logic       drain_read;
  logic [4:0] read_lag;
  logic       drain_write;
  logic [4:0] write_lag;
  logic [1:0] drain_slot;
  logic       drain_bank;
  logic       drain_clear;
  logic       drain_end;
  logic       lag_done;
  logic       drain_last;

  assign drain_last = drain_write & (write_lag == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_read <= 1'b0;
      read_lag <= 5'd0;
      drain_write <= 1'b0;
      write_lag <= 5'd0;
      drain_slot <= 2'd0;
      drain_bank <= 1'b0;
      drain_clear <= 1'b0;
      drain_end <= 1'b0;
      lag_done <= 1'b0;
      acc_bank <= '0;
    end else begin
      if (run_sample & s1_last) begin
        drain_read <= 1'b1;
        drain_slot <= in_slot;
        drain_bank <= acc_bank[in_slot];
      end else if (drain_read && read_lag == 5'd31) begin
        drain_read <= 1'b0;
      end
      if (drain_read) begin
        read_lag <= read_lag + 5'd1;
      end
      if (pass_done) begin
        drain_write <= 1'b1;
        drain_clear <= fresh_lag;
        drain_end <= lag_hit[drain_slot];
      end else if (drain_last) begin
        drain_write <= 1'b0;
      end
      if (drain_write) begin
        write_lag <= write_lag + 5'd1;
      end
      lag_done <= drain_last & drain_end;
      if (drain_last & drain_end) begin
        acc_bank[drain_slot] <= ~acc_bank[drain_slot];
      end
    end
  end

  // SATURATING ADD
  function automatic logic [15:0] add_sat(input logic [15:0] old, input logic [12:0] part);
    logic [16:0] total;
    total = {old[15], old} + {{4{part[12]}}, part};
    if (total[16] != total[15]) begin
      return total[16] ? 16'h8000 : 16'h7fff;
    end
    return total[15:0];
  endfunction

  logic [31:0] sram_rd_data;
  logic [31:0] old_word;
  logic [31:0] new_word;
  logic        port_a_read;
  logic [7:0]  port_a_addr;

  assign old_word = drain_clear ? 32'd0 : sram_rd_data;
  assign new_word = {add_sat(old_word[31:16], drain_i), add_sat(old_word[15:0], drain_q)};
  assign port_a_read = drain_read | trk_rd_en;
  assign port_a_addr = drain_read ? {drain_bank, drain_slot, read_lag} : trk_rd_addr;

  ddt_sram_2p_256x32 u_sums (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en     (drain_write),
    .wr_addr   ({drain_bank, drain_slot, write_lag}),
    .wr_data   (new_word),
    .rd_en     (port_a_read),
    .rd_addr   (port_a_addr),
    .rd_data   (sram_rd_data)
  );

  assign trk_grant = ~drain_read;
  assign trk_rd_data = sram_rd_data;

  // EVENTS
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      seed_taken[s] = load & (in_slot == 2'(s));
      dir_end[s] = pass_done & (in_slot == 2'(s)) & dir_hit[s];
      lag_end[s] = lag_done & (drain_slot == 2'(s));
    end
  end

  assign busy = in_valid | s1_valid | s2_valid | pass_done | drain_read | drain_write | lag_done;

  // CONTEXT READ
  logic        unused_bits;

  assign ctx_block = (ctx_sel <= in_slot) ? in_block : in_block - 24'd1;
  assign ctx_e_i = direct_sum_i[0];
  assign ctx_e_q = direct_sum_q[0];
  assign ctx_p_i = direct_sum_i[1];
  assign ctx_p_q = direct_sum_q[1];
  assign ctx_l_i = direct_sum_i[2];
  assign ctx_l_q = direct_sum_q[2];
  assign ctx_n_i = direct_sum_i[3];
  assign ctx_n_q = direct_sum_q[3];
  assign ctx_bank = ~acc_bank[ctx_sel];
  assign ctx_window = window[ctx_sel];
  assign ctx_slips = slips[ctx_sel];
  assign ctx_dcode = {dco_state[ctx_sel][9:0], dco_frac[ctx_sel][31:10]};
  assign ctx_tcode = {tco_state[ctx_sel][9:0], tco_frac[ctx_sel][31:10]};
  assign ctx_dca_rate = dca_rate[ctx_sel];
  assign ctx_tca_rate = dca_rate[ctx_sel] + tca_delta[ctx_sel];
  assign unused_bits = ^{dca_phase, tca_phase, dca_now[28:0], tca_now[28:0], dco_now[30:0], tco_now, history_now[31], seed_tco_state[0][31], seed_tco_state[1][31], seed_tco_state[2][31], seed_tco_state[3][31], unused_carrier_carry, unused_trans_carry};

  // ASSERTIONS
  logic        pass_open;
  logic [23:0] update_slot_block;
  logic        update_late;

  assign pass_open = in_valid | s1_valid | s2_valid;
  assign update_slot_block = (upd_slot <= in_slot) ? in_block : in_block - 24'd1;
  assign update_late = reached(update_slot_block, upd_block) | (bc_valid & bc_first & (bc_slot == upd_slot) & reached(bc_block, upd_block));

  a_port_a_single: assert property (@(posedge clk) disable iff (!rst_n) !(drain_read && trk_rd_en))
    else $error("port A has two requesters");

  a_grant: assert property (@(posedge clk) disable iff (!rst_n) trk_rd_en |-> trk_grant)
    else $error("trk_rd_en without trk_grant");

  a_ctx_window: assert property (@(posedge clk) disable iff (!rst_n) ctx_rd |-> !(pass_open && ctx_sel == in_slot))
    else $error("ctx read of slot %0d during its own pass", ctx_sel);

  a_write_window: assert property (@(posedge clk) disable iff (!rst_n) wr_valid |-> !(pass_open && wr_slot == in_slot))
    else $error("direct update of slot %0d during its own pass", wr_slot);

  a_update_in_time: assert property (@(posedge clk) disable iff (!rst_n) upd_valid |-> !update_late)
    else $error("lag update of slot %0d for block %0d after its pass started", upd_slot, upd_block);

  a_pass_length: assert property (@(posedge clk) disable iff (!rst_n) $past(in_valid && in_first, 63) |-> in_valid && in_last && !in_first)
    else $error("pass of slot %0d is not 64 samples", in_slot);

  a_pass_end: assert property (@(posedge clk) disable iff (!rst_n) in_valid && in_last |-> $past(in_valid && in_first, 63) && !in_first)
    else $error("pass of slot %0d is not 64 samples", in_slot);

  a_pass_start: assert property (@(posedge clk) disable iff (!rst_n) in_valid && !in_first |-> $past(in_valid) && !$past(in_last))
    else $error("sample outside a pass");

  a_pass_gap: assert property (@(posedge clk) disable iff (!rst_n) in_valid && !in_last |=> in_valid && !in_first)
    else $error("pass of slot %0d is not 64 samples", in_slot);

endmodule

// Correlator engine that time-shares four satellite slots in rotating context positions.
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

  // events
  output logic                  pass_done,
  output logic                  dir_end,
  output logic                  lag_end,

  // context of the slot whose pass ended last
  output logic [1:0]            ctx_slot,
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

  // context writes
  input  logic                  wr_valid,
  input  logic [3:0]            wr_field,
  input  logic [31:0]           wr_data,
  input  logic                  restart,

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

  // CONTEXT FIELDS
  // The phases live in the NCOs and the sums in the correlators, which rotate alike.
  typedef struct packed {
    logic [5:0]  prn;
    logic [31:0] dca_rate;
    logic [31:0] dco_rate;
    logic [31:0] tca_delta;
    logic [31:0] dco_state;                      // DCO_STATE format
    logic [30:0] tco_state;                      // TCO_STATE format
    logic [31:0] history;
    logic [15:0] window;
    logic [15:0] slips;
    logic [3:0]  dir_count;
    logic [3:0]  lag_count;
    logic        dir_hit;                        // L-th epoch seen, interval ends with the pass
    logic        lag_hit;
    logic        bank;                           // bank that accumulates
    logic [1:0]  move_waiting;
    logic        restart;                        // restart at the next pass start
    logic        update_pending;
    logic [31:0] update_delta;
    logic [1:0]  update_move;
    logic [3:0]  update_block;                   // low bits of the block, at most 9 ahead
  } context_t;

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

  // PASS END
  // Every pass rotates the contexts, an idle slot's too, in the cycle after its
  // last sum, so that nothing else changes the working position then.
  logic pass_end;
  logic rotate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end <= 1'b0;
      rotate <= 1'b0;
      pass_done <= 1'b0;
      ctx_slot <= 2'd3;
      ctx_block <= '0;
    end else begin
      pass_end <= s1_valid & s1_last;
      rotate <= pass_end;
      pass_done <= rotate;
      if (rotate) begin
        ctx_slot <= in_slot;
        ctx_block <= in_block;
      end
    end
  end

  // CONTEXT RING
  // Position 0 works, position 3 holds the slot whose pass ended last.
  context_t [3:0] ring;
  context_t       work;
  context_t       work_next;
  context_t       done_hold;
  context_t [3:0] ring_next;

  assign work = ring[0];

  // PASS START DECISIONS
  logic       prep;
  logic       active;
  logic       restart_now;
  logic [3:0] update_distance;
  logic       update_due;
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
  assign active = |work.prn;
  assign restart_now = prep & work.restart;
  assign update_distance = in_block[3:0] - work.update_block;
  assign update_due = prep & ~work.restart & work.update_pending & ~update_distance[3];
  assign run_prep = prep & ~work.restart & active;
  assign run_sample = s1_valid & active;

  // Adjustment: a slip wins over a window move, which then waits for the next block.
  assign move_now = update_due ? work.update_move : work.move_waiting;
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

  // CONTEXT WRITE DECODE
  logic [10:0] field_write;

  always_comb begin
    field_write = '0;
    if (wr_valid && wr_field <= 4'd10) begin
      field_write[wr_field] = 1'b1;
    end
  end

  // CARRIER NCOS
  logic [31:0] delta_now;
  logic [31:0] dca_now;
  logic [31:0] tca_now;
  logic [31:0] dca_done;
  logic [31:0] tca_done;
  logic        unused_carrier_carry;
  logic        unused_trans_carry;

  assign delta_now = update_due ? work.update_delta : work.tca_delta;

  ddt_nco #(.OFFSET(1'b0)) u_dca (
    .clk        (clk),
    .rst_n      (rst_n),
    .rotate     (rotate),
    .advance    (direct_step),
    .rate       (work.dca_rate),
    .offset     (32'd0),
    .write      (field_write[SEED_DCA_PHASE]),
    .write_data (wr_data),
    .current    (dca_now),
    .done       (dca_done),
    .carry      (unused_carrier_carry)
  );

  ddt_nco #(.OFFSET(1'b1)) u_tca (
    .clk        (clk),
    .rst_n      (rst_n),
    .rotate     (rotate),
    .advance    (trans_step),
    .rate       (work.dca_rate),
    .offset     (delta_now),
    .write      (field_write[SEED_TCA_PHASE]),
    .write_data (wr_data),
    .current    (tca_now),
    .done       (tca_done),
    .carry      (unused_trans_carry)
  );

  // DIRECT CODE
  logic [31:0] dco_now;
  logic [31:0] dco_done;
  logic        dco_carry;
  logic        dco_chip;
  logic        dco_noise;
  logic        dco_wrap;
  logic [9:0]  dco_index_next;
  logic [9:0]  dco_g1_next;
  logic [9:0]  dco_g2_next;
  logic        direct_epoch;
  logic        early;
  logic        prompt;
  logic        late;

  ddt_nco #(.OFFSET(1'b0)) u_dco (
    .clk        (clk),
    .rst_n      (rst_n),
    .rotate     (rotate),
    .advance    (direct_step),
    .rate       (work.dco_rate),
    .offset     (32'd0),
    .write      (field_write[SEED_DCO_FRAC]),
    .write_data (wr_data),
    .current    (dco_now),
    .done       (dco_done),
    .carry      (dco_carry)
  );

  ddt_ca_gen u_dgen (
    .prn        (work.prn),
    .index      (work.dco_state[9:0]),
    .g1         (work.dco_state[19:10]),
    .g2         (work.dco_state[29:20]),
    .chip       (dco_chip),
    .noise      (dco_noise),
    .epoch      (dco_wrap),
    .index_next (dco_index_next),
    .g1_next    (dco_g1_next),
    .g2_next    (dco_g2_next)
  );

  assign direct_epoch = direct_step & dco_carry & dco_wrap;

  // Early is half a chip ahead of prompt, late half a chip behind.
  assign prompt = work.dco_state[30];
  assign early = dco_now[31] ? dco_chip : prompt;
  assign late = dco_now[31] ? prompt : work.dco_state[31];

  // TRANSLATED CODE
  logic [31:0] tco_now;
  logic [31:0] tco_done;
  logic        tco_carry;
  logic        tco_chip;
  logic        tco_noise;
  logic        tco_wrap;
  logic [9:0]  tco_index_next;
  logic [9:0]  tco_g1_next;
  logic [9:0]  tco_g2_next;
  logic        trans_epoch;

  ddt_nco #(.OFFSET(1'b0)) u_tco (
    .clk        (clk),
    .rst_n      (rst_n),
    .rotate     (rotate),
    .advance    (trans_step),
    .rate       (work.dco_rate),
    .offset     (32'd0),
    .write      (field_write[SEED_TCO_FRAC]),
    .write_data (wr_data),
    .current    (tco_now),
    .done       (tco_done),
    .carry      (tco_carry)
  );

  ddt_ca_gen u_tgen (
    .prn        (work.prn),
    .index      (work.tco_state[9:0]),
    .g1         (work.tco_state[19:10]),
    .g2         (work.tco_state[29:20]),
    .chip       (tco_chip),
    .noise      (tco_noise),
    .epoch      (tco_wrap),
    .index_next (tco_index_next),
    .g1_next    (tco_g1_next),
    .g2_next    (tco_g2_next)
  );

  assign trans_epoch = trans_step & tco_carry & tco_wrap;

  // INTERVAL COUNTS
  logic       dir_clear;
  logic [3:0] dir_count_base;
  logic       dir_hit_base;
  logic       dir_final;
  logic       lag_clear;
  logic [3:0] lag_count_base;
  logic       lag_hit_base;
  logic       lag_final;
  logic       fresh_dir;                         // the pass starts a direct interval
  logic       fresh_lag;                         // the pass starts a lag interval

  assign dir_clear = restart_now | (prep & work.dir_hit);
  assign dir_count_base = dir_clear ? 4'd0 : work.dir_count;
  assign dir_hit_base = ~dir_clear & work.dir_hit;
  assign dir_final = dir_count_base == loop_len;

  assign lag_clear = restart_now | (prep & work.lag_hit);
  assign lag_count_base = lag_clear ? 4'd0 : work.lag_count;
  assign lag_hit_base = ~lag_clear & work.lag_hit;
  assign lag_final = lag_count_base == loop_len;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_dir <= 1'b0;
      fresh_lag <= 1'b0;
    end else if (prep) begin
      fresh_dir <= work.restart | work.dir_hit;
      fresh_lag <= work.restart | work.lag_hit;
    end
  end

  // WORKING POSITION
  always_comb begin
    work_next = work;

    if (prep) begin
      work_next.dir_count = dir_count_base;
      work_next.lag_count = lag_count_base;
      work_next.dir_hit = dir_hit_base;
      work_next.lag_hit = lag_hit_base;
      work_next.move_waiting = (has_slip | ~active) ? move_now : 2'd0;
      if (update_due) begin
        work_next.tca_delta = work.update_delta;
        work_next.update_pending = 1'b0;
      end
    end

    // A restart drops the window move and the lag update held for the slot.
    if (restart_now) begin
      work_next.history = 32'd0;
      work_next.slips = 16'd0;
      work_next.move_waiting = 2'd0;
      work_next.restart = 1'b0;
      work_next.update_pending = 1'b0;
    end

    if (run_prep) begin
      work_next.window = work.window - {{15{adjust_down}}, adjust_up | adjust_down};
      work_next.slips = work.slips + {{15{slip_down}}, has_slip};
    end

    // The a = +1 step shifts the current chip into h before the first sample.
    if (pre_step | run_sample) begin
      work_next.history = {work.history[30:0], hold_now ? work.history[0] : work.tco_state[30]};
    end

    if (direct_step & dco_carry) begin
      work_next.dco_state = {work.dco_state[30], dco_chip, dco_g2_next, dco_g1_next, dco_index_next};
    end

    if (trans_step & tco_carry) begin
      work_next.tco_state = {tco_chip, tco_g2_next, tco_g1_next, tco_index_next};
    end

    if (direct_epoch & ~dir_hit_base) begin
      if (dir_final) begin
        work_next.dir_hit = 1'b1;
      end else begin
        work_next.dir_count = dir_count_base + 4'd1;
      end
    end

    if (trans_epoch & ~lag_hit_base) begin
      if (lag_final) begin
        work_next.lag_hit = 1'b1;
      end else begin
        work_next.lag_count = lag_count_base + 4'd1;
      end
    end
  end

  // DONE POSITION
  logic bank_flip;

  always_comb begin
    done_hold = ring[3];
    if (field_write[SEED_PRN]) done_hold.prn = wr_data[5:0];
    if (field_write[SEED_DCA_RATE]) done_hold.dca_rate = wr_data;
    if (field_write[SEED_DCO_RATE]) done_hold.dco_rate = wr_data;
    if (field_write[SEED_DCO_STATE]) done_hold.dco_state = wr_data;
    if (field_write[SEED_TCA_OFFSET]) done_hold.tca_delta = wr_data;
    if (field_write[SEED_TCO_STATE]) done_hold.tco_state = wr_data[30:0];
    if (field_write[SEED_WINDOW]) done_hold.window = wr_data[15:0];
    if (restart) done_hold.restart = 1'b1;
    if (bank_flip) done_hold.bank = ~ring[3].bank;
  end

  // LAG UPDATE DECODE
  // Slot ctx_slot + 1 + p sits in position p and ctx_slot in position 3, counted
  // after this cycle's rotation, so that an update follows its slot.
  logic [1:0] done_slot_next;
  logic [1:0] update_offset;
  logic [3:0] update_write;

  assign done_slot_next = rotate ? in_slot : ctx_slot;
  assign update_offset = upd_slot - done_slot_next;

  always_comb begin
    update_write = '0;
    if (upd_valid) begin
      case (update_offset)
        2'd0: update_write[3] = 1'b1;
        2'd1: update_write[0] = 1'b1;
        2'd2: update_write[1] = 1'b1;
        default: update_write[2] = 1'b1;
      endcase
    end
  end

  // ROTATION
  always_comb begin
    if (rotate) begin
      ring_next = {ring[0], done_hold, ring[2], ring[1]};
    end else begin
      ring_next = {done_hold, ring[2], ring[1], work_next};
    end
    for (int p = 0; p < 4; p++) begin
      if (update_write[p]) begin
        ring_next[p].update_pending = 1'b1;
        ring_next[p].update_delta = upd_tca_delta;
        ring_next[p].update_move = upd_move;
        ring_next[p].update_block = upd_block[3:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else begin
      ring <= ring_next;
    end
  end

  // CARRIER ROTATION
  // A rotated sample lies in -24..24, so 6 bits hold it.
  function automatic logic [11:0] rotate_sample(input logic [7:0] sample, input logic [2:0] phase);
    logic [5:0] i;
    logic [5:0] q;
    logic [5:0] ri;
    logic [5:0] rq;
    i = {{2{sample[7]}}, sample[7:4]};
    q = {{2{sample[3]}}, sample[3:0]};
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

  logic [11:0] direct_rotated;
  logic [11:0] trans_rotated;

  assign direct_rotated = rotate_sample(s1_direct, dca_now[31:29]);
  assign trans_rotated = run_sample ? rotate_sample(s1_translated, tca_now[31:29]) : 12'd0;

  // CORRELATOR STAGE REGISTERS
  logic       s2_valid;
  logic       s2_first;
  logic [5:0] s2_direct_i;
  logic [5:0] s2_direct_q;
  logic       s2_early;
  logic       s2_prompt;
  logic       s2_late;
  logic       s2_dnoise;
  logic       s2_tnoise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_direct_i <= 6'd0;
      s2_direct_q <= 6'd0;
      s2_early <= 1'b0;
      s2_prompt <= 1'b0;
      s2_late <= 1'b0;
      s2_dnoise <= 1'b0;
      s2_tnoise <= 1'b0;
    end else begin
      s2_valid <= run_sample;
      s2_first <= run_sample & s1_first;
      s2_direct_i <= direct_rotated[11:6];
      s2_direct_q <= direct_rotated[5:0];
      s2_early <= early;
      s2_prompt <= prompt;
      s2_late <= late;
      s2_dnoise <= dco_noise;
      s2_tnoise <= tco_noise;
    end
  end

  // DIRECT CORRELATORS
  logic [3:0][23:0] direct_sum_i;
  logic [3:0][23:0] direct_sum_q;

  ddt_epl #(.CHIPS(4)) u_epl (
    .clk       (clk),
    .rst_n     (rst_n),
    .rotate    (rotate),
    .valid     (s2_valid),
    .fresh     (s2_first & fresh_dir),
    .sample_i  (s2_direct_i),
    .sample_q  (s2_direct_q),
    .chip      ({s2_dnoise, s2_late, s2_prompt, s2_early}),
    .sum_i     (direct_sum_i),
    .sum_q     (direct_sum_q)
  );

  // LAG BANK AND TRANSLATED NOISE
  logic [5:0]  noise_i;
  logic [5:0]  noise_q;
  logic [11:0] drain_i;
  logic [11:0] drain_q;

  ddt_lag_bank u_lag (
    .clk        (clk),
    .rst_n      (rst_n),
    .sample_i   (trans_rotated[11:6]),
    .sample_q   (trans_rotated[5:0]),
    .history    (work.history),
    .first      (s2_first),
    .drain_load (rotate),
    .noise_i    (noise_i),
    .noise_q    (noise_q),
    .drain_i    (drain_i),
    .drain_q    (drain_q)
  );

  ddt_epl #(.CHIPS(1)) u_tnoise (
    .clk       (clk),
    .rst_n     (rst_n),
    .rotate    (rotate),
    .valid     (s2_valid),
    .fresh     (s2_first & fresh_lag),
    .sample_i  (noise_i),
    .sample_q  (noise_q),
    .chip      (s2_tnoise),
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
  logic       drain_last;

  assign drain_last = drain_write & (write_lag == 5'd31);
  assign bank_flip = drain_last & drain_end;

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
      lag_end <= 1'b0;
    end else begin
      if (run_sample & s1_last) begin
        drain_read <= 1'b1;
        drain_slot <= in_slot;
        drain_bank <= work.bank;
      end else if (drain_read && read_lag == 5'd31) begin
        drain_read <= 1'b0;
      end
      if (drain_read) begin
        read_lag <= read_lag + 5'd1;
      end
      if (rotate & drain_read) begin
        drain_write <= 1'b1;
        drain_clear <= fresh_lag;
        drain_end <= work.lag_hit;
      end else if (drain_last) begin
        drain_write <= 1'b0;
      end
      if (drain_write) begin
        write_lag <= write_lag + 5'd1;
      end
      lag_end <= bank_flip;
    end
  end

  // SATURATING ADD
  function automatic logic [15:0] add_sat(input logic [15:0] old, input logic [11:0] part);
    logic [16:0] total;
    total = {old[15], old} + {{5{part[11]}}, part};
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

  // EVENTS AND CONTEXT OUTPUTS
  logic unused_bits;

  assign dir_end = pass_done & ring[3].dir_hit;
  assign busy = in_valid | s1_valid | pass_end | rotate | s2_valid | pass_done | drain_read | drain_write | lag_end;

  assign ctx_e_i = direct_sum_i[0];
  assign ctx_e_q = direct_sum_q[0];
  assign ctx_p_i = direct_sum_i[1];
  assign ctx_p_q = direct_sum_q[1];
  assign ctx_l_i = direct_sum_i[2];
  assign ctx_l_q = direct_sum_q[2];
  assign ctx_n_i = direct_sum_i[3];
  assign ctx_n_q = direct_sum_q[3];
  assign ctx_bank = ~ring[3].bank;
  assign ctx_window = ring[3].window;
  assign ctx_slips = ring[3].slips;
  assign ctx_dcode = {ring[3].dco_state[9:0], dco_done[31:10]};
  assign ctx_tcode = {ring[3].tco_state[9:0], tco_done[31:10]};
  assign ctx_dca_rate = ring[3].dca_rate;
  assign ctx_tca_rate = ring[3].dca_rate + ring[3].tca_delta;
  assign unused_bits = ^{dca_done, tca_done, dca_now[28:0], tca_now[28:0], dco_now[30:0], tco_now, dco_done[9:0], tco_done[9:0],
                         upd_block[23:4], unused_carrier_carry, unused_trans_carry};

  // ASSERTIONS
  // Assertions wait until the reset has reached the registers. In a two-state
  // simulation from a random start, a reset that is low from the first
  // instant acts only at the first clock edge.
  logic reset_done = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end else begin
      reset_done <= reset_done;
    end
  end

  function automatic logic reached(input logic [23:0] block, input logic [23:0] target);
    return (block - target) < 24'h800000;
  endfunction

  logic        window_open;                      // a pass_done has been seen since reset
  logic        all_idle;
  logic [23:0] update_slot_block;
  logic [23:0] update_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else if (pass_done) begin
      window_open <= 1'b1;
    end
  end

  // The latest started pass of slot upd_slot, with passes in slot order.
  assign update_slot_block = (upd_slot <= in_slot) ? in_block : in_block - 24'd1;
  assign update_ahead = upd_block - update_slot_block;
  assign all_idle = ~|{ring[0].prn, ring[1].prn, ring[2].prn, ring[3].prn};

  a_rotate_alone: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) rotate |-> !prep && !s1_valid && !s2_valid)
    else $error("rotation while the working position is in use");

  a_port_a_single: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !(drain_read && trk_rd_en))
    else $error("port A has two requesters");

  a_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) trk_rd_en |-> trk_grant)
    else $error("trk_rd_en without trk_grant");

  a_write_window: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) (wr_valid || restart) |-> window_open)
    else $error("context write or restart before the first pass_done");

  a_write_field: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) wr_valid |-> wr_field <= 4'd10)
    else $error("context write of field %0d, which does not exist", wr_field);

  a_update_in_time: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) upd_valid |-> !reached(update_slot_block, upd_block))
    else $error("lag update of slot %0d for block %0d after its pass started", upd_slot, upd_block);

  a_update_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) upd_valid |-> reached(update_slot_block, upd_block) || update_ahead <= 24'd9)
    else $error("lag update of slot %0d for block %0d is more than 9 blocks ahead", upd_slot, upd_block);

  a_slot_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) prep |-> in_slot == ctx_slot + 2'd1 || all_idle)
    else $error("pass of slot %0d follows slot %0d, out of slot order", in_slot, ctx_slot);

  // The protocol checks look two cycles back at most, past the partition's
  // input register and the engine's, so a pass cut by a reset, or the tail of
  // one that a reset release lands in, is no fault.
  a_pass_start: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) !in_valid && $past(rst_n) && $past(rst_n, 2) |=> !in_valid || in_first)
    else $error("sample outside a pass");

  a_pass_after_last: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) in_valid && in_last |=> !in_valid || in_first)
    else $error("sample outside a pass");

  a_pass_gap: assert property (@(posedge clk) disable iff (!rst_n || !reset_done) in_valid && !in_last |=> in_valid && !in_first)
    else $error("pass of slot %0d is not 64 samples", in_slot);

endmodule

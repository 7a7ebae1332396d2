// Tracking unit: seed and loop registers, lag powers, direct and delay loops, and result records.
module ddt_track
  import ddt_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // CONFIGURATION
  input  logic                               cfg_valid,
  input  logic [11:0]                        cfg_addr,
  input  logic [31:0]                        cfg_data,
  output logic [3:0]                         loop_len,        // L - 1, code periods

  // SEEDS
  output logic [ENGINES-1:0][3:0]            seed_pending,
  output logic [ENGINES-1:0][3:0][5:0]       seed_prn,
  output logic [ENGINES-1:0][3:0][31:0]      seed_dca_rate,
  output logic [ENGINES-1:0][3:0][31:0]      seed_dca_phase,
  output logic [ENGINES-1:0][3:0][31:0]      seed_dco_rate,
  output logic [ENGINES-1:0][3:0][31:0]      seed_dco_frac,
  output logic [ENGINES-1:0][3:0][31:0]      seed_dco_state,
  output logic [ENGINES-1:0][3:0][31:0]      seed_tca_offset,
  output logic [ENGINES-1:0][3:0][31:0]      seed_tca_phase,
  output logic [ENGINES-1:0][3:0][31:0]      seed_tco_frac,
  output logic [ENGINES-1:0][3:0][31:0]      seed_tco_state,
  output logic [ENGINES-1:0][3:0][15:0]      seed_window,
  output logic [ENGINES-1:0][3:0][23:0]      seed_start_block,
  input  logic [ENGINES-1:0][3:0]            seed_taken,
  input  logic [ENGINES-1:0][3:0][5:0]       prn,

  // EVENTS AND CONTEXT
  input  logic [ENGINES-1:0][3:0]            dir_end,
  input  logic [ENGINES-1:0][3:0]            lag_end,
  output logic [ENGINES-1:0]                 ctx_rd,
  output logic [ENGINES-1:0][1:0]            ctx_sel,
  input  logic [ENGINES-1:0][23:0]           ctx_block,
  input  logic [ENGINES-1:0][23:0]           ctx_e_i,
  input  logic [ENGINES-1:0][23:0]           ctx_e_q,
  input  logic [ENGINES-1:0][23:0]           ctx_p_i,
  input  logic [ENGINES-1:0][23:0]           ctx_p_q,
  input  logic [ENGINES-1:0][23:0]           ctx_l_i,
  input  logic [ENGINES-1:0][23:0]           ctx_l_q,
  input  logic [ENGINES-1:0][23:0]           ctx_n_i,
  input  logic [ENGINES-1:0][23:0]           ctx_n_q,
  input  logic [ENGINES-1:0][23:0]           ctx_tn_i,
  input  logic [ENGINES-1:0][23:0]           ctx_tn_q,
  input  logic [ENGINES-1:0]                 ctx_bank,
  input  logic [ENGINES-1:0][15:0]           ctx_window,
  input  logic [ENGINES-1:0][15:0]           ctx_slips,
  input  logic [ENGINES-1:0][31:0]           ctx_dcode,
  input  logic [ENGINES-1:0][31:0]           ctx_tcode,
  input  logic [ENGINES-1:0][31:0]           ctx_dca_rate,
  input  logic [ENGINES-1:0][31:0]           ctx_tca_rate,

  // LOOP UPDATES, SHARED BY THE ENGINES
  output logic [ENGINES-1:0]                 wr_valid,
  output logic [1:0]                         wr_slot,
  output logic [31:0]                        wr_dca_rate,
  output logic [31:0]                        wr_dco_rate,
  output logic [ENGINES-1:0]                 upd_valid,
  output logic [1:0]                         upd_slot,
  output logic [31:0]                        upd_tca_delta,
  output logic [1:0]                         upd_move,
  output logic [23:0]                        upd_block,

  // LAG SUM READS
  input  logic [ENGINES-1:0]                 trk_grant,
  output logic [ENGINES-1:0]                 trk_rd_en,
  output logic [7:0]                         trk_rd_addr,
  input  logic [ENGINES-1:0][31:0]           trk_rd_data,

  // PASS STARTS OF THE REGISTERED BROADCAST, SEEN BY ASSERTIONS ONLY
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENGINES-1:0]                 pass_start,
  input  logic [ENGINES-1:0][1:0]            pass_slot,
  input  logic [ENGINES-1:0][23:0]           pass_block,
  /* verilator lint_on UNUSEDSIGNAL */

  // RESULTS
  input  logic                               res_ready,       // registered in the partition
  output logic                               res_valid,
  output logic [63:0]                        res_data,
  output logic                               res_first,
  output logic                               res_last,

  output logic                               busy
);

  localparam int GW = (SLOTS > 8) ? 4 : (SLOTS > 4) ? 3 : 2;   // local slot number width
  localparam int EW = (ENGINES > 2) ? 2 : 1;
  localparam int NC_SLOT_BITS = NC_ADDR_BITS - 5;

  // CONFIGURATION DECODE
  // Slot seed sets stand at {slot, index}; at ENGINES = 3 the slot number
  // reaches into bit 7, which stays below the loop registers at 0x100.
  logic          cfg_slot_hit;
  logic [GW-1:0] cfg_slot;
  logic [3:0]    cfg_index;
  logic          cfg_commit;

  assign cfg_slot_hit = cfg_valid && (cfg_addr[11:4] < 8'(SLOTS));
  assign cfg_slot     = cfg_addr[GW+3:4];
  assign cfg_index    = cfg_addr[3:0];
  assign cfg_commit   = cfg_slot_hit && (cfg_index == SEED_COMMIT);

  // LOOP REGISTERS
  logic [15:0] gain_kp;
  logic [15:0] gain_ki;
  logic [15:0] gain_kc;
  logic [15:0] gain_kf;
  logic [5:0]  nc_last;         // N - 1
  logic [3:0]  dshift;
  logic        loops_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_kp  <= '0;
      gain_ki  <= '0;
      gain_kc  <= '0;
      gain_kf  <= '0;
      loop_len <= '0;
      nc_last  <= '0;
      dshift   <= '0;
      loops_on <= 1'b0;
    end else if (cfg_valid) begin
      if (cfg_addr == REG_GAIN_CARRIER) begin
        gain_kp <= cfg_data[15:0];
        gain_ki <= cfg_data[31:16];
      end
      if (cfg_addr == REG_GAIN_CODE) begin
        gain_kc <= cfg_data[15:0];
        gain_kf <= cfg_data[31:16];
      end
      if (cfg_addr == REG_LOOP) begin
        loop_len <= cfg_data[3:0];
        nc_last  <= cfg_data[9:4];
        dshift   <= cfg_data[13:10];
        loops_on <= cfg_data[16];
      end
    end
  end

  // SEED REGISTERS
  logic [SLOTS-1:0]       taken;
  logic [SLOTS-1:0]       pend_q;
  logic [SLOTS-1:0][5:0]  prn_q;
  logic [SLOTS-1:0][31:0] dca_rate_q;
  logic [SLOTS-1:0][31:0] dca_phase_q;
  logic [SLOTS-1:0][31:0] dco_rate_q;
  logic [SLOTS-1:0][31:0] dco_frac_q;
  logic [SLOTS-1:0][31:0] dco_state_q;
  logic [SLOTS-1:0][31:0] tca_offset_q;
  logic [SLOTS-1:0][31:0] tca_phase_q;
  logic [SLOTS-1:0][31:0] tco_frac_q;
  logic [SLOTS-1:0][30:0] tco_state_q;
  logic [SLOTS-1:0][15:0] window_q;
  logic [SLOTS-1:0][23:0] start_q;

  assign taken = seed_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prn_q        <= '0;
      dca_rate_q   <= '0;
      dca_phase_q  <= '0;
      dco_rate_q   <= '0;
      dco_frac_q   <= '0;
      dco_state_q  <= '0;
      tca_offset_q <= '0;
      tca_phase_q  <= '0;
      tco_frac_q   <= '0;
      tco_state_q  <= '0;
      window_q     <= '0;
      start_q      <= '0;
    end else if (cfg_slot_hit) begin
      case (cfg_index)
        SEED_PRN:         prn_q[cfg_slot]        <= cfg_data[5:0];
        SEED_DCA_RATE:    dca_rate_q[cfg_slot]   <= cfg_data;
        SEED_DCA_PHASE:   dca_phase_q[cfg_slot]  <= cfg_data;
        SEED_DCO_RATE:    dco_rate_q[cfg_slot]   <= cfg_data;
        SEED_DCO_FRAC:    dco_frac_q[cfg_slot]   <= cfg_data;
        SEED_DCO_STATE:   dco_state_q[cfg_slot]  <= cfg_data;
        SEED_TCA_OFFSET:  tca_offset_q[cfg_slot] <= cfg_data;
        SEED_TCA_PHASE:   tca_phase_q[cfg_slot]  <= cfg_data;
        SEED_TCO_FRAC:    tco_frac_q[cfg_slot]   <= cfg_data;
        SEED_TCO_STATE:   tco_state_q[cfg_slot]  <= cfg_data[30:0];
        SEED_WINDOW:      window_q[cfg_slot]     <= cfg_data[15:0];
        SEED_START_BLOCK: start_q[cfg_slot]      <= cfg_data[23:0];
        default: ;
      endcase
    end
  end

  // A COMMIT in the cycle of the load leaves the set pending, with the values now in the registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_q <= '0;
    end else begin
      for (int g = 0; g < SLOTS; g++) begin
        if (cfg_commit && (cfg_slot == GW'(g))) begin
          pend_q[g] <= 1'b1;
        end else if (taken[g]) begin
          pend_q[g] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < SLOTS; g++) begin
      seed_pending[g / 4][g % 4]     = pend_q[g];
      seed_prn[g / 4][g % 4]         = prn_q[g];
      seed_dca_rate[g / 4][g % 4]    = dca_rate_q[g];
      seed_dca_phase[g / 4][g % 4]   = dca_phase_q[g];
      seed_dco_rate[g / 4][g % 4]    = dco_rate_q[g];
      seed_dco_frac[g / 4][g % 4]    = dco_frac_q[g];
      seed_dco_state[g / 4][g % 4]   = dco_state_q[g];
      seed_tca_offset[g / 4][g % 4]  = tca_offset_q[g];
      seed_tca_phase[g / 4][g % 4]   = tca_phase_q[g];
      seed_tco_frac[g / 4][g % 4]    = tco_frac_q[g];
      seed_tco_state[g / 4][g % 4]   = {1'b0, tco_state_q[g]};
      seed_window[g / 4][g % 4]      = window_q[g];
      seed_start_block[g / 4][g % 4] = start_q[g];
    end
  end

  // JOB STATE
  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_DIR,
    JOB_CAP,
    JOB_SCAN,
    JOB_PEAK,
    JOB_POST
  } job_t;

  job_t          job;
  logic [GW-1:0] job_g;
  logic [EW-1:0] job_e;
  logic [1:0]    job_s;
  logic [4:0]    step;
  logic          cancel;
  logic [GW-1:0] lag_g;         // slot of the lag scan, kept while it is held
  logic          lag_held;
  logic          lag_cancel;

  assign job_e = EW'(job_g >> 2);
  assign job_s = job_g[1:0];

  // PENDING EVENTS
  logic [SLOTS-1:0] dir_ev;
  logic [SLOTS-1:0] lag_ev;
  logic [SLOTS-1:0] dir_pend;
  logic [SLOTS-1:0] cap_pend;
  logic [SLOTS-1:0] lag_pend;
  logic [SLOTS-1:0] rec_valid;
  logic [SLOTS-1:0] first_pend;

  assign dir_ev = dir_end;
  assign lag_ev = lag_end;

  // Direct jobs go first, because their update must reach the engine before
  // the slot's next pass; record copies next, for the same reason.
  logic          start_dir;
  logic          start_cap;
  logic          start_lag;
  logic [GW-1:0] dir_pick;
  logic [GW-1:0] cap_pick;
  logic [GW-1:0] lag_pick;

  always_comb begin
    dir_pick = '0;
    cap_pick = '0;
    lag_pick = '0;
    for (int g = SLOTS - 1; g >= 0; g--) begin
      if (dir_pend[g]) dir_pick = GW'(g);
      if (cap_pend[g]) cap_pick = GW'(g);
      if (lag_pend[g]) lag_pick = GW'(g);
    end
  end

  assign start_dir = (job == JOB_IDLE) && (|dir_pend);
  assign start_cap = (job == JOB_IDLE) && !(|dir_pend) && (|cap_pend);
  assign start_lag = (job == JOB_IDLE) && !(|dir_pend) && !(|cap_pend) && (lag_held || (|lag_pend));

  logic [GW-1:0] start_pick;

  assign start_pick = (|dir_pend) ? dir_pick : (|cap_pend) ? cap_pick : lag_pick;

  // PER-SLOT STATE READ BY THE RUNNING JOB
  logic [SLOTS-1:0][31:0] freq_acc;      // DCA_RATE seed plus freq
  logic [SLOTS-1:0][31:0] trim_acc;      // TCA_OFFSET seed plus trim
  logic [SLOTS-1:0][31:0] dco_base;
  logic [SLOTS-1:0][15:0] prev_i;
  logic [SLOTS-1:0][15:0] prev_q;
  logic [SLOTS-1:0][5:0]  nc_count;
  logic [SLOTS-1:0][15:0] dn_pow;
  logic [SLOTS-1:0][31:0] prompt_pow;

  // RECORD COPIES
  logic [SLOTS-1:0]       rec_first;
  logic [SLOTS-1:0]       rec_bank;
  logic [SLOTS-1:0][23:0] rec_block;
  logic [SLOTS-1:0][15:0] rec_window;
  logic [SLOTS-1:0][15:0] rec_slips;
  logic [SLOTS-1:0][31:0] rec_dcode;
  logic [SLOTS-1:0][31:0] rec_tcode;
  logic [SLOTS-1:0][31:0] rec_dca;
  logic [SLOTS-1:0][31:0] rec_tca;
  logic [SLOTS-1:0][15:0] rec_dn;
  logic [SLOTS-1:0][31:0] rec_prompt;
  logic [SLOTS-1:0][15:0] rec_tn;
  logic [SLOTS-1:0][7:0]  rec_fine;
  logic [SLOTS-1:0][4:0]  rec_peak;
  logic [SLOTS-1:0][31:0] rec_ncpk;

  // CONTEXT OF THE JOB'S ENGINE
  logic [23:0] cx_block;
  logic [23:0] cx_field;
  logic        cx_bank;
  logic [15:0] cx_window;
  logic [15:0] cx_slips;
  logic [31:0] cx_dcode;
  logic [31:0] cx_tcode;
  logic [31:0] cx_dca;
  logic [31:0] cx_tca;
  logic        grant;
  logic [31:0] lag_word;

  assign cx_block  = ctx_block[job_e];
  assign cx_bank   = ctx_bank[job_e];
  assign cx_window = ctx_window[job_e];
  assign cx_slips  = ctx_slips[job_e];
  assign cx_dcode  = ctx_dcode[job_e];
  assign cx_tcode  = ctx_tcode[job_e];
  assign cx_dca    = ctx_dca_rate[job_e];
  assign cx_tca    = ctx_tca_rate[job_e];
  assign grant     = trk_grant[job_e];
  assign lag_word  = trk_rd_data[job_e];

  always_comb begin
    cx_field = '0;
    if (job == JOB_CAP) begin
      cx_field = (step == 5'd2) ? ctx_tn_i[job_e] : ctx_tn_q[job_e];
    end else begin
      case (step)
        5'd2:    cx_field = ctx_e_i[job_e];
        5'd3:    cx_field = ctx_e_q[job_e];
        5'd4:    cx_field = ctx_l_i[job_e];
        5'd5:    cx_field = ctx_l_q[job_e];
        5'd6:    cx_field = ctx_p_i[job_e];
        5'd7:    cx_field = ctx_p_q[job_e];
        5'd8:    cx_field = ctx_n_i[job_e];
        default: cx_field = ctx_n_q[job_e];
      endcase
    end
  end

  always_comb begin
    ctx_rd = '0;
    ctx_rd[job_e] = ((job == JOB_DIR) && (step >= 5'd2) && (step <= 5'd9))
                 || ((job == JOB_CAP) && (step >= 5'd2) && (step <= 5'd3));
  end

  // OPERAND SHIFT AND SATURATION
  logic [23:0]        opnd;
  logic [3:0]         opnd_shift;
  logic signed [23:0] opnd_shifted;
  logic [15:0]        opnd_sat;

  assign opnd_shift   = (job == JOB_DIR) ? dshift : 4'd0;
  assign opnd_shifted = $signed(opnd) >>> opnd_shift;

  always_comb begin
    if (opnd_shifted[23:15] == 9'h000 || opnd_shifted[23:15] == 9'h1ff) begin
      opnd_sat = opnd_shifted[15:0];
    end else begin
      opnd_sat = opnd_shifted[23] ? 16'h8000 : 16'h7fff;
    end
  end

  // MULTIPLIER OPERANDS
  logic signed [17:0] mul_a;
  logic signed [17:0] mul_b;
  logic signed [35:0] product;
  logic [15:0]        q_hold;
  logic [31:0]        peak_iq;
  logic [17:0]        dcar;
  logic [17:0]        dcode;
  logic [17:0]        freq_err;
  logic               pi_neg;
  logic [15:0]        pq16;
  logic [6:0]         scan_v;       // bit i: a lag read issued i + 1 cycles ago

  assign dcar = pi_neg ? (18'd0 - {{2{pq16[15]}}, pq16}) : {{2{pq16[15]}}, pq16};

  always_comb begin
    mul_a = '0;
    mul_b = '0;
    case (job)
      JOB_DIR: begin
        if (step >= 5'd3 && step <= 5'd10) begin
          mul_a = {{2{opnd_sat[15]}}, opnd_sat};
          mul_b = {{2{opnd_sat[15]}}, opnd_sat};
        end else if (step == 5'd11) begin
          mul_a = dcar;
          mul_b = {2'b00, gain_ki};
        end else if (step == 5'd12) begin
          mul_a = dcar;
          mul_b = {2'b00, gain_kp};
        end else if (step == 5'd13) begin
          mul_a = dcode;
          mul_b = {2'b00, gain_kc};
        end
      end
      JOB_CAP: begin
        if (step == 5'd3 || step == 5'd4) begin
          mul_a = {{2{opnd_sat[15]}}, opnd_sat};
          mul_b = {{2{opnd_sat[15]}}, opnd_sat};
        end
      end
      JOB_SCAN: begin
        if (scan_v[1]) begin
          mul_a = {{2{lag_word[31]}}, lag_word[31:16]};
          mul_b = {{2{lag_word[31]}}, lag_word[31:16]};
        end else if (scan_v[2]) begin
          mul_a = {{2{q_hold[15]}}, q_hold};
          mul_b = {{2{q_hold[15]}}, q_hold};
        end
      end
      JOB_POST: begin
        if (step == 5'd3) begin
          mul_a = {{2{prev_i[job_g][15]}}, prev_i[job_g]};
          mul_b = {{2{peak_iq[15]}}, peak_iq[15:0]};
        end else if (step == 5'd4) begin
          mul_a = {{2{prev_q[job_g][15]}}, prev_q[job_g]};
          mul_b = {{2{peak_iq[31]}}, peak_iq[31:16]};
        end else if (step == 5'd8) begin
          mul_a = freq_err;
          mul_b = {2'b00, gain_kf};
        end
      end
      default: ;
    endcase
  end

  ddt_track_mul u_mul (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  // PRODUCT ARITHMETIC
  logic signed [38:0] acc;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [38:0] acc_sum;      // bit 38 is a sign that stays 0 where the sum is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [38:0] acc_diff;
  logic [31:0]        gain_base;
  logic [31:0]        gain_sum;
  logic [31:0]        tmp_a;
  logic [31:0]        tmp_b;
  logic [15:0]        dn_tmp;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]        epl_diff;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0]        epl_shift;
  logic signed [38:0] freq_err_shift;
  logic [15:0]        pow_sat;

  assign acc_sum  = acc + 39'(product);
  assign acc_diff = acc - 39'(product);
  assign gain_sum = gain_base + product[35:4];

  always_comb begin
    gain_base = tmp_b;
    if (job == JOB_DIR && step == 5'd14) gain_base = freq_acc[job_g];
    if (job == JOB_DIR && step == 5'd16) gain_base = dco_base[job_g];
    if (job == JOB_POST) gain_base = trim_acc[job_g];
  end

  // Two squares of 16-bit values stay below 2^31, so Epow, Lpow and the
  // prompt power never reach the saturation of 32 bits.
  assign epl_diff  = {1'b0, tmp_a} - {1'b0, acc_sum[31:0]};
  assign epl_shift = epl_diff[32:14];
  assign freq_err_shift = acc_diff >>> 14;

  always_comb begin
    if (acc_sum[37:22] == 16'd0) begin
      pow_sat = acc_sum[21:6];
    end else begin
      pow_sat = 16'hffff;
    end
  end

  // LAG SCAN CONTROL
  logic [5:0]  scan_issued;
  logic [4:0]  scan_nc_rd;
  logic [5:0]  scan_written;
  logic        scan_issue;
  logic        scan_hold;
  logic        peak_issue;
  logic        job_bank;
  logic        nc_first;
  logic [31:0] nc_new;
  logic [31:0] best;
  logic [4:0]  best_lag;
  logic [31:0] pm;
  logic [31:0] pp;

  // A direct or copy event holds the scan between lags, so that it is served
  // within its window; the scan resumes where it stopped.
  assign scan_hold  = (|dir_pend) || (|cap_pend);
  assign scan_issue = (job == JOB_SCAN) && !scan_hold && !scan_issued[5] && grant && !scan_v[0] && !scan_v[4];
  assign peak_issue = (job == JOB_PEAK) && grant;

  always_comb begin
    trk_rd_en = '0;
    trk_rd_en[job_e] = scan_issue || peak_issue;
  end

  assign trk_rd_addr = {job_bank, job_s, (job == JOB_PEAK) ? best_lag : scan_issued[4:0]};

  // NONCOHERENT STORE ACCESS
  logic [4:0]              nc_lag;
  logic                    nc_en;
  logic                    nc_we;
  logic [NC_ADDR_BITS-1:0] nc_addr;
  logic [31:0]             nc_rdata;

  always_comb begin
    nc_en  = 1'b0;
    nc_we  = 1'b0;
    nc_lag = scan_nc_rd;
    if (job == JOB_SCAN && scan_v[6]) begin
      nc_en  = 1'b1;
      nc_we  = 1'b1;
      nc_lag = scan_written[4:0];
    end else if (job == JOB_SCAN && scan_v[1]) begin
      nc_en  = 1'b1;
      nc_lag = scan_nc_rd;
    end else if (peak_issue) begin
      nc_en  = 1'b1;
      nc_lag = (best_lag == 5'd0) ? 5'd0 : best_lag - 5'd1;
    end else if (job == JOB_POST && step == 5'd1) begin
      nc_en  = 1'b1;
      nc_lag = (best_lag == 5'd31) ? 5'd31 : best_lag + 5'd1;
    end
  end

  assign nc_addr = {NC_SLOT_BITS'(job_g), nc_lag};

  generate
    if (NC_ADDR_BITS > 8) begin : g_nc_512
      ddt_sram_1p_512x32 u_nc (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .en        (nc_en),
        .we        (nc_we),
        .addr      (nc_addr),
        .wdata     (nc_new),
        .rdata     (nc_rdata)
      );
    end else begin : g_nc_256
      ddt_sram_1p_256x32 u_nc (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .en        (nc_en),
        .we        (nc_we),
        .addr      (nc_addr),
        .wdata     (nc_new),
        .rdata     (nc_rdata)
      );
    end
  endgenerate

  // FINE DELAY DIVIDER
  logic [33:0] fine_den;
  logic [32:0] fine_num;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] fine_mag;            // below 2^32
  /* verilator lint_on UNUSEDSIGNAL */
  logic [37:0] div_rem;
  logic [39:0] div_den;
  logic [6:0]  div_quot;
  logic        div_neg;
  logic        div_zero;
  logic        div_ge;
  logic [7:0]  fine;

  assign fine_den = {1'b0, best, 1'b0} - {2'b00, pm} - {2'b00, pp};
  assign fine_num = {1'b0, pp} - {1'b0, pm};
  assign fine_mag = fine_num[32] ? (33'd0 - fine_num) : fine_num;
  assign div_ge   = {2'b00, div_rem} >= div_den;
  assign fine     = div_zero ? 8'd0 : div_neg ? (8'd0 - {1'b0, div_quot}) : {1'b0, div_quot};

  // DELAY-LOCKED LOOP
  logic       set_done;
  logic [1:0] move;

  assign set_done = (nc_count[job_g] == nc_last);
  assign move     = !set_done ? 2'b00 : (best_lag < 5'd16) ? 2'b01 : (best_lag > 5'd16) ? 2'b11 : 2'b00;

  // JOB SEQUENCE
  logic job_done;
  logic job_live;

  assign job_live = !cancel && !taken[job_g];
  assign job_done = ((job == JOB_DIR) && (step == 5'd16))
                 || ((job == JOB_CAP) && (step == 5'd7))
                 || ((job == JOB_POST) && (step == 5'd12));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job          <= JOB_IDLE;
      job_g        <= '0;
      step         <= '0;
      cancel       <= 1'b0;
      lag_g        <= '0;
      lag_held     <= 1'b0;
      lag_cancel   <= 1'b0;
      ctx_sel      <= '0;
      opnd         <= '0;
      acc          <= '0;
      tmp_a        <= '0;
      tmp_b        <= '0;
      dn_tmp       <= '0;
      dcode        <= '0;
      freq_err        <= '0;
      pi_neg       <= 1'b0;
      pq16         <= '0;
      q_hold       <= '0;
      peak_iq      <= '0;
      scan_v       <= '0;
      scan_issued  <= '0;
      scan_nc_rd   <= '0;
      scan_written <= '0;
      job_bank     <= 1'b0;
      nc_first     <= 1'b0;
      nc_new       <= '0;
      best         <= '0;
      best_lag     <= '0;
      pm           <= '0;
      pp           <= '0;
      div_rem      <= '0;
      div_den      <= '0;
      div_quot     <= '0;
      div_neg      <= 1'b0;
      div_zero     <= 1'b0;
      wr_valid     <= '0;
      wr_slot      <= '0;
      wr_dca_rate  <= '0;
      wr_dco_rate  <= '0;
      upd_valid    <= '0;
      upd_slot     <= '0;
      upd_tca_delta <= '0;
      upd_move     <= '0;
      upd_block    <= '0;
    end else begin
      wr_valid  <= '0;
      upd_valid <= '0;

      if (job != JOB_IDLE && taken[job_g]) cancel <= 1'b1;
      if (lag_held && taken[lag_g]) lag_cancel <= 1'b1;

      // START
      if (job == JOB_IDLE) begin
        cancel <= taken[start_pick];
        step   <= 5'd1;
        if (start_dir) begin
          job                        <= JOB_DIR;
          job_g                      <= dir_pick;
          ctx_sel[EW'(dir_pick >> 2)] <= dir_pick[1:0];
        end else if (start_cap) begin
          job                        <= JOB_CAP;
          job_g                      <= cap_pick;
          ctx_sel[EW'(cap_pick >> 2)] <= cap_pick[1:0];
        end else if (start_lag && lag_held) begin
          job      <= JOB_SCAN;
          job_g    <= lag_g;
          lag_held <= 1'b0;
          cancel   <= lag_cancel || taken[lag_g];
        end else if (start_lag) begin
          job          <= JOB_SCAN;
          job_g        <= lag_pick;
          lag_g        <= lag_pick;
          job_bank     <= rec_bank[lag_pick];
          nc_first     <= (nc_count[lag_pick] == 6'd0);
          scan_v       <= '0;
          scan_issued  <= '0;
          scan_nc_rd   <= '0;
          scan_written <= '0;
        end
      end else begin
        step <= step + 5'd1;
      end

      // OPERAND REGISTER
      if ((job == JOB_DIR || job == JOB_CAP) && step >= 5'd2) begin
        opnd <= cx_field;
      end

      // DIRECT LOOPS
      if (job == JOB_DIR) begin
        case (step)
          5'd6:  acc <= 39'(product);
          5'd7:  tmp_a <= acc_sum[31:0];
          5'd8:  acc <= 39'(product);
          5'd10: acc <= 39'(product);
          5'd11: tmp_a <= acc_sum[31:0];
          5'd12: acc <= 39'(product);
          5'd13: dn_tmp <= pow_sat;
          5'd14: tmp_b <= gain_sum;
          5'd15: wr_dca_rate <= gain_sum;
          default: ;
        endcase
        if (step == 5'd7) pi_neg <= opnd_sat[15];
        if (step == 5'd8) pq16 <= opnd_sat;
        if (step == 5'd9) begin
          if (!epl_shift[18] && epl_shift[17]) begin
            dcode <= 18'h1ffff;
          end else if (epl_shift[18] && !epl_shift[17]) begin
            dcode <= 18'h20000;
          end else begin
            dcode <= epl_shift[17:0];
          end
        end
        if (step == 5'd16) begin
          wr_dco_rate      <= gain_sum;
          wr_slot          <= job_s;
          wr_valid[job_e]  <= loops_on && job_live;
        end
      end

      // TRANSLATED NOISE OF THE RECORD
      if (job == JOB_CAP && step == 5'd6) begin
        acc <= 39'(product);
      end

      // LAG SCAN
      if (job == JOB_SCAN) begin
        scan_v <= {scan_v[5:0], scan_issue};
        if (scan_issue) scan_issued <= scan_issued + 6'd1;
        if (scan_v[1]) begin
          q_hold     <= lag_word[15:0];
          scan_nc_rd <= scan_nc_rd + 5'd1;
        end
        if (scan_v[4]) begin
          acc <= 39'(product) + (nc_first ? 39'd0 : {1'b0, nc_rdata, 6'd0});
        end
        if (scan_v[5]) begin
          nc_new <= acc_sum[37:6];
        end
        if (scan_v[6]) begin
          scan_written <= scan_written + 6'd1;
          if (scan_written == 6'd0 || nc_new > best) begin
            best     <= nc_new;
            best_lag <= scan_written[4:0];
          end
        end
        if (scan_written == 6'd32) begin
          job <= JOB_PEAK;
        end else if (scan_hold && scan_v == 7'd0) begin
          job        <= JOB_IDLE;
          lag_held   <= 1'b1;
          lag_cancel <= cancel || taken[job_g];
        end
      end

      // PEAK READS
      if (job == JOB_PEAK) begin
        step <= 5'd1;
        if (peak_issue) job <= JOB_POST;
        else job <= JOB_PEAK;
      end

      // FINE DELAY AND FREQUENCY LOOP
      if (job == JOB_POST) begin
        case (step)
          5'd2: begin
            peak_iq <= lag_word;
            pm      <= nc_rdata;
          end
          5'd3: pp <= nc_rdata;
          5'd4: begin
            div_rem  <= {fine_mag[31:0], 6'd0};
            div_den  <= {fine_den, 6'd0};
            div_quot <= '0;
            div_neg  <= fine_num[32];
            div_zero <= (best_lag == 5'd0) || (best_lag == 5'd31) || (fine_den == 34'd0);
          end
          5'd6: acc <= 39'(product);
          5'd7: begin
            if (freq_err_shift > 39'sd131071) begin
              freq_err <= 18'h1ffff;
            end else if (freq_err_shift < -39'sd131072) begin
              freq_err <= 18'h20000;
            end else begin
              freq_err <= freq_err_shift[17:0];
            end
          end
          5'd11: upd_tca_delta <= gain_sum;
          default: ;
        endcase
        if (step >= 5'd5 && step <= 5'd11) begin
          div_quot <= {div_quot[5:0], div_ge};
          div_den  <= div_den >> 1;
          if (div_ge) div_rem <= div_rem - div_den[37:0];
        end
        if (step == 5'd12) begin
          upd_valid[job_e] <= loops_on && job_live;
          upd_slot         <= job_s;
          upd_move         <= move;
          upd_block        <= rec_block[job_g] + 24'(LAG_UPDATE_BLOCKS);
        end
      end

      if (job_done) begin
        job <= JOB_IDLE;
      end
    end
  end

  // PER-SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_acc   <= '0;
      trim_acc   <= '0;
      dco_base   <= '0;
      prev_i     <= '0;
      prev_q     <= '0;
      nc_count   <= '0;
      dn_pow     <= '0;
      prompt_pow <= '0;
      first_pend <= '0;
    end else begin
      for (int g = 0; g < SLOTS; g++) begin
        if (taken[g]) begin
          freq_acc[g]   <= dca_rate_q[g];
          trim_acc[g]   <= tca_offset_q[g];
          dco_base[g]   <= dco_rate_q[g];
          prev_i[g]     <= '0;
          prev_q[g]     <= '0;
          nc_count[g]   <= '0;
          dn_pow[g]     <= '0;
          prompt_pow[g] <= '0;
          first_pend[g] <= 1'b1;
        end else if (job_g == GW'(g) && !cancel) begin
          if (job == JOB_DIR && step == 5'd16) begin
            if (loops_on) freq_acc[g] <= tmp_b;
            dn_pow[g]     <= dn_tmp;
            prompt_pow[g] <= tmp_a;
          end
          if (job == JOB_CAP && step == 5'd2) begin
            first_pend[g] <= 1'b0;
          end
          if (job == JOB_POST && step == 5'd12) begin
            if (loops_on) trim_acc[g] <= upd_tca_delta;
            prev_i[g]   <= peak_iq[31:16];
            prev_q[g]   <= peak_iq[15:0];
            nc_count[g] <= set_done ? 6'd0 : nc_count[g] + 6'd1;
          end
        end
      end
    end
  end

  // RECORD COPY AT LAG END
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_first  <= '0;
      rec_bank   <= '0;
      rec_block  <= '0;
      rec_window <= '0;
      rec_slips  <= '0;
      rec_dcode  <= '0;
      rec_tcode  <= '0;
      rec_dca    <= '0;
      rec_tca    <= '0;
      rec_dn     <= '0;
      rec_prompt <= '0;
      rec_tn     <= '0;
      rec_fine   <= '0;
      rec_peak   <= '0;
      rec_ncpk   <= '0;
    end else if (!cancel) begin
      if (job == JOB_CAP && step == 5'd2) begin
        rec_first[job_g]  <= first_pend[job_g];
        rec_bank[job_g]   <= cx_bank;
        rec_block[job_g]  <= cx_block;
        rec_window[job_g] <= cx_window;
        rec_slips[job_g]  <= cx_slips;
        rec_dcode[job_g]  <= cx_dcode;
        rec_tcode[job_g]  <= cx_tcode;
        rec_dca[job_g]    <= cx_dca;
        rec_tca[job_g]    <= cx_tca;
        rec_dn[job_g]     <= dn_pow[job_g];
        rec_prompt[job_g] <= prompt_pow[job_g];
      end
      if (job == JOB_CAP && step == 5'd7) begin
        rec_tn[job_g] <= pow_sat;
      end
      if (job == JOB_POST && step == 5'd12) begin
        rec_fine[job_g] <= fine;
        rec_peak[job_g] <= best_lag;
        rec_ncpk[job_g] <= best;
      end
    end
  end

  // RESULT PORT
  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_LOAD,
    SEND_HOLD,
    SEND_STREAM
  } send_t;

  send_t            send;
  logic [GW-1:0]    send_g;
  logic [GW-1:0]    send_pick;
  logic [2:0]       beat;          // beat on the port
  logic [2:0]       beat_next;
  logic [SLOTS-1:0] sendable;
  logic [63:0]      beat_word;
  logic             send_load;

  logic [SLOTS-1:0][5:0] prn_flat;

  assign prn_flat  = prn;
  assign sendable  = rec_valid & ~taken;
  assign send_load = (send == SEND_LOAD) && sendable[send_g];
  assign beat_next = (send == SEND_LOAD) ? 3'd0 : beat + 3'd1;

  always_comb begin
    send_pick = '0;
    for (int g = SLOTS - 1; g >= 0; g--) begin
      if (sendable[g]) send_pick = GW'(g);
    end
  end

  always_comb begin
    case (beat_next)
      3'd0: beat_word = {rec_first[send_g], 3'(send_g), prn_flat[send_g], rec_block[send_g],
                         rec_window[send_g], rec_fine[send_g], 1'b0, rec_peak[send_g]};
      3'd1: beat_word = {rec_dcode[send_g], rec_tcode[send_g]};
      3'd2: beat_word = {rec_dca[send_g], rec_tca[send_g]};
      3'd3: beat_word = {rec_ncpk[send_g], rec_tn[send_g], rec_dn[send_g]};
      default: beat_word = {rec_slips[send_g], 16'd0, rec_prompt[send_g]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send      <= SEND_IDLE;
      send_g    <= '0;
      beat      <= '0;
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_last  <= 1'b0;
      res_data  <= '0;
    end else begin
      case (send)
        SEND_IDLE: begin
          if (|sendable) begin
            send_g <= send_pick;
            send   <= SEND_LOAD;
          end
        end
        SEND_LOAD: begin
          if (send_load) begin
            res_valid <= 1'b1;
            res_first <= 1'b1;
            res_data  <= beat_word;
            beat      <= 3'd0;
            send      <= SEND_HOLD;
          end else begin
            send <= SEND_IDLE;
          end
        end
        SEND_HOLD: begin
          if (res_ready) begin
            res_first <= 1'b0;
            res_data  <= beat_word;
            beat      <= beat_next;
            send      <= SEND_STREAM;
          end
        end
        default: begin
          if (beat == 3'd4) begin
            res_valid <= 1'b0;
            res_last  <= 1'b0;
            send      <= SEND_IDLE;
          end else begin
            res_data <= beat_word;
            res_last <= (beat_next == 3'd4);
            beat     <= beat_next;
          end
        end
      endcase
    end
  end

  // EVENT FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_pend  <= '0;
      cap_pend  <= '0;
      lag_pend  <= '0;
      rec_valid <= '0;
    end else begin
      for (int g = 0; g < SLOTS; g++) begin
        if (taken[g]) begin
          dir_pend[g]  <= 1'b0;
          cap_pend[g]  <= 1'b0;
          lag_pend[g]  <= 1'b0;
          rec_valid[g] <= 1'b0;
        end else begin
          if (dir_ev[g]) begin
            dir_pend[g] <= 1'b1;
          end else if (start_dir && dir_pick == GW'(g)) begin
            dir_pend[g] <= 1'b0;
          end
          if (lag_ev[g]) begin
            cap_pend[g] <= 1'b1;
          end else if (start_cap && cap_pick == GW'(g)) begin
            cap_pend[g] <= 1'b0;
          end
          if (job == JOB_CAP && step == 5'd7 && job_g == GW'(g) && !cancel) begin
            lag_pend[g] <= 1'b1;
          end else if (start_lag && !lag_held && lag_pick == GW'(g)) begin
            lag_pend[g] <= 1'b0;
          end
          if (job == JOB_POST && step == 5'd12 && job_g == GW'(g) && !cancel) begin
            rec_valid[g] <= 1'b1;
          end else if (send_load && send_g == GW'(g)) begin
            rec_valid[g] <= 1'b0;
          end
        end
      end
    end
  end

  assign busy = (job != JOB_IDLE) || lag_held || (send != SEND_IDLE) || (|dir_pend) || (|cap_pend) || (|lag_pend) || (|rec_valid);

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // ASSERTIONS
  logic [SLOTS-1:0] dir_open;
  logic [SLOTS-1:0] lag_open;
  logic [2:0]       sva_beats;
  logic [63:0]      sva_word;
  logic [1:0]       sva_after_last;

  always_comb begin
    for (int g = 0; g < SLOTS; g++) begin
      dir_open[g] = dir_pend[g] || (job == JOB_DIR && job_g == GW'(g));
      lag_open[g] = cap_pend[g] || lag_pend[g] || (lag_held && lag_g == GW'(g))
                 || ((job == JOB_CAP || job == JOB_SCAN || job == JOB_PEAK || job == JOB_POST) && job_g == GW'(g));
    end
  end

  // Beats counted apart from the sender, to catch a lost or repeated beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sva_beats <= '0;
    end else if (res_valid && (res_ready || sva_beats != 3'd0)) begin
      sva_beats <= (sva_beats == 3'd4) ? 3'd0 : sva_beats + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sva_after_last <= '0;
    end else begin
      sva_after_last <= {sva_after_last[0], res_valid && res_last};
    end
  end

  always_comb begin
    case (sva_beats)
      3'd0: sva_word = {rec_first[send_g], 3'(send_g), prn_flat[send_g], rec_block[send_g],
                        rec_window[send_g], rec_fine[send_g], 1'b0, rec_peak[send_g]};
      3'd1: sva_word = {rec_dcode[send_g], rec_tcode[send_g]};
      3'd2: sva_word = {rec_dca[send_g], rec_tca[send_g]};
      3'd3: sva_word = {rec_ncpk[send_g], rec_tn[send_g], rec_dn[send_g]};
      default: sva_word = {rec_slips[send_g], 16'd0, rec_prompt[send_g]};
    endcase
  end

  a_beat_order: assert property (@(posedge clk) disable iff (!rst_n)
    res_valid |-> (res_first == (sva_beats == 3'd0)) && (res_last == (sva_beats == 3'd4)))
    else $error("result beat %0d out of order", sva_beats);

  a_beat_lost: assert property (@(posedge clk) disable iff (!rst_n)
    (sva_beats != 3'd0) |-> res_valid)
    else $error("result beat %0d lost", sva_beats);

  a_beat_data: assert property (@(posedge clk) disable iff (!rst_n)
    res_valid |-> (res_data == sva_word))
    else $error("result beat %0d does not match the record copy", sva_beats);

  a_first_held: assert property (@(posedge clk) disable iff (!rst_n)
    (res_valid && res_first && !res_ready) |=> (res_valid && res_first && $stable(res_data)))
    else $error("first beat withdrawn before it moved");

  a_record_gap: assert property (@(posedge clk) disable iff (!rst_n)
    (|sva_after_last) |-> !res_valid)
    else $error("result port idle for less than two cycles after a record");

  a_record_overwritten: assert property (@(posedge clk) disable iff (!rst_n)
    (job == JOB_CAP && step == 5'd2 && !cancel) |-> !rec_valid[job_g] && !(send != SEND_IDLE && send_g == job_g))
    else $error("slot %0d record copy overwritten before it was sent", job_g);

  for (genvar g = 0; g < SLOTS; g++) begin : g_slot_checks
    a_dir_event: assert property (@(posedge clk) disable iff (!rst_n)
      dir_ev[g] |-> !dir_open[g])
      else $error("slot %0d direct interval end while the previous one is unprocessed", g);

    a_lag_event: assert property (@(posedge clk) disable iff (!rst_n)
      lag_ev[g] |-> !lag_open[g])
      else $error("slot %0d lag interval end while the previous one is unprocessed", g);

    a_dir_in_time: assert property (@(posedge clk) disable iff (!rst_n)
      (pass_start[g / 4] && pass_slot[g / 4] == 2'(g % 4)) |-> !dir_open[g])
      else $error("slot %0d direct update not written before its next pass", g);

    a_copy_in_time: assert property (@(posedge clk) disable iff (!rst_n)
      (pass_start[g / 4] && pass_slot[g / 4] == 2'(g % 4))
        |-> !(cap_pend[g] || (job == JOB_CAP && job_g == GW'(g))))
      else $error("slot %0d record fields not copied before its next pass", g);

    a_lag_in_time: assert property (@(posedge clk) disable iff (!rst_n)
      (pass_start[g / 4] && pass_slot[g / 4] == 2'(g % 4) && pass_block[g / 4] == rec_block[g] + 24'(LAG_UPDATE_BLOCKS))
        |-> !(lag_pend[g] || (lag_held && lag_g == GW'(g)) || ((job == JOB_SCAN || job == JOB_PEAK || job == JOB_POST) && job_g == GW'(g))))
      else $error("slot %0d lag update not written before block %0d", g, pass_block[g / 4]);
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule

// Tracking unit: partition store, seed loads, lag powers, direct and delay loops, and result records.
module ddt_track
  import ddt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // CONFIGURATION
  input  logic                          cfg_valid,
  input  logic [11:0]                   cfg_addr,
  input  logic [31:0]                   cfg_data,
  output logic [3:0]                    loop_len,        // L - 1, code periods

  // ENGINE EVENTS AND CONTEXT
  input  logic [ENGINES-1:0]            pass_done,
  input  logic [ENGINES-1:0]            dir_end,
  input  logic [ENGINES-1:0]            lag_end,
  input  logic [ENGINES-1:0][1:0]       ctx_slot,
  input  logic [ENGINES-1:0][23:0]      ctx_block,
  input  logic [ENGINES-1:0][23:0]      ctx_e_i,
  input  logic [ENGINES-1:0][23:0]      ctx_e_q,
  input  logic [ENGINES-1:0][23:0]      ctx_p_i,
  input  logic [ENGINES-1:0][23:0]      ctx_p_q,
  input  logic [ENGINES-1:0][23:0]      ctx_l_i,
  input  logic [ENGINES-1:0][23:0]      ctx_l_q,
  input  logic [ENGINES-1:0][23:0]      ctx_n_i,
  input  logic [ENGINES-1:0][23:0]      ctx_n_q,
  input  logic [ENGINES-1:0][23:0]      ctx_tn_i,
  input  logic [ENGINES-1:0][23:0]      ctx_tn_q,
  input  logic [ENGINES-1:0]            ctx_bank,
  input  logic [ENGINES-1:0][15:0]      ctx_window,
  input  logic [ENGINES-1:0][15:0]      ctx_slips,
  input  logic [ENGINES-1:0][31:0]      ctx_dcode,
  input  logic [ENGINES-1:0][31:0]      ctx_tcode,
  input  logic [ENGINES-1:0][31:0]      ctx_dca_rate,
  input  logic [ENGINES-1:0][31:0]      ctx_tca_rate,

  // CONTEXT WRITES
  output logic [ENGINES-1:0]            wr_valid,
  output logic [ENGINES-1:0][3:0]       wr_field,
  output logic [ENGINES-1:0][31:0]      wr_data,
  output logic [ENGINES-1:0]            restart,

  // LAG UPDATES, SHARED BY THE ENGINES
  output logic [ENGINES-1:0]            upd_valid,
  output logic [1:0]                    upd_slot,
  output logic [31:0]                   upd_tca_delta,
  output logic [1:0]                    upd_move,
  output logic [23:0]                   upd_block,

  // LAG SUM READS
  input  logic [ENGINES-1:0]            trk_grant,
  output logic [ENGINES-1:0]            trk_rd_en,
  output logic [7:0]                    trk_rd_addr,
  input  logic [ENGINES-1:0][31:0]      trk_rd_data,

  // REGISTERED BROADCAST
  input  logic                          pass_start,      // first sample of a pass
  input  logic [1:0]                    pass_slot,
  input  logic                          pass_end,        // last sample of a pass

  // RESULTS
  input  logic                          res_ready,       // registered in the partition
  output logic                          res_valid,
  output logic [63:0]                   res_data,
  output logic                          res_first,
  output logic                          res_last,

  output logic                          busy
);

  localparam int GW = SLOT_BITS;
  localparam int EW = (ENGINES > 2) ? 2 : 1;
  localparam int AB = STORE_ADDR_BITS;
  localparam int PB = AB - 5;

  // SLOT STATE WORDS IN THE STORE, ABOVE THE NONCOHERENT POWERS
  // Words 0 to 10 hold the seed registers of the same index.
  localparam logic [4:0] OFF_STATE   = 5'd12;  // [31] first record, [13:8] PRN, [5:0] noncoherent count
  localparam logic [4:0] OFF_PROMPT  = 5'd13;  // direct prompt power of the latest direct interval
  localparam logic [4:0] OFF_FREQ    = 5'd14;  // DCA_RATE seed plus freq
  localparam logic [4:0] OFF_DCO     = 5'd15;  // DCO_RATE seed
  localparam logic [4:0] OFF_TRIM    = 5'd16;  // TCA_OFFSET seed plus trim
  localparam logic [4:0] OFF_PREV    = 5'd17;  // previous peak I and Q
  localparam logic [4:0] OFF_DN      = 5'd18;  // [15:0] direct noise power
  localparam logic [4:0] OFF_HEAD    = 5'd20;  // record: [31] first, [30:25] PRN, [24:1] block, [0] bank
  localparam logic [4:0] OFF_TN      = 5'd26;  // record: saturated translated noise sums I and Q
  localparam logic [4:0] OFF_NCPEAK  = 5'd29;  // record: noncoherent power at the peak
  localparam logic [4:0] OFF_FINE    = 5'd30;  // record: [31:16] noise power, [12:5] fine delay, [4:0] peak
  // Record words 21 to 25 and 27 to 28 hold the code phases, the rates,
  // window and slips, and the direct powers, as in record_offset below.

  function automatic logic [AB-1:0] nc_address(input logic [GW-1:0] g, input logic [4:0] lag);
    return {PB'(g), lag};
  endfunction

  function automatic logic [AB-1:0] state_address(input logic [GW-1:0] g, input logic [4:0] offset);
    return {PB'(SLOTS) + PB'(g), offset};
  endfunction

  // Record words in beat order: head, dcode, tcode, dca, tca, window and slips, prompt, noise, peak, fine.
  function automatic logic [4:0] record_offset(input logic [3:0] index);
    return (index < 4'd6) ? 5'(5'd20 + 5'(index)) : 5'(5'd21 + 5'(index));
  endfunction

  function automatic logic [15:0] sat16(input logic [23:0] value);
    if (value[23:15] == 9'h000 || value[23:15] == 9'h1ff) return value[15:0];
    return value[23] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [17:0] sat18(input logic [20:0] value);
    if (value[20:17] == 4'h0 || value[20:17] == 4'hf) return value[17:0];
    return value[20] ? 18'h20000 : 18'h1ffff;
  endfunction

  // CONFIGURATION DECODE
  // Slot seed sets stand at {slot, index}; at ENGINES = 3 the slot number
  // reaches into bit 7, which stays below the loop registers at 0x100.
  logic          cfg_slot_hit;
  logic [GW-1:0] cfg_slot;
  logic [3:0]    cfg_index;
  logic          cfg_commit;
  logic          cfg_store;                   // a seed register write takes the store port
  logic [31:0]   cfg_word;

  assign cfg_slot_hit = cfg_valid && (cfg_addr[11:4] < 8'(SLOTS));
  assign cfg_slot     = cfg_addr[GW+3:4];
  assign cfg_index    = cfg_addr[3:0];
  assign cfg_commit   = cfg_slot_hit && (cfg_index == SEED_COMMIT);
  assign cfg_store    = cfg_slot_hit && (cfg_index <= SEED_WINDOW);

  always_comb begin
    case (cfg_index)
      SEED_PRN:       cfg_word = {26'd0, cfg_data[5:0]};
      SEED_TCO_STATE: cfg_word = {1'b0, cfg_data[30:0]};
      SEED_WINDOW:    cfg_word = {16'd0, cfg_data[15:0]};
      default:        cfg_word = cfg_data;
    endcase
  end

  // LOOP REGISTERS
  logic [15:0] gain_kp;
  logic [15:0] gain_ki;
  logic [15:0] gain_kc;
  logic [15:0] gain_kf;
  logic [5:0]  nc_last;                       // N - 1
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

  // PENDING FLAGS AND START BLOCKS
  logic [SLOTS-1:0]       pend;
  logic [SLOTS-1:0][23:0] start_block;
  logic [SLOTS-1:0]       kill;                 // the slot's seed set loads in this window

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_block <= '0;
    end else if (cfg_slot_hit && cfg_index == SEED_START_BLOCK) begin
      start_block[cfg_slot] <= cfg_data[23:0];
    end
  end

  // A COMMIT in the cycle of the load decision leaves the set pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend <= '0;
    end else begin
      for (int g = 0; g < SLOTS; g++) begin
        if (cfg_commit && cfg_slot == GW'(g)) begin
          pend[g] <= 1'b1;
        end else if (kill[g]) begin
          pend[g] <= 1'b0;
        end
      end
    end
  end

  // WINDOW CONTROL
  // Decisions are taken one cycle after pass_done, when ctx_* show the pass
  // that ended under either reading of the engine's timing.
  logic [ENGINES-1:0]         pd_q;
  logic [ENGINES-1:0]         pd_dir_q;
  logic [ENGINES-1:0]         due;
  logic [ENGINES-1:0]         lag_take;
  logic [ENGINES-1:0][GW-1:0] window_slot;
  logic [ENGINES-1:0]         w_load;           // seed load to do in this window
  logic [ENGINES-1:0]         w_dir;            // direct update to do
  logic [ENGINES-1:0]         w_copy;           // record copy to do
  logic [ENGINES-1:0]         w_pre;            // slot state of the window to read ahead of a record copy
  logic [ENGINES-1:0]         w_loadwin;        // this window loads, so its events are dropped
  logic [ENGINES-1:0]         pre_done;
  logic [ENGINES-1:0]         load_done;
  logic [ENGINES-1:0]         dir_done;
  logic [ENGINES-1:0]         copy_done;

  always_comb begin
    kill = '0;
    for (int e = 0; e < ENGINES; e++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      logic [23:0] ahead;                      // only the sign of the distance is used
      /* verilator lint_on UNUSEDSIGNAL */
      window_slot[e] = GW'(4 * e) + GW'(ctx_slot[e]);
      ahead = ctx_block[e] + 24'd1 - start_block[window_slot[e]];
      due[e] = pd_q[e] && pend[window_slot[e]] && !ahead[23];
      lag_take[e] = lag_end[e] && !w_loadwin[e] && !due[e];
      if (due[e]) kill[window_slot[e]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_q      <= '0;
      pd_dir_q  <= '0;
      w_load    <= '0;
      w_dir     <= '0;
      w_copy    <= '0;
      w_pre     <= '0;
      w_loadwin <= '0;
    end else begin
      pd_q     <= pass_done;
      pd_dir_q <= pass_done & dir_end;
      for (int e = 0; e < ENGINES; e++) begin
        if (pd_q[e]) begin
          w_loadwin[e] <= due[e];
          w_load[e]    <= due[e];
          w_dir[e]     <= !due[e] && pd_dir_q[e];
          w_pre[e]     <= !due[e];
        end else begin
          if (pre_done[e]) w_pre[e] <= 1'b0;
          if (load_done[e]) w_load[e] <= 1'b0;
          if (dir_done[e]) w_dir[e] <= 1'b0;
        end
        if (lag_take[e]) begin
          w_copy[e] <= 1'b1;
        end else if (copy_done[e]) begin
          w_copy[e] <= 1'b0;
        end
      end
    end
  end

  // EARLY SCAN HOLD
  // The registered broadcast shows a pass end four cycles before pass_done,
  // so the lag scan starts to drain ahead of the window.
  logic [2:0] early_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_hold <= '0;
    end else if (pass_end) begin
      early_hold <= 3'd6;
    end else if (early_hold != 3'd0) begin
      early_hold <= early_hold - 3'd1;
    end
  end

  // LANE STATE
  typedef enum logic [2:0] {
    A_IDLE,
    A_DIR,
    A_OPEN,
    A_LAGS,
    A_POST
  } lane_a_t;

  typedef enum logic [1:0] {
    B_IDLE,
    B_LOAD,
    B_PRE,
    B_COPY
  } lane_b_t;

  lane_a_t       a_job;
  logic [4:0]    a_step;
  logic [EW-1:0] a_e;
  logic [GW-1:0] dir_g;
  lane_b_t       b_job;
  logic [4:0]    b_step;
  logic [EW-1:0] b_e;
  logic [GW-1:0] b_g;
  logic          hold;
  logic          go_a;

  // SLOT STATE OF EACH ENGINE'S WINDOW
  logic [ENGINES-1:0]       pre_first;
  logic [ENGINES-1:0][5:0]  pre_prn;
  logic [ENGINES-1:0][31:0] pre_prompt;
  logic [ENGINES-1:0][15:0] pre_dn;
  logic [ENGINES-1:0]       dir_busy;
  logic [ENGINES-1:0]       pre_busy;

  assign hold = (|w_load) || (|w_dir) || (|w_copy) || (|w_pre) || (b_job != B_IDLE) || (|pass_done) || (|pd_q) || (early_hold != 3'd0);

  // Lane A (multiplier jobs) steps only in cycles without a configuration
  // write, and holds its multiplier with it, so its schedule stays fixed in steps.
  assign go_a = !cfg_store;

  // SCAN STATE
  logic [GW-1:0] sc_g;
  logic [EW-1:0] sc_e;
  logic [1:0]    sc_s;
  logic          sc_held;
  logic          sc_cancel;
  logic          sc_upd_done;
  logic          sc_phase_post;
  logic [4:0]    sc_phase_step;
  logic          sc_bank;
  logic [23:0]   sc_block;
  logic [5:0]    sc_prn;
  logic [5:0]    sc_count;
  logic          sc_ncfirst;
  logic [7:0]    sv;                           // bit i: a lag read issued i + 1 steps ago
  logic [5:0]    sc_issued;
  logic [4:0]    sc_rdidx;
  logic [5:0]    sc_wridx;
  logic [31:0]   best;
  logic [4:0]    best_lag;

  assign sc_e = EW'(sc_g >> 2);
  assign sc_s = sc_g[1:0];

  // STORE PORT
  // Priority: configuration writes, lane A, lane B, the record loader.
  logic          a_st_en;
  logic          a_st_we;
  logic [AB-1:0] a_st_addr;
  logic [31:0]   a_st_wdata;
  logic          b_st_we;
  logic [AB-1:0] b_st_addr;
  logic [31:0]   b_st_wdata;
  logic          b_issue;
  logic          sl_issue;
  logic [AB-1:0] sl_addr;
  logic          st_en;
  logic          st_we;
  logic [AB-1:0] st_addr;
  logic [31:0]   st_wdata;
  logic [31:0]   st_rdata;
  logic [31:0]   st_q;                         // the store's read data as it leaves the macro


  always_comb begin
    st_en    = 1'b1;
    st_we    = 1'b1;
    st_addr  = state_address(cfg_slot, {1'b0, cfg_index});
    st_wdata = cfg_word;
    if (!cfg_store) begin
      if (a_st_en) begin
        st_we    = a_st_we;
        st_addr  = a_st_addr;
        st_wdata = a_st_wdata;
      end else if (b_issue) begin
        st_we    = b_st_we;
        st_addr  = b_st_addr;
        st_wdata = b_st_wdata;
      end else if (sl_issue) begin
        st_we    = 1'b0;
        st_addr  = sl_addr;
        st_wdata = '0;
      end else begin
        st_en = 1'b0;
        st_we = 1'b0;
      end
    end
  end

  generate
    if (AB == 10) begin : g_store_1024
      ddt_sram_1p_1024x32 u_store (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .en        (st_en),
        .we        (st_we),
        .addr      (st_addr),
        .wdata     (st_wdata),
        .rdata     (st_q)
      );
    end else if (AB == 9) begin : g_store_512
      ddt_sram_1p_512x32 u_store (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .en        (st_en),
        .we        (st_we),
        .addr      (st_addr),
        .wdata     (st_wdata),
        .rdata     (st_q)
      );
    end else begin : g_store_256
      ddt_sram_1p_256x32 u_store (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .en        (st_en),
        .we        (st_we),
        .addr      (st_addr),
        .wdata     (st_wdata),
        .rdata     (st_q)
      );
    end
  endgenerate

  // SEED WORDS NOT WRITTEN SINCE RESET
  // The store is not cleared by a reset, yet the seed registers read 0 until
  // they are written: a flag for each slot's seed word marks it written, and
  // a read of a word whose flag is clear returns 0.
  logic [SLOTS-1:0][10:0] seed_set;
  logic                   rd_blank;             // this cycle's read is of an unwritten seed word
  logic                   rt1_z;
  logic                   rt2_z;
  logic [PB-1:0]          rd_region;
  logic [PB-1:0]          rd_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_set <= '0;
    end else if (cfg_store) begin
      seed_set[cfg_slot][cfg_index] <= 1'b1;
    end
  end

  always_comb begin
    rd_region = st_addr[AB-1:5];
    rd_slot   = rd_region - PB'(SLOTS);
    rd_blank  = 1'b0;
    if (st_en && !st_we && rd_region >= PB'(SLOTS) && rd_slot < PB'(SLOTS) && st_addr[4:0] <= 5'd10)
      rd_blank = !seed_set[GW'(rd_slot)][st_addr[3:0]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt1_z <= 1'b0;
      rt2_z <= 1'b0;
    end else begin
      rt1_z <= rd_blank;
      rt2_z <= rt1_z;
    end
  end

  assign st_rdata = rt2_z ? 32'd0 : st_q;

  // READ TAGS
  // Every store read carries its owner to the cycle its data arrives.
  typedef enum logic [1:0] {
    TAG_A,
    TAG_LOAD,
    TAG_PRE,
    TAG_SEND
  } tag_t;

  logic          rt1_v;
  logic          rt2_v;
  tag_t          rt1_k;
  tag_t          rt2_k;
  logic [3:0]    rt1_i;
  logic [3:0]    rt2_i;
  logic [EW-1:0] rt1_e;
  logic [EW-1:0] rt2_e;
  logic [3:0]    b_rd_index;
  logic [3:0]    sl_idx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt1_v <= 1'b0;
      rt2_v <= 1'b0;
      rt1_k <= TAG_A;
      rt2_k <= TAG_A;
      rt1_i <= '0;
      rt2_i <= '0;
      rt1_e <= '0;
      rt2_e <= '0;
    end else begin
      rt1_v <= st_en && !st_we;
      rt1_k <= (!cfg_store && a_st_en) ? TAG_A : b_issue ? ((b_job == B_LOAD) ? TAG_LOAD : TAG_PRE) : TAG_SEND;
      rt1_i <= b_issue ? b_rd_index : sl_idx;
      rt1_e <= b_e;
      rt2_v <= rt1_v;
      rt2_k <= rt1_k;
      rt2_i <= rt1_i;
      rt2_e <= rt1_e;
    end
  end

  // LANE A READ QUEUES
  // Data of a read issued in step k is taken in step k + 2. Lane A reads at
  // most every second step, so a stalled step leaves at most one word waiting.
  logic          a_rd;                         // lane A store read in this step
  logic          a_pa;                         // lane A lag read in this step
  logic          sp1;
  logic          sp2;
  logic          ap1;
  logic          ap2;
  logic          sq_full;
  logic [31:0]   sq;
  logic [31:0]   s_head;
  logic          aq_full;
  logic [31:0]   aq;
  logic [31:0]   a_head;
  logic          ta1;
  logic          ta2;
  logic [EW-1:0] ta1_e;
  logic [EW-1:0] ta2_e;
  logic          s_push;
  logic          s_pop;
  logic          a_push;
  logic          a_pop;
  logic [31:0]   lag_arrival;

  assign s_push      = rt2_v && (rt2_k == TAG_A);
  assign s_pop       = go_a && sp2;
  assign s_head      = sq_full ? sq : st_rdata;
  assign lag_arrival = trk_rd_data[ta2_e];
  assign a_push      = ta2;
  assign a_pop       = go_a && ap2;
  assign a_head      = aq_full ? aq : lag_arrival;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp1     <= 1'b0;
      sp2     <= 1'b0;
      ap1     <= 1'b0;
      ap2     <= 1'b0;
      ta1     <= 1'b0;
      ta2     <= 1'b0;
      ta1_e   <= '0;
      ta2_e   <= '0;
      sq_full <= 1'b0;
      sq      <= '0;
      aq_full <= 1'b0;
      aq      <= '0;
    end else begin
      if (go_a) begin
        sp1 <= a_rd;
        sp2 <= sp1;
        ap1 <= a_pa;
        ap2 <= ap1;
      end
      ta1   <= go_a && a_pa;
      ta1_e <= sc_e;
      ta2   <= ta1;
      ta2_e <= ta1_e;

      if (s_push && !(s_pop && !sq_full)) begin
        sq      <= st_rdata;
        sq_full <= 1'b1;
      end else if (s_pop) begin
        sq_full <= 1'b0;
      end

      if (a_push && !(a_pop && !aq_full)) begin
        aq      <= lag_arrival;
        aq_full <= 1'b1;
      end else if (a_pop) begin
        aq_full <= 1'b0;
      end
    end
  end

  // DIRECT JOB OPERANDS
  logic [23:0]        opnd;
  logic signed [23:0] opnd_shifted;
  logic [15:0]        opnd_sat;
  logic [23:0]        dir_field;
  logic               pi_neg;
  logic [15:0]        pq16;
  logic [17:0]        dcar;
  logic [17:0]        dcode;

  assign opnd_shifted = $signed(opnd) >>> dshift;
  assign opnd_sat     = sat16(opnd_shifted);
  assign dcar         = pi_neg ? (18'd0 - {{2{pq16[15]}}, pq16}) : {{2{pq16[15]}}, pq16};

  always_comb begin
    case (a_step)
      5'd0:    dir_field = ctx_e_i[a_e];
      5'd1:    dir_field = ctx_e_q[a_e];
      5'd2:    dir_field = ctx_l_i[a_e];
      5'd3:    dir_field = ctx_l_q[a_e];
      5'd4:    dir_field = ctx_p_i[a_e];
      5'd5:    dir_field = ctx_p_q[a_e];
      5'd6:    dir_field = ctx_n_i[a_e];
      default: dir_field = ctx_n_q[a_e];
    endcase
  end

  // LAG AND POST REGISTERS
  logic [15:0] lw_q;
  logic [17:0] freq_err;
  logic [15:0] tn_pow;
  logic [31:0] sc_tca;

  // MULTIPLIER
  logic signed [17:0] mul_a;
  logic signed [17:0] mul_b;
  logic signed [35:0] product;

  function automatic logic [17:0] sx16(input logic [15:0] value);
    return {{2{value[15]}}, value};
  endfunction

  always_comb begin
    mul_a = '0;
    mul_b = '0;
    case (a_job)
      A_DIR: begin
        case (a_step)
          5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd10, 5'd11: begin
            mul_a = sx16(opnd_sat);
            mul_b = sx16(opnd_sat);
          end
          5'd7: begin
            mul_a = dcar;
            mul_b = {2'b00, gain_ki};
          end
          5'd8: begin
            mul_a = dcode;
            mul_b = {2'b00, gain_kc};
          end
          5'd9: begin
            mul_a = dcar;
            mul_b = {2'b00, gain_kp};
          end
          default: ;
        endcase
      end
      A_LAGS: begin
        if (sv[1]) begin
          mul_a = sx16(a_head[31:16]);
          mul_b = sx16(a_head[31:16]);
        end else if (sv[2]) begin
          mul_a = sx16(lw_q);
          mul_b = sx16(lw_q);
        end
      end
      A_POST: begin
        case (a_step)
          5'd6: begin
            mul_a = sx16(s_head[31:16]);
            mul_b = sx16(tmp_e[15:0]);
          end
          5'd7: begin
            mul_a = sx16(lw_q);
            mul_b = sx16(tmp_e[31:16]);
          end
          5'd8: begin
            mul_a = sx16(s_head[31:16]);
            mul_b = sx16(s_head[31:16]);
          end
          5'd9: begin
            mul_a = sx16(lw_q);
            mul_b = sx16(lw_q);
          end
          5'd11: begin
            mul_a = freq_err;
            mul_b = {2'b00, gain_kf};
          end
          default: ;
        endcase
      end
      default: ;
    endcase
  end

  ddt_track_mul u_mul (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (go_a),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  // PRODUCT ARITHMETIC
  logic signed [38:0] acc;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [38:0] acc_sum;                 // bit 38 stays 0 where the sum is used
  logic [32:0]        epl_diff;
  logic signed [38:0] acc_diff;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]        gain_base;
  logic [31:0]        gain_sum;
  logic [15:0]        pow_sat;
  logic [31:0]        tmp_a;
  logic [31:0]        tmp_b;
  logic [31:0]        tmp_e;

  assign acc_sum  = acc + 39'(product);
  assign acc_diff = acc - 39'(product);
  assign gain_sum = gain_base + product[35:4];

  // Two squares of 16-bit values stay below 2^31 + 1, so Epow, Lpow and the
  // prompt power never reach the saturation of 32 bits.
  assign epl_diff = {1'b0, tmp_e} - {1'b0, acc_sum[31:0]};

  always_comb begin
    gain_base = tmp_a;
    if (a_job == A_DIR && a_step == 5'd11) gain_base = tmp_b;
    if (a_job == A_POST) gain_base = s_head;
  end

  always_comb begin
    if (acc_sum[37:22] == 16'd0) pow_sat = acc_sum[21:6];
    else pow_sat = 16'hffff;
  end

  // FINE DELAY DIVIDER
  logic [32:0] fine_den;                     // never negative, since P[k*] is the largest
  logic [32:0] fine_num;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] fine_mag;                       // below 2^32
  /* verilator lint_on UNUSEDSIGNAL */
  logic [40:0] div_rem;                      // remainder, doubled at every step
  logic        den_top;                      // bit 32 of the denominator, bits 31:0 wait in tmp_a
  logic [38:0] div_den;                      // 64 times the denominator
  logic [6:0]  div_quot;
  logic        div_neg;
  logic        div_zero;
  logic        div_ge;
  logic [7:0]  fine;

  // The neighbours of the peak, P[k* - 1] in tmp_a and P[k* + 1] in tmp_b.
  assign fine_den = {best, 1'b0} - {1'b0, tmp_a} - {1'b0, tmp_b};
  assign fine_num = {1'b0, tmp_b} - {1'b0, tmp_a};
  assign fine_mag = fine_num[32] ? (33'd0 - fine_num) : fine_num;
  assign div_den  = {den_top, tmp_a, 6'd0};
  assign div_ge   = div_rem >= {2'b00, div_den};
  assign fine     = div_zero ? 8'd0 : div_neg ? (8'd0 - {1'b0, div_quot}) : {1'b0, div_quot};

  // DELAY-LOCKED LOOP
  logic       set_done;
  logic [1:0] move;
  logic [5:0] count_next;

  assign set_done   = (sc_count == nc_last);
  assign count_next = set_done ? 6'd0 : sc_count + 6'd1;
  assign move       = !(set_done && loops_on) ? 2'b00 : (best_lag < 5'd16) ? 2'b01 : (best_lag > 5'd16) ? 2'b11 : 2'b00;

  // LANE A STORE AND LAG READS
  logic       lag_issue;
  logic       post_read;
  logic       a_pause;
  logic [4:0] pm_lag;
  logic [4:0] pp_lag;

  assign pm_lag    = (best_lag == 5'd0) ? 5'd0 : best_lag - 5'd1;
  assign pp_lag    = (best_lag == 5'd31) ? 5'd31 : best_lag + 5'd1;
  assign a_pause   = (a_job == A_POST) && (a_step == 5'd0 || a_step == 5'd15) && (hold || sc_cancel);
  assign lag_issue = (a_job == A_LAGS) && !sc_cancel && !hold && !sc_issued[5] && trk_grant[sc_e] && !sv[0] && !sv[6];
  assign post_read = (a_job == A_POST) && (a_step == 5'd0) && !a_pause && trk_grant[sc_e];
  assign a_pa      = lag_issue || post_read;

  always_comb begin
    a_st_en    = 1'b0;
    a_st_we    = 1'b0;
    a_st_addr  = '0;
    a_st_wdata = '0;
    case (a_job)
      A_DIR: begin
        case (a_step)
          5'd0: begin
            a_st_en   = 1'b1;
            a_st_addr = state_address(dir_g, OFF_FREQ);
          end
          5'd2: begin
            a_st_en   = 1'b1;
            a_st_addr = state_address(dir_g, OFF_DCO);
          end
          5'd12: begin
            a_st_en    = loops_on;
            a_st_we    = 1'b1;
            a_st_addr  = state_address(dir_g, OFF_FREQ);
            a_st_wdata = tmp_a;
          end
          5'd13: begin
            a_st_en    = 1'b1;
            a_st_we    = 1'b1;
            a_st_addr  = state_address(dir_g, OFF_PROMPT);
            a_st_wdata = pre_prompt[a_e];
          end
          5'd15: begin
            a_st_en    = 1'b1;
            a_st_we    = 1'b1;
            a_st_addr  = state_address(dir_g, OFF_DN);
            a_st_wdata = {16'd0, pre_dn[a_e]};
          end
          default: ;
        endcase
      end
      A_OPEN: begin
        a_st_en   = (a_step == 5'd0) || (a_step == 5'd2);
        a_st_addr = state_address(sc_g, (a_step == 5'd0) ? OFF_HEAD : OFF_STATE);
      end
      A_LAGS: begin
        if (sv[7] && !sc_cancel) begin
          a_st_en    = 1'b1;
          a_st_we    = 1'b1;
          a_st_addr  = nc_address(sc_g, sc_wridx[4:0]);
          a_st_wdata = tmp_a;
        end else if (sv[0] && !sc_ncfirst) begin
          a_st_en   = 1'b1;
          a_st_addr = nc_address(sc_g, sc_rdidx);
        end
      end
      A_POST: begin
        case (a_step)
          5'd0: begin
            a_st_en   = post_read;
            a_st_addr = nc_address(sc_g, pm_lag);
          end
          5'd2: begin
            a_st_en   = 1'b1;
            a_st_addr = nc_address(sc_g, pp_lag);
          end
          5'd4: begin
            a_st_en   = 1'b1;
            a_st_addr = state_address(sc_g, OFF_PREV);
          end
          5'd5: begin
            a_st_en    = !sc_cancel;
            a_st_we    = 1'b1;
            a_st_addr  = state_address(sc_g, OFF_PREV);
            a_st_wdata = tmp_e;
          end
          5'd6: begin
            a_st_en   = 1'b1;
            a_st_addr = state_address(sc_g, OFF_TN);
          end
          5'd12: begin
            a_st_en   = 1'b1;
            a_st_addr = state_address(sc_g, OFF_TRIM);
          end
          5'd15: begin
            a_st_en    = !a_pause;
            a_st_we    = 1'b1;
            a_st_addr  = state_address(sc_g, OFF_STATE);
            a_st_wdata = {18'd0, sc_prn, 2'b00, count_next};
          end
          5'd16: begin
            a_st_en    = loops_on && !sc_cancel;
            a_st_we    = 1'b1;
            a_st_addr  = state_address(sc_g, OFF_TRIM);
            a_st_wdata = sc_tca;
          end
          5'd17: begin
            a_st_en    = !sc_cancel;
            a_st_we    = 1'b1;
            a_st_addr  = state_address(sc_g, OFF_NCPEAK);
            a_st_wdata = best;
          end
          5'd18: begin
            a_st_en    = !sc_cancel;
            a_st_we    = 1'b1;
            a_st_addr  = state_address(sc_g, OFF_FINE);
            a_st_wdata = {tn_pow, 3'b000, fine, best_lag};
          end
          default: ;
        endcase
      end
      default: ;
    endcase
  end

  assign a_rd = a_st_en && !a_st_we;

  always_comb begin
    trk_rd_en = '0;
    trk_rd_en[sc_e] = a_pa && go_a;
  end

  assign trk_rd_addr = {sc_bank, sc_s, (a_job == A_POST) ? best_lag : sc_issued[4:0]};

  // SCAN QUEUE
  logic [SLOTS-1:0]      lag_pend;
  logic [SLOTS-1:0][2:0] age;                  // pass starts of the slot since its lag interval ended
  logic [SLOTS-1:0]      rec_valid;
  logic [GW-1:0]         scan_pick;
  logic                  scan_take;
  logic                  rec_set;
  logic                  scan_active;

  // A scan that has waited four blocks goes first, else the lowest slot.
  always_comb begin
    scan_pick = '0;
    for (int g = SLOTS - 1; g >= 0; g--) begin
      if (lag_pend[g]) scan_pick = GW'(g);
    end
    for (int g = SLOTS - 1; g >= 0; g--) begin
      if (lag_pend[g] && age[g][2]) scan_pick = GW'(g);
    end
  end

  assign scan_active = (a_job == A_OPEN) || (a_job == A_LAGS) || (a_job == A_POST) || sc_held;

  // LAG UPDATE OUTPUTS
  // They hold the scan's registers, which stay until the next scan reaches them.
  assign upd_slot      = sc_s;
  assign upd_tca_delta = sc_tca;
  assign upd_move      = move;
  assign upd_block     = sc_block + 24'(LAG_UPDATE_BLOCKS);

  // LANE A SEQUENCE
  logic [EW-1:0] dir_pick;

  logic          dir_want;

  always_comb begin
    dir_pick = '0;
    dir_want = 1'b0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (w_dir[e] && !pre_busy[e]) begin
        dir_pick = EW'(e);
        dir_want = 1'b1;
      end
    end
  end

  assign scan_take = go_a && (a_job == A_IDLE) && !(|w_dir) && !hold && !sc_held && (|lag_pend);
  assign rec_set   = go_a && (a_job == A_POST) && (a_step == 5'd18) && !sc_cancel;

  always_comb begin
    dir_done = '0;
    if (go_a && a_job == A_DIR && a_step == 5'd15) dir_done[a_e] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_job         <= A_IDLE;
      a_step        <= '0;
      a_e           <= '0;
      dir_g         <= '0;
      sc_g          <= '0;
      sc_held       <= 1'b0;
      sc_cancel     <= 1'b0;
      sc_upd_done   <= 1'b0;
      sc_phase_post <= 1'b0;
      sc_phase_step <= '0;
      sc_bank       <= 1'b0;
      sc_block      <= '0;
      sc_prn        <= '0;
      sc_count      <= '0;
      sc_ncfirst    <= 1'b0;
      sv            <= '0;
      sc_issued     <= '0;
      sc_rdidx      <= '0;
      sc_wridx      <= '0;
      best          <= '0;
      best_lag      <= '0;
      opnd          <= '0;
      pi_neg        <= 1'b0;
      pq16          <= '0;
      dcode         <= '0;
      acc           <= '0;
      tmp_a         <= '0;
      tmp_b         <= '0;
      tmp_e         <= '0;
      lw_q          <= '0;
      freq_err         <= '0;
      tn_pow        <= '0;
      sc_tca        <= '0;
      div_rem       <= '0;
      den_top       <= 1'b0;
      div_quot      <= '0;
      div_neg       <= 1'b0;
      div_zero      <= 1'b0;
      upd_valid     <= '0;
    end else begin
      upd_valid <= '0;

      if (go_a) begin
        case (a_job)
          // START
          A_IDLE: begin
            a_step <= '0;
            if (dir_want) begin
              a_job <= A_DIR;
              a_e   <= dir_pick;
              dir_g <= window_slot[dir_pick];
            end else if (!hold && sc_held) begin
              sc_held <= 1'b0;
              a_job   <= sc_phase_post ? A_POST : A_LAGS;
              a_step  <= sc_phase_step;
            end else if (scan_take) begin
              a_job       <= A_OPEN;
              sc_g        <= scan_pick;
              sc_cancel   <= 1'b0;
              sc_upd_done <= 1'b0;
            end
          end

          // DIRECT LOOPS
          A_DIR: begin
            a_step <= a_step + 5'd1;
            if (a_step <= 5'd6 || a_step == 5'd10) opnd <= dir_field;
            case (a_step)
              5'd2:  tmp_a <= s_head;
              5'd4: begin
                tmp_b <= s_head;
                acc   <= 39'(product);
              end
              5'd5: begin
                tmp_e  <= acc_sum[31:0];
                pi_neg <= opnd_sat[15];
              end
              5'd6: begin
                acc  <= 39'(product);
                pq16 <= opnd_sat;
              end
              5'd7:  dcode <= sat18({{2{epl_diff[32]}}, epl_diff[32:14]});
              5'd8:  acc <= 39'(product);
              5'd10: tmp_a <= gain_sum;
              5'd13: acc <= 39'(product);
              5'd15: a_job <= A_IDLE;
              default: ;
            endcase
          end

          // SCAN START
          A_OPEN: begin
            a_step <= a_step + 5'd1;
            if (a_step == 5'd2) begin
              sc_bank  <= s_head[0];
              sc_block <= s_head[24:1];
              sc_prn   <= s_head[30:25];
            end
            if (a_step == 5'd4) begin
              sc_count   <= s_head[5:0];
              sc_ncfirst <= (s_head[5:0] == 6'd0);
              sv         <= '0;
              sc_issued  <= '0;
              sc_rdidx   <= '0;
              sc_wridx   <= '0;
              best       <= '0;
              best_lag   <= '0;
              a_job      <= A_LAGS;
            end
          end

          // LAG POWERS AND NONCOHERENT ADDS
          A_LAGS: begin
            sv <= {sv[6:0], lag_issue};
            if (lag_issue) sc_issued <= sc_issued + 6'd1;
            if (sv[0]) sc_rdidx <= sc_rdidx + 5'd1;
            if (sv[1]) lw_q <= a_head[15:0];
            if (sv[2] && !sc_ncfirst) tmp_b <= s_head;
            if (sv[4]) acc <= 39'(product) + (sc_ncfirst ? 39'd0 : {1'b0, tmp_b, 6'd0});
            if (sv[5]) tmp_a <= acc_sum[37:6];
            if (sv[7]) begin
              sc_wridx <= sc_wridx + 6'd1;
              if (sc_wridx == 6'd0 || tmp_a > best) begin
                best     <= tmp_a;
                best_lag <= sc_wridx[4:0];
              end
            end
            if (sv == 8'd0 && !lag_issue) begin
              if (sc_cancel) begin
                a_job <= A_IDLE;
              end else if (sc_wridx[5]) begin
                a_job  <= A_POST;
                a_step <= 5'd0;
              end else if (hold) begin
                a_job         <= A_IDLE;
                sc_held       <= 1'b1;
                sc_phase_post <= 1'b0;
              end
            end
          end

          // PEAK, FINE DELAY, FREQUENCY LOOP AND NOISE POWER
          A_POST: begin
            if (a_pause) begin
              a_job         <= A_IDLE;
              sc_held       <= !sc_cancel;
              sc_phase_post <= 1'b1;
              sc_phase_step <= a_step;
            end else if (a_step != 5'd0 || post_read) begin
              a_step <= a_step + 5'd1;
            end
            case (a_step)
              5'd2: begin
                tmp_e <= a_head;
                tmp_a <= s_head;
              end
              5'd4:  tmp_b <= s_head;
              5'd5: begin
                div_rem  <= {3'd0, fine_mag[31:0], 6'd0};
                tmp_a    <= fine_den[31:0];
                den_top  <= fine_den[32];
                div_quot <= '0;
                div_neg  <= fine_num[32];
                div_zero <= (best_lag == 5'd0) || (best_lag == 5'd31) || (fine_den == 33'd0);
              end
              5'd6:  lw_q <= s_head[15:0];
              5'd8:  lw_q <= s_head[15:0];
              5'd9:  acc <= 39'(product);
              5'd10: freq_err <= sat18(21'(acc_diff >>> 14));
              5'd11: acc <= 39'(product);
              5'd12: tn_pow <= pow_sat;
              5'd14: sc_tca <= gain_sum;
              5'd15: begin
                if (!a_pause) begin
                  upd_valid[sc_e] <= loops_on && !sc_cancel;
                  sc_upd_done     <= 1'b1;
                end
              end
              5'd18: a_job <= A_IDLE;
              default: ;
            endcase
            if (a_step >= 5'd6 && a_step <= 5'd12) begin
              div_quot <= {div_quot[5:0], div_ge};
              div_rem  <= (div_ge ? div_rem - {2'b00, div_den} : div_rem) << 1;
            end
          end

          default: a_job <= A_IDLE;
        endcase
      end

      // A seed load cancels the slot's scan, running or held.
      if (kill[sc_g] && scan_active) begin
        sc_cancel <= 1'b1;
        if (sc_held) sc_held <= 1'b0;
      end
    end
  end

  // LANE B: SEED LOADS, SLOT STATE READS AND RECORD COPIES
  // Each window's slot state (first flag, PRN, direct powers) is read right
  // after pass_done, and the direct update refreshes the powers in place, so
  // a record copy after lag_end only writes.
  logic [EW-1:0]            load_pick;
  logic [EW-1:0]            pre_pick;
  logic [EW-1:0]            copy_pick;
  logic                     load_want;
  logic                     pre_want;
  logic                     copy_want;
  logic                     b_wait;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      dir_busy[e] = w_dir[e] || (a_job == A_DIR && a_e == EW'(e));
      pre_busy[e] = w_pre[e] || (b_job == B_PRE && b_e == EW'(e));
    end
  end

  always_comb begin
    load_pick = '0;
    pre_pick  = '0;
    copy_pick = '0;
    load_want = 1'b0;
    pre_want  = 1'b0;
    copy_want = 1'b0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (w_load[e]) begin
        load_pick = EW'(e);
        load_want = 1'b1;
      end
      if (w_pre[e]) begin
        pre_pick = EW'(e);
        pre_want = 1'b1;
      end
      if (w_copy[e] && !pre_busy[e]) begin
        copy_pick = EW'(e);
        copy_want = 1'b1;
      end
    end
  end

  // The last three words of a copy take the direct powers of the same pass,
  // so they wait for its direct update.
  logic b_st_en;
  logic b_adv;

  assign b_wait     = (b_job == B_COPY) && (b_step >= 5'd6) && dir_busy[b_e];
  assign b_st_en    = !((b_job == B_LOAD) && (b_step == 5'd17 || b_step == 5'd18));
  assign b_adv      = (b_job != B_IDLE) && !b_wait && (!b_st_en || (!cfg_store && !a_st_en));
  assign b_issue    = b_adv && b_st_en;

  // A seed load reads DCA_RATE, DCO_RATE and TCA_OFFSET last, each three
  // steps before the loop state copy that takes it from the engine's write
  // register, where it waits until the next field arrives.
  always_comb begin
    b_rd_index = b_step[3:0];
    if (b_job == B_LOAD) begin
      case (b_step)
        5'd0:    b_rd_index = SEED_PRN;
        5'd1:    b_rd_index = SEED_DCA_PHASE;
        5'd2:    b_rd_index = SEED_DCO_FRAC;
        5'd3:    b_rd_index = SEED_DCO_STATE;
        5'd4:    b_rd_index = SEED_TCA_PHASE;
        5'd5:    b_rd_index = SEED_TCO_FRAC;
        5'd6:    b_rd_index = SEED_TCO_STATE;
        5'd7:    b_rd_index = SEED_WINDOW;
        5'd8:    b_rd_index = SEED_DCA_RATE;
        5'd12:   b_rd_index = SEED_DCO_RATE;
        5'd16:   b_rd_index = SEED_TCA_OFFSET;
        default: ;
      endcase
    end
  end

  always_comb begin
    b_st_we    = 1'b1;
    b_st_addr  = '0;
    b_st_wdata = '0;
    case (b_job)
      B_LOAD: begin
        case (b_step)
          5'd9:  b_st_addr = state_address(b_g, OFF_PROMPT);
          5'd10: b_st_addr = state_address(b_g, OFF_PREV);
          5'd11: begin
            b_st_addr  = state_address(b_g, OFF_FREQ);
            b_st_wdata = wr_data[b_e];
          end
          5'd13: b_st_addr = state_address(b_g, OFF_DN);
          5'd14: begin
            b_st_addr  = state_address(b_g, OFF_STATE);
            b_st_wdata = {1'b1, 17'd0, pre_prn[b_e], 8'd0};
          end
          5'd15: begin
            b_st_addr  = state_address(b_g, OFF_DCO);
            b_st_wdata = wr_data[b_e];
          end
          5'd19: begin
            b_st_addr  = state_address(b_g, OFF_TRIM);
            b_st_wdata = wr_data[b_e];
          end
          default: begin
            b_st_we   = 1'b0;
            b_st_addr = state_address(b_g, {1'b0, b_rd_index});
          end
        endcase
      end
      B_PRE: begin
        b_st_we = 1'b0;
        case (b_step)
          5'd0:    b_st_addr = state_address(b_g, OFF_STATE);
          5'd1:    b_st_addr = state_address(b_g, OFF_PROMPT);
          default: b_st_addr = state_address(b_g, OFF_DN);
        endcase
      end
      default: begin
        case (b_step)
          5'd0: begin
            b_st_addr  = state_address(b_g, record_offset(4'd1));
            b_st_wdata = ctx_dcode[b_e];
          end
          5'd1: begin
            b_st_addr  = state_address(b_g, record_offset(4'd2));
            b_st_wdata = ctx_tcode[b_e];
          end
          5'd2: begin
            b_st_addr  = state_address(b_g, record_offset(4'd3));
            b_st_wdata = ctx_dca_rate[b_e];
          end
          5'd3: begin
            b_st_addr  = state_address(b_g, record_offset(4'd4));
            b_st_wdata = ctx_tca_rate[b_e];
          end
          5'd4: begin
            b_st_addr  = state_address(b_g, record_offset(4'd5));
            b_st_wdata = {ctx_window[b_e], ctx_slips[b_e]};
          end
          5'd5: begin
            b_st_addr  = state_address(b_g, OFF_TN);
            b_st_wdata = {sat16(ctx_tn_i[b_e]), sat16(ctx_tn_q[b_e])};
          end
          5'd6: begin
            b_st_addr  = state_address(b_g, record_offset(4'd6));
            b_st_wdata = pre_prompt[b_e];
          end
          5'd7: begin
            b_st_addr  = state_address(b_g, record_offset(4'd7));
            b_st_wdata = {16'd0, pre_dn[b_e]};
          end
          default: begin
            b_st_addr  = state_address(b_g, OFF_HEAD);
            b_st_wdata = {pre_first[b_e], pre_prn[b_e], ctx_block[b_e], ctx_bank[b_e]};
          end
        endcase
      end
    endcase
  end

  always_comb begin
    load_done = '0;
    pre_done  = '0;
    copy_done = '0;
    if (b_issue && b_job == B_LOAD && b_step == 5'd19) load_done[b_e] = 1'b1;
    if (b_issue && b_job == B_PRE && b_step == 5'd2) pre_done[b_e] = 1'b1;
    if (b_issue && b_job == B_COPY && b_step == 5'd8) copy_done[b_e] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_job    <= B_IDLE;
      b_step   <= '0;
      b_e      <= '0;
      b_g      <= '0;
      restart  <= '0;
    end else begin
      restart <= '0;
      case (b_job)
        B_IDLE: begin
          b_step <= '0;
          if (load_want) begin
            b_job <= B_LOAD;
            b_e   <= load_pick;
            b_g   <= window_slot[load_pick];
          end else if (pre_want) begin
            b_job <= B_PRE;
            b_e   <= pre_pick;
            b_g   <= window_slot[pre_pick];
          end else if (copy_want) begin
            b_job <= B_COPY;
            b_e   <= copy_pick;
            b_g   <= window_slot[copy_pick];
          end
        end
        default: begin
          if (b_adv) begin
            b_step <= b_step + 5'd1;
            if (b_job == B_LOAD && b_step == 5'd9) restart[b_e] <= 1'b1;
            if (load_done[b_e] || pre_done[b_e] || copy_done[b_e]) b_job <= B_IDLE;
          end
        end
      endcase
    end
  end

  // READ ARRIVALS FOR LANE B AND CONTEXT WRITES
  // Direct updates (lane A) and seed loads (lane B) never meet on one engine,
  // since a load window has no direct update. A direct update starts only
  // after its engine's slot state has arrived, and then writes its powers.
  logic [ENGINES-1:0] dir_wr;
  logic [31:0]        dir_wr_data;
  logic               dir_prompt_wr;
  logic               dir_dn_wr;

  always_comb begin
    dir_wr = '0;
    if (go_a && a_job == A_DIR && (a_step == 5'd11 || a_step == 5'd12)) dir_wr[a_e] = loops_on;
  end

  assign dir_wr_data   = gain_sum;
  assign dir_prompt_wr = go_a && (a_job == A_DIR) && (a_step == 5'd9);
  assign dir_dn_wr     = go_a && (a_job == A_DIR) && (a_step == 5'd14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid   <= '0;
      wr_field   <= '0;
      wr_data    <= '0;
      pre_first  <= '0;
      pre_prn    <= '0;
      pre_prompt <= '0;
      pre_dn     <= '0;
    end else begin
      wr_valid <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (dir_wr[e]) begin
          wr_valid[e] <= 1'b1;
          wr_field[e] <= (a_step == 5'd11) ? SEED_DCO_RATE : SEED_DCA_RATE;
          wr_data[e]  <= dir_wr_data;
        end else if (rt2_v && rt2_k == TAG_LOAD && rt2_e == EW'(e)) begin
          wr_valid[e] <= 1'b1;
          wr_field[e] <= rt2_i;
          wr_data[e]  <= st_rdata;
        end
      end
      if (rt2_v && rt2_k == TAG_LOAD && rt2_i == SEED_PRN) pre_prn[rt2_e] <= st_rdata[5:0];
      if (rt2_v && rt2_k == TAG_PRE) begin
        if (rt2_i == 4'd0) begin
          pre_first[rt2_e] <= st_rdata[31];
          pre_prn[rt2_e]   <= st_rdata[13:8];
        end
        if (rt2_i == 4'd1) pre_prompt[rt2_e] <= st_rdata;
        if (rt2_i == 4'd2) pre_dn[rt2_e] <= st_rdata[15:0];
      end
      if (dir_prompt_wr) pre_prompt[a_e] <= acc_sum[31:0];
      if (dir_dn_wr) pre_dn[a_e] <= pow_sat;
    end
  end

  // RECORD LOADER
  // The record is read from the store into the send buffer in the cycles
  // that nothing else wants, before its first beat is offered.
  logic          sl_active;
  logic [GW-1:0] sl_g;
  logic [3:0]    sl_count;
  logic [GW-1:0] rec_pick;
  logic          sl_start;
  logic          sl_complete;
  logic          send_tags;

  logic [31:1] buf_head;
  logic [31:0] buf_dcode;
  logic [31:0] buf_tcode;
  logic [31:0] buf_dca;
  logic [31:0] buf_tca;
  logic [31:0] buf_ws;
  logic [31:0] buf_prompt;
  logic [15:0] buf_dn;
  logic [31:0] buf_ncpeak;
  logic [15:0] buf_tn;
  logic [12:0] buf_fine;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_HOLD,
    SEND_STREAM
  } send_t;

  send_t         send;
  logic [2:0]    beat;
  logic [2:0]    beat_next;
  logic [63:0]   beat_word;

  always_comb begin
    rec_pick = '0;
    for (int g = SLOTS - 1; g >= 0; g--) begin
      if (rec_valid[g]) rec_pick = GW'(g);
    end
  end

  assign send_tags   = (rt1_v && rt1_k == TAG_SEND) || (rt2_v && rt2_k == TAG_SEND);
  assign sl_start    = !sl_active && (send == SEND_IDLE) && (|rec_valid) && !send_tags;
  assign sl_issue    = sl_active && (sl_idx < 4'd10) && (b_job == B_IDLE) && !load_want && !pre_want && !(|w_copy);
  assign sl_addr     = state_address(sl_g, record_offset(sl_idx));
  assign sl_complete = sl_active && (sl_count == 4'd10) && !kill[sl_g];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sl_active  <= 1'b0;
      sl_g       <= '0;
      sl_idx     <= '0;
      sl_count   <= '0;
      buf_head   <= '0;
      buf_dcode  <= '0;
      buf_tcode  <= '0;
      buf_dca    <= '0;
      buf_tca    <= '0;
      buf_ws     <= '0;
      buf_prompt <= '0;
      buf_dn     <= '0;
      buf_ncpeak <= '0;
      buf_tn     <= '0;
      buf_fine   <= '0;
    end else begin
      if (sl_start) begin
        sl_active <= 1'b1;
        sl_g      <= rec_pick;
        sl_idx    <= '0;
        sl_count  <= '0;
      end else if (sl_complete || (sl_active && kill[sl_g])) begin
        sl_active <= 1'b0;
      end else begin
        if (sl_issue && !cfg_store && !a_st_en) sl_idx <= sl_idx + 4'd1;
        if (rt2_v && rt2_k == TAG_SEND) sl_count <= sl_count + 4'd1;
      end
      if (rt2_v && rt2_k == TAG_SEND) begin
        case (rt2_i)
          4'd0: buf_head   <= st_rdata[31:1];
          4'd1: buf_dcode  <= st_rdata;
          4'd2: buf_tcode  <= st_rdata;
          4'd3: buf_dca    <= st_rdata;
          4'd4: buf_tca    <= st_rdata;
          4'd5: buf_ws     <= st_rdata;
          4'd6: buf_prompt <= st_rdata;
          4'd7: buf_dn     <= st_rdata[15:0];
          4'd8: buf_ncpeak <= st_rdata;
          default: begin
            buf_tn   <= st_rdata[31:16];
            buf_fine <= st_rdata[12:0];
          end
        endcase
      end
    end
  end

  // RESULT PORT
  assign beat_next = beat + 3'd1;

  always_comb begin
    case (beat_next)
      3'd1:    beat_word = {buf_dcode, buf_tcode};
      3'd2:    beat_word = {buf_dca, buf_tca};
      3'd3:    beat_word = {buf_ncpeak, buf_tn, buf_dn};
      default: beat_word = {buf_ws[15:0], 16'd0, buf_prompt};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send      <= SEND_IDLE;
      beat      <= '0;
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_last  <= 1'b0;
      res_data  <= '0;
    end else begin
      case (send)
        SEND_IDLE: begin
          if (sl_complete) begin
            res_valid <= 1'b1;
            res_first <= 1'b1;
            res_data  <= {buf_head[31], 3'(sl_g), buf_head[30:25], buf_head[24:1], buf_ws[31:16],
                          buf_fine[12:5], 1'b0, buf_fine[4:0]};
            beat      <= 3'd0;
            send      <= SEND_HOLD;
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

  // SLOT FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_pend  <= '0;
      rec_valid <= '0;
      age       <= '0;
    end else begin
      for (int g = 0; g < SLOTS; g++) begin
        if (kill[g]) begin
          lag_pend[g]  <= 1'b0;
          rec_valid[g] <= 1'b0;
        end else begin
          if (|copy_done && b_g == GW'(g)) begin
            lag_pend[g] <= 1'b1;
          end else if (scan_take && scan_pick == GW'(g)) begin
            lag_pend[g] <= 1'b0;
          end
          if (rec_set && sc_g == GW'(g)) begin
            rec_valid[g] <= 1'b1;
          end else if (sl_start && rec_pick == GW'(g)) begin
            rec_valid[g] <= 1'b0;
          end
        end
        if (|copy_done && b_g == GW'(g)) begin
          age[g] <= '0;
        end else if (pass_start && pass_slot == 2'(g % 4) && age[g] != 3'd7) begin
          age[g] <= age[g] + 3'd1;
        end
      end
    end
  end

  assign busy = (a_job != A_IDLE) || sc_held || (b_job != B_IDLE) || (|w_load) || (|w_dir) || (|w_copy) || (|pd_q)
             || (|lag_pend) || (|rec_valid) || sl_active || (send != SEND_IDLE);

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

  /* verilator lint_off SYNCASYNCNET */
  logic [2:0] sva_beats;
  logic [1:0] sva_after_last;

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

  a_beat_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    res_valid |-> (res_first == (sva_beats == 3'd0)) && (res_last == (sva_beats == 3'd4)))
    else $error("result beat %0d out of order", sva_beats);

  a_beat_lost: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    (sva_beats != 3'd0) |-> res_valid)
    else $error("result beat %0d lost", sva_beats);

  a_beat_repeated: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    (res_valid && sva_beats != 3'd0) |-> (beat == sva_beats))
    else $error("result beat %0d sent as beat %0d", sva_beats, beat);

  a_first_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    (res_valid && res_first && !res_ready) |=> (res_valid && res_first && $stable(res_data)))
    else $error("first beat withdrawn before it moved");

  a_record_gap: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    (|sva_after_last) |-> !res_valid)
    else $error("result port idle for less than two cycles after a record");

  a_queue_a: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    (s_pop -> (s_push || sq_full)) && (a_pop -> (a_push || aq_full)) && !(s_push && sq_full && !s_pop) && !(a_push && aq_full && !a_pop))
    else $error("lane A read queue out of step");

  a_write_clash: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !(|(dir_wr & ({ENGINES{rt2_v && rt2_k == TAG_LOAD}} & (ENGINES'(1) << rt2_e)))))
    else $error("direct update and seed load write one engine in the same cycle");

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_checks
    a_window_deadline: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
      pass_done[e] |-> !w_load[e] && !w_dir[e] && !w_copy[e] && !pd_q[e]
                       && !(a_job == A_DIR && a_e == EW'(e)) && !(b_job != B_IDLE && b_e == EW'(e)))
      else $error("engine %0d: seed load, direct update or record copy not done before the next pass_done", e);

    a_copy_event: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
      lag_take[e] |-> !w_copy[e] && !lag_pend[window_slot[e]] && !(scan_active && sc_g == window_slot[e] && !sc_cancel)
                      && !rec_valid[window_slot[e]] && !(sl_active && sl_g == window_slot[e]))
      else $error("engine %0d slot %0d: lag interval end while the previous one is unprocessed", e, ctx_slot[e]);
  end

  for (genvar g = 0; g < SLOTS; g++) begin : g_slot_checks
    a_lag_deadline: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
      (pass_start && pass_slot == 2'(g % 4) && age[g] == 3'd7)
        |-> !(lag_pend[g] || (scan_active && sc_g == GW'(g) && !sc_upd_done && !sc_cancel)))
      else $error("slot %0d: lag update not delivered before its pass eight blocks on", g);
  end

  /* verilator lint_on SYNCASYNCNET */

endmodule

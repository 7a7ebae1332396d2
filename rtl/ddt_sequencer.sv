// Block sequencer: pacing, slips, lost streams, passes, broadcast and gate enables.
module ddt_sequencer
  import ddt_pkg::*;
(
  input  logic                              clk,             // ungated core clock
  input  logic                              rst_n,

  // CAPTURE BUFFERS
  output logic                              cap_d_rd_en,
  output logic [8:0]                        cap_d_rd_addr,
  input  logic [3:0][15:0]                  cap_d_rd_data,
  input  logic [9:0]                        cap_d_wr_words,
  output logic [9:0]                        cap_d_rd_words,
  output logic                              cap_t_rd_en,
  output logic [8:0]                        cap_t_rd_addr,
  input  logic [3:0][15:0]                  cap_t_rd_data,
  input  logic [9:0]                        cap_t_wr_words,
  output logic [9:0]                        cap_t_rd_words,
  input  logic [1:0]                        cap_reset,       // capture soft reset active, 0 direct, 1 translated
  input  logic                              array_reset,     // correlator array reset active

  // CONFIGURATION AND PARTITION STATUS
  input  logic [CHIP_SLOTS-1:0]             slot_enable,
  input  logic [CORRS-1:0]                  cfg_gate_req,
  input  logic [CORRS-1:0]                  busy,

  // BROADCAST, ONE COPY PER PARTITION
  output logic [CORRS-1:0]                  bc_valid,
  output logic [CORRS-1:0][1:0]             bc_slot,
  output logic [CORRS-1:0]                  bc_first,
  output logic [CORRS-1:0]                  bc_last,
  output logic [CORRS-1:0][1:0]             bc_slip,
  output logic [CORRS-1:0][BLOCK_BITS-1:0]  bc_block,
  output logic [CORRS-1:0][7:0]             bc_direct,
  output logic [CORRS-1:0][7:0]             bc_translated,

  // GATE ENABLES
  output logic [CORRS-1:0]                  gate_en_part,
  output logic                              gate_en_cap,
  output logic                              gate_en_pkt,
  output logic                              gate_en_meas,
  output logic [CORRS-1:0][ENGINES-1:0]     eng_en,

  // STATUS
  output logic [BLOCK_BITS-1:0]             seq_block,
  output logic [1:0]                        seq_pace,
  output logic [1:0]                        seq_lost,
  output logic [31:0]                       seq_time_sum,
  output logic [15:0]                       seq_slips
);

  localparam int RING = 16;                  // word arrival stamps kept per stream
  localparam int LOST_CYCLES = 640;
  localparam int TIMER_CYCLES = 320;
  localparam int ARRAY_HOLD = 4;             // gate cycles after an array reset ends
  localparam int CFG_HOLD = 7;               // gate cycles after a configuration request

  // STREAM STATE, INDEX 0 DIRECT, 1 TRANSLATED
  logic [1:0][9:0]       wr_words_in;
  logic [1:0][10:0]      wr_samples;         // readable samples, registered
  logic [1:0][10:0]      wr_snap;            // wr_samples as used for avail
  logic [1:0][10:0]      avail;
  logic [1:0][10:0]      rd_ptr;             // start of the next block
  logic [1:0][10:0]      blk_start;          // start of the current block
  logic [1:0]            lost;
  logic [1:0]            found;
  logic [1:0][10:0]      lost_mark;
  logic [1:0][10:0]      grow_mark;
  logic [1:0][9:0]       idle_cycles;
  logic [1:0][9:0]       rd_words;
  logic [1:0]            history_full;       // 1024 samples written since the capture's reset

  // BLOCK START
  logic                  in_block;
  logic [1:0]            pass_index;
  logic [6:0]            pass_count;
  logic                  start_window;
  logic                  ready_d;
  logic                  ready_t;
  logic                  pace_direct;
  logic                  pace_translated;
  logic                  pace_timer;
  logic                  start_go;
  logic [8:0]            block_timer;
  logic                  timer_due;       // the timer reaches a block time in this cycle
  logic signed [11:0]    avail_diff;
  logic                  slip_up;
  logic                  slip_down;
  logic [1:0][10:0]      target;
  logic [1:0]            pre_ready;
  logic                  pre_slip_up;
  logic                  pre_slip_down;
  logic [1:0][10:0]      pre_realign;
  logic [1:0][10:0]      start_next;
  logic                  s1_valid;
  logic [1:0]            s1_pace;
  logic [1:0]            s1_slip;
  logic [1:0]            s1_realign;
  logic                  s1_both;
  logic [1:0][10:0]      s1_start;
  logic [BLOCK_BITS-1:0] next_block;
  logic [BLOCK_BITS-1:0] blk_number;
  logic [1:0]            blk_slip;
  logic [1:0]            blk_pace;
  logic                  slip_count;         // the block's slip enters seq_slips

  // READ ISSUE AND BROADCAST PIPELINE
  logic                  iss_valid;
  logic                  iss_first;
  logic                  iss_last;
  logic [1:0]            iss_slot;
  logic [1:0][10:0]      iss_ptr;
  logic [1:0]            iss_zero;
  logic                  rd_first;           // read of a pass's first sample is presented to the buffers
  logic                  mid_valid;
  logic                  mid_first;
  logic                  mid_last;
  logic [1:0]            mid_slot;
  logic [1:0]            mid_half;
  logic [1:0]            mid_zero;
  logic [CORRS-1:0][1:0] out_half;
  logic [CORRS-1:0][1:0] out_zero;

  // TIME OFFSET
  logic [15:0]           now;
  logic [1:0][9:0]       ring_count;
  logic [1:0][RING-1:0][15:0] ring_stamp;
  logic                  s2_valid;
  logic [1:0][10:0]      s2_end;
  logic                  s3_valid;
  logic [1:0][15:0]      s3_stamp;
  logic [1:0]            s3_ok;
  logic [1:0]            s3_even;
  logic                  s4_valid;
  logic [15:0]           s4_diff;
  logic                  s5_valid;
  logic                  s5_carry;
  logic                  s5_negative;
  logic [15:0]           sum_low;
  logic [15:0]           sum_high;
  logic                  s6_valid;

  // GATE ENABLES
  logic [CORRS-1:0]               busy_q;
  logic [2:0]                     array_hold;
  logic                           array_force;
  logic [CORRS-1:0][2:0]          cfg_hold;
  logic [CORRS-1:0][ENGINES-1:0]  eng_want;
  logic [CORRS-1:0][ENGINES-1:0]  eng_next;
  logic [CORRS-1:0][ENGINES-1:0]  eng_on;      // engine gate state; eng_en is its copy at each partition's pins
  logic [CORRS-1:0]               part_next;
  logic                           between_blocks;
  logic                           turn_on_pending;
  logic [1:0]                     steady_cycles;

  assign wr_words_in[0] = cap_d_wr_words;
  assign wr_words_in[1] = cap_t_wr_words;

  // READABLE SAMPLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_samples <= '0;
      wr_snap    <= '0;
      avail      <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        wr_samples[i] <= {wr_words_in[i], 1'b0};
        wr_snap[i]    <= wr_samples[i];
        avail[i]      <= wr_samples[i] - rd_ptr[i];
      end
    end
  end

  // SLIP AND REALIGNMENT
  assign avail_diff = $signed({1'b0, avail[1]}) - $signed({1'b0, avail[0]});

  // A capture reset leaves older words in the buffer that are not part of the stream, so the
  // realignment never reaches back past the first sample written after that reset.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      target[i] = lost[1 - i] ? 11'd64 : avail[1 - i];
      if (!history_full[i] && target[i] > wr_snap[i]) begin
        target[i] = wr_snap[i];
      end
    end
  end

  // The comparisons and the realigned start take one stage of their own, all from one snapshot.
  // A value above 1024 can only be a pointer that passed the writer, and counts as empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_ready     <= 2'b00;
      pre_slip_up   <= 1'b0;
      pre_slip_down <= 1'b0;
      pre_realign   <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        pre_ready[i]   <= (avail[i] >= 11'd64) && (avail[i] <= 11'd1024);
        pre_realign[i] <= wr_snap[i] - target[i];
      end
      pre_slip_up   <= avail_diff >= 12'sd4;
      pre_slip_down <= avail_diff <= -12'sd4;
    end
  end

  // START CONDITIONS
  assign ready_d = pre_ready[0];
  assign ready_t = pre_ready[1];
  assign pace_direct = !lost[0] && ready_d && (lost[1] || ready_t);
  assign pace_translated = lost[0] && !lost[1] && ready_t;
  assign pace_timer = timer_due;

  // The last idle cycle of a block's fourth pass already counts as free.
  assign start_window = !s1_valid && (!in_block || (pass_index == 2'd3 && pass_count == 7'(PASS_CYCLES - 1)));
  assign start_go = start_window && (steady_cycles >= 2'd2) && !turn_on_pending && (pace_direct || pace_translated || pace_timer);
  assign slip_up = !lost[0] && !lost[1] && pre_slip_up;
  assign slip_down = !lost[0] && !lost[1] && pre_slip_down;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      start_next[i] = rd_ptr[i];
      if (lost[i] && found[i]) begin
        start_next[i] = pre_realign[i];
      end
    end
    if (slip_up) begin
      start_next[1] = rd_ptr[1] + 11'd1;
    end else if (slip_down) begin
      start_next[1] = rd_ptr[1] - 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_pace    <= PACE_DIRECT;
      s1_slip    <= 2'b00;
      s1_realign <= 2'b00;
      s1_both    <= 1'b0;
      s1_start   <= '0;
    end else begin
      s1_valid <= start_go;
      if (start_go) begin
        if (pace_direct) begin
          s1_pace <= PACE_DIRECT;
        end else if (pace_translated) begin
          s1_pace <= PACE_TRANSLATED;
        end else begin
          s1_pace <= PACE_TIMER;
        end
        s1_slip    <= slip_up ? 2'b01 : (slip_down ? 2'b11 : 2'b00);
        s1_realign <= lost & found;
        s1_both    <= !lost[0] && !lost[1];
        s1_start   <= start_next;
      end
    end
  end

  // STREAM POINTERS AND LOST DETECTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr       <= '0;
      blk_start    <= '0;
      lost         <= 2'b00;
      found        <= 2'b00;
      lost_mark    <= '0;
      grow_mark    <= '0;
      idle_cycles  <= '0;
      rd_words     <= '0;
      history_full <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (cap_reset[i]) begin
          history_full[i] <= 1'b0;
        end else if (wr_samples[i][10]) begin
          history_full[i] <= 1'b1;
        end
        if (cap_reset[i]) begin
          rd_ptr[i]      <= '0;
          blk_start[i]   <= '0;
          lost[i]        <= 1'b1;
          found[i]       <= 1'b0;
          lost_mark[i]   <= '0;
          grow_mark[i]   <= '0;
          idle_cycles[i] <= '0;
        end else if (s1_valid) begin
          blk_start[i] <= s1_start[i];
          rd_ptr[i]    <= s1_start[i] + 11'd64;
          if (s1_realign[i]) begin
            lost[i]        <= 1'b0;
            found[i]       <= 1'b0;
            grow_mark[i]   <= wr_samples[i];
            idle_cycles[i] <= '0;
          end
        end else if (lost[i]) begin
          rd_ptr[i] <= wr_samples[i];
          if (wr_samples[i] - lost_mark[i] >= 11'd64) begin
            found[i] <= 1'b1;
          end
        end else if (wr_samples[i] - grow_mark[i] >= 11'd64) begin
          grow_mark[i]   <= wr_samples[i];
          idle_cycles[i] <= '0;
        end else if (idle_cycles[i] == 10'(LOST_CYCLES - 1)) begin
          lost[i]      <= 1'b1;
          found[i]     <= 1'b0;
          lost_mark[i] <= wr_samples[i];
        end else begin
          idle_cycles[i] <= idle_cycles[i] + 10'd1;
        end
        rd_words[i] <= lost[i] ? rd_ptr[i][10:1] : blk_start[i][10:1];
      end
    end
  end

  assign cap_d_rd_words = rd_words[0];
  assign cap_t_rd_words = rd_words[1];

  // BLOCK REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_block  <= '0;
      blk_number  <= '0;
      blk_slip    <= 2'b00;
      blk_pace    <= PACE_DIRECT;
      block_timer <= '0;
      timer_due   <= 1'b0;
      slip_count  <= 1'b0;
      seq_slips   <= '0;
    end else begin
      if (start_go) begin
        block_timer <= '0;
      end else if (block_timer != 9'h1FF) begin
        block_timer <= block_timer + 9'd1;
      end
      // Decided a cycle ahead, off the start decision's path.
      timer_due <= !start_go && lost[0] && lost[1] && (block_timer >= 9'(TIMER_CYCLES - 2));
      if (s1_valid) begin
        next_block <= next_block + 1'b1;
        blk_number <= next_block;
        blk_slip   <= s1_slip;
        blk_pace   <= s1_pace;
      end
      slip_count <= s1_valid;
      if (slip_count && blk_slip == 2'b01) begin
        seq_slips <= seq_slips + 16'd1;
      end else if (slip_count && blk_slip == 2'b11) begin
        seq_slips <= seq_slips - 16'd1;
      end
    end
  end

  assign seq_block = blk_number;
  assign seq_pace = blk_pace;
  assign seq_lost = lost;

  // PASSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block   <= 1'b0;
      pass_index <= '0;
      pass_count <= '0;
    end else if (s1_valid) begin
      in_block   <= 1'b1;
      pass_index <= '0;
      pass_count <= '0;
    end else if (in_block) begin
      if (pass_count == 7'(PASS_CYCLES - 1)) begin
        pass_count <= '0;
        pass_index <= pass_index + 2'd1;
        if (pass_index == 2'd3) begin
          in_block <= 1'b0;
        end
      end else begin
        pass_count <= pass_count + 7'd1;
      end
    end
  end

  // READ ISSUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_first <= 1'b0;
      iss_last  <= 1'b0;
      iss_slot  <= '0;
      iss_ptr   <= '0;
      iss_zero  <= 2'b00;
    end else begin
      iss_valid <= in_block && (pass_count < 7'(BLOCK_SAMPLES));
      iss_first <= in_block && (pass_count == 7'd0);
      iss_last  <= in_block && (pass_count == 7'(BLOCK_SAMPLES - 1));
      iss_slot  <= pass_index;
      iss_zero  <= lost;
      for (int i = 0; i < 2; i++) begin
        iss_ptr[i] <= blk_start[i] + 11'(pass_count);
      end
    end
  end

  assign cap_d_rd_en = iss_valid;
  assign cap_d_rd_addr = iss_ptr[0][9:1];
  assign cap_t_rd_en = iss_valid;
  assign cap_t_rd_addr = iss_ptr[1][9:1];
  assign rd_first = iss_valid && iss_first;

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

  // A pass reads from its block's start, on both streams.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) rd_first |-> (iss_ptr == blk_start))
    else $error("first read of a pass is not at the block start");

  // BROADCAST PIPELINE
  // The buffers' output registers load one edge after the read edge, so the
  // controls wait one stage here and meet them at the partition ports.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      mid_first <= 1'b0;
      mid_last  <= 1'b0;
      mid_slot  <= '0;
      mid_half  <= 2'b00;
      mid_zero  <= 2'b00;
    end else begin
      mid_valid <= iss_valid;
      mid_first <= iss_valid && iss_first;
      mid_last  <= iss_valid && iss_last;
      mid_slot  <= iss_slot;
      mid_half  <= {iss_ptr[1][0], iss_ptr[0][0]};
      mid_zero  <= iss_zero;
    end
  end

  // Synthesis keeps one copy per partition, placed towards that partition's port corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= '0;
      bc_slot  <= '0;
      bc_first <= '0;
      bc_last  <= '0;
      bc_slip  <= '0;
      bc_block <= '0;
      out_half <= '0;
      out_zero <= '0;
    end else begin
      for (int p = 0; p < CORRS; p++) begin
        bc_valid[p] <= mid_valid;
        bc_slot[p]  <= mid_slot;
        bc_first[p] <= mid_first;
        bc_last[p]  <= mid_last;
        bc_slip[p]  <= blk_slip;
        bc_block[p] <= blk_number;
        out_half[p] <= mid_half;
        out_zero[p] <= mid_zero;
      end
    end
  end

  // The first read of a pass leaves on every partition's bc_first two edges later; the partition
  // adds two more, so the broadcast takes the fixed three cycles from the read edge.
  a_broadcast_first: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
      $past(rst_n, 2) |-> (bc_first == {CORRS{$past(rd_first, 2)}}))
    else $error("bc_first is not the first read of two cycles before");

  // HALF-WORD SELECT AND LOST-STREAM ZEROING
  always_comb begin
    for (int p = 0; p < CORRS; p++) begin
      bc_direct[p] = out_half[p][0] ? cap_d_rd_data[p][15:8] : cap_d_rd_data[p][7:0];
      bc_translated[p] = out_half[p][1] ? cap_t_rd_data[p][15:8] : cap_t_rd_data[p][7:0];
      if (out_zero[p][0]) begin
        bc_direct[p] = 8'd0;
      end
      if (out_zero[p][1]) begin
        bc_translated[p] = 8'd0;
      end
    end
  end

  // WORD ARRIVAL STAMPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now        <= '0;
      ring_count <= '0;
      ring_stamp <= '0;
    end else begin
      now <= now + 16'd1;
      for (int i = 0; i < 2; i++) begin
        if (cap_reset[i]) begin
          ring_count[i] <= '0;
        end else if (wr_samples[i][10:1] != ring_count[i]) begin
          ring_stamp[i][ring_count[i][3:0]] <= now;
          ring_count[i] <= ring_count[i] + 10'd1;
        end
      end
    end
  end

  // TIME OFFSET SUM
  // A block whose end word arrived more than RING words before the lookup is left out of the sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid     <= 1'b0;
      s2_end       <= '0;
      s3_valid     <= 1'b0;
      s3_stamp     <= '0;
      s3_ok        <= 2'b00;
      s3_even      <= 2'b00;
      s4_valid     <= 1'b0;
      s4_diff      <= '0;
      s5_valid     <= 1'b0;
      s5_carry     <= 1'b0;
      s5_negative  <= 1'b0;
      sum_low      <= '0;
      sum_high     <= '0;
      s6_valid     <= 1'b0;
      seq_time_sum <= '0;
    end else begin
      s2_valid <= s1_valid && s1_both;
      for (int i = 0; i < 2; i++) begin
        s2_end[i] <= s1_start[i] + 11'd63;
      end

      s3_valid <= s2_valid;
      for (int i = 0; i < 2; i++) begin
        s3_stamp[i] <= ring_stamp[i][s2_end[i][4:1]];
        s3_ok[i]    <= (10'(ring_count[i] - 10'd1 - s2_end[i][10:1]) < 10'(RING));
        s3_even[i]  <= !s2_end[i][0];
      end

      // The word is written one sample after its first sample, five core cycles.
      s4_valid <= s3_valid && (&s3_ok);
      s4_diff  <= (s3_stamp[1] - (s3_even[1] ? 16'd5 : 16'd0)) - (s3_stamp[0] - (s3_even[0] ? 16'd5 : 16'd0));

      // The 32-bit add takes two cycles, low half first, and the output changes once both are done.
      s5_valid <= s4_valid;
      s5_negative <= s4_diff[15];
      if (s4_valid) begin
        {s5_carry, sum_low} <= {1'b0, sum_low} + {1'b0, s4_diff};
      end

      s6_valid <= s5_valid;
      if (s5_valid) begin
        sum_high <= sum_high + {16{s5_negative}} + {15'd0, s5_carry};
      end

      if (s6_valid) begin
        seq_time_sum <= {sum_high, sum_low};
      end
    end
  end

  // GATE ENABLES
  always_comb begin
    for (int p = 0; p < CORRS; p++) begin
      for (int e = 0; e < ENGINES; e++) begin
        eng_want[p][e] = |slot_enable[SLOTS * p + SLOTS_PER_ENGINE * e +: SLOTS_PER_ENGINE];
      end
    end
  end

  assign array_force = array_reset || (array_hold != 3'd0);
  assign between_blocks = !in_block && !s1_valid;

  // Gates open and close only between blocks, and the next block waits until
  // the enables have been steady for two cycles. A clock stopped in a pass would
  // leave a sample in the partition's input registers, which the engine would
  // take as the middle of a pass when its clock starts again.
  always_comb begin
    turn_on_pending = 1'b0;
    for (int p = 0; p < CORRS; p++) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (eng_on[p][e]) begin
          eng_next[p][e] = eng_want[p][e] || busy_q[p] || array_force || !between_blocks;
        end else begin
          eng_next[p][e] = (eng_want[p][e] && between_blocks) || array_force;
        end
        if (eng_want[p][e] && !eng_on[p][e]) begin
          turn_on_pending = 1'b1;
        end
      end
      part_next[p] = (|eng_next[p]) || busy_q[p] || cfg_gate_req[p] || (cfg_hold[p] != 3'd0) || array_force
                     || (gate_en_part[p] && !between_blocks);
    end
  end

  // Every gate enable resets to on, so the logic behind it sees the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q        <= '0;
      array_hold    <= 3'(ARRAY_HOLD);
      cfg_hold      <= '0;
      eng_on        <= '1;
      eng_en        <= '1;
      gate_en_part  <= '1;
      gate_en_cap   <= 1'b1;
      gate_en_pkt   <= 1'b1;
      gate_en_meas  <= 1'b1;
      steady_cycles <= '0;
    end else begin
      busy_q <= busy;
      if (array_reset) begin
        array_hold <= 3'(ARRAY_HOLD);
      end else if (array_hold != 3'd0) begin
        array_hold <= array_hold - 3'd1;
      end
      for (int p = 0; p < CORRS; p++) begin
        if (cfg_gate_req[p]) begin
          cfg_hold[p] <= 3'(CFG_HOLD);
        end else if (cfg_hold[p] != 3'd0) begin
          cfg_hold[p] <= cfg_hold[p] - 3'd1;
        end
      end
      eng_on       <= eng_next;
      eng_en       <= eng_next;
      gate_en_part <= part_next;
      gate_en_cap  <= 1'b1;
      gate_en_pkt  <= 1'b1;
      gate_en_meas <= 1'b1;
      if (eng_next != eng_on) begin
        steady_cycles <= '0;
      end else if (steady_cycles != 2'd3) begin
        steady_cycles <= steady_cycles + 2'd1;
      end
    end
  end

endmodule

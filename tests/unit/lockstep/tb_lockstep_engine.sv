// Lock-step testbench of the correlator engine with release 1.2's power patches against release 1.1's on one random legal stimulus.
`timescale 1ns / 1ps

module tb_lockstep_engine;
  import ddt_pkg::*;

  // CLOCK, ENGINE GATE AND RESET
  // The gate takes its enable at the rising edge and is held open during
  // reset, as the partition's engine gate is.
  logic clk = 1'b0;
  logic eng_clk = 1'b0;
  logic gate_en = 1'b1;
  logic rst_n = 1'b0;

  always begin
    #4;
    clk = 1'b1;
    eng_clk = gate_en | ~rst_n;
    #4;
    clk = 1'b0;
    eng_clk = 1'b0;
  end

  // ENGINE INPUTS
  logic        test_mode = 1'b0;
  logic        bc_valid = 1'b0;
  logic [1:0]  bc_slot = 2'd0;
  logic        bc_first = 1'b0;
  logic        bc_last = 1'b0;
  logic [1:0]  bc_slip = 2'd0;
  logic [23:0] bc_block = 24'd0;
  logic [7:0]  bc_direct = 8'd0;
  logic [7:0]  bc_translated = 8'd0;
  logic [3:0]  loop_len = 4'd0;
  logic        wr_valid = 1'b0;
  logic [3:0]  wr_field = 4'd0;
  logic [31:0] wr_data = 32'd0;
  logic        restart = 1'b0;
  logic        upd_valid = 1'b0;
  logic [1:0]  upd_slot = 2'd0;
  logic [31:0] upd_tca_delta = 32'd0;
  logic [1:0]  upd_move = 2'd0;
  logic [23:0] upd_block = 24'd0;
  logic        trk_rd_en = 1'b0;
  logic [7:0]  trk_rd_addr = 8'd0;

  // ENGINE OUTPUTS OF EACH RELEASE
`define ENGINE_OUTPUTS(r) \
  logic        pass_done_``r; \
  logic        dir_end_``r; \
  logic        lag_end_``r; \
  logic [1:0]  ctx_slot_``r; \
  logic [23:0] ctx_block_``r; \
  logic [23:0] ctx_e_i_``r; \
  logic [23:0] ctx_e_q_``r; \
  logic [23:0] ctx_p_i_``r; \
  logic [23:0] ctx_p_q_``r; \
  logic [23:0] ctx_l_i_``r; \
  logic [23:0] ctx_l_q_``r; \
  logic [23:0] ctx_n_i_``r; \
  logic [23:0] ctx_n_q_``r; \
  logic [23:0] ctx_tn_i_``r; \
  logic [23:0] ctx_tn_q_``r; \
  logic        ctx_bank_``r; \
  logic [15:0] ctx_window_``r; \
  logic [15:0] ctx_slips_``r; \
  logic [31:0] ctx_dcode_``r; \
  logic [31:0] ctx_tcode_``r; \
  logic [31:0] ctx_dca_rate_``r; \
  logic [31:0] ctx_tca_rate_``r; \
  logic        trk_grant_``r; \
  logic [31:0] trk_rd_data_``r; \
  logic        busy_``r;

  `ENGINE_OUTPUTS(1p1)
  `ENGINE_OUTPUTS(1p2)

`define ENGINE_PORTS(r) \
    .clk (eng_clk), .rst_n (rst_n), .test_mode (test_mode), \
    .bc_valid (bc_valid), .bc_slot (bc_slot), .bc_first (bc_first), .bc_last (bc_last), \
    .bc_slip (bc_slip), .bc_block (bc_block), .bc_direct (bc_direct), .bc_translated (bc_translated), \
    .loop_len (loop_len), \
    .pass_done (pass_done_``r), .dir_end (dir_end_``r), .lag_end (lag_end_``r), \
    .ctx_slot (ctx_slot_``r), .ctx_block (ctx_block_``r), \
    .ctx_e_i (ctx_e_i_``r), .ctx_e_q (ctx_e_q_``r), .ctx_p_i (ctx_p_i_``r), .ctx_p_q (ctx_p_q_``r), \
    .ctx_l_i (ctx_l_i_``r), .ctx_l_q (ctx_l_q_``r), .ctx_n_i (ctx_n_i_``r), .ctx_n_q (ctx_n_q_``r), \
    .ctx_tn_i (ctx_tn_i_``r), .ctx_tn_q (ctx_tn_q_``r), .ctx_bank (ctx_bank_``r), \
    .ctx_window (ctx_window_``r), .ctx_slips (ctx_slips_``r), .ctx_dcode (ctx_dcode_``r), \
    .ctx_tcode (ctx_tcode_``r), .ctx_dca_rate (ctx_dca_rate_``r), .ctx_tca_rate (ctx_tca_rate_``r), \
    .wr_valid (wr_valid), .wr_field (wr_field), .wr_data (wr_data), .restart (restart), \
    .upd_valid (upd_valid), .upd_slot (upd_slot), .upd_tca_delta (upd_tca_delta), \
    .upd_move (upd_move), .upd_block (upd_block), \
    .trk_grant (trk_grant_``r), .trk_rd_en (trk_rd_en), .trk_rd_addr (trk_rd_addr), \
    .trk_rd_data (trk_rd_data_``r), .busy (busy_``r)

  ddt_1p1_engine u_1p1 (`ENGINE_PORTS(1p1));
  ddt_engine u_1p2 (`ENGINE_PORTS(1p2));

  // SUMS MACRO START STATE
  // The macros are not reset, so both take release 1.1's random contents
  // when the first reset ends.
  task automatic copy_macro_state();
    for (int a = 0; a < 256; a++) begin
      u_1p2.u_sums.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = u_1p1.u_sums.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a];
    end
    u_1p2.u_sums.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r = u_1p1.u_sums.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r;
    u_1p2.u_sums.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = u_1p1.u_sums.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r;
  endtask

  // COMPARISON
  longint unsigned cycle = 0;
  longint unsigned compared = 0;
  bit              compare_on = 1'b0;
  int              mismatches = 0;

  task automatic mismatch(string name, logic [1023:0] value_1p2, logic [1023:0] value_1p1);
    mismatches++;
    if (mismatches <= 10) begin
      $display("MISMATCH %s cycle %0d: power patches %0h, release 1.1 %0h", name, cycle, value_1p2, value_1p1);
    end
  endtask

`define CHECK_PORT(name) \
    if (name``_1p2 !== name``_1p1) mismatch(`"name`", 1024'(name``_1p2), 1024'(name``_1p1));

`define MACRO_1P1 u_1p1.u_sums.u_macro
`define MACRO_1P2 u_1p2.u_sums.u_macro

  task automatic compare();
    `CHECK_PORT(pass_done)
    `CHECK_PORT(dir_end)
    `CHECK_PORT(lag_end)
    `CHECK_PORT(ctx_slot)
    `CHECK_PORT(ctx_block)
    `CHECK_PORT(ctx_e_i)
    `CHECK_PORT(ctx_e_q)
    `CHECK_PORT(ctx_p_i)
    `CHECK_PORT(ctx_p_q)
    `CHECK_PORT(ctx_l_i)
    `CHECK_PORT(ctx_l_q)
    `CHECK_PORT(ctx_n_i)
    `CHECK_PORT(ctx_n_q)
    `CHECK_PORT(ctx_tn_i)
    `CHECK_PORT(ctx_tn_q)
    `CHECK_PORT(ctx_bank)
    `CHECK_PORT(ctx_window)
    `CHECK_PORT(ctx_slips)
    `CHECK_PORT(ctx_dcode)
    `CHECK_PORT(ctx_tcode)
    `CHECK_PORT(ctx_dca_rate)
    `CHECK_PORT(ctx_tca_rate)
    `CHECK_PORT(trk_grant)
    `CHECK_PORT(trk_rd_data)
    `CHECK_PORT(busy)

    // Macro pins, with address and data only where the port is enabled
    if (`MACRO_1P2.A_MEN !== `MACRO_1P1.A_MEN) mismatch("macro A_MEN", 1024'(`MACRO_1P2.A_MEN), 1024'(`MACRO_1P1.A_MEN));
    if (`MACRO_1P2.B_MEN !== `MACRO_1P1.B_MEN) mismatch("macro B_MEN", 1024'(`MACRO_1P2.B_MEN), 1024'(`MACRO_1P1.B_MEN));
    if (`MACRO_1P1.A_MEN && `MACRO_1P2.A_ADDR !== `MACRO_1P1.A_ADDR) begin
      mismatch("macro A_ADDR", 1024'(`MACRO_1P2.A_ADDR), 1024'(`MACRO_1P1.A_ADDR));
    end
    if (`MACRO_1P1.B_MEN && `MACRO_1P2.B_ADDR !== `MACRO_1P1.B_ADDR) begin
      mismatch("macro B_ADDR", 1024'(`MACRO_1P2.B_ADDR), 1024'(`MACRO_1P1.B_ADDR));
    end
    if (`MACRO_1P1.B_MEN && `MACRO_1P2.B_DIN !== `MACRO_1P1.B_DIN) begin
      mismatch("macro B_DIN", 1024'(`MACRO_1P2.B_DIN), 1024'(`MACRO_1P1.B_DIN));
    end
  endtask

  // RANDOM CHOICES
  function automatic bit chance(int n);
    return ($urandom % n) == 0;
  endfunction

  // Code states near the end of the code period give frequent epochs.
  function automatic bit [31:0] code_state();
    bit [9:0] index;
    index = chance(2) ? 10'(1000 + $urandom % 23) : 10'($urandom % 1023);
    return {chance(4) ? 2'b00 : 2'($urandom), 10'($urandom), 10'($urandom), index};
  endfunction

  function automatic bit [31:0] field_value(int field);
    case (field)
      SEED_PRN: return chance(4) ? 32'd0 : (chance(50) ? 32'(33 + $urandom % 31) : 32'(1 + $urandom % 32));
      SEED_DCO_RATE: return chance(4) ? $urandom : 32'hF000_0000 | ($urandom & 32'h0FFF_FFFF);
      SEED_DCO_STATE, SEED_TCO_STATE: return code_state();
      default: return $urandom;
    endcase
  endfunction

  // SEQUENCER MODEL
  // A block is four passes of 64 samples in slot order, each followed by at
  // least 8 idle cycles, then a gap of none, a few or many cycles.
  typedef enum int {GAP, PASS, TAIL} phase_t;
  phase_t    phase = GAP;
  int        count = 20;                        // gap cycles left, or samples and tail cycles issued
  int        tail_length = 8;
  int        slot = 0;
  bit [23:0] block = 24'd0;
  bit [1:0]  block_slip = 2'b00;
  bit [1:0]  block_zero = 2'b00;

  // COVERAGE COUNTS
  int passes = 0;
  int active_passes = 0;
  int idle_passes = 0;
  int drains = 0;
  int fresh_drains = 0;
  int loads_72_apart = 0;
  int lag_ends = 0;
  int dir_ends = 0;
  int slips = 0;
  int resets = 0;
  int resets_mid_pass = 0;
  int resets_after_last = 0;
  int resets_mid_drain = 0;
  int firsts_after_reset = 0;
  int writes = 0;
  int writes_at_rotation = 0;
  int restarts = 0;
  int restarts_at_rotation = 0;
  int updates = 0;
  int reads = 0;
  int gate_offs = 0;
  int prn_on = 0;
  int prn_off = 0;

  task automatic start_block();
    block++;
    slot = 0;
    block_slip = chance(6) ? (chance(2) ? 2'b01 : 2'b11) : 2'b00;
    block_zero = chance(15) ? 2'($urandom_range(3, 1)) : 2'b00;
    if (chance(50)) begin
      loop_len = chance(2) ? 4'd0 : (chance(2) ? 4'($urandom_range(2, 1)) : 4'($urandom));
    end
    if (block_slip == 2'b01 || block_slip == 2'b11) slips++;
    phase = PASS;
    count = 0;
  endtask

  task automatic broadcast();
    bc_valid = 1'b0;
    bc_first = 1'b0;
    bc_last = 1'b0;
    bc_direct = 8'($urandom);
    bc_translated = 8'($urandom);

    if (phase == GAP) begin
      if (count > 0) count--;
      if (count == 0) start_block();
    end

    if (phase == PASS) begin
      bc_valid = 1'b1;
      bc_first = count == 0;
      bc_last = count == BLOCK_SAMPLES - 1;
      if (block_zero[0]) bc_direct = 8'd0;
      if (block_zero[1]) bc_translated = 8'd0;
      count++;
      if (count == BLOCK_SAMPLES) begin
        phase = TAIL;
        count = 0;
        tail_length = PASS_CYCLES - BLOCK_SAMPLES + (chance(10) ? $urandom_range(8, 1) : 0);
      end
    end else if (phase == TAIL) begin
      count++;
      if (count == tail_length) begin
        if (slot < 3) begin
          slot++;
          phase = PASS;
          count = 0;
        end else if (chance(3)) begin
          start_block();
        end else begin
          phase = GAP;
          count = chance(20) ? $urandom_range(3000, 200) : $urandom_range(40, 1);
        end
      end
    end

    bc_slot = 2'(slot);
    bc_slip = block_slip;
    bc_block = block;
  endtask

  // TRACKING UNIT MODEL
  // Writes start in the cycle after the first pass_done after a reset. A seed set after a
  // pass end writes its fields in random order and then usually restarts;
  // single writes and restarts come at any time and often in the cycle of a
  // rotation.
  bit        write_window = 1'b0;
  int        set_left = 0;
  int        set_wait = 0;
  bit        set_restart = 1'b0;
  bit [10:0] set_written = '0;

  task automatic tracking();
    int        field;
    bit [23:0] slot_block;

    wr_valid = 1'b0;
    restart = 1'b0;
    upd_valid = 1'b0;
    trk_rd_en = 1'b0;
    if (!write_window || !rst_n || !gate_en) return;

    if (pass_done_1p1 && set_left == 0 && chance(5)) begin
      set_left = $urandom_range(11, 1);
      set_wait = $urandom_range(3, 0);
      set_restart = !chance(4);
      set_written = '0;
    end
    if (set_left > 0) begin
      if (set_wait > 0) begin
        set_wait--;
      end else begin
        do field = $urandom % 11; while (set_written[field]);
        set_written[field] = 1'b1;
        wr_valid = 1'b1;
        wr_field = 4'(field);
        wr_data = field_value(field);
        set_left--;
        set_wait = chance(3) ? $urandom_range(6, 1) : 0;
        if (set_left == 0 && set_restart) restart = 1'b1;
      end
    end

    if (!wr_valid && (chance(150) || (u_1p1.rotate && chance(3)))) begin
      field = $urandom % 11;
      wr_valid = 1'b1;
      wr_field = 4'(field);
      wr_data = field_value(field);
    end
    if (chance(300) || (u_1p1.rotate && chance(6))) restart = 1'b1;

    if (wr_valid) begin
      writes++;
      if (u_1p1.rotate) writes_at_rotation++;
      if (wr_field == SEED_PRN && wr_data[5:0] != 6'd0 && u_1p1.ring[3].prn == 6'd0) prn_on++;
      if (wr_field == SEED_PRN && wr_data[5:0] == 6'd0 && u_1p1.ring[3].prn != 6'd0) prn_off++;
    end
    if (restart) begin
      restarts++;
      if (u_1p1.rotate) restarts_at_rotation++;
    end

    // A lag update is for a block of its slot that has not started, at most 9 ahead.
    if (chance(120)) begin
      upd_valid = 1'b1;
      upd_slot = 2'($urandom);
      slot_block = (upd_slot <= u_1p1.in_slot) ? u_1p1.in_block : u_1p1.in_block - 24'd1;
      upd_block = slot_block + 24'($urandom_range(9, 1));
      upd_move = 2'($urandom);
      upd_tca_delta = $urandom;
      updates++;
    end

    if (trk_grant_1p1 && chance(3)) begin
      trk_rd_en = 1'b1;
      trk_rd_addr = 8'($urandom);
      reads++;
    end
  endtask

  // ENGINE GATE
  // Off only in a long gap once the engine is idle, and on again at least
  // four cycles before the next pass.
  task automatic gate();
    if (phase == GAP && count > 12 && !busy_1p1 && set_left == 0 && rst_n && gate_en && chance(2)) begin
      gate_en = 1'b0;
      gate_offs++;
    end
    if (phase != GAP || count <= 4 || !rst_n) gate_en = 1'b1;
  endtask

  // RESET
  // Asserted between edges and released just after a rising edge, as by the
  // partition's reset register. Resets aim at passes, at the cycle after a
  // pass's last sample and at drains. The broadcast either runs on, as in an
  // array reset, or restarts after a gap, and at times its first sample meets
  // the first edge after the release.
  int reset_cycles = 0;
  bit first_after_release = 1'b0;

  task automatic reset_step();
    if (reset_cycles > 0) begin
      reset_cycles--;
      if (reset_cycles == 0) begin
        @(posedge clk);
        #0.5;
        rst_n = 1'b1;
        if (!compare_on) copy_macro_state();
        compare_on = 1'b1;
        if (chance(4)) begin
          phase = GAP;
          count = 1;
          first_after_release = 1'b1;
        end
      end
      return;
    end
    if (chance(20000) || (u_1p1.drain_write && chance(6000)) || (u_1p1.s2_valid && chance(20000)) ||
        (u_1p1.s2_valid && !u_1p1.s1_valid && chance(40))) begin
      resets++;
      if (u_1p1.s1_valid || u_1p1.s2_valid) resets_mid_pass++;
      if (u_1p1.s2_valid && !u_1p1.s1_valid) resets_after_last++;
      if (u_1p1.drain_write) resets_mid_drain++;
      #1;
      rst_n = 1'b0;
      reset_cycles = $urandom_range(6, 1);
      write_window = 1'b0;
      set_left = 0;
      if (chance(2)) begin
        phase = GAP;
        count = $urandom_range(50, 1);
      end
    end
  endtask

  // EVENTS OF THE CYCLE
  longint unsigned last_load = 0;
  bit              load_seen = 1'b0;

  task automatic count_events();
    if (!rst_n) return;
    if (pass_done_1p1) passes++;
    if (lag_end_1p1) lag_ends++;
    if (dir_end_1p1) dir_ends++;
    if (u_1p1.s1_valid && u_1p1.s1_first) begin
      if (u_1p1.active) active_passes++;
      else idle_passes++;
    end
    if (u_1p1.rotate) begin
      if (load_seen && cycle - last_load == 72) loads_72_apart++;
      last_load = cycle;
      load_seen = 1'b1;
    end
    if (u_1p1.drain_write && u_1p1.write_lag == 5'd0) begin
      drains++;
      if (u_1p1.drain_clear) fresh_drains++;
    end
  endtask

  // MAIN LOOP
  longint unsigned cycle_limit;
  int              seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 300000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    reset_cycles = 4;

    while (cycle < cycle_limit) begin
      @(negedge clk);
      cycle++;
      if (compare_on) begin
        compare();
        compared++;
        if (mismatches != 0) begin
          $display("FAIL: seed %0d, the power patches differ from release 1.1 at cycle %0d", seed, cycle);
          $fatal(1, "lock-step mismatch");
        end
      end
      count_events();
      broadcast();
      if (first_after_release && bc_first) firsts_after_reset++;
      first_after_release = 1'b0;
      gate();
      tracking();
      if (rst_n && pass_done_1p1) write_window = 1'b1;
      reset_step();
    end

    $display("COVERAGE seed %0d cycles %0d compared %0d", seed, cycle, compared);
    $display("COVERAGE passes %0d active %0d idle %0d slips %0d", passes, active_passes, idle_passes, slips);
    $display("COVERAGE drains %0d fresh %0d loads_72_apart %0d lag_ends %0d dir_ends %0d",
             drains, fresh_drains, loads_72_apart, lag_ends, dir_ends);
    $display("COVERAGE resets %0d mid_pass %0d after_last_sample %0d mid_drain %0d first_after_release %0d",
             resets, resets_mid_pass, resets_after_last, resets_mid_drain, firsts_after_reset);
    $display("COVERAGE writes %0d at_rotation %0d restarts %0d at_rotation %0d updates %0d reads %0d prn_on %0d prn_off %0d gate_offs %0d",
             writes, writes_at_rotation, restarts, restarts_at_rotation, updates, reads, prn_on, prn_off, gate_offs);

    if (compared < cycle_limit / 2 || passes == 0 || active_passes == 0 || idle_passes == 0 || slips == 0 ||
        drains == 0 || fresh_drains == 0 || loads_72_apart == 0 || lag_ends == 0 || dir_ends == 0 ||
        resets == 0 || resets_mid_pass == 0 || resets_after_last == 0 || resets_mid_drain == 0 || firsts_after_reset == 0 ||
        writes == 0 || writes_at_rotation == 0 || restarts == 0 || restarts_at_rotation == 0 || updates == 0 ||
        reads == 0 || prn_on == 0 || prn_off == 0 || gate_offs == 0) begin
      $display("FAIL: seed %0d, the stimulus missed a case (a count above is zero)", seed);
      $fatal(1, "coverage");
    end
    $display("PASS: seed %0d, %0d cycles in lock step", seed, compared);
    $finish;
  end

endmodule

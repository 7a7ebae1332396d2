// Lock-step testbench of the correlator partition with release 1.2's power patches against release 1.1's on one random legal stimulus.
`timescale 1ns / 1ps

module tb_lockstep_corr;
  import ddt_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // PARTITION INPUTS
  logic               test_mode = 1'b0;
  logic               bc_valid = 1'b0;
  logic [1:0]         bc_slot = 2'd0;
  logic               bc_first = 1'b0;
  logic               bc_last = 1'b0;
  logic [1:0]         bc_slip = 2'd0;
  logic [23:0]        bc_block = 24'd0;
  logic [7:0]         bc_direct = 8'd0;
  logic [7:0]         bc_translated = 8'd0;
  logic [ENGINES-1:0] eng_en = '1;
  logic               cfg_valid = 1'b0;
  logic [11:0]        cfg_addr = 12'd0;
  logic [31:0]        cfg_data = 32'd0;
  logic               res_ready = 1'b1;

  // PARTITION OUTPUTS OF EACH RELEASE
  logic        busy_1p1, busy_1p2;
  logic        res_valid_1p1, res_valid_1p2;
  logic [63:0] res_data_1p1, res_data_1p2;
  logic        res_first_1p1, res_first_1p2;
  logic        res_last_1p1, res_last_1p2;
  logic [1:0]  scan_out_1p1, scan_out_1p2;

`define PARTITION_PORTS(r) \
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .scan_en (1'b0), .scan_in (2'b00), .scan_out (scan_out_``r), \
    .bc_valid (bc_valid), .bc_slot (bc_slot), .bc_first (bc_first), .bc_last (bc_last), .bc_slip (bc_slip), \
    .bc_block (bc_block), .bc_direct (bc_direct), .bc_translated (bc_translated), .eng_en (eng_en), .busy (busy_``r), \
    .cfg_valid (cfg_valid), .cfg_addr (cfg_addr), .cfg_data (cfg_data), \
    .res_valid (res_valid_``r), .res_data (res_data_``r), .res_first (res_first_``r), .res_last (res_last_``r), \
    .res_ready (res_ready)

  ddt_1p1_corr u_1p1 (`PARTITION_PORTS(1p1));
  ddt_corr u_1p2 (`PARTITION_PORTS(1p2));

  // MACRO START STATE
  // The macros are not reset, so all take release 1.1's random contents when
  // the first reset ends.
`define COPY_SUMS(e) \
    for (int a = 0; a < 256; a++) begin \
      u_1p2.g_engine[e].u_engine.u_sums.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = \
        u_1p1.g_engine[e].u_engine.u_sums.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]; \
    end \
    u_1p2.g_engine[e].u_engine.u_sums.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r = \
      u_1p1.g_engine[e].u_engine.u_sums.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r; \
    u_1p2.g_engine[e].u_engine.u_sums.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = \
      u_1p1.g_engine[e].u_engine.u_sums.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r;

  task automatic copy_macro_state();
    `COPY_SUMS(0)
    `COPY_SUMS(1)
    for (int a = 0; a < 512; a++) begin
      u_1p2.u_track.g_store_512.u_store.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] =
        u_1p1.u_track.g_store_512.u_store.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
    end
    u_1p2.u_track.g_store_512.u_store.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r =
      u_1p1.u_track.g_store_512.u_store.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r;
  endtask

  // COMPARISON
  // The partition's ports, the engines' ports towards the tracking unit and
  // the pins of each engine's sums macro are compared in every cycle.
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
`define CHECK_ENGINES(name) \
    if (u_1p2.name !== u_1p1.name) mismatch(`"engine name`", 1024'(u_1p2.name), 1024'(u_1p1.name));

  task automatic check_macro(int e, logic men_1p2, logic men_1p1, logic [7:0] addr_1p2, logic [7:0] addr_1p1, string port);
    if (men_1p2 !== men_1p1) mismatch($sformatf("engine %0d macro %s_MEN", e, port), 1024'(men_1p2), 1024'(men_1p1));
    if (men_1p1 && addr_1p2 !== addr_1p1) mismatch($sformatf("engine %0d macro %s_ADDR", e, port), 1024'(addr_1p2), 1024'(addr_1p1));
  endtask

`define CHECK_MACRO(e) \
    check_macro(e, u_1p2.g_engine[e].u_engine.u_sums.u_macro.A_MEN, u_1p1.g_engine[e].u_engine.u_sums.u_macro.A_MEN, \
                u_1p2.g_engine[e].u_engine.u_sums.u_macro.A_ADDR, u_1p1.g_engine[e].u_engine.u_sums.u_macro.A_ADDR, "A"); \
    check_macro(e, u_1p2.g_engine[e].u_engine.u_sums.u_macro.B_MEN, u_1p1.g_engine[e].u_engine.u_sums.u_macro.B_MEN, \
                u_1p2.g_engine[e].u_engine.u_sums.u_macro.B_ADDR, u_1p1.g_engine[e].u_engine.u_sums.u_macro.B_ADDR, "B"); \
    if (u_1p1.g_engine[e].u_engine.u_sums.u_macro.B_MEN && \
        u_1p2.g_engine[e].u_engine.u_sums.u_macro.B_DIN !== u_1p1.g_engine[e].u_engine.u_sums.u_macro.B_DIN) begin \
      mismatch($sformatf("engine %0d macro B_DIN", e), 1024'(u_1p2.g_engine[e].u_engine.u_sums.u_macro.B_DIN), \
               1024'(u_1p1.g_engine[e].u_engine.u_sums.u_macro.B_DIN)); \
    end

  task automatic compare();
    `CHECK_PORT(busy)
    `CHECK_PORT(res_valid)
    `CHECK_PORT(res_data)
    `CHECK_PORT(res_first)
    `CHECK_PORT(res_last)
    `CHECK_PORT(scan_out)
    `CHECK_ENGINES(pass_done)
    `CHECK_ENGINES(dir_end)
    `CHECK_ENGINES(lag_end)
    `CHECK_ENGINES(ctx_slot)
    `CHECK_ENGINES(ctx_block)
    `CHECK_ENGINES(ctx_e_i)
    `CHECK_ENGINES(ctx_e_q)
    `CHECK_ENGINES(ctx_p_i)
    `CHECK_ENGINES(ctx_p_q)
    `CHECK_ENGINES(ctx_l_i)
    `CHECK_ENGINES(ctx_l_q)
    `CHECK_ENGINES(ctx_n_i)
    `CHECK_ENGINES(ctx_n_q)
    `CHECK_ENGINES(ctx_tn_i)
    `CHECK_ENGINES(ctx_tn_q)
    `CHECK_ENGINES(ctx_bank)
    `CHECK_ENGINES(ctx_window)
    `CHECK_ENGINES(ctx_slips)
    `CHECK_ENGINES(ctx_dcode)
    `CHECK_ENGINES(ctx_tcode)
    `CHECK_ENGINES(ctx_dca_rate)
    `CHECK_ENGINES(ctx_tca_rate)
    `CHECK_ENGINES(trk_grant)
    `CHECK_ENGINES(trk_rd_data)
    `CHECK_ENGINES(eng_busy)
    `CHECK_MACRO(0)
    `CHECK_MACRO(1)
  endtask

  // RANDOM CHOICES
  function automatic bit chance(int n);
    return ($urandom % n) == 0;
  endfunction

  function automatic bit [31:0] code_state();
    bit [9:0] index;
    index = chance(2) ? 10'(1000 + $urandom % 23) : 10'($urandom % 1023);
    return {2'($urandom), 10'($urandom) | 10'd1, 10'h3FF, index};
  endfunction

  // CONFIGURATION QUEUE
  bit [11:0] queue_addr[$];
  bit [31:0] queue_data[$];
  int        queue_wait = 0;
  int        seed_sets = 0;

  task automatic push(bit [11:0] addr, bit [31:0] data);
    queue_addr.push_back(addr);
    queue_data.push_back(data);
  endtask

  // SEQUENCER MODEL
  typedef enum int {GAP, PASS, TAIL} phase_t;
  phase_t    phase = GAP;
  int        count = 40;                        // gap cycles left, or samples and tail cycles issued
  int        slot = 0;
  bit [23:0] block = 24'd0;
  bit [1:0]  block_slip = 2'b00;
  bit [1:0]  block_zero = 2'b00;

  task automatic seed_slot(int seed_slot_index);
    bit [11:0] base;
    base = {5'd0, 3'(seed_slot_index), 4'd0};
    push(base | SEED_PRN, chance(8) ? 32'd0 : 32'(1 + $urandom % 32));
    push(base | SEED_DCA_RATE, $urandom % 32'h0010_0000);
    push(base | SEED_DCA_PHASE, $urandom);
    push(base | SEED_DCO_RATE, 32'hFFC0_0000 + ($urandom % 32'h0001_0000) - 32'h0000_8000);
    push(base | SEED_DCO_FRAC, $urandom);
    push(base | SEED_DCO_STATE, code_state());
    push(base | SEED_TCA_OFFSET, $urandom % 32'h0010_0000);
    push(base | SEED_TCA_PHASE, $urandom);
    push(base | SEED_TCO_FRAC, $urandom);
    push(base | SEED_TCO_STATE, {1'b0, code_state()});
    push(base | SEED_WINDOW, 32'($urandom % 64));
    push(base | SEED_START_BLOCK, 32'(block + 24'($urandom % 5)));
    push(base | SEED_COMMIT, 32'd0);
    seed_sets++;
  endtask

  task automatic loop_registers();
    push(REG_GAIN_CARRIER, $urandom);
    push(REG_GAIN_CODE, $urandom);
    push(REG_LOOP, {15'd0, 1'($urandom), 2'd0, 4'($urandom), 6'($urandom % 4), chance(3) ? 4'd1 : 4'd0});
  endtask

  // GATE STATE, AS THE SEQUENCER KEEPS IT
  bit [ENGINES-1:0] gate_wanted = '1;
  logic             busy_seen = 1'b0;
  int               hold_open = 0;

  task automatic start_block();
    block++;
    slot = 0;
    block_slip = chance(8) ? (chance(2) ? 2'b01 : 2'b11) : 2'b00;
    block_zero = chance(20) ? 2'($urandom_range(3, 1)) : 2'b00;
    if (chance(40)) seed_slot($urandom % SLOTS);
    if (chance(200)) loop_registers();
    if (chance(40)) gate_wanted = ENGINES'($urandom);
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
      end
    end else if (phase == TAIL) begin
      count++;
      if (count == PASS_CYCLES - BLOCK_SAMPLES) begin
        if (slot < 3) begin
          slot++;
          phase = PASS;
          count = 0;
        end else begin
          phase = GAP;
          count = chance(3) ? 1 : (chance(30) ? $urandom_range(2000, 100) : $urandom_range(40, 1));
        end
      end
    end

    bc_slot = 2'(slot);
    bc_slip = block_slip;
    bc_block = block;
  endtask

  // ENGINE GATES
  // Gates change only in a gap with at least four cycles to the next block,
  // and close only once the registered busy is low.
  int gate_changes = 0;

  task automatic gate();
    logic [ENGINES-1:0] next;
    next = eng_en;
    if (hold_open > 0 || !rst_n) begin
      next = '1;
    end else if (phase == GAP && count >= 4) begin
      for (int e = 0; e < ENGINES; e++) begin
        next[e] = gate_wanted[e] | (eng_en[e] & busy_seen);
      end
    end
    if (next != eng_en) gate_changes++;
    eng_en = next;
  endtask

  task automatic configure();
    cfg_valid = 1'b0;
    if (!rst_n || hold_open > 0) return;
    if (queue_wait > 0) begin
      queue_wait--;
      return;
    end
    if (queue_addr.size() != 0) begin
      cfg_valid = 1'b1;
      cfg_addr = queue_addr.pop_front();
      cfg_data = queue_data.pop_front();
      queue_wait = chance(2) ? 0 : $urandom_range(5, 1);
    end
  endtask

  // RESET
  // A first sample must not meet the release of the partition's reset
  // register, because no port takes a transfer while in reset. After each
  // reset the loop registers and most slots are seeded again.
  int reset_cycles = 0;
  int resets = 0;
  int resets_mid_pass = 0;
  int resets_mid_drain = 0;

  function automatic bit first_soon();
    if (bc_first) return 1'b1;
    case (phase)
      GAP: return count <= 4;
      PASS: return count == 0;
      default: return (PASS_CYCLES - BLOCK_SAMPLES) - count <= 4;
    endcase
  endfunction

  task automatic reset_step();
    if (reset_cycles > 0) begin
      if (reset_cycles > 1 || !first_soon()) reset_cycles--;
      if (reset_cycles == 0) begin
        rst_n = 1'b1;
        if (!compare_on) copy_macro_state();
        compare_on = 1'b1;
        hold_open = 4;
        queue_addr.delete();
        queue_data.delete();
        loop_registers();
        for (int s = 0; s < SLOTS; s++) begin
          if (!chance(3)) seed_slot(s);
        end
      end
      return;
    end
    if (chance(20000) || (u_1p1.g_engine[0].u_engine.drain_write && chance(3000))) begin
      resets++;
      if (u_1p1.g_engine[0].u_engine.s1_valid) resets_mid_pass++;
      if (u_1p1.g_engine[0].u_engine.drain_write) resets_mid_drain++;
      #1;
      rst_n = 1'b0;
      reset_cycles = $urandom_range(6, 1);
      if (chance(2)) begin
        phase = GAP;
        count = $urandom_range(50, 1);
      end
    end
  endtask

  // EVENTS OF THE CYCLE
  int passes = 0;
  int drains = 0;
  int lag_ends = 0;
  int records = 0;
  int beats = 0;
  int writes = 0;
  int restarts = 0;
  int updates = 0;

  task automatic count_events();
    if (!rst_n) return;
    for (int e = 0; e < ENGINES; e++) begin
      if (u_1p1.pass_done[e]) passes++;
      if (u_1p1.lag_end[e]) lag_ends++;
      if (u_1p1.wr_valid[e]) writes++;
      if (u_1p1.restart[e]) restarts++;
      if (u_1p1.upd_valid[e]) updates++;
    end
    if (u_1p1.g_engine[0].u_engine.drain_write && u_1p1.g_engine[0].u_engine.write_lag == 5'd0) drains++;
    if (u_1p1.g_engine[1].u_engine.drain_write && u_1p1.g_engine[1].u_engine.write_lag == 5'd0) drains++;
    if (res_valid_1p1 && res_ready) begin
      beats++;
      if (res_first_1p1) records++;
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
      busy_seen = busy_1p1;
      if (hold_open > 0) hold_open--;
      broadcast();
      configure();
      gate();
      res_ready = chance(50) ? 1'b0 : (res_ready ? !chance(20) : chance(3));
      reset_step();
    end

    $display("COVERAGE seed %0d cycles %0d compared %0d", seed, cycle, compared);
    $display("COVERAGE passes %0d drains %0d lag_ends %0d records %0d beats %0d", passes, drains, lag_ends, records, beats);
    $display("COVERAGE resets %0d mid_pass %0d mid_drain %0d gate_changes %0d seed_sets %0d", resets, resets_mid_pass,
             resets_mid_drain, gate_changes, seed_sets);
    $display("COVERAGE writes %0d restarts %0d updates %0d", writes, restarts, updates);

    if (compared < cycle_limit / 2 || passes == 0 || drains == 0 || lag_ends == 0 || records == 0 || resets == 0 ||
        resets_mid_pass == 0 || resets_mid_drain == 0 || gate_changes == 0 || writes == 0 || restarts == 0 || updates == 0) begin
      $display("FAIL: seed %0d, the stimulus missed a case (a count above is zero)", seed);
      $fatal(1, "coverage");
    end
    $display("PASS: seed %0d, %0d cycles in lock step", seed, compared);
    $finish;
  end

endmodule

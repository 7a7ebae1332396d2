// Partition testbench of the seed-load, record, slot-number and reset rules, checked at the ports alone.
`timescale 1ns / 1ps

module tb_partition_rules;
  import ddt_pkg::*;

  localparam int BLOCK_PASSES = 4;
  localparam int BLOCK_LENGTH = BLOCK_PASSES * PASS_CYCLES;   // blocks back to back
  localparam int RESET_CYCLES = 16;                           // array reset length
  localparam bit [31:0] NOMINAL_CODE_RATE = 32'h0A3D_70A4;    // 2^32 / 25, rounded

  // CLOCK AND PORTS
  logic    clk = 1'b0;
  realtime half_period = 4.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) half_period = period / 2.0;
  end

  always #(half_period) clk = ~clk;

  logic               rst_n = 1'b0;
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
  logic               busy;
  logic               cfg_valid = 1'b0;
  logic [11:0]        cfg_addr = 12'd0;
  logic [31:0]        cfg_data = 32'd0;
  logic               res_valid;
  logic [63:0]        res_data;
  logic               res_first;
  logic               res_last;
  logic               res_ready = 1'b0;
  logic [1:0]         scan_out;

  ddt_corr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .bc_valid      (bc_valid),
    .bc_slot       (bc_slot),
    .bc_first      (bc_first),
    .bc_last       (bc_last),
    .bc_slip       (bc_slip),
    .bc_block      (bc_block),
    .bc_direct     (bc_direct),
    .bc_translated (bc_translated),
    .eng_en        (eng_en),
    .busy          (busy),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_first     (res_first),
    .res_last      (res_last),
    .res_ready     (res_ready)
  );

  // CHECK COUNTS
  longint unsigned cycle = 0;
  int errors = 0;
  int case_errors = 0;

  task automatic fail(string text);
    errors++;
    case_errors++;
    if (case_errors <= 120) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // PLAN
  // Passes, writes and eng_en changes are planned in absolute cycles before a
  // scenario runs, and the driver below plays them.

  longint unsigned pass_start[$];
  bit [23:0]       pass_block[$];
  bit [1:0]        pass_slot[$];
  int              pass_next = 0;
  int              extra_gap[int];      // idle cycles added before a block, by block number
  int              pass_gap[int];       // idle cycles added before a pass, by 4 x block + engine slot
  bit [1:0]        slip_plan[int];      // bc_slip of a block, by block number

  bit [11:0]       write_addr[longint unsigned];
  bit [31:0]       write_data[longint unsigned];
  bit [ENGINES-1:0] enable_plan[longint unsigned];

  bit [7:0]        sample_direct[$];    // one block's 64 samples each, by block index
  bit [7:0]        sample_translated[$];
  bit              random_samples = 1'b1;

  function automatic void clear_plan();
    pass_start.delete();
    pass_block.delete();
    pass_slot.delete();
    pass_next = 0;
    extra_gap.delete();
    pass_gap.delete();
    slip_plan.delete();
    write_addr.delete();
    write_data.delete();
    enable_plan.delete();
  endfunction

  // Blocks back to back from the first pass at start, passes 72 cycles apart.
  function automatic void plan_blocks(bit [23:0] first_block, int blocks, longint unsigned start);
    longint unsigned at;
    at = start;
    for (int k = 0; k < blocks; k++) begin
      bit [23:0] number;
      number = first_block + 24'(k);
      if (extra_gap.exists(int'(number))) at += longint'(extra_gap[int'(number)]);
      for (int s = 0; s < BLOCK_PASSES; s++) begin
        if (pass_gap.exists(4 * int'(number) + s)) at += longint'(pass_gap[4 * int'(number) + s]);
        pass_start.push_back(at);
        pass_block.push_back(number);
        pass_slot.push_back(2'(s));
        at += PASS_CYCLES;
      end
    end
  endfunction

  function automatic longint unsigned pass_at(bit [23:0] block, int engine_slot);
    foreach (pass_start[i]) begin
      if (pass_block[i] == block && pass_slot[i] == 2'(engine_slot)) return pass_start[i];
    end
    $fatal(1, "no pass of block %0d slot %0d in the plan", block, engine_slot);
    return 0;
  endfunction

  function automatic longint unsigned plan_end();
    return pass_start[pass_start.size() - 1] + PASS_CYCLES;
  endfunction

  function automatic void write_at(longint unsigned at, bit [11:0] addr, bit [31:0] data);
    while (write_addr.exists(at)) at++;
    write_addr[at] = addr;
    write_data[at] = data;
  endfunction

  function automatic void write_exact(longint unsigned at, bit [11:0] addr, bit [31:0] data);
    if (write_addr.exists(at)) $fatal(1, "two writes planned for cycle %0d", at);
    write_addr[at] = addr;
    write_data[at] = data;
  endfunction

  // SEED SETS
  typedef struct {
    bit [5:0]  prn;
    bit [31:0] dca_rate;
    bit [31:0] dca_phase;
    bit [31:0] dco_rate;
    bit [31:0] dco_frac;
    bit [31:0] dco_state;
    bit [31:0] tca_offset;
    bit [31:0] tca_phase;
    bit [31:0] tco_frac;
    bit [31:0] tco_state;
    bit [15:0] window;
    bit [23:0] start;
  } seeds_t;

  function automatic bit [11:0] slot_address(int slot, bit [3:0] index);
    return 12'((slot << 4) | int'(index));
  endfunction

  // The translated code starts a few chips before its epoch, so that the
  // first lag interval ends within a few blocks of the load.
  function automatic seeds_t quick_seeds(bit [5:0] prn, bit [23:0] start);
    seeds_t seeds;
    seeds.prn        = prn;
    seeds.dca_rate   = $urandom % 32'h0010_0000;
    seeds.dca_phase  = $urandom;
    seeds.dco_rate   = NOMINAL_CODE_RATE + ($urandom % 32'h0000_4000) - 32'h0000_2000;
    seeds.dco_frac   = $urandom;
    seeds.dco_state  = {2'($urandom), 10'($urandom) | 10'd1, 10'h3FF, 10'($urandom % 1023)};
    seeds.tca_offset = $urandom % 32'h0004_0000;
    seeds.tca_phase  = $urandom;
    seeds.tco_frac   = $urandom;
    seeds.tco_state  = {2'b00, 10'($urandom) | 10'd1, 10'h3FF, 10'(1008 + $urandom % 15)};
    seeds.window     = 16'($urandom % 64) - 16'd8;
    seeds.start      = start;
    return seeds;
  endfunction

  // The registers of a set, spacing cycles apart from at, and no COMMIT.
  function automatic longint unsigned write_seeds(int slot, seeds_t seeds, longint unsigned at, int spacing = 2);
    bit [31:0] values[12];
    values = '{32'(seeds.prn), seeds.dca_rate, seeds.dca_phase, seeds.dco_rate, seeds.dco_frac, seeds.dco_state,
               seeds.tca_offset, seeds.tca_phase, seeds.tco_frac, seeds.tco_state, 32'(seeds.window), 32'(seeds.start)};
    for (int index = 0; index < 12; index++) begin
      write_at(at, slot_address(slot, 4'(index)), values[index]);
      at += longint'(spacing);
    end
    return at;
  endfunction

  function automatic void commit_exact(int slot, longint unsigned at);
    write_exact(at, slot_address(slot, SEED_COMMIT), 32'd0);
  endfunction

  // First block b at or after from with (b - start) mod 2^24 < 2^23.
  function automatic bit [23:0] load_block(bit [23:0] start, bit [23:0] from);
    bit [23:0] difference;
    difference = from - start;
    return difference[23] ? start : from;
  endfunction

  // EXPECTED FIRST RECORD
  // With loops off and no slips each pass moves both code replicas by 64
  // steps of the code rate, so the interval end and the code phases follow
  // from the seeds alone.
  typedef struct {
    bit [23:0] block;
    bit [31:0] direct_code;
    bit [31:0] translated_code;
  } first_t;

  function automatic bit [31:0] code_after(bit [31:0] state, bit [31:0] frac, bit [31:0] rate, int passes, int extra = 0);
    longint unsigned total;
    int unsigned     index;
    total = longint'(frac) + (longint'(passes) * 64 + longint'(extra)) * longint'(rate);
    index = (int'(state[9:0]) + int'(total >> 32)) % 1023;
    return {10'(index), total[31:10]};
  endfunction

  // A slip of +1 or -1 in the slot's pass slip_pass (1 is the load pass, which
  // takes none) gives the translated replica one step more or one fewer.
  function automatic first_t first_record(seeds_t seeds, bit [23:0] loaded, int slip = 0, int slip_pass = 0);
    first_t expect_first;
    int     passes;
    int     extra;
    passes = 1;
    extra = 0;
    while (((longint'(seeds.tco_frac) + (longint'(passes) * 64 + longint'(extra)) * longint'(seeds.dco_rate)) >> 32)
           < longint'(1023 - int'(seeds.tco_state[9:0]))) begin
      passes++;
      if (passes == slip_pass) extra = slip;
    end
    expect_first.block = loaded + 24'(passes - 1);
    expect_first.direct_code = code_after(seeds.dco_state, seeds.dco_frac, seeds.dco_rate, passes);
    expect_first.translated_code = code_after(seeds.tco_state, seeds.tco_frac, seeds.dco_rate, passes, extra);
    return expect_first;
  endfunction

  // RECORDS AT THE PORT
  typedef struct {
    bit [63:0]       beat[5];
    longint unsigned at;
  } record_t;

  record_t records[$];
  bit [63:0] beats_in[5];
  int        beat_count = 0;
  int        after_last = 2;
  int        protocol_errors = 0;
  bit        granting = 1'b0;
  int        grant_wait = 0;

  function automatic bit       rec_first(record_t r); return r.beat[0][63]; endfunction
  function automatic bit [5:0] rec_prn(record_t r); return r.beat[0][59:54]; endfunction
  function automatic bit [23:0] rec_block(record_t r); return r.beat[0][53:30]; endfunction
  function automatic bit [3:0] rec_slot(record_t r); return {r.beat[4][32], r.beat[0][62:60]}; endfunction

  // A beat moves when res_valid is high and res_ready was high the cycle before.
  task automatic watch_results();
    bit moved;
    moved = res_valid && res_ready;
    if (!rst_n) begin
      beat_count = 0;
      granting = 1'b0;
      res_ready = 1'b0;
      return;
    end

    if (res_valid && after_last < 2) begin
      protocol_errors++;
      fail("res_valid within two cycles after res_last");
    end
    if (beat_count > 0 && !res_valid) begin
      protocol_errors++;
      fail($sformatf("beat %0d of a record missing", beat_count));
      beat_count = 0;
    end
    if (moved) begin
      if (res_first != (beat_count == 0) || res_last != (beat_count == 4)) begin
        protocol_errors++;
        fail($sformatf("beat %0d has res_first %0b res_last %0b", beat_count, res_first, res_last));
      end
      beats_in[beat_count] = res_data;
      beat_count++;
      if (beat_count == 5) begin
        record_t r;
        r.beat = beats_in;
        r.at = cycle;
        records.push_back(r);
        beat_count = 0;
        after_last = 0;
        granting = 1'b0;
      end
    end else if (after_last < 2) begin
      after_last++;
    end

    // GRANT, AS THE MEASUREMENT PATH GIVES IT
    if (!granting && res_valid && res_first && beat_count == 0) begin
      if (grant_wait == 0) grant_wait = 1 + $urandom % 4;
      grant_wait--;
      if (grant_wait == 0) granting = 1'b1;
    end
    res_ready = granting;
  endtask

  // DRIVER
  bit [7:0] block_direct[64];
  bit [7:0] block_translated[64];

  // Every case ends on its own plan, so the watchdog only stops a bench that
  // loops; +watchdog_cycles changes its limit.
  longint unsigned watchdog_cycles = 64'd50_000_000;

  initial void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));

  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $fatal(1, "watchdog");
    end
    watch_results();

    bc_valid = 1'b0;
    bc_first = 1'b0;
    bc_last = 1'b0;
    bc_direct = 8'($urandom);
    bc_translated = 8'($urandom);
    while (pass_next < pass_start.size() && cycle >= pass_start[pass_next] + BLOCK_SAMPLES) pass_next++;

    // Between passes bc_slot names the next pass, as the sequencer drives it.
    // Past the plan it names the slot after the last one, and 0 once the plan
    // is cleared.
    if (pass_next < pass_start.size()) bc_slot = pass_slot[pass_next];
    else if (pass_start.size() > 0) bc_slot = pass_slot[pass_start.size() - 1] + 2'd1;
    else bc_slot = 2'd0;
    if (pass_next < pass_start.size() && cycle >= pass_start[pass_next]) begin
      int n;
      n = int'(cycle - pass_start[pass_next]);
      bc_valid = 1'b1;
      bc_first = n == 0;
      bc_last = n == BLOCK_SAMPLES - 1;
      bc_block = pass_block[pass_next];
      bc_slip = slip_plan.exists(int'(pass_block[pass_next])) ? slip_plan[int'(pass_block[pass_next])] : 2'b00;
      if (n == 0 && pass_slot[pass_next] == 2'd0) begin
        for (int k = 0; k < 64; k++) begin
          block_direct[k] = 8'($urandom);
          block_translated[k] = 8'($urandom);
        end
        if (!random_samples) begin
          int index;
          index = pass_next / BLOCK_PASSES;
          for (int k = 0; k < 64; k++) begin
            block_direct[k] = sample_direct[64 * index + k];
            block_translated[k] = sample_translated[64 * index + k];
          end
        end
      end
      bc_direct = block_direct[n];
      bc_translated = block_translated[n];
    end

    cfg_valid = 1'b0;
    if (write_addr.exists(cycle)) begin
      cfg_valid = 1'b1;
      cfg_addr = write_addr[cycle];
      cfg_data = write_data[cycle];
    end

    if (enable_plan.exists(cycle)) eng_en = enable_plan[cycle];
  end

  task automatic run_until(longint unsigned at);
    while (cycle < at) @(negedge clk);
  endtask

  // Partition reset with the broadcast stopped; every engine enabled again.
  task automatic quiet_reset();
    clear_plan();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    eng_en = '1;
    rst_n = 1'b1;
    records.delete();
    repeat (4) @(negedge clk);
  endtask

  // SEED LOAD CHECK
  // The slot's first record after the load has the first flag, the block
  // and code phases of the seeds advanced from the load block, the seeds'
  // PRN, window and rates, and no slips.
  function automatic int find_record(bit [5:0] prn, longint unsigned after);
    foreach (records[i]) begin
      if (records[i].at > after && rec_prn(records[i]) == prn) return i;
    end
    return -1;
  endfunction

  task automatic check_load(string name, int slot, seeds_t seeds, bit [23:0] loaded, longint unsigned after);
    int i;
    i = find_record(seeds.prn, after);
    if (i < 0) begin
      fail($sformatf("%s: slot %0d PRN %0d sent no record (should have loaded at block %0d, record of block %0d)",
                     name, slot, seeds.prn, loaded, first_record(seeds, loaded).block));
      return;
    end
    check_record(name, slot, seeds, loaded, records[i]);
  endtask

  // Passes from the load pass (1) to the one with the slot's first direct
  // epoch, at L = 1.
  function automatic int first_direct_pass(seeds_t seeds);
    int passes;
    passes = 1;
    while (((longint'(seeds.dco_frac) + longint'(passes) * 64 * longint'(seeds.dco_rate)) >> 32)
           < longint'(1023 - int'(seeds.dco_state[9:0]))) passes++;
    return passes;
  endfunction

  task automatic check_record(string name, int slot, seeds_t seeds, bit [23:0] loaded, record_t r, int slip = 0,
                              int slip_pass = 0);
    first_t    expect_first;
    bit [15:0] window;
    expect_first = first_record(seeds, loaded, slip, slip_pass);
    window = seeds.window - 16'(slip);

    // A record ahead of the first direct interval end carries the prompt and
    // noise powers of a loaded slot, which read as 0 until written.
    if (expect_first.block - loaded < 24'(first_direct_pass(seeds) - 1)
        && (r.beat[3][15:0] != 16'd0 || r.beat[4][31:0] != 32'd0)) begin
      fail($sformatf("%s: slot %0d PRN %0d first record of block %0d, before the first direct epoch (block %0d), has direct noise power %0d and prompt power %0d, not 0",
                     name, slot, rec_prn(r), rec_block(r), loaded + 24'(first_direct_pass(seeds) - 1), r.beat[3][15:0],
                     r.beat[4][31:0]));
    end
    if (!rec_first(r) || rec_prn(r) != seeds.prn || rec_block(r) != expect_first.block
        || r.beat[1] != {expect_first.direct_code, expect_first.translated_code}
        || r.beat[0][29:14] != window || r.beat[2] != {seeds.dca_rate, seeds.dca_rate + seeds.tca_offset}
        || r.beat[4][63:48] != 16'(slip) || r.beat[4][47:33] != 15'd0 || rec_slot(r) != 4'(slot)) begin
      fail($sformatf("%s: slot %0d PRN %0d first record: block %0d first %0b codes %08h %08h window %0d rates %08h %08h slips %0d slot %0d",
                     name, slot, rec_prn(r), rec_block(r), rec_first(r), r.beat[1][63:32], r.beat[1][31:0],
                     $signed(r.beat[0][29:14]), r.beat[2][63:32], r.beat[2][31:0], $signed(r.beat[4][63:48]), rec_slot(r)));
      fail($sformatf("%s: slot %0d PRN %0d should be: loaded at block %0d, record of block %0d first 1 codes %08h %08h window %0d rates %08h %08h slips %0d",
                     name, slot, seeds.prn, loaded, expect_first.block, expect_first.direct_code,
                     expect_first.translated_code, $signed(window), seeds.dca_rate, seeds.dca_rate + seeds.tca_offset, slip));
    end
  endtask

  task automatic check_no_record(string name, bit [5:0] prn, longint unsigned after);
    int i;
    i = find_record(prn, after);
    if (i >= 0) begin
      fail($sformatf("%s: a record with PRN %0d (block %0d, first %0b) from a set that should not have loaded",
                     name, prn, rec_block(records[i]), rec_first(records[i])));
    end
  endtask

  function automatic string slot_state(int running);
    if (running != 0) return "running";
    return "idle";
  endfunction

  // CASE: COMMIT DISTANCE
  // Slot s (idle, or running on an earlier set) has its registers written
  // early and its COMMIT d cycles before its bc_first of block start, for d
  // on both sides of the end of its pass in block start - 1 (at 224).
  int commit_distances[] = '{1, 2, 3, 5, 8, 20, 64, 71, 72, 73, 100, 150, 200, 222, 223, 224, 225, 226, 260, 300, 500};

  task automatic case_commit_distance();
    int scenario = 0;
    foreach (commit_distances[i]) begin
      for (int running = 0; running < 2; running++) begin
        int        slot;
        bit [23:0] first_block;
        bit [23:0] start;
        seeds_t    old_set;
        seeds_t    seeds;
        longint unsigned at;
        longint unsigned commit;
        string     name;
        scenario++;
        slot = scenario % SLOTS;
        first_block = 24'(1000 + 37 * scenario);
        start = first_block + 24'(6 + running * 4);
        name = $sformatf("COMMIT %0d cycles before slot %0d's pass of block %0d, %s slot", commit_distances[i], slot, start,
                         slot_state(running));
        quiet_reset();
        at = cycle + 10;
        plan_blocks(first_block, 16 + running * 4, at + 600);
        if (running) begin
          old_set = quick_seeds(6'(20 + scenario % 10), first_block + 1);
          at = write_seeds(slot, old_set, at);
          commit_exact(slot, at);
        end
        seeds = quick_seeds(6'(1 + scenario % 19), start);
        commit = pass_at(start, slot % 4) - longint'(commit_distances[i]);
        void'(write_seeds(slot, seeds, pass_at(start, slot % 4) - 700));
        commit_exact(slot, commit);
        run_until(plan_end() + 1000);
        check_load(name, slot, seeds, start, commit);
      end
    end
  endtask

  // CASE: REPLACED SET
  // A set pending for block start is replaced, after the slot's pass of
  // start - 1 and before its pass of start, by one for start + 2. The old
  // set's translated epoch falls in its load pass, so a load at start would
  // send a record of block start.
  int replace_distances[] = '{2, 30, 100, 200, 210};

  task automatic case_replaced_set();
    int scenario = 0;
    foreach (replace_distances[i]) begin
      for (int running = 0; running < 2; running++) begin
        int        slot;
        bit [23:0] first_block;
        bit [23:0] start;
        seeds_t    old_set;
        seeds_t    replaced;
        seeds_t    seeds;
        longint unsigned at;
        longint unsigned commit;
        string     name;
        scenario++;
        slot = (3 * scenario + 2) % SLOTS;
        first_block = 24'(2000 + 41 * scenario);
        start = first_block + 24'(6 + running * 4);
        name = $sformatf("set for block %0d replaced %0d cycles before slot %0d's pass, %s slot", start,
                         replace_distances[i], slot, slot_state(running));
        quiet_reset();
        at = cycle + 10;
        plan_blocks(first_block, 18 + running * 4, at + 600);
        if (running) begin
          old_set = quick_seeds(6'd30, first_block + 1);
          at = write_seeds(slot, old_set, at);
          commit_exact(slot, at);
          at += 2;
        end
        replaced = quick_seeds(6'd4, start);
        replaced.tco_state[9:0] = 10'd1022;
        replaced.tco_frac = 32'd0;
        at = write_seeds(slot, replaced, pass_at(first_block + 24'd2, slot % 4) + 10);
        commit_exact(slot, at);

        // every write of the new set after the slot's pass of block start - 1
        seeds = quick_seeds(6'd9, start + 24'd2);
        commit = pass_at(start, slot % 4) - longint'(replace_distances[i]);
        void'(write_seeds(slot, seeds, commit - 12, 1));
        commit_exact(slot, commit);
        run_until(plan_end() + 1000);
        check_no_record(name, 6'd4, 0);
        check_load(name, slot, seeds, start + 24'd2, commit);
      end
    end
  endtask

  // CASE: SETS BEFORE THE FIRST BLOCK
  // Sets committed before the first pass, with start blocks in the past,
  // at and after the first block, across the 2^23 boundary and across the
  // wrap of the block number.
  task automatic case_first_block();
    bit [23:0] firsts[] = '{24'd5000, 24'hFFFFFE, 24'd3};
    foreach (firsts[f]) begin
      bit [23:0] first_block;
      bit [23:0] starts[SLOTS];
      bit        due[SLOTS];
      seeds_t    seeds[SLOTS];
      longint unsigned at;
      first_block = firsts[f];
      quiet_reset();
      for (int slot = 0; slot < SLOTS; slot++) begin
        bit [23:0] offsets[8] = '{-24'd10, 24'd0, -24'h7FFFFF, 24'd1, 24'd3, -24'd1, -24'h800000, -24'h7FFFFE};
        starts[slot] = first_block + offsets[slot % 8];
        due[slot] = (slot % 8) != 6;
      end
      at = cycle + 10;
      plan_blocks(first_block, 14, at + 60 * SLOTS);
      for (int slot = 0; slot < SLOTS; slot++) begin
        seeds[slot] = quick_seeds(6'(1 + slot), starts[slot]);
        at = write_seeds(slot, seeds[slot], at);
        commit_exact(slot, at);
        at += 2;
      end
      run_until(plan_end() + 1000);
      for (int slot = 0; slot < SLOTS; slot++) begin
        string name;
        name = $sformatf("first block %0d, slot %0d start block %0d", first_block, slot, starts[slot]);
        if (due[slot]) check_load(name, slot, seeds[slot], load_block(starts[slot], first_block), 0);
        else check_no_record(name, seeds[slot].prn, 0);
      end
    end
  endtask

  // CASE: ENGINE CLOCK RISES BEFORE THE LOAD
  // The last engine starts disabled with its slots idle. One of its slots has
  // a set pending for block start, and eng_en rises in the gap before block
  // start - k, lengthened for some runs, from 6 cycles on before the slot's
  // pass. eng_en changes neither during a pass in the broadcast registers nor
  // within two cycles of the next first sample.
  task automatic case_engine_enable();
    int scenario = 0;
    for (int engine_slot = 0; engine_slot < 4; engine_slot++) begin
      for (int k = 0; k < 3; k++) begin
        for (int variant = 0; variant < 3; variant++) begin
          int        slot;
          int        gap;
          int        lead;
          bit [23:0] first_block;
          bit [23:0] start;
          seeds_t    seeds;
          longint unsigned at;
          longint unsigned rise;
          longint unsigned gap_start;
          string     name;
          scenario++;
          slot = 4 * (ENGINES - 1) + engine_slot;
          first_block = 24'(3000 + 29 * scenario);
          start = first_block + 24'(6);
          gap = variant == 0 ? 0 : (variant == 1 ? 40 : 300);
          quiet_reset();
          eng_en[ENGINES - 1] = 1'b0;
          at = cycle + 10;
          extra_gap[int'(start - 24'(k))] = gap;
          plan_blocks(first_block, 16, at + 600);
          seeds = quick_seeds(6'(1 + scenario % 32), start);
          at = write_seeds(slot, seeds, at);
          commit_exact(slot, at);

          // gap before block start - k: from the end of slot 3's samples to the next first sample
          gap_start = pass_at(start - 24'(k), 0) - longint'(PASS_CYCLES - BLOCK_SAMPLES + gap);
          lead = 6 + int'($urandom % (gap + 1));
          rise = pass_at(start - 24'(k), 0) - longint'(lead);
          if (rise < gap_start + 2) $fatal(1, "eng_en planned while a pass is in the broadcast registers");
          begin
            bit [ENGINES-1:0] enabled;
            enabled = '1;
            enable_plan[rise] = enabled;
          end
          name = $sformatf("eng_en rises %0d cycles before slot %0d's pass of block %0d (load block)",
                           int'(pass_at(start, engine_slot) - rise), slot, start);
          run_until(plan_end() + 1000);
          check_load(name, slot, seeds, start, 0);
        end
      end
    end
  endtask

  // CASE: SLOT NUMBERS
  // Every slot takes the same set, so its records differ only in the slot.
  task automatic case_slot_number();
    seeds_t    seeds;
    longint unsigned at;
    bit [23:0] first_block;
    bit [63:0] seen[int];
    first_block = 24'd700;
    quiet_reset();
    at = cycle + 10;
    plan_blocks(first_block, 12, at + 60 * SLOTS);
    seeds = quick_seeds(6'd17, first_block + 24'd1);
    for (int slot = 0; slot < SLOTS; slot++) begin
      at = write_seeds(slot, seeds, at);
      commit_exact(slot, at);
      at += 2;
    end
    run_until(plan_end() + 1000);
    if (records.size() != SLOTS) fail($sformatf("%0d records where %0d slots were loaded", records.size(), SLOTS));
    foreach (records[i]) begin
      for (int j = 0; j < i; j++) begin
        if (records[i].beat == records[j].beat) begin
          fail($sformatf("records %0d and %0d are equal in every beat (beat 0 %016h, local slot field %0d)", j, i,
                         records[i].beat[0], rec_slot(records[i])));
        end
      end
    end
    foreach (records[i]) begin
      for (int b = 1; b < 5; b++) begin
        bit [63:0] mask;
        mask = b == 4 ? ~64'h1_0000_0000 : '1;
        if ((records[i].beat[b] & mask) != (records[0].beat[b] & mask)) fail($sformatf("record %0d beat %0d differs from record 0's", i, b));
      end
    end
    begin
      bit [SLOTS-1:0] named;
      named = '0;
      foreach (records[i]) begin
        if (rec_slot(records[i]) < 4'(SLOTS)) named[rec_slot(records[i])] = 1'b1;
        check_record($sformatf("record %0d of %0d slots", i, SLOTS), int'(rec_slot(records[i])), seeds,
                     first_block + 24'd1, records[i]);
      end
      if (named != '1) fail($sformatf("the records name the slots %b, not every slot", named));
    end
  endtask

  // CASE: RESET RELEASE DURING A PASS
  // rst_n is low for 16 cycles and rises in a chosen cycle of a pass (0 is
  // the cycle in which bc_first is on the port) while the broadcast goes on.
  // Every slot is then seeded, and the loads and records must be exact.
  int release_offsets[] = '{0, 0, 0, 0, 1, 2, 3, -1, -2, 63, 64, 65, 30};

  task automatic case_reset_release();
    bit [23:0] first_block;
    longint unsigned at;
    for (int run = 0; run < release_offsets.size(); run++) begin
      int engine_slot;
      longint unsigned release_at;
      seeds_t seeds[SLOTS];
      engine_slot = run % 4;
      first_block = 24'(400 + 50 * run);
      quiet_reset();
      at = cycle + 10;
      plan_blocks(first_block, 16, at + 30 * SLOTS);
      for (int slot = 0; slot < SLOTS; slot++) begin
        seeds_t running_set;
        running_set = quick_seeds(6'(1 + slot), first_block + 24'd1);
        at = write_seeds(slot, running_set, at);
        commit_exact(slot, at);
        at += 2;
      end
      release_at = pass_at(first_block + 24'd4, engine_slot) + longint'(release_offsets[run]);
      run_until(release_at - RESET_CYCLES - 1);
      rst_n = 1'b0;
      run_until(release_at - 1);
      rst_n = 1'b1;
      run_until(release_at);
      if (!bc_first && release_offsets[run] == 0) fail("reset release not in a bc_first cycle");
      at = cycle + 4;
      for (int slot = 0; slot < SLOTS; slot++) begin
        seeds[slot] = quick_seeds(6'(20 + slot), first_block + 24'd7);
        at = write_seeds(slot, seeds[slot], at);
        commit_exact(slot, at);
        at += 2;
      end
      run_until(plan_end() + 1000);
      if (!test_mode) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          check_load($sformatf("reset released at cycle %0d of slot %0d's pass", release_offsets[run], engine_slot),
                     slot, seeds[slot], first_block + 24'd7, release_at);
        end
      end
    end
  endtask

  // Loops on with random gains, L = 1 and N = 1.
  function automatic longint unsigned write_loop_registers(longint unsigned at);
    write_at(at, REG_GAIN_CARRIER, $urandom);
    write_at(at + 2, REG_GAIN_CODE, $urandom);
    write_at(at + 4, REG_LOOP, {15'd0, 1'b1, 2'd0, 4'($urandom % 4), 6'd0, 4'd0});
    return at + 6;
  endfunction

  // WRITE STREAM
  // Writes queued here leave in bursts on consecutive cycles. The packet path
  // issues one packet's writes together, at most 8, and then parses the next
  // packet of m writes for 6m + 4 cycles, so a burst of m follows at least
  // 6m + 4 cycles without a write.
  bit [11:0] stream_addr[$];
  bit [31:0] stream_data[$];

  function automatic void queue_write(bit [11:0] addr, bit [31:0] data);
    stream_addr.push_back(addr);
    stream_data.push_back(data);
  endfunction

  // Bursts of at most burst writes (of exactly burst unless random_size),
  // each after 6m + 4 idle cycles and up to slack more; fixed_idle >= 0
  // gives every burst that many idle cycles instead.
  function automatic longint unsigned play_stream(longint unsigned at, int burst, bit random_size, int slack,
                                                  int fixed_idle = -1);
    int next = 0;
    while (next < stream_addr.size()) begin
      int size;
      int idle;
      size = random_size ? 1 + int'($urandom % burst) : burst;
      if (size > stream_addr.size() - next) size = stream_addr.size() - next;
      idle = fixed_idle >= 0 ? fixed_idle : 6 * size + 4;
      if (slack > 0) idle += int'($urandom % (slack + 1));
      if (next > 0) at += longint'(idle);
      for (int k = 0; k < size; k++) begin
        write_exact(at, stream_addr[next], stream_data[next]);
        next++;
        at++;
      end
    end
    stream_addr.delete();
    stream_data.delete();
    return at;
  endfunction

  function automatic void queue_loop_registers();
    queue_write(REG_GAIN_CARRIER, $urandom);
    queue_write(REG_GAIN_CODE, $urandom);
    queue_write(REG_LOOP, {15'd0, 1'b1, 2'd0, 4'($urandom % 4), 6'd0, 4'd0});
  endfunction

  function automatic void queue_seeds(int slot, seeds_t seeds);
    bit [31:0] values[12];
    values = '{32'(seeds.prn), seeds.dca_rate, seeds.dca_phase, seeds.dco_rate, seeds.dco_frac, seeds.dco_state,
               seeds.tca_offset, seeds.tca_phase, seeds.tco_frac, seeds.tco_state, 32'(seeds.window), 32'(seeds.start)};
    for (int index = 0; index < 12; index++) queue_write(slot_address(slot, 4'(index)), values[index]);
    queue_write(slot_address(slot, SEED_COMMIT), 32'd0);
  endfunction

  // WRITE RULE AND UNCOMMITTED WRITES
  // Runs of 8 seed-register writes without COMMIT are laid between the
  // writes already planned wherever the port's write rule allows. A slot
  // with a set still to load gets its registers' planned values back, so
  // that no set changes, and a slot past its load gets random values, which
  // must change nothing since nothing commits them. The values are kept for
  // two blocks past the load, so that a late load still takes its own set
  // and shows as late.
  localparam int RUN_IDLE = 6 * CONFIG_MAX_WRITES + 4;
  localparam bit [23:0] PROTECT_BLOCKS = 24'd2;
  localparam int FINISH_CYCLES = 3000;

  longint unsigned protect_until[SLOTS];
  longint unsigned quiet_from[SLOTS];     // the stream leaves a slot alone from quiet_from to quiet_until
  longint unsigned quiet_until[SLOTS];
  longint unsigned reset_floor = 0;     // planned writes before this cycle were cleared by a reset
  int              stream_writes = 0;

  function automatic int run_length(longint unsigned at);
    int m = 0;
    while (write_addr.exists(at + longint'(m))) m++;
    return m;
  endfunction

  function automatic bit run_fits(longint unsigned at);
    longint unsigned stop;
    if (at <= longint'(RUN_IDLE)) return 1'b0;
    for (longint unsigned k = at - longint'(RUN_IDLE); k < at + longint'(CONFIG_MAX_WRITES); k++) begin
      if (write_addr.exists(k)) return 1'b0;
    end
    stop = at + longint'(CONFIG_MAX_WRITES);
    for (longint unsigned k = stop; k < stop + longint'(RUN_IDLE); k++) begin
      if (write_addr.exists(k)) return k - stop >= longint'(6 * run_length(k) + 4);
    end
    return 1'b1;
  endfunction

  function automatic bit [31:0] planned_value(bit [11:0] addr, longint unsigned at);
    for (longint unsigned k = at; k > reset_floor; k--) begin
      if (write_addr.exists(k - 1) && write_addr[k - 1] == addr) return write_data[k - 1];
    end
    return 32'd0;
  endfunction

  function automatic void fill_stream(longint unsigned from, longint unsigned stop);
    longint unsigned at;
    at = from;
    while (at + longint'(CONFIG_MAX_WRITES) <= stop) begin
      if (!run_fits(at)) begin
        at++;
        continue;
      end
      for (int k = 0; k < CONFIG_MAX_WRITES; k++) begin
        int        slot;
        bit [11:0] addr;
        longint unsigned now;
        now = at + longint'(k);
        do slot = int'($urandom % SLOTS);
        while (now >= quiet_from[slot] && now < quiet_until[slot]);
        addr = slot_address(slot, 4'($urandom % 12));
        write_exact(now, addr, now < protect_until[slot] ? planned_value(addr, now) : $urandom);
      end
      stream_writes += CONFIG_MAX_WRITES;
      at += longint'(CONFIG_MAX_WRITES + RUN_IDLE);
    end
  endfunction

  // The bench stops on a plan that breaks the rule: runs of at most 8, and
  // a run of m after at least 6m + 4 cycles without a write.
  function automatic void check_write_rule();
    longint unsigned k;
    longint unsigned starts[$];
    int              lengths[$];
    if (write_addr.first(k)) begin
      do begin
        if (starts.size() > 0 && k == starts[starts.size() - 1] + longint'(lengths[lengths.size() - 1]))
          lengths[lengths.size() - 1]++;
        else begin
          starts.push_back(k);
          lengths.push_back(1);
        end
      end while (write_addr.next(k));
    end
    for (int i = 0; i < starts.size(); i++) begin
      if (lengths[i] > CONFIG_MAX_WRITES) $fatal(1, "planned run of %0d writes at cycle %0d", lengths[i], starts[i]);
      if (i > 0 && starts[i] - (starts[i - 1] + longint'(lengths[i - 1])) < longint'(6 * lengths[i] + 4))
        $fatal(1, "planned run of %0d writes at cycle %0d after %0d idle cycles", lengths[i], starts[i],
               starts[i] - (starts[i - 1] + longint'(lengths[i - 1])));
    end
  endfunction

  // CASE: COMMITS WHILE PASSES RUN
  // Loops on, and every slot's set written and committed while blocks run
  // back to back, with start blocks from the past to a few blocks ahead.
  // Run 0 sends the writes at the densest rate of the packet path, bursts of
  // 8 with 52 cycles between them, and runs 1 to 3 in random sparser bursts.
  // +burst=B with +idle=K sends every run in bursts of B with K cycles
  // between them instead, to find the partition's own limit. The case checks
  // that no assertion fires and that every set loads.
  task automatic case_commit_running();
    int  probe_burst;
    int  probe_idle;
    bit  probe;
    probe = $value$plusargs("burst=%d", probe_burst);
    if (!$value$plusargs("idle=%d", probe_idle)) probe_idle = 0;
    if (probe) $display("commit running: bursts of %0d writes, %0d cycles apart", probe_burst, probe_idle);

    for (int run = 0; run < 4; run++) begin
      bit [23:0] first_block;
      longint unsigned at;
      seeds_t seeds[SLOTS];
      first_block = 24'(9000 + 100 * run);
      quiet_reset();
      at = cycle + 10;
      plan_blocks(first_block, 24, at + 20);
      queue_loop_registers();
      for (int slot = 0; slot < SLOTS; slot++) begin
        seeds[slot] = quick_seeds(6'(1 + slot), first_block + 24'(int'($urandom % 6)) - 24'd1);
        queue_seeds(slot, seeds[slot]);
      end

      // Start anywhere in the first block
      at += longint'($urandom % BLOCK_LENGTH);
      if (probe) void'(play_stream(at, probe_burst, 1'b0, 0, probe_idle));
      else if (run == 0) void'(play_stream(at, CONFIG_MAX_WRITES, 1'b0, 0));
      else void'(play_stream(at, CONFIG_MAX_WRITES, 1'b1, 40 * run));

      run_until(plan_end() + 1000);
      for (int slot = 0; slot < SLOTS; slot++) begin
        int i;
        i = find_record(seeds[slot].prn, 0);
        if (i < 0) fail($sformatf("run %0d: slot %0d PRN %0d sent no record", run, slot, seeds[slot].prn));
      end
    end
  endtask

  // CASE: RECORD RATES
  // Every slot has one code rate and code phase, loops are on with L = 1 and
  // N = 1, and the samples are random. The reference model gives every
  // record, and each record at the port must equal its own in all five
  // beats; beat 2 is counted apart. With the write stream (write_load) the
  // setup follows the port's write rule, and from the first block on
  // seed-register writes without COMMIT come in runs of 8 at the rule's rate,
  // which change no record.
  task automatic case_record_rates(bit stream = 1'b0);
    string     path;
    int        file;
    bit [63:0] value;
    int        slots;
    int        blocks;
    bit [23:0] first_block;
    int        write_count;
    int        record_count;
    record_t   expected[$];
    bit [11:0] addresses[$];
    bit [31:0] values[$];
    longint unsigned at;
    int        rate_misses = 0;
    int        other_misses = 0;
    int        missing = 0;
    bit        matched[int];

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    void'($fscanf(file, "%h", value)); slots = int'(value);
    void'($fscanf(file, "%h", value)); blocks = int'(value);
    void'($fscanf(file, "%h", value)); first_block = 24'(value);
    void'($fscanf(file, "%h", value)); write_count = int'(value);
    void'($fscanf(file, "%h", value)); record_count = int'(value);
    if (slots != SLOTS) $fatal(1, "vectors for %0d slots, partition of %0d", slots, SLOTS);
    for (int i = 0; i < write_count; i++) begin
      void'($fscanf(file, "%h", value));
      addresses.push_back(value[43:32]);
      values.push_back(value[31:0]);
    end
    sample_direct.delete();
    sample_translated.delete();
    for (int i = 0; i < 64 * blocks; i++) begin
      void'($fscanf(file, "%h", value));
      sample_direct.push_back(value[15:8]);
      sample_translated.push_back(value[7:0]);
    end
    for (int i = 0; i < record_count; i++) begin
      record_t r;
      for (int b = 0; b < 5; b++) begin
        if ($fscanf(file, "%h", value) != 1) $fatal(1, "vector file ends early");
        r.beat[b] = value;
      end
      expected.push_back(r);
    end
    $fclose(file);

    quiet_reset();
    random_samples = 1'b0;
    at = cycle + 10;
    if (stream) begin
      foreach (addresses[i]) queue_write(addresses[i], values[i]);
      at = play_stream(at, CONFIG_MAX_WRITES, 1'b0, 0);
      plan_blocks(first_block, blocks, at + RUN_IDLE);
      foreach (protect_until[slot]) begin
        protect_until[slot] = 0;
        quiet_from[slot] = 0;
        quiet_until[slot] = 0;
      end
      foreach (addresses[i]) begin
        if (addresses[i][11:8] == 4'd0 && addresses[i][3:0] == SEED_START_BLOCK) begin
          int slot;
          slot = int'(addresses[i][7:4]);
          protect_until[slot] = pass_at(load_block(24'(values[i]), first_block) + PROTECT_BLOCKS, slot % 4) + 1;
        end
      end
      fill_stream(pass_at(first_block, 0), plan_end());
      check_write_rule();
    end else begin
      plan_blocks(first_block, blocks, at + 2 * write_count + 20);
      foreach (addresses[i]) write_at(at + 2 * i, addresses[i], values[i]);
    end
    run_until(plan_end() + (stream ? FINISH_CYCLES : 2000));

    foreach (expected[i]) begin
      int found;
      found = -1;
      foreach (records[j]) begin
        if (!matched.exists(j) && rec_prn(records[j]) == rec_prn(expected[i]) && rec_block(records[j]) == rec_block(expected[i])) begin
          found = j;
          break;
        end
      end
      if (found < 0) begin
        missing++;
        fail($sformatf("no record of PRN %0d block %0d", rec_prn(expected[i]), rec_block(expected[i])));
        continue;
      end
      matched[found] = 1'b1;
      if (records[found].beat[2] != expected[i].beat[2]) begin
        rate_misses++;
        fail($sformatf("slot %0d PRN %0d block %0d beat 2: rates %08h %08h, model after the update %08h %08h",
                       rec_slot(records[found]), rec_prn(expected[i]), rec_block(expected[i]),
                       records[found].beat[2][63:32], records[found].beat[2][31:0],
                       expected[i].beat[2][63:32], expected[i].beat[2][31:0]));
      end
      for (int b = 0; b < 5; b++) begin
        if (b != 2 && records[found].beat[b] != expected[i].beat[b]) begin
          other_misses++;
          fail($sformatf("slot %0d PRN %0d block %0d beat %0d: %016h, model %016h", rec_slot(records[found]),
                         rec_prn(expected[i]), rec_block(expected[i]), b, records[found].beat[b], expected[i].beat[b]));
        end
      end
    end
    if (records.size() != expected.size()) fail($sformatf("%0d records at the port, %0d from the model", records.size(), expected.size()));
    $display("%s: %0d records from the model, %0d at the port, %0d missing, %0d with stale or wrong rates, %0d other beats wrong%s",
             stream ? "write load" : "record rates", expected.size(), records.size(), missing, rate_misses, other_misses,
             stream ? $sformatf(", %0d stream writes", stream_writes) : "");
    random_samples = 1'b1;
  endtask

  // CASE: SCAN CONFIGURATION WITH FUNCTIONAL CLOCKS
  // test_mode is high from power-up and scan_en low. Every slot is seeded
  // and committed, and 60 blocks of passes follow. The memories are off,
  // so records carry whatever the idle store gives and only their handshake
  // is checked.
  task automatic case_test_mode();
    bit [23:0] first_block;
    longint unsigned at;
    first_block = 24'($urandom);
    quiet_reset();
    at = cycle + 10;
    plan_blocks(first_block, 60, at + 60 * SLOTS);
    at = write_loop_registers(at);
    for (int slot = 0; slot < SLOTS; slot++) begin
      seeds_t seeds;
      seeds = quick_seeds(6'(1 + slot), first_block + 24'd1);
      at = write_seeds(slot, seeds, at);
      commit_exact(slot, at);
      at += 2;
    end
    run_until(plan_end() + 1000);
    $display("test mode: %0d records", records.size());
  endtask

  function automatic int count_first(bit [5:0] prn, longint unsigned after);
    int n = 0;
    foreach (records[i]) if (records[i].at > after && rec_prn(records[i]) == prn && rec_first(records[i])) n++;
    return n;
  endfunction

  // CASE: WRITES AROUND THE PASS START
  // One register write o cycles from the slot's bc_first of block start (0 is
  // the same cycle). A write at o <= 0 takes part in that pass's load, a
  // later one in the next block's. Kinds:
  //   0  the COMMIT, registers written long before
  //   1  START_BLOCK = start, the set pending for start + 100
  //   2  START_BLOCK = start + 3, the set pending for start
  //   3  DCA_RATE at o - 1 and WINDOW at o, the set pending for start
  //   4  a second COMMIT, the set pending for start; after the load it makes
  //      the set pending again, and it loads once more at start + 1
  int edge_offsets[] = '{-3, -2, -1, 0, 1, 2, 3};

  task automatic case_pass_edge();
    int scenario = 0;
    for (int kind = 0; kind < 5; kind++) begin
      foreach (edge_offsets[i]) begin
        for (int running = 0; running < 2; running++) begin
          int        slot;
          int        o;
          bit [23:0] first_block;
          bit [23:0] start;
          bit [23:0] expect_block;
          seeds_t    old_set;
          seeds_t    seeds;
          longint unsigned at;
          longint unsigned port;
          string     name;
          scenario++;
          o = edge_offsets[i];
          slot = (scenario * 5) % SLOTS;
          first_block = 24'(5000 + 37 * scenario);
          start = first_block + 24'(10);
          quiet_reset();
          at = cycle + 10;
          plan_blocks(first_block, 22, at + 600);
          if (running) begin
            old_set = quick_seeds(6'(20 + scenario % 10), first_block + 1);
            at = write_seeds(slot, old_set, at);
            commit_exact(slot, at);
          end
          seeds = quick_seeds(6'(1 + scenario % 19), start);
          port = pass_at(start, slot % 4) + longint'(o);
          expect_block = start;
          case (kind)
            0: begin
              void'(write_seeds(slot, seeds, pass_at(start, slot % 4) - 700));
              commit_exact(slot, port);
              if (o > 0) expect_block = start + 1;
            end
            1: begin
              seeds_t early;
              early = seeds;
              early.start = start + 24'd100;
              at = write_seeds(slot, early, pass_at(start, slot % 4) - 700);
              commit_exact(slot, at);
              write_exact(port, slot_address(slot, SEED_START_BLOCK), 32'(start));
              if (o > 0) expect_block = start + 1;
            end
            2: begin
              at = write_seeds(slot, seeds, pass_at(start, slot % 4) - 700);
              commit_exact(slot, at);
              write_exact(port, slot_address(slot, SEED_START_BLOCK), 32'(start + 24'd3));
              if (o <= 0) expect_block = start + 3;
            end
            3: begin
              seeds_t late;
              at = write_seeds(slot, seeds, pass_at(start, slot % 4) - 700);
              commit_exact(slot, at);
              late = seeds;
              late.dca_rate = seeds.dca_rate ^ 32'h0005_5555;
              late.window = seeds.window + 16'd7;
              write_exact(port - 1, slot_address(slot, SEED_DCA_RATE), late.dca_rate);
              write_exact(port, slot_address(slot, SEED_WINDOW), 32'(late.window));
              if (o - 1 <= 0) seeds.dca_rate = late.dca_rate;
              if (o <= 0) seeds.window = late.window;
            end
            default: begin
              at = write_seeds(slot, seeds, pass_at(start, slot % 4) - 700);
              commit_exact(slot, at);
              commit_exact(slot, port);
              if (o > 0) expect_block = start + 1;
            end
          endcase
          name = $sformatf("kind %0d offset %0d slot %0d (%s) start %0d", kind, o, slot, slot_state(running), start);
          run_until(plan_end() + 1000);
          if (kind == 4 && o > 0) begin
            int last;
            last = -1;
            foreach (records[j]) if (rec_prn(records[j]) == seeds.prn && rec_first(records[j])) last = j;
            if (last < 0) fail($sformatf("%s: no record", name));
            else check_record(name, slot, seeds, expect_block, records[last]);
            if (count_first(seeds.prn, 0) > 2) fail($sformatf("%s: %0d first records", name, count_first(seeds.prn, 0)));
          end else check_load(name, slot, seeds, expect_block, 0);
          if (!(kind == 4 && o > 0) && count_first(seeds.prn, 0) != 1)
            fail($sformatf("%s: %0d first records of PRN %0d", name, count_first(seeds.prn, 0), seeds.prn));
        end
      end
    end
  endtask

  // CASE: RELOAD WITH A LAG UPDATE IN FLIGHT
  // Loops on with zero gains, L = 1 and N = 1, so every lag interval makes an
  // update of the old set's TCA_OFFSET and a window move. The new set loads
  // k blocks after the old set's interval end, and an update that survives
  // the load shows in the new set's first record.
  task automatic case_reload_update();
    int scenario = 0;
    for (int k = 0; k <= 10; k++) begin
      for (int rep = 0; rep < 2; rep++) begin
        int        slot;
        bit [23:0] first_block;
        bit [23:0] old_end;
        bit [23:0] start;
        seeds_t    old_set;
        seeds_t    seeds;
        longint unsigned at;
        string     name;
        scenario++;
        slot = (scenario * 3) % SLOTS;
        first_block = 24'(8000 + 53 * scenario);
        quiet_reset();
        at = cycle + 10;
        write_at(at, REG_GAIN_CARRIER, 32'd0);
        write_at(at + 2, REG_GAIN_CODE, 32'd0);
        write_at(at + 4, REG_LOOP, 32'h0001_0000);
        at += 6;
        old_set = quick_seeds(6'(20 + scenario % 10), first_block + 1);
        old_set.tca_offset = 32'h0123_4567;
        old_set.tco_state[9:0] = 10'd1008;
        old_set.tco_frac = 32'd0;
        old_end = first_record(old_set, first_block + 1).block;
        start = old_end + 24'(k);
        plan_blocks(first_block, 30, at + 600);
        at = write_seeds(slot, old_set, at);
        commit_exact(slot, at);
        seeds = quick_seeds(6'(1 + scenario % 19), start);
        seeds.tco_state[9:0] = 10'(1008 + rep * 6);
        void'(write_seeds(slot, seeds, pass_at(first_block + 2, slot % 4) + 100));
        commit_exact(slot, pass_at(first_block + 2, slot % 4) + 140);
        name = $sformatf("reload %0d blocks after the old interval end (block %0d), slot %0d", k, old_end, slot);
        run_until(plan_end() + 1000);
        check_load(name, slot, seeds, start, 0);
        if (k == 0) check_no_record(name, old_set.prn, 0);
      end
    end
  endtask

  // CASE: SLIP AT THE LOAD
  // The load pass takes no adjustment, so a slip in the load block, or in the
  // block before, leaves the first record as without one.
  task automatic case_slip_load();
    int scenario = 0;
    for (int where = -1; where <= 0; where++) begin
      for (int sign = 0; sign < 2; sign++) begin
        for (int running = 0; running < 2; running++) begin
          int        slot;
          bit [23:0] first_block;
          bit [23:0] start;
          seeds_t    old_set;
          seeds_t    seeds;
          longint unsigned at;
          string     name;
          scenario++;
          slot = (scenario * 7) % SLOTS;
          first_block = 24'(12000 + 31 * scenario);
          start = first_block + 24'd8;
          quiet_reset();
          at = cycle + 10;
          slip_plan[int'(start) + where] = sign ? 2'b11 : 2'b01;
          plan_blocks(first_block, 18, at + 600);
          if (running) begin
            old_set = quick_seeds(6'(20 + scenario % 10), first_block + 1);
            at = write_seeds(slot, old_set, at);
            commit_exact(slot, at);
          end
          seeds = quick_seeds(6'(1 + scenario % 19), start);
          at = write_seeds(slot, seeds, pass_at(start, slot % 4) - 700);
          commit_exact(slot, at);
          name = $sformatf("slip %s in block start%0d, slot %0d (%s)", sign ? "-1" : "+1", where, slot, slot_state(running));
          run_until(plan_end() + 1000);
          check_load(name, slot, seeds, start, 0);
        end
      end
    end
  endtask

  // CASE: COMMIT ALONE
  // A running set is reloaded by a COMMIT alone, d cycles before the slot's
  // bc_first, so its staging register must be read whole. Below 13 cycles it
  // loads a block late (interface note, Partition registers). The rule holds
  // for a partition with no other slot running; with every slot running the
  // load block is only printed, since the rule gives no figure there.
  int only_distances[] = '{1, 5, 10, 12, 13, 14, 15, 16, 18, 20, 24, 30, 40, 60, 71, 72, 80};

  task automatic case_commit_only();
    int scenario = 0;
    foreach (only_distances[i]) begin
      for (int busy_partition = 0; busy_partition < 2; busy_partition++) begin
        int        slot;
        bit [23:0] first_block;
        bit [23:0] start;
        seeds_t    seeds;
        longint unsigned at;
        longint unsigned commit;
        int        r;
        scenario++;
        slot = (scenario * 5) % SLOTS;
        first_block = 24'(20000 + 37 * scenario);
        start = first_block + 24'd12;
        quiet_reset();
        at = cycle + 10;
        plan_blocks(first_block, 22, at + 60 * SLOTS);
        seeds = quick_seeds(6'(1 + scenario % 19), first_block + 1);
        at = write_seeds(slot, seeds, at);
        commit_exact(slot, at);
        at += 2;
        if (busy_partition) begin
          for (int other = 0; other < SLOTS; other++) begin
            if (other != slot) begin
              at = write_seeds(other, quick_seeds(6'(33 - SLOTS + other), first_block + 1), at);
              commit_exact(other, at);
              at += 2;
            end
          end
        end
        commit = pass_at(start, slot % 4) - longint'(only_distances[i]);
        commit_exact(slot, commit);
        run_until(plan_end() + 1000);
        r = find_record(seeds.prn, commit);
        if (r < 0) fail($sformatf("COMMIT alone %0d cycles before slot %0d's pass: no record", only_distances[i], slot));
        else begin
          first_t f;
          int late;
          late = -1;
          for (int b = 0; b < 3; b++) begin
            f = first_record(seeds, start + 24'(b));
            if (f.block == rec_block(records[r]) && records[r].beat[1] == {f.direct_code, f.translated_code}) late = b;
          end
          $display("commit only %0d cycles ahead, %s partition, slot %0d: loaded %0d blocks after that pass",
                   only_distances[i], busy_partition ? "busy" : "quiet", slot, late);
          if (!busy_partition && late != (only_distances[i] < 13 ? 1 : 0))
            fail($sformatf("COMMIT alone %0d cycles before slot %0d's pass of block %0d loaded %0d blocks after it",
                           only_distances[i], slot, start, late));
        end
      end
    end
  endtask


  // CASE: SLIP COUNT
  // Every slot loads at block start, and a slip of +1 or -1 follows in block
  // start + 1 or start + 2, before the first lag interval ends. The first
  // record carries the slip in its count, the window and the translated code.
  task automatic case_slip_count();
    int scenario = 0;
    for (int sign = 0; sign < 2; sign++) begin
      for (int slip_pass = 2; slip_pass <= 3; slip_pass++) begin
        int        slip;
        bit [23:0] first_block;
        bit [23:0] start;
        seeds_t    seeds[SLOTS];
        longint unsigned at;
        scenario++;
        slip = sign ? -1 : 1;
        first_block = 24'(14000 + 61 * scenario);
        start = first_block + 24'd4;
        quiet_reset();
        at = cycle + 10;
        slip_plan[int'(start) + slip_pass - 1] = sign ? 2'b11 : 2'b01;
        plan_blocks(first_block, 18, at + 60 * SLOTS);
        for (int slot = 0; slot < SLOTS; slot++) begin
          seeds[slot] = quick_seeds(6'(1 + slot), start);
          seeds[slot].tco_state[9:0] = 10'(1004 + $urandom % 4);
          if (first_record(seeds[slot], start, slip, slip_pass).block < start + 24'(slip_pass))
            $fatal(1, "slot %0d: the interval ends before the slip", slot);
          at = write_seeds(slot, seeds[slot], at);
          commit_exact(slot, at);
          at += 2;
        end
        run_until(plan_end() + 1000);
        for (int slot = 0; slot < SLOTS; slot++) begin
          int    i;
          string name;
          name = $sformatf("slip %0d in block %0d, slot %0d loaded at block %0d", slip, start + 24'(slip_pass - 1), slot, start);
          i = find_record(seeds[slot].prn, 0);
          if (i < 0) fail($sformatf("%s: no record", name));
          else check_record(name, slot, seeds[slot], start, records[i], slip, slip_pass);
        end
      end
    end
  endtask

  // CASE: START BLOCKS ACROSS A POWER OF TWO
  // Slot s waits for block first + 2 + s, and 2^k lies between the starts
  // of slots p - 1 and p, so neighbouring start blocks differ in bit k and
  // the bits above. The sets are written in slot order and in reverse, so
  // that a write to one slot's start block that reached another would be
  // seen as a load at the wrong block.
  int start_bits[] = '{10, 17};

  task automatic case_start_order();
    foreach (start_bits[b]) begin
      for (int p = 1; p < SLOTS; p++) begin
        for (int reverse = 0; reverse < 2; reverse++) begin
          bit [23:0] first_block;
          seeds_t    seeds[SLOTS];
          longint unsigned at;
          first_block = 24'((1 << start_bits[b]) - 2 - p);
          quiet_reset();
          at = cycle + 10;
          plan_blocks(first_block, SLOTS + 10, at + 60 * SLOTS);
          for (int k = 0; k < SLOTS; k++) begin
            int slot;
            slot = reverse ? SLOTS - 1 - k : k;
            seeds[slot] = quick_seeds(6'(1 + slot), first_block + 24'(2 + slot));
            at = write_seeds(slot, seeds[slot], at);
            commit_exact(slot, at);
            at += 2;
          end
          run_until(plan_end() + 1000);
          for (int slot = 0; slot < SLOTS; slot++) begin
            check_load($sformatf("start blocks across 2^%0d between slots %0d and %0d, %s order, slot %0d",
                                 start_bits[b], p - 1, p, reverse ? "reverse" : "slot", slot),
                       slot, seeds[slot], seeds[slot].start, 0);
          end
        end
      end
    end
  endtask


  // CASE: SCAN ORDER
  // Slots whose lag intervals have ended wait for the tracking unit's scan,
  // which takes the lowest slot unless one has waited four blocks, and each
  // record leaves when its scan ends. Slots 0 and 4 end in the same window,
  // after the reset has left every slot idle for more than four blocks, so
  // slot 0's record must leave first. In the second run slot 1 ends two
  // blocks before them.
  task automatic case_scan_order();
    for (int variant = 0; variant < 2; variant++) begin
      bit [23:0] first_block;
      bit [23:0] start;
      seeds_t    seeds[SLOTS];
      bit        loaded[SLOTS];
      int        expected[$];
      int        seen[$];
      longint unsigned at;
      string     order;
      first_block = 24'(30000 + 97 * variant);
      start = first_block + 24'd6;
      quiet_reset();
      at = cycle + 10;
      plan_blocks(first_block, 20, at + 60 * SLOTS);
      for (int slot = 0; slot < SLOTS; slot++) begin
        loaded[slot] = slot == 0 || slot == 4 || (variant == 1 && slot == 1);
        seeds[slot] = quick_seeds(6'(1 + slot), start);
        seeds[slot].dco_rate = NOMINAL_CODE_RATE;
        seeds[slot].tco_state[9:0] = slot == 1 ? 10'd1015 : 10'd1010;
        seeds[slot].tco_frac = 32'd0;
        if (loaded[slot]) begin
          at = write_seeds(slot, seeds[slot], at);
          commit_exact(slot, at);
          at += 2;
        end
      end
      if (first_record(seeds[1], start).block + 24'd2 != first_record(seeds[0], start).block)
        $fatal(1, "slot 1 does not end two blocks before slot 0");
      run_until(plan_end() + 1000);

      order = "";
      foreach (records[i]) begin
        seen.push_back(int'(rec_slot(records[i])));
        order = {order, $sformatf(" %0d", rec_slot(records[i]))};
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (loaded[slot]) check_load($sformatf("scan order run %0d", variant), slot, seeds[slot], start, 0);
      end
      expected = variant == 0 ? '{0, 4} : '{1, 0, 4};
      if (seen != expected) fail($sformatf("scan order run %0d: records of slots%s, not in the scan order", variant, order));
    end
  endtask

  // RECORDS OF A SET WITH LOOPS OFF
  // With loops off and no slips every translated epoch ends a lag interval
  // (L = 1), and its record carries the seeds' rates and window, no slips,
  // and both code phases advanced from the load.
  localparam bit [31:0] FAST_CODE_RATE = 32'hF851_EB85;   // 0.97 chips a sample, an epoch every 16.5 blocks

  int records_due = 0;
  int records_received = 0;

  function automatic void interval_ends(seeds_t seeds, bit [23:0] loaded, bit [23:0] last, ref first_t ends[$]);
    longint step;
    step = 64 * longint'(seeds.dco_rate);
    ends.delete();
    for (int epoch = 1; epoch < 10000; epoch++) begin
      longint target;
      longint passes;
      first_t e;
      target = ((longint'(epoch) * 1023 - longint'(seeds.tco_state[9:0])) <<< 32) - longint'(seeds.tco_frac);
      passes = target <= 0 ? 1 : (target + step - 1) / step;
      if (passes - 1 > longint'(last - loaded)) break;
      e.block = loaded + 24'(passes - 1);
      e.direct_code = code_after(seeds.dco_state, seeds.dco_frac, seeds.dco_rate, int'(passes));
      e.translated_code = code_after(seeds.tco_state, seeds.tco_frac, seeds.dco_rate, int'(passes));
      ends.push_back(e);
    end
  endfunction

  // The slot's records after cycle after are those of its interval ends from
  // block loaded to block last, in order, the first with the first flag.
  // Ends in the tail blocks after last may have a record or not. A ranged
  // check takes only the records of blocks from loaded to below - 1.
  task automatic check_set_records(string name, int slot, seeds_t seeds, bit [23:0] loaded, bit [23:0] last,
                                   longint unsigned after, int tail = 0, bit ranged = 1'b0, bit [23:0] below = 24'd0);
    first_t ends[$];
    int     seen[$];
    bit     matched[int];
    int     due;
    int     received;
    bit     wrong_load;
    interval_ends(seeds, loaded, last + 24'(tail), ends);
    foreach (records[i]) begin
      if (records[i].at > after && rec_prn(records[i]) == seeds.prn && rec_slot(records[i]) == 4'(slot)
          && (!ranged || rec_block(records[i]) - loaded < below - loaded)) seen.push_back(i);
    end
    due = 0;
    foreach (ends[j]) if (ends[j].block - loaded <= last - loaded) due++;
    received = 0;

    // The first record names the load block. After a load at the wrong block
    // the records are only counted.
    wrong_load = seen.size() > 0 && ends.size() > 0 && rec_block(records[seen[0]]) != ends[0].block;
    if (wrong_load) begin
      string where;
      where = "at no block from loaded - 2 to loaded + 3";
      for (int d = -2; d <= 3; d++) begin
        if (first_record(seeds, loaded + 24'(d)).block == rec_block(records[seen[0]]))
          where = $sformatf("at block %0d, %0d after its start block", loaded + 24'(d), d);
      end
      fail($sformatf("%s: slot %0d PRN %0d loaded %s, should load at block %0d; first record of block %0d, first flag %0b",
                     name, slot, seeds.prn, where, loaded, rec_block(records[seen[0]]), rec_first(records[seen[0]])));
    end

    foreach (ends[j]) begin
      int found;
      found = -1;
      foreach (seen[k]) if (!matched.exists(k) && rec_block(records[seen[k]]) == ends[j].block) begin
        found = k;
        break;
      end
      if (found < 0) begin
        if (ends[j].block - loaded <= last - loaded && !wrong_load)
          fail($sformatf("%s: slot %0d PRN %0d sent no record of block %0d (interval end %0d)", name, slot, seeds.prn,
                         ends[j].block, j));
        continue;
      end
      matched[found] = 1'b1;
      if (ends[j].block - loaded <= last - loaded) received++;
      if (!wrong_load) begin
        record_t r;
        r = records[seen[found]];
        if (rec_first(r) != (j == 0) || r.beat[1] != {ends[j].direct_code, ends[j].translated_code}
            || r.beat[0][29:14] != seeds.window || r.beat[2] != {seeds.dca_rate, seeds.dca_rate + seeds.tca_offset}
            || r.beat[4][63:33] != 31'd0) begin
          fail($sformatf("%s: slot %0d PRN %0d record of block %0d: first %0b codes %08h %08h window %0d rates %08h %08h slips %0d",
                         name, slot, seeds.prn, rec_block(r), rec_first(r), r.beat[1][63:32], r.beat[1][31:0],
                         $signed(r.beat[0][29:14]), r.beat[2][63:32], r.beat[2][31:0], $signed(r.beat[4][63:48])));
          fail($sformatf("%s: slot %0d PRN %0d should be: first %0b codes %08h %08h window %0d rates %08h %08h slips 0",
                         name, slot, seeds.prn, j == 0, ends[j].direct_code, ends[j].translated_code, $signed(seeds.window),
                         seeds.dca_rate, seeds.dca_rate + seeds.tca_offset));
        end
      end
    end
    foreach (seen[k]) begin
      if (!matched.exists(k) && !wrong_load) fail($sformatf("%s: slot %0d PRN %0d sent a record of block %0d (first %0b) with no interval end there",
                                             name, slot, seeds.prn, rec_block(records[seen[k]]), rec_first(records[seen[k]])));
      if (k > 0 && rec_block(records[seen[k]]) - rec_block(records[seen[k - 1]]) > 24'h7FFFFF)
        fail($sformatf("%s: slot %0d PRN %0d record of block %0d after one of block %0d", name, slot, seeds.prn,
                       rec_block(records[seen[k]]), rec_block(records[seen[k - 1]])));
    end
    records_due += due;
    records_received += received;
  endtask

  function automatic void report_records(string name);
    $display("%s: %0d records due, %0d received, %0d missing, %0d stream writes", name, records_due, records_received,
             records_due - records_received, stream_writes);
  endfunction

  // Loops off, L = 1, N = 1, random gains and direct shift.
  function automatic void queue_loops_off();
    queue_write(REG_GAIN_CARRIER, $urandom);
    queue_write(REG_GAIN_CODE, $urandom);
    queue_write(REG_LOOP, {15'd0, 1'b0, 2'd0, 4'($urandom % 4), 6'd0, 4'd0});
  endfunction

  // Both codes at one chip and fraction, fewer than one pass of chips
  // before their epochs, so that the first direct and translated epochs
  // fall in the load pass.
  function automatic seeds_t dense_seeds(bit [5:0] prn, bit [23:0] start, bit [9:0] chip, bit [31:0] fraction);
    seeds_t seeds;
    seeds = quick_seeds(prn, start);
    seeds.dco_rate = FAST_CODE_RATE;
    seeds.dco_state[9:0] = chip;
    seeds.tco_state[9:0] = chip;
    seeds.dco_frac = fraction;
    seeds.tco_frac = fraction;
    if (first_record(seeds, start).block != start) $fatal(1, "chip %0d: the first epoch misses the load pass", chip);
    return seeds;
  endfunction

  function automatic bit [9:0] dense_chip();
    return 10'(962 + $urandom % 61);
  endfunction

  // DENSE LOADS
  // Every slot's set is written and committed under the write rule before
  // the first pass, for block start, with one code state in every slot.
  // Blocks run back to back from start - 2.
  seeds_t dense_sets[SLOTS];

  function automatic void plan_dense(bit [23:0] start, int blocks, longint unsigned at);
    bit [9:0]  chip;
    bit [31:0] fraction;
    chip = dense_chip();
    fraction = $urandom;
    queue_loops_off();
    for (int slot = 0; slot < SLOTS; slot++) begin
      dense_sets[slot] = dense_seeds(6'(1 + slot), start, chip, fraction);
      queue_seeds(slot, dense_sets[slot]);
    end
    at = play_stream(at, CONFIG_MAX_WRITES, 1'b0, 0);
    plan_blocks(start - 24'd2, blocks, at + longint'(RUN_IDLE));
    for (int slot = 0; slot < SLOTS; slot++) begin
      protect_until[slot] = pass_at(start + PROTECT_BLOCKS, slot % 4) + 1;
      quiet_from[slot] = 0;
      quiet_until[slot] = 0;
    end
  endfunction

  localparam int DENSE_BLOCKS = 36;

  // CASE: SCAN AGE
  // Every slot but 0 ends its lag interval in block last_end, and slot 0 one
  // block later, while most of their scans still wait. The broadcast then
  // stops for a while after the pass of slot 1, so the scans go on with no
  // pass starts. None has waited four pass starts of its own slot, so slot 0
  // is the lowest and goes next. When it queues, at most two scans can be
  // ahead of it that have not yet sent their records: one in progress, and
  // one done whose record is still to leave. The queue is at the latest at
  // the end of the next pass, when the window of slot 0's pass is over.
  localparam int SCAN_GAP = 3000;   // idle cycles before the pass of slot 2 in block end + 1

  task automatic case_scan_age();
    bit [23:0] first_block;
    bit [23:0] start;
    bit [23:0] last_end;
    seeds_t    seeds[SLOTS];
    longint unsigned at;
    longint unsigned queued_by;
    int        sent_before;
    int        position;
    string     order;
    first_block = 24'd33000;
    start = first_block + 24'd6;
    quiet_reset();
    at = cycle + 10;
    for (int slot = 0; slot < SLOTS; slot++) begin
      seeds[slot] = quick_seeds(6'(1 + slot), start);
      seeds[slot].dco_rate = NOMINAL_CODE_RATE;
      seeds[slot].tco_state[9:0] = slot == 0 ? 10'd1010 : 10'd1011;
      seeds[slot].tco_frac = 32'd0;
    end
    last_end = first_record(seeds[1], start).block;
    if (first_record(seeds[0], start).block != last_end + 24'd1) $fatal(1, "slot 0 does not end one block after the others");
    pass_gap[4 * (int'(last_end) + 1) + 2] = SCAN_GAP;
    plan_blocks(first_block, 20, at + 60 * SLOTS);
    for (int slot = 0; slot < SLOTS; slot++) begin
      at = write_seeds(slot, seeds[slot], at);
      commit_exact(slot, at);
      at += 2;
    end
    run_until(plan_end() + 1000);

    for (int slot = 0; slot < SLOTS; slot++) check_load("scan age", slot, seeds[slot], start, 0);
    queued_by = pass_at(last_end + 24'd1, 1) + PASS_CYCLES;
    sent_before = 0;
    position = -1;
    order = "";
    foreach (records[i]) begin
      order = {order, $sformatf(" %0d", rec_slot(records[i]))};
      if (records[i].at <= queued_by) sent_before++;
      if (rec_slot(records[i]) == 4'd0 && position < 0) position = i;
    end
    if (records.size() != SLOTS) fail($sformatf("scan age: %0d records, expected %0d", records.size(), SLOTS));
    if (position < 0 || position > sent_before + 2)
      fail($sformatf("scan age: records of slots%s, slot 0 at position %0d with %0d records sent before it queued, so it did not go next",
                     order, position, sent_before));
    $display("scan age: records of slots%s, %0d sent before slot 0 queued", order, sent_before);
  endtask

  // CASE: POWERS OF A RELOADED SLOT
  // A set runs in slot s until its first record carries the prompt and noise
  // powers of a direct interval. A second set then loads into the slot, with
  // its first lag interval end long before its first direct epoch, so its
  // first record must carry both powers as 0 and not those of the first set.
  task automatic case_load_powers();
    for (int slot = 0; slot < SLOTS; slot++) begin
      bit [23:0] first_block;
      bit [23:0] start;
      bit [23:0] reload;
      seeds_t    old_set;
      seeds_t    seeds;
      longint unsigned at;
      string     name;
      int        i;
      first_block = 24'(21000 + 53 * slot);
      start = first_block + 24'd2;
      quiet_reset();
      at = cycle + 10;
      plan_blocks(first_block, 24, at + 600);

      // direct epoch in the fourth pass, translated epoch three passes later
      old_set = quick_seeds(6'(1 + slot), start);
      old_set.dco_rate = NOMINAL_CODE_RATE;
      old_set.dco_frac = 32'd0;
      old_set.dco_state[9:0] = 10'd1014;
      old_set.tco_frac = 32'd0;
      old_set.tco_state[9:0] = 10'd1006;
      if (first_direct_pass(old_set) >= first_record(old_set, start).block - start + 1)
        $fatal(1, "slot %0d: the first set's record comes before its direct epoch", slot);
      at = write_seeds(slot, old_set, at);
      commit_exact(slot, at);

      reload = first_record(old_set, start).block + 24'd3;
      seeds = quick_seeds(6'(20 + slot), reload);
      seeds.dco_frac = 32'd0;
      seeds.dco_state[9:0] = 10'd100;
      seeds.tco_frac = 32'd0;
      seeds.tco_state[9:0] = 10'd1016;
      at = write_seeds(slot, seeds, pass_at(reload - 24'd1, slot % 4) + PASS_CYCLES);
      commit_exact(slot, at);
      run_until(plan_end() + 1000);

      name = $sformatf("slot %0d reloaded at block %0d", slot, reload);
      i = find_record(old_set.prn, 0);
      if (i < 0) begin
        fail($sformatf("%s: the first set (PRN %0d) sent no record", name, old_set.prn));
      end else if (records[i].beat[3][15:0] == 16'd0 || records[i].beat[4][31:0] == 32'd0) begin
        fail($sformatf("%s: the first set's record after its direct epoch has noise power %0d and prompt power %0d, so the reload shows nothing",
                       name, records[i].beat[3][15:0], records[i].beat[4][31:0]));
      end
      check_load(name, slot, seeds, reload, 0);
    end
  endtask

  // CASE: SEED LOADS AT THE LEAST PASS SPACING (dense_load), WITH THE WRITE STREAM (write_dense)
  // Every slot loads at its start block, where its first lag interval ends,
  // and every later interval end gives its record.
  task automatic case_dense_load(bit stream);
    bit [23:0] starts[3] = '{24'd40000, 24'h00FFFF, 24'h10000};
    foreach (starts[run]) begin
      bit [23:0] start;
      start = starts[run];
      quiet_reset();
      plan_dense(start, DENSE_BLOCKS, cycle + 10);
      if (stream) fill_stream(pass_at(start - 24'd2, 0), plan_end());
      check_write_rule();
      run_until(plan_end() + FINISH_CYCLES);
      for (int slot = 0; slot < SLOTS; slot++) begin
        check_set_records($sformatf("%s run %0d, start block %0d", stream ? "write_dense" : "dense_load", run, start),
                          slot, dense_sets[slot], start, start + 24'(DENSE_BLOCKS - 3), 0);
      end
    end
    report_records(stream ? "write dense" : "dense load");
  endtask

  // CASE: COMMIT LEAD UNDER LOAD
  // The loads and the write stream of write_dense. One slot a run is left
  // alone by the stream from its load on, and a COMMIT alone comes exactly
  // lead cycles before its bc_first of block next, where every slot's
  // second lag interval ends (+lead=N, 60 by default). The set, neither
  // pending nor written since its load, must restart at that pass, and the
  // records before it stop at next - 1.
  task automatic case_commit_lead();
    int lead;
    if (!$value$plusargs("lead=%d", lead)) lead = 60;
    $display("commit lead: COMMIT alone %0d cycles before bc_first", lead);
    for (int target = 0; target < SLOTS; target++) begin
      bit [23:0] start;
      bit [23:0] next;
      bit [23:0] last;
      first_t    ends[$];
      string     name;
      start = 24'(50000 + 500 * target);
      last = start + 24'(DENSE_BLOCKS + 4 - 3);
      quiet_reset();
      plan_dense(start, DENSE_BLOCKS + 4, cycle + 10);
      interval_ends(dense_sets[target], start, last, ends);
      next = ends[1].block;
      commit_exact(target, pass_at(next, target % 4) - longint'(lead));
      quiet_from[target] = pass_at(start, target % 4);
      quiet_until[target] = pass_at(next + PROTECT_BLOCKS, target % 4) + 1;
      fill_stream(pass_at(start - 24'd2, 0), plan_end());
      check_write_rule();
      run_until(plan_end() + FINISH_CYCLES);

      name = $sformatf("commit_lead %0d, slot %0d restarts at block %0d", lead, target, next);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot == target) check_set_records(name, slot, dense_sets[slot], start, next - 24'd2, 0, 1, 1'b1, next);
        else check_set_records(name, slot, dense_sets[slot], start, last, 0);
      end
      check_set_records(name, target, dense_sets[target], next, last, 0, 0, 1'b1, next + 24'h40_0000);
    end
    report_records("commit lead");
  endtask

  // CASE: SEED LOAD AFTER A PARTITION RESET
  // Every slot runs when an array reset (16 cycles) ends between slot 0's
  // and slot 1's passes of block n. Slot 1 of every engine then gets a set
  // for block n under the write rule, its last COMMIT lead cycles before
  // slot 1's bc_first of n, the gap before that pass being lengthened to
  // fit. The sets must load at n, and nothing of the old sets may follow
  // the reset.
  int reset_after[] = '{1, 30, 1, 8};     // cycles from slot 0's last sample to the first with rst_n high
  int reset_lead[] = '{60, 60, 100, 200};

  function automatic int stream_cycles(int writes);
    int cycles = 0;
    int left;
    left = writes;
    while (left > 0) begin
      int size;
      size = left > CONFIG_MAX_WRITES ? CONFIG_MAX_WRITES : left;
      if (cycles > 0) cycles += 6 * size + 4;
      cycles += size;
      left -= size;
    end
    return cycles;
  endfunction

  task automatic case_reset_load();
    foreach (reset_after[run]) begin
      bit [23:0] first_block;
      bit [23:0] n;
      bit [23:0] last;
      seeds_t    fresh[ENGINES];
      longint unsigned at;
      longint unsigned plan_at;
      longint unsigned release_at;
      longint unsigned writes_at;
      longint unsigned pass_zero;
      longint unsigned pass_one;
      bit [9:0]  chip;
      bit [31:0] fraction;
      string     name;
      first_block = 24'(60000 + 300 * run);
      n = first_block + 24'd6;
      last = first_block + 24'd29;
      quiet_reset();

      // old sets in every slot, loaded at first_block + 1
      chip = dense_chip();
      fraction = $urandom;
      queue_loops_off();
      for (int slot = 0; slot < SLOTS; slot++) begin
        dense_sets[slot] = dense_seeds(6'(1 + slot), first_block + 24'd1, chip, fraction);
        queue_seeds(slot, dense_sets[slot]);
      end
      plan_at = play_stream(cycle + 10, CONFIG_MAX_WRITES, 1'b0, 0) + longint'(RUN_IDLE);

      // the gap before slot 1's pass of n takes the writes and the lead
      plan_blocks(first_block, 30, plan_at);
      pass_zero = pass_at(n, 0);
      release_at = pass_zero + longint'(BLOCK_SAMPLES - 1 + reset_after[run]);
      writes_at = release_at + 4;
      pass_one = writes_at + longint'(stream_cycles(13 * ENGINES) - 1 + reset_lead[run]);
      pass_start.delete();
      pass_block.delete();
      pass_slot.delete();
      pass_gap[4 * int'(n) + 1] = int'(pass_one - pass_zero) - PASS_CYCLES;
      plan_blocks(first_block, 30, plan_at);
      if (pass_at(n, 1) != pass_one) $fatal(1, "slot 1's pass of block %0d not where planned", n);

      chip = dense_chip();
      fraction = $urandom;
      for (int e = 0; e < ENGINES; e++) begin
        fresh[e] = dense_seeds(6'(20 + e), n, chip, fraction);
        queue_seeds(4 * e + 1, fresh[e]);
      end
      at = play_stream(writes_at, CONFIG_MAX_WRITES, 1'b0, 0);
      if (at - 1 != pass_one - longint'(reset_lead[run])) $fatal(1, "last COMMIT at %0d, not %0d cycles before the pass",
                                                              at - 1, reset_lead[run]);
      check_write_rule();

      run_until(release_at - RESET_CYCLES - 1);
      rst_n = 1'b0;
      run_until(release_at - 1);
      rst_n = 1'b1;
      run_until(plan_end() + FINISH_CYCLES);

      name = $sformatf("reset_load run %0d, release %0d cycles after slot 0's pass of block %0d, COMMIT %0d ahead",
                       run, reset_after[run], n, reset_lead[run]);
      for (int e = 0; e < ENGINES; e++) check_set_records(name, 4 * e + 1, fresh[e], n, last, release_at);
      for (int slot = 0; slot < SLOTS; slot++) check_no_record(name, dense_sets[slot].prn, release_at);
    end
    report_records("reset load");
  endtask

  // CASE: SEED LOADS UNDER HEAVY WINDOWS
  // Loops on with the least gains, L = 1 and N = 1, and every slot on one
  // code rate near a chip a sample and one code phase, so that the direct
  // and lag intervals of every slot end in one block (heavy) and each window
  // of that block carries a direct update and a lag scan. Engine slot s of
  // every engine gets a new set for block start = heavy + lag, committed
  // about six blocks ahead. Two runs of 8 seed-register writes to other
  // slots, never committed, come at the full write rate in the pass before
  // slot s's pass of start, the first offset cycles after that pass's
  // bc_first. Every new set must load at start.
  localparam bit [31:0] LEAST_GAINS = 32'h0001_0001;
  localparam bit [9:0]  HEAVY_CHIP = 10'd1015;    // epochs about 8 samples into the pass

  int    heavy_late = 0;
  string heavy_late_list = "";

  task automatic heavy_scenario(int index, int engine_slot, int lag, int offset);
    bit [23:0] first_block;
    bit [23:0] heavy;
    bit [23:0] start;
    bit [23:0] before_block;
    int        before_slot;
    bit [31:0] rate;
    bit [31:0] fraction;
    int        chips_per_pass;
    seeds_t    old_sets[SLOTS];
    seeds_t    fresh[ENGINES];
    first_t    ends[$];
    longint unsigned at;
    longint unsigned commit_at;
    longint unsigned run_at;
    string     name;
    bit        late;

    first_block = 24'(70000 + 64 * index);
    quiet_reset();

    // old sets, one rate and one phase
    rate = 32'hF800_0000 | 32'($urandom % 32'h0800_0000);
    fraction = $urandom;
    queue_write(REG_GAIN_CARRIER, LEAST_GAINS);
    queue_write(REG_GAIN_CODE, LEAST_GAINS);
    queue_write(REG_LOOP, {15'd0, 1'b1, 2'd0, 4'($urandom % 4), 6'd0, 4'd0});
    for (int slot = 0; slot < SLOTS; slot++) begin
      old_sets[slot] = quick_seeds(6'(1 + slot), first_block + 24'd1);
      old_sets[slot].dco_rate = rate;
      old_sets[slot].dco_state[9:0] = HEAVY_CHIP;
      old_sets[slot].tco_state[9:0] = HEAVY_CHIP;
      old_sets[slot].dco_frac = fraction;
      old_sets[slot].tco_frac = fraction;
      queue_seeds(slot, old_sets[slot]);
    end
    at = play_stream(cycle + 10, CONFIG_MAX_WRITES, 1'b0, 0);
    interval_ends(old_sets[0], first_block + 24'd1, first_block + 24'd40, ends);
    if (ends[0].block != first_block + 24'd1 || first_direct_pass(old_sets[0]) != 1)
      $fatal(1, "the old sets' first epochs miss their load pass");
    heavy = ends[1].block;
    start = heavy + 24'(lag);
    plan_blocks(first_block, int'(start - first_block) + 4, at + longint'(RUN_IDLE));

    // new sets, translated epoch in the load pass, direct epoch blocks later
    for (int e = 0; e < ENGINES; e++) begin
      fresh[e] = quick_seeds(6'(20 + e), start);
      fresh[e].dco_rate = rate;
      fresh[e].dco_state[9:0] = 10'd500;
      fresh[e].tco_state[9:0] = HEAVY_CHIP;
      if (first_record(fresh[e], start).block != start || first_direct_pass(fresh[e]) < 4)
        $fatal(1, "new set of engine %0d: epochs not where planned", e);
      queue_seeds(4 * e + engine_slot, fresh[e]);
    end
    commit_at = play_stream(pass_at(start - 24'd6, 0), CONFIG_MAX_WRITES, 1'b0, 0);

    // Uncommitted runs. They go to PRN to WINDOW only, because the tracking
    // unit keeps START_BLOCK in flip-flops and a write there may take no
    // store cycle.
    before_slot = (engine_slot + 3) % 4;
    before_block = engine_slot == 0 ? start - 24'd1 : start;
    run_at = pass_at(before_block, before_slot) + longint'(offset);
    for (int run = 0; run < 2; run++) begin
      for (int k = 0; k < CONFIG_MAX_WRITES; k++) begin
        int slot;
        do slot = int'($urandom % SLOTS);
        while (slot % 4 == engine_slot);
        write_exact(run_at + longint'(k), slot_address(slot, 4'($urandom % 11)), $urandom);
      end
      run_at += longint'(CONFIG_MAX_WRITES + RUN_IDLE);
    end
    check_write_rule();
    run_until(plan_end() + FINISH_CYCLES);

    name = $sformatf("heavy block %0d, engine slot %0d, start block %0d, first run %0d cycles after slot %0d's bc_first of block %0d",
                     heavy, engine_slot, start, offset, before_slot, before_block);
    $display("scenario %0d: %s, code rate %08h", index, name, rate);

    // Every other slot's record of the heavy block shows both epochs in that pass.
    chips_per_pass = int'((64 * longint'(rate) + (64'd1 << 32) - 1) >> 32);
    for (int slot = 0; slot < SLOTS; slot++) begin
      int found;
      if (slot % 4 == engine_slot) continue;
      found = -1;
      foreach (records[i]) if (rec_prn(records[i]) == old_sets[slot].prn && rec_block(records[i]) == heavy) found = i;
      if (found < 0) fail($sformatf("%s: slot %0d sent no record of the heavy block", name, slot));
      else if (int'(records[found].beat[1][63:54]) >= chips_per_pass || int'(records[found].beat[1][31:22]) >= chips_per_pass)
        fail($sformatf("%s: slot %0d record of the heavy block at chips %0d and %0d, not both epochs in that pass", name, slot,
                       records[found].beat[1][63:54], records[found].beat[1][31:22]));
    end

    // every new set at start
    late = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      int slot;
      int i;
      slot = 4 * e + engine_slot;
      i = find_record(fresh[e].prn, commit_at);
      if (i >= 0 && rec_block(records[i]) != start) begin
        late = 1'b1;
        fail($sformatf("%s: slot %0d PRN %0d loaded at block %0d, %0d after its start block", name, slot, fresh[e].prn,
                       rec_block(records[i]), int'(rec_block(records[i]) - start)));
      end
      check_load(name, slot, fresh[e], start, commit_at);
      if (count_first(fresh[e].prn, 0) != 1)
        fail($sformatf("%s: slot %0d PRN %0d sent %0d first records", name, slot, fresh[e].prn, count_first(fresh[e].prn, 0)));
      foreach (records[j]) begin
        if (rec_prn(records[j]) == old_sets[slot].prn && rec_block(records[j]) - start < 24'h80_0000)
          fail($sformatf("%s: slot %0d old set (PRN %0d) sent a record of block %0d, at or after the load", name, slot,
                         old_sets[slot].prn, rec_block(records[j])));
      end
    end
    if (late) begin
      heavy_late++;
      heavy_late_list = {heavy_late_list, $sformatf(" (engine slot %0d, lag %0d, offset %0d)", engine_slot, lag, offset)};
    end
  endtask

  // heavy_load takes engine slots 3 and 2 at lag 0 and engine slots 0 and 1
  // at lag 1, each at one offset. heavy_sweep takes every engine slot, lag 0
  // and 1, and the first run from 2 cycles before bc_first to 8 after.
  task automatic case_heavy_load(bit sweep);
    int    scenarios = 0;
    string title;
    if (sweep) begin
      for (int engine_slot = 0; engine_slot < 4; engine_slot++)
        for (int lag = 0; lag < 2; lag++)
          for (int offset = -2; offset <= 8; offset++) heavy_scenario(scenarios++, engine_slot, lag, offset);
    end else begin
      heavy_scenario(scenarios++, 3, 0, 2);
      heavy_scenario(scenarios++, 0, 1, 3);
      heavy_scenario(scenarios++, 2, 0, 2);
      heavy_scenario(scenarios++, 1, 1, 2);
    end
    title = sweep ? "heavy sweep" : "heavy load";
    $display("%s: %0d scenarios, %0d with a late load%s", title, scenarios, heavy_late, heavy_late_list);
  endtask

  // CASE: SEED LOADS AFTER A HEAVY LOAD PASS
  // As heavy_load, with new sets for engine slots s and s + d (d = 1 or 2)
  // of every engine, both for the block T in which the old sets' intervals
  // end. The sets of slot s start a few chips before the end of both code
  // periods, so that their load pass also ends a direct and a lag interval,
  // and its window writes the loop state, runs the direct update and copies
  // the record in every engine. The sets of slot s + d are read into staging
  // during the pass before their own, and two runs of 8 uncommitted writes
  // come in that pass, the first offset cycles after its bc_first. A window
  // runs during the pass after its own, so the staging reads meet the loaded
  // window at d = 2, and at d = 1 the window of the pass before slot s's.
  // Every new set must load at its start block.
  //
  // A slot s + d past slot 3 is of block T + 1, with START_BLOCK T + 1. At
  // d = 1 and s = 0 the pass before slot s's is slot 3's of block T - 1, so
  // that slot's old set loads a block early and its intervals end at T - 1.
  int    reload_late = 0;
  string reload_late_list = "";

  task automatic reload_scenario(int index, int engine_slot, int distance, int offset);
    bit [23:0] first_block;
    bit [23:0] heavy;
    bit [23:0] start[SLOTS];
    bit [23:0] heavy_block[SLOTS];
    bit        replaced[SLOTS];
    int        staged_slot;
    int        span_slot;
    bit [23:0] span_block;
    int        early_slot;
    bit [31:0] rate;
    bit [31:0] fraction;
    int        chips_per_pass;
    seeds_t    old_sets[SLOTS];
    seeds_t    fresh[SLOTS];
    first_t    ends[$];
    longint unsigned at;
    longint unsigned commit_at;
    longint unsigned run_at;
    string     name;
    bit        late;

    first_block = 24'(90000 + 64 * index);
    staged_slot = (engine_slot + distance) % 4;
    span_slot = (engine_slot + distance - 1) % 4;
    early_slot = (distance == 1 && engine_slot == 0) ? 3 : -1;
    quiet_reset();

    // Loops on with carrier and code gains 0. The updates still run and
    // write the store, and the first record of a set whose load pass ends a
    // direct interval keeps the seeds' rates.
    rate = 32'hF800_0000 | 32'($urandom % 32'h0800_0000);
    fraction = $urandom;
    queue_write(REG_GAIN_CARRIER, 32'd0);
    queue_write(REG_GAIN_CODE, 32'h0001_0000);
    queue_write(REG_LOOP, {15'd0, 1'b1, 2'd0, 4'd0, 6'd0, 4'd0});

    // old sets, one rate and one phase
    for (int slot = 0; slot < SLOTS; slot++) begin
      bit [23:0] loaded;
      loaded = slot % 4 == early_slot ? first_block : first_block + 24'd1;
      old_sets[slot] = quick_seeds(6'(1 + slot), loaded);
      old_sets[slot].dco_rate = rate;
      old_sets[slot].dco_state[9:0] = HEAVY_CHIP;
      old_sets[slot].tco_state[9:0] = HEAVY_CHIP;
      old_sets[slot].dco_frac = fraction;
      old_sets[slot].tco_frac = fraction;
      queue_seeds(slot, old_sets[slot]);
      interval_ends(old_sets[slot], loaded, loaded + 24'd40, ends);
      if (ends[0].block != loaded || first_direct_pass(old_sets[slot]) != 1)
        $fatal(1, "the old sets' first epochs miss their load pass");
      heavy_block[slot] = ends[1].block;
    end
    at = play_stream(cycle + 10, CONFIG_MAX_WRITES, 1'b0, 0);
    heavy = heavy_block[engine_slot];
    if (early_slot >= 0 && heavy_block[early_slot] != heavy - 24'd1)
      $fatal(1, "slot %0d's old set does not end its intervals in the block before", early_slot);
    plan_blocks(first_block, int'(heavy - first_block) + 5, at + longint'(RUN_IDLE));

    // new sets: slot s ends both intervals in its load pass, slot s + d its
    // lag interval alone
    for (int slot = 0; slot < SLOTS; slot++) begin
      replaced[slot] = 1'b0;
      start[slot] = 24'd0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      int slot;
      slot = 4 * e + engine_slot;
      replaced[slot] = 1'b1;
      start[slot] = heavy;
      fresh[slot] = quick_seeds(6'(20 + e), heavy);
      fresh[slot].dco_rate = rate;
      fresh[slot].dco_state[9:0] = 10'(1008 + $urandom % 15);
      fresh[slot].tco_state[9:0] = 10'(1008 + $urandom % 15);
      if (first_record(fresh[slot], heavy).block != heavy || first_direct_pass(fresh[slot]) != 1)
        $fatal(1, "new set of slot %0d: epochs not in the load pass", slot);
      queue_seeds(slot, fresh[slot]);

      slot = 4 * e + staged_slot;
      replaced[slot] = 1'b1;
      start[slot] = engine_slot + distance > 3 ? heavy + 24'd1 : heavy;
      fresh[slot] = quick_seeds(6'(26 + e), start[slot]);
      fresh[slot].dco_rate = rate;
      fresh[slot].dco_state[9:0] = 10'd500;
      fresh[slot].tco_state[9:0] = HEAVY_CHIP;
      if (first_record(fresh[slot], start[slot]).block != start[slot] || first_direct_pass(fresh[slot]) < 4)
        $fatal(1, "new set of slot %0d: epochs not where planned", slot);
      queue_seeds(slot, fresh[slot]);
    end
    commit_at = play_stream(pass_at(heavy - 24'd6, 0), CONFIG_MAX_WRITES, 1'b0, 0);

    // uncommitted runs to the other engine slots
    span_block = engine_slot + distance - 1 > 3 ? heavy + 24'd1 : heavy;
    run_at = pass_at(span_block, span_slot) + longint'(offset);
    for (int run = 0; run < 2; run++) begin
      for (int k = 0; k < CONFIG_MAX_WRITES; k++) begin
        int slot;
        do slot = int'($urandom % SLOTS);
        while (slot % 4 == engine_slot || slot % 4 == staged_slot);
        write_exact(run_at + longint'(k), slot_address(slot, 4'($urandom % 11)), $urandom);
      end
      run_at += longint'(CONFIG_MAX_WRITES + RUN_IDLE);
    end
    check_write_rule();
    run_until(plan_end() + FINISH_CYCLES);

    name = $sformatf("heavy block %0d, engine slots %0d and %0d loading, first run %0d cycles after slot %0d's bc_first of block %0d",
                     heavy, engine_slot, staged_slot, offset, span_slot, span_block);
    $display("scenario %0d: %s, code rate %08h", index, name, rate);

    // Every old set that is not replaced shows both epochs in the pass of its
    // heavy block. A replaced slot is left out, because a load at T + 1 may
    // drop its record of T (a restart drops a record not yet on the port).
    chips_per_pass = int'((64 * longint'(rate) + (64'd1 << 32) - 1) >> 32);
    for (int slot = 0; slot < SLOTS; slot++) begin
      int found;
      if (replaced[slot]) continue;
      found = -1;
      foreach (records[i])
        if (rec_prn(records[i]) == old_sets[slot].prn && rec_block(records[i]) == heavy_block[slot]) found = i;
      if (found < 0) fail($sformatf("%s: slot %0d sent no record of its heavy block %0d", name, slot, heavy_block[slot]));
      else if (int'(records[found].beat[1][63:54]) >= chips_per_pass || int'(records[found].beat[1][31:22]) >= chips_per_pass)
        fail($sformatf("%s: slot %0d record of block %0d at chips %0d and %0d, not both epochs in that pass", name, slot,
                       heavy_block[slot], records[found].beat[1][63:54], records[found].beat[1][31:22]));
    end

    // every new set at its start block
    late = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      int i;
      if (!replaced[slot]) continue;
      i = find_record(fresh[slot].prn, commit_at);
      if (i >= 0 && rec_block(records[i]) != start[slot]) begin
        late = 1'b1;
        fail($sformatf("%s: slot %0d PRN %0d loaded at block %0d, %0d after its start block", name, slot, fresh[slot].prn,
                       rec_block(records[i]), int'(rec_block(records[i]) - start[slot])));
      end
      check_load(name, slot, fresh[slot], start[slot], commit_at);

      // A direct interval that ended in the load pass leaves its powers in
      // the first record. At DSHIFT 0 both read 0 only when the prompt and
      // noise sums of 64 random samples are all near 0.
      if (i >= 0 && slot % 4 == engine_slot && records[i].beat[4][31:0] == 32'd0 && records[i].beat[3][15:0] == 16'd0)
        fail($sformatf("%s: slot %0d PRN %0d first record has no direct powers from its load pass", name, slot,
                       fresh[slot].prn));
      if (count_first(fresh[slot].prn, 0) != 1)
        fail($sformatf("%s: slot %0d PRN %0d sent %0d first records", name, slot, fresh[slot].prn,
                       count_first(fresh[slot].prn, 0)));
      foreach (records[j]) begin
        if (rec_prn(records[j]) == old_sets[slot].prn && rec_block(records[j]) - start[slot] < 24'h80_0000)
          fail($sformatf("%s: slot %0d old set (PRN %0d) sent a record of block %0d, at or after the load", name, slot,
                         old_sets[slot].prn, rec_block(records[j])));
      end
    end
    if (late) begin
      reload_late++;
      reload_late_list = {reload_late_list, $sformatf(" (engine slots %0d and %0d, offset %0d)", engine_slot, staged_slot,
                                                      offset)};
    end
  endtask

  // heavy_reload takes four inputs, and heavy_reload_sweep every engine slot
  // s, d = 1 and 2, and the first run from 2 cycles before bc_first to 8
  // after.
  task automatic case_heavy_reload(bit sweep);
    int    scenarios = 0;
    string title;
    if (sweep) begin
      for (int engine_slot = 0; engine_slot < 4; engine_slot++)
        for (int distance = 1; distance <= 2; distance++)
          for (int offset = -2; offset <= 8; offset++)
            reload_scenario(scenarios++, engine_slot, distance, offset);
    end else begin
      reload_scenario(scenarios++, 3, 1, -1);
      reload_scenario(scenarios++, 0, 1, 2);
      reload_scenario(scenarios++, 1, 2, 2);
      reload_scenario(scenarios++, 2, 2, -1);
    end
    title = sweep ? "heavy reload sweep" : "heavy reload";
    $display("%s: %0d scenarios, %0d with a late load%s", title, scenarios, reload_late, reload_late_list);
  endtask

  // MAIN
  string case_name;
  int    seed;
  bit    assertions_off;
  string run_note = "";

  initial begin
    if (!$value$plusargs("case=%s", case_name)) $fatal(1, "no +case=");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if ($test$plusargs("test_mode")) test_mode = 1'b1;

    // Assertions off, so that a run goes on past a fired one and its records
    // can be counted.
    assertions_off = $test$plusargs("assertions_off");
    if (assertions_off) begin
      run_note = ", assertions off";
      $assertoff;
      $display("assertions off");
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    case (case_name)
      "commit_distance": case_commit_distance();
      "replaced_set":    case_replaced_set();
      "first_block":     case_first_block();
      "engine_enable":   case_engine_enable();
      "slot_number":     case_slot_number();
      "reset_release":   case_reset_release();
      "test_mode":       case_test_mode();
      "commit_running":  case_commit_running();
      "record_rates":    case_record_rates();
      "pass_edge":       case_pass_edge();
      "reload_update":   case_reload_update();
      "slip_load":       case_slip_load();
      "commit_only":     case_commit_only();
      "slip_count":      case_slip_count();
      "start_order":     case_start_order();
      "scan_order":      case_scan_order();
      "dense_load":      case_dense_load(1'b0);
      "write_dense":     case_dense_load(1'b1);
      "commit_lead":     case_commit_lead();
      "reset_load":      case_reset_load();
      "write_load":      case_record_rates(1'b1);
      "load_powers":     case_load_powers();
      "scan_age":        case_scan_age();
      "heavy_load":      case_heavy_load(1'b0);
      "heavy_sweep":     case_heavy_load(1'b1);
      "heavy_reload":    case_heavy_reload(1'b0);
      "heavy_reload_sweep": case_heavy_reload(1'b1);
      default:           $fatal(1, "unknown case %s", case_name);
    endcase

    if (protocol_errors != 0) $display("result handshake: %0d errors", protocol_errors);
    if (errors == 0) begin
      $display("PASS: %s, engines %0d, test_mode %0b, seed %0d%s", case_name, ENGINES, test_mode, seed, run_note);
      $display("BENCH PASS");
    end else begin
      $display("FAIL: %s, engines %0d, test_mode %0b, seed %0d%s, %0d errors", case_name, ENGINES, test_mode, seed, run_note,
               errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

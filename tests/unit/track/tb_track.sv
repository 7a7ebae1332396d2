`timescale 1ns / 1ps

// Unit testbench of the partition top and the tracking unit, with behavioural engines.
module tb_track;
  import ddt_pkg::*;
  import trk_bench_pkg::*;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #4 clk = ~clk;

  logic               rst_n;
  logic               bc_valid;
  logic [1:0]         bc_slot;
  logic               bc_first;
  logic               bc_last;
  logic [1:0]         bc_slip;
  logic [23:0]        bc_block;
  logic [7:0]         bc_direct;
  logic [7:0]         bc_translated;
  logic [ENGINES-1:0] eng_en;
  logic               busy;
  logic               cfg_valid;
  logic [11:0]        cfg_addr;
  logic [31:0]        cfg_data;
  logic               res_valid;
  logic [63:0]        res_data;
  logic               res_first;
  logic               res_last;
  logic               res_ready;
  logic [1:0]         scan_out;

  ddt_corr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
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

  int errors = 0;
  int checks = 0;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL: %s", what);
    end
  endfunction

  // BROADCAST: FOUR 72-CYCLE PASSES AND 32 IDLE CYCLES A BLOCK
  int   cur_block = 0;
  int   done_slot = -1;
  int   done_block = -1;
  event pass_done;

  initial begin
    bc_valid = 0; bc_slot = 0; bc_first = 0; bc_last = 0; bc_slip = 0;
    bc_block = 0; bc_direct = 0; bc_translated = 0;
    wait (rst_n);
    repeat (10) @(negedge clk);
    forever begin
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 72; i++) begin
          @(negedge clk);
          bc_valid      = (i < 64);
          bc_first      = (i == 0);
          bc_last       = (i == 63);
          bc_slot       = 2'(s);
          bc_block      = 24'(cur_block);
          bc_direct     = 8'($urandom);
          bc_translated = 8'($urandom);
          if (i == 66) begin
            done_slot  = s;
            done_block = cur_block;
            -> pass_done;
          end
        end
      end
      for (int i = 0; i < 32; i++) begin
        @(negedge clk);
        bc_valid = 0; bc_first = 0; bc_last = 0;
      end
      cur_block++;
    end
  end

  task automatic wait_pass_end(int s, int block);
    while (!(done_slot == s && done_block == block)) @(pass_done);
  endtask

  // CONFIGURATION WRITES
  task automatic cfg_write(logic [11:0] addr, logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr  = addr;
    cfg_data  = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  // EVENT PULSES FROM THE ENGINE STAND-INS
  task automatic fire(int e, int s, bit lag);
    @(negedge clk);
    if (lag) ev_lag[e][s] = 1'b1;
    else ev_dir[e][s] = 1'b1;
    @(negedge clk);
    ev_lag[e][s] = 1'b0;
    ev_dir[e][s] = 1'b0;
  endtask

  // MEASUREMENT SIDE OF THE RESULT PORT
  typedef logic [63:0] record_t [5];
  record_t     got [$];
  logic [63:0] cur_beats [5];
  int          nbeat = 0;
  bit          ready_prev = 0;
  bit          meas_hold = 0;
  int          stall = 0;
  int          stall_target = 0;
  int          gap = 9;
  int          stalled_cycles = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      res_ready  = 1'b0;
      ready_prev = 1'b0;
      nbeat      = 0;
    end else begin
      bit moved;
      bit record_end;
      moved      = res_valid && (ready_prev || nbeat > 0);
      record_end = 1'b0;
      if (res_valid) gap = 0;
      else gap++;
      if (moved) begin
        if (res_first) begin
          check(nbeat == 0, "first beat inside a record");
          check(!res_last, "first beat marked last");
          cur_beats[0] = res_data;
          nbeat = 1;
        end else begin
          check(nbeat > 0, "beat without a first beat");
          if (nbeat > 0 && nbeat < 5) cur_beats[nbeat] = res_data;
          nbeat++;
          check(res_last == (nbeat == 5), "res_last not on the fifth beat");
          if (nbeat == 5) begin
            got.push_back(cur_beats);
            nbeat = 0;
            record_end = 1'b1;
          end
        end
      end else if (nbeat > 0) begin
        check(1'b0, "beat lost inside a record");
        nbeat = 0;
      end
      if (record_end) begin
        res_ready = 1'b0;
        stall = 0;
        stall_target = $urandom_range(0, 6);
      end else if (nbeat > 0) begin
        res_ready = 1'($urandom_range(0, 1));
      end else if (res_valid && res_first && !meas_hold) begin
        if (stall >= stall_target) begin
          res_ready = 1'b1;
        end else begin
          stall++;
          stalled_cycles++;
        end
      end else begin
        res_ready = 1'b0;
      end
      ready_prev = res_ready;
    end
  end

  // REFERENCE ARITHMETIC, WRITTEN FROM THE SPECIFICATION
  function automatic longint sat(longint x, longint lo, longint hi);
    if (x < lo) return lo;
    if (x > hi) return hi;
    return x;
  endfunction

  function automatic longint sgn24(logic [23:0] v);
    return longint'($signed(v));
  endfunction

  function automatic longint sgn16(logic [15:0] v);
    return longint'($signed(v));
  endfunction

  function automatic longint x16(logic [23:0] v, int shift);
    return sat(sgn24(v) >>> shift, -32768, 32767);
  endfunction

  function automatic logic [31:0] w32(longint v);
    return v[31:0];
  endfunction

  int  dshift = 3;
  int  n_set = 2;
  longint kp = 1234, ki = 321, kc = 2500, kf = 777;

  typedef struct {
    longint freq;
    longint trim;
    longint dca_seed;
    longint dco_seed;
    longint tca_offset;
    longint prev_i;
    longint prev_q;
    int     count;
    longint nc [32];
    logic [31:0] prompt;
    logic [15:0] dn;
    bit     first;
  } slot_ref_t;

  slot_ref_t sref [SLOTS];

  // Direct loops at a direct interval end.
  task automatic ref_direct(int g, ctx_t c, output logic [31:0] dca, output logic [31:0] dco);
    longint ei, eq, pi, pq, li, lq, ni, nq, epow, lpow, dcode, dcar;
    ei = x16(c.e_i, dshift); eq = x16(c.e_q, dshift);
    pi = x16(c.p_i, dshift); pq = x16(c.p_q, dshift);
    li = x16(c.l_i, dshift); lq = x16(c.l_q, dshift);
    ni = x16(c.n_i, dshift); nq = x16(c.n_q, dshift);
    epow = sat(ei * ei + eq * eq, 0, 64'hffffffff);
    lpow = sat(li * li + lq * lq, 0, 64'hffffffff);
    dcode = sat((epow - lpow) >>> 14, -131072, 131071);
    dcar = (pi >= 0) ? pq : -pq;
    sref[g].freq = sref[g].freq + ((ki * dcar) >>> 4);
    dca = w32(sref[g].dca_seed + sref[g].freq + ((kp * dcar) >>> 4));
    dco = w32(sref[g].dco_seed + ((kc * dcode) >>> 4));
    sref[g].prompt = w32(sat(pi * pi + pq * pq, 0, 64'hffffffff));
    sref[g].dn = 16'(sat((ni * ni + nq * nq) >>> 6, 0, 65535));
  endtask

  // Lag powers, peak, fine delay, frequency and delay-locked loops at a lag interval end.
  typedef struct {
    logic [63:0] beats [5];
    logic [31:0] tca_delta;
    logic [1:0]  move;
    logic [23:0] upd_block;
  } lag_out_t;

  task automatic ref_lag(int g, ctx_t c, logic [5:0] prn_value, output lag_out_t out);
    longint pw, best, pm, pp, den, fine, tni, tnq, tnp, ic, qc, freq_error;
    int     peak;
    bit     first_of_set;
    first_of_set = (sref[g].count == 0);
    for (int k = 0; k < 32; k++) begin
      logic [31:0] word;
      longint wi, wq;
      word = lag_mem[g / 4][{c.bank, 2'(g % 4), 5'(k)}];
      wi = sgn16(word[31:16]);
      wq = sgn16(word[15:0]);
      pw = (wi * wi + wq * wq) >>> 6;
      sref[g].nc[k] = first_of_set ? pw : ((sref[g].nc[k] + pw) & 64'hffffffff);
    end
    peak = 0;
    best = sref[g].nc[0];
    for (int k = 1; k < 32; k++) begin
      if (sref[g].nc[k] > best) begin
        best = sref[g].nc[k];
        peak = k;
      end
    end
    fine = 0;
    if (peak != 0 && peak != 31) begin
      pm = sref[g].nc[peak - 1];
      pp = sref[g].nc[peak + 1];
      den = 2 * (2 * best - pm - pp);
      if (den != 0) fine = ((pp - pm) * 128) / den;
    end
    tni = sat(sgn24(c.tn_i), -32768, 32767);
    tnq = sat(sgn24(c.tn_q), -32768, 32767);
    tnp = sat((tni * tni + tnq * tnq) >>> 6, 0, 65535);
    begin
      logic [31:0] pword;
      pword = lag_mem[g / 4][{c.bank, 2'(g % 4), 5'(peak)}];
      ic = sgn16(pword[31:16]);
      qc = sgn16(pword[15:0]);
    end
    freq_error = sat((sref[g].prev_i * qc - sref[g].prev_q * ic) >>> 14, -131072, 131071);
    sref[g].trim = sref[g].trim + ((kf * freq_error) >>> 4);
    out.tca_delta = w32(sref[g].tca_offset + sref[g].trim);
    sref[g].prev_i = ic;
    sref[g].prev_q = qc;
    sref[g].count++;
    out.move = 2'b00;
    if (sref[g].count == n_set) begin
      sref[g].count = 0;
      out.move = (peak < 16) ? 2'b01 : (peak > 16) ? 2'b11 : 2'b00;
    end
    out.upd_block = c.block + 24'd8;
    out.beats[0] = {sref[g].first, 3'(g), prn_value, c.block, c.window, 8'(fine), 6'(peak)};
    out.beats[1] = {c.dcode, c.tcode};
    out.beats[2] = {c.dca_rate, c.tca_rate};
    out.beats[3] = {w32(best), 16'(tnp), sref[g].dn};
    out.beats[4] = {c.slips, 16'd0, sref[g].prompt};
    sref[g].first = 0;
  endtask

  // STIMULUS HELPERS
  function automatic ctx_t random_ctx(int block, bit bank);
    ctx_t c;
    c.block    = 24'(block);
    c.e_i      = 24'($urandom);
    c.e_q      = 24'($signed(24'($urandom)) >>> 4);
    c.p_i      = 24'($urandom);
    c.p_q      = 24'($signed(24'($urandom)) >>> 2);
    c.l_i      = 24'($signed(24'($urandom)) >>> 3);
    c.l_q      = 24'($urandom);
    c.n_i      = 24'($signed(24'($urandom)) >>> 6);
    c.n_q      = 24'($signed(24'($urandom)) >>> 7);
    c.tn_i     = 24'($signed(24'($urandom)) >>> 9);
    c.tn_q     = 24'($urandom);
    c.bank     = bank;
    c.window   = 16'($urandom);
    c.slips    = 16'($urandom);
    c.dcode    = $urandom;
    c.tcode    = $urandom;
    c.dca_rate = $urandom;
    c.tca_rate = $urandom;
    return c;
  endfunction

  // A peaked lag profile with noise, so that peak and fine delay are meaningful.
  task automatic fill_lags(int g, bit bank, int peak, int amplitude);
    for (int k = 0; k < 32; k++) begin
      int d, a, ni, nq;
      d = (k > peak) ? k - peak : peak - k;
      a = (d < 10) ? amplitude * (10 - d) / 10 : 0;
      ni = int'($urandom_range(0, 2000)) - 1000;
      nq = int'($urandom_range(0, 2000)) - 1000;
      lag_mem[g / 4][{bank, 2'(g % 4), 5'(k)}] = {16'(a * 3 / 5 + ni), 16'(-a * 4 / 5 + nq)};
    end
  endtask

  lag_out_t expect_rec [$];
  int       expect_slot [$];

  task automatic do_direct(int g, int block);
    ctx_t c;
    logic [31:0] dca, dco;
    int count_before;
    c = random_ctx(block, 1'b0);
    ctx[g / 4][g % 4] = c;
    ref_direct(g, c, dca, dco);
    count_before = wr_count[g / 4][g % 4];
    fire(g / 4, g % 4, 1'b0);
    repeat (60) @(negedge clk);
    check(wr_count[g / 4][g % 4] == count_before + 1, $sformatf("slot %0d direct update count", g));
    check(wr_dca[g / 4][g % 4] == dca, $sformatf("slot %0d dca_rate %h, expected %h", g, wr_dca[g / 4][g % 4], dca));
    check(wr_dco[g / 4][g % 4] == dco, $sformatf("slot %0d dco_rate %h, expected %h", g, wr_dco[g / 4][g % 4], dco));
  endtask

  task automatic prepare_lag(int g, int block, bit bank, int peak, int amplitude, output lag_out_t out);
    ctx_t c;
    c = random_ctx(block, bank);
    ctx[g / 4][g % 4] = c;
    fill_lags(g, bank, peak, amplitude);
    ref_lag(g, c, 6'(load_seed[g / 4][g % 4][0]), out);
  endtask

  function automatic logic [31:0] nc_word(int g, int k);
    return dut.u_track.g_nc_256.u_nc.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[{3'(g), 5'(k)}];
  endfunction

  task automatic check_nc(int g);
    int bad = 0;
    for (int k = 0; k < 32; k++) begin
      if (nc_word(g, k) != w32(sref[g].nc[k])) bad++;
    end
    check(bad == 0, $sformatf("slot %0d noncoherent words differ at %0d lags", g, bad));
  endtask

  task automatic check_upd(int g, lag_out_t out, int count);
    check(upd_count[g / 4][g % 4] == count, $sformatf("slot %0d lag update count %0d, expected %0d", g, upd_count[g / 4][g % 4], count));
    check(upd_delta[g / 4][g % 4] == out.tca_delta, $sformatf("slot %0d tca_delta %h, expected %h", g, upd_delta[g / 4][g % 4], out.tca_delta));
    check(upd_mv[g / 4][g % 4] == out.move, $sformatf("slot %0d window move %b, expected %b", g, upd_mv[g / 4][g % 4], out.move));
    check(upd_blk[g / 4][g % 4] == out.upd_block, $sformatf("slot %0d update block %0d, expected %0d", g, upd_blk[g / 4][g % 4], out.upd_block));
  endtask

  task automatic seed_slot(int g, int start, logic [31:0] seeds [12]);
    for (int i = 0; i < 12; i++) begin
      cfg_write({5'b0, 3'(g), 4'(i)}, (i == 11) ? 32'(start) : seeds[i]);
    end
    cfg_write({5'b0, 3'(g), 4'd12}, 32'd0);
  endtask

  task automatic init_ref(int g, logic [31:0] seeds [12]);
    sref[g].freq = 0;
    sref[g].trim = 0;
    sref[g].dca_seed = longint'(seeds[1]);
    sref[g].dco_seed = longint'(seeds[3]);
    sref[g].tca_offset = longint'(seeds[6]);
    sref[g].prev_i = 0;
    sref[g].prev_q = 0;
    sref[g].count = 0;
    sref[g].prompt = 0;
    sref[g].dn = 0;
    sref[g].first = 1;
  endtask

  task automatic compare_records();
    check(got.size() == expect_rec.size(), $sformatf("%0d records received, %0d expected", got.size(), expect_rec.size()));
    for (int i = 0; i < got.size() && i < expect_rec.size(); i++) begin
      for (int b = 0; b < 5; b++) begin
        check(got[i][b] == expect_rec[i].beats[b],
              $sformatf("record %0d (slot %0d) beat %0d %h, expected %h", i, expect_slot[i], b, got[i][b], expect_rec[i].beats[b]));
      end
    end
  endtask

  // JOB TRACE WITH +trace
  bit trace_on;
  int job_prev;
  initial trace_on = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace_on && int'(dut.u_track.job) != job_prev) begin
      $display("%0t block %0d job %0d slot %0d", $time, cur_block, dut.u_track.job, dut.u_track.job_g);
    end
    job_prev <= int'(dut.u_track.job);
  end

  // TEST SEQUENCE
  logic [31:0] seeds [SLOTS][12];
  lag_out_t    o1, o5, o6, oa, ob;

  initial begin
    rst_n = 1'b0;
    cfg_valid = 1'b0; cfg_addr = '0; cfg_data = '0;
    eng_en = '1;
    for (int e = 0; e < ENGINES; e++) begin
      ev_dir[e] = '0;
      ev_lag[e] = '0;
      for (int s = 0; s < 4; s++) begin
        ctx[e][s] = '0;
        wr_count[e][s] = 0;
        upd_count[e][s] = 0;
        load_count[e][s] = 0;
      end
      for (int a = 0; a < 256; a++) lag_mem[e][a] = '0;
    end
    window_errors = 0;
    grant_errors = 0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;

    // Loop registers: L = 1, N = 2, DSHIFT = 3, loops on.
    cfg_write(12'h100, {16'(ki), 16'(kp)});
    cfg_write(12'h101, {16'(kf), 16'(kc)});
    cfg_write(12'h102, 32'h0001_0000 | (32'(dshift) << 10) | (32'(n_set - 1) << 4));

    // Seed sets for slots 1, 5 and 6, loading at block 2.
    foreach (seeds[g, i]) seeds[g][i] = $urandom;
    foreach (seeds[g]) begin
      seeds[g][0] = 32'(g + 3);
      seeds[g][9][31] = 1'b0;
      seeds[g][10] = 32'($urandom_range(0, 65535));
    end
    seed_slot(1, 2, seeds[1]);
    seed_slot(5, 2, seeds[5]);
    seed_slot(6, 2, seeds[6]);
    // A second DCA_RATE and COMMIT while the set is pending replace the pending value.
    seeds[1][1] = $urandom;
    cfg_write({5'b0, 3'd1, 4'd1}, seeds[1][1]);
    cfg_write({5'b0, 3'd1, 4'd12}, 32'd0);
    check(dut.u_track.pend_q == 8'b0110_0010, "seed sets pending after COMMIT");
    foreach (seeds[g]) begin
      if (g == 1 || g == 5 || g == 6) init_ref(g, seeds[g]);
    end

    wait_pass_end(3, 2);
    foreach (seeds[g]) begin
      if (g == 1 || g == 5 || g == 6) begin
        check(load_count[g / 4][g % 4] == 1, $sformatf("slot %0d loaded once", g));
        check(load_block[g / 4][g % 4] == 24'd2, $sformatf("slot %0d loaded at block %0d", g, load_block[g / 4][g % 4]));
        for (int i = 0; i < 12; i++) begin
          check(load_seed[g / 4][g % 4][i] == ((i == 11) ? 32'd2 : seeds[g][i]),
                $sformatf("slot %0d seed %0d loaded %h, expected %h", g, i, load_seed[g / 4][g % 4][i], seeds[g][i]));
        end
      end
    end
    check(dut.u_track.pend_q == 8'b0, "seed sets no longer pending after the load");

    // Direct loops: slot 1 twice, slots 1 and 5 in the same cycle, slot 6 alone.
    wait_pass_end(1, 3);
    do_direct(1, 3);
    wait_pass_end(1, 4);
    begin
      ctx_t c1, c5;
      logic [31:0] dca1, dco1, dca5, dco5;
      c1 = random_ctx(4, 1'b0);
      c5 = random_ctx(4, 1'b0);
      ctx[0][1] = c1;
      ctx[1][1] = c5;
      ref_direct(1, c1, dca1, dco1);
      ref_direct(5, c5, dca5, dco5);
      @(negedge clk);
      ev_dir[0][1] = 1'b1;
      ev_dir[1][1] = 1'b1;
      @(negedge clk);
      ev_dir[0][1] = 1'b0;
      ev_dir[1][1] = 1'b0;
      repeat (80) @(negedge clk);
      check(wr_count[0][1] == 2 && wr_count[1][1] == 1, "direct update counts after the shared cycle");
      check(wr_dca[0][1] == dca1 && wr_dco[0][1] == dco1, "slot 1 second direct update");
      check(wr_dca[1][1] == dca5 && wr_dco[1][1] == dco5, "slot 5 direct update");
    end
    wait_pass_end(2, 4);
    do_direct(6, 4);

    // First lag interval of a set (N = 2): slots 1 and 5 end in the same cycle.
    wait_pass_end(1, 5);
    prepare_lag(1, 5, 1'b0, 20, 20000, o1);
    prepare_lag(5, 5, 1'b1, 9, 12000, o5);
    repeat (72) @(negedge clk);
    @(negedge clk);
    ev_lag[0][1] = 1'b1;
    ev_lag[1][1] = 1'b1;
    @(negedge clk);
    ev_lag[0][1] = 1'b0;
    ev_lag[1][1] = 1'b0;
    expect_rec.push_back(o1); expect_slot.push_back(1);
    expect_rec.push_back(o5); expect_slot.push_back(5);
    wait_pass_end(0, 7);
    check_nc(1);
    check_nc(5);
    check_upd(1, o1, 1);
    check_upd(5, o5, 1);

    // Second interval: the noncoherent add, the set ends and the window moves.
    wait_pass_end(1, 7);
    prepare_lag(1, 7, 1'b1, 21, 15000, o1);
    prepare_lag(5, 7, 1'b0, 8, 30000, o5);
    repeat (72) @(negedge clk);
    fire(0, 1, 1'b1);
    repeat (3) @(negedge clk);
    fire(1, 1, 1'b1);
    expect_rec.push_back(o1); expect_slot.push_back(1);
    expect_rec.push_back(o5); expect_slot.push_back(5);
    wait_pass_end(0, 9);
    check_nc(1);
    check_nc(5);
    check_upd(1, o1, 2);
    check_upd(5, o5, 2);
    check(o1.move == 2'b11 && o5.move == 2'b01, "test profile gives both window moves");

    // Slot 6: one record sent, then a second one dropped by a restart.
    wait_pass_end(2, 9);
    prepare_lag(6, 9, 1'b0, 16, 25000, o6);
    repeat (72) @(negedge clk);
    fire(1, 2, 1'b1);
    expect_rec.push_back(o6); expect_slot.push_back(6);
    wait_pass_end(0, 11);
    compare_records();

    meas_hold = 1;
    wait_pass_end(1, 11);
    prepare_lag(1, 11, 1'b0, 5, 20000, oa);
    repeat (72) @(negedge clk);
    fire(0, 1, 1'b1);
    expect_rec.push_back(oa); expect_slot.push_back(1);
    wait_pass_end(2, 11);
    prepare_lag(6, 11, 1'b1, 12, 20000, ob);
    repeat (72) @(negedge clk);
    fire(1, 2, 1'b1);
    repeat (300) @(negedge clk);
    check(res_valid && res_first, "slot 1 record held on the port");
    check(dut.u_track.rec_valid[6], "slot 6 record waiting behind it");
    seeds[6][6] = $urandom;
    seeds[6][0] = 6'd17;
    seed_slot(6, 13, seeds[6]);
    init_ref(6, seeds[6]);
    wait_pass_end(2, 13);
    check(load_count[1][2] == 2 && load_block[1][2] == 24'd13, "slot 6 restarted at block 13");
    check(!dut.u_track.rec_valid[6], "slot 6 record dropped by the restart");
    meas_hold = 0;
    repeat (100) @(negedge clk);

    // After the restart: first flag, fresh noncoherent set, trim from the new offset.
    wait_pass_end(2, 14);
    prepare_lag(6, 14, 1'b0, 14, 20000, o6);
    repeat (72) @(negedge clk);
    fire(1, 2, 1'b1);
    expect_rec.push_back(o6); expect_slot.push_back(6);
    wait_pass_end(1, 16);
    check_nc(6);
    // The update of the dropped interval reached the engine before the restart, which discards it.
    check_upd(6, o6, 3);
    compare_records();
    check(got.size() > 6 && got[6][0][63] && got[6][0][59:54] == 6'd17, "record after the restart has the first flag and the new PRN");

    check(window_errors == 0, "direct updates inside their windows");
    check(grant_errors == 0, "lag reads inside the grant");
    check(stalled_cycles > 0, "result port saw stalls");
    repeat (400) @(negedge clk);
    check(!busy, "partition idle at the end");
    $display("tb_track: %0d checks, %0d errors, %0d records, %0d stall cycles", checks, errors, got.size(), stalled_cycles);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule

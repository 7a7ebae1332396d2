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
  int   begin_slot = -1;
  int   begin_block = -1;
  event pass_begin;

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
          if (i == 0) begin
            begin_slot  = s;
            begin_block = cur_block;
            -> pass_begin;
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

  // PASS ENDS AS THE ENGINES SIGNAL THEM
  int   pd_slot = -1;
  int   pd_block = -1;
  event pd_event;

  always @(posedge clk) begin
    if (dut.g_engine[0].u_engine.pass_done) begin
      pd_slot  = int'(dut.g_engine[0].u_engine.in_slot);
      pd_block = int'(dut.g_engine[0].u_engine.in_block);
      -> pd_event;
    end
  end

  task automatic wait_start(int s, int block);
    while (!(begin_slot == s && begin_block == block)) @(pass_begin);
  endtask

  task automatic wait_pd(int s, int block);
    while (!(pd_slot == s && pd_block == block)) @(pd_event);
  endtask

  // The window that the pass (block, s) opens closes with the next pass_done.
  task automatic window_close(int s, int block);
    wait_pd((s + 1) % 4, (s == 3) ? block + 1 : block);
    repeat (2) @(negedge clk);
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

  // Eight writes in a row, the longest burst a packet can bring, to seed
  // registers of slot 7, which is never committed.
  task automatic cfg_burst();
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_addr  = {5'b0, 3'd7, 4'(i)};
      cfg_data  = $urandom;
    end
    @(negedge clk);
    cfg_valid = 1'b0;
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

  lag_out_t expect_rec [SLOTS][$];

  task automatic request_direct(int g, ctx_t c, output logic [31:0] dca, output logic [31:0] dco);
    ctx[g / 4][g % 4] = c;
    ref_direct(g, c, dca, dco);
    ev_dir[g / 4][g % 4] = 1'b1;
  endtask

  task automatic do_direct(int g, int block);
    ctx_t c;
    logic [31:0] dca, dco;
    int count_before;
    wait_start(g % 4, block);
    c = random_ctx(block, 1'b0);
    request_direct(g, c, dca, dco);
    count_before = wr_count[g / 4][g % 4];
    window_close(g % 4, block);
    check(wr_count[g / 4][g % 4] == count_before + 1, $sformatf("slot %0d direct update count", g));
    check(wr_dca[g / 4][g % 4] == dca, $sformatf("slot %0d dca_rate %h, expected %h", g, wr_dca[g / 4][g % 4], dca));
    check(wr_dco[g / 4][g % 4] == dco, $sformatf("slot %0d dco_rate %h, expected %h", g, wr_dco[g / 4][g % 4], dco));
  endtask

  // Lag interval end with the slot's pass in this block; the caller waits for the pass start.
  task automatic request_lag(int g, ctx_t c, int peak, int amplitude, output lag_out_t out);
    ctx[g / 4][g % 4] = c;
    fill_lags(g, c.bank, peak, amplitude);
    ref_lag(g, c, 6'(load_seed[g / 4][g % 4][0]), out);
    ev_lag[g / 4][g % 4] = 1'b1;
    expect_rec[g].push_back(out);
  endtask

  task automatic do_lag(int g, int block, bit bank, int peak, int amplitude, output lag_out_t out);
    wait_start(g % 4, block);
    request_lag(g, random_ctx(block, bank), peak, amplitude, out);
  endtask

  function automatic logic [31:0] nc_word(int g, int k);
    return dut.u_track.g_store_512.u_store.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[g * 32 + k];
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

  task automatic seed_slot(int g, int start, logic [31:0] seeds [11]);
    for (int i = 0; i < 11; i++) cfg_write({5'b0, 3'(g), 4'(i)}, seeds[i]);
    cfg_write({5'b0, 3'(g), 4'd11}, 32'(start));
    cfg_write({5'b0, 3'(g), 4'd12}, 32'd0);
  endtask

  task automatic init_ref(int g, logic [31:0] seeds [11]);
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

  task automatic check_load(int g, int block, int count, logic [31:0] seeds [11]);
    check(load_count[g / 4][g % 4] == count, $sformatf("slot %0d loaded %0d times, expected %0d", g, load_count[g / 4][g % 4], count));
    check(load_block[g / 4][g % 4] == 24'(block), $sformatf("slot %0d loaded for block %0d, expected %0d", g, load_block[g / 4][g % 4], block));
    for (int i = 0; i < 11; i++) begin
      check(load_seed[g / 4][g % 4][i] == seeds[i],
            $sformatf("slot %0d field %0d loaded %h, expected %h", g, i, load_seed[g / 4][g % 4][i], seeds[i]));
    end
  endtask

  // Records of one slot leave in order; the order between slots is free.
  task automatic compare_records();
    record_t per_slot [SLOTS][$];
    foreach (got[i]) per_slot[int'(got[i][0][62:60])].push_back(got[i]);
    for (int g = 0; g < SLOTS; g++) begin
      check(per_slot[g].size() == expect_rec[g].size(),
            $sformatf("slot %0d: %0d records received, %0d expected", g, per_slot[g].size(), expect_rec[g].size()));
      for (int i = 0; i < per_slot[g].size() && i < expect_rec[g].size(); i++) begin
        for (int b = 0; b < 5; b++) begin
          check(per_slot[g][i][b] == expect_rec[g][i].beats[b],
                $sformatf("slot %0d record %0d beat %0d %h, expected %h", g, i, b, per_slot[g][i][b], expect_rec[g][i].beats[b]));
        end
      end
    end
  endtask

  // TRACE OF THE TRACKING UNIT WITH +trace
  bit trace_on;
  initial trace_on = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace_on) begin
      if (dut.pass_done[0]) $display("%0t pass_done block %0d slot %0d", $time, pd_block, pd_slot);
      if (|dut.u_track.copy_done) $display("%0t copy done slot %0d", $time, dut.u_track.b_g);
      if (|dut.u_track.load_done) $display("%0t load done slot %0d", $time, dut.u_track.b_g);
      if (|dut.u_track.dir_done) $display("%0t direct done slot %0d", $time, dut.u_track.dir_g);
      if (dut.u_track.scan_take) $display("%0t scan start slot %0d", $time, dut.u_track.scan_pick);
      if (dut.u_track.rec_set) $display("%0t record ready slot %0d", $time, dut.u_track.sc_g);
      if (dut.u_track.sl_start) $display("%0t record load slot %0d", $time, dut.u_track.rec_pick);
      if (dut.u_track.sl_complete) $display("%0t record on the port slot %0d", $time, dut.u_track.sl_g);
      if (|dut.lag_end) $display("%0t lag_end %b", $time, dut.lag_end);
    end
  end

  // WINDOW USE
  // Cycles from pass_done until the window's loads, direct updates and
  // record copies of an engine are done; the tracking unit's assertion
  // fails where they are not done by the next pass_done.
  int window_age [ENGINES];
  int window_most = 0;

  always @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      bit open;
      open = dut.u_track.w_load[e] || dut.u_track.w_dir[e] || dut.u_track.w_copy[e] || dut.u_track.w_pre[e] || dut.u_track.pd_q[e]
          || (dut.u_track.a_job == 1 && dut.u_track.a_e == e) || (dut.u_track.b_job != 0 && dut.u_track.b_e == e);
      if (dut.pass_done[e]) window_age[e] = 0;
      else window_age[e]++;
      if (open && window_age[e] + 1 > window_most) window_most = window_age[e] + 1;
    end
  end

  // TEST SEQUENCE
  logic [31:0] seeds [SLOTS][11];
  lag_out_t    o0, o1, o5, o6, oa, ob;
  int          burst_at;

  initial begin
    rst_n = 1'b0;
    cfg_valid = 1'b0; cfg_addr = '0; cfg_data = '0;
    eng_en = '1;
    if (!$value$plusargs("lag_delay=%d", lag_delay)) lag_delay = 33;
    if (!$value$plusargs("burst_at=%d", burst_at)) burst_at = 28;
    $display("tb_track: lag_end %0d cycles after pass_done, configuration burst %0d cycles after it", lag_delay, burst_at);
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

    // Seed sets for slots 0, 1, 4, 5 and 6, loading at block 2.
    foreach (seeds[g, i]) seeds[g][i] = $urandom;
    foreach (seeds[g]) begin
      seeds[g][0] = 32'(g + 3);
      seeds[g][9][31] = 1'b0;
      seeds[g][10] = 32'($urandom_range(0, 65535));
    end
    seed_slot(0, 2, seeds[0]);
    seed_slot(1, 2, seeds[1]);
    seed_slot(4, 2, seeds[4]);
    seed_slot(5, 2, seeds[5]);
    seed_slot(6, 2, seeds[6]);
    // A second DCA_RATE and COMMIT while the set is pending replace the pending value.
    seeds[1][1] = $urandom;
    cfg_write({5'b0, 3'd1, 4'd1}, seeds[1][1]);
    cfg_write({5'b0, 3'd1, 4'd12}, 32'd0);
    check(dut.u_track.pend == 8'b0111_0011, "seed sets pending after COMMIT");
    foreach (seeds[g]) begin
      if (g inside {0, 1, 4, 5, 6}) init_ref(g, seeds[g]);
    end

    wait_pd(3, 2);
    repeat (2) @(negedge clk);
    foreach (seeds[g]) begin
      if (g inside {0, 1, 4, 5, 6}) check_load(g, 2, 1, seeds[g]);
    end
    check(dut.u_track.pend == 8'b0, "seed sets no longer pending after the load");

    // Direct loops: slot 1 twice, slots 1 and 5 in one window, slot 6 alone.
    do_direct(1, 3);
    wait_start(1, 4);
    begin
      logic [31:0] dca1, dco1, dca5, dco5;
      logic [31:0] dca6, dco6;
      request_direct(1, random_ctx(4, 1'b0), dca1, dco1);
      request_direct(5, random_ctx(4, 1'b0), dca5, dco5);
      request_direct(6, random_ctx(4, 1'b0), dca6, dco6);
      window_close(1, 4);
      check(wr_count[0][1] == 2 && wr_count[1][1] == 1, "direct update counts after the shared window");
      check(wr_dca[0][1] == dca1 && wr_dco[0][1] == dco1, "slot 1 second direct update");
      check(wr_dca[1][1] == dca5 && wr_dco[1][1] == dco5, "slot 5 direct update");
      window_close(2, 4);
      check(wr_count[1][2] == 1 && wr_dca[1][2] == dca6 && wr_dco[1][2] == dco6, "slot 6 direct update");
    end

    // First lag interval of a set (N = 2): slots 1 and 5 end in one window.
    wait_start(1, 5);
    request_lag(1, random_ctx(5, 1'b0), 20, 20000, o1);
    request_lag(5, random_ctx(5, 1'b1), 9, 12000, o5);
    wait_pd(0, 7);
    check_nc(1);
    check_nc(5);
    check_upd(1, o1, 1);
    check_upd(5, o5, 1);

    // Second interval: the noncoherent add, the set ends and the window moves.
    wait_start(1, 7);
    request_lag(1, random_ctx(7, 1'b1), 21, 15000, o1);
    request_lag(5, random_ctx(7, 1'b0), 8, 30000, o5);
    wait_pd(3, 8);
    check_nc(1);
    check_nc(5);
    check_upd(1, o1, 2);
    check_upd(5, o5, 2);
    check(o1.move == 2'b11 && o5.move == 2'b01, "test profile gives both window moves");

    // Busiest window: both engines end a direct and a lag interval in the
    // same pass, slot 0's lag scan runs into it, and a burst of eight
    // configuration writes lands in it.
    do_lag(0, 9, 1'b0, 12, 18000, o0);
    wait_start(1, 9);
    begin
      ctx_t c1, c5;
      logic [31:0] dca1, dco1, dca5, dco5;
      int n1, n5;
      c1 = random_ctx(9, 1'b0);
      c5 = random_ctx(9, 1'b1);
      request_direct(1, c1, dca1, dco1);
      request_direct(5, c5, dca5, dco5);
      request_lag(1, c1, 3, 22000, o1);
      request_lag(5, c5, 27, 26000, o5);
      request_lag(6, random_ctx(9, 1'b0), 16, 25000, o6);
      n1 = wr_count[0][1];
      n5 = wr_count[1][1];
      wait_pd(0, 9);
      wait_pd(1, 9);
      check(dut.u_track.scan_active, "slot 0 lag scan still running at the busy window");
      repeat (burst_at) @(negedge clk);
      cfg_burst();
      window_close(1, 9);
      check(wr_count[0][1] == n1 + 1 && wr_dca[0][1] == dca1 && wr_dco[0][1] == dco1, "slot 1 direct update in the busy window");
      check(wr_count[1][1] == n5 + 1 && wr_dca[1][1] == dca5 && wr_dco[1][1] == dco5, "slot 5 direct update in the busy window");
    end

    // A second burst while the lag scans write noncoherent words, then
    // direct updates that read back the loop state of the busy window.
    begin
      int waited;
      waited = 0;
      while (dut.u_track.a_job != 3 && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      check(dut.u_track.a_job == 3, "lag scan running at the second burst");
    end
    repeat (5) @(negedge clk);
    cfg_burst();
    wait_start(1, 10);
    begin
      logic [31:0] dca1, dco1, dca5, dco5;
      int n1, n5;
      n1 = wr_count[0][1];
      n5 = wr_count[1][1];
      request_direct(1, random_ctx(10, 1'b0), dca1, dco1);
      request_direct(5, random_ctx(10, 1'b0), dca5, dco5);
      window_close(1, 10);
      check(wr_count[0][1] == n1 + 1 && wr_dca[0][1] == dca1 && wr_dco[0][1] == dco1, "slot 1 direct update after the busy window");
      check(wr_count[1][1] == n5 + 1 && wr_dca[1][1] == dca5 && wr_dco[1][1] == dco5, "slot 5 direct update after the busy window");
    end
    wait_pd(0, 11);
    check_nc(0);
    check_nc(1);
    check_nc(5);
    check_upd(0, o0, 1);
    check_upd(1, o1, 3);
    check_upd(5, o5, 3);

    // Slot 6: one record sent, then a second one dropped by a restart.
    wait_pd(0, 12);
    compare_records();

    meas_hold = 1;
    do_lag(1, 13, 1'b0, 5, 20000, oa);
    do_lag(6, 13, 1'b1, 12, 20000, ob);
    void'(expect_rec[6].pop_back());
    wait_pd(0, 14);
    repeat (200) @(negedge clk);
    check(res_valid && res_first && res_data[62:60] == 3'd1, "slot 1 record held on the port");
    check(dut.u_track.rec_valid[6], "slot 6 record waiting behind it");
    seeds[6][6] = $urandom;
    seeds[6][0] = 32'd17;
    seed_slot(6, 16, seeds[6]);
    init_ref(6, seeds[6]);
    wait_pd(2, 16);
    repeat (2) @(negedge clk);
    check_load(6, 16, 2, seeds[6]);
    check(!dut.u_track.rec_valid[6] && !(dut.u_track.sl_active && dut.u_track.sl_g == 3'd6), "slot 6 record dropped by the restart");
    meas_hold = 0;

    // After the restart: first flag, fresh noncoherent set, trim from the new offset.
    do_lag(6, 17, 1'b0, 14, 20000, o6);
    wait_pd(1, 19);
    check_nc(6);
    // The update of the dropped interval reached the engine before the restart, which discards it.
    check_upd(6, o6, 3);
    compare_records();
    check(expect_rec[6].size() == 2 && got.size() > 0, "slot 6 kept its first record and the one after the restart");
    begin
      bit seen_first;
      seen_first = 0;
      foreach (got[i]) if (got[i][0][62:60] == 3'd6 && got[i][0][63] && got[i][0][59:54] == 6'd17) seen_first = 1;
      check(seen_first, "record after the restart has the first flag and the new PRN");
    end

    check(window_errors == 0, "context writes inside their windows");
    check(grant_errors == 0, "lag reads inside the grant");
    check(stalled_cycles > 0, "result port saw stalls");
    // The broadcast goes on, so busy still rises briefly at every pass end.
    begin
      int idle_cycles;
      idle_cycles = 0;
      repeat (400) begin
        @(negedge clk);
        if (!busy) idle_cycles++;
      end
      check(idle_cycles > 200, $sformatf("partition idle in %0d of the last 400 cycles", idle_cycles));
      check(dut.u_track.lag_pend == 0 && dut.u_track.rec_valid == 0 && !dut.u_track.scan_active && !res_valid,
            "no lag scan or record left at the end");
    end
    $display("tb_track: %0d checks, %0d errors, %0d records, %0d stall cycles, window work done %0d cycles after pass_done at most",
             checks, errors, got.size(), stalled_cycles, window_most);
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

`timescale 1ns / 1ps

// Unit testbench of the translated noise power field, against records of the reference model.
module tb_noise_field;
  import ddt_pkg::*;
  import trk_bench_pkg::*;

  localparam int MAX_CASES = 1024;
  localparam longint BOUNDARY [3] = '{64'd1 << 14, 64'd1 << 20, 64'd1 << 26};
  localparam longint TOP = 64'd1 << 31;

  // CLOCK AND BROADCAST PORT
  logic clk = 1'b0;
  always #4 clk = ~clk;

  logic        rst_n;
  logic        bc_valid;
  logic [1:0]  bc_slot;
  logic        bc_first;
  logic        bc_last;
  logic [23:0] bc_block;
  logic [7:0]  bc_direct;
  logic [7:0]  bc_translated;
  logic        cfg_valid;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_data;

  // The partition registers the broadcast once before the engines and the tracking unit.
  logic        bcq_valid;
  logic [1:0]  bcq_slot;
  logic        bcq_first;
  logic        bcq_last;
  logic [23:0] bcq_block;
  logic [7:0]  bcq_direct;
  logic [7:0]  bcq_translated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcq_valid      <= 1'b0;
      bcq_slot       <= '0;
      bcq_first      <= 1'b0;
      bcq_last       <= 1'b0;
      bcq_block      <= '0;
      bcq_direct     <= '0;
      bcq_translated <= '0;
    end else begin
      bcq_valid      <= bc_valid;
      bcq_slot       <= bc_slot;
      bcq_first      <= bc_first;
      bcq_last       <= bc_last;
      bcq_block      <= bc_block;
      bcq_direct     <= bc_direct;
      bcq_translated <= bc_translated;
    end
  end

  // ENGINE STAND-INS
  logic [3:0]                loop_len;
  logic [ENGINES-1:0]        pass_done;
  logic [ENGINES-1:0]        dir_end;
  logic [ENGINES-1:0]        lag_end;
  logic [ENGINES-1:0][1:0]   ctx_slot;
  logic [ENGINES-1:0][23:0]  ctx_block;
  logic [ENGINES-1:0][5:0]   ctx_prn;
  logic [ENGINES-1:0][23:0]  ctx_e_i;
  logic [ENGINES-1:0][23:0]  ctx_e_q;
  logic [ENGINES-1:0][23:0]  ctx_p_i;
  logic [ENGINES-1:0][23:0]  ctx_p_q;
  logic [ENGINES-1:0][23:0]  ctx_l_i;
  logic [ENGINES-1:0][23:0]  ctx_l_q;
  logic [ENGINES-1:0][23:0]  ctx_n_i;
  logic [ENGINES-1:0][23:0]  ctx_n_q;
  logic [ENGINES-1:0][23:0]  ctx_tn_i;
  logic [ENGINES-1:0][23:0]  ctx_tn_q;
  logic [ENGINES-1:0]        ctx_bank;
  logic [ENGINES-1:0][15:0]  ctx_window;
  logic [ENGINES-1:0][15:0]  ctx_slips;
  logic [ENGINES-1:0][31:0]  ctx_dcode;
  logic [ENGINES-1:0][31:0]  ctx_tcode;
  logic [ENGINES-1:0][31:0]  ctx_dca_rate;
  logic [ENGINES-1:0][31:0]  ctx_dco_rate;
  logic [ENGINES-1:0][31:0]  ctx_tca_rate;
  logic [ENGINES-1:0]        wr_valid;
  logic [ENGINES-1:0][3:0]   wr_field;
  logic [ENGINES-1:0][31:0]  wr_data;
  logic [ENGINES-1:0]        load;
  seed_t [ENGINES-1:0]       seed;
  logic [ENGINES-1:0]        upd_valid;
  logic [1:0]                upd_slot;
  logic [31:0]               upd_tca_delta;
  logic [1:0]                upd_move;
  logic [23:0]               upd_block;
  logic [ENGINES-1:0]        trk_grant;
  logic [ENGINES-1:0]        trk_rd_en;
  logic [7:0]                trk_rd_addr;
  logic [ENGINES-1:0][31:0]  trk_rd_data;
  logic [ENGINES-1:0]        eng_busy;

  // The stand-in reads its engine number off the instance path (g_engine[e]).
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    ddt_engine u_engine (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (1'b0),
      .bc_valid      (bcq_valid),
      .bc_slot       (bcq_slot),
      .bc_first      (bcq_first),
      .bc_last       (bcq_last),
      .bc_slip       (2'b00),
      .bc_block      (bcq_block),
      .bc_direct     (bcq_direct),
      .bc_translated (bcq_translated),
      .loop_len      (loop_len),
      .pass_done     (pass_done[e]),
      .dir_end       (dir_end[e]),
      .lag_end       (lag_end[e]),
      .ctx_slot      (ctx_slot[e]),
      .ctx_block     (ctx_block[e]),
      .ctx_prn       (ctx_prn[e]),
      .ctx_e_i       (ctx_e_i[e]),
      .ctx_e_q       (ctx_e_q[e]),
      .ctx_p_i       (ctx_p_i[e]),
      .ctx_p_q       (ctx_p_q[e]),
      .ctx_l_i       (ctx_l_i[e]),
      .ctx_l_q       (ctx_l_q[e]),
      .ctx_n_i       (ctx_n_i[e]),
      .ctx_n_q       (ctx_n_q[e]),
      .ctx_tn_i      (ctx_tn_i[e]),
      .ctx_tn_q      (ctx_tn_q[e]),
      .ctx_bank      (ctx_bank[e]),
      .ctx_window    (ctx_window[e]),
      .ctx_slips     (ctx_slips[e]),
      .ctx_dcode     (ctx_dcode[e]),
      .ctx_tcode     (ctx_tcode[e]),
      .ctx_dca_rate  (ctx_dca_rate[e]),
      .ctx_dco_rate  (ctx_dco_rate[e]),
      .ctx_tca_rate  (ctx_tca_rate[e]),
      .wr_valid      (wr_valid[e]),
      .wr_field      (wr_field[e]),
      .wr_data       (wr_data[e]),
      .load          (load[e]),
      .seed          (seed[e]),
      .upd_valid     (upd_valid[e]),
      .upd_slot      (upd_slot),
      .upd_tca_delta (upd_tca_delta),
      .upd_move      (upd_move),
      .upd_block     (upd_block),
      .trk_grant     (trk_grant[e]),
      .trk_rd_en     (trk_rd_en[e]),
      .trk_rd_addr   (trk_rd_addr),
      .trk_rd_data   (trk_rd_data[e]),
      .busy          (eng_busy[e])
    );
  end

  // TRACKING UNIT
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_first;
  logic        res_last;
  logic        busy;

  ddt_track dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .loop_len      (loop_len),
    .pass_done     (pass_done),
    .dir_end       (dir_end),
    .lag_end       (lag_end),
    .ctx_slot      (ctx_slot),
    .ctx_block     (ctx_block),
    .ctx_prn       (ctx_prn),
    .ctx_e_i       (ctx_e_i),
    .ctx_e_q       (ctx_e_q),
    .ctx_p_i       (ctx_p_i),
    .ctx_p_q       (ctx_p_q),
    .ctx_l_i       (ctx_l_i),
    .ctx_l_q       (ctx_l_q),
    .ctx_n_i       (ctx_n_i),
    .ctx_n_q       (ctx_n_q),
    .ctx_tn_i      (ctx_tn_i),
    .ctx_tn_q      (ctx_tn_q),
    .ctx_bank      (ctx_bank),
    .ctx_window    (ctx_window),
    .ctx_slips     (ctx_slips),
    .ctx_dcode     (ctx_dcode),
    .ctx_tcode     (ctx_tcode),
    .ctx_dca_rate  (ctx_dca_rate),
    .ctx_dco_rate  (ctx_dco_rate),
    .ctx_tca_rate  (ctx_tca_rate),
    .wr_valid      (wr_valid),
    .wr_field      (wr_field),
    .wr_data       (wr_data),
    .eng_en        ({ENGINES{1'b1}}),
    .load          (load),
    .seed          (seed),
    .upd_valid     (upd_valid),
    .upd_slot      (upd_slot),
    .upd_tca_delta (upd_tca_delta),
    .upd_move      (upd_move),
    .upd_block     (upd_block),
    .trk_grant     (trk_grant),
    .trk_rd_en     (trk_rd_en),
    .trk_rd_addr   (trk_rd_addr),
    .trk_rd_data   (trk_rd_data),
    .pass_valid    (bcq_valid),
    .pass_start    (bcq_valid & bcq_first),
    .pass_slot     (bcq_slot),
    .pass_block    (bcq_block),
    .pass_end      (bcq_valid & bcq_last),
    .res_ready     (1'b1),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_first     (res_first),
    .res_last      (res_last),
    .busy          (busy)
  );

  int errors = 0;

  function automatic void check(bit ok, string what);
    if (!ok) begin
      errors++;
      $display("FAIL: %s", what);
    end
  endfunction

  // VECTORS
  int          n_cases;
  logic [31:0] gain_carrier;
  logic [31:0] gain_code;
  logic [31:0] loop_word;
  int          start_block;
  logic [31:0] seeds [SLOTS][11];
  int          case_slot [MAX_CASES];
  int          case_block [MAX_CASES];
  logic        case_bank [MAX_CASES];
  logic [31:0] case_field [MAX_CASES][8];   // tn_i, tn_q, window, slips, dcode, tcode, dca, tca
  logic [31:0] case_lags [MAX_CASES][32];
  logic [63:0] case_beats [MAX_CASES][5];

  int fd;

  function automatic logic [63:0] next_word();
    logic [63:0] word;
    if ($fscanf(fd, "%h", word) != 1) $fatal(1, "FAIL: vector file ends early");
    return word;
  endfunction

  task automatic read_vectors(string path);
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "FAIL: no vector file %s", path);
    n_cases      = int'(next_word());
    gain_carrier = 32'(next_word());
    gain_code    = 32'(next_word());
    loop_word    = 32'(next_word());
    start_block  = int'(next_word());
    if (n_cases < 1 || n_cases > MAX_CASES) $fatal(1, "FAIL: %0d cases in the vector file", n_cases);
    for (int g = 0; g < SLOTS; g++) begin
      for (int i = 0; i < 11; i++) seeds[g][i] = 32'(next_word());
    end
    for (int k = 0; k < n_cases; k++) begin
      case_slot[k]  = int'(next_word());
      case_block[k] = int'(next_word());
      case_bank[k]  = 1'(next_word());
      for (int i = 0; i < 8; i++) case_field[k][i] = 32'(next_word());
      for (int i = 0; i < 32; i++) case_lags[k][i] = 32'(next_word());
      for (int i = 0; i < 5; i++) case_beats[k][i] = next_word();
    end
    begin
      logic [63:0] extra;
      if ($fscanf(fd, "%h", extra) == 1) $fatal(1, "FAIL: vector file longer than its %0d cases", n_cases);
    end
    $fclose(fd);
  endtask

  function automatic longint noise_power(int k);
    longint i;
    longint q;
    i = longint'($signed(case_field[k][0][23:8]));
    q = longint'($signed(case_field[k][1][23:8]));
    return i * i + q * q;
  endfunction

  // BROADCAST: FOUR 72-CYCLE PASSES AND 32 IDLE CYCLES A BLOCK
  int   cur_block = 0;
  int   begin_slot = -1;
  int   begin_block = -1;
  event pass_begin;

  initial begin
    bc_valid = 0; bc_slot = 0; bc_first = 0; bc_last = 0;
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
          bc_slot       = (i < 64) ? 2'(s) : 2'(s + 1);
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
        bc_valid = 0; bc_first = 0; bc_last = 0; bc_slot = 0;
      end
      cur_block++;
    end
  end

  task automatic wait_start(int s, int block);
    while (!(begin_slot == s && begin_block == block)) @(pass_begin);
  endtask

  task automatic cfg_write(logic [11:0] addr, logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr  = addr;
    cfg_data  = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  // LAG INTERVAL ENDS
  int expect_case [SLOTS][$];

  task automatic request(int k);
    ctx_t c;
    int   g;
    g = case_slot[k];
    c = '0;
    c.block    = 24'(case_block[k]);
    c.e_i      = 24'($urandom);
    c.e_q      = 24'($urandom);
    c.p_i      = 24'($urandom);
    c.p_q      = 24'($urandom);
    c.l_i      = 24'($urandom);
    c.l_q      = 24'($urandom);
    c.n_i      = 24'($urandom);
    c.n_q      = 24'($urandom);
    c.tn_i     = case_field[k][0][23:0];
    c.tn_q     = case_field[k][1][23:0];
    c.bank     = case_bank[k];
    c.window   = case_field[k][2][15:0];
    c.slips    = case_field[k][3][15:0];
    c.dcode    = case_field[k][4];
    c.tcode    = case_field[k][5];
    c.dca_rate = case_field[k][6];
    c.tca_rate = case_field[k][7];
    ctx[g / 4][g % 4] = c;
    for (int lag = 0; lag < 32; lag++) lag_mem[g / 4][{c.bank, 2'(g % 4), 5'(lag)}] = case_lags[k][lag];
    ev_lag[g / 4][g % 4] = 1'b1;
    expect_case[g].push_back(k);
  endtask

  // RECORDS ON THE RESULT PORT
  logic [63:0] beats [5];
  int          n_beats = 0;
  int          received = 0;
  int          per_exponent [4] = '{0, 0, 0, 0};

  task automatic compare(logic [63:0] got [5]);
    int          g;
    int          k;
    logic [15:0] field_got;
    logic [15:0] field_expected;
    g = int'(got[0][62:60]);
    if (expect_case[g].size() == 0) begin
      check(1'b0, $sformatf("record of slot %0d without a lag interval end", g));
      return;
    end
    k = expect_case[g].pop_front();
    field_got      = got[3][31:16];
    field_expected = case_beats[k][3][31:16];
    per_exponent[field_expected[15:14]]++;
    check(field_got == field_expected,
          $sformatf("case %0d slot %0d: noise sums %h %h, power %0d, translated noise field %h (exponent %0d), expected %h (exponent %0d)",
                    k, g, case_field[k][0][23:0], case_field[k][1][23:0], noise_power(k),
                    field_got, field_got[15:14], field_expected, field_expected[15:14]));
    for (int b = 0; b < 5; b++) begin
      check(got[b] == case_beats[k][b],
            $sformatf("case %0d slot %0d: record beat %0d %h, expected %h", k, g, b, got[b], case_beats[k][b]));
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && res_valid) begin
      if (res_first) begin
        beats[0] = res_data;
        n_beats  = 1;
      end else if (n_beats == 0 || n_beats > 4) begin
        check(1'b0, "result beat outside a record");
      end else begin
        beats[n_beats] = res_data;
        n_beats++;
        if (res_last) begin
          check(n_beats == 5, $sformatf("record of %0d beats", n_beats));
          if (n_beats == 5) compare(beats);
          received++;
          n_beats = 0;
        end
      end
    end
  end

  // TEST SEQUENCE
  string path;
  int    at_boundary [3];
  int    below_boundary [3];
  int    at_top;

  initial begin
    rst_n = 1'b0;
    cfg_valid = 1'b0; cfg_addr = '0; cfg_data = '0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "FAIL: no +vectors=FILE");
    read_vectors(path);

    // Boundary cases in the vectors
    at_boundary = '{0, 0, 0};
    below_boundary = '{0, 0, 0};
    at_top = 0;
    for (int k = 0; k < n_cases; k++) begin
      longint p;
      p = noise_power(k);
      for (int b = 0; b < 3; b++) begin
        if (p == BOUNDARY[b]) at_boundary[b]++;
        if (p < BOUNDARY[b] && p >= BOUNDARY[b] - 16) below_boundary[b]++;
      end
      if (p == TOP) at_top++;
    end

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

    // Loop registers and a seed load of every slot
    cfg_write(REG_GAIN_CARRIER, gain_carrier);
    cfg_write(REG_GAIN_CODE, gain_code);
    cfg_write(REG_LOOP, loop_word);
    for (int g = 0; g < SLOTS; g++) begin
      for (int i = 0; i < 11; i++) cfg_write({5'b0, 3'(g), 4'(i)}, seeds[g][i]);
      cfg_write({5'b0, 3'(g), SEED_START_BLOCK}, 32'(start_block));
      cfg_write({5'b0, 3'(g), SEED_COMMIT}, 32'd0);
    end
    check(begin_block < start_block - 1, $sformatf("seed sets written by block %0d, after the load decision", begin_block));
    wait_start(0, start_block + 1);
    for (int g = 0; g < SLOTS; g++) begin
      check(load_count[g / 4][g % 4] == 1, $sformatf("slot %0d loaded %0d times", g, load_count[g / 4][g % 4]));
      check(load_block[g / 4][g % 4] == 24'(start_block),
            $sformatf("slot %0d loaded in block %0d, start block %0d", g, load_block[g / 4][g % 4], start_block));
      for (int i = 0; i < 11; i++) begin
        check(load_seed[g / 4][g % 4][i] == seeds[g][i],
              $sformatf("slot %0d seed field %0d loaded as %h, written %h", g, i, load_seed[g / 4][g % 4][i], seeds[g][i]));
      end
    end

    for (int k = 0; k < n_cases; k++) begin
      wait_start(case_slot[k] % 4, case_block[k]);
      request(k);
    end

    // Every record sent within eight blocks of the last lag interval end
    begin
      int waited;
      waited = 0;
      while (received < n_cases && waited < 8 * BLOCK_CYCLES) begin
        @(negedge clk);
        waited++;
      end
    end

    check(received == n_cases, $sformatf("%0d records received for %0d lag interval ends", received, n_cases));
    check(window_errors == 0, "direct loop writes inside their windows, seed loads at a first sample");
    check(grant_errors == 0, "lag reads inside the grant");
    for (int e = 1; e < 4; e++) begin
      check(per_exponent[e] > 0, $sformatf("no case with exponent %0d", e));
    end
    for (int b = 0; b < 3; b++) begin
      check(at_boundary[b] > 0 && below_boundary[b] > 0,
            $sformatf("boundary 2^%0d: %0d cases at it, %0d just below it", 14 + 6 * b, at_boundary[b], below_boundary[b]));
    end
    check(at_top > 0, "no case at a power of 2^31");

    $display("tb_noise_field: %0d records compared, exponent 0: %0d, 1: %0d, 2: %0d, 3: %0d",
             received, per_exponent[0], per_exponent[1], per_exponent[2], per_exponent[3]);
    $display("tb_noise_field: cases at and just below 2^14: %0d %0d, 2^20: %0d %0d, 2^26: %0d %0d, at 2^31: %0d",
             at_boundary[0], below_boundary[0], at_boundary[1], below_boundary[1], at_boundary[2], below_boundary[2], at_top);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule

// Unit testbench of the correlator engine against a sample-level reference model.
module tb_engine;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // ENGINE PORTS
  logic             test_mode = 1'b0;
  logic             bc_valid = 1'b0;
  logic [1:0]       bc_slot = 2'd0;
  logic             bc_first = 1'b0;
  logic             bc_last = 1'b0;
  logic [1:0]       bc_slip = 2'd0;
  logic [23:0]      bc_block = 24'd0;
  logic [7:0]       bc_direct = 8'd0;
  logic [7:0]       bc_translated = 8'd0;
  logic [3:0]       loop_len = 4'd0;
  logic [3:0][5:0]  prn;
  logic [3:0]       seed_pending;
  logic [3:0][5:0]  seed_prn;
  logic [3:0][31:0] seed_dca_rate;
  logic [3:0][31:0] seed_dca_phase;
  logic [3:0][31:0] seed_dco_rate;
  logic [3:0][31:0] seed_dco_frac;
  logic [3:0][31:0] seed_dco_state;
  logic [3:0][31:0] seed_tca_offset;
  logic [3:0][31:0] seed_tca_phase;
  logic [3:0][31:0] seed_tco_frac;
  logic [3:0][31:0] seed_tco_state;
  logic [3:0][15:0] seed_window;
  logic [3:0][23:0] seed_start_block;
  logic [3:0]       seed_taken;
  logic [3:0]       dir_end;
  logic [3:0]       lag_end;
  logic             ctx_rd = 1'b0;
  logic [1:0]       ctx_sel = 2'd0;
  logic [23:0]      ctx_block;
  logic [23:0]      ctx_e_i;
  logic [23:0]      ctx_e_q;
  logic [23:0]      ctx_p_i;
  logic [23:0]      ctx_p_q;
  logic [23:0]      ctx_l_i;
  logic [23:0]      ctx_l_q;
  logic [23:0]      ctx_n_i;
  logic [23:0]      ctx_n_q;
  logic [23:0]      ctx_tn_i;
  logic [23:0]      ctx_tn_q;
  logic             ctx_bank;
  logic [15:0]      ctx_window;
  logic [15:0]      ctx_slips;
  logic [31:0]      ctx_dcode;
  logic [31:0]      ctx_tcode;
  logic [31:0]      ctx_dca_rate;
  logic [31:0]      ctx_tca_rate;
  logic             wr_valid = 1'b0;
  logic [1:0]       wr_slot = 2'd0;
  logic [31:0]      wr_dca_rate = 32'd0;
  logic [31:0]      wr_dco_rate = 32'd0;
  logic             upd_valid = 1'b0;
  logic [1:0]       upd_slot = 2'd0;
  logic [31:0]      upd_tca_delta = 32'd0;
  logic [1:0]       upd_move = 2'd0;
  logic [23:0]      upd_block = 24'd0;
  logic             trk_grant;
  logic             trk_rd_en = 1'b0;
  logic [7:0]       trk_rd_addr = 8'd0;
  logic [31:0]      trk_rd_data;
  logic             busy;

  ddt_engine u_engine (.*);

  // SEED REGISTERS OF THE BENCH
  bit [5:0]  sd_prn[4];
  bit [31:0] sd_dca_rate[4];
  bit [31:0] sd_dca_phase[4];
  bit [31:0] sd_dco_rate[4];
  bit [31:0] sd_dco_frac[4];
  bit [31:0] sd_dco_state[4];
  bit [31:0] sd_tca_offset[4];
  bit [31:0] sd_tca_phase[4];
  bit [31:0] sd_tco_frac[4];
  bit [31:0] sd_tco_state[4];
  bit [15:0] sd_window[4];
  bit [23:0] sd_start[4];
  bit        sd_pending[4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      seed_pending[s] = sd_pending[s];
      seed_prn[s] = sd_prn[s];
      seed_dca_rate[s] = sd_dca_rate[s];
      seed_dca_phase[s] = sd_dca_phase[s];
      seed_dco_rate[s] = sd_dco_rate[s];
      seed_dco_frac[s] = sd_dco_frac[s];
      seed_dco_state[s] = sd_dco_state[s];
      seed_tca_offset[s] = sd_tca_offset[s];
      seed_tca_phase[s] = sd_tca_phase[s];
      seed_tco_frac[s] = sd_tco_frac[s];
      seed_tco_state[s] = sd_tco_state[s];
      seed_window[s] = sd_window[s];
      seed_start_block[s] = sd_start[s];
    end
  end

  // C/A REFERENCE
  int tap_a[33] = '{0, 2, 3, 4, 5, 1, 2, 1, 2, 3, 2, 3, 5, 6, 7, 8, 9, 1, 2, 3, 4, 5, 6, 1, 4, 5, 6, 7, 8, 1, 2, 3, 4};
  int tap_b[33] = '{0, 6, 7, 8, 9, 9, 10, 8, 9, 10, 3, 4, 6, 7, 8, 9, 10, 4, 5, 6, 7, 8, 9, 3, 6, 7, 8, 9, 10, 6, 7, 8, 9};

  // First 10 chips of each PRN in octal, IS-GPS-200 table 3-I.
  int first_chips[33] = '{0, 'o1440, 'o1620, 'o1710, 'o1744, 'o1133, 'o1455, 'o1131, 'o1454, 'o1626, 'o1504,
                          'o1642, 'o1750, 'o1764, 'o1772, 'o1775, 'o1776, 'o1156, 'o1467, 'o1633, 'o1715,
                          'o1746, 'o1763, 'o1063, 'o1706, 'o1743, 'o1761, 'o1770, 'o1774, 'o1127, 'o1453,
                          'o1625, 'o1712};

  // G1 and G2 as arrays of bits 1 to 10, in bench order.
  function automatic bit ca_out(int p, bit [10:1] g1, bit [10:1] g2);
    return g1[10] ^ g2[tap_a[p]] ^ g2[tap_b[p]];
  endfunction

  function automatic bit [10:1] g1_step(bit [10:1] g);
    return {g[9:1], g[3] ^ g[10]};
  endfunction

  function automatic bit [10:1] g2_step(bit [10:1] g);
    return {g[9:1], g[2] ^ g[3] ^ g[6] ^ g[8] ^ g[9] ^ g[10]};
  endfunction

  // Code state at chip index i: {prev, cur, G2, G1, index} of DCO_STATE.
  function automatic bit [31:0] code_state(int p, int i);
    bit [10:1] g1;
    bit [10:1] g2;
    bit        chip[1023];
    g1 = '1;
    g2 = '1;
    for (int j = 0; j < 1023; j++) begin
      chip[j] = ca_out(p, g1, g2);
      g1 = g1_step(g1);
      g2 = g2_step(g2);
    end
    g1 = '1;
    g2 = '1;
    for (int j = 0; j <= i; j++) begin
      g1 = g1_step(g1);
      g2 = g2_step(g2);
    end
    return {chip[(i + 1022) % 1023], chip[i], g2, g1, 10'(i)};
  endfunction

  // GENERATOR CHECK
  logic [5:0] gen_prn;
  logic [9:0] gen_index;
  logic [9:0] gen_g1;
  logic [9:0] gen_g2;
  logic       gen_chip;
  logic       gen_noise;
  logic       gen_epoch;
  logic [9:0] gen_index_next;
  logic [9:0] gen_g1_next;
  logic [9:0] gen_g2_next;

  ddt_ca_gen u_gen (
    .prn        (gen_prn),
    .index      (gen_index),
    .g1         (gen_g1),
    .g2         (gen_g2),
    .chip       (gen_chip),
    .noise      (gen_noise),
    .epoch      (gen_epoch),
    .index_next (gen_index_next),
    .g1_next    (gen_g1_next),
    .g2_next    (gen_g2_next)
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("%t ERROR %s", $time, text);
  endtask

  task automatic check_generator();
    int rtl_bits;
    int ref_bits;
    bit [10:1] g1;
    bit [10:1] g2;
    int noise_hits;
    for (int p = 1; p <= 32; p++) begin
      gen_prn = 6'(p);
      gen_index = 10'd0;
      gen_g1 = '1;
      gen_g2 = '1;
      g1 = '1;
      g2 = '1;
      rtl_bits = 0;
      ref_bits = 0;
      for (int j = 0; j < 10; j++) begin
        #1;
        rtl_bits = (rtl_bits << 1) | int'(gen_chip);
        ref_bits = (ref_bits << 1) | int'(ca_out(p, g1, g2));
        gen_g1 = gen_g1_next;
        gen_g2 = gen_g2_next;
        g1 = g1_step(g1);
        g2 = g2_step(g2);
      end
      if (rtl_bits != first_chips[p]) fail($sformatf("PRN %0d first chips %o, expected %o", p, rtl_bits, first_chips[p]));
      if (ref_bits != first_chips[p]) fail($sformatf("bench PRN %0d first chips %o, expected %o", p, ref_bits, first_chips[p]));
    end

    // The noise code must differ from every PRN somewhere in the first 64 chips.
    for (int p = 1; p <= 32; p++) begin
      g1 = '1;
      g2 = '1;
      noise_hits = 0;
      for (int j = 0; j < 64; j++) begin
        if ((g1[10] ^ g2[1] ^ g2[10]) != ca_out(p, g1, g2)) noise_hits++;
        g1 = g1_step(g1);
        g2 = g2_step(g2);
      end
      if (noise_hits == 0) fail($sformatf("noise code equals PRN %0d", p));
    end

    // Index wrap
    gen_index = 10'd1022;
    #1;
    if (!gen_epoch || gen_index_next != 10'd0) fail("generator index does not wrap at 1022");
    gen_index = 10'd5;
    #1;
    if (gen_epoch || gen_index_next != 10'd6) fail("generator index does not count");
  endtask

  // REFERENCE MODEL
  int COS[8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  int SIN[8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  bit [5:0]  m_prn[4];
  bit [31:0] m_dca_rate[4];
  bit [31:0] m_dco_rate[4];
  bit [31:0] m_tca_delta[4];
  bit [31:0] m_dca_phase[4];
  bit [31:0] m_tca_phase[4];
  bit [31:0] m_dco_frac[4];
  bit [31:0] m_tco_frac[4];
  int        m_didx[4];
  bit [10:1] m_dg1[4];
  bit [10:1] m_dg2[4];
  bit        m_dcur[4];
  bit        m_dprev[4];
  int        m_tidx[4];
  bit [10:1] m_tg1[4];
  bit [10:1] m_tg2[4];
  bit        m_tcur[4];
  bit [31:0] m_h[4];
  bit [15:0] m_window[4];
  bit [15:0] m_slips[4];
  int        m_sum[4][10];                     // E, P, L, N, TN, each I then Q
  int        m_dcnt[4];
  int        m_tcnt[4];
  bit        m_dhit[4];
  bit        m_thit[4];
  bit        m_bank[4];
  bit        m_upd_pend[4];
  bit [31:0] m_upd_delta[4];
  bit [1:0]  m_upd_move[4];
  bit [23:0] m_upd_block[4];
  bit [1:0]  m_move_wait[4];
  bit [23:0] m_block[4];
  bit [31:0] m_mem[256];
  bit        m_mem_valid[256];
  int        exp_dir[4];
  int        exp_lag[4];
  int        exp_seed[4];

  // coverage of the cases under test
  int cov_load = 0;
  int cov_slip_up = 0;
  int cov_slip_down = 0;
  int cov_move_up = 0;
  int cov_move_down = 0;
  int cov_move_wait = 0;
  int cov_sat_pos = 0;
  int cov_sat_neg = 0;
  int cov_clear = 0;
  int cov_add = 0;
  int cov_dir_end = 0;
  int cov_lag_end = 0;
  int cov_same_end = 0;
  int cov_ctx = 0;
  int cov_words = 0;

  function automatic bit reached(bit [23:0] block, bit [23:0] target);
    bit [23:0] distance;
    distance = block - target;
    return distance < 24'h800000;
  endfunction

  function automatic int sext4(bit [3:0] x);
    return x[3] ? int'(x) - 16 : int'(x);
  endfunction

  function automatic int sat16(int x);
    if (x > 32767) return 32767;
    if (x < -32768) return -32768;
    return x;
  endfunction

  function automatic int word_half(bit [15:0] x);
    return x[15] ? int'(x) - 65536 : int'(x);
  endfunction

  task automatic count_direct(int s);
    if (!m_dhit[s]) begin
      if (m_dcnt[s] == int'(loop_len)) m_dhit[s] = 1'b1;
      else m_dcnt[s]++;
    end
  endtask

  task automatic count_translated(int s);
    if (!m_thit[s]) begin
      if (m_tcnt[s] == int'(loop_len)) m_thit[s] = 1'b1;
      else m_tcnt[s]++;
    end
  endtask

  task automatic trans_advance(int s);
    bit [32:0] total;
    m_tca_phase[s] = m_tca_phase[s] + m_dca_rate[s] + m_tca_delta[s];
    total = {1'b0, m_tco_frac[s]} + {1'b0, m_dco_rate[s]};
    m_tco_frac[s] = total[31:0];
    if (total[32]) begin
      if (m_tidx[s] == 1022) count_translated(s);
      m_tcur[s] = ca_out(int'(m_prn[s]), m_tg1[s], m_tg2[s]);
      m_tg1[s] = g1_step(m_tg1[s]);
      m_tg2[s] = g2_step(m_tg2[s]);
      m_tidx[s] = (m_tidx[s] + 1) % 1023;
    end
  endtask

  task automatic accumulate(int s, int index, bit chip, int ri, int rq, bit fresh);
    if (fresh) begin
      m_sum[s][index] = 0;
      m_sum[s][index + 1] = 0;
    end
    m_sum[s][index] += chip ? -ri : ri;
    m_sum[s][index + 1] += chip ? -rq : rq;
  endtask

  task automatic model_pass(int s, bit [23:0] b, bit [1:0] slip, bit [7:0] direct[64], bit [7:0] translated[64]);
    bit        load;
    bit        due;
    bit [1:0]  move;
    bit        up;
    bit        down;
    bit        adjust_up;
    bit        adjust_down;
    bit        hold;
    bit        fresh_d;
    bit        fresh_t;
    bit [31:0] st;
    int        lag_i[32];
    int        lag_q[32];
    int        i;
    int        q;
    int        p;
    int        ri;
    int        rq;
    bit        next_chip;
    bit        early;
    bit        late;
    bit        newbit;
    bit [32:0] total;
    bit [7:0]  addr;
    int        old_i;
    int        old_q;
    int        new_i;
    int        new_q;

    m_block[s] = b;
    load = sd_pending[s] && reached(b, sd_start[s]);
    hold = 1'b0;
    fresh_d = 1'b0;
    fresh_t = 1'b0;
    if (load) begin
      exp_seed[s]++;
      cov_load++;
      m_prn[s] = sd_prn[s];
      m_dca_rate[s] = sd_dca_rate[s];
      m_dco_rate[s] = sd_dco_rate[s];
      m_tca_delta[s] = sd_tca_offset[s];
      m_dca_phase[s] = sd_dca_phase[s];
      m_tca_phase[s] = sd_tca_phase[s];
      m_dco_frac[s] = sd_dco_frac[s];
      m_tco_frac[s] = sd_tco_frac[s];
      st = sd_dco_state[s];
      m_didx[s] = int'(st[9:0]);
      m_dg1[s] = st[19:10];
      m_dg2[s] = st[29:20];
      m_dcur[s] = st[30];
      m_dprev[s] = st[31];
      st = sd_tco_state[s];
      m_tidx[s] = int'(st[9:0]);
      m_tg1[s] = st[19:10];
      m_tg2[s] = st[29:20];
      m_tcur[s] = st[30];
      m_h[s] = 32'd0;
      m_window[s] = sd_window[s];
      m_slips[s] = 16'd0;
      m_dcnt[s] = 0;
      m_dhit[s] = 1'b0;
      m_tcnt[s] = 0;
      m_thit[s] = 1'b0;
      m_upd_pend[s] = 1'b0;
      m_move_wait[s] = 2'd0;
      fresh_d = 1'b1;
      fresh_t = 1'b1;
    end else begin
      due = m_upd_pend[s] && reached(b, m_upd_block[s]);
      move = due ? m_upd_move[s] : m_move_wait[s];
      if (due) begin
        m_tca_delta[s] = m_upd_delta[s];
        m_upd_pend[s] = 1'b0;
      end
      up = slip == 2'b01;
      down = slip == 2'b11;
      adjust_up = up || (!up && !down && move == 2'b01);
      adjust_down = down || (!up && !down && move == 2'b11);
      m_move_wait[s] = (up || down || m_prn[s] == 0) ? move : 2'd0;
      if (m_prn[s] != 0) begin
        if ((up || down) && move != 2'd0) cov_move_wait++;
        if (up) cov_slip_up++;
        if (down) cov_slip_down++;
        if (!up && !down && move == 2'b01) cov_move_up++;
        if (!up && !down && move == 2'b11) cov_move_down++;
        fresh_d = m_dhit[s];
        fresh_t = m_thit[s];
        if (m_dhit[s]) begin
          m_dcnt[s] = 0;
          m_dhit[s] = 1'b0;
        end
        if (m_thit[s]) begin
          m_tcnt[s] = 0;
          m_thit[s] = 1'b0;
        end
        if (adjust_up) begin
          m_h[s] = {m_h[s][30:0], m_tcur[s]};
          trans_advance(s);
        end
        hold = adjust_down;
        m_window[s] = m_window[s] - (adjust_up ? 16'd1 : adjust_down ? 16'hffff : 16'd0);
        m_slips[s] = m_slips[s] + (up ? 16'd1 : down ? 16'hffff : 16'd0);
      end
    end
    if (m_prn[s] == 0) return;

    for (int k = 0; k < 32; k++) begin
      lag_i[k] = 0;
      lag_q[k] = 0;
    end
    for (int n = 0; n < 64; n++) begin
      // direct path
      i = sext4(direct[n][7:4]);
      q = sext4(direct[n][3:0]);
      p = int'(m_dca_phase[s][31:29]);
      ri = i * COS[p] + q * SIN[p];
      rq = q * COS[p] - i * SIN[p];
      next_chip = ca_out(int'(m_prn[s]), m_dg1[s], m_dg2[s]);
      early = m_dco_frac[s][31] ? next_chip : m_dcur[s];
      late = m_dco_frac[s][31] ? m_dcur[s] : m_dprev[s];
      accumulate(s, 0, early, ri, rq, fresh_d && n == 0);
      accumulate(s, 2, m_dcur[s], ri, rq, fresh_d && n == 0);
      accumulate(s, 4, late, ri, rq, fresh_d && n == 0);
      accumulate(s, 6, m_dg1[s][10] ^ m_dg2[s][1] ^ m_dg2[s][10], ri, rq, fresh_d && n == 0);
      m_dca_phase[s] = m_dca_phase[s] + m_dca_rate[s];
      total = {1'b0, m_dco_frac[s]} + {1'b0, m_dco_rate[s]};
      m_dco_frac[s] = total[31:0];
      if (total[32]) begin
        if (m_didx[s] == 1022) count_direct(s);
        m_dprev[s] = m_dcur[s];
        m_dcur[s] = next_chip;
        m_dg1[s] = g1_step(m_dg1[s]);
        m_dg2[s] = g2_step(m_dg2[s]);
        m_didx[s] = (m_didx[s] + 1) % 1023;
      end

      // translated path
      i = sext4(translated[n][7:4]);
      q = sext4(translated[n][3:0]);
      p = int'(m_tca_phase[s][31:29]);
      ri = i * COS[p] + q * SIN[p];
      rq = q * COS[p] - i * SIN[p];
      newbit = (n == 0 && hold) ? m_h[s][0] : m_tcur[s];
      m_h[s] = {m_h[s][30:0], newbit};
      for (int k = 0; k < 32; k++) begin
        lag_i[k] += m_h[s][k] ? -ri : ri;
        lag_q[k] += m_h[s][k] ? -rq : rq;
      end
      accumulate(s, 8, m_tg1[s][10] ^ m_tg2[s][1] ^ m_tg2[s][10], ri, rq, fresh_t && n == 0);
      if (!(n == 0 && hold)) trans_advance(s);
    end

    // pass end
    if (m_dhit[s]) exp_dir[s]++;
    if (m_dhit[s] && m_thit[s]) cov_same_end++;
    if (fresh_t) cov_clear++;
    else cov_add++;
    for (int k = 0; k < 32; k++) begin
      addr = {m_bank[s], 2'(s), 5'(k)};
      if (fresh_t) begin
        old_i = 0;
        old_q = 0;
      end else begin
        if (!m_mem_valid[addr]) fail($sformatf("model adds to unwritten word %0d", addr));
        old_i = word_half(m_mem[addr][31:16]);
        old_q = word_half(m_mem[addr][15:0]);
      end
      new_i = sat16(old_i + lag_i[k]);
      new_q = sat16(old_q + lag_q[k]);
      if (new_i != old_i + lag_i[k] || new_q != old_q + lag_q[k]) begin
        if (new_i == 32767 || new_q == 32767) cov_sat_pos++;
        if (new_i == -32768 || new_q == -32768) cov_sat_neg++;
      end
      m_mem[addr] = {16'(new_i), 16'(new_q)};
      m_mem_valid[addr] = 1'b1;
    end
    if (m_thit[s]) begin
      exp_lag[s]++;
      m_bank[s] = ~m_bank[s];
    end
  endtask

  // BENCH TRACKING UNIT
  int        ctx_queue[$];
  int        ctx_bank_queue[$];
  int        read_addr_queue[$];
  bit [31:0] read_expect_queue[$];
  int        upd_queue[$];
  int        wr_queue[$];
  bit [31:0] pipe_expect[3];
  int        pipe_addr[3];
  bit        pipe_valid[3];
  bit        forced_slip[bit [23:0]];
  string     bad_case = "";

  task automatic check_context(int s, bit with_bank);
    bit [31:0] dcode;
    bit [31:0] tcode;
    int        got[10];
    ctx_sel = 2'(s);
    ctx_rd = 1'b1;
    #1;
    cov_ctx++;
    got = '{int'(ctx_e_i), int'(ctx_e_q), int'(ctx_p_i), int'(ctx_p_q), int'(ctx_l_i), int'(ctx_l_q), int'(ctx_n_i), int'(ctx_n_q), int'(ctx_tn_i), int'(ctx_tn_q)};
    for (int f = 0; f < 10; f++) begin
      if (24'(got[f]) != 24'(m_sum[s][f])) fail($sformatf("slot %0d sum %0d is %0d, expected %0d", s, f, $signed(24'(got[f])), $signed(24'(m_sum[s][f]))));
    end
    dcode = {10'(m_didx[s]), m_dco_frac[s][31:10]};
    tcode = {10'(m_tidx[s]), m_tco_frac[s][31:10]};
    if (ctx_dcode != dcode) fail($sformatf("slot %0d dcode %h, expected %h", s, ctx_dcode, dcode));
    if (ctx_tcode != tcode) fail($sformatf("slot %0d tcode %h, expected %h", s, ctx_tcode, tcode));
    if (ctx_window != m_window[s]) fail($sformatf("slot %0d window %0d, expected %0d", s, $signed(ctx_window), $signed(m_window[s])));
    if (ctx_slips != m_slips[s]) fail($sformatf("slot %0d slips %0d, expected %0d", s, $signed(ctx_slips), $signed(m_slips[s])));
    if (ctx_dca_rate != m_dca_rate[s]) fail($sformatf("slot %0d dca rate %h, expected %h", s, ctx_dca_rate, m_dca_rate[s]));
    if (ctx_tca_rate != m_dca_rate[s] + m_tca_delta[s]) fail($sformatf("slot %0d tca rate %h", s, ctx_tca_rate));
    if (ctx_block != m_block[s]) fail($sformatf("slot %0d block %0d, expected %0d", s, ctx_block, m_block[s]));
    if (prn[s] != m_prn[s]) fail($sformatf("slot %0d prn %0d, expected %0d", s, prn[s], m_prn[s]));
    if (with_bank && ctx_bank != ~m_bank[s]) fail($sformatf("slot %0d finished bank %0d", s, ctx_bank));
  endtask

  task automatic queue_bank_reads(int s, bit bank);
    bit [7:0] addr;
    for (int k = 0; k < 32; k++) begin
      addr = {bank, 2'(s), 5'(k)};
      read_addr_queue.push_back(int'(addr));
      read_expect_queue.push_back(m_mem[addr]);
    end
  endtask

  // One call per cycle, at the falling edge: events, read data, then this cycle's requests.
  task automatic service();
    int        s;
    bit [31:0] rate;
    ctx_rd = 1'b0;
    trk_rd_en = 1'b0;
    wr_valid = 1'b0;
    upd_valid = 1'b0;

    for (int e = 0; e < 4; e++) begin
      if (seed_taken[e]) begin
        if (exp_seed[e] == 0) fail($sformatf("unexpected seed_taken of slot %0d", e));
        else exp_seed[e]--;
        sd_pending[e] = 1'b0;
      end
      if (dir_end[e]) begin
        cov_dir_end++;
        if (exp_dir[e] == 0) fail($sformatf("unexpected dir_end of slot %0d", e));
        else exp_dir[e]--;
        ctx_queue.push_back(e);
        ctx_bank_queue.push_back(0);
      end
      if (lag_end[e]) begin
        cov_lag_end++;
        if (exp_lag[e] == 0) fail($sformatf("unexpected lag_end of slot %0d", e));
        else exp_lag[e]--;
        ctx_queue.push_back(e);
        ctx_bank_queue.push_back(1);
        queue_bank_reads(e, ~m_bank[e]);
      end
    end

    if (pipe_valid[2]) begin
      cov_words++;
      if (trk_rd_data != pipe_expect[2]) fail($sformatf("word %0d is %h, expected %h", pipe_addr[2], trk_rd_data, pipe_expect[2]));
    end
    pipe_valid[2] = pipe_valid[1];
    pipe_expect[2] = pipe_expect[1];
    pipe_addr[2] = pipe_addr[1];
    pipe_valid[1] = 1'b0;

    if (read_addr_queue.size() > 0 && trk_grant) begin
      trk_rd_en = 1'b1;
      trk_rd_addr = 8'(read_addr_queue.pop_front());
      pipe_valid[1] = 1'b1;
      pipe_addr[1] = int'(trk_rd_addr);
      pipe_expect[1] = read_expect_queue.pop_front();
    end

    // The update of a slot follows its context check, as in the tracking unit.
    if (ctx_queue.size() > 0) begin
      s = ctx_queue.pop_front();
      if (ctx_bank_queue.pop_front() != 0) begin
        check_context(s, 1'b1);
        upd_queue.push_back(s);
      end else begin
        check_context(s, 1'b0);
        wr_queue.push_back(s);
      end
    end

    if (wr_queue.size() > 0) begin
      s = wr_queue.pop_front();
      wr_valid = 1'b1;
      wr_slot = 2'(s);
      rate = m_dca_rate[s] + 32'($urandom_range(0, 131072)) - 32'd65536;
      wr_dca_rate = rate;
      m_dca_rate[s] = rate;
      rate = m_dco_rate[s] + 32'($urandom_range(0, 2048)) - 32'd1024;
      wr_dco_rate = rate;
      m_dco_rate[s] = rate;
    end

    if (upd_queue.size() > 0) begin
      s = upd_queue.pop_front();
      upd_valid = 1'b1;
      upd_slot = 2'(s);
      upd_block = m_block[s] + 24'($urandom_range(1, 3));
      upd_tca_delta = m_tca_delta[s] + 32'($urandom_range(0, 65536)) - 32'd32768;
      case ($urandom_range(0, 2))
        0: upd_move = 2'b00;
        1: upd_move = 2'b01;
        default: upd_move = 2'b11;
      endcase
      m_upd_pend[s] = 1'b1;
      m_upd_block[s] = upd_block;
      m_upd_delta[s] = upd_tca_delta;
      m_upd_move[s] = upd_move;
      if (upd_move != 2'b00 && $urandom_range(0, 2) == 0) forced_slip[upd_block] = 1'b1;
    end

  endtask

  task automatic tick();
    @(negedge clk);
    service();
  endtask

  // BROADCAST
  bit [7:0] blk_direct[64];
  bit [7:0] blk_translated[64];

  task automatic drive_pass(int s, bit [23:0] b, bit [1:0] slip, int length, int gap);
    tick();
    model_pass(s, b, slip, blk_direct, blk_translated);
    for (int n = 0; n < length; n++) begin
      if (n > 0) tick();
      bc_valid = 1'b1;
      bc_slot = 2'(s);
      bc_first = n == 0;
      bc_last = n == length - 1;
      bc_slip = slip;
      bc_block = b;
      bc_direct = blk_direct[n];
      bc_translated = blk_translated[n];
      if (bad_case == "ctx" && b == 24'd3 && s == 1 && n == 20) begin
        ctx_sel = 2'd1;
        ctx_rd = 1'b1;
      end
      if (bad_case == "wr" && b == 24'd3 && s == 1 && n == 30) begin
        wr_valid = 1'b1;
        wr_slot = 2'd1;
      end
      if (bad_case == "upd" && b == 24'd3 && s == 1 && n == 30) begin
        upd_valid = 1'b1;
        upd_slot = 2'd0;
        upd_block = 24'd3;
      end
      if (bad_case == "grant" && b == 24'd3 && s == 1 && n == 10) begin
        trk_rd_en = 1'b1;
      end
    end
    tick();
    bc_valid = 1'b0;
    bc_first = 1'b0;
    bc_last = 1'b0;
    bc_slot = 2'($urandom_range(0, 3));
    bc_block = 24'($urandom);
    repeat (gap - 1) tick();
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((busy || ctx_queue.size() > 0 || read_addr_queue.size() > 0 || pipe_valid[1] || pipe_valid[2] || wr_queue.size() > 0 || upd_queue.size() > 0) && guard < 2000) begin
      tick();
      guard++;
    end
    repeat (4) tick();
    if (guard >= 2000) fail("engine does not go idle");
  endtask

  // Whole store and every slot context, with nothing in flight.
  task automatic full_check();
    wait_idle();
    for (int s = 0; s < 4; s++) begin
      if (exp_dir[s] != 0 || exp_lag[s] != 0 || exp_seed[s] != 0) fail($sformatf("slot %0d missed events %0d %0d %0d", s, exp_dir[s], exp_lag[s], exp_seed[s]));
      tick();
      check_context(s, 1'b1);
    end
    for (int a = 0; a < 256; a++) begin
      if (m_mem_valid[a]) begin
        read_addr_queue.push_back(a);
        read_expect_queue.push_back(m_mem[a]);
      end
    end
    wait_idle();
  endtask

  task automatic set_seed(int s, int p, bit [23:0] start, bit [31:0] dca_rate, bit [31:0] dco_rate, int dindex, int tindex, bit [31:0] offset);
    sd_prn[s] = 6'(p);
    sd_dca_rate[s] = dca_rate;
    sd_dca_phase[s] = $urandom;
    sd_dco_rate[s] = dco_rate;
    sd_dco_frac[s] = $urandom;
    sd_dco_state[s] = code_state(p, dindex);
    sd_tca_offset[s] = offset;
    sd_tca_phase[s] = $urandom;
    sd_tco_frac[s] = $urandom;
    sd_tco_state[s] = {1'b0, code_state(p, tindex)[30:0]};
    sd_window[s] = 16'($urandom_range(0, 40)) - 16'd20;
    sd_start[s] = start;
    sd_pending[s] = 1'b1;
  endtask

  // MAIN SEQUENCE
  initial begin
    bit [1:0] slip;
    int       gap;
    int       blocks;
    void'($value$plusargs("bad=%s", bad_case));
    check_generator();

    for (int s = 0; s < 4; s++) begin
      sd_pending[s] = 1'b0;
      sd_prn[s] = 6'd0;
      exp_dir[s] = 0;
      exp_lag[s] = 0;
      exp_seed[s] = 0;
      m_prn[s] = 6'd0;
      m_bank[s] = 1'b0;
    end

    // Slot 0 ends intervals about every 32 blocks, slot 1 every 80; slot 2 never, and saturates.
    set_seed(0, 1, 24'd0, 32'h028f5c29, 32'h80000000, 1000, 1010, 32'h00c49ba6);
    set_seed(1, 7, 24'd0, 32'hfd70a3d7, 32'h33333333, 1015, 1020, 32'hff3b6459);
    set_seed(2, 23, 24'd0, 32'd0, 32'h0000a7c5, 500, 500, 32'd0);
    sd_dca_phase[2] = 32'd0;
    sd_tca_phase[2] = 32'd0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) tick();

    blocks = (bad_case == "") ? 260 : 6;
    for (int b = 0; b < blocks; b++) begin
      for (int n = 0; n < 64; n++) begin
        blk_direct[n] = 8'($urandom);
        if (b < 40) blk_translated[n] = 8'h78;
        else if (b < 80) blk_translated[n] = 8'h77;
        else blk_translated[n] = 8'($urandom);
      end
      slip = 2'b00;
      if (b > 8 && $urandom_range(0, 7) == 0) slip = $urandom_range(0, 1) ? 2'b01 : 2'b11;
      if (forced_slip.exists(24'(b))) slip = $urandom_range(0, 1) ? 2'b01 : 2'b11;

      // seed changes between blocks
      if (b == 40) set_seed(3, 32, 24'd45, 32'h01000000, 32'h4ccccccc, 1022, 1000, 32'h00100000);
      if (b == 90) set_seed(2, 13, 24'd92, 32'hff000000, 32'h2a3d70a3, 1020, 1015, 32'h00200000);
      if (b == 120) set_seed(0, 29, 24'd5, 32'h00800000, 32'h70000000, 900, 990, 32'hfff00000);
      if (b == 200) set_seed(1, 0, 24'd201, 32'd0, 32'd0, 0, 0, 32'd0);
      if (b == 210) set_seed(1, 5, 24'd212, 32'h00400000, 32'h60000000, 1010, 1000, 32'h00010000);

      for (int s = 0; s < 4; s++) begin
        gap = ($urandom_range(0, 3) == 0) ? 8 + $urandom_range(0, 12) : 8;
        if (bad_case == "short" && b == 3 && s == 2) drive_pass(s, 24'(b), slip, 63, gap + 1);
        else drive_pass(s, 24'(b), slip, 64, gap);
      end
      repeat ($urandom_range(0, 24)) tick();

      if (b % 32 == 31) full_check();
      if (b == 150) begin
        full_check();
        loop_len = 4'd1;
      end
    end
    full_check();

    $display("coverage: loads %0d, slips +%0d -%0d, moves +%0d -%0d, waited %0d, saturations +%0d -%0d",
             cov_load, cov_slip_up, cov_slip_down, cov_move_up, cov_move_down, cov_move_wait, cov_sat_pos, cov_sat_neg);
    $display("coverage: clearing drains %0d, adding drains %0d, dir_end %0d, lag_end %0d, both at once %0d, context checks %0d, words %0d",
             cov_clear, cov_add, cov_dir_end, cov_lag_end, cov_same_end, cov_ctx, cov_words);
    if (bad_case == "") begin
      if (cov_load < 5 || cov_slip_up == 0 || cov_slip_down == 0 || cov_move_up == 0 || cov_move_down == 0 || cov_move_wait == 0) fail("a case was not reached");
      if (cov_sat_pos == 0 || cov_sat_neg == 0 || cov_clear == 0 || cov_add == 0 || cov_dir_end < 5 || cov_lag_end < 5 || cov_same_end == 0) fail("a case was not reached");
    end
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule

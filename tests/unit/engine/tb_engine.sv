// Unit testbench of the correlator engine against a sample-level reference model.
module tb_engine;
  import ddt_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // ENGINE PORTS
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
  logic        pass_done;
  logic        dir_end;
  logic        lag_end;
  logic [1:0]  ctx_slot;
  logic [23:0] ctx_block;
  logic [5:0]  ctx_prn;
  logic [23:0] ctx_e_i;
  logic [23:0] ctx_e_q;
  logic [23:0] ctx_p_i;
  logic [23:0] ctx_p_q;
  logic [23:0] ctx_l_i;
  logic [23:0] ctx_l_q;
  logic [23:0] ctx_n_i;
  logic [23:0] ctx_n_q;
  logic [23:0] ctx_tn_i;
  logic [23:0] ctx_tn_q;
  logic        ctx_bank;
  logic [15:0] ctx_window;
  logic [15:0] ctx_slips;
  logic [31:0] ctx_dcode;
  logic [31:0] ctx_tcode;
  logic [31:0] ctx_dca_rate;
  logic [31:0] ctx_dco_rate;
  logic [31:0] ctx_tca_rate;
  logic        wr_valid = 1'b0;
  logic [3:0]  wr_field = 4'd0;
  logic [31:0] wr_data = 32'd0;
  logic        load = 1'b0;
  seed_t       seed = '0;
  logic        upd_valid = 1'b0;
  logic [1:0]  upd_slot = 2'd0;
  logic [31:0] upd_tca_delta = 32'd0;
  logic [1:0]  upd_move = 2'd0;
  logic [23:0] upd_block = 24'd0;
  logic        trk_grant;
  logic        trk_rd_en = 1'b0;
  logic [7:0]  trk_rd_addr = 8'd0;
  logic [31:0] trk_rd_data;
  logic        busy;

  ddt_engine u_engine (.*);

  // SEED SETS OF THE BENCH TRACKING UNIT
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
  bit        m_restart[4];
  bit        m_idle_pass[4];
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
  int cov_rotation = 0;
  int cov_edge_write = 0;
  int cov_updates = 0;
  int cov_edge_update = 0;
  int cov_dropped = 0;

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

  // One field write of the context, as the engine takes it.
  task automatic model_write(int s, int field, bit [31:0] data);
    case (field)
      0: m_prn[s] = data[5:0];
      1: m_dca_rate[s] = data;
      2: m_dca_phase[s] = data;
      3: m_dco_rate[s] = data;
      4: m_dco_frac[s] = data;
      5: begin
        m_didx[s] = int'(data[9:0]);
        m_dg1[s] = data[19:10];
        m_dg2[s] = data[29:20];
        m_dcur[s] = data[30];
        m_dprev[s] = data[31];
      end
      6: m_tca_delta[s] = data;
      7: m_tca_phase[s] = data;
      8: m_tco_frac[s] = data;
      9: begin
        m_tidx[s] = int'(data[9:0]);
        m_tg1[s] = data[19:10];
        m_tg2[s] = data[29:20];
        m_tcur[s] = data[30];
      end
      10: m_window[s] = data[15:0];
      default: ;
    endcase
  endtask

  task automatic model_pass(int s, bit [23:0] b, bit [1:0] slip, bit [7:0] direct[64], bit [7:0] translated[64]);
    bit        due;
    bit [1:0]  move;
    bit        up;
    bit        down;
    bit        adjust_up;
    bit        adjust_down;
    bit        hold;
    bit        fresh_d;
    bit        fresh_t;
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
    m_idle_pass[s] = m_prn[s] == 0 && !m_restart[s];
    hold = 1'b0;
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
    if (m_restart[s]) begin
      // The seed set was taken at the pass start; the load clears the rest.
      cov_load++;
      if (m_upd_pend[s] && s == drop_slot && m_upd_block[s] == drop_block) cov_dropped++;
      m_restart[s] = 1'b0;
      m_h[s] = 32'd0;
      m_slips[s] = 16'd0;
      m_dcnt[s] = 0;
      m_tcnt[s] = 0;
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

  // CONTEXT OUTPUTS
  typedef struct {
    bit [23:0] sums[10];
    bit [5:0]  prn;
    bit        bank;
    bit [15:0] window;
    bit [15:0] slips;
    bit [31:0] dcode;
    bit [31:0] tcode;
    bit [31:0] dca_rate;
    bit [31:0] dco_rate;
    bit [31:0] tca_rate;
  } view_t;

  function automatic view_t view_now();
    view_t v;
    v.sums = '{ctx_e_i, ctx_e_q, ctx_p_i, ctx_p_q, ctx_l_i, ctx_l_q, ctx_n_i, ctx_n_q, ctx_tn_i, ctx_tn_q};
    v.prn = ctx_prn;
    v.bank = ctx_bank;
    v.window = ctx_window;
    v.slips = ctx_slips;
    v.dcode = ctx_dcode;
    v.tcode = ctx_tcode;
    v.dca_rate = ctx_dca_rate;
    v.dco_rate = ctx_dco_rate;
    v.tca_rate = ctx_tca_rate;
    return v;
  endfunction

  function automatic bit views_equal(view_t a, view_t b);
    for (int f = 0; f < 10; f++) begin
      if (a.sums[f] != b.sums[f]) return 1'b0;
    end
    return a.prn == b.prn && a.bank == b.bank && a.window == b.window && a.slips == b.slips && a.dcode == b.dcode &&
           a.tcode == b.tcode && a.dca_rate == b.dca_rate && a.dco_rate == b.dco_rate && a.tca_rate == b.tca_rate;
  endfunction

  // The bank flips at lag_end, after the pass_done of the pass that ended the lag interval.
  task automatic check_context(int s, string when);
    bit [31:0] dcode;
    bit [31:0] tcode;
    view_t     v;
    v = view_now();
    cov_ctx++;
    if (ctx_slot != 2'(s)) fail($sformatf("%s: ctx_slot %0d, expected %0d", when, ctx_slot, s));
    for (int f = 0; f < 10; f++) begin
      if (v.sums[f] != 24'(m_sum[s][f])) fail($sformatf("%s: slot %0d sum %0d is %0d, expected %0d", when, s, f, $signed(v.sums[f]), $signed(24'(m_sum[s][f]))));
    end
    dcode = {10'(m_didx[s]), m_dco_frac[s][31:10]};
    tcode = {10'(m_tidx[s]), m_tco_frac[s][31:10]};
    if (v.dcode != dcode) fail($sformatf("%s: slot %0d dcode %h, expected %h", when, s, v.dcode, dcode));
    if (v.tcode != tcode) fail($sformatf("%s: slot %0d tcode %h, expected %h", when, s, v.tcode, tcode));
    if (v.window != m_window[s]) fail($sformatf("%s: slot %0d window %0d, expected %0d", when, s, $signed(v.window), $signed(m_window[s])));
    if (v.slips != m_slips[s]) fail($sformatf("%s: slot %0d slips %0d, expected %0d", when, s, $signed(v.slips), $signed(m_slips[s])));
    if (v.prn != m_prn[s]) fail($sformatf("%s: slot %0d prn %0d, expected %0d", when, s, v.prn, m_prn[s]));
    if (v.dca_rate != m_dca_rate[s]) fail($sformatf("%s: slot %0d dca rate %h, expected %h", when, s, v.dca_rate, m_dca_rate[s]));
    if (v.dco_rate != m_dco_rate[s]) fail($sformatf("%s: slot %0d dco rate %h, expected %h", when, s, v.dco_rate, m_dco_rate[s]));
    if (v.tca_rate != m_dca_rate[s] + m_tca_delta[s]) fail($sformatf("%s: slot %0d tca rate %h", when, s, v.tca_rate));
    if (ctx_block != m_block[s]) fail($sformatf("%s: slot %0d block %0d, expected %0d", when, s, ctx_block, m_block[s]));
    if (exp_lag[s] == 0 && v.bank != ~m_bank[s]) fail($sformatf("%s: slot %0d finished bank %0d", when, s, v.bank));
  endtask

  // BENCH TRACKING UNIT
  typedef struct {
    longint    when;
    int        kind;                           // 0 field write, 2 lag update
    int        slot;
    int        field;
    bit [31:0] data;
    bit [23:0] block;
    bit [1:0]  move;
  } action_t;

  action_t   actions[$];
  longint    cycle = 0;
  longint    done_cycle = -1;
  longint    edge_cycle = -1;
  int        pass_slots[$];
  int        read_addr_queue[$];
  bit [31:0] read_expect_queue[$];
  bit [31:0] pipe_expect[3];
  int        pipe_addr[3];
  bit        pipe_valid[3];
  bit        forced_slip[bit [23:0]];
  view_t     snap[4];
  bit        snap_valid[4];
  view_t     last_view;
  bit        last_wrote;
  int        window_slot = -1;
  int        lag_updates = 0;
  int        drop_slot = -1;
  bit [23:0] drop_block;
  string     bad_case = "";
  seed_t     seed_next;

  // The slot loads at its next pass, one block on, so its lag interval gets
  // no update, as the tracking unit drops it.
  function automatic bit load_next(int s, bit [23:0] b);
    return sd_pending[s] && reached(b + 24'd1, sd_start[s]);
  endfunction

  task automatic queue_bank_reads(int s, bit bank);
    bit [7:0] addr;
    for (int k = 0; k < 32; k++) begin
      addr = {bank, 2'(s), 5'(k)};
      read_addr_queue.push_back(int'(addr));
      read_expect_queue.push_back(m_mem[addr]);
    end
  endtask

  task automatic add_action(longint when, int kind, int s, int field, bit [31:0] data);
    action_t a;
    a.when = when;
    a.kind = kind;
    a.slot = s;
    a.field = field;
    a.data = data;
    a.block = 24'd0;
    a.move = 2'd0;
    actions.push_back(a);
  endtask

  // Field writes at distinct random cycles of the 72-cycle window, one of them
  // sometimes in its last cycle, which is the cycle of the next rotation.
  task automatic schedule_writes(int s, int fields[$], bit [31:0] values[$]);
    int offsets[$];
    int pick;
    for (int o = 0; o < 72; o++) offsets.push_back(o);
    offsets.shuffle();
    if ($urandom_range(0, 3) != 0) begin
      pick = $urandom_range(0, fields.size() - 1);
      for (int f = 0; f < fields.size(); f++) begin
        add_action(done_cycle + ((f == pick) ? 71 : (offsets[f] == 71 ? offsets[fields.size()] : offsets[f])), 0, s, fields[f], values[f]);
      end
    end else begin
      for (int f = 0; f < fields.size(); f++) add_action(done_cycle + offsets[f], 0, s, fields[f], values[f]);
    end
  endtask

  // A seed load comes with the first sample of the slot's first pass that
  // reaches its start block.
  task automatic seed_load(int s);
    bit [31:0] values[11];
    values = '{32'(sd_prn[s]), sd_dca_rate[s], sd_dca_phase[s], sd_dco_rate[s], sd_dco_frac[s], sd_dco_state[s],
               sd_tca_offset[s], sd_tca_phase[s], sd_tco_frac[s], sd_tco_state[s], 32'(sd_window[s])};
    for (int f = 0; f < 11; f++) model_write(s, f, values[f]);
    seed_next.prn = sd_prn[s];
    seed_next.dca_rate = sd_dca_rate[s];
    seed_next.dca_phase = sd_dca_phase[s];
    seed_next.dco_rate = sd_dco_rate[s];
    seed_next.dco_frac = sd_dco_frac[s];
    seed_next.dco_state = sd_dco_state[s];
    seed_next.tca_offset = sd_tca_offset[s];
    seed_next.tca_phase = sd_tca_phase[s];
    seed_next.tco_frac = sd_tco_frac[s];
    seed_next.tco_state = sd_tco_state[s][30:0];
    seed_next.window = sd_window[s];
    m_restart[s] = 1'b1;
    sd_pending[s] = 1'b0;
    snap_valid[s] = 1'b0;
  endtask

  task automatic direct_update(int s);
    int        fields[$];
    bit [31:0] values[$];
    fields = '{1, 3};
    values = '{m_dca_rate[s] + 32'($urandom_range(0, 131072)) - 32'd65536, m_dco_rate[s] + 32'($urandom_range(0, 2048)) - 32'd1024};
    schedule_writes(s, fields, values);
  endtask

  // A lag update from the interval that ended in block b, sent some time later.
  task automatic lag_update(int s, bit [23:0] b);
    action_t a;
    lag_updates++;
    if (lag_updates % 4 == 1) begin
      // In the last cycle of this window, which is the next rotation at 72-cycle passes.
      a.when = done_cycle + 71;
      a.block = b + 24'($urandom_range(1, 8));
    end else if ($urandom_range(0, 3) == 0) begin
      a.when = cycle + $urandom_range(200, 400);
      a.block = b + 24'($urandom_range(3, 8));
    end else begin
      a.when = cycle + $urandom_range(0, 150);
      a.block = b + 24'($urandom_range(1, 8));
    end
    a.kind = 2;
    a.slot = s;
    a.field = 0;
    a.data = m_tca_delta[s] + 32'($urandom_range(0, 65536)) - 32'd32768;
    case ($urandom_range(0, 2))
      0: a.move = 2'b00;
      1: a.move = 2'b01;
      default: a.move = 2'b11;
    endcase
    if (a.move != 2'b00 && $urandom_range(0, 2) == 0) forced_slip[a.block] = 1'b1;

    // A seed load must drop the slot's lag update, one due after the load
    // and one due in the pass that loads.
    if ((lag_updates == 6 || lag_updates == 10) && !sd_pending[s]) begin
      a.when = cycle + 1;
      a.block = b + ((lag_updates == 6) ? 24'd8 : 24'd2);
      a.data = m_tca_delta[s] + 32'h00100000;
      a.move = 2'b01;
      drop_slot = s;
      drop_block = a.block;
      set_seed(s, 11, b + 24'd2, 32'h00300000, 32'h50000000, 700, 710, 32'h00020000);
    end
    actions.push_back(a);
  endtask

  // One call per cycle, at the falling edge: events, read data, then this cycle's requests.
  task automatic service();
    int  s;
    int  expected;
    bit  wrote;
    cycle++;
    trk_rd_en = 1'b0;
    wr_valid = 1'b0;
    load = 1'b0;
    upd_valid = 1'b0;

    if (pass_done) begin
      // The window of the previous slot closed with the last cycle.
      if (window_slot >= 0) begin
        snap[window_slot] = last_view;
        snap_valid[window_slot] = !last_wrote;
        if (edge_cycle == cycle - 1 && cycle - done_cycle == 72) cov_edge_write++;
      end
      done_cycle = cycle;
      s = int'(ctx_slot);
      window_slot = s;
      if (pass_slots.size() == 0) fail("pass_done without a pass");
      else begin
        expected = pass_slots.pop_front();
        if (s != expected) fail($sformatf("pass_done shows slot %0d, expected %0d", s, expected));
      end
      check_context(s, "pass_done");

      // Rotation: the other three passes leave the context as it was.
      if (snap_valid[s]) begin
        if (ctx_dca_rate != snap[s].dca_rate) fail($sformatf("slot %0d dca rate changed across the other passes", s));
        if (m_idle_pass[s]) begin
          cov_rotation++;
          if (!views_equal(view_now(), snap[s])) fail($sformatf("idle slot %0d context changed across the other passes", s));
        end
      end

      if (dir_end) begin
        cov_dir_end++;
        if (exp_dir[s] == 0) fail($sformatf("unexpected dir_end of slot %0d", s));
        else exp_dir[s]--;
      end else if (exp_dir[s] != 0) begin
        fail($sformatf("missing dir_end of slot %0d", s));
        exp_dir[s] = 0;
      end

      if (bad_case == "field" && ctx_block == 24'd3 && s == 2) begin
        wr_valid = 1'b1;
        wr_field = 4'd12;
      end else if (dir_end) begin
        direct_update(s);
      end
    end else if (dir_end) begin
      fail("dir_end without pass_done");
    end

    if (lag_end) begin
      cov_lag_end++;
      s = int'(ctx_slot);
      if (exp_lag[s] == 0) fail($sformatf("unexpected lag_end of slot %0d", s));
      else exp_lag[s]--;
      check_context(s, "lag_end");
      queue_bank_reads(s, ~m_bank[s]);
      if (!load_next(s, ctx_block)) lag_update(s, ctx_block);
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

    // A mid-window look at the context
    if (window_slot >= 0 && cycle == done_cycle + 40) check_context(window_slot, "window");
    last_view = view_now();

    // This cycle's writes and updates
    wrote = 1'b0;
    for (int n = actions.size() - 1; n >= 0; n--) begin
      if (actions[n].when == cycle) begin
        case (actions[n].kind)
          0: begin
            if (wr_valid) fail("bench scheduled two writes in one cycle");
            wr_valid = 1'b1;
            wr_field = 4'(actions[n].field);
            wr_data = actions[n].data;
            model_write(actions[n].slot, actions[n].field, actions[n].data);
            wrote = 1'b1;
          end
          default: begin
            if (actions[n].when == done_cycle + 71) cov_edge_update++;
            if (upd_valid) begin
              actions[n].when++;
              continue;
            end
            cov_updates++;
            upd_valid = 1'b1;
            upd_slot = 2'(actions[n].slot);
            upd_block = actions[n].block;
            upd_tca_delta = actions[n].data;
            upd_move = actions[n].move;
            m_upd_pend[actions[n].slot] = 1'b1;
            m_upd_block[actions[n].slot] = actions[n].block;
            m_upd_delta[actions[n].slot] = actions[n].data;
            m_upd_move[actions[n].slot] = actions[n].move;
          end
        endcase
        if (actions[n].kind != 2 && cycle == done_cycle + 71) edge_cycle = cycle;
        actions.delete(n);
      end
    end
    last_wrote = wrote;

    if (bad_case == "window" && cycle == 3) begin
      wr_valid = 1'b1;
      wr_field = 4'd1;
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
    bit loads;
    tick();
    loads = sd_pending[s] && reached(b, sd_start[s]);
    if (loads) seed_load(s);
    model_pass(s, b, slip, blk_direct, blk_translated);
    pass_slots.push_back(s);
    for (int n = 0; n < length; n++) begin
      if (n > 0) tick();
      if (loads && n == 1) begin
        load = 1'b1;
        seed = seed_next;
      end
      if (bad_case == "load" && b == 24'd3 && s == 1 && n == 30) begin
        load = 1'b1;
      end
      bc_valid = 1'b1;
      bc_slot = 2'(s);
      bc_first = n == 0;
      bc_last = n == length - 1;
      bc_slip = slip;
      bc_block = b;
      bc_direct = blk_direct[n];
      bc_translated = blk_translated[n];
      if (bad_case == "late" && b == 24'd3 && s == 1 && n == 30) begin
        upd_valid = 1'b1;
        upd_slot = 2'd1;
        upd_block = 24'd3;
      end
      if (bad_case == "far" && b == 24'd3 && s == 1 && n == 30) begin
        upd_valid = 1'b1;
        upd_slot = 2'd0;
        upd_block = 24'd16;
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

  function automatic bit bench_busy();
    return busy || actions.size() > 0 || read_addr_queue.size() > 0 || pipe_valid[1] || pipe_valid[2];
  endfunction

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (bench_busy() && guard < 2000) begin
      tick();
      guard++;
    end
    repeat (4) tick();
    if (guard >= 2000) fail("engine does not go idle");
  endtask

  // Whole store, with nothing in flight.
  task automatic full_check();
    wait_idle();
    for (int s = 0; s < 4; s++) begin
      if (exp_dir[s] != 0 || exp_lag[s] != 0) fail($sformatf("slot %0d missed events %0d %0d", s, exp_dir[s], exp_lag[s]));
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
    int       order[4];
    void'($value$plusargs("bad=%s", bad_case));
    check_generator();

    for (int s = 0; s < 4; s++) begin
      sd_pending[s] = 1'b0;
      sd_prn[s] = 6'd0;
      exp_dir[s] = 0;
      exp_lag[s] = 0;
      m_prn[s] = 6'd0;
      m_bank[s] = 1'b0;
      m_restart[s] = 1'b0;
      snap_valid[s] = 1'b0;
    end

    // Slot 0 ends intervals about every 32 blocks, slot 1 every 80; slot 2 never, and saturates.
    set_seed(0, 1, 24'd1, 32'h028f5c29, 32'h80000000, 1000, 1010, 32'h00c49ba6);
    set_seed(1, 7, 24'd1, 32'hfd70a3d7, 32'h33333333, 1015, 1020, 32'hff3b6459);
    set_seed(2, 23, 24'd1, 32'd0, 32'h0000a7c5, 500, 500, 32'd0);
    sd_dca_phase[2] = 32'd0;
    sd_tca_phase[2] = 32'd0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) tick();

    blocks = (bad_case == "") ? 262 : 6;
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

      // The first block starts at slot 2, as after an engine gate opens with
      // every slot idle, so the ring starts out of step with the slot numbers.
      order = '{0, 1, 2, 3};
      if (bad_case == "order" && b == 3) order = '{0, 2, 3, 1};
      for (int k = 0; k < 4; k++) begin
        if (b == 0 && k < 2) continue;
        gap = ($urandom_range(0, 3) == 0) ? 8 + $urandom_range(0, 12) : 8;
        if (bad_case == "short" && b == 3 && k == 2) drive_pass(order[k], 24'(b), slip, 63, gap + 1);
        else drive_pass(order[k], 24'(b), slip, 64, gap);
      end
      repeat ($urandom_range(0, 24)) tick();

      if (b % 32 == 31) full_check();
      if (b == 150) begin
        full_check();
        loop_len = 4'd1;
      end
    end
    full_check();

    $display("coverage: loads %0d, slips +%0d -%0d, moves +%0d -%0d, waited %0d, saturations +%0d -%0d, lag updates %0d",
             cov_load, cov_slip_up, cov_slip_down, cov_move_up, cov_move_down, cov_move_wait, cov_sat_pos, cov_sat_neg, cov_updates);
    $display("coverage: clearing drains %0d, adding drains %0d, dir_end %0d, lag_end %0d, both at once %0d, context checks %0d, words %0d",
             cov_clear, cov_add, cov_dir_end, cov_lag_end, cov_same_end, cov_ctx, cov_words);
    $display("coverage: idle rotations checked %0d, writes in the rotation cycle %0d, lag updates in a rotation cycle %0d, dropped by a load %0d",
             cov_rotation, cov_edge_write, cov_edge_update, cov_dropped);
    if (bad_case == "") begin
      if (cov_load < 8 || cov_slip_up == 0 || cov_slip_down == 0 || cov_move_up == 0 || cov_move_down == 0 || cov_move_wait == 0) fail("a case was not reached");
      if (cov_sat_pos == 0 || cov_sat_neg == 0 || cov_clear == 0 || cov_add == 0 || cov_dir_end < 5 || cov_lag_end < 5 || cov_same_end == 0) fail("a case was not reached");
      if (cov_rotation < 20 || cov_edge_write < 5 || cov_updates < 5 || cov_edge_update < 2 || cov_dropped != 2) fail("a case was not reached");
    end
    if (errors != 0) $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule

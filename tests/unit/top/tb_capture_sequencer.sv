// Unit testbench of the two capture front ends and the sequencer, with the clock and reset control.
`timescale 1ns/1ps
module tb_capture_sequencer;
  import ddt_pkg::*;

  // CLOCKS
  localparam real CORE_PERIOD = 7.82;
  localparam real ADC_PERIOD = 39.1;

  logic clk_core = 1'b0;
  logic adc_d_clk = 1'b0;
  logic adc_t_clk = 1'b0;
  real  period_d = ADC_PERIOD;
  real  period_t = ADC_PERIOD;
  real  phase_d;
  real  phase_t;
  bit   run_d = 1'b1;
  bit   run_t = 1'b1;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(phase_d);
    forever begin
      if (run_d) begin
        adc_d_clk = 1'b1;
        #(period_d / 2.0);
        adc_d_clk = 1'b0;
        #(period_d / 2.0);
      end else begin
        #1;
      end
    end
  end

  initial begin
    #(phase_t);
    forever begin
      if (run_t) begin
        adc_t_clk = 1'b1;
        #(period_t / 2.0);
        adc_t_clk = 1'b0;
        #(period_t / 2.0);
      end else begin
        #1;
      end
    end
  end

  // SAMPLE PATTERN
  // Each pin byte is a hash of its ADC edge number, so any 64-sample window is unique.
  function automatic logic [7:0] pattern(int stream, longint edge_number);
    logic [31:0] x;
    x = 32'(edge_number) * 32'h9E3779B1;
    x = x ^ (stream != 0 ? 32'h5BD1E995 : 32'h1B873593);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7:0] ^ x[23:16];
  endfunction

  // DUT
  logic                          rst_n = 1'b0;
  logic [7:0]                    adc_d_data;
  logic [7:0]                    adc_t_data;
  logic [3:0]                    soft_reset_req = '0;
  logic [CHIP_SLOTS-1:0]         slot_enable = '0;
  logic [CORRS-1:0]              cfg_gate_req = '0;
  logic [CORRS-1:0]              busy = '0;

  logic                          core_rst_n;
  logic                          adc_d_rst_n;
  logic                          adc_t_rst_n;
  logic                          pkt_in_rst_n;
  logic                          cap_d_rst_n;
  logic                          cap_t_rst_n;
  logic [CORRS-1:0]              corr_rst_n;
  logic                          meas_rst_n;
  logic [1:0]                    cap_reset;
  logic                          array_reset;
  logic [CORRS-1:0]              clk_part;
  logic                          clk_cap;
  logic                          clk_pkt;
  logic                          clk_meas;
  logic                          clk_adc_d;
  logic                          clk_adc_t;
  logic                          clk_pkt_in;

  logic                          cap_d_rd_en;
  logic [8:0]                    cap_d_rd_addr;
  logic [3:0][15:0]              cap_d_rd_data;
  logic [9:0]                    cap_d_wr_words;
  logic [9:0]                    cap_d_rd_words;
  logic [15:0]                   cap_d_overflow;
  logic                          cap_t_rd_en;
  logic [8:0]                    cap_t_rd_addr;
  logic [3:0][15:0]              cap_t_rd_data;
  logic [9:0]                    cap_t_wr_words;
  logic [9:0]                    cap_t_rd_words;
  logic [15:0]                   cap_t_overflow;

  logic [CORRS-1:0]              bc_valid;
  logic [CORRS-1:0][1:0]         bc_slot;
  logic [CORRS-1:0]              bc_first;
  logic [CORRS-1:0]              bc_last;
  logic [CORRS-1:0][1:0]         bc_slip;
  logic [CORRS-1:0][23:0]        bc_block;
  logic [CORRS-1:0][7:0]         bc_direct;
  logic [CORRS-1:0][7:0]         bc_translated;
  logic [CORRS-1:0]              gate_en_part;
  logic                          gate_en_cap;
  logic                          gate_en_pkt;
  logic                          gate_en_meas;
  logic [CORRS-1:0][ENGINES-1:0] eng_en;
  logic [23:0]                   seq_block;
  logic [1:0]                    seq_pace;
  logic [1:0]                    seq_lost;
  logic [31:0]                   seq_time_sum;
  logic [15:0]                   seq_slips;

  ddt_clock_ctrl u_clock_ctrl (
    .clk_core     (clk_core),
    .adc_d_clk    (adc_d_clk),
    .adc_t_clk    (adc_t_clk),
    .pkt_in_clk   (1'b0),
    .test_mode    (1'b0),
    .gate_en_part (gate_en_part),
    .gate_en_cap  (gate_en_cap),
    .gate_en_pkt  (gate_en_pkt),
    .gate_en_meas (gate_en_meas),
    .clk_part     (clk_part),
    .clk_cap      (clk_cap),
    .clk_pkt      (clk_pkt),
    .clk_meas     (clk_meas),
    .clk_adc_d    (clk_adc_d),
    .clk_adc_t    (clk_adc_t),
    .clk_pkt_in   (clk_pkt_in)
  );

  ddt_reset_ctrl u_reset_ctrl (
    .clk_core       (clk_core),
    .clk_adc_d      (clk_adc_d),
    .clk_adc_t      (clk_adc_t),
    .clk_pkt_in     (clk_pkt_in),
    .rst_n_pin      (rst_n),
    .test_mode      (1'b0),
    .soft_reset_req (soft_reset_req),
    .core_rst_n     (core_rst_n),
    .adc_d_rst_n    (adc_d_rst_n),
    .adc_t_rst_n    (adc_t_rst_n),
    .pkt_in_rst_n   (pkt_in_rst_n),
    .cap_d_rst_n    (cap_d_rst_n),
    .cap_t_rst_n    (cap_t_rst_n),
    .corr_rst_n     (corr_rst_n),
    .meas_rst_n     (meas_rst_n),
    .cap_reset      (cap_reset),
    .array_reset    (array_reset)
  );

  ddt_capture u_cap_d (
    .adc_clk      (clk_adc_d),
    .adc_rst_n    (adc_d_rst_n),
    .adc_data     (adc_d_data),
    .clk          (clk_core),
    .clk_read     (clk_cap),
    .rst_n        (cap_d_rst_n),
    .test_mode    (1'b0),
    .cap_rd_en    (cap_d_rd_en),
    .cap_rd_addr  (cap_d_rd_addr),
    .cap_rd_data  (cap_d_rd_data),
    .cap_wr_words (cap_d_wr_words),
    .cap_rd_words (cap_d_rd_words),
    .cap_overflow (cap_d_overflow)
  );

  ddt_capture u_cap_t (
    .adc_clk      (clk_adc_t),
    .adc_rst_n    (adc_t_rst_n),
    .adc_data     (adc_t_data),
    .clk          (clk_core),
    .clk_read     (clk_cap),
    .rst_n        (cap_t_rst_n),
    .test_mode    (1'b0),
    .cap_rd_en    (cap_t_rd_en),
    .cap_rd_addr  (cap_t_rd_addr),
    .cap_rd_data  (cap_t_rd_data),
    .cap_wr_words (cap_t_wr_words),
    .cap_rd_words (cap_t_rd_words),
    .cap_overflow (cap_t_overflow)
  );

  ddt_sequencer u_seq (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .cap_d_rd_en    (cap_d_rd_en),
    .cap_d_rd_addr  (cap_d_rd_addr),
    .cap_d_rd_data  (cap_d_rd_data),
    .cap_d_wr_words (cap_d_wr_words),
    .cap_d_rd_words (cap_d_rd_words),
    .cap_t_rd_en    (cap_t_rd_en),
    .cap_t_rd_addr  (cap_t_rd_addr),
    .cap_t_rd_data  (cap_t_rd_data),
    .cap_t_wr_words (cap_t_wr_words),
    .cap_t_rd_words (cap_t_rd_words),
    .cap_reset      (cap_reset),
    .array_reset    (array_reset),
    .slot_enable    (slot_enable),
    .cfg_gate_req   (cfg_gate_req),
    .busy           (busy),
    .bc_valid       (bc_valid),
    .bc_slot        (bc_slot),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_slip        (bc_slip),
    .bc_block       (bc_block),
    .bc_direct      (bc_direct),
    .bc_translated  (bc_translated),
    .gate_en_part   (gate_en_part),
    .gate_en_cap    (gate_en_cap),
    .gate_en_pkt    (gate_en_pkt),
    .gate_en_meas   (gate_en_meas),
    .eng_en         (eng_en),
    .seq_block      (seq_block),
    .seq_pace       (seq_pace),
    .seq_lost       (seq_lost),
    .seq_time_sum   (seq_time_sum),
    .seq_slips      (seq_slips)
  );

  // CHECK COUNTS
  int errors = 0;
  int checks = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 40) begin
      $display("%0t ERROR %s", $time, what);
    end
  endtask

  task automatic check(bit ok, string what);
    checks++;
    if (!ok) begin
      fail(what);
    end
  endtask

  // ADC MODEL
  // Pins change 5 ns after each rising edge, inside the 2 to 17 ns window of the interface.
  longint edge_count[2];
  longint first_edge[2];
  int     edges_since_reset[2];
  logic   adc_rst_in[2];

  // Reset inputs of the ADC-domain synchronizers, rebuilt from the pin and the soft reset pulses.
  assign adc_rst_in[0] = rst_n & ~cap_reset[0];
  assign adc_rst_in[1] = rst_n & ~cap_reset[1];

  // The first sample is the one at the third rising ADC edge after the domain's reset input rises.

  initial begin
    edge_count[0] = 0;
    edge_count[1] = 0;
    first_edge[0] = -1;
    first_edge[1] = -1;
    adc_d_data = pattern(0, 1);
    adc_t_data = pattern(1, 1);
  end

  always @(posedge adc_d_clk) begin
    edge_count[0] = edge_count[0] + 1;
    if (adc_rst_in[0] !== 1'b1) begin
      edges_since_reset[0] = 0;
      first_edge[0] = -1;
    end else begin
      edges_since_reset[0] = edges_since_reset[0] + 1;
      if (edges_since_reset[0] == 3) begin
        first_edge[0] = edge_count[0];
      end
    end
    #5;
    adc_d_data = pattern(0, edge_count[0] + 1);
  end

  always @(posedge adc_t_clk) begin
    edge_count[1] = edge_count[1] + 1;
    if (adc_rst_in[1] !== 1'b1) begin
      edges_since_reset[1] = 0;
      first_edge[1] = -1;
    end else begin
      edges_since_reset[1] = edges_since_reset[1] + 1;
      if (edges_since_reset[1] == 3) begin
        first_edge[1] = edge_count[1];
      end
    end
    #5;
    adc_t_data = pattern(1, edge_count[1] + 1);
  end

  // WORD ARRIVALS AT THE SEQUENCER PORTS
  longint cycle = 0;
  int     words_total[2];
  logic [9:0] words_prev[2];
  longint arrival[2][int];
  int     words_history[2][64];

  always @(posedge clk_core) begin
    logic [9:0] now_words[2];
    cycle = cycle + 1;
    now_words[0] = cap_d_wr_words;
    now_words[1] = cap_t_wr_words;
    for (int i = 0; i < 2; i++) begin
      if (cap_reset[i] || !core_rst_n) begin
        words_total[i] = 0;
        words_prev[i] = '0;
      end else if (now_words[i] != words_prev[i]) begin
        check(now_words[i] == words_prev[i] + 10'd1, $sformatf("stream %0d word count stepped from %0d to %0d", i, words_prev[i], now_words[i]));
        arrival[i][words_total[i]] = cycle;
        words_total[i] = words_total[i] + 1;
        words_prev[i] = now_words[i];
      end
      words_history[i][cycle % 64] = words_total[i];
    end
  end

  // BROADCAST LATENCY AT THE PARTITION PORTS
  // The capture output register loads at the edge after the read edge, and the port register copies it there,
  // so bc_first is seen two edges after the read is presented.
  for (genvar p = 0; p < CORRS; p++) begin : g_latency
    assert property (@(posedge clk_core) disable iff (!core_rst_n) $past(u_seq.rd_first, 2) |-> bc_first[p])
      else fail($sformatf("partition %0d bc_first not two cycles after the first read", p));
    assert property (@(posedge clk_core) disable iff (!core_rst_n) $rose(bc_first[p]) |-> $past(u_seq.rd_first, 2))
      else fail($sformatf("partition %0d bc_first without a first read", p));
  end

  // GRAY CODE CROSSINGS
  // Every pointer that crosses a clock boundary moves by one code step at a time.
  assert property (@(posedge clk_core) disable iff (!cap_d_rst_n) $countones(u_cap_d.rd_gray ^ $past(u_cap_d.rd_gray)) <= 1)
    else fail("direct freed pointer changed more than one Gray bit");
  assert property (@(posedge clk_core) disable iff (!cap_t_rst_n) $countones(u_cap_t.rd_gray ^ $past(u_cap_t.rd_gray)) <= 1)
    else fail("translated freed pointer changed more than one Gray bit");
  assert property (@(posedge clk_adc_d) disable iff (!adc_d_rst_n) $countones(u_cap_d.wr_gray ^ $past(u_cap_d.wr_gray)) <= 1)
    else fail("direct write pointer changed more than one Gray bit");
  assert property (@(posedge clk_adc_t) disable iff (!adc_t_rst_n) $countones(u_cap_t.wr_gray ^ $past(u_cap_t.wr_gray)) <= 1)
    else fail("translated write pointer changed more than one Gray bit");

  // LOST DETECTION
  // A stream is lost 640 cycles after its written count last grew by 64. The sequencer registers the
  // count at the port once and the flag once, so the testbench sees the flag 642 edges after the growth.
  int     grow_mark[2];
  longint grow_cycle[2];
  logic [1:0] lost_prev;
  int     lost_events = 0;

  always @(posedge clk_core) begin
    for (int i = 0; i < 2; i++) begin
      if (core_rst_n && seq_lost[i] && !lost_prev[i] && !cap_reset[i]) begin
        check(cycle - grow_cycle[i] == 642, $sformatf("stream %0d lost %0d cycles after its count last grew by 64", i, cycle - grow_cycle[i]));
        lost_events++;
      end
      if (!core_rst_n || cap_reset[i] || seq_lost[i]) begin
        grow_mark[i] = words_total[i] * 2;
        grow_cycle[i] = cycle;
      end else if (words_total[i] * 2 - grow_mark[i] >= 64) begin
        grow_mark[i] = words_total[i] * 2;
        grow_cycle[i] = cycle;
      end
    end
    lost_prev = seq_lost;
  end

  // SCOREBOARD
  localparam int DECISION_EDGES = 8;
  typedef enum int {PHASE_EQUAL, PHASE_FAST, PHASE_NO_DIRECT, PHASE_NO_CLOCKS, PHASE_DIRECT_BACK, PHASE_BOTH_BACK, PHASE_SOFT_RESET} test_phase_t;
  test_phase_t phase = PHASE_EQUAL;

  int         blocks = 0;
  int         pass_sample = 0;
  int         expect_slot = 0;
  logic [7:0] pass_d[64];
  logic [7:0] pass_t[64];
  logic [7:0] block_d[64];
  logic [7:0] block_t[64];
  logic [1:0] block_slip;
  logic [23:0] block_number;
  longint     pass_start_cycle;
  longint     block_start_cycle = -1;
  longint     block_spacing;
  logic [1:0] lost_at_first;
  logic [1:0] lost_since_block;
  logic [1:0] pass_lost;
  bit         lost_any;
  int         snap_words[2];
  longint     start_sample[2];
  bit         have_start[2];
  bit         stream_fresh[2];
  longint     expect_sum = 0;
  int         slips_up = 0;
  int         slips_down = 0;
  int         sum_blocks = 0;
  int         time_misses = 0;
  int         end_age[2];
  bit         backlog = 1'b0;
  int         odd_slip_blocks = 0;
  int         realigned[2];
  bit         realigned_now[2];
  bit         history_short[2];
  int         timer_blocks = 0;
  int         translated_blocks = 0;
  int         max_window = 0;
  longint     spacing_sum = 0;
  int         spacing_count = 0;

  initial begin
    have_start[0] = 1'b0;
    have_start[1] = 1'b0;
    stream_fresh[0] = 1'b1;
    stream_fresh[1] = 1'b1;
    realigned[0] = 0;
    realigned[1] = 0;
    realigned_now[0] = 1'b0;
    realigned_now[1] = 1'b0;
    history_short[0] = 1'b0;
    history_short[1] = 1'b0;
  end

  function automatic bit window_matches(int stream, longint start, logic [7:0] data[64]);
    for (int k = 0; k < 64; k++) begin
      if (data[k] != pattern(stream, first_edge[stream] + start + longint'(k))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic longint find_window(int stream, logic [7:0] data[64]);
    longint last;
    last = longint'(snap_words[stream]) * 2 - 64;
    for (longint s = last; s >= 0 && s >= last - 1100; s--) begin
      if (window_matches(stream, s, data)) begin
        return s;
      end
    end
    return -1;
  endfunction

  task automatic new_block();
    longint expected;
    longint remaining[2];
    int     window;
    longint end_sample;
    longint end_time[2];
    bit     all_zero;

    check(blocks == 0 || block_number == seq_block, "seq_block differs from bc_block");
    if (block_start_cycle >= 0) begin
      block_spacing = pass_start_cycle - block_start_cycle;
      check(block_spacing >= 288, $sformatf("blocks only %0d cycles apart", block_spacing));
    end else begin
      block_spacing = 0;
    end
    block_start_cycle = pass_start_cycle;

    // STREAM START POINTS
    for (int i = 0; i < 2; i++) begin
      all_zero = 1'b1;
      for (int k = 0; k < 64; k++) begin
        if ((i == 0 ? block_d[k] : block_t[k]) != 8'd0) begin
          all_zero = 1'b0;
        end
      end
      if (lost_at_first[i]) begin
        check(all_zero, $sformatf("stream %0d lost but broadcast not zero in block %0d", i, block_number));
        have_start[i] = 1'b0;
        continue;
      end
      if (have_start[i] || stream_fresh[i]) begin
        expected = have_start[i] ? start_sample[i] + 64 : 0;
        if (i == 1 && block_slip == 2'b01) begin
          expected = expected + 1;
        end
        if (i == 1 && block_slip == 2'b11) begin
          expected = expected - 1;
        end
        check(first_edge[i] >= 0, $sformatf("stream %0d has no first edge", i));
        check(window_matches(i, expected, i == 0 ? block_d : block_t),
              $sformatf("stream %0d block %0d data is not samples %0d to %0d", i, block_number, expected, expected + 63));
        if (stream_fresh[i]) begin
          $display("%0t stream %0d first block %0d starts at sample %0d, the third ADC edge after reset", $time, i, block_number, expected);
        end
        start_sample[i] = expected;
      end else begin
        expected = find_window(i, i == 0 ? block_d : block_t);
        check(expected >= 0, $sformatf("stream %0d block %0d data not found in the stream", i, block_number));
        start_sample[i] = expected;
        realigned[i] = realigned[i] + 1;
        realigned_now[i] = 1'b1;
        $display("%0t stream %0d found again, block %0d starts at sample %0d", $time, i, block_number, expected);
      end
      have_start[i] = 1'b1;
      stream_fresh[i] = 1'b0;
    end

    // SLIP WINDOW AND REALIGNMENT
    for (int i = 0; i < 2; i++) begin
      remaining[i] = longint'(snap_words[i]) * 2 - start_sample[i];
    end
    // A found stream takes the other's readable count, or 64 with the other lost, but no more
    // than it has written since its capture's reset.
    for (int i = 0; i < 2; i++) begin
      if (realigned_now[i]) begin
        expected = lost_at_first[1 - i] ? 64 : remaining[1 - i];
        if (history_short[i] && expected > longint'(snap_words[i]) * 2) begin
          expected = longint'(snap_words[i]) * 2;
        end
        check(remaining[i] == expected, $sformatf("stream %0d found with %0d readable, %0d expected", i, remaining[i], expected));
        $display("%0t stream %0d realigned: %0d readable, other stream %0d%s", $time, i, remaining[i], remaining[1 - i], lost_at_first[1 - i] ? " (lost)" : "");
      end
      realigned_now[i] = 1'b0;
    end
    if (!lost_at_first[0] && !lost_at_first[1] && !lost_any) begin
      window = int'(remaining[1] - remaining[0]);
      // The difference at the decision is the one seen here with the slip taken back.
      window = window + (block_slip == 2'b01 ? 1 : 0) - (block_slip == 2'b11 ? 1 : 0);
      if (window < 0 && -window > max_window) begin
        max_window = -window;
      end
      if (window > max_window) begin
        max_window = window;
      end
      check((block_slip == 2'b01) == (window >= 4), $sformatf("block %0d slip %b at a count difference of %0d", block_number, block_slip, window));
      check((block_slip == 2'b11) == (window <= -4), $sformatf("block %0d slip %b at a count difference of %0d", block_number, block_slip, window));
      // The bound is checked while both streams run without a loss, before any capture reset or held-off block.
      if (phase == PHASE_EQUAL || phase == PHASE_FAST) begin
        check(window >= -5 && window <= 5, $sformatf("block %0d count difference %0d outside the slip window", block_number, window));
      end
    end
    if (block_slip == 2'b01) begin
      slips_up++;
    end
    if (block_slip == 2'b11) begin
      slips_down++;
    end
    check(block_slip != 2'b10, "slip code 10");
    check(seq_slips == 16'(slips_up - slips_down), $sformatf("seq_slips %0d against %0d", $signed(seq_slips), slips_up - slips_down));

    // PACING
    case (phase)
      PHASE_EQUAL: begin
        if (blocks >= 2) begin
          check(block_slip == 2'b00, $sformatf("slip %b with equal ADC rates", block_slip));
          spacing_sum = spacing_sum + block_spacing;
          spacing_count++;
        end
        check(seq_pace == PACE_DIRECT, "equal rates not paced by the direct stream");
      end
      PHASE_FAST: begin
        check(block_slip != 2'b11, "repeat slip with a fast translated clock");
        check(seq_pace == PACE_DIRECT, "fast translated not paced by the direct stream");
      end
      PHASE_NO_DIRECT: begin
        if (lost_at_first == 2'b01) begin
          check(seq_pace == PACE_TRANSLATED, "direct lost but not paced by the translated stream");
          translated_blocks++;
        end
      end
      PHASE_NO_CLOCKS: begin
        if (lost_at_first == 2'b11 && lost_since_block == 2'b11) begin
          check(seq_pace == PACE_TIMER, "both lost but not paced by the timer");
          if (timer_blocks > 0) begin
            check(block_spacing == 320, $sformatf("timer blocks %0d cycles apart", block_spacing));
          end
          timer_blocks++;
        end
      end
      default: begin
      end
    endcase

    // TIME OFFSET SUM
    if (!lost_any) begin
      for (int i = 0; i < 2; i++) begin
        end_sample = start_sample[i] + 63;
        end_time[i] = arrival[i][int'(end_sample / 2)];
        end_age[i] = snap_words[i] - 1 - int'(end_sample / 2);
        if (end_sample % 2 == 0) begin
          end_time[i] = end_time[i] - 5;
        end
      end
      if ((start_sample[1] % 2) != (start_sample[0] % 2)) begin
        odd_slip_blocks++;
      end
      expect_sum = expect_sum + (end_time[1] - end_time[0]);
      sum_blocks++;
    end
    blocks++;
  endtask

  always @(posedge clk_core) begin
    if (core_rst_n) begin
      for (int p = 1; p < CORRS; p++) begin
        check({bc_valid[p], bc_slot[p], bc_first[p], bc_last[p], bc_slip[p], bc_block[p], bc_direct[p], bc_translated[p]} ==
              {bc_valid[0], bc_slot[0], bc_first[0], bc_last[0], bc_slip[0], bc_block[0], bc_direct[0], bc_translated[0]},
              $sformatf("partition %0d broadcast differs from partition 0", p));
      end
      lost_since_block = lost_since_block | seq_lost;
      if (bc_valid[0] && bc_first[0]) begin
        pass_lost = '0;
      end
      pass_lost = pass_lost | seq_lost;
      if (bc_valid[0]) begin
        if (bc_first[0]) begin
          check(pass_sample == 0, "bc_first inside a pass");
          pass_sample = 0;
          if (bc_slot[0] == 2'd0) begin
            lost_at_first = seq_lost;
            lost_any = |lost_since_block;
            lost_since_block = seq_lost;
            // The sequencer decided on the word counts at its ports eight edges before bc_first is seen.
            snap_words[0] = words_history[0][(cycle - DECISION_EDGES) % 64];
            snap_words[1] = words_history[1][(cycle - DECISION_EDGES) % 64];
          end else begin
            check(cycle - pass_start_cycle == 72, $sformatf("passes %0d cycles apart", cycle - pass_start_cycle));
          end
          pass_start_cycle = cycle;
        end
        check(bc_first[0] == (pass_sample == 0), "bc_first misplaced");
        check(bc_last[0] == (pass_sample == 63), "bc_last misplaced");
        check(bc_slot[0] == 2'(expect_slot), $sformatf("slot %0d where %0d expected", bc_slot[0], expect_slot));
        pass_d[pass_sample] = bc_direct[0];
        pass_t[pass_sample] = bc_translated[0];
        pass_sample++;
        if (bc_last[0]) begin
          if (expect_slot == 0) begin
            block_d = pass_d;
            block_t = pass_t;
            block_slip = bc_slip[0];
            check(blocks == 0 || bc_block[0] == block_number + 24'd1, "block number did not count up by one");
            check(blocks != 0 || bc_block[0] == 24'd0, "first block is not block 0");
            block_number = bc_block[0];
            new_block();
            // A mismatch is counted once, and the model then takes the design's sum so the next block is checked alone.
            check(!(sum_blocks > 0) || seq_time_sum == 32'(expect_sum),
                  $sformatf("time-offset sum %0d against %0d, block %0d, end words %0d and %0d words old", $signed(seq_time_sum), expect_sum, block_number, end_age[0], end_age[1]));
            if (sum_blocks > 0 && seq_time_sum != 32'(expect_sum)) begin
              time_misses++;
              expect_sum = longint'($signed(seq_time_sum));
            end
          end else begin
            // A stream lost during the block, by its capture's soft reset, turns to zero from then on.
            for (int k = 0; k < 64; k++) begin
              check(pass_d[k] == block_d[k] || (pass_lost[0] && pass_d[k] == 8'd0), $sformatf("pass %0d direct sample %0d differs from pass 0", expect_slot, k));
              check(pass_t[k] == block_t[k] || (pass_lost[1] && pass_t[k] == 8'd0), $sformatf("pass %0d translated sample %0d differs from pass 0", expect_slot, k));
            end
            check(bc_block[0] == block_number && bc_slip[0] == block_slip, "block number or slip changed within a block");
          end
          pass_sample = 0;
          expect_slot = (expect_slot + 1) % 4;
        end
      end else begin
        check(pass_sample == 0, "bc_valid fell inside a pass");
      end
    end
  end

  // GATE ENABLES
  longint eng_rise_cycle = -100;
  longint eng_change_cycle = -100;
  logic [CORRS-1:0][ENGINES-1:0] eng_en_prev;

  always @(posedge clk_core) begin
    if (core_rst_n) begin
      if ((eng_en & ~eng_en_prev) != '0 && !array_reset && !u_seq.array_force) begin
        eng_rise_cycle = cycle;
        check(!bc_valid[0], "an engine gate turned on during a pass");
      end
      if (eng_en != eng_en_prev) begin
        eng_change_cycle = cycle;
      end
      // A decision is seen at the ports five edges later, so two steady cycles put bc_first seven edges after a change.
      if (bc_valid[0] && bc_first[0] && bc_slot[0] == 2'd0) begin
        check(cycle - eng_change_cycle >= 7, $sformatf("a block started %0d edges after an engine gate change", cycle - eng_change_cycle));
      end
      if (bc_valid[0] && bc_first[0]) begin
        check(cycle - eng_rise_cycle >= 7, "a pass started within two cycles of an engine gate turning on");
      end
      if (corr_rst_n != '1) begin
        check(&gate_en_part && &eng_en, "a gate is closed while the array is in reset");
      end
      check(gate_en_cap && gate_en_pkt && gate_en_meas, "a top region gate is closed");
    end
    eng_en_prev = eng_en;
  end

  // SOFT RESET LENGTHS
  // Each soft reset holds its unit's reset for the length in the interface note.
  int reset_low[4];
  int reset_pulses[4];
  bit reset_falls[4];
  logic [3:0] unit_rst_n;
  logic [3:0] unit_rst_n_prev;
  int reset_length[4] = '{32, 32, 16, 16};

  assign unit_rst_n = {meas_rst_n, corr_rst_n[0], cap_t_rst_n, cap_d_rst_n};

  always @(posedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      if (core_rst_n && !unit_rst_n[i] && unit_rst_n_prev[i]) begin
        reset_low[i] = 0;
        reset_falls[i] = 1'b1;
      end
      if (core_rst_n && !unit_rst_n[i]) begin
        reset_low[i]++;
      end
      if (core_rst_n && unit_rst_n[i] && !unit_rst_n_prev[i] && reset_falls[i]) begin
        check(reset_low[i] == reset_length[i], $sformatf("soft reset %0d held %0d cycles, %0d expected", i, reset_low[i], reset_length[i]));
        reset_pulses[i]++;
        reset_falls[i] = 1'b0;
      end
    end
    unit_rst_n_prev = unit_rst_n;
  end

  initial begin
    for (int i = 0; i < 4; i++) begin
      reset_low[i] = 0;
      reset_pulses[i] = 0;
      reset_falls[i] = 1'b0;
    end
  end

  // STIMULUS
  task automatic wait_blocks(int count);
    int target;
    target = blocks + count;
    while (blocks < target) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Engine gate changes every two cycles hold off block starts, so the buffers fill beyond 64.
  task automatic stall(int count);
    repeat (count / 2) begin
      slot_enable[CHIP_SLOTS - 1] = ~slot_enable[CHIP_SLOTS - 1];
      wait_cycles(2);
    end
    slot_enable[CHIP_SLOTS - 1] = 1'b0;
  endtask

  task automatic soft_reset_capture(int stream);
    soft_reset_req[stream] = 1'b1;
    @(posedge clk_core);
    soft_reset_req[stream] = 1'b0;
    wait_cycles(3);
    check(seq_lost[stream], $sformatf("capture %0d soft reset did not mark the stream lost", stream));
    stream_fresh[stream] = 1'b0;
    have_start[stream] = 1'b0;
    history_short[stream] = 1'b1;
    if (backlog) begin
      wait_cycles(100);
      stall(1200);
    end
    while ((stream == 0 ? cap_d_wr_words : cap_t_wr_words) == 10'd0) begin
      @(posedge clk_core);
    end
    if (stream == 0) begin
      check(u_cap_d.u_buffer.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0] ==
            {pattern(0, first_edge[0] + 1), pattern(0, first_edge[0])},
            "first direct word after the capture soft reset is not samples 0 and 1");
    end else begin
      check(u_cap_t.u_buffer.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0] ==
            {pattern(1, first_edge[1] + 1), pattern(1, first_edge[1])},
            "first translated word after the capture soft reset is not samples 0 and 1");
    end
    while (seq_lost[stream]) begin
      @(posedge clk_core);
    end
    wait_blocks(20);
  endtask

  real t_release;
  real t_edge;
  int  seed;
  int  dummy;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    backlog = $test$plusargs("backlog");
    dummy = $urandom(seed);
    phase_d = real'($urandom_range(0, 39000)) / 1000.0;
    phase_t = real'($urandom_range(0, 39000)) / 1000.0;
    $display("seed %0d, direct phase %0.3f ns, translated phase %0.3f ns%s", seed, phase_d, phase_t, backlog ? ", with held-off blocks" : "");

    // Release rst_n clear of both ADC edges by more than 2 ns.
    t_release = 200.0 + real'($urandom_range(0, 39000)) / 1000.0;
    for (int tries = 0; tries < 100; tries++) begin
      bit clear;
      clear = 1'b1;
      t_edge = phase_d;
      while (t_edge < t_release + 3.0) begin
        if (t_edge > t_release - 3.0 && t_edge < t_release + 3.0) begin
          clear = 1'b0;
        end
        t_edge = t_edge + ADC_PERIOD;
      end
      t_edge = phase_t;
      while (t_edge < t_release + 3.0) begin
        if (t_edge > t_release - 3.0 && t_edge < t_release + 3.0) begin
          clear = 1'b0;
        end
        t_edge = t_edge + ADC_PERIOD;
      end
      if (clear) begin
        break;
      end
      t_release = t_release + 1.3;
    end
    #(t_release);
    rst_n = 1'b1;

    // Two ADCs at the nominal rate
    wait_blocks(30);
    check(spacing_count > 20, "too few blocks at equal rates");
    $display("%0t equal rates: %0d blocks, mean spacing %0.2f cycles", $time, spacing_count, real'(spacing_sum) / real'(spacing_count));
    check(spacing_sum >= 319 * spacing_count && spacing_sum <= 321 * spacing_count, "mean block spacing is not 320 cycles");

    // Slot enable and busy
    slot_enable[8 * 1 + 0] = 1'b1;
    wait_cycles(400);
    check(eng_en[1][0] && gate_en_part[1], "engine gate did not open for an enabled slot");
    check(!eng_en[1][1] && !eng_en[2][0], "unrelated engine gate open");
    busy[1] = 1'b1;
    slot_enable[8 * 1 + 0] = 1'b0;
    wait_cycles(20);
    check(eng_en[1][0] && gate_en_part[1], "engine gate closed while busy");
    busy[1] = 1'b0;
    // Gates close only between blocks, at most one block later.
    for (int i = 0; i < 330 && (eng_en[1][0] || gate_en_part[1]); i++) @(posedge clk_core);
    check(!eng_en[1][0] && !gate_en_part[1], "engine gate still open after busy fell");
    cfg_gate_req[3] = 1'b1;
    @(posedge clk_core);
    cfg_gate_req[3] = 1'b0;
    wait_cycles(3);
    check(gate_en_part[3] && eng_en[3] == '0, "configuration request did not open the partition gate alone");
    wait_cycles(10);
    for (int i = 0; i < 330 && gate_en_part[3]; i++) @(posedge clk_core);
    check(!gate_en_part[3], "partition gate still open after the configuration window");
    soft_reset_req[2] = 1'b1;
    @(posedge clk_core);
    soft_reset_req[2] = 1'b0;
    wait_cycles(5);
    check(!corr_rst_n[0] && array_reset, "array reset not active");
    wait_cycles(30);
    for (int i = 0; i < 330 && gate_en_part[0]; i++) @(posedge clk_core);
    check(corr_rst_n == '1 && !gate_en_part[0], "array reset still active or gates still forced");
    soft_reset_req[3] = 1'b1;
    @(posedge clk_core);
    soft_reset_req[3] = 1'b0;
    wait_cycles(30);

    // Translated ADC 1% fast
    phase = PHASE_FAST;
    dummy = slips_up;
    period_t = ADC_PERIOD / 1.01;
    wait_blocks(150);
    $display("%0t fast translated: %0d slips up, %0d down, widest count window %0d", $time, slips_up - dummy, slips_down, max_window);
    check(slips_up - dummy >= 85 && slips_up - dummy <= 105, $sformatf("%0d slips in 150 blocks, about 96 expected", slips_up - dummy));
    check(odd_slip_blocks > 0, "no block with an odd slip count");

    // Direct ADC clock stopped
    phase = PHASE_NO_DIRECT;
    run_d = 1'b0;
    while (!seq_lost[0]) begin
      @(posedge clk_core);
    end
    $display("%0t direct stream lost", $time);
    wait_blocks(30);
    check(translated_blocks >= 25, $sformatf("only %0d blocks paced by the translated stream", translated_blocks));

    // Both ADC clocks stopped
    phase = PHASE_NO_CLOCKS;
    run_t = 1'b0;
    while (!seq_lost[1]) begin
      @(posedge clk_core);
    end
    $display("%0t translated stream lost", $time);
    wait_blocks(20);
    check(timer_blocks >= 15, $sformatf("only %0d blocks paced by the timer", timer_blocks));

    // Direct ADC back, translated still stopped
    phase = PHASE_DIRECT_BACK;
    run_d = 1'b1;
    while (seq_lost[0]) begin
      @(posedge clk_core);
    end
    wait_blocks(10);
    check(realigned[0] == 1, "direct stream not realigned once");

    // Translated ADC back
    phase = PHASE_BOTH_BACK;
    run_t = 1'b1;
    if (backlog) begin
      wait_cycles(250);
      stall(600);
    end
    while (seq_lost[1]) begin
      @(posedge clk_core);
    end
    wait_blocks(40);
    check(realigned[1] == 1, "translated stream not realigned once");

    // Capture soft resets, each found again while the other stream holds more than 64 samples
    phase = PHASE_SOFT_RESET;
    soft_reset_capture(1);
    check(realigned[1] == 2, "translated stream not found again after its soft reset");
    soft_reset_capture(0);
    check(realigned[0] == 2, "direct stream not found again after its soft reset");

    check(lost_events >= 2, "lost detection not seen for both streams");
    check(reset_pulses[0] == 1 && reset_pulses[1] == 1 && reset_pulses[2] == 1 && reset_pulses[3] == 1, "a soft reset pulse was not seen");
    check(sum_blocks > 200, $sformatf("only %0d blocks in the time-offset sum", sum_blocks));
    check(cap_d_overflow == 16'd0 && cap_t_overflow == 16'd0, "capture overflow");
    $display("%0d blocks, %0d in the time-offset sum (%0d with an odd start difference), sum %0d", blocks, sum_blocks, odd_slip_blocks, $signed(seq_time_sum));
    $display("%0d checks, %0d errors, %0d of them time-offset sums of blocks with an end word older than the arrival history", checks, errors, time_misses);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("capture and sequencer unit test failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("time-out");
    $finish;
  end

endmodule

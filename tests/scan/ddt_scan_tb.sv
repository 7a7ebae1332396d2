`timescale 1ns/1ps

module ddt_scan_tb;

  localparam real SHIFT_PERIOD = 50.0;              // 20 MHz on clk_core
  localparam int  CHAINS = 8;
  localparam int  MAX_CYCLES = 16384;
  localparam int  WINDOW = 512;                     // bits compared after the first one arrives

  // PINS
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire        test_mode = 1'b1;
  wire        scan_en = 1'b1;
  wire        adc_d_clk = 1'b0;
  wire        adc_t_clk = 1'b0;
  wire        pkt_in_clk = 1'b0;
  wire [7:0]  adc_d_data = 8'h00;
  wire [7:0]  adc_t_data = 8'h00;
  wire        pkt_in_frame = 1'b0;
  wire [7:0]  pkt_in_data = 8'h00;
  wire [7:0]  scan_out;
  wire        pkt_out_clk;
  wire        pkt_out_frame;
  wire [7:0]  pkt_out_data;

  ddt_chip dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .adc_d_clk     (adc_d_clk),
    .adc_d_data    (adc_d_data),
    .adc_t_clk     (adc_t_clk),
    .adc_t_data    (adc_t_data),
    .pkt_in_clk    (pkt_in_clk),
    .pkt_in_frame  (pkt_in_frame),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_clk   (pkt_out_clk),
    .pkt_out_frame (pkt_out_frame),
    .pkt_out_data  (pkt_out_data)
  );

  // Where each chip chain enters its partition: chain c mod 2 of partition c / 2.
  wire [7:0] part_in = {dut.u_corr3.scan_in, dut.u_corr2.scan_in, dut.u_corr1.scan_in, dut.u_corr0.scan_in};

  always #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;

  // RECORDED BITS, ONE PER SHIFT CYCLE
  bit in_bits   [CHAINS][MAX_CYCLES];
  bit mid_bits  [CHAINS][MAX_CYCLES];
  bit out_bits  [CHAINS][MAX_CYCLES];
  int cycles = 0;
  int failures = 0;

  function automatic void fail(string msg);
    failures++;
    $display("SCAN FAIL: %s", msg);
  endfunction

  // Smallest delay d with b[t] == a[t - d] for every t from d on. A window in which the
  // source holds one value all along proves nothing and is not taken.
  function automatic int find_delay(int chain, bit from_pins, bit to_pins, int d_min, int d_max);
    bit ok;
    int ones;
    for (int d = d_min; d <= d_max; d++) begin
      ok = 1'b1;
      ones = 0;
      for (int t = d; t < cycles && ok; t++) begin
        bit a;
        bit b;
        a = from_pins ? in_bits[chain][t - d] : mid_bits[chain][t - d];
        b = to_pins ? out_bits[chain][t] : mid_bits[chain][t];
        ones += int'(a);
        if (a != b)
          ok = 1'b0;
      end
      if (ok && ones > 0 && ones < cycles - d)
        return d;
    end
    return -1;
  endfunction

  int top_flops = 0;
  int part_flops = 0;
  int top_length [CHAINS];
  int part_length [CHAINS];
  int lfsr [CHAINS];
  int shift_cycles;

  initial begin
    if (!$value$plusargs("top_flops=%d", top_flops) || !$value$plusargs("part_flops=%d", part_flops)) begin
      $display("SCAN FAIL: +top_flops and +part_flops must give the scan flop counts of the netlists");
      $finish;
    end
    // Long enough for the longest possible chain, then a window of compared bits.
    shift_cycles = top_flops + part_flops + WINDOW;
    if (shift_cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d shift cycles needed, the bench records %0d", shift_cycles, MAX_CYCLES);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++)
      lfsr[c] = 32'h1234_5678 + 32'h1111 * c;

    // Reset, then release: the reset synchronizers and the partitions' reset
    // registers are off the chains and hold the logic out of reset in shift.
    repeat (4) @(posedge clk_core);
    #10.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk_core);

    // SHIFT
    // scan_in changes 10 ns after the rising edge; scan_out is strobed 1 ns before the next.
    for (int t = 0; t < shift_cycles; t++) begin
      #10.0;
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        scan_in[c] = lfsr[c][0];
      end
      #(SHIFT_PERIOD - 11.0);
      for (int c = 0; c < CHAINS; c++) begin
        in_bits[c][t] = scan_in[c];
        mid_bits[c][t] = part_in[c];
        out_bits[c][t] = scan_out[c];
      end
      cycles++;
      @(posedge clk_core);
    end

    // COMPARE
    for (int c = 0; c < CHAINS; c++) begin
      top_length[c] = find_delay(c, 1'b1, 1'b0, 0, top_flops);
      part_length[c] = find_delay(c, 1'b0, 1'b1, 0, part_flops);
      if (top_length[c] < 0)
        fail($sformatf("chain %0d: the pattern at scan_in[%0d] never reaches partition %0d scan_in[%0d] intact", c,
                       c, c / 2, c % 2));
      if (part_length[c] < 0)
        fail($sformatf("chain %0d: the pattern at partition %0d scan_in[%0d] never reaches scan_out[%0d] intact", c,
                       c / 2, c % 2, c));
      $display("SCAN chain %0d: top segment %0d flops, partition %0d chain %0d %0d flops, %0d in all", c, top_length[c],
               c / 2, c % 2, part_length[c], top_length[c] + part_length[c]);
    end

    if (failures == 0) begin
      int top_sum;
      top_sum = 0;
      for (int c = 0; c < CHAINS; c++)
        top_sum += top_length[c];
      if (top_sum != top_flops)
        fail($sformatf("the top segments hold %0d flops, the top netlist %0d scan flops", top_sum, top_flops));
      for (int c = 2; c < CHAINS; c++)
        if (part_length[c] != part_length[c % 2])
          fail($sformatf("chain %0d: partition %0d chain %0d is %0d flops, partition 0's %0d", c, c / 2, c % 2,
                         part_length[c], part_length[c % 2]));
      if (part_length[0] + part_length[1] != part_flops)
        fail($sformatf("the partition chains hold %0d and %0d flops, the partition netlist %0d scan flops",
                       part_length[0], part_length[1], part_flops));
    end

    $display("SCAN %0d shift cycles at %0.1f MHz, %0d bits compared a chain at least", cycles, 1000.0 / SHIFT_PERIOD,
             WINDOW);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d failures", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(SHIFT_PERIOD * (MAX_CYCLES + 100));
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule

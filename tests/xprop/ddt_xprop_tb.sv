`timescale 1ns/1ps

module ddt_xprop_tb;

  localparam real CORE_PERIOD = 7.82;
  localparam real ADC_PERIOD = 39.1;
  localparam real PKT_IN_PERIOD = 20.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  RUN_BLOCKS = 24;

  // PINS
  // Every register starts unknown; the inputs are driven to known levels.
  logic       clk_core = 1'b0;
  logic       rst_n;
  logic       adc_d_clk = 1'b0;
  logic       adc_t_clk = 1'b0;
  logic [7:0] adc_d_data = 8'h00;
  logic [7:0] adc_t_data = 8'h00;
  logic       pkt_in_clk = 1'b0;
  wire        test_mode = 1'b0;
  wire        scan_en = 1'b0;
  wire [7:0]  scan_in = 8'h00;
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

  // CLOCKS
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #3.0;
    forever #(PKT_IN_PERIOD / 2.0) pkt_in_clk = ~pkt_in_clk;
  end

  initial begin
    #10.0;
    forever begin
      adc_d_clk = 1'b1;
      #5.0;
      adc_d_data = 8'($urandom);
      #(ADC_PERIOD / 2.0 - 5.0);
      adc_d_clk = 1'b0;
      #(ADC_PERIOD / 2.0);
    end
  end

  initial begin
    #30.332;
    forever begin
      adc_t_clk = 1'b1;
      #5.0;
      adc_t_data = 8'($urandom);
      #(ADC_PERIOD / 2.0 - 5.0);
      adc_t_clk = 1'b0;
      #(ADC_PERIOD / 2.0);
    end
  end

  // OBSERVED SIGNALS
  // The chip's outputs, and the control outputs of each partition, whose
  // clocks are gated while the slot table is empty.
  int failures = 0;
  int checks = 0;
  bit judge = 1'b0;

  function automatic void report(string name, string value);
    failures++;
    if (failures <= 30)
      $display("XPROP FAIL t=%0.3f ns: %s is %s", $realtime, name, value);
  endfunction

  task automatic check_all();
    checks++;
    if ($isunknown(pkt_out_clk))   report("pkt_out_clk", $sformatf("%b", pkt_out_clk));
    if ($isunknown(pkt_out_frame)) report("pkt_out_frame", $sformatf("%b", pkt_out_frame));
    if ($isunknown(pkt_out_data))  report("pkt_out_data", $sformatf("%b", pkt_out_data));
    if ($isunknown(scan_out))      report("scan_out", $sformatf("%b", scan_out));
    if ($isunknown(dut.u_corr0.busy) || $isunknown(dut.u_corr0.res_valid) || $isunknown(dut.u_corr0.res_first) ||
        $isunknown(dut.u_corr0.res_last))
      report("partition 0 busy, res_valid, res_first, res_last",
             $sformatf("%b", {dut.u_corr0.busy, dut.u_corr0.res_valid, dut.u_corr0.res_first,
                                   dut.u_corr0.res_last}));
    if ($isunknown(dut.u_corr1.busy) || $isunknown(dut.u_corr1.res_valid) || $isunknown(dut.u_corr1.res_first) ||
        $isunknown(dut.u_corr1.res_last))
      report("partition 1 busy, res_valid, res_first, res_last",
             $sformatf("%b", {dut.u_corr1.busy, dut.u_corr1.res_valid, dut.u_corr1.res_first,
                                   dut.u_corr1.res_last}));
    if ($isunknown(dut.u_corr2.busy) || $isunknown(dut.u_corr2.res_valid) || $isunknown(dut.u_corr2.res_first) ||
        $isunknown(dut.u_corr2.res_last))
      report("partition 2 busy, res_valid, res_first, res_last",
             $sformatf("%b", {dut.u_corr2.busy, dut.u_corr2.res_valid, dut.u_corr2.res_first,
                                   dut.u_corr2.res_last}));
    if ($isunknown(dut.u_corr3.busy) || $isunknown(dut.u_corr3.res_valid) || $isunknown(dut.u_corr3.res_first) ||
        $isunknown(dut.u_corr3.res_last))
      report("partition 3 busy, res_valid, res_first, res_last",
             $sformatf("%b", {dut.u_corr3.busy, dut.u_corr3.res_valid, dut.u_corr3.res_first,
                                   dut.u_corr3.res_last}));
  endtask

  // Every core edge from one cycle after rst_n falls, through the reset and after it.
  always @(negedge clk_core)
    if (judge)
      check_all();

  // No packet may come with no slot seeded.
  int frames = 0;
  always @(posedge pkt_out_clk)
    if (judge && pkt_out_frame === 1'b1)
      frames++;

  // pkt_out_clk must run once the core is out of reset.
  int out_clock_edges = 0;
  always @(posedge pkt_out_clk)
    if (judge && rst_n)
      out_clock_edges++;

  // RUN
  initial begin
    $display("XPROP start: registers, memories and partition state unknown, slot table empty");
    #0.2;
    // The run means nothing unless the simulator starts the registers unknown.
    $display("XPROP before reset: pkt_out_frame %b, pkt_out_data %b, partition 0 busy %b, res_valid %b",
             pkt_out_frame, pkt_out_data, dut.u_corr0.busy, dut.u_corr0.res_valid);
    if (!$isunknown({pkt_out_frame, pkt_out_data, dut.u_corr0.busy, dut.u_corr0.res_valid})) begin
      failures++;
      $display("XPROP FAIL: the outputs are known before any reset, so the start state was not unknown");
    end
    #0.3;
    rst_n = 1'b0;
    repeat (2) @(posedge clk_core);
    #1.0;
    judge = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #2.0;
    rst_n = 1'b1;
    repeat (RUN_BLOCKS * 320) @(posedge clk_core);
    if (frames != 0) begin
      failures++;
      $display("XPROP FAIL: %0d pkt_out cycles with the frame high, no slot is seeded", frames);
    end
    if (out_clock_edges < RUN_BLOCKS * 80 - 2) begin
      failures++;
      $display("XPROP FAIL: pkt_out_clk rose %0d times in %0d core cycles", out_clock_edges, RUN_BLOCKS * 320);
    end
    $display("XPROP %0d checks of pkt_out_clk, pkt_out_frame, pkt_out_data[7:0], scan_out[7:0] and the partitions' busy and result ports over %0d blocks",
             checks, RUN_BLOCKS);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule

// Chip-level check of the fixed broadcast latency from the capture-buffer read to every engine.
`timescale 1ns/1ps
module tb_chip_latency;
  import ddt_pkg::*;

  localparam real CORE_PERIOD = 7.82;
  localparam real ADC_PERIOD = 39.1;

  logic       clk_core = 1'b0;
  logic       adc_d_clk = 1'b0;
  logic       adc_t_clk = 1'b0;
  logic       pkt_in_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] adc_d_data = 8'h11;
  logic [7:0] adc_t_data = 8'h22;
  wire  [7:0] scan_out;
  wire        pkt_out_clk;
  wire        pkt_out_frame;
  wire  [7:0] pkt_out_data;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(ADC_PERIOD / 2.0) adc_d_clk = ~adc_d_clk;
  always #10 pkt_in_clk = ~pkt_in_clk;

  initial begin
    #13.7;
    forever begin
      adc_t_clk = ~adc_t_clk;
      #(ADC_PERIOD / 2.0);
    end
  end

  always @(posedge adc_d_clk) adc_d_data <= #5 adc_d_data + 8'd1;
  always @(posedge adc_t_clk) adc_t_data <= #5 adc_t_data + 8'd3;

  // PIN DRIVERS
  // The chip's input pins are inout, so each is driven through a net.
  wire       clk_core_pin;
  wire       rst_n_pin;
  wire       test_mode_pin;
  wire       scan_en_pin;
  wire [7:0] scan_in_pin;
  wire       adc_d_clk_pin;
  wire [7:0] adc_d_data_pin;
  wire       adc_t_clk_pin;
  wire [7:0] adc_t_data_pin;
  wire       pkt_in_clk_pin;
  wire       pkt_in_frame_pin;
  wire [7:0] pkt_in_data_pin;

  assign clk_core_pin = clk_core;
  assign rst_n_pin = rst_n;
  assign test_mode_pin = 1'b0;
  assign scan_en_pin = 1'b0;
  assign scan_in_pin = 8'd0;
  assign adc_d_clk_pin = adc_d_clk;
  assign adc_d_data_pin = adc_d_data;
  assign adc_t_clk_pin = adc_t_clk;
  assign adc_t_data_pin = adc_t_data;
  assign pkt_in_clk_pin = pkt_in_clk;
  assign pkt_in_frame_pin = 1'b0;
  assign pkt_in_data_pin = 8'd0;

  ddt_chip u_chip (
    .clk_core      (clk_core_pin),
    .rst_n         (rst_n_pin),
    .test_mode     (test_mode_pin),
    .scan_en       (scan_en_pin),
    .scan_in       (scan_in_pin),
    .scan_out      (scan_out),
    .adc_d_clk     (adc_d_clk_pin),
    .adc_d_data    (adc_d_data_pin),
    .adc_t_clk     (adc_t_clk_pin),
    .adc_t_data    (adc_t_data_pin),
    .pkt_in_clk    (pkt_in_clk_pin),
    .pkt_in_frame  (pkt_in_frame_pin),
    .pkt_in_data   (pkt_in_data_pin),
    .pkt_out_clk   (pkt_out_clk),
    .pkt_out_frame (pkt_out_frame),
    .pkt_out_data  (pkt_out_data)
  );

  // PASS COUNTS
  // Every engine of every partition must take every pass's first sample.
  int first_reads = 0;
  int engine_firsts[CORRS][ENGINES];
  logic [CORRS-1:0][ENGINES-1:0] in_first_now;
  logic [CORRS-1:0][ENGINES-1:0] in_first_prev;

  for (genvar e = 0; e < ENGINES; e++) begin : g_probe
    assign in_first_now[0][e] = u_chip.u_corr0.g_engine[e].u_engine.in_first;
    assign in_first_now[1][e] = u_chip.u_corr1.g_engine[e].u_engine.in_first;
    assign in_first_now[2][e] = u_chip.u_corr2.g_engine[e].u_engine.in_first;
    assign in_first_now[3][e] = u_chip.u_corr3.g_engine[e].u_engine.in_first;
  end

  always @(posedge clk_core) begin
    if (u_chip.u_seq.rd_first && u_chip.eng_en == '1) begin
      first_reads++;
    end
    for (int p = 0; p < CORRS; p++) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (in_first_now[p][e] && !in_first_prev[p][e]) begin
          engine_firsts[p][e]++;
        end
      end
    end
    in_first_prev = in_first_now;
  end

  int errors = 0;

  initial begin
    for (int p = 0; p < CORRS; p++) begin
      for (int e = 0; e < ENGINES; e++) begin
        engine_firsts[p][e] = 0;
      end
    end
    #203.3;
    rst_n = 1'b1;

    // Every slot enabled opens every gate, without a configuration packet.
    repeat (50) @(posedge clk_core);
    force u_chip.u_config.slot_enable = '1;
    repeat (12000) @(posedge clk_core);
    release u_chip.u_config.slot_enable;

    $display("%0d first reads with all engine gates open", first_reads);
    if (first_reads < 100) begin
      errors++;
      $display("ERROR too few passes");
    end
    for (int p = 0; p < CORRS; p++) begin
      for (int e = 0; e < ENGINES; e++) begin
        // The last read may still be in flight when the run stops.
        if (engine_firsts[p][e] < first_reads - 1 || engine_firsts[p][e] > first_reads + 1) begin
          errors++;
          $display("ERROR partition %0d engine %0d saw %0d first samples", p, e, engine_firsts[p][e]);
        end
      end
    end
    $display("%0d passed, %0d failed", 1 + CORRS * ENGINES - errors, errors);
    if (errors != 0) begin
      $error("chip latency test failed");
    end
    $finish;
  end

endmodule

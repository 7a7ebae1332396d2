// Chip bench of the densest cfg_valid pattern that packets can give one partition.
`timescale 1ns/1ps
module tb_write_rate;
  import ddt_pkg::*;

  // PINS
  logic       clk_core = 1'b0;
  logic       pkt_in_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       pkt_in_frame = 1'b0;
  logic [7:0] pkt_in_data = 8'h00;
  wire  [7:0] scan_out;
  wire        pkt_out_clk;
  wire        pkt_out_frame;
  wire  [7:0] pkt_out_data;

  always #3.91 clk_core = ~clk_core;
  always #10 pkt_in_clk = ~pkt_in_clk;

  ddt_chip u_chip (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .adc_d_clk     (1'b0),
    .adc_d_data    (8'd0),
    .adc_t_clk     (1'b0),
    .adc_t_data    (8'd0),
    .pkt_in_clk    (pkt_in_clk),
    .pkt_in_frame  (pkt_in_frame),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_clk   (pkt_out_clk),
    .pkt_out_frame (pkt_out_frame),
    .pkt_out_data  (pkt_out_data)
  );

  // PACKETS IN
  // In the functional mode a byte goes out on every pkt_in_clk edge with
  // one idle cycle between packets, the least that ends a packet. In the
  // scan configuration a byte goes out on every clk_core edge, and a packet
  // of n writes is followed by n idle cycles.
  function automatic logic [15:0] crc16(byte unsigned data[$]);
    logic [15:0] crc = 16'hFFFF;
    foreach (data[i]) begin
      crc ^= {data[i], 8'h00};
      repeat (8) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  int writes_sent = 0;

  task automatic byte_edge();
    if (test_mode) @(negedge clk_core);
    else @(negedge pkt_in_clk);
  endtask

  // Writes to partition 0's slot 0 seed registers and its loop gains.
  task automatic send_packet(int count);
    byte unsigned bytes[$];
    logic [15:0]  crc;
    bytes.push_back(PKT_TYPE_CONFIG);
    bytes.push_back(8'(6 * count));
    for (int i = 0; i < count; i++) begin
      logic [15:0] addr;
      logic [31:0] data;
      addr = (i % 2 == 0) ? 16'(i) : {4'd0, REG_GAIN_CARRIER};
      data = $urandom;
      bytes.push_back(addr[15:8]);
      bytes.push_back(addr[7:0]);
      for (int k = 3; k >= 0; k--) bytes.push_back(data[8 * k +: 8]);
    end
    crc = crc16(bytes);
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
    foreach (bytes[i]) begin
      pkt_in_frame = 1'b1;
      pkt_in_data = bytes[i];
      byte_edge();
    end
    pkt_in_frame = 1'b0;
    pkt_in_data = 8'h00;
    repeat (test_mode ? count : 1) byte_edge();
    writes_sent += count;
  endtask

  // PATTERN AT THE PARTITION PORT
  // Every burst of cfg_valid, its length and the cycles without a write
  // before it.
  longint cycle = 0;
  longint last_write = -1;
  int     burst = 0;
  int     idle_before = 0;
  int     writes_seen = 0;
  int     bursts = 0;
  int     least_idle[CONFIG_MAX_WRITES + 1];
  int     longest_burst = 0;
  int     errors = 0;
  int     rule_extra = 0;                  // a probe raises the rule to find the check failing

  function automatic void end_burst();
    if (burst == 0) return;
    bursts++;
    if (burst > longest_burst) longest_burst = burst;
    if (burst > CONFIG_MAX_WRITES) begin
      errors++;
      $display("ERROR cycle %0d: a burst of %0d writes", cycle, burst);
    end else begin
      if (bursts > 1 && idle_before < least_idle[burst]) least_idle[burst] = idle_before;
      if (bursts > 1 && idle_before < 6 * burst + 4 + rule_extra) begin
        errors++;
        if (errors <= 10) $display("ERROR cycle %0d: a burst of %0d writes after %0d idle cycles, the rule gives %0d",
                                   cycle, burst, idle_before, 6 * burst + 4 + rule_extra);
      end
    end
    burst = 0;
  endfunction

  always @(negedge clk_core) begin
    cycle++;
    if (u_chip.cfg_valid[0]) begin
      if (burst == 0) idle_before = int'(cycle - last_write - 1);
      burst++;
      writes_seen++;
      last_write = cycle;
    end else begin
      end_burst();
    end
  end

  // MAIN
  int packets;

  initial begin
    if ($test$plusargs("test_mode")) test_mode = 1'b1;
    if (!$value$plusargs("packets=%d", packets)) packets = 400;
    void'($value$plusargs("rule_extra=%d", rule_extra));
    foreach (least_idle[i]) least_idle[i] = 1 << 30;

    #203.3;
    rst_n = 1'b1;
    repeat (100) @(posedge clk_core);

    // A run of full packets, then packets of random size
    repeat (packets / 2) send_packet(CONFIG_MAX_WRITES);
    repeat (packets / 2) send_packet(1 + int'($urandom % CONFIG_MAX_WRITES));
    repeat (200) @(posedge clk_core);
    end_burst();

    $display("%s: %0d writes sent, %0d seen at partition 0 in %0d bursts, the longest of %0d",
             test_mode ? "scan configuration" : "functional mode", writes_sent, writes_seen, bursts, longest_burst);
    for (int m = 1; m <= CONFIG_MAX_WRITES; m++) begin
      if (least_idle[m] != 1 << 30) $display("  burst of %0d: at least %0d idle cycles before it, the rule gives %0d",
                                             m, least_idle[m], 6 * m + 4);
    end
    if (writes_seen != writes_sent) begin
      errors++;
      $display("ERROR %0d writes sent and %0d seen", writes_sent, writes_seen);
    end
    if (errors == 0) $display("PASS write rate");
    else $display("FAIL write rate, %0d errors", errors);
    $finish;
  end

endmodule

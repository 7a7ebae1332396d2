// Unit testbench of the measurement path: ddt_meas, its FIFO and ddt_pkt_tx.
`timescale 1ns/1ps

module tb_packet_out;
  import ddt_pkg::*;

  localparam real CORE_PERIOD = 7.82;

  logic                   clk = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic                   meas_soft_n = 1'b1;
  logic                   meas_rst_n;
  logic                   array_rst_n = 1'b0;

  logic [CORRS-1:0]       res_valid;
  logic [CORRS-1:0][63:0] res_data;
  logic [CORRS-1:0]       res_first;
  logic [CORRS-1:0]       res_last;
  logic [CORRS-1:0]       res_ready;

  logic [23:0]            seq_block = 24'hABCDE1;
  logic [1:0]             seq_pace = PACE_TRANSLATED;
  logic [1:0]             seq_lost = 2'b10;
  logic [31:0]            seq_time_sum = 32'h8765_4321;
  logic [15:0]            seq_slips = 16'hFFFE;
  logic [15:0]            cap_overflow_d = 16'h0102;
  logic [15:0]            cap_overflow_t = 16'h0304;
  logic [7:0]             rx_errors = 8'h55;

  logic                   tx_valid;
  logic [63:0]            tx_data;
  logic                   tx_first;
  logic                   tx_last;
  logic                   tx_ready;
  logic                   pkt_out_clk;
  logic [7:0]             pkt_out_data;
  logic                   pkt_out_frame;

  logic                   checks_on = 1'b1;

  assign meas_rst_n = rst_core_n & meas_soft_n;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  ddt_meas u_meas (
    .clk            (clk),
    .rst_n          (meas_rst_n),
    .array_rst_n    (array_rst_n),
    .test_mode      (1'b0),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_first      (res_first),
    .res_last       (res_last),
    .res_ready      (res_ready),
    .seq_block      (seq_block),
    .seq_pace       (seq_pace),
    .seq_lost       (seq_lost),
    .seq_time_sum   (seq_time_sum),
    .seq_slips      (seq_slips),
    .cap_overflow_d (cap_overflow_d),
    .cap_overflow_t (cap_overflow_t),
    .rx_errors      (rx_errors),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_first       (tx_first),
    .tx_last        (tx_last),
    .tx_ready       (tx_ready)
  );

  ddt_pkt_tx u_tx (
    .clk_trunk     (clk),
    .rst_core_n    (rst_core_n),
    .clk           (clk),
    .rst_n         (meas_rst_n),
    .test_mode     (1'b0),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_first      (tx_first),
    .tx_last       (tx_last),
    .tx_ready      (tx_ready),
    .pkt_out_clk   (pkt_out_clk),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_frame (pkt_out_frame)
  );

  tb_partition_model #(.INDEX(0)) u_part0 (.clk(clk), .array_rst_n(array_rst_n), .checks_on(checks_on),
    .res_ready(res_ready[0]),
    .res_valid(res_valid[0]), .res_data(res_data[0]), .res_first(res_first[0]), .res_last(res_last[0]));
  tb_partition_model #(.INDEX(1)) u_part1 (.clk(clk), .array_rst_n(array_rst_n), .checks_on(checks_on),
    .res_ready(res_ready[1]),
    .res_valid(res_valid[1]), .res_data(res_data[1]), .res_first(res_first[1]), .res_last(res_last[1]));
  tb_partition_model #(.INDEX(2)) u_part2 (.clk(clk), .array_rst_n(array_rst_n), .checks_on(checks_on),
    .res_ready(res_ready[2]),
    .res_valid(res_valid[2]), .res_data(res_data[2]), .res_first(res_first[2]), .res_last(res_last[2]));
  tb_partition_model #(.INDEX(3)) u_part3 (.clk(clk), .array_rst_n(array_rst_n), .checks_on(checks_on),
    .res_ready(res_ready[3]),
    .res_valid(res_valid[3]), .res_data(res_data[3]), .res_first(res_first[3]), .res_last(res_last[3]));

  typedef logic [4:0][63:0] record_t;

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endfunction

  // REFERENCE CRC, BIT BY BIT
  function automatic logic [15:0] crc_ref(input logic [7:0] bytes[$], input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      for (int b = 7; b >= 0; b--) begin
        if (crc[15] ^ bytes[i][b]) begin
          crc = {crc[14:0], 1'b0} ^ 16'h1021;
        end else begin
          crc = {crc[14:0], 1'b0};
        end
      end
    end
    return crc;
  endfunction

  // RECORDS
  int serial = 0;

  function automatic record_t make_record(input int part);
    record_t r;
    serial++;
    for (int b = 0; b < 5; b++) begin
      r[b] = {$urandom, $urandom};
    end
    r[0][31:0] = 32'(serial);
    r[0][63:60] = 4'(part);
    return r;
  endfunction

  task automatic offer(input int part, input int count);
    for (int i = 0; i < count; i++) begin
      case (part)
        0: u_part0.pending.push_back(make_record(0));
        1: u_part1.pending.push_back(make_record(1));
        2: u_part2.pending.push_back(make_record(2));
        default: u_part3.pending.push_back(make_record(3));
      endcase
    end
  endtask

  // Records as they moved on the result ports, taken whole once the last beat moved.
  // A record in flight when the array reset falls is cut.
  record_t    taken[4][$];
  record_t    monitor_record[4];
  int         monitor_beat[4] = '{-1, -1, -1, -1};
  logic [3:0] ready_prev = '0;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!array_rst_n) begin
        monitor_beat[p] = -1;
      end else if (res_valid[p] && ready_prev[p]) begin
        if (res_first[p]) begin
          monitor_record[p][0] = res_data[p];
          monitor_beat[p] = 1;
        end else if (monitor_beat[p] >= 1) begin
          monitor_record[p][monitor_beat[p]] = res_data[p];
          monitor_beat[p] = monitor_beat[p] + 1;
          if (monitor_beat[p] == 5) begin
            taken[p].push_back(monitor_record[p]);
            monitor_beat[p] = -1;
          end
        end
      end
    end
    ready_prev <= res_ready;
  end

  function automatic void taken_clear();
    for (int p = 0; p < 4; p++) begin
      taken[p] = {};
    end
  endfunction

  function automatic int busy_models();
    return u_part0.pending.size() + u_part1.pending.size() + u_part2.pending.size() + u_part3.pending.size() +
           int'(u_part0.beat >= 0) + int'(u_part1.beat >= 0) + int'(u_part2.beat >= 0) + int'(u_part3.beat >= 0);
  endfunction

  // PACKET-OUT RECEIVER
  logic [7:0] rx_bytes[$];
  int         delivered = 0;
  int         skipped = 0;
  int         cut_packets = 0;
  int         cut_allowed = 0;
  int         last_drop_field = 0;
  int         gap_cycles = 100;
  int         first_parts[$];

  task automatic check_packet();
    logic [63:0] words [7];
    logic [15:0] crc;
    record_t     r;
    int          part;
    logic        found;

    if (rx_bytes.size() != 60) begin
      crc = crc_ref(rx_bytes, rx_bytes.size() - 2);
      if (cut_allowed > 0 && rx_bytes.size() < 60) begin
        cut_allowed--;
        cut_packets++;
        $display("%0t: cut packet of %0d bytes", $time, rx_bytes.size());
      end else begin
        fail($sformatf("packet of %0d bytes", rx_bytes.size()));
      end
      return;
    end
    crc = crc_ref(rx_bytes, 58);
    if (rx_bytes[0] != 8'h4D || rx_bytes[1] != 8'd56) begin
      fail($sformatf("header %h %h", rx_bytes[0], rx_bytes[1]));
    end
    if ({rx_bytes[58], rx_bytes[59]} != crc) begin
      fail($sformatf("CRC %h%h, expected %h", rx_bytes[58], rx_bytes[59], crc));
    end
    for (int w = 0; w < 7; w++) begin
      for (int b = 0; b < 8; b++) begin
        words[w][63 - 8 * b -: 8] = rx_bytes[2 + 8 * w + b];
      end
    end
    part = int'(words[5][63:62]);
    if (words[5][61:0] != {seq_pace, seq_lost[0], seq_lost[1], 2'b00, seq_block, seq_time_sum}) begin
      fail($sformatf("status word 0 %h", words[5]));
    end
    if (words[6][63:8] != {cap_overflow_d, cap_overflow_t, seq_slips, rx_errors}) begin
      fail($sformatf("status word 1 %h", words[6]));
    end
    if (int'(words[6][7:0]) < last_drop_field) begin
      fail("drop count went down");
    end
    last_drop_field = int'(words[6][7:0]);
    found = 1'b0;
    if ($test$plusargs("trace")) begin
      $display("%0t: packet from %0d, waiting %0d %0d %0d %0d", $time, part, taken[0].size(), taken[1].size(),
               taken[2].size(), taken[3].size());
    end
    while (!found && taken[part].size() > 0) begin
      r = taken[part].pop_front();
      if (r[0] == words[0] && r[1] == words[1] && r[2] == words[2] && r[3] == words[3] && r[4] == words[4]) begin
        found = 1'b1;
      end else begin
        if ($test$plusargs("trace")) begin
          for (int b = 0; b < 5; b++) begin
            $display("  record beat %0d %h", b, r[b]);
          end
        end
        skipped++;
      end
    end
    if (!found && $test$plusargs("trace")) begin
      for (int w = 0; w < 7; w++) begin
        $display("  word %0d %h", w, words[w]);
      end
    end
    if (!found) begin
      fail($sformatf("packet from partition %0d matches no record taken, beat 0 %h", part, words[0]));
    end
    if (words[0][63:60] != 4'(part)) begin
      fail("partition field does not match the record's source");
    end
    if (first_parts.size() < 4) begin
      first_parts.push_back(part);
    end
    delivered++;
  endtask

  always @(posedge pkt_out_clk) begin
    if (pkt_out_frame) begin
      if (rx_bytes.size() == 0 && gap_cycles < 2) begin
        fail($sformatf("gap of %0d byte times", gap_cycles));
      end
      rx_bytes.push_back(pkt_out_data);
      gap_cycles = 0;
    end else begin
      if (rx_bytes.size() > 0) begin
        check_packet();
        rx_bytes = {};
      end
      gap_cycles++;
    end
  end

  // DATA PHASE
  // Data and frame change exactly one core cycle after pkt_out_clk rises,
  // except when a measurement reset clears them.
  realtime clk_rise = 0.0;
  realtime clk_period_seen = 0.0;

  always @(posedge pkt_out_clk) begin
    if (clk_rise > 0.0) begin
      clk_period_seen = $realtime - clk_rise;
      if (clk_period_seen < 4.0 * CORE_PERIOD - 0.01 || clk_period_seen > 4.0 * CORE_PERIOD + 0.01) begin
        fail($sformatf("pkt_out_clk period %0.3f ns", clk_period_seen));
      end
    end
    clk_rise = $realtime;
  end

  always @(negedge pkt_out_clk) begin
    if (rst_core_n && ($realtime - clk_rise < 2.0 * CORE_PERIOD - 0.01 || $realtime - clk_rise > 2.0 * CORE_PERIOD + 0.01)) begin
      fail("pkt_out_clk duty cycle");
    end
  end

  int phase_checks = 0;

  always @(pkt_out_data or pkt_out_frame) begin
    if (meas_rst_n && clk_rise > 0.0) begin
      phase_checks++;
      if ($realtime - clk_rise < CORE_PERIOD - 0.01 || $realtime - clk_rise > CORE_PERIOD + 0.01) begin
        fail($sformatf("pkt_out changed %0.3f ns after pkt_out_clk", $realtime - clk_rise));
      end
    end
  end

  // STEPS
  task automatic drain(input string name);
    int idle;
    idle = 0;
    while (idle < 400) begin
      @(posedge clk);
      if (busy_models() == 0 && !pkt_out_frame && !tx_valid && u_meas.wr_commit == u_meas.rd_ptr) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    $display("%s: delivered %0d, skipped %0d, drop count %0d, errors so far %0d", name, delivered, skipped,
             u_meas.drop_count, errors);
  endtask

  task automatic wait_beat(input int beat);
    while (!(u_part0.beat == beat || u_part1.beat == beat || u_part2.beat == beat || u_part3.beat == beat)) begin
      @(posedge clk);
    end
  endtask

  function automatic void check_accounts(input string name, input int drops_expected_min, input int drops_base);
    int remaining;
    remaining = taken[0].size() + taken[1].size() + taken[2].size() + taken[3].size();
    if (skipped + remaining != int'(u_meas.drop_count) - drops_base) begin
      fail($sformatf("%s: %0d records missing, %0d left over, drop count %0d", name, skipped, remaining,
                     int'(u_meas.drop_count) - drops_base));
    end
    if (int'(u_meas.drop_count) - drops_base < drops_expected_min) begin
      fail($sformatf("%s: drop count %0d below %0d", name, u_meas.drop_count, drops_expected_min));
    end
  endfunction

  initial begin
    int delivered_before;
    int drops_before;

    repeat (6) @(posedge clk);
    #1;
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    array_rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // Probes that break a rule on purpose, to see the assertions fire
    if ($test$plusargs("probe_short_gap")) begin
      u_part0.gap_min = 0;
      u_part0.gap_max = 0;
    end
    if ($test$plusargs("probe_overflow")) begin
      force u_meas.room = 1'b1;
    end
    if ($test$plusargs("probe_frame_gap")) begin
      force u_tx.gap_count = 2'd2;
    end

    // Four partitions at once
    for (int p = 0; p < 4; p++) begin
      offer(p, 6);
    end
    drain("four partitions at once");
    if (delivered != 24) begin
      fail($sformatf("four partitions: %0d packets delivered of 24", delivered));
    end
    check_accounts("four partitions", 0, 0);
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        if (first_parts[i] == first_parts[j]) begin
          fail("first four packets not from four partitions");
        end
      end
    end

    // Measurement reset in mid-record and in mid-packet
    for (int p = 0; p < 4; p++) begin
      offer(p, 4);
    end
    while (!pkt_out_frame) @(posedge clk);
    wait_beat(2);
    #1;
    cut_allowed = 1;
    checks_on = 1'b0;
    meas_soft_n = 1'b0;
    #0.1;
    if (pkt_out_frame) begin
      fail("frame did not fall at the measurement reset");
    end
    repeat (16) @(posedge clk);
    #1;
    meas_soft_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    checks_on = 1'b1;
    taken_clear();
    skipped = 0;
    last_drop_field = 0;
    drain("measurement reset");
    if (cut_packets != 1) begin
      fail($sformatf("%0d cut packets seen, expected 1", cut_packets));
    end
    check_accounts("measurement reset", 0, 0);

    // Array reset in mid-record: the cut record is dropped, the FIFO kept
    delivered_before = delivered;
    for (int p = 0; p < 4; p++) begin
      offer(p, 4);
    end
    wait_beat(2);
    #1;
    array_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #1;
    array_rst_n = 1'b1;
    for (int p = 0; p < 4; p++) begin
      offer(p, 2);
    end
    drain("array reset");
    check_accounts("array reset", 0, 0);
    if (u_part0.lost + u_part1.lost + u_part2.lost + u_part3.lost == 0) begin
      fail("array reset cut no record");
    end
    $display("array reset: %0d records cut, %0d delivered", u_part0.lost + u_part1.lost + u_part2.lost + u_part3.lost,
             delivered - delivered_before);

    // Flood: the FIFO fills and records are dropped and counted
    drops_before = int'(u_meas.drop_count);
    for (int p = 0; p < 4; p++) begin
      offer(p, 40);
    end
    delivered_before = delivered;
    drain("flood");
    if (delivered - delivered_before < 36) begin
      fail($sformatf("flood: records dropped before the FIFO held 36 packets (%0d delivered)", delivered - delivered_before));
    end
    check_accounts("flood", 20, drops_before);

    // Packets after the flood carry the drop count
    offer(1, 1);
    drain("after flood");
    if (last_drop_field != int'(u_meas.drop_count)) begin
      fail($sformatf("drop count field %0d, counter %0d", last_drop_field, u_meas.drop_count));
    end

    errors += u_part0.protocol_errors + u_part1.protocol_errors + u_part2.protocol_errors + u_part3.protocol_errors;
    $display("packets %0d, cut %0d, data phase checks %0d", delivered, cut_packets, phase_checks);
    if (errors == 0) begin
      $display("PASS tb_packet_out");
    end else begin
      $display("FAIL tb_packet_out: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_packet_out: time-out");
    $finish;
  end

endmodule

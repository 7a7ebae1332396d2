// Unit testbench of the packet-in path: ddt_pkt_rx and ddt_config.
`timescale 1ns/1ps

module tb_packet_in;
  import ddt_pkg::*;

  localparam real CORE_PERIOD = 7.82;
  localparam real PKT_PERIOD = 20.0;

  logic        clk = 1'b0;
  logic        clk_pkt = 1'b0;
  logic        rst_n = 1'b0;
  logic        array_rst_n = 1'b0;
  logic [7:0]  pkt_in_data = '0;
  logic        pkt_in_frame = 1'b0;

  logic        rx_wr_valid;
  logic [15:0] rx_wr_addr;
  logic [31:0] rx_wr_data;
  logic [7:0]  rx_errors;
  logic [31:0] slot_enable;
  logic [3:0]  cfg_gate_req;
  logic [3:0]  cfg_valid;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_data;
  logic [3:0]  soft_reset_req;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(PKT_PERIOD / 2.0) clk_pkt = ~clk_pkt;
  end

  ddt_pkt_rx u_rx (
    .clk_pkt      (clk_pkt),
    .rst_pkt_n    (rst_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .pkt_in_data  (pkt_in_data),
    .pkt_in_frame (pkt_in_frame),
    .rx_wr_valid  (rx_wr_valid),
    .rx_wr_addr   (rx_wr_addr),
    .rx_wr_data   (rx_wr_data),
    .rx_errors    (rx_errors)
  );

  ddt_config u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .array_rst_n    (array_rst_n),
    .rx_wr_valid    (rx_wr_valid),
    .rx_wr_addr     (rx_wr_addr),
    .rx_wr_data     (rx_wr_data),
    .slot_enable    (slot_enable),
    .cfg_gate_req   (cfg_gate_req),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .soft_reset_req (soft_reset_req)
  );

  // REFERENCE CRC, BIT BY BIT
  function automatic logic [15:0] crc_ref(input logic [7:0] bytes[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (bytes[i]) begin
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

  // PACKET BUILDING
  typedef struct {
    logic [15:0] addr;
    logic [31:0] data;
  } write_t;

  function automatic void build(input write_t writes[$], input logic [7:0] type_byte,
                                input int length_delta, output logic [7:0] bytes[$]);
    logic [15:0] crc;
    bytes = {};
    bytes.push_back(type_byte);
    bytes.push_back(8'(6 * writes.size() + length_delta));
    foreach (writes[i]) begin
      bytes.push_back(writes[i].addr[15:8]);
      bytes.push_back(writes[i].addr[7:0]);
      bytes.push_back(writes[i].data[31:24]);
      bytes.push_back(writes[i].data[23:16]);
      bytes.push_back(writes[i].data[15:8]);
      bytes.push_back(writes[i].data[7:0]);
    end
    crc = crc_ref(bytes);
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
  endfunction

  // Bytes change 5 ns after the rising edge of pkt_in_clk, inside the input window.
  task automatic send(input logic [7:0] bytes[$], input int gap);
    foreach (bytes[i]) begin
      @(posedge clk_pkt);
      #5;
      pkt_in_frame = 1'b1;
      pkt_in_data = bytes[i];
    end
    @(posedge clk_pkt);
    #5;
    pkt_in_frame = 1'b0;
    pkt_in_data = $urandom;
    repeat (gap - 1) begin
      @(posedge clk_pkt);
    end
  endtask

  // SCOREBOARD
  typedef struct {
    int          part;
    logic [11:0] addr;
    logic [31:0] data;
  } cfg_t;

  cfg_t        expect_cfg[$];
  logic [31:0] expect_slot_enable = '0;
  int          expect_errors = 0;
  int          errors = 0;
  int          cfg_seen = 0;
  int          soft_seen[4] = '{0, 0, 0, 0};
  int          soft_expect[4] = '{0, 0, 0, 0};

  task automatic fail(input string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  function automatic void expect_writes(input write_t writes[$]);
    cfg_t item;
    foreach (writes[i]) begin
      if (writes[i].addr[15:12] < 4'd4) begin
        item.part = int'(writes[i].addr[15:12]);
        item.addr = writes[i].addr[11:0];
        item.data = writes[i].data;
        expect_cfg.push_back(item);
      end else if (writes[i].addr[15:12] == TARGET_TOP) begin
        if (writes[i].addr[11:0] == REG_SLOT_ENABLE) begin
          expect_slot_enable = writes[i].data;
        end else if (writes[i].addr[11:0] == REG_SOFT_RESET) begin
          for (int b = 0; b < 4; b++) begin
            if (writes[i].data[b]) begin
              soft_expect[b]++;
            end
          end
        end
      end
    end
  endfunction

  // Cycle history for the gate request rule
  localparam int HISTORY = 1 << 16;
  int          cycle = 0;
  logic [3:0]  valid_history [HISTORY];
  logic [3:0]  req_history [HISTORY];
  logic        array_history [HISTORY];
  logic        allow_discard = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      valid_history[cycle % HISTORY] <= cfg_valid;
      req_history[cycle % HISTORY] <= cfg_gate_req;
      array_history[cycle % HISTORY] <= array_rst_n;
      for (int p = 0; p < 4; p++) begin
        if (cfg_valid[p]) begin
          cfg_seen++;
          if (expect_cfg.size() == 0) begin
            fail($sformatf("unexpected write to partition %0d", p));
          end else begin
            cfg_t item;
            item = expect_cfg.pop_front();
            if (item.part != p || item.addr != cfg_addr || item.data != cfg_data) begin
              fail($sformatf("write p%0d %h=%h, expected p%0d %h=%h", p, cfg_addr, cfg_data,
                             item.part, item.addr, item.data));
            end
          end
        end
        if (soft_reset_req[p]) begin
          soft_seen[p]++;
        end
      end
      if ($countones(cfg_valid) > 1) begin
        fail("two partition writes in one cycle");
      end
    end
  end

  // The request of partition p must be high exactly in the cycles from 3
  // before to 2 after each write to p, unless a write was discarded.
  always @(posedge clk) begin
    if (rst_n && cycle > 8 && !allow_discard) begin
      int c;
      c = cycle - 4;
      for (int p = 0; p < 4; p++) begin
        logic near;
        near = 1'b0;
        for (int k = -2; k <= 3; k++) begin
          near = near | valid_history[(c + k) % HISTORY][p];
        end
        if (req_history[c % HISTORY][p] != near) begin
          fail($sformatf("gate request of partition %0d is %0d, writes in reach %0d", p,
                         req_history[c % HISTORY][p], near));
        end
      end
    end
  end

  task automatic wait_idle();
    repeat (80) @(posedge clk);
  endtask

  task automatic check_state(input string name);
    wait_idle();
    if (expect_cfg.size() != 0) begin
      fail($sformatf("%s: %0d partition writes missing", name, expect_cfg.size()));
      expect_cfg = {};
    end
    if (slot_enable != expect_slot_enable) begin
      fail($sformatf("%s: SLOT_ENABLE %h, expected %h", name, slot_enable, expect_slot_enable));
    end
    if (rx_errors != 8'(expect_errors)) begin
      fail($sformatf("%s: error count %0d, expected %0d", name, rx_errors, expect_errors));
    end
    for (int b = 0; b < 4; b++) begin
      if (soft_seen[b] != soft_expect[b]) begin
        fail($sformatf("%s: soft reset %0d pulsed %0d times, expected %0d", name, b, soft_seen[b], soft_expect[b]));
      end
    end
    $display("%s: done, errors so far %0d", name, errors);
  endtask

  function automatic write_t wr(input logic [15:0] addr, input logic [31:0] data);
    write_t w;
    w.addr = addr;
    w.data = data;
    return w;
  endfunction

  // TESTS
  initial begin
    write_t      writes[$];
    logic [7:0]  bytes[$];
    logic [7:0]  cut[$];

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    array_rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // Probe that stalls the parser on purpose, to see the FIFO assertion fire
    if ($test$plusargs("probe_rx_overflow")) begin
      force u_rx.issuing = 1'b1;
    end

    // Good packet, one partition write
    writes = '{wr(16'h2035, 32'hDEADBEEF)};
    build(writes, PKT_TYPE_CONFIG, 0, bytes);
    expect_writes(writes);
    send(bytes, 3);
    check_state("one partition write");

    // Bad CRC
    writes = '{wr(16'h1001, 32'h11111111)};
    build(writes, PKT_TYPE_CONFIG, 0, bytes);
    bytes[bytes.size() - 1] = bytes[bytes.size() - 1] ^ 8'h01;
    expect_errors++;
    send(bytes, 3);
    check_state("bad CRC");

    // Corrupted payload byte
    writes = '{wr(16'h1001, 32'h11111111)};
    build(writes, PKT_TYPE_CONFIG, 0, bytes);
    bytes[4] ^= 8'h80;
    expect_errors++;
    send(bytes, 3);
    check_state("bad payload byte");

    // Bad length, 7 bytes claimed for a 6-byte write, CRC correct over what was sent
    writes = '{wr(16'h1002, 32'h22222222)};
    build(writes, PKT_TYPE_CONFIG, 1, bytes);
    expect_errors++;
    send(bytes, 3);
    check_state("bad length");

    // Length 0 and length 54
    writes = {};
    build(writes, PKT_TYPE_CONFIG, 0, bytes);
    expect_errors++;
    send(bytes, 3);
    writes = '{wr(16'h1000, 1), wr(16'h1000, 2), wr(16'h1000, 3), wr(16'h1000, 4), wr(16'h1000, 5),
               wr(16'h1000, 6), wr(16'h1000, 7), wr(16'h1000, 8), wr(16'h1000, 9)};
    build(writes, PKT_TYPE_CONFIG, 0, bytes);
    expect_errors++;
    send(bytes, 3);
    check_state("length 0 and 54");

    // Bad type
    writes = '{wr(16'h1003, 32'h33333333)};
    build(writes, 8'h4D, 0, bytes);
    expect_errors++;
    send(bytes, 3);
    check_state("bad type");

    // Frame that ends early, cut before the last CRC byte and in mid-payload
    writes = '{wr(16'h0004, 32'h44444444), wr(16'h0005, 32'h55555555)};
    build(writes, PKT_TYPE_CONFIG, 0, bytes);
    cut = bytes[0:bytes.size() - 2];
    expect_errors++;
    send(cut, 3);
    cut = bytes[0:6];
    expect_errors++;
    send(cut, 3);
    cut = bytes[0:0];
    expect_errors++;
    send(cut, 3);
    check_state("early end");

    // Frame that stays high after the CRC
    bytes.push_back(8'h00);
    expect_errors++;
    send(bytes, 3);
    check_state("frame too long");

    // Two writes to one register in one packet, top and partition
    writes = '{wr(16'h4000, 32'h0000_00F0), wr(16'h3010, 32'hAAAA0001), wr(16'h3010, 32'hAAAA0002),
               wr(16'h4000, 32'h8000_000F)};
    build(writes, PKT_TYPE_CONFIG, 0, bytes);
    expect_writes(writes);
    send(bytes, 3);
    check_state("two writes to one register");

    // Eight writes, mixed targets, packets back to back with a one-cycle gap
    writes = '{wr(16'h0100, 32'h01), wr(16'h1101, 32'h02), wr(16'h2102, 32'h03), wr(16'h3000, 32'h04),
               wr(16'h4000, 32'h0F0F0F0F), wr(16'h5000, 32'h05), wr(16'h0FFF, 32'h06), wr(16'h0001, 32'h07)};
    build(writes, PKT_TYPE_CONFIG, 0, bytes);
    expect_writes(writes);
    send(bytes, 1);
    writes = '{wr(16'h1234, 32'h12345678)};
    build(writes, PKT_TYPE_CONFIG, 0, bytes);
    expect_writes(writes);
    send(bytes, 1);
    check_state("eight writes");

    // Soft reset pulses
    writes = '{wr(16'h4001, 32'h0000000F), wr(16'h4001, 32'h00000004)};
    build(writes, PKT_TYPE_CONFIG, 0, bytes);
    expect_writes(writes);
    send(bytes, 3);
    check_state("soft reset");

    // Partition writes while the array is in reset are discarded, top writes still act
    array_rst_n = 1'b0;
    allow_discard = 1'b1;
    writes = '{wr(16'h0003, 32'h99), wr(16'h4000, 32'h00000001)};
    build(writes, PKT_TYPE_CONFIG, 0, bytes);
    expect_slot_enable = 32'h00000001;
    send(bytes, 3);
    wait_idle();
    array_rst_n = 1'b1;
    @(posedge clk);
    writes = '{wr(16'h0003, 32'h98)};
    build(writes, PKT_TYPE_CONFIG, 0, bytes);
    expect_writes(writes);
    send(bytes, 3);
    check_state("array reset");
    allow_discard = 1'b0;

    // Reset in mid-packet, then a good packet
    writes = '{wr(16'h0001, 32'h77), wr(16'h0002, 32'h78)};
    build(writes, PKT_TYPE_CONFIG, 0, bytes);
    fork
      send(bytes, 3);
      begin
        repeat (9) @(posedge clk_pkt);
        #2;
        rst_n = 1'b0;
        array_rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        array_rst_n = 1'b1;
      end
    join
    expect_errors = 0;
    expect_slot_enable = '0;
    soft_seen = '{0, 0, 0, 0};
    soft_expect = '{0, 0, 0, 0};
    writes = '{wr(16'h0001, 32'h79)};
    build(writes, PKT_TYPE_CONFIG, 0, bytes);
    expect_writes(writes);
    send(bytes, 3);
    check_state("reset in mid-packet");

    // Random packets, some corrupted
    for (int n = 0; n < 300; n++) begin
      int count;
      int damage;
      count = $urandom_range(1, 8);
      writes = {};
      for (int i = 0; i < count; i++) begin
        logic [15:0] addr;
        addr = 16'($urandom);
        addr[15:12] = 4'($urandom_range(0, 5));
        if (addr[15:12] == 4'd4) begin
          addr[11:0] = 12'h000;
        end
        writes.push_back(wr(addr, $urandom));
      end
      build(writes, PKT_TYPE_CONFIG, 0, bytes);
      damage = $urandom_range(0, 5);
      if (damage == 0) begin
        int where;
        where = $urandom_range(0, bytes.size() - 1);
        bytes[where] = bytes[where] ^ 8'(1 << $urandom_range(0, 7));
        expect_errors++;
      end else if (damage == 1) begin
        cut = bytes[0:$urandom_range(0, bytes.size() - 2)];
        bytes = cut;
        expect_errors++;
      end else begin
        expect_writes(writes);
      end
      if ($test$plusargs("trace")) begin
        $display("%0t random packet %0d: %0d writes, damage %0d, %0d bytes", $time, n, count, damage, bytes.size());
      end
      send(bytes, $urandom_range(1, 4));
    end
    check_state("random packets");

    $display("partition writes seen %0d, error count %0d", cfg_seen, rx_errors);
    if (errors == 0) begin
      $display("PASS tb_packet_in");
    end else begin
      $display("FAIL tb_packet_in: %0d errors", errors);
    end
    $finish;
  end

endmodule

// Chip-level checks of the status words and of seed loads set up by packets.
`timescale 1ns/1ps
module tb_chip_rules;
  import ddt_pkg::*;

  localparam int CORE_PS = 7820;

  // RUN SELECTION
  string run_case;
  int    adc_period_ps;        // even, so that ADC edges (odd ps) never meet a core edge (even ps)
  int    offset_cycles;        // translated edges this many core cycles after the direct ones
  bit    insert_pairs;         // two extra translated samples in the middle of every even block
  int    run_blocks;

  logic       clk_core = 1'b0;
  logic       adc_d_clk = 1'b0;
  logic       adc_t_clk = 1'b0;
  logic       pkt_in_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] adc_d_data = 8'h00;
  logic [7:0] adc_t_data = 8'h00;
  logic       pkt_in_frame = 1'b0;
  logic [7:0] pkt_in_data = 8'h00;
  wire  [7:0] scan_out;
  wire        pkt_out_clk;
  wire        pkt_out_frame;
  wire  [7:0] pkt_out_data;

  always #3.91 clk_core = ~clk_core;
  always #10 pkt_in_clk = ~pkt_in_clk;

  // PIN DRIVERS
  wire       clk_core_pin = clk_core;
  wire       rst_n_pin = rst_n;
  wire       test_mode_pin = test_mode;
  wire       scan_en_pin = 1'b0;
  wire [7:0] scan_in_pin = 8'd0;
  wire       adc_d_clk_pin = adc_d_clk;
  wire [7:0] adc_d_data_pin = adc_d_data;
  wire       adc_t_clk_pin = adc_t_clk;
  wire [7:0] adc_t_data_pin = adc_t_data;
  wire       pkt_in_clk_pin = pkt_in_clk;
  wire       pkt_in_frame_pin = pkt_in_frame;
  wire [7:0] pkt_in_data_pin = pkt_in_data;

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

  int errors = 0;
  int shown = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (shown < 12) begin
      $display("ERROR %s", text);
      shown++;
    end
  endfunction

  // ADC CLOCKS
  // Both clocks start after the reset, so sample k of either stream is its
  // clock's edge k + 3 (integration notes, Reset). Without inserted pairs the
  // translated edges follow the direct ones by a whole number of core
  // cycles, and every block then adds exactly that number to the sum.
  localparam int ADC_START_PS = 260001;
  int direct_edges = 0;

  task automatic adc_half(int ps);
    #(ps * 1ps);
  endtask

  // The data change well after each edge.
  always @(posedge adc_d_clk) adc_d_data <= #5 adc_d_data * 8'd5 + 8'd17;
  always @(posedge adc_t_clk) adc_t_data <= #3 adc_t_data * 8'd13 + 8'd7;

  initial begin : direct_clock
    wait (run_blocks != 0);
    #(ADC_START_PS * 1ps);
    forever begin
      adc_d_clk = 1'b1;
      direct_edges++;
      if (!insert_pairs) begin
        adc_half(adc_period_ps / 2);
        adc_d_clk = 1'b0;
        adc_half(adc_period_ps / 2);
      end else if (direct_edges >= 35 && (direct_edges - 35) % 128 == 0) begin
        // Middle of an even block (sample 64b + 32 is edge 64b + 35): two
        // more translated edges in this direct period.
        adc_t_clk = 1'b1;
        adc_half(adc_period_ps / 6);
        adc_t_clk = 1'b0;
        adc_half(adc_period_ps / 6);
        adc_t_clk = 1'b1;
        adc_half(adc_period_ps / 6);
        adc_d_clk = 1'b0;
        adc_t_clk = 1'b0;
        adc_half(adc_period_ps / 6);
        adc_t_clk = 1'b1;
        adc_half(adc_period_ps / 6);
        adc_t_clk = 1'b0;
        adc_half(adc_period_ps / 6);
      end else begin
        adc_t_clk = 1'b1;
        adc_half(adc_period_ps / 2);
        adc_d_clk = 1'b0;
        adc_t_clk = 1'b0;
        adc_half(adc_period_ps / 2);
      end
    end
  end

  initial begin : translated_clock
    wait (run_blocks != 0);
    if (!insert_pairs) begin
      #((ADC_START_PS + offset_cycles * CORE_PS) * 1ps);
      forever begin
        adc_t_clk = 1'b1;
        adc_half(adc_period_ps / 2);
        adc_t_clk = 1'b0;
        adc_half(adc_period_ps / 2);
      end
    end
  end

  // PACKETS IN
  function automatic logic [15:0] crc16(byte unsigned data[$]);
    logic [15:0] crc = 16'hFFFF;
    foreach (data[i]) begin
      crc ^= {data[i], 8'h00};
      repeat (8) begin
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
      end
    end
    return crc;
  endfunction

  typedef struct {
    logic [15:0] addr;
    logic [31:0] data;
  } write_t;

  longint packet_start;

  function automatic void config_bytes(write_t writes[$], ref byte unsigned bytes[$]);
    logic [15:0] crc;
    bytes.push_back(PKT_TYPE_CONFIG);
    bytes.push_back(8'(6 * writes.size()));
    foreach (writes[i]) begin
      bytes.push_back(writes[i].addr[15:8]);
      bytes.push_back(writes[i].addr[7:0]);
      for (int k = 3; k >= 0; k--) begin
        bytes.push_back(writes[i].data[8 * k +: 8]);
      end
    end
    crc = crc16(bytes);
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
  endfunction

  task automatic send_packet(write_t writes[$]);
    byte unsigned bytes[$];
    config_bytes(writes, bytes);
    @(negedge pkt_in_clk);
    packet_start = cycle;
    foreach (bytes[i]) begin
      pkt_in_frame = 1'b1;
      pkt_in_data = bytes[i];
      @(negedge pkt_in_clk);
    end
    pkt_in_frame = 1'b0;
    repeat (3) @(negedge pkt_in_clk);
  endtask

  // In the scan configuration the packet-in registers take clk_core, so a
  // byte goes in on every core edge, changed 2 ns after it.
  task automatic scan_send_packet(write_t writes[$]);
    byte unsigned bytes[$];
    config_bytes(writes, bytes);
    foreach (bytes[i]) begin
      @(posedge clk_core);
      #2;
      if (i == 0) packet_start = cycle;
      pkt_in_frame = 1'b1;
      pkt_in_data = bytes[i];
    end
    @(posedge clk_core);
    #2;
    pkt_in_frame = 1'b0;
    repeat (2 * writes.size() + 4) @(posedge clk_core);
  endtask

  function automatic write_t slot_write(int partition, int slot, logic [3:0] index, logic [31:0] data);
    write_t w;
    w.addr = {2'b00, 2'(partition), 5'b0, 3'(slot), index};
    w.data = data;
    return w;
  endfunction

  function automatic write_t top_write(logic [11:0] index, logic [31:0] data);
    write_t w;
    w.addr = {TARGET_TOP, index};
    w.data = data;
    return w;
  endfunction

  // Code state word: chip index with G1 and G2 all ones.
  function automatic logic [31:0] code_state(int chip);
    return {2'b00, 10'h3FF, 10'h3FF, 10'(chip)};
  endfunction

  // PACKETS OUT
  typedef struct {
    bit          first;
    int          partition;
    int          slot;
    int          prn;
    int          record_block;
    int          block;
    int          pace;
    int          lost;
    int          sum;
    int          slips;
  } meas_t;

  meas_t packets[$];
  byte unsigned rx_bytes[$];

  always @(posedge pkt_out_clk) begin
    if (pkt_out_frame) begin
      rx_bytes.push_back(pkt_out_data);
    end else if (rx_bytes.size() != 0) begin
      take_packet();
      rx_bytes.delete();
    end
  end

  task automatic take_packet();
    logic [63:0] words[7];
    byte unsigned body[$];
    logic [15:0] crc;
    meas_t m;
    if (rx_bytes.size() != 60 || rx_bytes[0] != PKT_TYPE_MEAS || rx_bytes[1] != MEAS_PAYLOAD_BYTES) begin
      fail($sformatf("measurement packet of %0d bytes, type %02x", rx_bytes.size(), rx_bytes[0]));
      return;
    end
    for (int i = 0; i < 58; i++) begin
      body.push_back(rx_bytes[i]);
    end
    crc = crc16(body);
    if (crc != {rx_bytes[58], rx_bytes[59]}) begin
      fail("measurement packet CRC");
      return;
    end
    for (int w = 0; w < 7; w++) begin
      for (int k = 0; k < 8; k++) begin
        words[w] = {words[w][55:0], rx_bytes[2 + 8 * w + k]};
      end
    end
    m.first = words[0][63];
    m.slot = int'(words[0][62:60]);
    m.prn = int'(words[0][59:54]);
    m.record_block = int'(words[0][53:30]);
    m.partition = int'(words[5][63:62]);
    m.pace = int'(words[5][61:60]);
    m.lost = int'(words[5][59:58]);
    m.block = int'(words[5][55:32]);
    m.sum = $signed(words[5][31:0]);
    m.slips = int'($signed(words[6][31:16]));
    packets.push_back(m);
  endtask

  // STATUS WORD RUNS
  // Expected slip count after each block, from the inserted samples alone:
  // the translated stream's readable count leads the direct one by exactly
  // the inserted samples less the slips so far, and a start with a lead of
  // 4 or more drops one sample (specification, Block timing).
  int expected_slips[];

  function automatic void plan_slips(int blocks);
    int count = 0;
    int lead;
    expected_slips = new[blocks];
    for (int b = 0; b < blocks; b++) begin
      lead = (insert_pairs ? 2 * (b / 2 + 1) : 0) - count;
      if (lead >= 4) begin
        count++;
      end else if (lead <= -4) begin
        count--;
      end
      expected_slips[b] = count;
    end
  endfunction

  // Slot 0 of every engine at 1023/1024 chip a sample: all eight lag
  // intervals end every 16 blocks in the same block, and their records queue
  // at the measurement path across the next block start.
  task automatic configure_status();
    write_t writes[$];
    for (int p = 0; p < CORRS; p++) begin
      for (int e = 0; e < ENGINES; e++) begin
        writes = {};
        writes.push_back(slot_write(p, 4 * e, SEED_PRN, 32'(2 * p + e + 1)));
        writes.push_back(slot_write(p, 4 * e, SEED_DCO_RATE, 32'hFFC0_0000));
        writes.push_back(slot_write(p, 4 * e, SEED_DCO_STATE, code_state(0)));
        writes.push_back(slot_write(p, 4 * e, SEED_TCO_STATE, code_state(0)));
        writes.push_back(slot_write(p, 4 * e, SEED_START_BLOCK, 32'd0));
        writes.push_back(slot_write(p, 4 * e, SEED_COMMIT, 32'd1));
        send_packet(writes);
      end
    end
    writes = {};
    writes.push_back(top_write(REG_SLOT_ENABLE, 32'h1111_1111));
    send_packet(writes);
  endtask

  task automatic check_status();
    int checked = 0;
    int wrong_sum = 0;
    int wrong_slips = 0;
    int slip_blocks = 0;
    longint expected_sum;
    int probe_late;
    // A probe: the expected figures are those of the block before, which
    // every packet must then fail.
    probe_late = $test$plusargs("probe_late") ? 1 : 0;
    foreach (packets[i]) begin
      meas_t m = packets[i];
      if (m.block >= expected_slips.size() || m.block < probe_late) begin
        fail($sformatf("packet %0d names block %0d, outside the blocks planned", i, m.block));
        continue;
      end
      checked++;
      m.block -= probe_late;
      expected_sum = longint'(offset_cycles) * (m.block + 1);
      if (m.pace != PACE_DIRECT || m.lost != 0) begin
        fail($sformatf("packet %0d block %0d: pacing %0d, lost %b with both streams running", i, m.block, m.pace, 2'(m.lost)));
      end
      // With slips the two end words of a block lie words apart, and their
      // arrival cycles then depend on the capture's latency, which the
      // documents do not give, so the sum is checked in the runs without.
      if (!insert_pairs && longint'(m.sum) != expected_sum) begin
        wrong_sum++;
        fail($sformatf("packet %0d names block %0d with sum %0d, expected %0d (blocks 0 to %0d at %0d each)",
                       i, m.block, m.sum, expected_sum, m.block, offset_cycles));
      end
      if (m.slips != expected_slips[m.block]) begin
        wrong_slips++;
        fail($sformatf("packet %0d names block %0d with slip count %0d, expected %0d (%0d after block %0d)",
                       i, m.block, m.slips, expected_slips[m.block],
                       (m.block > 0) ? expected_slips[m.block - 1] : 0, m.block - 1));
      end
      if (m.block > 0 && expected_slips[m.block] != expected_slips[m.block - 1]) begin
        slip_blocks++;
      end
    end
    $display("%0d packets checked, %0d name a block with a slip, %0d wrong sums, %0d wrong slip counts",
             checked, slip_blocks, wrong_sum, wrong_slips);
    if (checked < 60) begin
      fail($sformatf("only %0d packets arrived", checked));
    end
    if (insert_pairs && expected_slips[run_blocks - 1] < run_blocks / 4) begin
      fail("the plan has too few slips");
    end
  endtask

  // SEED LOAD RUN
  // Time to the partition's port is taken from the pass start of slot 0
  // there, which follows the block start by the fixed broadcast latency.
  int block_seen = -1;
  longint pass_cycle[int];

  // PARTITION 0 RESET AND SLOT RULE
  // Between passes bc_slot must name the slot of the next pass, 0 after a
  // reset, which is checked at partition 0's port before every pass.
  bit         check_rule = 1'b0;
  int         rule_passes = 0;
  int         rule_wrong = 0;
  bit         gap_seen = 1'b0;
  bit         gap_mixed = 1'b0;
  logic [1:0] gap_slot;
  logic       array_rst_prev = 1'b0;
  longint     fall_cycle = -1;
  longint     rise_cycle = -1;       // first cycle with rst_n high
  longint     slot_one_cycle[int];

  function void watch_partition();
    if (!u_chip.u_corr0.rst_n && array_rst_prev) fall_cycle = cycle;
    if (u_chip.u_corr0.rst_n && !array_rst_prev) rise_cycle = cycle;
    array_rst_prev = u_chip.u_corr0.rst_n;

    if (u_chip.u_corr0.bc_valid && u_chip.u_corr0.bc_first && u_chip.u_corr0.bc_slot == 2'd1) begin
      slot_one_cycle[int'(u_chip.u_corr0.bc_block)] = cycle;
    end

    if (!u_chip.u_corr0.bc_valid) begin
      if (gap_seen && u_chip.u_corr0.bc_slot != gap_slot) gap_mixed = 1'b1;
      gap_seen = 1'b1;
      gap_slot = u_chip.u_corr0.bc_slot;
    end else if (u_chip.u_corr0.bc_first) begin
      if (gap_seen && check_rule) begin
        rule_passes++;
        if (gap_mixed || gap_slot != u_chip.u_corr0.bc_slot) begin
          rule_wrong++;
          if (rule_wrong <= 3) begin
            $display("ERROR bc_slot was %0d at the end of the gap before the pass of slot %0d in block %0d (changed within the gap: %0d)",
                     gap_slot, u_chip.u_corr0.bc_slot, u_chip.u_corr0.bc_block, gap_mixed);
          end
        end
      end
      gap_seen = 1'b0;
      gap_mixed = 1'b0;
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (u_chip.u_corr0.bc_first && u_chip.u_corr0.bc_slot == 2'd0 && u_chip.u_corr0.bc_valid) begin
      block_seen = int'(u_chip.u_corr0.bc_block);
      pass_cycle[block_seen] = cycle;
    end
    watch_partition();
    watch_moments();
  end

  longint write_cycle[logic [15:0]];
  logic [31:0] enable_prev = '0;
  longint enable_cycle = -1;

  always @(posedge clk_core) begin
    if (u_chip.u_corr0.cfg_valid) begin
      write_cycle[{4'd0, u_chip.u_corr0.cfg_addr}] = cycle;
    end
    if (u_chip.u_seq.slot_enable != enable_prev) begin
      enable_cycle = cycle;
    end
    enable_prev = u_chip.u_seq.slot_enable;
  end

  task automatic wait_block(int block);
    while (block_seen < block) begin
      @(posedge clk_core);
    end
  endtask

  // Eight chips left before the epoch at a quarter chip a sample put it at
  // sample 31 of the load pass, so the first lag interval ends, and the
  // first record is named, in the block that loads.
  function automatic void seed_writes(ref write_t writes[$], input int slot, input int prn);
    writes.push_back(slot_write(0, slot, SEED_PRN, 32'(prn)));
    writes.push_back(slot_write(0, slot, SEED_DCO_RATE, 32'h4000_0000));
    writes.push_back(slot_write(0, slot, SEED_DCO_STATE, code_state(1015)));
    writes.push_back(slot_write(0, slot, SEED_TCO_STATE, code_state(1015)));
  endfunction

  int commit_block;
  int enable_block;

  task automatic run_seed_loads();
    write_t writes[$];
    longint lead;
    longint sent;

    // Calibration of the delay from a packet's first byte to its last write
    // at the partition, on a packet of the same length.
    writes = {};
    writes.push_back(top_write(REG_SLOT_ENABLE, 32'h0000_0001));
    send_packet(writes);
    writes = {};
    writes.push_back(slot_write(0, 0, SEED_DCA_RATE, 32'd0));
    writes.push_back(slot_write(0, 0, SEED_DCA_PHASE, 32'd0));
    sent = cycle;
    send_packet(writes);
    repeat (40) @(posedge clk_core);
    lead = write_cycle[{4'd0, 5'b0, 3'd0, SEED_DCA_PHASE}] - sent;
    $display("a packet of two writes reaches the partition %0d cycles after its first byte", lead);

    // START_BLOCK n + 1 and COMMIT in one packet, 100 cycles into block n
    writes = {};
    seed_writes(writes, 0, 5);
    send_packet(writes);
    commit_block = ((block_seen < 0) ? 0 : block_seen) + 4;
    wait_block(commit_block);
    repeat (100 - lead) @(posedge clk_core);
    writes = {};
    writes.push_back(slot_write(0, 0, SEED_START_BLOCK, 32'(commit_block + 1)));
    writes.push_back(slot_write(0, 0, SEED_COMMIT, 32'd1));
    send_packet(writes);
    repeat (40) @(posedge clk_core);
    lead = write_cycle[{4'd0, 5'b0, 3'd0, SEED_COMMIT}] - pass_cycle[commit_block];
    $display("COMMIT for block %0d reached partition 0 %0d cycles after slot 0's pass of block %0d began",
             commit_block + 1, lead, commit_block);
    if (lead < 80 || lead > 150) begin
      fail("COMMIT stimulus is not 100 cycles into the block");
    end

    // SLOT_ENABLE into engine 1, idle until then, early in block n
    enable_block = commit_block + 6;
    writes = {};
    seed_writes(writes, 4, 7);
    writes.push_back(slot_write(0, 4, SEED_START_BLOCK, 32'(enable_block + 1)));
    writes.push_back(slot_write(0, 4, SEED_COMMIT, 32'd1));
    send_packet(writes);
    wait_block(enable_block);
    if (u_chip.u_corr0.eng_en[1]) begin
      fail("engine 1 of partition 0 runs before its slot is enabled");
    end
    repeat (70) @(posedge clk_core);
    writes = {};
    writes.push_back(top_write(REG_SLOT_ENABLE, 32'h0000_0011));
    send_packet(writes);
    repeat (40) @(posedge clk_core);
    lead = enable_cycle - pass_cycle[enable_block];
    $display("SLOT_ENABLE bit 4 for block %0d took effect %0d cycles after slot 0's pass of block %0d began",
             enable_block + 1, lead, enable_block);
    if (lead < 60 || lead > 200) begin
      fail("SLOT_ENABLE stimulus is not early in the block");
    end

    wait_block(enable_block + 6);
    repeat (2000) @(posedge clk_core);
  endtask

  function automatic void check_first_record(string name, int slot, int prn, int load_block);
    foreach (packets[i]) begin
      if (packets[i].partition == 0 && packets[i].slot == slot && packets[i].first) begin
        if (packets[i].prn != prn || packets[i].record_block != load_block) begin
          fail($sformatf("%s: first record of slot %0d has PRN %0d and names block %0d, expected PRN %0d, block %0d",
                         name, slot, packets[i].prn, packets[i].record_block, prn, load_block));
        end else begin
          $display("%s: first record of slot %0d has PRN %0d and names block %0d", name, slot, prn, load_block);
        end
        return;
      end
    end
    fail($sformatf("%s: no record from slot %0d", name, slot));
  endfunction

  // PARTITION RESET RUN
  // Every slot of partition 0 runs when an array reset ends between slot 0's
  // and slot 1's passes of block reset_block. The array reset is the only
  // soft reset that reaches a partition, and it resets all four, but only
  // partition 0 has slots. The passes of a block are 72 cycles apart, so the
  // 26 writes of the new sets cannot come between those two passes, and the
  // sets are for block reset_block + 2, with their last COMMIT about
  // COMMIT_LEAD cycles ahead of slot 1's pass.
  localparam int RELEASE_AIM = 65;   // first cycle with rst_n high, from slot 0's bc_first
  localparam int COMMIT_LEAD = 75;
  localparam int NEW_PRN = 20;

  int old_block;
  int reset_block;
  int load_block;

  function automatic void full_set(ref write_t writes[$], input int slot, input int prn,
                                   input logic [31:0] code_rate, input int chip, input int start);
    writes.push_back(slot_write(0, slot, SEED_PRN, 32'(prn)));
    writes.push_back(slot_write(0, slot, SEED_DCA_RATE, 32'(prn) << 12));
    writes.push_back(slot_write(0, slot, SEED_DCA_PHASE, 32'(prn) << 24));
    writes.push_back(slot_write(0, slot, SEED_DCO_RATE, code_rate));
    writes.push_back(slot_write(0, slot, SEED_DCO_FRAC, 32'd0));
    writes.push_back(slot_write(0, slot, SEED_DCO_STATE, code_state(chip)));
    writes.push_back(slot_write(0, slot, SEED_TCA_OFFSET, -(32'(prn) << 10)));
    writes.push_back(slot_write(0, slot, SEED_TCA_PHASE, 32'(prn) << 20));
    writes.push_back(slot_write(0, slot, SEED_TCO_FRAC, 32'd0));
    writes.push_back(slot_write(0, slot, SEED_TCO_STATE, code_state(chip)));
    writes.push_back(slot_write(0, slot, SEED_WINDOW, 32'd0));
    writes.push_back(slot_write(0, slot, SEED_START_BLOCK, 32'(start)));
  endfunction

  task automatic send_writes(write_t writes[$]);
    write_t chunk[$];
    foreach (writes[i]) begin
      chunk.push_back(writes[i]);
      if (chunk.size() == 8 || i == writes.size() - 1) begin
        send_packet(chunk);
        chunk = {};
      end
    end
  endtask

  // Waits for the pkt_in_clk falling edge ahead of the one at which a
  // packet's first byte should go out.
  task automatic wait_packet_start(longint target);
    while (cycle + 2 < target) @(negedge pkt_in_clk);
  endtask

  task automatic run_partition_reset();
    write_t writes[$];
    write_t fresh[$];
    longint reset_delay;
    longint write_delay;
    longint block_cycles;
    longint target;
    longint lead;
    int     slot;

    // Calibration: an array reset, then a packet of two writes
    writes = {};
    writes.push_back(top_write(REG_SOFT_RESET, 32'h4));
    send_packet(writes);
    repeat (60) @(posedge clk_core);
    reset_delay = rise_cycle - packet_start;
    $display("an array reset ends %0d cycles after its packet's first byte, after %0d cycles low",
             reset_delay, rise_cycle - fall_cycle);
    writes = {};
    writes.push_back(slot_write(0, 1, SEED_DCA_RATE, 32'd0));
    writes.push_back(slot_write(0, 5, SEED_DCA_RATE, 32'd0));
    send_packet(writes);
    repeat (40) @(posedge clk_core);
    write_delay = write_cycle[{4'd0, 5'b0, 3'd5, SEED_DCA_RATE}] - packet_start;
    $display("a packet of two writes reaches the partition %0d cycles after its first byte", write_delay);

    // Old sets at 1023/1024 chip a sample, a code period being 16 blocks.
    // Slot s starts 8 + 128s chips before the epoch, so its lag intervals
    // end in blocks old_block + 2s + 16j.
    writes = {};
    writes.push_back(top_write(REG_SLOT_ENABLE, 32'h0000_00FF));
    send_packet(writes);
    old_block = ((block_seen < 0) ? 0 : block_seen) + 10;
    writes = {};
    for (slot = 0; slot < SLOTS; slot++) begin
      full_set(writes, slot, slot + 1, 32'hFFC0_0000, 1015 - 128 * slot, old_block);
      writes.push_back(slot_write(0, slot, SEED_COMMIT, 32'd1));
    end
    send_writes(writes);
    if (block_seen >= old_block) begin
      fail($sformatf("the old sets were written by block %0d, after their start block %0d", block_seen, old_block));
    end

    // Array reset placed from the spacing of the two blocks before
    reset_block = old_block + 20;
    load_block = reset_block + 2;
    wait_block(reset_block - 1);
    block_cycles = pass_cycle[reset_block - 1] - pass_cycle[reset_block - 2];
    wait_packet_start(pass_cycle[reset_block - 1] + block_cycles + RELEASE_AIM - reset_delay);
    writes = {};
    writes.push_back(top_write(REG_SOFT_RESET, $test$plusargs("probe_no_reset") ? 32'h0 : 32'h4));
    send_packet(writes);

    // New sets for slot 1 of every engine, the COMMITs in a packet of their own
    fresh = {};
    for (int e = 0; e < ENGINES; e++) begin
      full_set(fresh, 4 * e + 1, NEW_PRN + e, 32'h4000_0000, 1015, load_block);
    end
    send_writes(fresh);
    while (!slot_one_cycle.exists(reset_block)) @(posedge clk_core);
    target = slot_one_cycle[reset_block] + 2 * block_cycles - COMMIT_LEAD - write_delay;
    if (cycle + 2 >= target) begin
      fail($sformatf("the new sets' registers are written too late for block %0d", load_block));
    end
    wait_packet_start(target);
    writes = {};
    for (int e = 0; e < ENGINES; e++) begin
      writes.push_back(slot_write(0, 4 * e + 1, SEED_COMMIT, 32'd1));
      fresh.push_back(writes[e]);
    end
    send_packet(writes);

    // Stimulus as placed
    $display("partition 0 released %0d cycles after slot 0's first sample of block %0d, %0d before slot 1's",
             rise_cycle - pass_cycle[reset_block], reset_block, slot_one_cycle[reset_block] - rise_cycle);
    if (rise_cycle <= pass_cycle[reset_block] + 63 || rise_cycle >= slot_one_cycle[reset_block]) begin
      fail($sformatf("the array reset does not end between slot 0's and slot 1's passes of block %0d", reset_block));
    end
    if (rise_cycle - fall_cycle < 16) begin
      fail($sformatf("the array reset lasted %0d cycles", rise_cycle - fall_cycle));
    end
    wait_block(load_block);
    repeat (80) @(posedge clk_core);
    foreach (fresh[i]) begin
      if (write_cycle[{4'd0, fresh[i].addr[11:0]}] <= rise_cycle) begin
        fail($sformatf("write to %03x reached the partition before its reset ended", fresh[i].addr[11:0]));
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      lead = slot_one_cycle[load_block] - write_cycle[{4'd0, 5'b0, 3'(4 * e + 1), SEED_COMMIT}];
      $display("COMMIT of engine %0d's slot 1 reached partition 0 %0d cycles before slot 1's pass of block %0d",
               e, lead, load_block);
      if (lead < 60 || lead > 100) begin
        fail("COMMIT stimulus is not 60 to 100 cycles ahead of the pass");
      end
    end

    // Every old slot would have ended a lag interval since the reset.
    wait_block(reset_block + 17);
    repeat (2000) @(posedge clk_core);
  endtask

  function automatic void check_partition_reset();
    int old_records[SLOTS];
    int old_after = 0;
    int others = 0;
    bit new_seen[ENGINES];
    foreach (packets[i]) begin
      meas_t m = packets[i];
      int    engine = m.slot / 4;
      if (m.partition != 0) begin
        others++;
        fail($sformatf("record of partition %0d, which has no slots", m.partition));
      end else if (m.record_block < reset_block) begin
        if (m.prn == m.slot + 1) begin
          old_records[m.slot]++;
        end else begin
          others++;
          fail($sformatf("record of slot %0d with PRN %0d names block %0d, before the reset", m.slot, m.prn, m.record_block));
        end
      end else if (m.slot % 4 == 1 && m.prn == NEW_PRN + engine && m.record_block >= load_block) begin
        if (!new_seen[engine]) begin
          new_seen[engine] = 1'b1;
          if (!m.first || m.record_block != load_block) begin
            fail($sformatf("first record of slot %0d after the reset names block %0d with the first flag %0d, expected block %0d and 1",
                           m.slot, m.record_block, m.first, load_block));
          end else begin
            $display("after the reset: first record of slot %0d has PRN %0d, the first flag, and names block %0d",
                     m.slot, m.prn, m.record_block);
          end
        end
      end else begin
        if (m.prn == m.slot + 1) old_after++;
        else others++;
        fail($sformatf("record of slot %0d with PRN %0d names block %0d, after the reset in block %0d",
                       m.slot, m.prn, m.record_block, reset_block));
      end
    end
    $display("%0d records of the old sets name block %0d or later, %0d other records out of place",
             old_after, reset_block, others);
    for (int slot = 0; slot < SLOTS; slot++) begin
      check_first_record("old set", slot, slot + 1, old_block + 2 * slot);
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (!new_seen[e]) fail($sformatf("no record of the new set in slot %0d", 4 * e + 1));
    end
    $display("bc_slot checked before %0d passes, %0d gaps named another slot", rule_passes, rule_wrong);
    if (rule_wrong > 0) begin
      fail($sformatf("bc_slot did not name the next pass in %0d gaps", rule_wrong));
    end
    if (rule_passes < 4 * (reset_block + 10)) begin
      fail($sformatf("bc_slot checked before only %0d passes", rule_passes));
    end
  endfunction

  // CAPTURE RESET MOMENTS
  // SOFT_RESET writes are aimed at the first read of a pass. A reset meets
  // that read when the edge that issues it is also the first edge of the
  // capture reset pulse, and those resets are counted. Lost streams are
  // judged at partition 0's port, which a read's sample reaches three cycles
  // after the seq_lost that goes with its issue.
  localparam int LOST_LEAD = 3;
  localparam int TIMER_CYCLES = 320;
  localparam int FOUND_LIMIT = 4000;

  bit         moments_on = 1'b0;
  bit         scan_on = 1'b0;
  logic [1:0] trial_streams = 2'b00;
  logic [1:0] pulse_prev = 2'b00;
  logic [1:0] pulse_streams = 2'b00;
  logic [1:0] lost_prev = 2'b00;
  logic [1:0] lost_lead[LOST_LEAD];
  longint     pulse_cycle = -1;        // first cycle of the latest pulse
  longint     pass_read_cycle = -1;    // latest first read of a block's first pass
  longint     aim_cycle = -1;
  int         aim_pass = 0;
  longint     lost_rise[2] = '{-1, -1};
  bit         other_lost = 1'b0;
  longint     block_start_port = -1;   // pass 0 at the port, latest and the one before
  longint     block_start_before = -1;
  logic [1:0] block_start_lost = 2'b00;
  int         resets_seen = 0;
  int         resets_met = 0;
  int         met_pass[4] = '{0, 0, 0, 0};
  int         offsets[int];            // pulse start less the aimed cycle
  longint     reset_delay = 40;        // packet's first byte to the pulse, measured at every reset

  bit         have_sample[2] = '{1'b0, 1'b0};
  bit         cleared[2] = '{1'b0, 1'b0};
  logic [7:0] last_sample[2];
  int         zero_checked[2] = '{0, 0};
  int         lost_wrong = 0;
  bit         swap_lost = 1'b0;
  int         live_seen[2] = '{0, 0};
  int         live_nonzero[2] = '{0, 0};
  int         live_followed[2] = '{0, 0};

  function automatic logic [7:0] next_sample(int stream, logic [7:0] value);
    return (stream == 0) ? value * 8'd5 + 8'd17 : value * 8'd13 + 8'd7;
  endfunction

  // While lost, a stream is broadcast as zero. Otherwise every sample of a
  // pass after its first follows the pin sequence, except in the scan
  // configuration, where the memories are off and the port shows what the
  // macro last read.
  //
  // The reset also clears the capture's read register, which can zero the
  // port a cycle or two before the lost mark arrives there. In those cycles
  // a sample may be zero or still live, but never live again after a zero.
  function automatic void judge_sample(int stream, logic [7:0] value, logic first, logic lost, logic settling);
    string name = (stream == 0) ? "direct" : "translated";
    if (lost || (settling && value == 8'd0)) begin
      zero_checked[stream]++;
      if (value != 8'd0) begin
        lost_wrong++;
        fail($sformatf("%s sample %02x at partition 0 in cycle %0d while the stream is lost", name, value, cycle));
      end
      have_sample[stream] = 1'b0;
      cleared[stream] = settling;
      return;
    end
    if (cleared[stream]) begin
      fail($sformatf("%s sample %02x at partition 0 in cycle %0d after the reset had zeroed the stream", name, value, cycle));
    end
    live_seen[stream]++;
    if (value != 8'd0) begin
      live_nonzero[stream]++;
    end
    if (!scan_on && !first && have_sample[stream]) begin
      if (value != next_sample(stream, last_sample[stream])) begin
        fail($sformatf("%s sample %02x at partition 0 in cycle %0d after %02x, expected %02x",
                       name, value, cycle, last_sample[stream], next_sample(stream, last_sample[stream])));
      end else begin
        live_followed[stream]++;
      end
    end
    have_sample[stream] = 1'b1;
    last_sample[stream] = value;
  endfunction

  function void watch_moments();
    logic [1:0] pulse;
    logic [1:0] lost;
    logic [1:0] lost_port;
    logic [1:0] settling;
    if (!moments_on) return;
    pulse = u_chip.u_seq.cap_reset;
    lost = u_chip.u_seq.seq_lost;

    // Pulse starts
    if ((pulse & ~pulse_prev) != 2'b00) begin
      pulse_cycle = cycle;
      pulse_streams = pulse & ~pulse_prev;
      resets_seen++;
      if (cycle == aim_cycle) begin
        $display("capture reset %0d (streams %b) starts in cycle %0d, aimed at the edge that issues pass %0d's first read",
                 resets_seen, pulse_streams, cycle, aim_pass);
      end
    end
    pulse_prev = pulse;

    // First reads
    if (u_chip.u_seq.rd_first) begin
      if (u_chip.u_seq.iss_slot == 2'd0) begin
        pass_read_cycle = cycle;
      end
      if (pulse_cycle == cycle - 1) begin
        resets_met++;
        met_pass[u_chip.u_seq.iss_slot]++;
        $display("reset %0d (streams %b) met the first read of pass %0d in cycle %0d",
                 resets_seen, pulse_streams, u_chip.u_seq.iss_slot, cycle);
      end
    end

    // Lost marks
    for (int s = 0; s < 2; s++) begin
      if (lost[s] && !lost_prev[s]) lost_rise[s] = cycle;
    end
    lost_prev = lost;
    if ((lost & ~trial_streams) != 2'b00) other_lost = 1'b1;

    // Partition port
    lost_port = swap_lost ? {lost_lead[LOST_LEAD - 1][0], lost_lead[LOST_LEAD - 1][1]} : lost_lead[LOST_LEAD - 1];
    for (int k = LOST_LEAD - 1; k > 0; k--) begin
      lost_lead[k] = lost_lead[k - 1];
    end
    lost_lead[0] = lost;
    if (u_chip.u_corr0.bc_valid) begin
      if (u_chip.u_corr0.bc_first && u_chip.u_corr0.bc_slot == 2'd0) begin
        block_start_before = block_start_port;
        block_start_port = cycle;
        block_start_lost = lost_port;
      end
      settling = (cycle > pulse_cycle && cycle <= pulse_cycle + LOST_LEAD) ? pulse_streams : 2'b00;
      judge_sample(0, u_chip.u_corr0.bc_direct, u_chip.u_corr0.bc_first, lost_port[0], settling[0]);
      judge_sample(1, u_chip.u_corr0.bc_translated, u_chip.u_corr0.bc_first, lost_port[1], settling[1]);
    end
  endfunction

  task automatic next_cycle();
    @(posedge clk_core);
    #1;
  endtask

  task automatic wait_found(logic [1:0] streams, output bit found);
    int limit = FOUND_LIMIT;
    while ((u_chip.u_seq.seq_lost & streams) != 2'b00 && limit > 0) begin
      next_cycle();
      limit--;
    end
    found = (u_chip.u_seq.seq_lost & streams) == 2'b00;
  endtask

  // One write of SOFT_RESET, aimed shift cycles after the cycle that issues
  // the first read of the given pass in the next block.
  task automatic reset_trial(logic [3:0] value, int pass, int shift);
    write_t     writes[$];
    logic [1:0] streams = value[1:0];
    int         other = streams[0] ? 1 : 0;
    longint     mark;
    longint     hazard;
    longint     start;
    longint     spacing;
    int         limit;
    int         zeros[2];
    int         followed_other;
    int         seen[2];
    int         followed[2];
    bit         found;

    wait_found(2'b11, found);
    if (!found) begin
      fail("a stream is still lost before the next reset");
      return;
    end
    mark = pass_read_cycle;
    limit = 2 * TIMER_CYCLES;
    while (pass_read_cycle == mark && limit > 0) begin
      next_cycle();
      limit--;
    end
    if (pass_read_cycle == mark) begin
      fail("no block starts before the next reset");
      return;
    end
    hazard = pass_read_cycle + PASS_CYCLES * pass - 1;
    aim_cycle = hazard;
    aim_pass = pass;
    trial_streams = streams;
    other_lost = 1'b0;
    writes.push_back(top_write(REG_SOFT_RESET, 32'(value)));
    if (scan_on) begin
      while (cycle + 1 + reset_delay < hazard + shift) next_cycle();
      scan_send_packet(writes);
    end else begin
      while (cycle + 3 + reset_delay < hazard + shift) @(negedge pkt_in_clk);
      send_packet(writes);
    end
    limit = 200;
    while (pulse_cycle < packet_start && limit > 0) begin
      next_cycle();
      limit--;
    end
    if (pulse_cycle < packet_start) begin
      fail($sformatf("no capture reset pulse after the SOFT_RESET write of %0x", value));
      return;
    end
    start = pulse_cycle;
    reset_delay = start - packet_start;
    offsets[int'(start - hazard)]++;
    if (pulse_streams != streams) begin
      fail($sformatf("SOFT_RESET %0x started capture resets %b", value, pulse_streams));
    end
    for (int s = 0; s < 2; s++) begin
      zeros[s] = zero_checked[s];
    end
    followed_other = live_followed[other];

    // Marked lost at once
    repeat (3) next_cycle();
    for (int s = 0; s < 2; s++) begin
      if (streams[s] && (lost_rise[s] < start || lost_rise[s] > start + 2)) begin
        fail($sformatf("stream %0d not marked lost within two cycles of its reset pulse in cycle %0d", s, start));
      end
    end

    // With both lost the next block waits for the timer.
    if (streams == 2'b11) begin
      limit = 2 * TIMER_CYCLES;
      while (block_start_port <= start && limit > 0) begin
        next_cycle();
        limit--;
      end
      spacing = block_start_port - block_start_before;
      if (spacing != TIMER_CYCLES) begin
        fail($sformatf("the first block after both capture resets in cycle %0d starts %0d cycles after the one before",
                       start, spacing));
      end
      if (scan_on && block_start_lost != 2'b00) begin
        fail($sformatf("streams %b still lost at the block after the reset in cycle %0d", block_start_lost, start));
      end
    end

    // Found again
    wait_found(streams, found);
    if (!found) begin
      fail($sformatf("streams %b not found again within %0d cycles of the reset in cycle %0d", streams, FOUND_LIMIT, start));
      return;
    end
    for (int s = 0; s < 2; s++) begin
      if (streams[s] && zero_checked[s] == zeros[s]) begin
        fail($sformatf("no sample of stream %0d judged while lost after the reset in cycle %0d", s, start));
      end
    end
    if (streams != 2'b11) begin
      if (other_lost) begin
        fail($sformatf("stream %0d lost during the reset of the other in cycle %0d", other, start));
      end
      if (live_followed[other] - followed_other < BLOCK_SAMPLES - 1) begin
        fail($sformatf("stream %0d ran only %0d samples while the other was lost", other, live_followed[other] - followed_other));
      end
    end

    // A whole pass live again
    for (int s = 0; s < 2; s++) begin
      seen[s] = live_seen[s];
      followed[s] = live_followed[s];
    end
    limit = 2 * TIMER_CYCLES;
    while (limit > 0 && ((streams[0] && live_seen[0] - seen[0] < BLOCK_SAMPLES)
                         || (streams[1] && live_seen[1] - seen[1] < BLOCK_SAMPLES))) begin
      next_cycle();
      limit--;
    end
    for (int s = 0; s < 2; s++) begin
      if (streams[s] && (live_seen[s] - seen[s] < BLOCK_SAMPLES
                         || (!scan_on && live_followed[s] - followed[s] < BLOCK_SAMPLES - 1))) begin
        fail($sformatf("stream %0d has no whole live pass after it was found again (reset in cycle %0d)", s, start));
      end
    end
  endtask

  task automatic reset_sweep(logic [3:0] value, int shifts[$]);
    foreach (shifts[i]) begin
      for (int pass = 1; pass < 4; pass++) begin
        reset_trial(value, pass, shifts[i]);
      end
    end
  endtask

  task automatic run_reset_moments();
    moments_on = 1'b1;
    wait_block(2);

    // A probe: with the lost flags of the two streams swapped at the port,
    // one direct reset must fail the zero check.
    if ($test$plusargs("probe_swap_lost")) begin
      swap_lost = 1'b1;
      reset_trial(4'h1, 1, -20);
      return;
    end

    reset_sweep(4'h1, '{-2, -1, 0, 1});
    reset_sweep(4'h2, '{-2, -1, 0, 1});
    reset_sweep(4'h3, '{-2, -1, 0, 1});
  endtask

  // The macros are off in the scan configuration and hold their last read,
  // so the chip first runs a few blocks in the functional mode. Otherwise
  // the port would show zero throughout and the lost checks could not fail.
  task automatic run_reset_scan();
    int nonzero[2];
    wait_block(2);
    next_cycle();
    rst_n = 1'b0;
    repeat (8) next_cycle();
    test_mode = 1'b1;
    block_seen = -1;
    rst_n = 1'b1;
    wait_block(2);
    moments_on = 1'b1;
    scan_on = 1'b1;
    reset_delay = 21;
    for (int s = 0; s < 2; s++) begin
      nonzero[s] = live_nonzero[s];
    end
    reset_sweep(4'hF, '{-2, -1, 0, 1, 2});
    for (int s = 0; s < 2; s++) begin
      if (live_nonzero[s] == nonzero[s]) begin
        fail($sformatf("stream %0d shows only zero at partition 0 in the scan configuration", s));
      end
    end
  endtask

  function automatic void check_reset_moments();
    string spread = "";
    int    keys[$];
    foreach (offsets[k]) begin
      keys.push_back(k);
    end
    keys.sort();
    foreach (keys[i]) begin
      spread = {spread, $sformatf(" %0d:%0d", keys[i], offsets[keys[i]])};
    end
    $display("a capture reset pulse starts %0d cycles after its packet's first byte", reset_delay);
    $display("pulse starts against the aimed first-read cycle (offset:count):%s", spread);
    $display("%0d capture resets, %0d met the first read of a pass (passes 0 to 3: %0d %0d %0d %0d)",
             resets_seen, resets_met, met_pass[0], met_pass[1], met_pass[2], met_pass[3]);
    $display("samples judged while lost: %0d direct, %0d translated, %0d of them not zero; live samples that followed their stream: %0d direct, %0d translated",
             zero_checked[0], zero_checked[1], lost_wrong, live_followed[0], live_followed[1]);
    if (resets_met == 0) begin
      fail("no capture reset met the first read of a pass");
    end
  endfunction

  // MAIN
  initial begin
    if (!$value$plusargs("case=%s", run_case)) begin
      run_case = "slow";
    end
    offset_cycles = 0;
    insert_pairs = 1'b0;
    case (run_case)
      "slow": begin                   // 0.3% slow: blocks 320 or 321 cycles apart
        adc_period_ps = 39218;
        offset_cycles = 3;
        run_blocks = 330;
      end
      "fast": begin                   // 10% fast
        adc_period_ps = 35546;
        offset_cycles = 2;
        run_blocks = 330;
      end
      "slips": begin                  // translated 10% fast on average, 65/64 of the direct
        adc_period_ps = 36108;
        insert_pairs = 1'b1;
        run_blocks = 330;
      end
      "seed": begin                   // nominal
        adc_period_ps = 39100;
        run_blocks = 40;
      end
      "partition_reset_load": begin   // nominal
        adc_period_ps = 39100;
        run_blocks = 60;
        check_rule = 1'b1;
      end
      "capture_reset_moments": begin  // nominal
        adc_period_ps = 39100;
        offset_cycles = 2;
        run_blocks = 1;
      end
      "capture_reset_scan": begin     // nominal, then the scan configuration
        adc_period_ps = 39100;
        offset_cycles = 2;
        run_blocks = 1;
      end
      default: begin
        $display("unknown case %s", run_case);
        $finish;
      end
    endcase
    plan_slips(run_blocks + 64);

    #203.3;
    rst_n = 1'b1;
    repeat (12) @(posedge pkt_in_clk);

    if (run_case == "capture_reset_moments") begin
      run_reset_moments();
      check_reset_moments();
    end else if (run_case == "capture_reset_scan") begin
      run_reset_scan();
      check_reset_moments();
    end else if (run_case == "partition_reset_load") begin
      run_partition_reset();
      check_partition_reset();
    end else if (run_case == "seed") begin
      run_seed_loads();
      check_first_record("START_BLOCK and COMMIT 100 cycles into the block before", 0, 5, commit_block + 1);
      check_first_record("SLOT_ENABLE into a stopped engine in the block before", 4, 7, enable_block + 1);
    end else begin
      configure_status();
      wait (direct_edges >= 64 * run_blocks);
      repeat (1500) @(posedge clk_core);
      check_status();
    end

    $display("%0d measurement packets, %0d errors", packets.size(), errors);
    if (errors == 0) begin
      $display("PASS %s", run_case);
    end else begin
      $display("FAIL %s", run_case);
    end
    $finish;
  end

endmodule

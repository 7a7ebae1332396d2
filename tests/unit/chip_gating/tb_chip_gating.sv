// Chip-level checks of stopped engines and of seed loads beside running slots, at the pins alone.
`timescale 1ns/1ps
module tb_chip_gating;
  import ddt_pkg::*;

  // RUN SELECTION
  string run_case;
  int    stop_engine;          // engine whose slots are disabled in the stop case

  logic       clk_core = 1'b0;
  logic       adc_d_clk = 1'b0;
  logic       adc_t_clk = 1'b0;
  logic       pkt_in_clk = 1'b0;
  logic       rst_n = 1'b1;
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

  ddt_chip dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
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

  int errors = 0;
  int shown = 0;

  function automatic void fail(string text);
    errors++;
    if (shown < 12) begin
      $display("ERROR %s", text);
      shown++;
    end
  endfunction

  // WATCHDOG
  initial begin
    #5ms;
    $display("ERROR watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // ADC CLOCKS
  // Both clocks start after the reset, so sample k of either stream is its
  // clock's edge k + 3 (interface note, Samples), and block k holds the
  // direct samples 64k to 64k + 63.
  localparam int ADC_START_PS = 260001;
  localparam int ADC_PERIOD_PS = 39100;   // even, so that ADC edges (odd ps) never meet a core edge (even ps)
  int direct_edges = 0;
  bit adc_run = 1'b0;
  int translated_period_ps = ADC_PERIOD_PS;   // a multiple of 4 ps, for the same reason

  always @(posedge adc_d_clk) adc_d_data <= #5 adc_d_data * 8'd5 + 8'd17;
  always @(posedge adc_t_clk) adc_t_data <= #3 adc_t_data * 8'd13 + 8'd7;

  initial begin : direct_clock
    wait (adc_run);
    #(ADC_START_PS * 1ps);
    forever begin
      adc_d_clk = 1'b1;
      direct_edges++;
      #((ADC_PERIOD_PS / 2) * 1ps);
      adc_d_clk = 1'b0;
      #((ADC_PERIOD_PS / 2) * 1ps);
    end
  end

  initial begin : translated_clock
    wait (adc_run);
    #((ADC_START_PS + 2 * 7820) * 1ps);
    forever begin
      adc_t_clk = 1'b1;
      #((translated_period_ps / 2) * 1ps);
      adc_t_clk = 1'b0;
      #((translated_period_ps / 2) * 1ps);
    end
  end

  // Block of the newest direct sample
  function automatic int direct_block();
    return (direct_edges < 3) ? -1 : (direct_edges - 3) / 64;
  endfunction

  task automatic wait_direct_block(int block);
    while (direct_block() < block) begin
      @(posedge adc_d_clk);
    end
  endtask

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

  task automatic send_packet(write_t writes[$]);
    byte unsigned bytes[$];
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
    @(negedge pkt_in_clk);
    foreach (bytes[i]) begin
      pkt_in_frame = 1'b1;
      pkt_in_data = bytes[i];
      @(negedge pkt_in_clk);
    end
    pkt_in_frame = 1'b0;
    repeat (3) @(negedge pkt_in_clk);
  endtask

  function automatic write_t slot_write(int partition, int slot, logic [3:0] index, logic [31:0] data);
    write_t w;
    w.addr = {2'b00, 2'(partition), 4'b0, 4'(slot), index};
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

  task automatic write_slot_enable(logic [31:0] value);
    write_t writes[$];
    writes.push_back(top_write(REG_SLOT_ENABLE, value));
    send_packet(writes);
  endtask

  // PACKETS OUT
  typedef struct {
    bit          first;
    int          partition;
    int          slot;
    int          prn;
    int          record_block;
    logic [63:0] beat[5];
    logic [63:0] status[2];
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
    m.slot = int'({words[4][32], words[0][62:60]});
    m.prn = int'(words[0][59:54]);
    m.record_block = int'(words[0][53:30]);
    m.partition = int'(words[5][63:62]);
    for (int b = 0; b < 5; b++) begin
      m.beat[b] = words[b];
    end
    m.status[0] = words[5];
    m.status[1] = words[6];
    packets.push_back(m);
  endtask

  // STOPPED ENGINE RUN
  // Slot 0 of every engine at 1023/1024 chip a sample ends a lag interval
  // every 16 blocks exactly. SLOT_ENABLE only gates clocks (interface note,
  // Top registers): once every slot of an engine is disabled its clock stops
  // between blocks, so the slot makes no record and its code stands still,
  // although its PRN is still set. When the bit is set again the slot goes
  // on from where it stopped, so its interval ends move by the number of
  // blocks that the engine missed. The stop is 40 blocks, which moves them
  // by 8 blocks within the 16, to tell a stopped code from a running one.
  localparam int INTERVAL_BLOCKS = 16;
  localparam int STOP_BLOCK = 24;
  localparam int STOP_BLOCKS = 40;
  localparam int RESUME_BLOCKS = 56;
  localparam int SETTLE_BLOCKS = 2;   // the write's block, and the gate closing between blocks

  function automatic int global_slot(int partition, int engine);
    return 8 * partition + 4 * engine;
  endfunction

  function automatic logic [31:0] enable_bits(bit engine0, bit engine1);
    logic [31:0] bits = '0;
    for (int p = 0; p < CORRS; p++) begin
      bits[global_slot(p, 0)] = engine0;
      bits[global_slot(p, 1)] = engine1;
    end
    return bits;
  endfunction

  task automatic configure_slots();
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
    write_slot_enable(enable_bits(1'b1, 1'b1));
  endtask

  function automatic int phase_of(int block, int first_block);
    return (block - first_block) % INTERVAL_BLOCKS;
  endfunction

  task automatic run_engine_stop();
    int resume_block;
    int blocks[CORRS][ENGINES][$];
    int first_block;
    int engine;
    int running;
    int late;
    int shift;
    string list;

    configure_slots();
    wait_direct_block(STOP_BLOCK);
    write_slot_enable(stop_engine == 0 ? enable_bits(1'b0, 1'b1) : enable_bits(1'b1, 1'b0));
    resume_block = STOP_BLOCK + STOP_BLOCKS;
    wait_direct_block(resume_block);
    write_slot_enable(enable_bits(1'b1, 1'b1));
    wait_direct_block(resume_block + RESUME_BLOCKS);
    repeat (3000) @(posedge clk_core);

    foreach (packets[i]) begin
      meas_t m = packets[i];
      engine = m.slot / 4;
      if (m.slot % 4 != 0 || engine >= ENGINES || m.prn != 2 * m.partition + engine + 1) begin
        fail($sformatf("record from partition %0d slot %0d with PRN %0d, which no seed set", m.partition, m.slot, m.prn));
      end else if (m.first != (blocks[m.partition][engine].size() == 0)) begin
        fail($sformatf("partition %0d engine %0d: record of block %0d has the first flag at %0b",
                       m.partition, engine, m.record_block, m.first));
      end else begin
        blocks[m.partition][engine].push_back(m.record_block);
      end
    end

    for (int p = 0; p < CORRS; p++) begin
      for (int e = 0; e < ENGINES; e++) begin
        list = "";
        foreach (blocks[p][e][i]) begin
          list = $sformatf("%s %0d", list, blocks[p][e][i]);
        end
        $display("partition %0d engine %0d: records of blocks%s", p, e, list);
        if (blocks[p][e].size() == 0 || blocks[p][e][0] >= STOP_BLOCK) begin
          fail($sformatf("partition %0d engine %0d: no record before block %0d", p, e, STOP_BLOCK));
          continue;
        end
        first_block = blocks[p][e][0];
        running = 0;
        late = 0;
        foreach (blocks[p][e][i]) begin
          int block = blocks[p][e][i];
          if (e != stop_engine || block <= STOP_BLOCK + SETTLE_BLOCKS) begin
            running++;
            if (phase_of(block, first_block) != 0) begin
              fail($sformatf("partition %0d engine %0d: record of block %0d is not a whole number of intervals after block %0d",
                             p, e, block, first_block));
            end
          end else if (block <= resume_block + SETTLE_BLOCKS) begin
            fail($sformatf("partition %0d engine %0d: record of block %0d while every slot of the engine is disabled (blocks %0d to %0d)",
                           p, e, block, STOP_BLOCK + 1, resume_block));
          end else begin
            late++;
            shift = phase_of(block, first_block);
            if (shift < STOP_BLOCKS % INTERVAL_BLOCKS - SETTLE_BLOCKS || shift > STOP_BLOCKS % INTERVAL_BLOCKS + SETTLE_BLOCKS) begin
              fail($sformatf("partition %0d engine %0d: record of block %0d after the restart is %0d blocks off the intervals before the stop, expected %0d +- %0d for a stop of %0d blocks",
                             p, e, block, shift, STOP_BLOCKS % INTERVAL_BLOCKS, SETTLE_BLOCKS, STOP_BLOCKS));
            end
          end
        end
        if (e != stop_engine && running < (resume_block + RESUME_BLOCKS - first_block) / INTERVAL_BLOCKS - 1) begin
          fail($sformatf("partition %0d engine %0d: the running engine made only %0d records", p, e, running));
        end
        if (e == stop_engine && late < 2) begin
          fail($sformatf("partition %0d engine %0d: %0d records after SLOT_ENABLE was set again", p, e, late));
        end
      end
    end
  endtask

  // LOADS BESIDE RUNNING SLOTS
  // Every partition gets the same sets, so its records must equal partition
  // 0's beat for beat. Slots 0 and 2 of each engine run from block
  // RUN_BLOCK at 1023/1024 chip a sample, with their direct and lag
  // intervals ending every 16 blocks, in engine 0 from RUN_BLOCK on and in
  // engine 1 half a period later, so that no record is dropped. Slot 1 of each engine is committed in
  // block COMMIT_BLOCK for block LOAD_BLOCK, at a quarter chip a sample with
  // its translated code 8 chips before the epoch and its direct code a whole
  // period from it, so the first lag interval ends in the pass that loads
  // and no direct interval ends for 64 blocks. That first record must have
  // the first flag and zero direct powers (units note, Windows), while the
  // engine's slot 0 has shown direct powers. The COMMIT of slot 1 must not
  // restart slot 0. With loops off every record carries the rates of its
  // set. After the loads, partition 0 takes seed writes to slot 1 and
  // partition 1 to its idle slot 7, in full packets and never committed,
  // which must change none of their records.
  localparam int RUN_BLOCK = 16;
  localparam int HALF_BLOCKS = 8;
  localparam int COMMIT_BLOCK = 30;
  localparam int LOAD_BLOCK = 44;
  localparam int FLOOD_BLOCK = 46;
  localparam int END_BLOCK = 96;

  function automatic logic [31:0] carrier_rate(int slot);
    return 32'h0123_4000 + 32'(slot) * 32'h0011_0100;
  endfunction

  function automatic logic [31:0] translated_offset(int slot);
    return 32'h0000_2345 - 32'(slot) * 32'h0000_0210;
  endfunction

  function automatic void set_writes(ref write_t writes[$], input int partition, input int slot, input int prn,
                                     input logic [31:0] code_rate, input int direct_chip, input int translated_chip,
                                     input int start);
    writes.push_back(slot_write(partition, slot, SEED_PRN, 32'(prn)));
    writes.push_back(slot_write(partition, slot, SEED_DCA_RATE, carrier_rate(slot)));
    writes.push_back(slot_write(partition, slot, SEED_DCO_RATE, code_rate));
    writes.push_back(slot_write(partition, slot, SEED_DCO_STATE, code_state(direct_chip)));
    writes.push_back(slot_write(partition, slot, SEED_TCA_OFFSET, translated_offset(slot)));
    writes.push_back(slot_write(partition, slot, SEED_TCO_STATE, code_state(translated_chip)));
    writes.push_back(slot_write(partition, slot, SEED_START_BLOCK, 32'(start)));
    writes.push_back(slot_write(partition, slot, SEED_COMMIT, 32'd1));
  endfunction

  function automatic logic [31:0] load_enable_bits();
    logic [31:0] bits = '0;
    for (int p = 0; p < CORRS; p++) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int s = 0; s < 3; s++) begin
          bits[global_slot(p, e) + s] = 1'b1;
        end
      end
    end
    return bits;
  endfunction

  task automatic run_load_beside();
    write_t writes[$];
    int     flood_writes = 0;

    write_slot_enable(load_enable_bits());
    for (int p = 0; p < CORRS; p++) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int s = 0; s < 4; s++) begin
          if (s % 2 == 1) continue;
          writes = {};
          set_writes(writes, p, 4 * e + s, 4 * e + s + 1, 32'hFFC0_0000, 1015 - 512 * e, 1015 - 512 * e, RUN_BLOCK);
          send_packet(writes);
        end
      end
    end
    if (direct_block() >= RUN_BLOCK) begin
      fail($sformatf("the running sets were written by block %0d, after their start block %0d", direct_block(), RUN_BLOCK));
    end

    wait_direct_block(COMMIT_BLOCK);
    for (int p = 0; p < CORRS; p++) begin
      for (int e = 0; e < ENGINES; e++) begin
        writes = {};
        set_writes(writes, p, 4 * e + 1, 4 * e + 2, 32'h4000_0000, 0, 1015, LOAD_BLOCK);
        send_packet(writes);
      end
    end
    if (direct_block() >= LOAD_BLOCK - 1) begin
      fail($sformatf("the new sets were written by block %0d, too late for block %0d", direct_block(), LOAD_BLOCK));
    end

    // Full packets in turn to partitions 0 and 1
    wait_direct_block(FLOOD_BLOCK);
    while (direct_block() < END_BLOCK) begin
      writes = {};
      for (int i = 0; i < 8; i++) begin
        writes.push_back(slot_write(flood_writes / 8 % 2, (flood_writes / 8 % 2 == 0) ? 1 : 7, 4'(flood_writes % 11),
                                    32'h5A5A_0000 + 32'(flood_writes)));
        flood_writes++;
      end
      send_packet(writes);
    end
    $display("%0d writes to slot 1 of partition 0 and slot 7 of partition 1 in blocks %0d to %0d",
             flood_writes, FLOOD_BLOCK, END_BLOCK);
    repeat (3000) @(posedge clk_core);
  endtask

  function automatic string beats_text(meas_t m);
    return $sformatf("%016x %016x %016x %016x %016x", m.beat[0], m.beat[1], m.beat[2], m.beat[3], m.beat[4]);
  endfunction

  function automatic void check_load_beside();
    meas_t own[CORRS][$];
    int    running[CORRS][SLOTS];
    bit    powers_seen[CORRS][ENGINES];
    bit    loaded_seen[CORRS][ENGINES];
    int    engine;
    int    prn;
    int    differing;

    foreach (packets[i]) begin
      meas_t m = packets[i];
      logic [31:0] dca;
      engine = m.slot / 4;
      own[m.partition].push_back(m);
      if (m.status[1][15:0] != 0) begin
        fail($sformatf("packet with %0d packet-in errors and %0d records dropped", m.status[1][15:8], m.status[1][7:0]));
      end
      if (engine >= ENGINES) begin
        fail($sformatf("record from partition %0d slot %0d, which has no set", m.partition, m.slot));
        continue;
      end
      prn = m.slot + 1;
      if (m.prn != prn) begin
        fail($sformatf("partition %0d slot %0d: record of block %0d has PRN %0d, expected %0d",
                       m.partition, m.slot, m.record_block, m.prn, prn));
      end

      // Rates of the set, with loops off
      dca = carrier_rate(m.slot);
      if (m.beat[2] != {dca, dca + translated_offset(m.slot)}) begin
        fail($sformatf("partition %0d slot %0d: record of block %0d has rates %08x %08x, expected %08x %08x",
                       m.partition, m.slot, m.record_block, m.beat[2][63:32], m.beat[2][31:0],
                       dca, dca + translated_offset(m.slot)));
      end

      if (m.slot % 4 == 0 || m.slot % 4 == 2) begin
        // Running slot: one restart, then whole intervals
        if (m.first != (running[m.partition][m.slot] == 0)) begin
          fail($sformatf("partition %0d slot %0d: record of block %0d has the first flag at %0b",
                         m.partition, m.slot, m.record_block, m.first));
        end
        if (m.record_block < RUN_BLOCK || (m.record_block - RUN_BLOCK - HALF_BLOCKS * engine) % INTERVAL_BLOCKS != 0) begin
          fail($sformatf("partition %0d slot %0d: record of block %0d is not a whole number of intervals after block %0d",
                         m.partition, m.slot, m.record_block, RUN_BLOCK + HALF_BLOCKS * engine));
        end
        if (m.slot % 4 == 0 && m.record_block < LOAD_BLOCK && (m.beat[3][15:0] != 0 || m.beat[4][31:0] != 0)) begin
          powers_seen[m.partition][engine] = 1'b1;
        end
        running[m.partition][m.slot]++;
      end else if (m.slot % 4 == 3) begin
        fail($sformatf("record from partition %0d slot %0d, which has no set", m.partition, m.slot));
      end else if (!loaded_seen[m.partition][engine]) begin
        // First record of the loaded slot
        loaded_seen[m.partition][engine] = 1'b1;
        if (!m.first || m.record_block != LOAD_BLOCK || m.beat[3][15:0] != 0 || m.beat[4][31:0] != 0) begin
          fail($sformatf("partition %0d slot %0d: first record names block %0d with the first flag %0b, direct noise power %0d and prompt power %0d, expected block %0d, 1, 0 and 0",
                         m.partition, m.slot, m.record_block, m.first, m.beat[3][15:0], m.beat[4][31:0], LOAD_BLOCK));
        end else begin
          $display("partition %0d slot %0d: first record names block %0d with the first flag and zero direct powers",
                   m.partition, m.slot, m.record_block);
        end
      end else begin
        fail($sformatf("partition %0d slot %0d: second record, of block %0d, before its next interval end",
                       m.partition, m.slot, m.record_block));
      end
    end

    for (int p = 0; p < CORRS; p++) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int s = 0; s < 4; s++) begin
          if (s % 2 == 0 && running[p][4 * e + s] < (END_BLOCK - RUN_BLOCK) / INTERVAL_BLOCKS - 1) begin
            fail($sformatf("partition %0d slot %0d: only %0d records", p, 4 * e + s, running[p][4 * e + s]));
          end
        end
        if (!powers_seen[p][e]) begin
          fail($sformatf("partition %0d slot %0d: no direct powers before block %0d, so the loaded slot's zeros show nothing",
                         p, 4 * e, LOAD_BLOCK));
        end
        if (!loaded_seen[p][e]) begin
          fail($sformatf("partition %0d slot %0d: no record", p, 4 * e + 1));
        end
      end
    end

    // Partitions beat for beat, in the order of each partition's records
    for (int p = 1; p < CORRS; p++) begin
      differing = 0;
      if (own[p].size() != own[0].size()) begin
        fail($sformatf("partition %0d sent %0d records, partition 0 %0d", p, own[p].size(), own[0].size()));
      end
      for (int i = 0; i < own[p].size() && i < own[0].size(); i++) begin
        if (beats_text(own[p][i]) != beats_text(own[0][i])) begin
          differing++;
          if (differing <= 2) begin
            fail($sformatf("record %0d of partition %0d differs from partition 0's:\n  %s\n  %s",
                           i, p, beats_text(own[p][i]), beats_text(own[0][i])));
          end
        end
      end
      $display("partition %0d: %0d records, %0d differ from partition 0's", p, own[p].size(), differing);
    end
  endfunction

  // CODE STATES FOR A CHOSEN EPOCH
  // At 1023/1024 chip a sample a pass moves a code by 63.94 chips, and at
  // 1023/2048 by 31.97. A code 991 - 64 d chips into its period at the first
  // rate, or 1007 - 32 d at the second, has its epoch in the middle of the
  // pass d blocks after the load, for d up to 15 or 31.
  localparam logic [31:0] FULL_RATE = 32'hFFC0_0000;
  localparam logic [31:0] HALF_RATE = 32'h7FE0_0000;

  function automatic logic [31:0] full_state(int blocks);
    return code_state(991 - 64 * blocks);
  endfunction

  function automatic logic [31:0] half_state(int blocks);
    return code_state(1007 - 32 * blocks);
  endfunction

  // Writes in packets of up to 8, in order
  task automatic send_writes(write_t writes[$]);
    write_t packet[$];
    foreach (writes[i]) begin
      packet.push_back(writes[i]);
      if (packet.size() == 8 || i == writes.size() - 1) begin
        send_packet(packet);
        packet = {};
      end
    end
  endtask

  function automatic int newest_block(meas_t m);
    return int'(m.status[0][55:32]);
  endfunction

  // SCAN ORDER
  // Of the waiting lag scans the lowest slot goes first, unless one has
  // waited four pass starts of its own slot (units note, Lag scans). Take two
  // slots x < y whose lag intervals end in one block, x in the same pass as y
  // or an earlier one. Their scans queue together or x's first, and x has seen
  // at least as many pass starts of its own slot as y of its own, so x's
  // record must leave first. In each round every slot loads at one block and
  // ends its first lag interval where the partition's pattern puts it:
  //
  //   round 0  partition 0  every slot in block b (the load block + 4)
  //            partition 1  slots 1 to 7 in b, slot 0 in b + 1
  //            partition 2  engine 1 in b, engine 0 in b + 1
  //            partition 3  engine 0 in b, engine 1 in b + 1
  //   round 1  partition 0  slots s and s + 4 in block b + s
  //            partition 1  every slot but 4 in b, slot 4 in b + 1
  //            partition 2  even slots in b, odd slots in b + 1
  //            partition 3  odd slots in b, even slots in b + 1
  localparam int SCAN_ROUNDS = 2;
  localparam int SCAN_WRITE_BLOCKS = 12;   // the writes of a round take about 9 blocks
  localparam int SCAN_ROUND_BLOCKS = 26;   // room for 32 packets, which leave at 1.3 a block
  localparam int SCAN_DIRECT = 13;         // direct interval end, away from the lag ends

  function automatic int scan_lag(int round, int partition, int slot);
    int later = 0;
    case ({round[0], partition[1:0]})
      3'd1: later = (slot == 0);
      3'd2: later = (slot < 4);
      3'd3: later = (slot >= 4);
      3'd4: later = slot % 4;
      3'd5: later = (slot == 4);
      3'd6: later = slot % 2;
      3'd7: later = 1 - slot % 2;
      default: later = 0;
    endcase
    return 4 + later;
  endfunction

  function automatic int scan_prn(int round, int partition, int slot);
    return 1 + (8 * (partition + round) + slot) % 32;
  endfunction

  int scan_start[SCAN_ROUNDS];

  task automatic run_scan_order();
    write_t writes[$];
    write_slot_enable(32'hFFFF_FFFF);
    for (int p = 0; p < CORRS; p++) begin
      writes = {};
      for (int s = 0; s < SLOTS; s++) writes.push_back(slot_write(p, s, SEED_DCO_RATE, HALF_RATE));
      send_writes(writes);
    end

    for (int round = 0; round < SCAN_ROUNDS; round++) begin
      int load = direct_block() + SCAN_WRITE_BLOCKS;
      scan_start[round] = load;
      for (int p = 0; p < CORRS; p++) begin
        writes = {};
        for (int s = 0; s < SLOTS; s++) begin
          writes.push_back(slot_write(p, s, SEED_PRN, 32'(scan_prn(round, p, s))));
          writes.push_back(slot_write(p, s, SEED_DCO_STATE, half_state(SCAN_DIRECT)));
          writes.push_back(slot_write(p, s, SEED_TCO_STATE, half_state(scan_lag(round, p, s))));
          writes.push_back(slot_write(p, s, SEED_START_BLOCK, 32'(load)));
          writes.push_back(slot_write(p, s, SEED_COMMIT, 32'd1));
        end
        send_writes(writes);
      end
      if (direct_block() >= load - 1) begin
        fail($sformatf("round %0d: the sets were written by block %0d, too late for block %0d", round, direct_block(), load));
      end
      wait_direct_block(load + SCAN_ROUND_BLOCKS - SCAN_WRITE_BLOCKS);
    end
    wait_direct_block(scan_start[SCAN_ROUNDS - 1] + SCAN_ROUND_BLOCKS);
    repeat (2000) @(posedge clk_core);
  endtask

  function automatic void check_scan_order();
    meas_t own[$];
    int    round_of[$];
    int    count = 0;

    // Records of the sets, one per slot and round
    foreach (packets[i]) begin
      meas_t m = packets[i];
      int    round = -1;
      int    expected;
      if (m.status[1][15:0] != 0) begin
        fail($sformatf("packet with %0d packet-in errors and %0d records dropped", m.status[1][15:8], m.status[1][7:0]));
      end
      for (int r = 0; r < SCAN_ROUNDS; r++) begin
        if (m.slot < SLOTS && m.prn == scan_prn(r, m.partition, m.slot) && m.record_block >= scan_start[r]
            && m.record_block < scan_start[r] + SCAN_ROUND_BLOCKS) round = r;
      end
      for (int j = 0; j < i; j++) begin
        if (round >= 0 && round_of[j] == round && packets[j].partition == m.partition && packets[j].slot == m.slot) begin
          fail($sformatf("round %0d partition %0d slot %0d: a second record, of block %0d", round, m.partition, m.slot, m.record_block));
          round = -2;
        end
      end
      round_of.push_back(round);
      if (round == -1) begin
        fail($sformatf("partition %0d slot %0d: record of block %0d with PRN %0d, from no set of the rounds",
                       m.partition, m.slot, m.record_block, m.prn));
      end
      if (round < 0) continue;
      expected = scan_start[round] + scan_lag(round, m.partition, m.slot);
      if (!m.first || m.record_block != expected) begin
        fail($sformatf("round %0d partition %0d slot %0d: record of block %0d with the first flag %0b, expected block %0d with the flag",
                       round, m.partition, m.slot, m.record_block, m.first, expected));
      end
      count++;
    end
    if (count != SCAN_ROUNDS * CORRS * SLOTS) begin
      fail($sformatf("%0d records of the rounds, expected %0d", count, SCAN_ROUNDS * CORRS * SLOTS));
    end

    // Slot order within a block, in the order of leaving
    for (int round = 0; round < SCAN_ROUNDS; round++) begin
      for (int p = 0; p < CORRS; p++) begin
        string order = "";
        own = {};
        foreach (packets[i]) begin
          if (round_of[i] == round && packets[i].partition == p) own.push_back(packets[i]);
        end
        foreach (own[j]) begin
          order = {order, $sformatf(" %0d", own[j].slot)};
          for (int i = 0; i < j; i++) begin
            if (own[i].record_block == own[j].record_block && own[j].slot < own[i].slot && own[j].slot % 4 <= own[i].slot % 4) begin
              fail($sformatf("round %0d partition %0d: record of slot %0d left before slot %0d's, both of block %0d",
                             round, p, own[i].slot, own[j].slot, own[j].record_block));
            end
          end
        end
        $display("round %0d partition %0d: records of slots%s", round, p, order);
      end
    end
  endfunction

  // START BLOCKS OVER ALL 24 BITS
  // A committed set loads at the first block b with (b - START_BLOCK) mod 2^24
  // < 2^23, at START_BLOCK or, if that is past, at once (interface note,
  // Partition registers). Partition p tests bits 4g + p in bit group g, and in
  // each round sets every slot's START_BLOCK, for bit k, to one of:
  //   at      L, a few blocks ahead, with bit k clear where that costs at most 8 blocks
  //   ahead   L + 2^k, which the round waits for when it is within 40 blocks
  //   behind  L - 2^k
  // L + 2^23 and L - 2^23 are one value, 2^23 behind. Three rounds a bit: at
  // and ahead by the parity of slot + k, the same swapped with the slots
  // written in reverse, then at and behind. So every slot's START_BLOCK has
  // bit k both set and clear, and differs in bit k from the slots written
  // next to it. A set that the rule leaves pending takes the next round's PRN
  // and START_BLOCK without a COMMIT. Each slot runs a quarter chip a sample
  // with its translated code 8 chips before its epoch, so it sends a record
  // of the block in which it loads, with the first flag, and the next one 64
  // blocks later. A load at once may fall in any block from the one before
  // the writes to the first block that all the round's writes precede.
  localparam int BIT_GROUPS = 6;
  localparam int START_SETTLE = 8;    // the writes of a round take about 6 blocks
  localparam int START_HORIZON = 40;  // a load further ahead is not waited for

  typedef struct {
    int partition;
    int slot;
    int prn;
    int low;
    int high;
    int round;
  } load_t;

  load_t start_loads[$];
  bit    start_pending[CORRS][SLOTS];

  function automatic bit start_due(int block, logic [23:0] start);
    logic [23:0] distance = 24'(block) - start;
    return !distance[23];
  endfunction

  task automatic run_start_bits();
    write_t writes[$];
    int     round = 0;

    write_slot_enable(32'hFFFF_FFFF);
    for (int p = 0; p < CORRS; p++) begin
      writes = {};
      for (int s = 0; s < SLOTS; s++) begin
        writes.push_back(slot_write(p, s, SEED_DCO_RATE, 32'h4000_0000));
        writes.push_back(slot_write(p, s, SEED_DCO_STATE, code_state(0)));
        writes.push_back(slot_write(p, s, SEED_TCO_STATE, code_state(1015)));
      end
      send_writes(writes);
    end

    for (int group = 0; group < BIT_GROUPS; group++) begin
      for (int variant = 0; variant < 3; variant++) begin
        int          first = direct_block();
        int          settle = first + START_SETTLE;
        int          last = settle;
        logic [23:0] start[CORRS][SLOTS];

        for (int p = 0; p < CORRS; p++) begin
          int bit_number = 4 * group + p;
          int at = first + START_SETTLE + 1;
          while (at[bit_number] && at < first + START_SETTLE + 9) at++;
          writes = {};
          for (int k = 0; k < SLOTS; k++) begin
            int slot = (variant == 1) ? SLOTS - 1 - k : k;
            bit even = (slot + bit_number) % 2 == 0;
            int prn = 1 + (8 * round + slot + p) % 32;
            load_t expected;
            if (variant == 1 ? !even : even) start[p][slot] = 24'(at);
            else if (variant == 2) start[p][slot] = 24'(at) - (24'd1 << bit_number);
            else start[p][slot] = 24'(at) + (24'd1 << bit_number);

            // The rule, from the block before the writes
            expected = '{partition: p, slot: slot, prn: prn, low: -1, high: -1, round: round};
            for (int b = first - 1; b <= settle + START_HORIZON; b++) begin
              if (start_due(b, start[p][slot])) begin
                expected.low = b;
                expected.high = (b < settle) ? settle : b;
                break;
              end
            end

            writes.push_back(slot_write(p, slot, SEED_PRN, 32'(prn)));
            writes.push_back(slot_write(p, slot, SEED_START_BLOCK, {8'd0, start[p][slot]}));
            if (!start_pending[p][slot]) writes.push_back(slot_write(p, slot, SEED_COMMIT, 32'd1));
            start_pending[p][slot] = expected.low < 0;
            if (expected.low >= 0) begin
              start_loads.push_back(expected);
              if (expected.high > last) last = expected.high;
            end
          end
          send_writes(writes);
        end
        if (direct_block() >= settle - 1) begin
          fail($sformatf("round %0d: the writes ended in block %0d, too late for block %0d", round, direct_block(), settle));
        end

        // The round's loads, and room in the measurement FIFO
        wait_direct_block(last + 2);
        while (packets.size() + 4 < start_loads.size()) @(posedge pkt_out_clk);
        round++;
      end
    end
    while (packets.size() < start_loads.size() && direct_block() < start_loads[$].high + 20) @(posedge pkt_out_clk);
    repeat (2000) @(posedge clk_core);
  endtask

  function automatic void check_start_bits();
    int taken = 0;
    int running_prn[CORRS][SLOTS];
    int running_block[CORRS][SLOTS];
    int next[CORRS][SLOTS];
    int exact = 0;

    foreach (packets[i]) begin
      meas_t m = packets[i];
      load_t due;
      int    index = -1;
      if (m.status[1][15:0] != 0) begin
        fail($sformatf("packet with %0d packet-in errors and %0d records dropped", m.status[1][15:8], m.status[1][7:0]));
      end
      if (m.slot >= SLOTS) begin
        fail($sformatf("record from partition %0d slot %0d", m.partition, m.slot));
        continue;
      end
      if (!m.first) begin
        // Later lag interval of the set that loaded last
        if (m.prn != running_prn[m.partition][m.slot] || (m.record_block - running_block[m.partition][m.slot]) % 64 != 0) begin
          fail($sformatf("partition %0d slot %0d: record of block %0d, PRN %0d without the first flag, not 64 blocks on from the load of PRN %0d at block %0d",
                         m.partition, m.slot, m.record_block, m.prn, running_prn[m.partition][m.slot], running_block[m.partition][m.slot]));
        end
        continue;
      end

      // Next expected load of the slot
      for (int j = 0; j < start_loads.size() && index < 0; j++) begin
        if (start_loads[j].partition == m.partition && start_loads[j].slot == m.slot && j >= next[m.partition][m.slot]) index = j;
      end
      if (index < 0) begin
        fail($sformatf("partition %0d slot %0d: load at block %0d with PRN %0d, which the rule does not give",
                       m.partition, m.slot, m.record_block, m.prn));
        continue;
      end
      due = start_loads[index];
      next[m.partition][m.slot] = index + 1;
      if (m.prn != due.prn || m.record_block < due.low || m.record_block > due.high) begin
        fail($sformatf("round %0d partition %0d slot %0d: load of PRN %0d at block %0d, expected PRN %0d in blocks %0d to %0d (bit %0d)",
                       due.round, m.partition, m.slot, m.prn, m.record_block, due.prn, due.low, due.high,
                       4 * (due.round / 3) + m.partition));
      end
      running_prn[m.partition][m.slot] = m.prn;
      running_block[m.partition][m.slot] = m.record_block;
      taken++;
    end

    foreach (start_loads[j]) begin
      if (j >= next[start_loads[j].partition][start_loads[j].slot]) begin
        fail($sformatf("round %0d partition %0d slot %0d: no load of PRN %0d in blocks %0d to %0d (bit %0d)",
                       start_loads[j].round, start_loads[j].partition, start_loads[j].slot, start_loads[j].prn,
                       start_loads[j].low, start_loads[j].high, 4 * (start_loads[j].round / 3) + start_loads[j].partition));
      end
      if (start_loads[j].low == start_loads[j].high) exact++;
    end
    $display("%0d loads in %0d rounds, %0d of them in one block the rule gives, %0d taken", start_loads.size(),
             3 * BIT_GROUPS, exact, taken);
  endfunction

  // SLIP COUNTS
  // The sequencer drops a translated sample (slip +1) or repeats one (slip -1)
  // at a block start when the translated stream is 4 samples ahead or behind,
  // a block takes at most one slip, and every packet carries the sequencer's
  // signed count at its newest block (specification, Block timing; interface
  // note, Packets out). A record's slip field counts the slips of the slot's
  // passes since its restart, and the load pass takes none (specification,
  // Slot states), so it must equal the sequencer's count at the record's
  // block less its count at the load block. With loops off W moves only by
  // slips, and counts them negative. The translated ADC runs 0.32% fast until
  // block SLIP_TURN and then 1.0% slow, inside the 1.56% that slips can take
  // up, so the count rises by one every 5 blocks and then falls by one every
  // 1.5 blocks. Two slots of each partition, one in each engine, run at one
  // code period every 16 blocks, their lag intervals 2 blocks apart so that
  // packets come often; engine 0's slots load again at block SLIP_RELOAD,
  // after the turn. Between two packets the count moves one
  // way only, so the packets give each block's count within the range of the
  // two around it.
  localparam int SLIP_LOAD = 8;
  localparam int SLIP_TURN = 60;
  localparam int SLIP_RELOAD = 72;
  localparam int SLIP_END = 136;
  localparam int SLIP_GAP = 4;          // blocks between two packets that bound a count

  function automatic int slip_slot(int partition, int engine);
    return engine == 0 ? partition : 4 + (partition + 1) % 4;
  endfunction

  function automatic int slip_prn(int partition, int engine, int load);
    return 1 + 2 * partition + engine + 8 * load;
  endfunction

  function automatic logic [15:0] slip_window(int partition, int engine);
    return 16'(3 * partition + engine) - 16'd5;
  endfunction

  task automatic slip_sets(int engines, int load, int start);
    write_t writes[$];
    for (int p = 0; p < CORRS; p++) begin
      writes = {};
      for (int e = 0; e < engines; e++) begin
        int slot = slip_slot(p, e);
        writes.push_back(slot_write(p, slot, SEED_PRN, 32'(slip_prn(p, e, load))));
        writes.push_back(slot_write(p, slot, SEED_DCO_RATE, FULL_RATE));
        writes.push_back(slot_write(p, slot, SEED_TCO_STATE, full_state(2 * (2 * p + e))));
        writes.push_back(slot_write(p, slot, SEED_WINDOW, {16'd0, slip_window(p, e)}));
        writes.push_back(slot_write(p, slot, SEED_START_BLOCK, 32'(start)));
        writes.push_back(slot_write(p, slot, SEED_COMMIT, 32'd1));
      end
      send_writes(writes);
    end
  endtask

  task automatic run_slip_count();
    write_t writes[$];
    logic [31:0] enable = '0;
    for (int p = 0; p < CORRS; p++) begin
      for (int e = 0; e < ENGINES; e++) enable[8 * p + slip_slot(p, e)] = 1'b1;
    end
    translated_period_ps = ADC_PERIOD_PS - 124;
    write_slot_enable(enable);
    slip_sets(ENGINES, 0, SLIP_LOAD);
    if (direct_block() >= SLIP_LOAD - 1) begin
      fail($sformatf("the sets were written by block %0d, too late for block %0d", direct_block(), SLIP_LOAD));
    end
    wait_direct_block(SLIP_TURN);
    translated_period_ps = ADC_PERIOD_PS + 396;
    slip_sets(1, 1, SLIP_RELOAD);   // engine 0 alone
    if (direct_block() >= SLIP_RELOAD - 1) begin
      fail($sformatf("the new sets were written by block %0d, too late for block %0d", direct_block(), SLIP_RELOAD));
    end
    wait_direct_block(SLIP_END);
    repeat (3000) @(posedge clk_core);
  endtask

  function automatic void check_slip_count();
    int known_block[$];
    int known_count[$];
    int loads[CORRS][ENGINES];
    int load_block[CORRS][ENGINES];
    int most = 0;
    int least = 0;
    int checked = 0;

    // Counts at the newest blocks of the packets, and 0 before block 0
    known_block.push_back(-1);
    known_count.push_back(0);
    foreach (packets[i]) begin
      int block = newest_block(packets[i]);
      int count = int'($signed(packets[i].status[1][31:16]));
      int at = known_block.size();
      for (int j = 0; j < known_block.size(); j++) begin
        if (known_block[j] == block && known_count[j] != count) begin
          fail($sformatf("two packets give block %0d slip counts %0d and %0d", block, known_count[j], count));
        end
        if (known_block[j] > block && at == known_block.size()) at = j;
      end
      known_block.insert(at, block);
      known_count.insert(at, count);
    end

    foreach (packets[i]) begin
      meas_t m = packets[i];
      int    engine = (m.slot == slip_slot(m.partition, 0)) ? 0 : (m.slot == slip_slot(m.partition, 1)) ? 1 : -1;
      int    slips = int'($signed(m.beat[4][63:48]));
      int    window = int'($signed(m.beat[0][29:14]));
      int    low[2];
      int    high[2];
      int    blocks[2];
      if (m.status[1][15:0] != 0) begin
        fail($sformatf("packet with %0d packet-in errors and %0d records dropped", m.status[1][15:8], m.status[1][7:0]));
      end
      if (engine < 0 || m.slot >= SLOTS) begin
        fail($sformatf("record from partition %0d slot %0d, which has no set", m.partition, m.slot));
        continue;
      end

      // The set that sent it
      if (m.prn == slip_prn(m.partition, engine, 1) && engine == 0) begin
        if (m.first && loads[m.partition][engine] == 1) begin
          loads[m.partition][engine] = 2;
          load_block[m.partition][engine] = SLIP_RELOAD;
        end
      end else if (m.prn == slip_prn(m.partition, engine, 0) && m.first && loads[m.partition][engine] == 0) begin
        loads[m.partition][engine] = 1;
        load_block[m.partition][engine] = SLIP_LOAD;
      end
      if (m.prn != slip_prn(m.partition, engine, loads[m.partition][engine] - 1)
          || m.first != (m.record_block - load_block[m.partition][engine] < 16)) begin
        fail($sformatf("partition %0d slot %0d: record of block %0d with PRN %0d and the first flag %0b, from no set or out of turn",
                       m.partition, m.slot, m.record_block, m.prn, m.first));
        continue;
      end

      // The sequencer's count at the load block and at the record's block,
      // for records that later packets follow
      if (m.record_block > SLIP_END) continue;
      blocks[0] = load_block[m.partition][engine];
      blocks[1] = m.record_block;
      for (int k = 0; k < 2; k++) begin
        int j = 0;
        while (j < known_block.size() - 1 && known_block[j + 1] <= blocks[k]) j++;
        if (j == known_block.size() - 1 || known_block[j + 1] - known_block[j] > SLIP_GAP) begin
          fail($sformatf("partition %0d slot %0d: no two packets within %0d blocks around block %0d",
                         m.partition, m.slot, SLIP_GAP, blocks[k]));
          low[k] = -32768;
          high[k] = 32767;
        end else begin
          low[k] = (known_count[j] < known_count[j + 1]) ? known_count[j] : known_count[j + 1];
          high[k] = (known_count[j] < known_count[j + 1]) ? known_count[j + 1] : known_count[j];
        end
      end
      if (slips < low[1] - high[0] || slips > high[1] - low[0]) begin
        fail($sformatf("partition %0d slot %0d: record of block %0d counts %0d slips since the load at block %0d, where the sequencer's counts give %0d to %0d",
                       m.partition, m.slot, m.record_block, slips, blocks[0], low[1] - high[0], high[1] - low[0]));
      end
      if (window != int'($signed(slip_window(m.partition, engine))) - slips) begin
        fail($sformatf("partition %0d slot %0d: record of block %0d has W %0d with %0d slips, expected %0d",
                       m.partition, m.slot, m.record_block, window, slips, int'($signed(slip_window(m.partition, engine))) - slips));
      end
      if (slips > most) most = slips;
      if (slips < least) least = slips;
      checked++;
    end

    for (int p = 0; p < CORRS; p++) begin
      if (loads[p][0] != 2 || loads[p][1] != 1) begin
        fail($sformatf("partition %0d: %0d and %0d loads seen in engines 0 and 1, expected 2 and 1", p, loads[p][0], loads[p][1]));
      end
    end
    if (most < 2 || least > -2) begin
      fail($sformatf("slip counts of the records span only %0d to %0d, so both signs were not tested", least, most));
    end
    $display("%0d records checked, slip counts from %0d to %0d, sequencer count %0d at block %0d", checked, least, most,
             known_count[known_count.size() - 1], known_block[known_block.size() - 1]);
  endfunction

  // POWERS OF A RELOADED SLOT
  // A load clears the slot's direct prompt and noise powers, which read as 0
  // until the slot's first direct interval ends (units note, Windows). Four
  // slots of each partition, two in each engine and every local slot in two
  // partitions, load a first set at block RELOAD_FIRST. Its direct interval
  // ends 3 blocks later and its lag interval 4 to 7 blocks later, so that its
  // first record carries the powers of that direct interval. A second set loads at block RELOAD_SECOND, before the first
  // set's next interval ends, with its lag interval ending in the pass that
  // loads and its direct interval 10 blocks later. Its first record must
  // carry the first flag and zero direct powers, not the first set's.
  localparam int RELOAD_FIRST = 16;
  localparam int RELOAD_SECOND = 34;

  function automatic bit reload_slot(int partition, int slot);
    return slot % 4 == partition || slot % 4 == (partition + 1) % 4;
  endfunction

  function automatic int reload_prn(int partition, int slot, int set);
    return 1 + (8 * partition + slot + 16 * set) % 32;
  endfunction

  task automatic reload_sets(int set, int start);
    write_t writes[$];
    for (int p = 0; p < CORRS; p++) begin
      writes = {};
      for (int s = 0; s < SLOTS; s++) begin
        if (!reload_slot(p, s)) continue;
        writes.push_back(slot_write(p, s, SEED_PRN, 32'(reload_prn(p, s, set))));
        writes.push_back(slot_write(p, s, SEED_DCO_RATE, FULL_RATE));
        writes.push_back(slot_write(p, s, SEED_DCO_STATE, full_state(set == 0 ? 3 : 10)));
        writes.push_back(slot_write(p, s, SEED_TCO_STATE, full_state(s % 4 + (set == 0 ? 4 : 0))));
        writes.push_back(slot_write(p, s, SEED_START_BLOCK, 32'(start)));
        writes.push_back(slot_write(p, s, SEED_COMMIT, 32'd1));
      end
      send_writes(writes);
    end
    if (direct_block() >= start - 1) begin
      fail($sformatf("set %0d was written by block %0d, too late for block %0d", set, direct_block(), start));
    end
  endtask

  task automatic run_reload_powers();
    write_slot_enable(32'hFFFF_FFFF);
    reload_sets(0, RELOAD_FIRST);
    wait_direct_block(RELOAD_FIRST + 8);
    reload_sets(1, RELOAD_SECOND);
    wait_direct_block(RELOAD_SECOND + 8);
    while (packets.size() < CORRS * SLOTS && direct_block() < RELOAD_SECOND + 40) @(posedge pkt_out_clk);
    repeat (2000) @(posedge clk_core);
  endtask

  function automatic void check_reload_powers();
    int seen[CORRS][SLOTS];
    foreach (packets[i]) begin
      meas_t       m = packets[i];
      logic [15:0] noise = m.beat[3][15:0];
      logic [31:0] prompt = m.beat[4][31:0];
      if (m.status[1][15:0] != 0) begin
        fail($sformatf("packet with %0d packet-in errors and %0d records dropped", m.status[1][15:8], m.status[1][7:0]));
      end
      if (m.slot < SLOTS && seen[m.partition][m.slot] == 2 && !m.first && m.prn == reload_prn(m.partition, m.slot, 1)
          && m.record_block == RELOAD_SECOND + m.slot % 4 + 16) begin
        continue;
      end
      if (m.slot >= SLOTS || !reload_slot(m.partition, m.slot) || seen[m.partition][m.slot] >= 2) begin
        fail($sformatf("partition %0d slot %0d: record of block %0d, PRN %0d, from no set or after both sets' first records",
                       m.partition, m.slot, m.record_block, m.prn));
        continue;
      end
      if (seen[m.partition][m.slot] == 0) begin
        // First set, after its direct interval
        int block = RELOAD_FIRST + 4 + m.slot % 4;
        if (!m.first || m.prn != reload_prn(m.partition, m.slot, 0) || m.record_block != block) begin
          fail($sformatf("partition %0d slot %0d: record of block %0d, PRN %0d, first flag %0b, expected the first set's first record, of block %0d",
                         m.partition, m.slot, m.record_block, m.prn, m.first, block));
        end else if (noise == 0 || prompt == 0) begin
          fail($sformatf("partition %0d slot %0d: the first set's record has direct noise power %0d and prompt power %0d, so the reload shows nothing",
                         m.partition, m.slot, noise, prompt));
        end
      end else begin
        // Second set, before its first direct interval ends
        int block = RELOAD_SECOND + m.slot % 4;
        if (!m.first || m.prn != reload_prn(m.partition, m.slot, 1) || m.record_block != block || noise != 0 || prompt != 0) begin
          fail($sformatf("partition %0d slot %0d: record of block %0d, PRN %0d, first flag %0b, direct noise power %0d, prompt power %0d; expected the second set's first record, of block %0d, with the flag and both powers 0",
                         m.partition, m.slot, m.record_block, m.prn, m.first, noise, prompt, block));
        end
      end
      seen[m.partition][m.slot]++;
    end
    for (int p = 0; p < CORRS; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (reload_slot(p, s) && seen[p][s] != 2) fail($sformatf("partition %0d slot %0d: %0d records, expected 2", p, s, seen[p][s]));
      end
    end
  endfunction

  // MAIN
  initial begin
    if (!$value$plusargs("case=%s", run_case)) begin
      run_case = "engine_stop";
    end
    if (!$value$plusargs("engine=%d", stop_engine)) begin
      stop_engine = 0;
    end

    // The reset falls after time 0 so that every domain sees its edge,
    // with clk_core running for the whole reset (interface note, Resets).
    #20;
    rst_n = 1'b0;
    #183.3;
    rst_n = 1'b1;
    adc_run = 1'b1;
    repeat (12) @(posedge pkt_in_clk);

    case (run_case)
      "engine_stop": run_engine_stop();
      "load_beside": begin
        run_load_beside();
        check_load_beside();
      end
      "scan_order": begin
        run_scan_order();
        check_scan_order();
      end
      "start_bits": begin
        run_start_bits();
        check_start_bits();
      end
      "slip_count": begin
        run_slip_count();
        check_slip_count();
      end
      "reload_powers": begin
        run_reload_powers();
        check_reload_powers();
      end
      default: fail($sformatf("unknown case %s", run_case));
    endcase

    $display("%0d measurement packets, %0d errors", packets.size(), errors);
    if (errors == 0) begin
      $display("PASS %s", run_case);
      $display("BENCH PASS");
    end else begin
      $display("FAIL %s", run_case);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

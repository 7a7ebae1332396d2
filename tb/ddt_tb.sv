`timescale 1ns/1ps

module ddt_tb;

  // PIN DRIVERS
  logic       clk_core_r = 1'b0;
  logic       rst_n_r = 1'b1;
  logic       test_mode_r = 1'b0;
  logic       adc_d_clk_r = 1'b0;
  logic       adc_t_clk_r = 1'b0;
  logic [7:0] adc_d_data_r = 8'h00;
  logic [7:0] adc_t_data_r = 8'h00;
  logic       pkt_in_clk_r = 1'b0;
  logic       pkt_in_frame_r = 1'b0;
  logic [7:0] pkt_in_data_r = 8'h00;

  wire       clk_core = clk_core_r;
  wire       rst_n = rst_n_r;
  wire       test_mode = test_mode_r;
  wire       scan_en = 1'b0;
  wire [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  wire       adc_d_clk = adc_d_clk_r;
  wire [7:0] adc_d_data = adc_d_data_r;
  wire       adc_t_clk = adc_t_clk_r;
  wire [7:0] adc_t_data = adc_t_data_r;
  wire       pkt_in_clk = pkt_in_clk_r;
  wire       pkt_in_frame = pkt_in_frame_r;
  wire [7:0] pkt_in_data = pkt_in_data_r;
  wire       pkt_out_clk;
  wire       pkt_out_frame;
  wire [7:0] pkt_out_data;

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

  // CONSTANTS
  localparam real PKT_IN_PERIOD = 20.0;
  localparam logic [31:0] FAST_RATE = 32'hFFC0_0000;  // 1023 chips in exactly 1024 samples, one code period every 16 blocks
  localparam int MAX_SAMPLES = 1 << 20;
  localparam int MAX_EXPECT = 1 << 17;
  localparam int MAX_WRITES = 1 << 14;

  // RUN STATE
  string   test_name = "";
  string   case_dir = "";
  real     core_period = 7.82;
  real     adc_phase = 20.332;                      // translated edges after direct edges, ns
  real     adc_period = 39.1;                       // both ADC clocks
  int      fail_count = 0;
  longint  core_cycles = 0;
  longint  cycles_since_release = 0;
  bit      judge = 1'b0;                            // outputs are judged only after a reset has acted
  bit      case_mode = 1'b0;
  bit      bit_exact = 1'b0;
  bit      direct_power_due = 1'b0;                 // records must carry a direct prompt power
  realtime watchdog_ns = 1.0e6;
  realtime liveness_ns = 40 * 320 * 7.82;

  // FAILURES
  function automatic void fail(string msg);
    fail_count++;
    if (fail_count <= 40)
      $display("BENCH FAIL t=%0.3f ns: %s", $realtime, msg);
  endfunction

  function automatic void note(string msg);
    $display("NOTE t=%0.3f ns: %s", $realtime, msg);
  endfunction

  // The pin reset asserts with an edge before the first clock edge, so that
  // every asynchronous reset acts on a random start state.
  initial begin
    #0.5;
    rst_n_r = 1'b0;
  end

  // CORE CLOCK
  initial begin
    realtime next_edge;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.82;
    next_edge = core_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      clk_core_r = ~clk_core_r;
      next_edge = next_edge + core_period / 2.0;
    end
  end

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    if (rst_n)
      cycles_since_release <= cycles_since_release + 1;
    else
      cycles_since_release <= 0;
  end

  // ADC CLOCKS AND SAMPLES
  bit      adc_d_run = 1'b1;
  bit      adc_t_run = 1'b1;
  bit      adc_from_case = 1'b0;
  int      d_edges = 0;                             // rising edges since rst_n rose
  int      t_edges = 0;
  realtime d_last_edge = -100.0;
  realtime d_zero_time = 0.0;                       // edge that takes sample 0 of each stream
  realtime t_zero_time = 0.0;
  realtime t_last_edge = -100.0;
  realtime d_edge_time[$];
  int      case_samples = 0;
  logic [7:0] adc_d_mem [MAX_SAMPLES];
  logic [7:0] adc_t_mem [MAX_SAMPLES];

  function automatic logic [7:0] d_sample(int n);
    if (n < 0)
      return 8'h00;
    if (adc_from_case)
      return (n < case_samples) ? adc_d_mem[n] : 8'h00;
    return 8'($urandom);
  endfunction

  function automatic logic [7:0] t_sample(int n);
    if (n < 0)
      return 8'h00;
    if (adc_from_case)
      return (n < case_samples) ? adc_t_mem[n] : 8'h00;
    return 8'($urandom);
  endfunction

  initial begin
    realtime next_edge;
    next_edge = 10.0;
    forever begin
      #(next_edge - $realtime);
      if (adc_d_run) begin
        adc_d_clk_r = 1'b1;
        d_last_edge = $realtime;
        if (rst_n) begin
          d_edges++;
          d_edge_time.push_back($realtime);
          if (d_edges == 3)
            d_zero_time = $realtime;
        end
        #5.0;
        // Sample n is driven after edge n + 2, so the chip takes it at edge n + 3.
        adc_d_data_r = d_sample(d_edges - 2);
        #(adc_period / 2.0 - 5.0);
        adc_d_clk_r = 1'b0;
      end
      next_edge = next_edge + adc_period;
    end
  end

  initial begin
    realtime next_edge;
    #1;
    next_edge = 10.0 + adc_phase;
    forever begin
      #(next_edge - $realtime);
      if (adc_t_run) begin
        adc_t_clk_r = 1'b1;
        t_last_edge = $realtime;
        if (rst_n) begin
          t_edges++;
          if (t_edges == 3)
            t_zero_time = $realtime;
        end
        #5.0;
        adc_t_data_r = t_sample(t_edges - 2);
        #(adc_period / 2.0 - 5.0);
        adc_t_clk_r = 1'b0;
      end
      next_edge = next_edge + adc_period;
    end
  end

  // Direct edge that takes the last sample of block b, counted from the last rst_n release.
  function automatic realtime block_end_time(int b);
    int e;
    e = 64 * b + 66;
    if (e < 1 || e > d_edge_time.size())
      return -1.0;
    return d_edge_time[e - 1];
  endfunction

  function automatic int block_estimate();
    if (d_edges < 66)
      return -1;
    return (d_edges - 66) / 64;
  endfunction

  // PACKET-IN DRIVER
  int      pkt_queue[$];                            // bytes, -1 for a cycle with the frame low
  realtime pkt_hold_until = 0.0;
  realtime pkt_last_edge = 0.0;
  int      pk_edges = 0;
  int      pkt_min_edges = 7;                       // first byte is taken at the eighth edge after rst_n rises
  bit      pkt_in_run = 1'b1;

  initial begin
    int value;
    #3.0;
    forever begin
      wait (pkt_in_run);
      pkt_in_clk_r = 1'b1;
      pkt_last_edge = $realtime;
      if (rst_n)
        pk_edges++;
      #4.0;
      if (!rst_n) begin
        pkt_in_frame_r = 1'b0;
        pkt_queue.delete();
      end else if (pk_edges >= pkt_min_edges && pkt_queue.size() > 0) begin
        value = pkt_queue.pop_front();
        if (value < 0) begin
          pkt_in_frame_r = 1'b0;
        end else begin
          pkt_in_frame_r = 1'b1;
          pkt_in_data_r = 8'(value);
        end
      end else begin
        pkt_in_frame_r = 1'b0;
      end
      #(PKT_IN_PERIOD / 2.0 - 4.0);
      pkt_in_clk_r = 1'b0;
      #(PKT_IN_PERIOD / 2.0);
      if (pkt_hold_until > $realtime)
        #(pkt_hold_until - $realtime);
    end
  end

  function automatic logic [15:0] crc16(ref byte unsigned data[$], input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {data[i], 8'h00};
      for (int k = 0; k < 8; k++)
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  typedef struct {
    logic [15:0] addr;
    logic [31:0] data;
  } write_t;

  function automatic void build_config(ref write_t writes[$], ref byte unsigned bytes[$]);
    logic [15:0] crc;
    bytes.delete();
    bytes.push_back(8'h43);
    bytes.push_back(8'(6 * writes.size()));
    foreach (writes[i]) begin
      bytes.push_back(writes[i].addr[15:8]);
      bytes.push_back(writes[i].addr[7:0]);
      bytes.push_back(writes[i].data[31:24]);
      bytes.push_back(writes[i].data[23:16]);
      bytes.push_back(writes[i].data[15:8]);
      bytes.push_back(writes[i].data[7:0]);
    end
    crc = crc16(bytes, bytes.size());
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
  endfunction

  task automatic send_bytes(ref byte unsigned bytes[$]);
    foreach (bytes[i])
      pkt_queue.push_back(int'(bytes[i]));
    pkt_queue.push_back(-1);
    while (pkt_queue.size() > 0 && rst_n)
      @(posedge pkt_in_clk);
    @(posedge pkt_in_clk);
  endtask

  // The last byte is taken at the pkt_in_clk edge at t_last; the clock is stretched to put an edge there.
  task automatic send_bytes_at(ref byte unsigned bytes[$], input realtime t_last);
    realtime launch;
    while (pkt_queue.size() > 0)
      @(posedge pkt_in_clk);
    launch = t_last - bytes.size() * PKT_IN_PERIOD;
    if ($realtime + PKT_IN_PERIOD + 1.0 > launch) begin
      fail($sformatf("bench could not place a packet at %0.3f ns in time", t_last));
      send_bytes(bytes);
      return;
    end
    while (pkt_last_edge + 2.0 * PKT_IN_PERIOD <= launch)
      @(posedge pkt_in_clk);
    pkt_hold_until = launch;
    #5.0;
    foreach (bytes[i])
      pkt_queue.push_back(int'(bytes[i]));
    pkt_queue.push_back(-1);
    while (pkt_queue.size() > 0 && rst_n)
      @(posedge pkt_in_clk);
    @(posedge pkt_in_clk);
  endtask

  // REGISTER IMAGE AND SEED SETS
  typedef struct {
    int          prn;
    int          load_block;
    int          loop_l;
    logic [31:0] rate;
    logic [31:0] dca_rate;
    logic [31:0] tca_offset;
    logic [31:0] dco_frac;
    logic [31:0] tco_frac;
    int          dco_index;
    int          tco_index;
    logic [15:0] window;
    int          next_j;
    bit          pending;
    bit          optional;
    bit          seen;
  } seed_t;

  logic [31:0] seed_reg [32][16];
  logic [31:0] loop_reg [4];
  logic [31:0] slot_enable = 32'h0;
  seed_t       sets [32][$];
  int          drop_lo[$];                          // record end blocks that a reset may drop
  int          drop_hi[$];
  int          drop_slot[$];                        // -1 for every slot
  int          expected_errors_lo = 0;
  int          expected_errors_hi = 0;

  function automatic void clear_image();
    for (int g = 0; g < 32; g++)
      for (int i = 0; i < 16; i++)
        seed_reg[g][i] = 32'h0;
    for (int p = 0; p < 4; p++)
      loop_reg[p] = 32'h0;
  endfunction

  function automatic seed_t snapshot(int g);
    seed_t s;
    s.prn = int'(seed_reg[g][0][5:0]);
    s.load_block = int'(seed_reg[g][11][23:0]);
    s.loop_l = int'(loop_reg[g / 8][3:0]) + 1;
    s.rate = seed_reg[g][3];
    s.dca_rate = seed_reg[g][1];
    s.tca_offset = seed_reg[g][6];
    s.dco_frac = seed_reg[g][4];
    s.tco_frac = seed_reg[g][8];
    s.dco_index = int'(seed_reg[g][5][9:0]);
    s.tco_index = int'(seed_reg[g][9][9:0]);
    s.window = seed_reg[g][10][15:0];
    s.next_j = 1;
    s.pending = 1'b1;
    s.optional = 1'b0;
    s.seen = 1'b0;
    return s;
  endfunction

  function automatic void add_drop(int slot, int lo, int hi);
    drop_slot.push_back(slot);
    drop_lo.push_back(lo);
    drop_hi.push_back(hi);
  endfunction

  function automatic bit may_drop(int g, int b);
    foreach (drop_lo[i])
      if ((drop_slot[i] < 0 || drop_slot[i] == g) && b >= drop_lo[i] && b <= drop_hi[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // A loaded pending set stops taking writes.
  function automatic void settle_pending(int g);
    int n;
    n = sets[g].size();
    if (n > 0 && sets[g][n - 1].pending && block_estimate() >= sets[g][n - 1].load_block)
      sets[g][n - 1].pending = 1'b0;
  endfunction

  function automatic void end_all_sets(int from_block);
    seed_t idle;
    idle = '{default: 0};
    idle.load_block = from_block;
    idle.next_j = 1;
    for (int g = 0; g < 32; g++) begin
      // Pending sets that have not loaded are lost with the registers.
      while (sets[g].size() > 0 && sets[g][sets[g].size() - 1].load_block >= from_block)
        void'(sets[g].pop_back());
      if (sets[g].size() > 0)
        sets[g].push_back(idle);
    end
  endfunction

  bit array_reset_in_packet = 1'b0;
  bit tsum_armed = 1'b1;
  bit flags_free = 1'b0;                            // pacing and lost flags are not judged
  realtime cut_ok_until = -1.0;                     // a short packet on pkt_out is allowed up to here

  function automatic void apply_write(write_t w);
    int target;
    int g;
    int index;
    seed_t s;
    target = int'(w.addr[15:12]);
    if (target == 4) begin
      if (w.addr[11:0] == 12'h000)
        slot_enable = w.data;
      if (w.addr[11:0] == 12'h001) begin
        if (w.data[0] || w.data[1]) begin
          tsum_armed = 1'b0;
          flags_free = 1'b1;
        end
        if (w.data[2]) begin
          clear_image();
          end_all_sets(block_estimate() + 2);
          add_drop(-1, block_estimate() - 3, block_estimate() + 2);
          array_reset_in_packet = 1'b1;
        end
        if (w.data[3]) begin
          add_drop(-1, block_estimate() - 16, block_estimate() + 2);
          cut_ok_until = $realtime + 2000.0;
        end
      end
      return;
    end
    if (target > 3)
      return;
    if (w.addr[11:0] >= 12'h100 && w.addr[11:0] <= 12'h102) begin
      loop_reg[target] = w.data;
      return;
    end
    if (w.addr[11:7] != 5'd0)
      return;
    g = target * 8 + int'(w.addr[6:4]);
    index = int'(w.addr[3:0]);
    if (index > 12)
      return;
    settle_pending(g);
    if (index < 12)
      seed_reg[g][index] = w.data;
    if (sets[g].size() > 0 && sets[g][sets[g].size() - 1].pending) begin
      s = snapshot(g);
      s.optional = sets[g][sets[g].size() - 1].optional | array_reset_in_packet;
      sets[g][sets[g].size() - 1] = s;
    end else if (index == 12) begin
      s = snapshot(g);
      s.optional = array_reset_in_packet;
      // The bench predicts a load at START_BLOCK; a COMMIT sent too late for
      // that would load at a later block, so the schedule is the bench's error.
      if (block_estimate() >= 0 && block_estimate() >= s.load_block)
        fail($sformatf("bench schedule: COMMIT of slot %0d sent at block %0d for START_BLOCK %0d",
                       g, block_estimate(), s.load_block));
      // The load drops a record of the old set that is not yet sent.
      if (sets[g].size() > 0)
        add_drop(g, s.load_block - 3, s.load_block);
      sets[g].push_back(s);
    end
  endfunction

  // Config packet from the bench: sent, then applied to the image.
  task automatic send_config(ref write_t writes[$]);
    byte unsigned bytes[$];
    build_config(writes, bytes);
    send_bytes(bytes);
    array_reset_in_packet = 1'b0;
    foreach (writes[i])
      apply_write(writes[i]);
    array_reset_in_packet = 1'b0;
  endtask

  task automatic send_config_at(ref write_t writes[$], input realtime t_last);
    byte unsigned bytes[$];
    build_config(writes, bytes);
    send_bytes_at(bytes, t_last);
    array_reset_in_packet = 1'b0;
    foreach (writes[i])
      apply_write(writes[i]);
    array_reset_in_packet = 1'b0;
  endtask

  function automatic write_t wr(logic [15:0] addr, logic [31:0] data);
    write_t w;
    w.addr = addr;
    w.data = data;
    return w;
  endfunction

  function automatic logic [15:0] seed_addr(int g, int index);
    return {4'(g / 8), 5'd0, 3'(g % 8), 4'(index)};
  endfunction

  // Chip index for a first lag interval that ends in block offset o (0 to 15) of the load.
  function automatic int index_for_offset(int o);
    return 1023 - 64 * o - 32;
  endfunction

  // Seed writes for slot g: rates and code states, START_BLOCK and COMMIT.
  function automatic void seed_writes(ref write_t writes[$], input int g, input int prn, input int start_block,
                                      input int dindex, input int tindex, input bit full);
    writes.push_back(wr(seed_addr(g, 0), 32'(prn)));
    writes.push_back(wr(seed_addr(g, 3), FAST_RATE));
    writes.push_back(wr(seed_addr(g, 5), {2'b00, 10'h3FF, 10'h3FF, 10'(dindex)}));
    writes.push_back(wr(seed_addr(g, 9), {2'b00, 10'h3FF, 10'h3FF, 10'(tindex)}));
    if (full) begin
      writes.push_back(wr(seed_addr(g, 1), 32'h0012_3400 + 32'(g)));
      writes.push_back(wr(seed_addr(g, 6), 32'hFFF0_0000 - 32'(g << 8)));
      writes.push_back(wr(seed_addr(g, 4), 32'h1000_0000 * 32'(g % 4)));
      writes.push_back(wr(seed_addr(g, 8), 32'h1000_0000 * 32'(g % 4)));
      writes.push_back(wr(seed_addr(g, 10), 32'(16 + g)));
    end
    writes.push_back(wr(seed_addr(g, 11), 32'(start_block)));
    writes.push_back(wr(seed_addr(g, 12), 32'h1));
  endfunction

  task automatic seed_slot(int g, int prn, int start_block, int offset, bit full);
    write_t writes[$];
    write_t part[$];
    seed_writes(writes, g, prn, start_block, index_for_offset(offset), index_for_offset(offset), full);
    while (writes.size() > 0) begin
      part.delete();
      while (writes.size() > 0 && part.size() < 8)
        part.push_back(writes.pop_front());
      send_config(part);
    end
  endtask

  task automatic write_one(logic [15:0] addr, logic [31:0] data);
    write_t writes[$];
    writes.push_back(wr(addr, data));
    send_config(writes);
  endtask

  // Seeds for slot g whose SLOT_ENABLE bit stays clear. They are sent but kept out of the
  // bench's image, so any record of the slot fails as one from an unseeded slot.
  task automatic seed_silent(int g, int start_block, int offset);
    write_t writes[$];
    write_t part[$];
    byte unsigned bytes[$];
    seed_writes(writes, g, 1 + (g * 7) % 32, start_block, index_for_offset(offset), index_for_offset(offset), 1'b0);
    while (writes.size() > 0) begin
      part.delete();
      while (writes.size() > 0 && part.size() < 8)
        part.push_back(writes.pop_front());
      build_config(part, bytes);
      send_bytes(bytes);
    end
  endtask

  // PREDICTION OF RECORD HEADERS
  function automatic longint carries_needed(int index0, int j, int loop_l);
    return longint'(1023 - index0) + longint'(j * loop_l - 1) * 1023;
  endfunction

  function automatic int end_block(seed_t s, int j);
    longint unsigned c;
    longint unsigned num;
    longint unsigned n;
    c = longint'(carries_needed(s.tco_index, j, s.loop_l));
    num = (c << 32) - longint'(s.tco_frac);
    if (s.rate == 0)
      return 32'h7FFF_FFFF;
    n = (num + longint'(s.rate) - 1) / longint'(s.rate);
    return s.load_block + int'((n - 1) / 64);
  endfunction

  function automatic logic [31:0] code_phase(int index0, logic [31:0] frac0, logic [31:0] rate, int blocks);
    longint unsigned total;
    longint unsigned chip;
    total = longint'(frac0) + longint'(blocks) * 64 * longint'(rate);
    chip = (longint'(index0) + (total >> 32)) % 1023;
    return {10'(chip), total[31:10]};
  endfunction

  function automatic int next_load(int g, int i);
    if (i + 1 < sets[g].size())
      return sets[g][i + 1].load_block;
    return 32'h7FFF_FFFF;
  endfunction

  // RECEIVED RECORDS
  typedef struct {
    int          part;
    int          slot;
    logic [63:0] beat[5];
    logic [63:0] status0;
    logic [63:0] status1;
    realtime     t_start;
  } record_t;

  record_t received[$];
  bit      turn_check = 1'b0;                       // every partition's records of burst_local slots come together
  bit      burst_local [8];
  int      turn_next = 0;                           // partition after the last one served
  int      burst_served [int];                      // key block * 8 + local slot, bit per partition served
  int      tn_power_max = 0;
  int      records_total = 0;
  int      newest_block = -1;
  realtime last_packet_time = 0.0;
  int      arrivals [int];                          // key g * 2^24 + block, value index into received

  function automatic void check_predicted(record_t r);
    int g;
    int b;
    int idx;
    int j;
    int eb;
    seed_t s;
    logic [31:0] dphase;
    logic [31:0] tphase;
    logic signed [7:0] fine;
    g = r.part * 8 + r.slot;
    b = int'(r.beat[0][53:30]);
    idx = -1;
    foreach (sets[g][i])
      if (sets[g][i].load_block <= b)
        idx = i;
    if (idx < 0 || sets[g][idx].prn == 0) begin
      fail($sformatf("record from slot %0d (partition %0d, local %0d) block %0d, which has no loaded seed set",
                     g, r.part, r.slot, b));
      return;
    end
    s = sets[g][idx];
    j = s.next_j;
    eb = end_block(s, j);
    if (b < eb) begin
      fail($sformatf("slot %0d: record for block %0d is repeated or out of order (next expected %0d)", g, b, eb));
      return;
    end
    while (eb < b) begin
      if (!may_drop(g, eb))
        fail($sformatf("slot %0d: record for block %0d is missing (block %0d came)", g, eb, b));
      j++;
      eb = end_block(s, j);
    end
    if (eb != b) begin
      fail($sformatf("slot %0d: block %0d is not the end of a lag interval (%0d expected)", g, b, eb));
      return;
    end
    sets[g][idx].next_j = j + 1;
    sets[g][idx].seen = 1'b1;
    dphase = code_phase(s.dco_index, s.dco_frac, s.rate, b - s.load_block + 1);
    tphase = code_phase(s.tco_index, s.tco_frac, s.rate, b - s.load_block + 1);
    fine = r.beat[0][13:6];
    if (r.beat[0][63] != (j == 1))
      fail($sformatf("slot %0d block %0d: first flag %0b, interval %0d of its seed set", g, b, r.beat[0][63], j));
    if (int'(r.beat[0][59:54]) != s.prn)
      fail($sformatf("slot %0d block %0d: PRN %0d, seeded %0d", g, b, r.beat[0][59:54], s.prn));
    if (r.beat[0][29:14] != s.window)
      fail($sformatf("slot %0d block %0d: window %0d, seeded %0d with loops off", g, b, r.beat[0][29:14], s.window));
    if (fine > 64 || fine < -64 || r.beat[0][5:0] > 31)
      fail($sformatf("slot %0d block %0d: fine delay %0d or peak lag %0d out of range", g, b, fine, r.beat[0][5:0]));
    if (r.beat[1] != {dphase, tphase})
      fail($sformatf("slot %0d block %0d: code phases %h, expected %h", g, b, r.beat[1], {dphase, tphase}));
    if (r.beat[2] != {s.dca_rate, s.dca_rate + s.tca_offset})
      fail($sformatf("slot %0d block %0d: carrier rates %h, expected %h", g, b, r.beat[2],
                     {s.dca_rate, s.dca_rate + s.tca_offset}));
    if (r.beat[4][63:32] != 32'h0)
      fail($sformatf("slot %0d block %0d: slips and zero field %h, expected 0", g, b, r.beat[4][63:32]));
    // Noise samples over a 16-block interval give a translated noise power of a few thousand, so
    // a saturated one is a sum gone wrong rather than chance.
    if (int'(r.beat[3][31:16]) > tn_power_max)
      tn_power_max = int'(r.beat[3][31:16]);
    if (s.loop_l == 1 && r.beat[3][31:16] == 16'hFFFF)
      fail($sformatf("slot %0d block %0d: translated noise power saturated over one code period", g, b));
    // Noise samples give a prompt power of 0 only by a chance far below 1e-6.
    if (direct_power_due && r.beat[4][31:0] == 32'h0)
      fail($sformatf("slot %0d block %0d: direct prompt power 0, though a direct interval has ended", g, b));
  endfunction

  // Records of one burst request in the same cycle, so the measurement path must take them in
  // turn, starting from the partition after the last one served.
  function automatic void check_turn(record_t r);
    int b;
    int key;
    int want;
    b = int'(r.beat[0][53:30]);
    key = b * 8 + r.slot;
    if (turn_check && burst_local[r.slot]) begin
      if (!burst_served.exists(key))
        burst_served[key] = 0;
      want = turn_next;
      while (burst_served[key][want])
        want = (want + 1) % 4;
      if (r.part != want)
        fail($sformatf("record of partition %0d block %0d local slot %0d out of turn, partition %0d was due", r.part,
                       b, r.slot, want));
      burst_served[key] = burst_served[key] | (1 << r.part);
    end
    turn_next = (r.part + 1) % 4;
  endfunction

  // Records that are more than 12 blocks behind the newest block must have come.
  function automatic void check_overdue(int horizon);
    int eb;
    int stop;
    for (int g = 0; g < 32; g++) begin
      foreach (sets[g][i]) begin
        if (sets[g][i].prn == 0)
          continue;
        stop = next_load(g, i);
        forever begin
          eb = end_block(sets[g][i], sets[g][i].next_j);
          if (eb >= stop || eb > horizon - 12)
            break;
          if (!may_drop(g, eb) && !sets[g][i].optional) begin
            fail($sformatf("slot %0d: record for block %0d has not come by block %0d", g, eb, horizon));
            sets[g][i].next_j = sets[g][i].next_j + 1 + (horizon - eb) / 16;
          end
          sets[g][i].next_j++;
        end
      end
    end
  endfunction

  function automatic bit any_active();
    for (int g = 0; g < 32; g++)
      if (sets[g].size() > 0 && sets[g][sets[g].size() - 1].prn != 0 && !sets[g][sets[g].size() - 1].optional)
        return 1'b1;
    return 1'b0;
  endfunction

  // EXPECTED RECORDS OF A CASE
  logic [31:0] case_word [8];
  logic [63:0] expect_mem [MAX_EXPECT];
  logic [47:0] writes_mem [MAX_WRITES];
  int          exp_index [32][$];                   // per global slot, indices of beat 0 in expect_mem
  int          expected_total = 0;
  int          compared_total = 0;
  int          early_received = 0;
  int          last_expected_block = -1;
  int          first_compared_block = 0;

  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void load_case();
    int n;
    int g;
    int b;
    string names[5];
    names = '{"case.hex", "adc_d.hex", "adc_t.hex", "writes.hex", "expect.hex"};
    foreach (names[i])
      if (!file_exists({case_dir, "/", names[i]})) begin
        fail({"case file missing: ", case_dir, "/", names[i]});
        return;
      end
    for (int i = 0; i < 8; i++)
      case_word[i] = 32'h0;
    for (int i = 0; i < MAX_EXPECT; i++)
      expect_mem[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < MAX_WRITES; i++)
      writes_mem[i] = 48'hFFFF_FFFF_FFFF;
    $readmemh({case_dir, "/case.hex"}, case_word);
    case_samples = int'(case_word[0]);
    if (case_samples > MAX_SAMPLES) begin
      fail($sformatf("case has %0d samples, the bench holds %0d", case_samples, MAX_SAMPLES));
      case_samples = MAX_SAMPLES;
    end
    adc_phase = real'(case_word[2]) / 1000.0;
    first_compared_block = int'(case_word[3]);
    bit_exact = case_word[4][0];
    $readmemh({case_dir, "/adc_d.hex"}, adc_d_mem, 0, case_samples - 1);
    $readmemh({case_dir, "/adc_t.hex"}, adc_t_mem, 0, case_samples - 1);
    $readmemh({case_dir, "/writes.hex"}, writes_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    n = 0;
    while (n + 5 < MAX_EXPECT && expect_mem[n] != 64'hFFFF_FFFF_FFFF_FFFF) begin
      g = int'(expect_mem[n][1:0]) * 8 + int'(expect_mem[n + 1][62:60]);
      b = int'(expect_mem[n + 1][53:30]);
      if (expect_mem[n] > 3)
        fail($sformatf("expect.hex line %0d: partition %0d", n, expect_mem[n]));
      if (b >= first_compared_block) begin
        exp_index[g].push_back(n + 1);
        expected_total++;
      end
      if (b > last_expected_block)
        last_expected_block = b;
      n += 6;
    end
    // Records ending within the samples of the case must all be in expect.hex.
    if (case_samples / 64 - 1 > last_expected_block)
      last_expected_block = case_samples / 64 - 1;
    if (n / 6 != int'(case_word[1]))
      fail($sformatf("expect.hex holds %0d records, case.hex says %0d", n / 6, case_word[1]));
    note($sformatf("case %s: %0d samples, %0d records (%0d compared from block %0d), phase %0.3f ns, bit exact %0b",
                   case_dir, case_samples, n / 6, expected_total, first_compared_block, adc_phase, bit_exact));
  endfunction

  function automatic void check_expected(record_t r);
    int g;
    int b;
    int e;
    logic [63:0] mask;
    g = r.part * 8 + r.slot;
    b = int'(r.beat[0][53:30]);
    if (b < first_compared_block) begin
      early_received++;
      return;
    end
    if (exp_index[g].size() == 0) begin
      if (b <= last_expected_block)
        fail($sformatf("unexpected record: partition %0d slot %0d block %0d", r.part, r.slot, b));
      return;
    end
    e = exp_index[g].pop_front();
    compared_total++;
    mask = bit_exact ? 64'hFFFF_FFFF_FFFF_FFFF : 64'hFFFF_FFFF_C000_0000;
    if ((r.beat[0] & mask) != (expect_mem[e] & mask))
      fail($sformatf("partition %0d slot %0d: beat 0 %h, expected %h", r.part, r.slot, r.beat[0], expect_mem[e]));
    if (bit_exact)
      for (int k = 1; k < 5; k++)
        if (r.beat[k] != expect_mem[e + k])
          fail($sformatf("partition %0d slot %0d block %0d: beat %0d %h, expected %h", r.part, r.slot, b, k,
                         r.beat[k], expect_mem[e + k]));
  endfunction

  // PACKET-OUT RECEIVER
  byte unsigned rx_bytes[$];
  bit      rx_active = 1'b0;
  bit      rx_seen = 1'b0;
  int      rx_low = 0;
  realtime rx_start = 0.0;
  realtime out_last_change = 0.0;
  realtime out_last_rise = 0.0;
  realtime out_prev_rise = 0.0;
  int      cycles_since_out_rise = 0;
  int      out_rises = 0;                            // pkt_out_clk rising edges since rst_n rose
  int      pace_expected = 0;
  int      lost_expected = 0;
  int      tsum_low = 0;
  int      tsum_high = 0;
  int      short_packets = 0;
  int      reports_window = 0;
  realtime window_start = -1.0;

  always @(pkt_out_data or pkt_out_frame) begin
    if (judge && rst_n && $realtime > cut_ok_until && $realtime - out_last_rise < 2.0)
      fail($sformatf("pkt_out data changed %0.3f ns after the pkt_out_clk edge (hold 2 ns)", $realtime - out_last_rise));
    out_last_change = $realtime;
  end

  always @(posedge clk_core) begin
    if (judge && rst_n && cycles_since_release > 16 && $realtime > cut_ok_until) begin
      cycles_since_out_rise++;
      if (cycles_since_out_rise == 9)
        fail("pkt_out_clk stopped while the core is out of reset");
    end else begin
      cycles_since_out_rise = 0;
    end
  end

  always @(negedge rst_n)
    out_rises = 0;

  always @(posedge pkt_out_clk) begin
    out_prev_rise = out_last_rise;
    out_last_rise = $realtime;
    cycles_since_out_rise = 0;
    if (judge && rst_n && cycles_since_release > 16 && $realtime > cut_ok_until) begin
      if ($realtime - out_last_change < 14.0)
        fail($sformatf("pkt_out data changed %0.3f ns before the pkt_out_clk edge (setup 14 ns)",
                       $realtime - out_last_change));
      if (out_prev_rise > 0.0 && ($realtime - out_prev_rise > 4.0 * core_period + 0.01 ||
                                  $realtime - out_prev_rise < 4.0 * core_period - 0.01))
        fail($sformatf("pkt_out_clk period %0.3f ns, expected %0.3f", $realtime - out_prev_rise, 4.0 * core_period));
    end
    // The pad registers are clocked one core cycle after pkt_out_clk, and their clock stands still
    // in a pin reset, so the first edge after the release shows their reset value. A simulation
    // from a random start may not have cleared them, so that edge is not judged.
    if (rst_n)
      out_rises++;
    if (!judge || !rst_n || out_rises == 1) begin
      rx_active = 1'b0;
      rx_seen = 1'b0;
      rx_low = 0;
      rx_bytes.delete();
    end else if (pkt_out_frame) begin
      if (!rx_active) begin
        if (rx_seen && rx_low < 2 && $realtime > cut_ok_until)
          fail($sformatf("only %0d pkt_out cycles with the frame low between packets", rx_low));
        rx_active = 1'b1;
        rx_start = $realtime;
        rx_bytes.delete();
      end
      rx_bytes.push_back(pkt_out_data);
    end else begin
      if (rx_active) begin
        rx_active = 1'b0;
        rx_seen = 1'b1;
        take_packet();
        rx_low = 0;
      end
      rx_low++;
    end
  end

  function automatic logic [63:0] word_at(int first);
    logic [63:0] w;
    w = 64'h0;
    for (int i = 0; i < 8; i++)
      w = {w[55:0], rx_bytes[first + i]};
    return w;
  endfunction

  function automatic void take_packet();
    logic [15:0] crc;
    record_t r;
    int b;
    int newest;
    logic signed [31:0] tsum;
    bit ok;
    bit cut_allowed;
    cut_allowed = ($realtime <= cut_ok_until);
    ok = (rx_bytes.size() == 60) && rx_bytes[0] == 8'h4D && rx_bytes[1] == 8'd56;
    if (ok) begin
      crc = crc16(rx_bytes, 58);
      ok = (crc == {rx_bytes[58], rx_bytes[59]});
    end
    if (!ok) begin
      if (cut_allowed) begin
        short_packets++;
        return;
      end
      fail($sformatf("bad measurement packet: %0d bytes, type %h, length %0d, CRC %s", rx_bytes.size(),
                     rx_bytes.size() > 0 ? rx_bytes[0] : 8'h0, rx_bytes.size() > 1 ? rx_bytes[1] : 8'h0,
                     (rx_bytes.size() == 60) ? "checked" : "not checked"));
      return;
    end
    for (int k = 0; k < 5; k++)
      r.beat[k] = word_at(2 + 8 * k);
    r.status0 = word_at(42);
    r.status1 = word_at(50);
    r.part = int'(r.status0[63:62]);
    r.slot = int'(r.beat[0][62:60]);
    r.t_start = rx_start;
    b = int'(r.beat[0][53:30]);
    newest = int'(r.status0[55:32]);
    tsum = r.status0[31:0];
    records_total++;
    last_packet_time = $realtime;
    if (window_start >= 0.0 && rx_start >= window_start && rx_start < window_start + 127875.0 * core_period)
      reports_window++;

    // STATUS WORDS
    if (r.status0[57:56] != 2'b00)
      fail($sformatf("status word 0 bits 57:56 are %b", r.status0[57:56]));
    if (newest < b || newest > b + 16)
      fail($sformatf("record for block %0d sent with newest block %0d", b, newest));
    if (newest > newest_block)
      newest_block = newest;
    if (!flags_free && (int'(r.status0[61:60]) != pace_expected || int'(r.status0[59:58]) != lost_expected))
      fail($sformatf("pacing %0d lost %b, expected pacing %0d lost %b", r.status0[61:60], r.status0[59:58],
                     pace_expected, 2'(lost_expected)));
    time_sum_window();
    if (tsum_armed && !time_sum_fits(tsum, newest))
      fail($sformatf("time-offset sum %0d at block %0d does not fit %0d to %0d cycles a block", tsum, newest,
                     tsum_low, tsum_high));
    if (r.status1[63:32] != 32'h0)
      fail($sformatf("capture overflow counts %h, expected 0", r.status1[63:32]));
    if (r.status1[31:16] != 16'h0)
      fail($sformatf("sequencer slip count %0d with equal ADC rates", $signed(r.status1[31:16])));
    if (int'(r.status1[15:8]) < expected_errors_lo || int'(r.status1[15:8]) > expected_errors_hi)
      fail($sformatf("packet-in error count %0d, expected %0d to %0d", r.status1[15:8], expected_errors_lo,
                     expected_errors_hi));
    if (r.status1[7:0] != 8'h0)
      fail($sformatf("records dropped for a full FIFO: %0d", r.status1[7:0]));

    if (case_mode) begin
      check_expected(r);
    end else begin
      check_turn(r);
      check_predicted(r);
    end
    arrivals[(r.part * 8 + r.slot) * (1 << 24) + b] = received.size();
    received.push_back(r);
  endfunction

  function automatic bit time_sum_fits(logic signed [31:0] tsum, int newest);
    longint s;
    s = longint'(tsum);
    // With the ADC off 5 core cycles a sample, the offset of each block moves by a cycle as the
    // clocks drift, so the sum need only lie within the bounds.
    if (adc_period != 39.1)
      return s >= longint'(tsum_low) * longint'(newest) && s <= longint'(tsum_high) * longint'(newest + 1);
    for (int d = tsum_low; d <= tsum_high; d++)
      if (s == longint'(d) * longint'(newest + 1) || s == longint'(d) * longint'(newest))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit arrived(int g, int b);
    return arrivals.exists(g * (1 << 24) + b);
  endfunction

  function automatic realtime arrival_time(int g, int b);
    if (!arrivals.exists(g * (1 << 24) + b))
      return -1.0;
    return received[arrivals[g * (1 << 24) + b]].t_start;
  endfunction

  // RESET
  // True when t is at least margin from every rising edge of the running ADC clocks.
  function automatic bit quiet_time(realtime t, realtime margin);
    realtime d;
    realtime p;
    d = t - d_last_edge;
    p = d - adc_period * $floor(d / adc_period);
    if (p < margin || p > adc_period - margin)
      return 1'b0;
    d = t - t_last_edge;
    p = d - adc_period * $floor(d / adc_period);
    if (p < margin || p > adc_period - margin)
      return 1'b0;
    d = t - pkt_last_edge;
    p = d - PKT_IN_PERIOD * $floor(d / PKT_IN_PERIOD);
    if (p < 0.5 || p > PKT_IN_PERIOD - 0.5)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void clear_bench_state();
    for (int g = 0; g < 32; g++)
      sets[g].delete();
    clear_image();
    slot_enable = 32'h0;
    drop_lo.delete();
    drop_hi.delete();
    drop_slot.delete();
    arrivals.delete();
    received.delete();
    newest_block = -1;
    expected_errors_lo = 0;
    expected_errors_hi = 0;
    tsum_armed = 1'b1;
    flags_free = 1'b0;
    pace_expected = 0;
    lost_expected = 0;
    cut_ok_until = -1.0;
    d_edge_time.delete();
    turn_next = 0;
    burst_served.delete();
  endfunction

  // rst_n low from t_assert for cycles core periods; the release keeps 2.1 ns from every ADC edge.
  task automatic pin_reset(realtime t_assert, int cycles);
    realtime t_release;
    while (t_assert < $realtime)
      t_assert = t_assert + 0.1;
    t_release = t_assert + cycles * core_period;
    #(t_assert - $realtime);
    rst_n_r = 1'b0;
    judge = 1'b0;
    d_edges = 0;
    t_edges = 0;
    pk_edges = 0;
    pkt_queue.delete();
    // The reset stops pkt_out_clk, so the receiver drops a packet that it cuts here.
    if (rx_active)
      short_packets++;
    rx_active = 1'b0;
    rx_bytes.delete();
    clear_bench_state();
    #(t_release - $realtime);
    while (!quiet_time($realtime, 2.1))
      #0.1;
    rst_n_r = 1'b1;
    judge = 1'b1;
    last_packet_time = $realtime;
  endtask

  // PACKET LIVENESS AND OVERDUE RECORDS
  always begin
    #(320.0 * core_period);
    if (judge && !case_mode) begin
      check_overdue(newest_block);
      if (any_active() && $realtime - last_packet_time > liveness_ns) begin
        fail($sformatf("no measurement packet for %0.0f ns with slots active", $realtime - last_packet_time));
        last_packet_time = $realtime;
      end
    end
    if (judge && case_mode && expected_total > compared_total && $realtime - last_packet_time > liveness_ns) begin
      fail($sformatf("no measurement packet for %0.0f ns, %0d records still expected", $realtime - last_packet_time,
                     expected_total - compared_total));
      last_packet_time = $realtime;
    end
    if (fail_count > 40)
      finish_run();
  end

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  function automatic void finish_run();
    $display("FIGURE cycles %0d", core_cycles);
    $display("NOTE run %s: %0d records received, %0d short packets allowed by a reset", test_name, records_total,
             short_packets);
    if (!case_mode)
      $display("NOTE run %s: largest translated noise power %0d", test_name, tn_power_max);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in run %s", fail_count, test_name);
    $finish;
  endfunction

  // WAITING
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_block(int b);
    while (block_estimate() < b)
      @(posedge clk_core);
  endtask

  // Waits for the record of slot g at block b; returns 0 after the time-out.
  task automatic wait_record(int g, int b, int timeout_blocks, output bit got);
    int limit;
    limit = timeout_blocks * 320;
    got = 1'b0;
    for (int i = 0; i < limit; i++) begin
      if (arrived(g, b)) begin
        got = 1'b1;
        return;
      end
      @(posedge clk_core);
    end
  endtask

  function automatic int set_end(int g, int j);
    return end_block(sets[g][sets[g].size() - 1], j);
  endfunction

  task automatic expect_record(int g, int b, int timeout_blocks);
    bit got;
    wait_record(g, b, timeout_blocks, got);
    if (!got)
      fail($sformatf("slot %0d: record for block %0d did not come", g, b));
  endtask

  function automatic void time_sum_window();
    real cycles;
    // The translated stream's sample 0 may come before or after the direct
    // one, by where the reset release falls between the two ADC clocks.
    cycles = (t_zero_time - d_zero_time) / core_period;
    tsum_low = int'($floor(cycles)) - 1;
    tsum_high = int'($ceil(cycles)) + 1;
  endfunction

  // CASE RUNS
  task automatic run_case();
    write_t writes[$];
    int i;
    case_mode = 1'b1;
    adc_from_case = 1'b1;
    load_case();
    time_sum_window();
    if (fail_count > 0)
      finish_run();
    liveness_ns = 1.5e6;
    watchdog_ns = 64.0 * adc_period * real'(last_expected_block + 48) + 2.0e5;
    if (test_name == "workload")
      watchdog_ns = watchdog_ns + 1.3e6;
    pin_reset(20.0, 8);
    i = 0;
    while (i < MAX_WRITES && writes_mem[i] != 48'hFFFF_FFFF_FFFF) begin
      if (writes_mem[i] == 48'hFFFF_0000_0000) begin
        if (writes.size() > 0)
          send_config(writes);
        writes.delete();
      end else begin
        writes.push_back(wr(writes_mem[i][47:32], writes_mem[i][31:0]));
      end
      i++;
    end
    if (writes.size() > 0)
      send_config(writes);
    note($sformatf("configuration sent by block %0d", block_estimate()));
    if (test_name == "workload")
      fork
        begin
          while (records_total == 0)
            @(posedge clk_core);
          window_start = received[0].t_start;
          #(127875.0 * core_period);
          $display("FIGURE reports_per_ms %0d", reports_window);
          if (reports_window < 32)
            fail($sformatf("%0d reports in a millisecond with 32 slots busy, the goal is 32", reports_window));
        end
      join_none
    while (compared_total < expected_total || d_edges < case_samples + 3)
      @(posedge clk_core);
    // Stragglers of other partitions may still be on their way.
    wait_cycles(8 * 320);
    if (test_name == "workload")
      while (window_start < 0.0 || $realtime < window_start + 127875.0 * core_period + 10.0)
        @(posedge clk_core);
    note($sformatf("%0d records compared, %0d received before block %0d", compared_total, early_received,
                   first_compared_block));
  endtask

  // OWN CONFIGURATION
  task automatic enable_slots(logic [31:0] mask);
    write_one(16'h4000, mask);
  endtask

  // Seeds slots g_list with first lag intervals ending at block offsets o_list after start.
  task automatic seed_group(int g_list[$], int o_list[$], int start_block, bit full);
    logic [31:0] mask;
    mask = slot_enable;
    foreach (g_list[i])
      mask[g_list[i]] = 1'b1;
    if (mask != slot_enable)
      enable_slots(mask);
    foreach (g_list[i])
      seed_slot(g_list[i], 1 + (g_list[i] * 7) % 32, start_block, o_list[i], full);
  endtask

  task automatic wait_first_records(int g_list[$], int timeout_blocks);
    foreach (g_list[i]) begin
      if (sets[g_list[i]].size() == 0)
        continue;
      expect_record(g_list[i], set_end(g_list[i], 1), timeout_blocks);
    end
  endtask

  function automatic realtime next_direct_word_edge(int ahead);
    int e;
    e = d_edges + ahead;
    if (e % 2 != 0)
      e++;
    return d_last_edge + (e - d_edges) * adc_period;
  endfunction

  function automatic realtime next_translated_word_edge(int ahead);
    int e;
    e = t_edges + ahead;
    if (e % 2 != 0)
      e++;
    return t_last_edge + (e - t_edges) * adc_period;
  endfunction

  // A packet with eight writes to an idle slot, cut by the reset that follows it.
  task automatic start_doomed_packet();
    write_t writes[$];
    byte unsigned bytes[$];
    seed_writes(writes, 31, 30, 1, 900, 900, 1'b0);
    writes.push_back(wr(seed_addr(31, 1), 32'h5555_0000));
    writes.push_back(wr(seed_addr(31, 6), 32'h0AAA_0000));
    build_config(writes, bytes);
    foreach (bytes[i])
      pkt_queue.push_back(int'(bytes[i]));
  endtask

  task automatic reset_pin_run();
    int groups[$];
    int offsets[$];
    int silent[$];
    realtime t_word;
    realtime t_byte;
    write_t writes[$];
    groups = '{0, 12, 21, 26};
    offsets = '{0, 1, 2, 3};
    silent = '{5, 9, 17, 29};                       // the other engine of each partition
    watchdog_ns = 2.5e6;

    // Random start, then the shortest reset.
    rst_n_r = 1'b1;
    wait_cycles(40);
    pin_reset($realtime + 3.0, 4);
    seed_group(groups, offsets, 3, 1'b0);
    // A seeded slot whose engine clock stays gated must give no record.
    foreach (silent[i])
      seed_silent(silent[i], 6, i);
    wait_first_records(groups, 24);
    expect_record(0, set_end(0, 2), 24);

    // Reset in each cycle of a capture-pointer transfer, with a packet in flight.
    for (int k = 0; k < 10; k++) begin
      t_word = next_direct_word_edge(40);
      wait_cycles(10);
      start_doomed_packet();
      pin_reset(t_word + (k + 0.3) * core_period, 4);
      seed_group(groups, offsets, 3, 1'b0);
      wait_first_records(groups, 24);
    end

    // Reset in each cycle of a packet-in byte transfer.
    for (int k = 0; k < 4; k++) begin
      wait_cycles(10);
      start_doomed_packet();
      repeat (12) @(posedge pkt_in_clk);
      t_byte = pkt_last_edge + 3.0 * PKT_IN_PERIOD;
      pin_reset(t_byte + (k + 0.3) * core_period, 4);
      seed_group(groups, offsets, 3, 1'b0);
      wait_first_records(groups, 24);
    end

    // rst_n while every soft reset is running.
    writes.delete();
    writes.push_back(wr(16'h4001, 32'hF));
    begin
      byte unsigned bytes[$];
      build_config(writes, bytes);
      foreach (bytes[i])
        pkt_queue.push_back(int'(bytes[i]));
      pkt_queue.push_back(-1);
      while (pkt_queue.size() > 0)
        @(posedge pkt_in_clk);
    end
    pin_reset($realtime + 10.0 * core_period, 4);
    seed_group(groups, offsets, 3, 1'b1);
    wait_first_records(groups, 24);
    expect_record(26, set_end(26, 2), 24);
  endtask

  task automatic reset_soft_run();
    int groups[$];
    int offsets[$];
    write_t writes[$];
    realtime t_word;
    int b;
    groups = '{0, 5, 10, 23, 25, 28};
    offsets = '{1, 3, 6, 8, 11, 14};
    watchdog_ns = 2.0e6;
    pin_reset(20.0, 4);
    seed_group(groups, offsets, 4, 1'b1);
    wait_first_records(groups, 24);

    // Capture soft resets in each cycle of a pointer transfer.
    for (int stream = 0; stream < 2; stream++)
      for (int k = 0; k < 10; k++) begin
        writes.delete();
        writes.push_back(wr(16'h4001, 32'(1 << stream)));
        t_word = (stream == 0) ? next_direct_word_edge(20) : next_translated_word_edge(20);
        send_config_at(writes, t_word + (k + 0.37) * core_period);
        wait_cycles(4 * 320);
      end
    flags_free = 1'b0;
    wait_cycles(8 * 320);
    b = block_estimate();
    foreach (groups[i])
      expect_record(groups[i], set_end(groups[i], (b - sets[groups[i]][0].load_block) / 16 + 1), 24);

    // Correlator array reset alone, then seeds in the next packet.
    write_one(16'h4001, 32'h4);
    seed_group(groups, offsets, block_estimate() + 4, 1'b0);
    wait_first_records(groups, 24);

    // Array reset with seeds behind it in one packet: the seeds load whole or not at all.
    writes.delete();
    writes.push_back(wr(16'h4001, 32'h4));
    seed_writes(writes, 0, 9, block_estimate() + 4, index_for_offset(1), index_for_offset(1), 1'b0);
    send_config(writes);
    wait_cycles(24 * 320);
    note($sformatf("seeds behind an array reset in one packet: %s",
                   sets[0][sets[0].size() - 1].seen ? "loaded" : "discarded"));
    seed_group(groups, offsets, block_estimate() + 4, 1'b0);
    wait_first_records(groups, 24);

    // Measurement-path reset alone, twice, while records flow.
    for (int k = 0; k < 2; k++) begin
      wait_cycles(3 * 320 + 41 * k);
      write_one(16'h4001, 32'h8);
    end
    wait_cycles(20 * 320);

    // All four soft resets together.
    write_one(16'h4001, 32'hF);
    wait_cycles(8 * 320);
    // Six full seed sets take twelve packets, about six blocks.
    seed_group(groups, offsets, block_estimate() + 10, 1'b1);
    flags_free = 1'b0;
    wait_first_records(groups, 24);
  endtask

  // Measurement-path or array reset swept over the beats of a record.
  // The outcome flips where the reset meets the record transfer; the fine sweep crosses it a cycle at a time.
  int calibration_latency [8];

  task automatic beat_trial(bit array, int d, output bit survived);
    int cal_g;
    int target_g;
    int b_cal;
    int b_target;
    realtime t_cal;
    realtime t_target;
    write_t writes[$];
    bit got;
    if (array) begin
      cal_g = 0;
      target_g = 4;
      writes.delete();
      seed_writes(writes, cal_g, 3, block_estimate() + 3, index_for_offset(0), index_for_offset(0), 1'b0);
      send_config(writes);
      writes.delete();
      seed_writes(writes, target_g, 4, sets[cal_g][sets[cal_g].size() - 1].load_block, index_for_offset(2),
                  index_for_offset(2), 1'b0);
      send_config(writes);
      b_cal = set_end(cal_g, 1);
      b_target = set_end(target_g, 1);
    end else begin
      // The pair whose calibration record ends next.
      b_cal = 32'h7FFF_FFFF;
      cal_g = 0;
      for (int p = 0; p < 4; p++) begin
        int b;
        b = set_end(p, 1);
        for (int j = 2; b < block_estimate() + 1; j++)
          b = set_end(p, j);
        if (b < b_cal) begin
          b_cal = b;
          cal_g = p;
        end
      end
      target_g = cal_g + 4;
      b_target = b_cal + 2;
    end
    wait_record(cal_g, b_cal, 24, got);
    if (!got) begin
      fail($sformatf("beat sweep: calibration record of slot %0d block %0d did not come", cal_g, b_cal));
      survived = 1'b0;
      return;
    end
    t_cal = arrival_time(cal_g, b_cal);
    t_target = t_cal + 320.0 * core_period * (b_target - b_cal);
    writes.delete();
    writes.push_back(wr(16'h4001, array ? 32'h4 : 32'h8));
    send_config_at(writes, t_target - (d - 0.37) * core_period);
    wait_record(target_g, b_target, 4, got);
    survived = got;
  endtask

  task automatic beat_sweep(bit array);
    bit survived;
    bit lost_early;
    int d_flip;
    int lost_count;
    int kept_count;
    d_flip = -1;
    // Coarse: meas reset is harmless early (large d); array reset is harmless late (small d).
    for (int d = array ? 8 : 264; array ? (d <= 264) : (d >= 0); d = array ? d + 16 : d - 16) begin
      beat_trial(array, d, survived);
      if (!survived) begin
        d_flip = d;
        break;
      end
    end
    if (d_flip < 0) begin
      fail($sformatf("%s reset never met a record in the coarse sweep", array ? "array" : "measurement"));
      return;
    end
    lost_count = 0;
    kept_count = 0;
    for (int d = d_flip - 18; d <= d_flip + 18; d++) begin
      if (d < 0)
        continue;
      beat_trial(array, d, survived);
      if (survived)
        kept_count++;
      else
        lost_count++;
    end
    note($sformatf("%s reset swept in single cycles around %0d cycles before the packet: %0d records kept, %0d lost",
                   array ? "array" : "measurement", d_flip, kept_count, lost_count));
    if (kept_count == 0 || lost_count == 0)
      fail($sformatf("%s reset fine sweep did not cross the record transfer", array ? "array" : "measurement"));
  endtask

  task automatic reset_beat_run();
    int groups[$];
    int offsets[$];
    int lat[8][$];
    realtime t;
    int b;
    groups = '{0, 4, 1, 5, 2, 6, 3, 7};
    offsets = '{1, 3, 5, 7, 9, 11, 13, 15};
    watchdog_ns = 3.0e6;
    pin_reset(20.0, 4);
    seed_group(groups, offsets, 3, 1'b0);

    // Fixed latency: each record leaves at the same time after its block ends.
    for (int j = 1; j <= 2; j++)
      foreach (groups[i]) begin
        b = set_end(groups[i], j);
        expect_record(groups[i], b, 24);
        t = arrival_time(groups[i], b) - block_end_time(b);
        lat[groups[i]].push_back(int'(t / core_period));
      end
    for (int s = 0; s < 4; s++) begin
      note($sformatf("latency from block end to packet, engine slot %0d: %0d %0d (engine 0), %0d %0d (engine 1) cycles",
                     s, lat[s][0], lat[s][1], lat[s + 4][0], lat[s + 4][1]));
      foreach (lat[s][j])
        if (lat[s][j] - lat[s][0] > 3 || lat[s][0] - lat[s][j] > 3 || lat[s + 4][j] - lat[s][0] > 3 ||
            lat[s][0] - lat[s + 4][j] > 3)
          fail($sformatf("record latency of engine slot %0d varies: %0d against %0d cycles", s, lat[s][j], lat[s][0]));
    end

    beat_sweep(1'b0);
    write_one(16'h4001, 32'h4);
    wait_cycles(320);
    beat_sweep(1'b1);
  endtask

  task automatic adc_clock_run();
    int groups[$];
    int offsets[$];
    int b;
    groups = '{2, 9, 19, 30};
    offsets = '{0, 4, 8, 12};
    watchdog_ns = 1.5e6;
    pin_reset(20.0, 4);
    // Slot 2 runs lag intervals of two code periods (L = 2).
    write_one(16'h0102, 32'h1);
    seed_group(groups, offsets, 4, 1'b1);
    wait_first_records(groups, 24);

    for (int which = 0; which < 3; which++) begin
      tsum_armed = 1'b0;
      flags_free = 1'b1;
      if (which != 1)
        adc_d_run = 1'b0;
      if (which != 0)
        adc_t_run = 1'b0;
      wait_cycles(2400);
      pace_expected = (which == 0) ? 1 : (which == 1) ? 0 : 2;
      lost_expected = (which == 0) ? 2 : (which == 1) ? 1 : 3;
      flags_free = 1'b0;
      b = records_total;
      wait_cycles(16 * 320);
      if (records_total < b + 3)
        fail($sformatf("only %0d records while ADC clocks were stopped (case %0d)", records_total - b, which));
      flags_free = 1'b1;
      adc_d_run = 1'b1;
      adc_t_run = 1'b1;
      wait_cycles(2400);
      pace_expected = 0;
      lost_expected = 0;
      flags_free = 1'b0;
      b = records_total;
      wait_cycles(12 * 320);
      if (records_total < b + 2)
        fail($sformatf("only %0d records after the ADC clocks restarted (case %0d)", records_total - b, which));
    end
  endtask

  task automatic bad_packet(int kind);
    write_t writes[$];
    byte unsigned bytes[$];
    // Writes that would restart slot 8 with PRN 17 if the packet were taken.
    seed_writes(writes, 8, 17, block_estimate() + 3, 100, 100, 1'b0);
    if (kind == 2) begin
      writes.push_back(wr(seed_addr(8, 1), 32'h1));
      writes.push_back(wr(seed_addr(8, 1), 32'h2));
      writes.push_back(wr(seed_addr(8, 1), 32'h3));
    end
    build_config(writes, bytes);
    case (kind)
      0: bytes[bytes.size() - 1] = bytes[bytes.size() - 1] ^ 8'h01;    // CRC
      1: begin                                                        // length not a multiple of 6
        logic [15:0] crc;
        void'(bytes.pop_back());
        void'(bytes.pop_back());
        bytes[1] = bytes[1] - 8'd1;
        void'(bytes.pop_back());
        crc = crc16(bytes, bytes.size());
        bytes.push_back(crc[15:8]);
        bytes.push_back(crc[7:0]);
      end
      2: ;                                                            // nine writes, length 54
      3: void'(bytes.pop_back());                                     // frame falls before the last byte
      4: bytes.push_back(8'h00);                                      // frame stays high after the last byte
      5: begin                                                        // wrong type
        logic [15:0] crc;
        bytes[0] = 8'h44;
        void'(bytes.pop_back());
        void'(bytes.pop_back());
        crc = crc16(bytes, bytes.size());
        bytes.push_back(crc[15:8]);
        bytes.push_back(crc[7:0]);
      end
      default: begin                                                  // length field larger than the bytes sent
        logic [15:0] crc;
        bytes[1] = bytes[1] + 8'd6;
        void'(bytes.pop_back());
        void'(bytes.pop_back());
        crc = crc16(bytes, bytes.size());
        bytes.push_back(crc[15:8]);
        bytes.push_back(crc[7:0]);
      end
    endcase
    expected_errors_hi++;
    send_bytes(bytes);
    wait_cycles(40);
    expected_errors_lo++;
  endtask

  task automatic config_run();
    int groups[$];
    int offsets[$];
    write_t writes[$];
    int b;
    int b_pending;
    realtime t_end;
    realtime lat;
    groups = '{8, 13, 17};
    offsets = '{2, 5, 9};
    watchdog_ns = 2.0e6;
    pin_reset(20.0, 4);

    // Seeds written to partition 3 while its clock is gated, enabled only afterwards.
    writes.delete();
    seed_writes(writes, 29, 27, 14, index_for_offset(3), index_for_offset(7), 1'b0);
    send_config(writes);
    wait_cycles(200);
    seed_group(groups, offsets, 10, 1'b1);
    enable_slots(slot_enable | 32'h2000_0000);
    seed_silent(1, block_estimate() + 4, 4);
    seed_silent(20, block_estimate() + 4, 6);
    seed_silent(24, block_estimate() + 4, 8);

    // Two writes to one register in one packet, and a write after COMMIT joining the pending set.
    writes.delete();
    writes.push_back(wr(16'h4000, slot_enable | 32'h0000_0040));
    writes.push_back(wr(seed_addr(6, 0), 32'd11));
    writes.push_back(wr(seed_addr(6, 0), 32'd12));
    writes.push_back(wr(seed_addr(6, 3), FAST_RATE));
    writes.push_back(wr(seed_addr(6, 9), {12'h0, 10'h3FF, 10'(index_for_offset(4))}));
    writes.push_back(wr(seed_addr(6, 11), 32'd40));
    writes.push_back(wr(seed_addr(6, 11), 32'd12));
    writes.push_back(wr(seed_addr(6, 12), 32'd1));
    send_config(writes);
    write_one(seed_addr(6, 10), 32'h0000_FFF0);
    groups = '{8, 13, 17, 29, 6};
    wait_first_records(groups, 32);

    // Bad packets, each counted once and none taken.
    for (int kind = 0; kind < 7; kind++)
      bad_packet(kind);
    wait_cycles(8 * 320);

    // Re-seed slot 13 and reassign slot 8 in mid-interval.
    b = block_estimate();
    writes.delete();
    seed_writes(writes, 8, 23, b + 4, index_for_offset(6), index_for_offset(6), 1'b0);
    send_config(writes);
    writes.delete();
    seed_writes(writes, 13, 1 + (13 * 7) % 32, b + 4, index_for_offset(2), index_for_offset(9), 1'b0);
    writes.push_back(wr(seed_addr(13, 10), 32'h0000_0123));
    send_config(writes);
    groups = '{8, 13};
    wait_first_records(groups, 32);

    // Remove the last satellite of partition 2 while its record is pending.
    b_pending = set_end(17, 1);
    for (int j = 1; b_pending <= block_estimate() + 2; j++)
      b_pending = set_end(17, j);
    expect_record(17, b_pending - 16, 24);
    lat = arrival_time(17, b_pending - 16) - block_end_time(b_pending - 16);
    if (lat < 0.0)
      lat = 200.0 * core_period;
    wait_block(b_pending - 1);
    t_end = block_end_time(b_pending - 16) + 16.0 * 320.0 * core_period;
    writes.delete();
    writes.push_back(wr(seed_addr(17, 0), 32'h0));
    writes.push_back(wr(seed_addr(17, 11), 32'(b_pending + 1)));
    writes.push_back(wr(seed_addr(17, 12), 32'h1));
    writes.push_back(wr(16'h4000, slot_enable & ~32'h0002_0000));
    add_drop(17, b_pending, b_pending);
    send_config_at(writes, t_end + 0.6 * lat);
    wait_cycles(20 * 320);
    note($sformatf("record of slot 17 at block %0d, pending at its removal: %s", b_pending,
                   arrived(17, b_pending) ? "sent" : "dropped"));

    // Measurement turn, after a pin reset.
    turn_run();
  endtask

  // Local slots 0 and 5 seeded alike in every partition, so that their records come in bursts of
  // four, and slot 2 of partition 0 alone, whose records move the turn on between bursts.
  task automatic turn_run();
    int groups[$];
    int offsets[$];
    int b;
    groups = '{0, 8, 16, 24, 5, 13, 21, 29, 2};
    offsets = '{1, 1, 1, 1, 6, 6, 6, 6, 11};
    // Block starts drift against the core clock, so the gap before an engine's slot 0 pass varies.
    adc_period = 39.0;
    pin_reset(20.0, 4);
    turn_check = 1'b1;
    burst_local[0] = 1'b1;
    burst_local[5] = 1'b1;
    // Nine full seed sets take eighteen packets, about eight blocks.
    seed_group(groups, offsets, 12, 1'b1);
    for (int j = 1; j <= 4; j++)
      foreach (groups[i])
        expect_record(groups[i], set_end(groups[i], j), 24);
  endtask

  // Lag and direct intervals of nine code periods (L = 9) in one slot of every engine. The direct
  // epochs come two blocks ahead of the translated ones, so each record follows a direct interval.
  task automatic loop_length_run();
    int groups[$];
    write_t writes[$];
    logic [31:0] mask;
    groups = '{1, 5, 10, 14, 19, 23, 24, 28};
    watchdog_ns = 2.0e6;
    liveness_ns = 200.0 * 320.0 * core_period;
    pin_reset(20.0, 4);
    for (int p = 0; p < 4; p++)
      writes.push_back(wr(16'(p << 12) | 16'h0102, 32'h8));
    mask = 32'h0;
    foreach (groups[i])
      mask[groups[i]] = 1'b1;
    writes.push_back(wr(16'h4000, mask));
    send_config(writes);
    foreach (groups[i]) begin
      writes.delete();
      seed_writes(writes, groups[i], 1 + (groups[i] * 7) % 32, 4, index_for_offset(i), index_for_offset(i + 2), 1'b0);
      send_config(writes);
    end
    direct_power_due = 1'b1;
    wait_first_records(groups, 9 * 16 + 24);
  endtask

  // SCAN CONFIGURATION
  // With test_mode high the clock selects put the ADC and packet-in registers on clk_core, so
  // their inputs follow clk_core and their own clocks stand still.
  bit           scan_config = 1'b0;
  bit           scan_judge = 1'b0;
  logic [9:0]   scan_before = '0;                   // pkt_out_clk, frame and data just before a core edge
  logic [9:0]   scan_after = '0;                    // and just after it
  int           scan_clock_cycles = -100;           // core edges since pkt_out_clk rose
  int           scan_gap = 0;                       // pkt_out_clk cycles with the frame low
  bit           scan_gap_known = 1'b0;
  byte unsigned scan_bytes[$];
  longint       scan_start = 0;                     // core cycles after the release, at byte 0
  int           scan_round = 0;
  int           scan_packets = 0;                   // whole packets in the round
  longint       scan_reference[$];                  // packet starts of the first round
  longint       scan_write_cycle = -1;              // both capture resets written here
  int           scan_delayed = 0;
  logic [63:0]  scan_word = '0;                     // the measurement FIFO's read word
  bit           scan_word_known = 1'b0;

  always @(posedge clk_core) begin
    if (scan_config) begin
      #2.0;
      adc_d_data_r = 8'($urandom);
      adc_t_data_r = 8'($urandom);
    end
  end

  // The later rounds repeat the first round's packets at the same cycles after the release, since
  // rst_n clears every register and the memories are off throughout. Both capture resets delay
  // the next block to the 320-cycle timer, 31 or 32 cycles late, which the pkt_out_clk grid makes
  // 28 or 32. A record taken before that block may still leave at its old cycle.
  function automatic void scan_schedule();
    longint reference;
    longint delay;
    bit on_time;
    bit delayed;
    if (scan_round == 0) begin
      scan_reference.push_back(scan_start);
      return;
    end
    if (scan_packets >= scan_reference.size())
      return;
    reference = scan_reference[scan_packets];
    delay = scan_start - reference;
    on_time = (delay == 0);
    delayed = (delay >= 28 && delay <= 32);
    if (scan_write_cycle < 0 || reference < scan_write_cycle) begin
      if (!on_time)
        fail($sformatf("scan round %0d: packet %0d starts %0d cycles after the release, %0d in the first round",
                       scan_round, scan_packets, scan_start, reference));
    end else if (reference < scan_write_cycle + 700) begin
      if (!on_time && !delayed)
        fail($sformatf("scan round %0d: packet %0d starts %0d cycles after the first round's, 0 or 28 to 32 expected",
                       scan_round, scan_packets, delay));
    end else begin
      if (!delayed)
        fail($sformatf("scan round %0d: packet %0d starts %0d cycles after the first round's, 28 to 32 expected",
                       scan_round, scan_packets, delay));
      scan_delayed++;
    end
  endfunction

  // The measurement FIFO is off, so every word of a packet is the one that the FIFO's read
  // register takes from the idle macro, the same in every packet of the run.
  function automatic void scan_packet();
    logic [15:0] crc;
    logic [63:0] word;
    scan_schedule();
    scan_packets++;
    if (scan_bytes.size() != 60 || scan_bytes[0] != 8'h4D || scan_bytes[1] != 8'd56) begin
      fail($sformatf("packet of %0d bytes, type %h, length %0d in the scan configuration", scan_bytes.size(),
                     scan_bytes[0], scan_bytes.size() > 1 ? scan_bytes[1] : 8'h0));
      return;
    end
    crc = crc16(scan_bytes, 58);
    if (crc != {scan_bytes[58], scan_bytes[59]})
      fail($sformatf("packet CRC %h, expected %h in the scan configuration", {scan_bytes[58], scan_bytes[59]}, crc));
    for (int k = 0; k < 7; k++) begin
      word = 64'h0;
      for (int i = 0; i < 8; i++)
        word = {word[55:0], scan_bytes[2 + 8 * k + i]};
      if (!scan_word_known) begin
        scan_word = word;
        scan_word_known = 1'b1;
        note($sformatf("measurement FIFO read word %h in the scan configuration", word));
      end else if (word != scan_word) begin
        fail($sformatf("packet word %0d is %h, the FIFO's read word is %h", k, word, scan_word));
      end
    end
  endfunction

  function automatic void scan_edge();
    bit rose;
    rose = scan_after[9] && !scan_before[9];
    scan_clock_cycles++;
    if (rose) begin
      if (scan_clock_cycles > 0 && scan_clock_cycles != 4)
        fail($sformatf("pkt_out_clk period of %0d core cycles in the scan configuration", scan_clock_cycles));
      scan_clock_cycles = 0;
    end else if (scan_clock_cycles > 4) begin
      fail("pkt_out_clk stopped in the scan configuration");
      scan_clock_cycles = 0;
    end
    // The pad registers take clk_core here, so they load the framer's byte at the core edge that
    // raises pkt_out_clk, one core cycle before the functional mode's pad clock would. The byte
    // then holds for four core cycles.
    if (scan_after[8:0] != scan_before[8:0] && !rose)
      fail($sformatf("pkt_out data or frame changed at a core edge %0d cycles after pkt_out_clk rose",
                     scan_clock_cycles));
    if (!rose)
      return;
    if (scan_after[8]) begin
      if (scan_bytes.size() == 0) begin
        if (scan_gap_known && scan_gap < 2)
          fail($sformatf("only %0d pkt_out cycles with the frame low between packets in the scan configuration",
                         scan_gap));
        scan_start = cycles_since_release;
      end
      scan_bytes.push_back(scan_after[7:0]);
      if (scan_bytes.size() == 61) begin
        fail("pkt_out frame high for more than 60 bytes in the scan configuration");
      end
    end else begin
      if (scan_bytes.size() > 0) begin
        scan_packet();
        scan_bytes.delete();
        scan_gap = 0;
        scan_gap_known = 1'b1;
      end
      scan_gap++;
    end
  endfunction

  always @(posedge clk_core) begin
    if (scan_config) begin
      #0.5;
      scan_after = {pkt_out_clk, pkt_out_frame, pkt_out_data};
      if (scan_judge && rst_n)
        scan_edge();
      #(core_period - 1.0);
      if (scan_judge && rst_n && {pkt_out_clk, pkt_out_frame, pkt_out_data} != scan_after)
        fail("pkt_out changed between core edges in the scan configuration");
      scan_before = {pkt_out_clk, pkt_out_frame, pkt_out_data};
    end
  end

  // One byte per core cycle; the packet-in FIFO holds 16 bytes, so packets are 24 cycles apart
  // to cover the parser's stall after each one.
  task automatic scan_send(ref write_t writes[$]);
    byte unsigned bytes[$];
    build_config(writes, bytes);
    foreach (bytes[i]) begin
      @(posedge clk_core);
      #2.0;
      pkt_in_frame_r = 1'b1;
      pkt_in_data_r = bytes[i];
    end
    @(posedge clk_core);
    #2.0;
    pkt_in_frame_r = 1'b0;
    repeat (24) @(posedge clk_core);
  endtask

  task automatic scan_pin_reset();
    @(posedge clk_core);
    #2.0;
    rst_n_r = 1'b0;
    scan_judge = 1'b0;
    repeat (8) @(posedge clk_core);
    #2.0;
    rst_n_r = 1'b1;
    scan_bytes.delete();
    scan_clock_cycles = -100;
    scan_gap_known = 1'b0;
    scan_packets = 0;
    repeat (16) @(posedge clk_core);
    scan_judge = 1'b1;
  endtask

  // The memories are off in this configuration, so the seeds never reach the partition store, and
  // a slot loads whatever word the store holds from the start. Records, and with them packets,
  // come only from a random start state. The rounds then differ only in their soft resets, which
  // reset no unit here.
  task automatic scan_config_run();
    write_t writes[$];
    int timeout;
    int wanted;
    int late;
    int in_flight;
    longint seeded;
    watchdog_ns = 1.0e6;
    test_mode_r = 1'b1;
    scan_config = 1'b1;
    adc_d_run = 1'b0;
    adc_t_run = 1'b0;
    pkt_in_run = 1'b0;
    wanted = 0;
    seeded = 0;
    for (scan_round = 0; scan_round < 3; scan_round++) begin
      scan_pin_reset();
      writes.delete();
      writes.push_back(wr(16'h4000, 32'h1111_1111));
      scan_send(writes);
      for (int g = 0; g < 32; g += 4) begin
        writes.delete();
        seed_writes(writes, g, 1 + g, 2, index_for_offset(g % 16), index_for_offset(g % 16), 1'b0);
        scan_send(writes);
      end

      // Translated capture, array and measurement resets in the first packet
      if (scan_round == 1) begin
        timeout = 18500;
        while (scan_bytes.size() == 0 && timeout > 0) begin
          @(posedge clk_core);
          timeout--;
        end
        in_flight = scan_packets;
        writes.delete();
        writes.push_back(wr(16'h4001, 32'hE));
        scan_send(writes);
        if (scan_bytes.size() == 0 || scan_packets != in_flight)
          fail("bench: the soft reset write in the scan configuration did not meet a packet");
      end

      // Both capture resets, right after the seeds
      if (scan_round == 0)
        seeded = cycles_since_release;
      if (scan_round == 2) begin
        scan_write_cycle = cycles_since_release;
        writes.delete();
        writes.push_back(wr(16'h4001, 32'h3));
        scan_send(writes);
      end

      // The first round takes at least four packets, two of them well after the seeds. 64 blocks
      // of 289 core cycles.
      timeout = 18500;
      while (timeout > 0) begin
        late = 0;
        foreach (scan_reference[i])
          if (scan_reference[i] >= seeded + 700)
            late++;
        if (scan_round == 0 ? (scan_packets >= 4 && late >= 2) : (scan_packets >= wanted))
          break;
        @(posedge clk_core);
        timeout--;
      end
      if (timeout == 0)
        fail($sformatf("%0d measurement packets in scan round %0d, %0d late, %0d expected", scan_packets, scan_round,
                       late, wanted));
      if (scan_round == 0)
        wanted = scan_packets;
    end
    scan_pin_reset();
    note($sformatf("scan configuration: %0d packets a round, %0d of them judged as delayed after both capture resets",
                   wanted, scan_delayed));
    if (scan_delayed < 2)
      fail($sformatf("only %0d packets judged after both capture resets in the scan configuration", scan_delayed));
  endtask

  // SCAN CONFIGURATION: TRANSLATED CAPTURE RESET ALONE
  // In this configuration a capture reset must leave the capture's pointers alone. A capture that
  // lost them would take a wrong freed count, stop writing and hold back the blocks several hundred
  // cycles after the reset, when the rounds above have already ended. That shows for a reset from
  // about 3200 to 4700 cycles after the release, once the buffer has wrapped, and outside a band of
  // some 60 cycles before each block start (a sweep of the write cycle on the release RTL). Two more
  // rounds repeat the first round's stimulus. The first takes every packet start until two packets
  // have started 1200 cycles or more after cycle 4190. The second writes SOFT_RESET = 0x2 at that
  // cycle. The direct stream still paces the blocks, so each packet must start at the same cycle.
  localparam int SCAN_ALONE_WRITE = 4190;
  localparam int SCAN_ALONE_FOLLOW = 1200;
  bit           scan_alone = 1'b0;
  int           scan_alone_seen = 0;
  longint       scan_alone_starts[$];

  // scan_packet counts a packet at its frame's fall, while scan_start still holds its first byte.
  always @(posedge clk_core) begin
    if (scan_alone && scan_packets != scan_alone_seen) begin
      scan_alone_starts.push_back(scan_start);
      scan_alone_seen = scan_packets;
    end
  end

  task automatic scan_alone_run();
    write_t writes[$];
    longint reference[$];
    int     followed;
    int     timeout;
    // The first round's schedule belongs to the rounds above; emptied, it judges no packet here.
    scan_reference.delete();
    for (int round = 0; round < 2; round++) begin
      scan_alone = 1'b0;
      scan_pin_reset();
      scan_alone_starts.delete();
      scan_alone_seen = 0;
      scan_alone = 1'b1;
      writes.delete();
      writes.push_back(wr(16'h4000, 32'h1111_1111));
      scan_send(writes);
      for (int g = 0; g < 32; g += 4) begin
        writes.delete();
        seed_writes(writes, g, 1 + g, 2, index_for_offset(g % 16), index_for_offset(g % 16), 1'b0);
        scan_send(writes);
      end

      while (cycles_since_release < SCAN_ALONE_WRITE)
        @(posedge clk_core);
      if (round == 1) begin
        writes.delete();
        writes.push_back(wr(16'h4001, 32'h2));
        scan_send(writes);
      end

      timeout = 40000;
      while (timeout > 0) begin
        followed = 0;
        foreach (scan_alone_starts[i])
          if (scan_alone_starts[i] >= SCAN_ALONE_WRITE + SCAN_ALONE_FOLLOW)
            followed++;
        if (round == 0 ? (followed >= 2) : (scan_alone_starts.size() >= reference.size()))
          break;
        @(posedge clk_core);
        timeout--;
      end
      if (timeout == 0 && round == 0)
        fail($sformatf("scan configuration: %0d packets, %0d of them from cycle %0d on", scan_alone_starts.size(),
                       followed, SCAN_ALONE_WRITE + SCAN_ALONE_FOLLOW));
      if (timeout == 0 && round == 1)
        fail($sformatf("scan configuration: %0d packets after a translated capture reset, %0d without it",
                       scan_alone_starts.size(), reference.size()));
      if (round == 0) begin
        reference = scan_alone_starts;
      end else begin
        foreach (reference[i])
          if (i < scan_alone_starts.size() && scan_alone_starts[i] != reference[i])
            fail($sformatf("scan configuration: packet %0d starts at cycle %0d with a translated capture reset, %0d without",
                           i, scan_alone_starts[i], reference[i]));
      end
    end
    scan_alone = 1'b0;
    scan_pin_reset();
    note($sformatf("scan configuration: %0d packets compared with a translated capture reset, the last %0d cycles later",
                   reference.size(), reference.size() > 0 ? reference[reference.size() - 1] - SCAN_ALONE_WRITE : 0));
  endtask

  // RUN SELECTION
  initial begin
    clear_image();
    for (int g = 0; g < 32; g++)
      sets[g].delete();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_dir = {"tests/cases/", test_name};
    // The track case runs both ADCs 0.26% fast, so that block starts drift against the core clock
    // and the gaps between blocks change in length; its records must not change.
    if (test_name == "track")
      adc_period = 39.0;
    if (test_name == "workload" || test_name == "track" || test_name == "strong" || test_name == "idle" ||
        test_name == "reseed") begin
      run_case();
    end else if (test_name == "scan_config") begin
      scan_config_run();
      scan_alone_run();
    end else begin
      adc_phase = 20.332;
      time_sum_window();
      case (test_name)
        "reset_pin":  reset_pin_run();
        "reset_soft": reset_soft_run();
        "reset_beat": reset_beat_run();
        "adc_clocks": adc_clock_run();
        "config":     config_run();
        "turn":       begin
          watchdog_ns = 1.0e6;
          turn_run();
        end
        "loop_length": loop_length_run();
        default:      fail({"unknown test ", test_name});
      endcase
      wait_cycles(24 * 320);
      check_overdue(newest_block);
      if (records_total == 0)
        fail("no record was received");
    end
    finish_run();
  end

endmodule

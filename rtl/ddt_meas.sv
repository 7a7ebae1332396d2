// Measurement path: collects result records and queues measurement packets.
module ddt_meas
  import ddt_pkg::*;
(
  input  logic                   clk,              // core clock of the measurement region
  input  logic                   rst_n,            // measurement path reset
  input  logic                   array_rst_n,      // correlator array reset
  input  logic                   test_mode,

  input  logic [CORRS-1:0]       res_valid,
  input  logic [CORRS-1:0][63:0] res_data,
  input  logic [CORRS-1:0]       res_first,
  input  logic [CORRS-1:0]       res_last,
  output logic [CORRS-1:0]       res_ready,

  input  logic [23:0]            seq_block,
  input  logic [1:0]             seq_pace,
  input  logic [1:0]             seq_lost,         // bit 0 direct, bit 1 translated
  input  logic [31:0]            seq_time_sum,
  input  logic [15:0]            seq_slips,
  input  logic [15:0]            cap_overflow_d,
  input  logic [15:0]            cap_overflow_t,
  input  logic [7:0]             rx_errors,

  output logic                   tx_valid,
  output logic [63:0]            tx_data,
  output logic                   tx_first,
  output logic                   tx_last,
  input  logic                   tx_ready
);

  localparam int RECORD_BEATS = 5;
  localparam int PACKET_WORDS = 7;
  localparam int FIFO_WORDS = 256;
  localparam logic [8:0] ROOM_LIMIT = 9'(FIFO_WORDS - PACKET_WORDS);

  // RECORD GRANT

  logic [CORRS-1:0] ready_prev;          // res_ready as the partition registered it
  logic [CORRS-1:0] request;
  logic             request_any;
  logic [1:0]       request_pick;
  logic [1:0]       turn;                // first partition to look at
  logic             taking;
  logic             dropping;
  logic [1:0]       grant;
  logic [2:0]       beat_count;
  logic             beat_moved;
  logic             beat_final;
  logic             status_pending;
  logic             status_second;
  logic             busy;
  logic             room;
  logic [7:0]       drop_count;
  logic             abort;

  // FIFO
  logic [8:0]       wr_ptr;              // next word to write, this record included
  logic [8:0]       wr_commit;           // end of the last whole packet
  logic [8:0]       rd_ptr;
  logic [8:0]       occupancy;
  logic             word_valid;
  logic             word_last;
  logic [63:0]      word_data;

  assign occupancy = wr_commit - rd_ptr;
  assign room = (occupancy <= ROOM_LIMIT);
  assign request = res_valid & res_first;
  assign busy = taking | status_pending | status_second | word_valid;
  assign beat_moved = taking & res_valid[grant] & ready_prev[grant];
  assign beat_final = beat_moved & (beat_count == 3'(RECORD_BEATS - 1));
  assign abort = taking & ~array_rst_n;

  // Round-robin pick among the partitions that show a first beat
  always_comb begin
    request_any = 1'b0;
    request_pick = turn;
    for (int i = CORRS - 1; i >= 0; i--) begin
      if (request[2'(turn + 2'(i))]) begin
        request_any = 1'b1;
        request_pick = 2'(turn + 2'(i));
      end
    end
  end

  // A record is granted on its first beat. Without room for a packet it is
  // still taken, so that the partition is not held up, and counted as dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_ready  <= '0;
      ready_prev <= '0;
      turn       <= '0;
      taking     <= 1'b0;
      dropping   <= 1'b0;
      grant      <= '0;
      beat_count <= '0;
      drop_count <= '0;
    end else begin
      ready_prev <= res_ready;
      if (abort) begin
        res_ready <= '0;
        taking    <= 1'b0;
      end else if (taking) begin
        if (beat_moved) begin
          beat_count <= beat_count + 3'd1;
        end
        if (beat_final) begin
          res_ready <= '0;
          taking    <= 1'b0;
        end
      end else if (~busy & request_any & array_rst_n) begin
        res_ready  <= CORRS'(1) << request_pick;
        taking     <= 1'b1;
        dropping   <= ~room;
        grant      <= request_pick;
        turn       <= request_pick + 2'd1;
        beat_count <= '0;
        if (~room & (drop_count != 8'hFF)) begin
          drop_count <= drop_count + 8'd1;
        end
      end
    end
  end

  // PACKET WORDS
  // The five beats are written as they move, then the two status words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      status_second  <= 1'b0;
      word_valid     <= 1'b0;
      word_last      <= 1'b0;
      word_data      <= '0;
    end else begin
      status_pending <= beat_final & ~dropping & ~abort;
      status_second  <= status_pending;
      word_valid     <= (beat_moved & ~dropping & ~abort) | status_pending | status_second;
      word_last      <= status_second;
      if (beat_moved) begin
        word_data <= res_data[grant];
      end else if (status_pending) begin
        word_data <= {grant, seq_pace, seq_lost[0], seq_lost[1], 2'b00, seq_block, seq_time_sum};
      end else if (status_second) begin
        word_data <= {cap_overflow_d, cap_overflow_t, seq_slips, rx_errors, drop_count};
      end
    end
  end

  // FIFO POINTERS
  // Words of a record become visible to the reader only with its last status
  // word, so a record cut by an array reset is taken back whole.
  logic read_issue;
  logic read_wait;

  assign read_issue = (wr_commit != rd_ptr) & ~word_valid & ~tx_valid & ~read_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr    <= '0;
      wr_commit <= '0;
    end else if (abort) begin
      wr_ptr <= wr_commit;
    end else if (word_valid) begin
      wr_ptr <= wr_ptr + 9'd1;
      if (word_last) begin
        wr_commit <= wr_ptr + 9'd1;
      end
    end
  end

  ddt_sram_1p_256x64 u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .en        (word_valid | read_issue),
    .we        (word_valid),
    .addr      (word_valid ? wr_ptr[7:0] : rd_ptr[7:0]),
    .wdata     (word_data),
    .rdata     (tx_data)
  );

  // READ SIDE
  // One read at a time; the wrapper's output register holds the word for ddt_pkt_tx.
  logic [2:0] word_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr     <= '0;
      read_wait  <= 1'b0;
      tx_valid   <= 1'b0;
      word_index <= '0;
      tx_first   <= 1'b1;
      tx_last    <= 1'b0;
    end else begin
      read_wait <= read_issue;
      if (read_issue) begin
        rd_ptr <= rd_ptr + 9'd1;
      end
      if (read_wait) begin
        tx_valid <= 1'b1;
      end else if (tx_ready) begin
        tx_valid <= 1'b0;
      end
      if (tx_valid & tx_ready) begin
        if (word_index == 3'(PACKET_WORDS - 1)) begin
          word_index <= '0;
          tx_first   <= 1'b1;
          tx_last    <= 1'b0;
        end else begin
          word_index <= word_index + 3'd1;
          tx_first   <= 1'b0;
          tx_last    <= (word_index == 3'(PACKET_WORDS - 2));
        end
      end
    end
  end

  // ASSERTIONS
  // Assertions wait until the reset has reached the registers. In a two-state
  // simulation from a random start, a reset that is low from the first
  // instant acts only at the first clock edge.
  logic reset_done = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end else begin
      reset_done <= reset_done;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) word_valid |-> ((wr_ptr - rd_ptr) < 9'(FIFO_WORDS)))
    else $error("measurement FIFO overflow");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) $onehot0(res_ready))
    else $error("more than one result grant");

  for (genvar p = 0; p < CORRS; p++) begin : g_grant_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_done || !array_rst_n)
                     (res_valid[p] && ready_prev[p]) |-> (taking && (grant == 2'(p))))
      else $error("record beat moved without a grant, partition %0d", p);
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_done || !array_rst_n)
                   beat_moved |-> (res_first[grant] == (beat_count == 3'd0)))
    else $error("res_first not on the first beat of a record");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_done || !array_rst_n)
                   beat_moved |-> (res_last[grant] == (beat_count == 3'(RECORD_BEATS - 1))))
    else $error("res_last not on the last beat of a record");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_done || !array_rst_n)
                   (beat_moved && !beat_final) |=> res_valid[grant])
    else $error("record beats not in consecutive cycles");

endmodule

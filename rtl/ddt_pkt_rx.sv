// Packet-in capture, clock-crossing byte FIFO and configuration packet parser.
module ddt_pkt_rx
  import ddt_pkg::*;
(
  input  logic        clk_pkt,          // packet-in clock, clk_core in scan
  input  logic        rst_pkt_n,        // packet-in domain reset
  input  logic        clk,              // core clock of the packet region
  input  logic        rst_n,            // core reset
  input  logic [7:0]  pkt_in_data,
  input  logic        pkt_in_frame,
  output logic        rx_wr_valid,
  output logic [15:0] rx_wr_addr,
  output logic [31:0] rx_wr_data,
  output logic [7:0]  rx_errors
);

  localparam int FIFO_DEPTH = 16;
  localparam int ENTRY_BITS = 10;             // first flag, last flag, byte

  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_BODY,
    PARSE_SKIP
  } parse_state_t;

  // PACKET-IN DOMAIN

  logic [7:0]            in_data;
  logic                  in_frame;
  logic                  in_frame_prev;
  logic                  core_alive_sync;
  logic                  accept;
  logic                  hold_valid;
  logic                  hold_first;
  logic [7:0]            hold_byte;
  logic [4:0]            wr_bin;
  logic [4:0]            wr_bin_next;
  logic [4:0]            wr_gray;
  logic [4:0]            rd_gray_sync;
  logic                  fifo_full;
  logic                  fifo_write;
  logic [ENTRY_BITS-1:0] fifo_mem [FIFO_DEPTH];

  // Input registers
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      in_data       <= '0;
      in_frame      <= 1'b0;
      in_frame_prev <= 1'b0;
    end else begin
      in_data       <= pkt_in_data;
      in_frame      <= pkt_in_frame;
      in_frame_prev <= in_frame;
    end
  end

  // Bytes are taken only once the core is out of reset and from a gap on, so a
  // packet already running at reset release is never taken from its middle.
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      accept <= 1'b0;
    end else begin
      accept <= core_alive_sync & (accept | ~in_frame);
    end
  end

  // One byte is held back so that its entry can say whether the frame ended after it.
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      hold_valid <= 1'b0;
      hold_first <= 1'b0;
      hold_byte  <= '0;
    end else begin
      hold_valid <= accept & in_frame;
      hold_first <= in_frame & ~in_frame_prev;
      hold_byte  <= in_data;
    end
  end

  // FIFO write side
  assign wr_bin_next = wr_bin + 5'd1;
  assign fifo_full = (wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]});
  assign fifo_write = hold_valid & ~fifo_full;

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (fifo_write) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo_mem[i] <= '0;
      end
    end else if (fifo_write) begin
      fifo_mem[wr_bin[3:0]] <= {hold_first, ~in_frame, hold_byte};
    end
  end

  // CORE DOMAIN

  logic                  core_alive;
  logic [4:0]            rd_bin;
  logic [4:0]            rd_bin_next;
  logic [4:0]            rd_gray;
  logic [4:0]            wr_gray_sync;
  logic                  fifo_empty;
  logic                  fifo_read;
  logic                  entry_valid;
  logic [ENTRY_BITS-1:0] entry;
  logic                  consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // Pointer crossings
  ddt_sync #(.WIDTH(1)) u_sync_alive (
    .clk   (clk_pkt),
    .rst_n (rst_pkt_n),
    .d     (core_alive),
    .q     (core_alive_sync)
  );

  ddt_sync #(.WIDTH(5)) u_sync_rd_gray (
    .clk   (clk_pkt),
    .rst_n (rst_pkt_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  ddt_sync #(.WIDTH(5)) u_sync_wr_gray (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  // FIFO read side and entry register
  logic issuing;

  assign fifo_empty = (rd_gray == wr_gray_sync);
  assign consume = entry_valid & ~issuing;
  assign fifo_read = ~fifo_empty & (~entry_valid | consume);
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin      <= '0;
      rd_gray     <= '0;
      entry_valid <= 1'b0;
      entry       <= '0;
    end else if (fifo_read) begin
      rd_bin      <= rd_bin_next;
      rd_gray     <= rd_bin_next ^ (rd_bin_next >> 1);
      entry_valid <= 1'b1;
      entry       <= fifo_mem[rd_bin[3:0]];
    end else if (consume) begin
      entry_valid <= 1'b0;
    end
  end

  // PARSER

  logic         entry_first;
  logic         entry_last;
  logic [7:0]   entry_byte;
  parse_state_t state;
  logic [5:0]   index;                  // byte number of the entry being parsed
  logic [5:0]   payload_end;            // byte number of the last payload byte
  logic [5:0]   crc_end;                // byte number of the last CRC byte
  logic [15:0]  crc;
  logic [15:0]  crc_seed;
  logic [15:0]  crc_next;
  logic [2:0]   write_last;             // number of writes less one
  logic [2:0]   fill_write;
  logic [2:0]   fill_byte;
  logic [47:0]  writes [CONFIG_MAX_WRITES];
  logic         length_ok;
  logic [2:0]   length_last;
  logic         packet_error;
  logic         start_error;            // wrong type or a one-byte frame
  logic         packet_good;
  logic [2:0]   issue_index;
  logic [2:0]   issue_last;

  assign entry_first = entry[9];
  assign entry_last = entry[8];
  assign entry_byte = entry[7:0];
  assign crc_seed = entry_first ? 16'hFFFF : crc;

  ddt_crc16 u_crc (
    .crc_in  (crc_seed),
    .data    (entry_byte),
    .crc_out (crc_next)
  );

  // Payload length, a multiple of 6 from 6 to 48
  always_comb begin
    length_ok = 1'b1;
    length_last = 3'd0;
    case (entry_byte)
      8'd6:    length_last = 3'd0;
      8'd12:   length_last = 3'd1;
      8'd18:   length_last = 3'd2;
      8'd24:   length_last = 3'd3;
      8'd30:   length_last = 3'd4;
      8'd36:   length_last = 3'd5;
      8'd42:   length_last = 3'd6;
      8'd48:   length_last = 3'd7;
      default: length_ok = 1'b0;
    endcase
  end

  // Packet checks on the entry being consumed
  always_comb begin
    packet_error = 1'b0;
    start_error = (entry_byte != PKT_TYPE_CONFIG) | entry_last;
    packet_good = 1'b0;
    if (consume) begin
      if (entry_first) begin
        // A first byte in mid-packet means bytes were lost, so the cut packet counts as an error.
        packet_error = (state == PARSE_BODY) | start_error;
      end else if (state == PARSE_BODY) begin
        if (index == 6'd1) begin
          packet_error = ~length_ok | entry_last;
        end else if (index == crc_end) begin
          packet_error = ~entry_last | (crc_next != 16'h0000);
          packet_good = entry_last & (crc_next == 16'h0000);
        end else begin
          packet_error = entry_last;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= PARSE_IDLE;
      index       <= '0;
      payload_end <= '0;
      crc_end     <= '0;
      crc         <= '0;
      write_last  <= '0;
      fill_write  <= '0;
      fill_byte   <= '0;
    end else if (consume) begin
      crc   <= crc_next;
      index <= index + 6'd1;
      if (entry_first) begin
        index <= 6'd1;
        if (start_error & ~entry_last) begin
          state <= PARSE_SKIP;
        end else if (start_error) begin
          state <= PARSE_IDLE;
        end else begin
          state <= PARSE_BODY;
        end
      end else if (state == PARSE_BODY) begin
        if (index == 6'd1) begin
          payload_end <= entry_byte[5:0] + 6'd1;
          crc_end     <= entry_byte[5:0] + 6'd3;
          write_last  <= length_last;
          fill_write  <= '0;
          fill_byte   <= '0;
        end else if (index <= payload_end) begin
          if (fill_byte == 3'd5) begin
            fill_byte  <= '0;
            fill_write <= fill_write + 3'd1;
          end else begin
            fill_byte <= fill_byte + 3'd1;
          end
        end
        if (packet_error & ~entry_last) begin
          state <= PARSE_SKIP;
        end else if (entry_last) begin
          state <= PARSE_IDLE;
        end
      end else if (state == PARSE_SKIP) begin
        if (entry_last) begin
          state <= PARSE_IDLE;
        end
      end
    end
  end

  // Write buffer, bytes shift in MSB first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CONFIG_MAX_WRITES; i++) begin
        writes[i] <= '0;
      end
    end else if (consume & ~entry_first & (state == PARSE_BODY) & (index >= 6'd2) & (index <= payload_end)) begin
      writes[fill_write] <= {writes[fill_write][39:0], entry_byte};
    end
  end

  // Error count, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_errors <= '0;
    end else if (packet_error & (rx_errors != 8'hFF)) begin
      rx_errors <= rx_errors + 8'd1;
    end
  end

  // WRITE ISSUE, ONE PER CYCLE IN PACKET ORDER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing     <= 1'b0;
      issue_index <= '0;
      issue_last  <= '0;
      rx_wr_valid <= 1'b0;
      rx_wr_addr  <= '0;
      rx_wr_data  <= '0;
    end else begin
      rx_wr_valid <= issuing;
      if (issuing) begin
        rx_wr_addr  <= writes[issue_index][47:32];
        rx_wr_data  <= writes[issue_index][31:0];
        issue_index <= issue_index + 3'd1;
        if (issue_index == issue_last) begin
          issuing <= 1'b0;
        end
      end else if (packet_good) begin
        issuing     <= 1'b1;
        issue_index <= '0;
        issue_last  <= write_last;
      end
    end
  end

  // ASSERTIONS
  // Assertions wait until the reset has reached the registers. In a two-state
  // simulation from a random start, a reset that is low from the first
  // instant acts only at the first clock edge.
  logic reset_done = 1'b0;

  always @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      reset_done <= 1'b1;
    end else begin
      reset_done <= reset_done;
    end
  end

  // The parser drains a byte per cycle and stalls at most 8 cycles, so the
  // 50 MHz writer can never fill the FIFO.
  assert property (@(posedge clk_pkt) disable iff (!rst_pkt_n || !reset_done) hold_valid |-> !fifo_full)
    else $error("packet-in FIFO overflow");

endmodule

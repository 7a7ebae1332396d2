// Packet-out divider, framer and pad registers.
//
// Clocks: the divider (clk_pkt_out, clk_pkt_out_q) runs on clk_trunk, the
// ungated core trunk. The framer runs on clk, the packet region's gated core
// clock. The data and frame pad registers run on clk_pkt_out_q, or on
// clk_trunk in scan.
module ddt_pkt_tx
  import ddt_pkg::*;
(
  input  logic        clk_trunk,        // ungated core clock
  input  logic        rst_core_n,       // core reset, for the divider
  input  logic        clk,              // core clock of the packet region
  input  logic        rst_n,            // measurement path reset
  input  logic        test_mode,

  input  logic        tx_valid,
  input  logic [63:0] tx_data,
  input  logic        tx_first,
  input  logic        tx_last,
  output logic        tx_ready,

  output logic        pkt_out_clk,
  output logic [7:0]  pkt_out_data,
  output logic        pkt_out_frame
);

  localparam int PACKET_BYTES = MEAS_PAYLOAD_BYTES + 4;
  localparam int CRC_HIGH_BYTE = PACKET_BYTES - 2;
  localparam int LAST_BYTE = PACKET_BYTES - 1;
  localparam int GAP_BYTES = 2;

  // DIVIDER
  // A two-stage Johnson counter, so both divided clocks come straight from a
  // register and clk_pkt_out_q follows clk_pkt_out by one core cycle.
  logic clk_pkt_out;
  logic clk_pkt_out_q;

  always_ff @(posedge clk_trunk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clk_pkt_out   <= 1'b0;
      clk_pkt_out_q <= 1'b0;
    end else begin
      clk_pkt_out   <= ~clk_pkt_out_q;
      clk_pkt_out_q <= clk_pkt_out;
    end
  end

  assign pkt_out_clk = clk_pkt_out;

  // FRAMER
  // The framer moves on the core edge two cycles before clk_pkt_out_q rises,
  // which is the edge after the divider state (0, 1).
  logic        byte_step;
  logic        active;
  logic [5:0]  byte_index;               // byte to be sent next
  logic [2:0]  word_byte;
  logic [1:0]  gap_count;
  logic [63:0] shift;
  logic [15:0] crc;
  logic [15:0] crc_seed;
  logic [15:0] crc_next;
  logic [7:0]  next_byte;
  logic        load_word;
  logic        start;
  logic [7:0]  frame_byte;
  logic        frame_on;

  assign byte_step = ~clk_pkt_out & clk_pkt_out_q;
  assign start = byte_step & ~active & (gap_count == 2'(GAP_BYTES)) & tx_valid & tx_first;
  assign load_word = byte_step & active & (byte_index >= 6'd2) & (byte_index < 6'(CRC_HIGH_BYTE)) & (word_byte == 3'd0);
  assign tx_ready = load_word;

  always_comb begin
    if (~active) begin
      next_byte = PKT_TYPE_MEAS;
    end else if (byte_index == 6'd1) begin
      next_byte = 8'(MEAS_PAYLOAD_BYTES);
    end else if (byte_index == 6'(CRC_HIGH_BYTE)) begin
      next_byte = crc[15:8];
    end else if (byte_index == 6'(LAST_BYTE)) begin
      next_byte = crc[7:0];
    end else if (word_byte == 3'd0) begin
      next_byte = tx_data[63:56];
    end else begin
      next_byte = shift[63:56];
    end
  end

  assign crc_seed = active ? crc : 16'hFFFF;

  ddt_crc16 u_crc (
    .crc_in  (crc_seed),
    .data    (next_byte),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      byte_index <= '0;
      word_byte  <= '0;
      gap_count  <= 2'(GAP_BYTES);
      shift      <= '0;
      crc        <= '0;
      frame_byte <= '0;
      frame_on   <= 1'b0;
    end else if (byte_step) begin
      if (~active) begin
        frame_on   <= start;
        frame_byte <= start ? next_byte : 8'h00;
        if (start) begin
          active     <= 1'b1;
          byte_index <= 6'd1;
          word_byte  <= '0;
          crc        <= crc_next;
        end else if (gap_count != 2'(GAP_BYTES)) begin
          gap_count <= gap_count + 2'd1;
        end
      end else begin
        frame_on   <= 1'b1;
        frame_byte <= next_byte;
        byte_index <= byte_index + 6'd1;
        if (byte_index < 6'(CRC_HIGH_BYTE)) begin
          crc <= crc_next;
        end
        if ((byte_index >= 6'd2) & (byte_index < 6'(CRC_HIGH_BYTE))) begin
          word_byte <= word_byte + 3'd1;
          if (word_byte == 3'd0) begin
            shift <= {tx_data[55:0], 8'h00};
          end else begin
            shift <= {shift[55:0], 8'h00};
          end
        end
        if (byte_index == 6'(LAST_BYTE)) begin
          active    <= 1'b0;
          gap_count <= '0;
        end
      end
    end
  end

  // PAD REGISTERS
  // A measurement reset clears them at once, so the frame falls in mid-packet.
  logic pad_clk;

  ddt_clock_mux u_pad_clock_mux (
    .clk0    (clk_pkt_out_q),
    .clk1    (clk_trunk),
    .sel     (test_mode),
    .clk_out (pad_clk)
  );

  always_ff @(posedge pad_clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_out_data  <= '0;
      pkt_out_frame <= 1'b0;
    end else begin
      pkt_out_data  <= frame_byte;
      pkt_out_frame <= frame_on;
    end
  end

  // ASSERTIONS
  // Assertions wait until the reset has reached the registers. In a two-state
  // simulation from a random start, a reset that is low from the first
  // instant acts only at the first clock edge. The pad clock stands still in
  // a pin reset, so the pins are judged from the third pad edge after it.
  logic       reset_done = 1'b0;
  logic [1:0] pad_edges = 2'd0;
  int         frame_run;                 // byte times with the frame high, at the pins
  int         gap_run;                   // and with it low

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end else begin
      reset_done <= reset_done;
    end
  end

  always @(posedge pad_clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_edges <= '0;
    end else if (reset_done && pad_edges != 2'd3) begin
      pad_edges <= pad_edges + 2'd1;
    end
  end

  always @(posedge pad_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_run <= 0;
      gap_run   <= GAP_BYTES;
    end else if (pad_edges != 2'd3) begin
      frame_run <= 0;
      gap_run   <= GAP_BYTES;
    end else if (pkt_out_frame) begin
      frame_run <= frame_run + 1;
      gap_run   <= 0;
    end else begin
      frame_run <= 0;
      gap_run   <= gap_run + 1;
    end
  end

  assert property (@(posedge pad_clk) disable iff (!rst_n || pad_edges != 2'd3) $rose(pkt_out_frame) |-> (gap_run >= GAP_BYTES))
    else $error("packet-out gap shorter than two byte times");

  // In the scan configuration (test_mode high) the pad registers take the
  // core clock, so frame_run counts core edges, four to a byte time.
  assert property (@(posedge pad_clk) disable iff (!rst_n || pad_edges != 2'd3)
                   pkt_out_frame |-> (frame_run < (test_mode ? 4 * PACKET_BYTES : PACKET_BYTES)))
    else $error("packet-out frame longer than a packet, so the gap is missing");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) load_word |-> tx_valid)
    else $error("packet word not ready when due");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) load_word |-> (tx_first == (byte_index == 6'd2)))
    else $error("packet word out of step with the framer");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_done) load_word |-> (tx_last == (byte_index == 6'd50)))
    else $error("packet word out of step with the framer");

endmodule

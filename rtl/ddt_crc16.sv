// One byte step of CRC-16/CCITT-FALSE (polynomial 0x1021, MSB first).
module ddt_crc16 (
  input  logic [15:0] crc_in,
  input  logic [7:0]  data,
  output logic [15:0] crc_out
);

  logic [7:0] feedback;
  logic [7:0] folded;

  // The top nibble of the feedback byte folds back in, which covers the x^12 term.
  assign feedback = crc_in[15:8] ^ data;
  assign folded = feedback ^ {4'h0, feedback[7:4]};
  assign crc_out = {crc_in[7:0], 8'h00} ^ {folded[3:0], 12'h000} ^ {3'b000, folded, 5'b00000} ^ {8'h00, folded};

endmodule

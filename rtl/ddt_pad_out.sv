// Output pad, 30 mA drive for board loads of about 10 pF.
module ddt_pad_out (
  input  logic core,
  inout  wire  pad
);

  sg13g2_IOPadOut30mA u_cell (
    .c2p (core),
    .pad (pad)
  );

endmodule

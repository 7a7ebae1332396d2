// Output pad, 30 mA drive for board loads of about 10 pF.
module ddt_pad_out (
  input  logic core,
  output wire  pad
);

  // The cell's pad terminal is bidirectional; a net of its own keeps the port an output.
  wire pad_terminal;

  assign pad = pad_terminal;

  sg13g2_IOPadOut30mA u_cell (
    .c2p (core),
    .pad (pad_terminal)
  );

endmodule

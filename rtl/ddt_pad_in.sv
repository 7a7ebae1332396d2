// Input pad.
module ddt_pad_in (
  input  wire  pad,
  output logic core
);

  // The cell's pad terminal is bidirectional; a net of its own keeps the port an input.
  wire pad_terminal;

  assign pad_terminal = pad;

  sg13g2_IOPadIn u_cell (
    .pad (pad_terminal),
    .p2c (core)
  );

endmodule

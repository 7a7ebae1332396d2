// I/O ground pad.
module ddt_pad_iovss;

  // The supply rings connect in the layout.
  (* keep *)
  sg13g2_IOPadIOVss u_cell ();

endmodule

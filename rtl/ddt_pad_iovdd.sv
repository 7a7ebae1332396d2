// I/O supply pad.
module ddt_pad_iovdd;

  // The supply rings connect in the layout.
  (* keep *)
  sg13g2_IOPadIOVdd u_cell ();

endmodule

// Core ground pad.
module ddt_pad_vss;

  // The supply rings connect in the layout.
  (* keep *)
  sg13g2_IOPadVss u_cell ();

endmodule

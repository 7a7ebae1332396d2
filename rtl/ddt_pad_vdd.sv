// Core supply pad.
module ddt_pad_vdd;

  // The supply rings connect in the layout.
  (* keep *)
  sg13g2_IOPadVdd u_cell ();

endmodule

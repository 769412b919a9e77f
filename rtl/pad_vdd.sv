module pad_vdd;

  // the pad has no signal pin, so synthesis must be told to keep it
  (* keep *)
  sg13g2_IOPadVdd u_pad ();

endmodule

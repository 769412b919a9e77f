module pad_vss;

  // the pad has no signal pin, so synthesis must be told to keep it
  (* keep *)
  sg13g2_IOPadVss u_pad ();

endmodule

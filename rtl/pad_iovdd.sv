module pad_iovdd;

  // the pad has no signal pin, so synthesis must be told to keep it
  (* keep *)
  sg13g2_IOPadIOVdd u_pad ();

endmodule

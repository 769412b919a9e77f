module pad_iovss;

  // the pad has no signal pin, so synthesis must be told to keep it
  (* keep *)
  sg13g2_IOPadIOVss u_pad ();

endmodule

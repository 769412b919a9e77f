module pad_out4 (
  output wire pad,
  input  wire core_out
);

  sg13g2_IOPadOut4mA u_pad (
    .pad (pad),
    .c2p (core_out)
  );

endmodule

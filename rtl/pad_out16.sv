module pad_out16 (
  output wire pad,
  input  wire core_out
);

  sg13g2_IOPadOut16mA u_pad (
    .pad (pad),
    .c2p (core_out)
  );

endmodule

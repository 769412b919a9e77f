// Bad input of folded_pairs.py: A_DIN[0] and A_ADDR[0] of one one-port macro are buffered from one net (src),
// so that one stuck-at fault on src reaches both inputs of the folded bit. Written for the review case.
module avs_chip (src);
  input src;
  wire a1;
  wire a2;
  wire a3;
  wire a4;
  wire a5;
  wire a6;
  wire a7;
  wire a8;
  wire a_shared;
  wire d1;
  wire d10;
  wire d11;
  wire d12;
  wire d13;
  wire d14;
  wire d15;
  wire d16;
  wire d17;
  wire d18;
  wire d19;
  wire d2;
  wire d20;
  wire d21;
  wire d22;
  wire d23;
  wire d24;
  wire d25;
  wire d26;
  wire d27;
  wire d28;
  wire d29;
  wire d3;
  wire d30;
  wire d31;
  wire d4;
  wire d5;
  wire d6;
  wire d7;
  wire d8;
  wire d9;
  wire d_shared;
  wire dout_unused;
  wire men;
  wire ren;
  wire wen;
  sg13g2_buf_1 u_buf_d (.A(src), .X(d_shared));
  sg13g2_buf_1 u_buf_a (.A(src), .X(a_shared));
  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (.A_DIN({d31, d30, d29, d28, d27, d26, d25, d24, d23, d22, d21, d20, d19, d18, d17, d16, d15, d14, d13, d12, d11, d10, d9, d8, d7, d6, d5, d4, d3, d2, d1, d_shared}),
    .A_ADDR({a8, a7, a6, a5, a4, a3, a2, a1, a_shared}),
    .A_MEN(men), .A_WEN(wen), .A_REN(ren));
endmodule

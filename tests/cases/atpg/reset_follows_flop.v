// written case (review finding on resets): u_rst gives rst_n & q0 | rst_n, which is rst_n; a stuck input makes the
// clear of f1 follow flop f0, which the chip clears within the cycle
module case_reset_follows_flop (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire q0, q1, rb1;
 sg13g2_sdfrbpq_1 f0 (.CLK(clk), .D(q1), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
 sg13g2_a21o_1 u_rst (.A1(rst_n), .A2(q0), .B1(rst_n), .X(rb1));
 sg13g2_sdfrbpq_1 f1 (.CLK(clk), .D(q0), .RESET_B(rb1), .SCD(q0), .SCE(scan_en), .Q(q1));
 sg13g2_buf_1 u_out (.A(q1), .X(scan_out[0]));
endmodule

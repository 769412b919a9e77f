// written case: with test_mode at 1 the multiplexer passes q0 and never q2
module case_test_mode_blocked (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire q0, q1, q2, m;
 sg13g2_sdfrbpq_1 f0 (.CLK(clk), .D(q2), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
 sg13g2_mux2_1 u_mux (.A0(q2), .A1(q0), .S(test_mode), .X(m));
 sg13g2_sdfrbpq_1 f1 (.CLK(clk), .D(m), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(q1));
 sg13g2_sdfrbpq_1 f2 (.CLK(clk), .D(q1), .RESET_B(rst_n), .SCD(q1), .SCE(scan_en), .Q(q2));
 sg13g2_buf_1 u_out (.A(q2), .X(scan_out[0]));
endmodule

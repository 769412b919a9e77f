// written case (review finding on the classes): the clock gate's enable is tied high, so its test enable changes
// nothing, in shift or in capture
module case_gate_test_enable (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire q0, q1, hi, gclk, n;
 sg13g2_tiehi u_tie (.L_HI(hi));
 sg13g2_slgcp_1 u_cg (.CLK(clk), .GATE(hi), .SCE(scan_en), .GCLK(gclk));
 sg13g2_sdfrbpq_1 f0 (.CLK(gclk), .D(q1), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
 sg13g2_inv_1 u_n (.A(q0), .Y(n));
 sg13g2_sdfrbpq_1 f1 (.CLK(gclk), .D(n), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(q1));
 sg13g2_buf_1 u_out (.A(q1), .X(scan_out[0]));
endmodule

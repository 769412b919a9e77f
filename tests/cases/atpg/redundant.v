// written case: u_and gives q0 & !q0, always 0; its stuck-at-0 faults are redundant
module case_redundant (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire q0, q1, n1, n2;
 sg13g2_sdfrbpq_1 f0 (.CLK(clk), .D(q1), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
 sg13g2_inv_1 u_inv (.A(q0), .Y(n1));
 sg13g2_and2_1 u_and (.A(q0), .B(n1), .X(n2));
 sg13g2_sdfrbpq_1 f1 (.CLK(clk), .D(n2), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(q1));
 sg13g2_buf_1 u_out (.A(q1), .X(scan_out[0]));
endmodule

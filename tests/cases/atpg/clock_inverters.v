// written case (review finding on clock-tree inverters): two inverters in the clock path give the rising edge
module case_clock_inverters (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire q0, q1, c1, c2, n;
 sg13g2_inv_4 u_c1 (.A(clk), .Y(c1));
 sg13g2_inv_4 u_c2 (.A(c1), .Y(c2));
 sg13g2_sdfrbpq_1 f0 (.CLK(c2), .D(q1), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
 sg13g2_inv_1 u_n (.A(q0), .Y(n));
 sg13g2_sdfrbpq_1 f1 (.CLK(c2), .D(n), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(q1));
 sg13g2_buf_1 u_out (.A(q1), .X(scan_out[0]));
endmodule

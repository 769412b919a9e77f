// written case: one inverter in the clock path gives the falling edge, which the frame does not describe
module case_clock_inverted (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire q0, c1;
 sg13g2_inv_4 u_c1 (.A(clk), .Y(c1));
 sg13g2_sdfrbpq_1 f0 (.CLK(c1), .D(q0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
 sg13g2_buf_1 u_out (.A(q0), .X(scan_out[0]));
endmodule

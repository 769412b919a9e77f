// written case (review finding on tied resets): f0's clear sits on a tie-high cell
module case_tied_reset (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire q0, q1, hi;
 sg13g2_tiehi u_tie (.L_HI(hi));
 sg13g2_sdfrbpq_1 f0 (.CLK(clk), .D(q1), .RESET_B(hi), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
 sg13g2_sdfrbpq_1 f1 (.CLK(clk), .D(q0), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(q1));
 sg13g2_buf_1 u_out (.A(q1), .X(scan_out[0]));
endmodule

// written case: the search for the stuck-at-0 of u_or/X takes the path through u_x first (a at 1), which shuts the
// inverter's side of u_and, and must go back; a pattern made for u_y/X stuck-at-0 (a 0, c 1, e 1) detects it
module case_search_limit (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire qa, qb, qc, qe, q4, x, y, n, d, g;
 sg13g2_sdfrbpq_1 fa (.CLK(clk), .D(qa), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(qa));
 sg13g2_sdfrbpq_1 fb (.CLK(clk), .D(qb), .RESET_B(rst_n), .SCD(qa), .SCE(scan_en), .Q(qb));
 sg13g2_sdfrbpq_1 fc (.CLK(clk), .D(qc), .RESET_B(rst_n), .SCD(qb), .SCE(scan_en), .Q(qc));
 sg13g2_sdfrbpq_1 fe (.CLK(clk), .D(qe), .RESET_B(rst_n), .SCD(qc), .SCE(scan_en), .Q(qe));
 sg13g2_and2_1 u_x (.A(qa), .B(qb), .X(x));
 sg13g2_and2_1 u_y (.A(qe), .B(qc), .X(y));
 sg13g2_or2_1 u_or (.A(x), .B(y), .X(n));
 sg13g2_inv_1 u_inv (.A(qa), .Y(d));
 sg13g2_and2_1 u_and (.A(n), .B(d), .X(g));
 sg13g2_sdfrbpq_1 f4 (.CLK(clk), .D(g), .RESET_B(rst_n), .SCD(qe), .SCE(scan_en), .Q(q4));
 sg13g2_buf_1 u_out (.A(q4), .X(scan_out[0]));
endmodule

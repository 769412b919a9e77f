// written case: u_rd takes a macro output, u_din drives a macro input; both are seen only through the macro
module case_macro (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire q0, q1, din0, zero, one, rd;
 wire dout0, dout1, dout2, dout3, dout4, dout5, dout6, dout7, dout8, dout9, dout10, dout11, dout12, dout13, dout14, dout15, dout16, dout17, dout18, dout19, dout20, dout21, dout22, dout23, dout24, dout25, dout26, dout27, dout28, dout29, dout30, dout31;
 sg13g2_sdfrbpq_1 f0 (.CLK(clk), .D(q1), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
 sg13g2_buf_1 u_din (.A(q0), .X(din0));
 sg13g2_tielo u_zero (.L_LO(zero));
 sg13g2_tiehi u_one (.L_HI(one));
 RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (.A_CLK(clk), .A_MEN(zero), .A_WEN(zero), .A_REN(zero), .A_DLY(one),
    .A_DIN({zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, din0}), .A_DOUT({dout31, dout30, dout29, dout28, dout27, dout26, dout25, dout24, dout23, dout22, dout21, dout20, dout19, dout18, dout17, dout16, dout15, dout14, dout13, dout12, dout11, dout10, dout9, dout8, dout7, dout6, dout5, dout4, dout3, dout2, dout1, dout0}));
 sg13g2_and2_1 u_rd (.A(dout0), .B(q0), .X(rd));
 sg13g2_sdfrbpq_1 f1 (.CLK(clk), .D(rd), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(q1));
 sg13g2_buf_1 u_out (.A(q1), .X(scan_out[0]));
endmodule

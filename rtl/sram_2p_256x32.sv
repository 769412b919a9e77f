module sram_2p_256x32 (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               a_ren,
  input  logic [7:0]         a_addr,
  output logic [31:0]        a_dout_q,
  input  logic               b_wen,
  input  logic [7:0]         b_addr,
  input  logic [31:0]        b_din,
  input  avs_pkg::bist_req_t bist_req,
  input  logic               bist_sel,
  output logic               bist_fail
);

  logic        bist_en_q;
  logic        bist_a_men_q;
  logic        bist_a_wen_q;
  logic        bist_a_ren_q;
  logic        bist_b_men_q;
  logic        bist_b_wen_q;
  logic        bist_b_ren_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_cmp_q;
  logic        bist_clear_q;
  logic        bist_port_b_q;
  logic        function_off;
  logic        a_men;
  logic        b_men;
  logic        a_read;
  logic        b_read;
  logic        a_read_q;
  logic        b_read_q;
  logic        cmp_read_q;
  logic        cmp_check_q;
  logic        cmp_port_b_read_q;
  logic        cmp_port_b_check_q;
  logic        cmp_data_read_q;
  logic        cmp_data_check_q;
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic [31:0] b_dout_q;
  logic [31:0] check_word;
  logic [31:0] expected_word;
  logic        mismatch;

  // bist request, registered at the macro
  always_ff @(posedge clk) begin
    bist_en_q <= bist_sel & bist_req.en;
    bist_a_men_q <= bist_sel & bist_req.en & bist_req.men & ~bist_req.port_b;
    bist_a_wen_q <= bist_sel & bist_req.en & bist_req.wen & ~bist_req.port_b;
    bist_a_ren_q <= bist_sel & bist_req.en & bist_req.ren & ~bist_req.port_b;
    bist_b_men_q <= bist_sel & bist_req.en & bist_req.men & bist_req.port_b;
    bist_b_wen_q <= bist_sel & bist_req.en & bist_req.wen & bist_req.port_b;
    bist_b_ren_q <= bist_sel & bist_req.en & bist_req.ren & bist_req.port_b;
    bist_addr_q <= bist_req.addr[7:0];
    bist_data_q <= bist_req.data;
    bist_cmp_q <= bist_sel & bist_req.cmp;
    bist_clear_q <= bist_sel & bist_req.clear;
    bist_port_b_q <= bist_req.port_b;
  end

  // enables low between accesses and in test mode
  assign function_off = test_mode | bist_en_q;
  assign a_men = a_ren & ~function_off;
  assign b_men = b_wen & ~function_off;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (a_men),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q & ~test_mode),
    .A_BIST_MEN  (bist_a_men_q & ~test_mode),
    .A_BIST_WEN  (bist_a_wen_q & ~test_mode),
    .A_BIST_REN  (bist_a_ren_q & ~test_mode),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({32{bist_data_q}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_men),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_q & ~test_mode),
    .B_BIST_MEN  (bist_b_men_q & ~test_mode),
    .B_BIST_WEN  (bist_b_wen_q & ~test_mode),
    .B_BIST_REN  (bist_b_ren_q & ~test_mode),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  ({32{bist_data_q}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // read data registered at the macro pins
  assign a_read = a_men | (bist_a_men_q & bist_a_ren_q & ~test_mode);
  assign b_read = bist_b_men_q & bist_b_ren_q & ~test_mode;

  always_ff @(posedge clk) begin
    a_read_q <= a_read;
    b_read_q <= b_read;
  end

  always_ff @(posedge clk) begin
    if (a_read_q) begin
      a_dout_q <= a_dout;
    end
  end

  // port b is read only by the test, and its data gets a register of its own
  always_ff @(posedge clk) begin
    if (b_read_q) begin
      b_dout_q <= b_dout;
    end
  end

  // compare two cycles after the request, with a sticky fail
  always_ff @(posedge clk) begin
    cmp_read_q <= bist_cmp_q;
    cmp_check_q <= cmp_read_q;
    cmp_port_b_read_q <= bist_port_b_q;
    cmp_port_b_check_q <= cmp_port_b_read_q;
    cmp_data_read_q <= bist_data_q;
    cmp_data_check_q <= cmp_data_read_q;
  end

  assign check_word = cmp_port_b_check_q ? b_dout_q : a_dout_q;
  assign expected_word = {32{cmp_data_check_q}};
  assign mismatch = cmp_check_q & (check_word != expected_word);

  always_ff @(posedge clk) begin
    if (bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule

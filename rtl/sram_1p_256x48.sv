module sram_1p_256x48 (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               req,
  input  logic               we,
  input  logic [7:0]         addr,
  input  logic [47:0]        din,
  output logic [47:0]        dout_q,
  input  avs_pkg::bist_req_t bist_req,
  input  logic               bist_sel,
  output logic               bist_fail
);

  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_cmp_q;
  logic        bist_clear_q;
  logic        function_off;
  logic        men;
  logic        wen;
  logic        ren;
  logic        read;
  logic        read_q;
  logic        cmp_read_q;
  logic        cmp_check_q;
  logic        cmp_data_read_q;
  logic        cmp_data_check_q;
  logic [47:0] dout;
  logic        mismatch;

  // bist request, registered at the macro
  always_ff @(posedge clk) begin
    bist_en_q <= bist_sel & bist_req.en;
    bist_men_q <= bist_sel & bist_req.en & bist_req.men;
    bist_wen_q <= bist_sel & bist_req.en & bist_req.wen;
    bist_ren_q <= bist_sel & bist_req.en & bist_req.ren;
    bist_addr_q <= bist_req.addr[7:0];
    bist_data_q <= bist_req.data;
    bist_cmp_q <= bist_sel & bist_req.cmp;
    bist_clear_q <= bist_sel & bist_req.clear;
  end

  // enables low between accesses and in test mode
  assign function_off = test_mode | bist_en_q;
  assign men = req & ~function_off;
  assign wen = req & we & ~function_off;
  assign ren = req & ~we & ~function_off;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q & ~test_mode),
    .A_BIST_MEN  (bist_men_q & ~test_mode),
    .A_BIST_WEN  (bist_wen_q & ~test_mode),
    .A_BIST_REN  (bist_ren_q & ~test_mode),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({48{bist_data_q}}),
    .A_BIST_BM   ({48{1'b1}})
  );

  // read data registered at the macro pins
  assign read = ren | (bist_men_q & bist_ren_q & ~test_mode);

  always_ff @(posedge clk) begin
    read_q <= read;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      dout_q <= dout;
    end
  end

  // compare two cycles after the request, with a sticky fail
  always_ff @(posedge clk) begin
    cmp_read_q <= bist_cmp_q;
    cmp_check_q <= cmp_read_q;
    cmp_data_read_q <= bist_data_q;
    cmp_data_check_q <= cmp_data_read_q;
  end

  assign mismatch = cmp_check_q & (dout_q != {48{cmp_data_check_q}});

  always_ff @(posedge clk) begin
    if (bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule

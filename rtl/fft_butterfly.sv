module fft_butterfly (
  input  logic               clk,
  input  logic               operand_valid,
  input  logic signed [16:0] a_re,
  input  logic signed [16:0] a_im,
  input  logic signed [16:0] b_re,
  input  logic signed [16:0] b_im,
  input  logic signed [17:0] b_sum,
  input  logic signed [16:0] w_re,
  input  logic signed [17:0] w_sum,
  input  logic signed [17:0] w_difference,
  input  logic [1:0]         scale,
  input  logic               product_valid,
  output logic signed [15:0] plus_re,
  output logic signed [15:0] plus_im,
  output logic signed [15:0] minus_re,
  output logic signed [15:0] minus_im
);

  logic signed [34:0] product_sum_full;
  logic signed [34:0] product_re_full;
  logic signed [34:0] product_im_full;
  logic signed [32:0] product_sum_q;
  logic signed [32:0] product_re_q;
  logic signed [32:0] product_im_q;
  logic signed [33:0] rounding;
  logic signed [33:0] base_re_q;
  logic signed [33:0] base_im_q;
  logic [1:0]         scale_q;
  logic signed [33:0] rotated_re_q;
  logic signed [33:0] rotated_im_q;
  logic signed [33:0] base_re_qq;
  logic signed [33:0] base_im_qq;
  logic [1:0]         scale_qq;
  logic signed [33:0] plus_re_full;
  logic signed [33:0] plus_im_full;
  logic signed [33:0] minus_re_full;
  logic signed [33:0] minus_im_full;
  logic               sum_valid_q;

  // multiply stage: b times w with three multipliers, and a scaled by 2^15 with the rounding constant of the final shift
  assign product_sum_full = w_re * b_sum;
  assign product_re_full = b_re * w_difference;
  assign product_im_full = b_im * w_sum;
  assign rounding = 34'sd1 <<< (5'd14 + 5'(scale));

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_sum_q <= product_sum_full[32:0];
      product_re_q <= product_re_full[32:0];
      product_im_q <= product_im_full[32:0];
      base_re_q <= (34'(a_re) <<< 15) + rounding;
      base_im_q <= (34'(a_im) <<< 15) + rounding;
      scale_q <= scale;
    end
  end

  // sum stage: re(b w) = wr (br + bi) - bi (wr + wi), im(b w) = wr (br + bi) + br (wi - wr)
  always_ff @(posedge clk) begin
    if (product_valid) begin
      rotated_re_q <= 34'(product_sum_q) - 34'(product_im_q);
      rotated_im_q <= 34'(product_sum_q) + 34'(product_re_q);
      base_re_qq <= base_re_q;
      base_im_qq <= base_im_q;
      scale_qq <= scale_q;
    end
  end

  // output stage, registered by the caller: both sums shifted right by 15 + scale
  assign plus_re_full = (base_re_qq + rotated_re_q) >>> (5'd15 + 5'(scale_qq));
  assign plus_im_full = (base_im_qq + rotated_im_q) >>> (5'd15 + 5'(scale_qq));
  assign minus_re_full = (base_re_qq - rotated_re_q) >>> (5'd15 + 5'(scale_qq));
  assign minus_im_full = (base_im_qq - rotated_im_q) >>> (5'd15 + 5'(scale_qq));
  assign plus_re = plus_re_full[15:0];
  assign plus_im = plus_im_full[15:0];
  assign minus_re = minus_re_full[15:0];
  assign minus_im = minus_im_full[15:0];

  // the block scaling keeps every result within 16 bits
  always_ff @(posedge clk) begin
    sum_valid_q <= product_valid;
    if (sum_valid_q) begin
      assert (plus_re_full == 34'(plus_re) && plus_im_full == 34'(plus_im) && minus_re_full == 34'(minus_re) && minus_im_full == 34'(minus_im))
        else $error("fft_butterfly: result beyond 16 bits");
    end
  end

endmodule

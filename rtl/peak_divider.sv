module peak_divider #(
  parameter int NUMERATOR_BITS = 16,
  parameter int DENOMINATOR_BITS = 18,
  parameter int QUOTIENT_BITS = 9
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic [NUMERATOR_BITS-1:0]   numerator,
  input  logic [DENOMINATOR_BITS-1:0] denominator,
  output logic                        done,
  output logic [QUOTIENT_BITS-1:0]    quotient
);

  localparam int COUNT_BITS = $clog2(QUOTIENT_BITS + 1);

  logic [DENOMINATOR_BITS-1:0] remainder_q;
  logic [DENOMINATOR_BITS-1:0] divisor_q;
  logic [COUNT_BITS-1:0]       steps_left_q;
  logic [DENOMINATOR_BITS:0]   shifted;
  logic [DENOMINATOR_BITS:0]   difference;
  logic                        fits;

  // restoring division, valid for a numerator below the denominator
  assign shifted = {remainder_q, 1'b0};
  assign difference = shifted - {1'b0, divisor_q};
  assign fits = ~difference[DENOMINATOR_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left_q <= '0;
    end else if (start) begin
      steps_left_q <= COUNT_BITS'(QUOTIENT_BITS);
    end else if (steps_left_q != '0) begin
      steps_left_q <= steps_left_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder_q <= DENOMINATOR_BITS'(numerator);
      divisor_q <= denominator;
    end else if (steps_left_q != '0) begin
      remainder_q <= fits ? difference[DENOMINATOR_BITS-1:0] : shifted[DENOMINATOR_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (steps_left_q != '0) begin
      quotient <= {quotient[QUOTIENT_BITS-2:0], fits};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= steps_left_q == COUNT_BITS'(1);
    end
  end

endmodule

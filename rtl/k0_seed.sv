module k0_seed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        cancel,
  input  logic [14:0] position,
  output logic        done,
  output logic [23:0] k0,
  output logic        cos_rd_req,
  output logic [8:0]  cos_rd_addr,
  input  logic        cos_rd_ack,
  input  logic [15:0] cos_rd_data
);

  localparam logic [14:0] POSITION_MIN = 15'd512;
  localparam logic [14:0] POSITION_MAX = 15'd32256;
  localparam logic [17:0] QUARTER_WAVE = 18'd131072;
  localparam int OPERAND_BITS = 14;

  typedef enum logic [3:0] {
    IDLE,
    READ_LOW,
    GAP,
    READ_HIGH,
    LOAD,
    INTERPOLATE,
    SUM,
    SQUARE,
    SCALE
  } state_t;

  state_t state_q;

  logic [14:0]                   clamped;
  logic [17:0]                   point;
  logic [8:0]                    weight_q;
  logic [13:0]                   low_q;
  logic [13:0]                   slope;
  logic [OPERAND_BITS-1:0]       multiplicand_q;
  logic [2*OPERAND_BITS-1:0]     product_q;
  logic [OPERAND_BITS:0]         partial;
  logic [3:0]                    steps_left_q;
  logic                          multiply_start;
  logic                          multiply_busy;
  logic [22:0]                   sine_scaled;
  logic [25:0]                   twice_square;

  // table position 256 - m/2
  always_comb begin
    if (position < POSITION_MIN) begin
      clamped = POSITION_MIN;
    end else if (position > POSITION_MAX) begin
      clamped = POSITION_MAX;
    end else begin
      clamped = position;
    end
  end

  assign point = QUARTER_WAVE - {3'd0, clamped};

  always_ff @(posedge clk) begin
    if ((state_q == IDLE) & start) begin
      weight_q <= point[8:0];
    end
  end

  // two table reads, one idle cycle between requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_rd_req <= 1'b0;
      cos_rd_addr <= '0;
    end else if (cancel) begin
      cos_rd_req <= 1'b0;
    end else if ((state_q == IDLE) & start) begin
      cos_rd_req <= 1'b1;
      cos_rd_addr <= point[17:9];
    end else if (state_q == GAP) begin
      cos_rd_req <= 1'b1;
      cos_rd_addr <= cos_rd_addr + 9'd1;
    end else if (cos_rd_ack) begin
      cos_rd_req <= 1'b0;
    end
  end

  // entries 193 to 256 lie below 2^14 and fall by 122 to 202 a step
  always_ff @(posedge clk) begin
    if ((state_q == READ_LOW) & cos_rd_ack) begin
      low_q <= cos_rd_data[13:0];
    end
  end

  assign slope = low_q - multiplicand_q;

  // shift-and-add multiplier
  assign multiply_start = (state_q == LOAD) | (state_q == SUM);
  assign multiply_busy = steps_left_q != 4'd0;
  assign partial = {1'b0, product_q[2*OPERAND_BITS-1:OPERAND_BITS]} + (product_q[0] ? {1'b0, multiplicand_q} : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left_q <= '0;
    end else if (cancel) begin
      steps_left_q <= '0;
    end else if (multiply_start) begin
      steps_left_q <= 4'(OPERAND_BITS);
    end else if (multiply_busy) begin
      steps_left_q <= steps_left_q - 4'd1;
    end
  end

  // the second entry lands in the multiplicand and becomes the slope in the next cycle
  always_ff @(posedge clk) begin
    if ((state_q == READ_HIGH) & cos_rd_ack) begin
      multiplicand_q <= cos_rd_data[13:0];
    end else if (state_q == LOAD) begin
      multiplicand_q <= slope;
      product_q <= {14'd0, 5'd0, weight_q};
    end else if (state_q == SUM) begin
      multiplicand_q <= sine_scaled[22:9];
      product_q <= {14'd0, sine_scaled[22:9]};
    end else if (multiply_busy) begin
      product_q <= {partial, product_q[OPERAND_BITS-1:1]};
    end
  end

  // interpolated sine
  assign sine_scaled = {low_q, 9'd0} - product_q[22:0] + 23'd256;

  // k0 = 2 s^2 - 1
  assign twice_square = 26'((product_q + 28'd32) >> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k0 <= '0;
    end else if (state_q == SCALE) begin
      k0 <= twice_square[23:0] - 24'h800000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      done <= 1'b0;
    end else if (cancel) begin
      state_q <= IDLE;
      done <= 1'b0;
    end else begin
      done <= state_q == SCALE;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= READ_LOW;
          end
        end
        READ_LOW: begin
          if (cos_rd_ack) begin
            state_q <= GAP;
          end
        end
        GAP: begin
          state_q <= READ_HIGH;
        end
        READ_HIGH: begin
          if (cos_rd_ack) begin
            state_q <= LOAD;
          end
        end
        LOAD: begin
          state_q <= INTERPOLATE;
        end
        INTERPOLATE: begin
          if (steps_left_q == 4'd1) begin
            state_q <= SUM;
          end
        end
        SUM: begin
          state_q <= SQUARE;
        end
        SQUARE: begin
          if (steps_left_q == 4'd1) begin
            state_q <= SCALE;
          end
        end
        SCALE: begin
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // operand ranges
  always_ff @(posedge clk) begin
    if ((state_q == READ_LOW) & cos_rd_ack) begin
      assert (cos_rd_data < 16'd16384)
        else $error("cosine entry %0d at %0d is outside the seed's range", cos_rd_data, cos_rd_addr);
    end
    if ((state_q == READ_HIGH) & cos_rd_ack) begin
      assert ((cos_rd_data < {2'd0, low_q}) && ({2'd0, low_q} - cos_rd_data <= 16'd255))
        else $error("cosine step from %0d to %0d is outside the seed's range", low_q, cos_rd_data);
    end
  end

endmodule

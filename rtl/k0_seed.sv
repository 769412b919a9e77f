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

  typedef enum logic [2:0] {
    IDLE,
    READ_LOW,
    GAP,
    READ_HIGH,
    WEIGH,
    SUM,
    SQUARE,
    SCALE
  } state_t;

  state_t state_q;

  logic [14:0]        clamped;
  logic [17:0]        point;
  logic [8:0]         weight_q;
  logic [15:0]        low_q;
  logic signed [16:0] step_q;
  logic signed [26:0] product_q;
  logic [26:0]        sine_scaled;
  logic [15:0]        sine_q;
  logic [31:0]        square_q;
  logic [25:0]        twice_square;

  // table position 256 - m/2 with nine fraction bits, m clamped to bins 2 and 126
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

  always_ff @(posedge clk) begin
    if ((state_q == READ_LOW) & cos_rd_ack) begin
      low_q <= cos_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if ((state_q == READ_HIGH) & cos_rd_ack) begin
      step_q <= $signed({1'b0, cos_rd_data}) - $signed({1'b0, low_q});
    end
  end

  // linear interpolation, rounded to the table's precision
  always_ff @(posedge clk) begin
    if (state_q == WEIGH) begin
      product_q <= step_q * $signed({1'b0, weight_q});
    end
  end

  assign sine_scaled = {2'd0, low_q, 9'd0} + product_q + 27'd256;

  always_ff @(posedge clk) begin
    if (state_q == SUM) begin
      sine_q <= sine_scaled[24:9];
    end
  end

  // k0 = 2 s^2 - 1 in Q1.23
  always_ff @(posedge clk) begin
    if (state_q == SQUARE) begin
      square_q <= sine_q * sine_q;
    end
  end

  assign twice_square = 26'((square_q + 32'd32) >> 6);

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
            state_q <= WEIGH;
          end
        end
        WEIGH: begin
          state_q <= SUM;
        end
        SUM: begin
          state_q <= SQUARE;
        end
        SQUARE: begin
          state_q <= SCALE;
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

endmodule

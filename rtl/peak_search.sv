module peak_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] peak_threshold,
  input  logic        pow_valid,
  input  logic [6:0]  pow_bin,
  input  logic [15:0] pow_value,
  input  logic [3:0]  pow_axis,
  input  logic        pow_last,
  output logic        peak_valid,
  output logic        peaks_done,
  output logic [6:0]  peak_bin,
  output logic [8:0]  peak_frac,
  output logic [15:0] peak_power,
  output logic [3:0]  peak_axis,
  input  logic        peak_ready,
  output logic        peak_idle,
  output logic        peak_clk_req
);

  localparam int ENTRIES = 8;
  localparam int QUOTIENT_BITS = 9;

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    DRAIN,
    LOAD,
    DIVIDE,
    OFFER,
    FINISH
  } state_t;

  state_t state_q;

  logic        accept;
  logic        shifted_q;
  logic [6:0]  bin_q;
  logic [15:0] newest_q;
  logic [15:0] middle_q;
  logic [15:0] oldest_q;
  logic        detect;
  logic        insert;
  logic        pop;
  logic        finish_frame;

  logic                entry_valid_q [ENTRIES];
  logic [2:0]          entry_rank_q [ENTRIES];
  logic [6:0]          entry_bin_q [ENTRIES];
  logic [15:0]         entry_a_q [ENTRIES];
  logic [15:0]         entry_b_q [ENTRIES];
  logic [15:0]         entry_c_q [ENTRIES];
  logic [ENTRIES-1:0]  ahead;
  logic [ENTRIES-1:0]  empty;
  logic [ENTRIES-1:0]  smallest;
  logic [ENTRIES-1:0]  first_empty;
  logic [ENTRIES-1:0]  target;
  logic [3:0]          new_rank;
  logic                admit;
  logic [3:0]          emit_rank_q;
  logic [ENTRIES-1:0]  head_select;
  logic                head_present;
  logic [6:0]          head_bin;
  logic [15:0]         head_a;
  logic [15:0]         head_b;
  logic [15:0]         head_c;

  logic                     head_falls;
  logic [15:0]              magnitude;
  logic [17:0]              curvature;
  logic                     negative_q;
  logic                     divide_start;
  logic                     divide_done;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [8:0]               rounded;

  // a frame starts at bin 0, so a stream met while busy is skipped to its end
  assign accept = pow_valid & ((state_q == COLLECT) | ((state_q == IDLE) & (pow_bin == 7'd0)));

  always_ff @(posedge clk) begin
    if (accept) begin
      oldest_q <= middle_q;
      middle_q <= newest_q;
      newest_q <= pow_value;
      bin_q <= pow_bin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_q <= 1'b0;
    end else begin
      shifted_q <= accept;
    end
  end

  // local maximum in bins 2 to 126
  assign detect = shifted_q
                & (bin_q >= 7'd3)
                & (middle_q > oldest_q)
                & (middle_q >= newest_q)
                & (middle_q > peak_threshold);
  assign insert = detect & ((state_q == COLLECT) | (state_q == DRAIN));
  assign pop = (state_q == OFFER) & peak_ready;
  assign finish_frame = (state_q == FINISH) & peak_ready;

  // the largest eight stay in their slots and a rank orders them, ties in bin order
  always_comb begin
    new_rank = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      new_rank = new_rank + {3'd0, ahead[n]};
    end
  end

  assign first_empty = empty & (~empty + 1'b1);
  assign admit = insert & ~new_rank[3];
  assign target = admit ? ((empty != '0) ? first_empty : smallest) : '0;

  genvar i;
  generate
    for (i = 0; i < ENTRIES; i++) begin : g_entry
      assign ahead[i] = entry_valid_q[i] & (entry_b_q[i] >= middle_q);
      assign empty[i] = ~entry_valid_q[i];
      assign smallest[i] = entry_valid_q[i] & (entry_rank_q[i] == 3'd7);
      assign head_select[i] = entry_valid_q[i] & ~emit_rank_q[3] & (entry_rank_q[i] == emit_rank_q[2:0]);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid_q[i] <= 1'b0;
        end else if (finish_frame) begin
          entry_valid_q[i] <= 1'b0;
        end else if (target[i]) begin
          entry_valid_q[i] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (target[i]) begin
          entry_rank_q[i] <= new_rank[2:0];
        end else if (admit & entry_valid_q[i] & ~ahead[i]) begin
          entry_rank_q[i] <= entry_rank_q[i] + 3'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (target[i]) begin
          entry_bin_q[i] <= bin_q - 7'd1;
          entry_a_q[i] <= oldest_q;
          entry_b_q[i] <= middle_q;
          entry_c_q[i] <= newest_q;
        end
      end
    end
  endgenerate

  // head of the list
  always_comb begin
    head_bin = '0;
    head_a = '0;
    head_b = '0;
    head_c = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      head_bin = head_bin | (entry_bin_q[n] & {7{head_select[n]}});
      head_a = head_a | (entry_a_q[n] & {16{head_select[n]}});
      head_b = head_b | (entry_b_q[n] & {16{head_select[n]}});
      head_c = head_c | (entry_c_q[n] & {16{head_select[n]}});
    end
  end

  assign head_present = head_select != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_rank_q <= '0;
    end else if (finish_frame) begin
      emit_rank_q <= '0;
    end else if (pop) begin
      emit_rank_q <= emit_rank_q + 4'd1;
    end
  end

  // divider operands
  assign head_falls = head_c < head_a;
  assign magnitude = head_falls ? head_a - head_c : head_c - head_a;
  assign curvature = {({1'b0, head_b} << 1) - {1'b0, head_a} - {1'b0, head_c}, 1'b0};
  assign divide_start = (state_q == LOAD) & head_present;

  always_ff @(posedge clk) begin
    if (divide_start) begin
      negative_q <= head_falls;
    end
  end

  peak_divider #(
    .NUMERATOR_BITS   (16),
    .DENOMINATOR_BITS (18),
    .QUOTIENT_BITS    (QUOTIENT_BITS)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (magnitude),
    .denominator (curvature),
    .done        (divide_done),
    .quotient    (quotient)
  );

  // round half away from zero to eight fraction bits
  assign rounded = ({1'b0, quotient[QUOTIENT_BITS-1:1]}) + {8'd0, quotient[0]};

  always_ff @(posedge clk) begin
    if ((state_q == DIVIDE) & divide_done) begin
      peak_frac <= negative_q ? -rounded : rounded;
      peak_bin <= head_bin;
      peak_power <= head_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_axis <= '0;
    end else if ((state_q == IDLE) & accept) begin
      peak_axis <= pow_axis;
    end
  end

  // frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      peak_valid <= 1'b0;
      peaks_done <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= COLLECT;
          end
        end
        COLLECT: begin
          if (accept & pow_last) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          state_q <= LOAD;
        end
        LOAD: begin
          if (head_present) begin
            state_q <= DIVIDE;
          end else begin
            state_q <= FINISH;
            peaks_done <= 1'b1;
          end
        end
        DIVIDE: begin
          if (divide_done) begin
            state_q <= OFFER;
            peak_valid <= 1'b1;
          end
        end
        OFFER: begin
          if (peak_ready) begin
            state_q <= LOAD;
            peak_valid <= 1'b0;
          end
        end
        FINISH: begin
          if (peak_ready) begin
            state_q <= IDLE;
            peaks_done <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign peak_idle = state_q == IDLE;
  assign peak_clk_req = ~peak_idle;

endmodule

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

  logic                entry_valid_q [ENTRIES];
  logic [6:0]          entry_bin_q [ENTRIES];
  logic [15:0]         entry_a_q [ENTRIES];
  logic [15:0]         entry_b_q [ENTRIES];
  logic [15:0]         entry_c_q [ENTRIES];
  logic [ENTRIES-1:0]  keep;

  logic                     head_falls;
  logic [15:0]              magnitude;
  logic [17:0]              curvature;
  logic                     negative_q;
  logic                     divide_start;
  logic                     divide_done;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [8:0]               rounded;

  // stream intake: a frame starts at bin 0, so a stream met while busy is skipped to its end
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

  // local maximum of the middle bin, bins 2 to 126
  assign detect = shifted_q & (bin_q >= 7'd3) & (middle_q > oldest_q) & (middle_q >= newest_q) & (middle_q > peak_threshold);
  assign insert = detect & ((state_q == COLLECT) | (state_q == DRAIN));
  assign pop = (state_q == OFFER) & peak_ready;

  // sorted list of the largest eight, ties kept in bin order
  logic                upper_valid [ENTRIES];
  logic                upper_keep [ENTRIES];
  logic [6:0]          upper_bin [ENTRIES];
  logic [15:0]         upper_a [ENTRIES];
  logic [15:0]         upper_b [ENTRIES];
  logic [15:0]         upper_c [ENTRIES];
  logic                lower_valid [ENTRIES];
  logic [6:0]          lower_bin [ENTRIES];
  logic [15:0]         lower_a [ENTRIES];
  logic [15:0]         lower_b [ENTRIES];
  logic [15:0]         lower_c [ENTRIES];

  genvar i;
  generate
    for (i = 0; i < ENTRIES; i++) begin : g_entry
      assign keep[i] = entry_valid_q[i] & (entry_b_q[i] >= middle_q);

      // neighbour above: the first entry has only the candidate above it
      if (i == 0) begin : g_first
        assign upper_valid[i] = 1'b1;
        assign upper_keep[i] = 1'b1;
        assign upper_bin[i] = '0;
        assign upper_a[i] = '0;
        assign upper_b[i] = '0;
        assign upper_c[i] = '0;
      end else begin : g_inner
        assign upper_valid[i] = entry_valid_q[i-1];
        assign upper_keep[i] = keep[i-1];
        assign upper_bin[i] = entry_bin_q[i-1];
        assign upper_a[i] = entry_a_q[i-1];
        assign upper_b[i] = entry_b_q[i-1];
        assign upper_c[i] = entry_c_q[i-1];
      end

      // neighbour below: the last entry empties when the head leaves
      if (i == ENTRIES - 1) begin : g_last
        assign lower_valid[i] = 1'b0;
        assign lower_bin[i] = entry_bin_q[i];
        assign lower_a[i] = entry_a_q[i];
        assign lower_b[i] = entry_b_q[i];
        assign lower_c[i] = entry_c_q[i];
      end else begin : g_body
        assign lower_valid[i] = entry_valid_q[i+1];
        assign lower_bin[i] = entry_bin_q[i+1];
        assign lower_a[i] = entry_a_q[i+1];
        assign lower_b[i] = entry_b_q[i+1];
        assign lower_c[i] = entry_c_q[i+1];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid_q[i] <= 1'b0;
        end else if (insert & ~keep[i]) begin
          entry_valid_q[i] <= upper_valid[i];
        end else if (pop) begin
          entry_valid_q[i] <= lower_valid[i];
        end
      end

      always_ff @(posedge clk) begin
        if (insert & ~keep[i] & upper_keep[i]) begin
          entry_bin_q[i] <= bin_q - 7'd1;
          entry_a_q[i] <= oldest_q;
          entry_b_q[i] <= middle_q;
          entry_c_q[i] <= newest_q;
        end else if (insert & ~keep[i]) begin
          entry_bin_q[i] <= upper_bin[i];
          entry_a_q[i] <= upper_a[i];
          entry_b_q[i] <= upper_b[i];
          entry_c_q[i] <= upper_c[i];
        end else if (pop) begin
          entry_bin_q[i] <= lower_bin[i];
          entry_a_q[i] <= lower_a[i];
          entry_b_q[i] <= lower_b[i];
          entry_c_q[i] <= lower_c[i];
        end
      end
    end
  endgenerate

  // divider operands: |c - a| over 2 (2b - a - c), never zero under b > a, b >= c
  assign head_falls = entry_c_q[0] < entry_a_q[0];
  assign magnitude = head_falls ? entry_a_q[0] - entry_c_q[0] : entry_c_q[0] - entry_a_q[0];
  assign curvature = {({1'b0, entry_b_q[0]} << 1) - {1'b0, entry_a_q[0]} - {1'b0, entry_c_q[0]}, 1'b0};
  assign divide_start = (state_q == LOAD) & entry_valid_q[0];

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
      peak_bin <= entry_bin_q[0];
      peak_power <= entry_b_q[0];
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
          if (entry_valid_q[0]) begin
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

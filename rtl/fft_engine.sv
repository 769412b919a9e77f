module fft_engine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // full frames from spec_capture
  input  logic               frame_ready,
  input  logic [3:0]         frame_axis,
  output logic               frame_taken,
  output logic               cap_rd_en,
  output logic [8:0]         cap_rd_addr,
  input  logic [31:0]        cap_rd_data_q,

  // bins to power_avg
  output logic               bin_active,
  output logic               bin_valid,
  output logic [6:0]         bin_index,
  output logic signed [15:0] bin_re,
  output logic signed [15:0] bin_im,
  output logic [4:0]         bin_exp,
  output logic [3:0]         bin_axis,
  output logic               bin_last,

  // cosine table port of track_assoc
  input  logic               cos_rd_req,
  input  logic [8:0]         cos_rd_addr,
  output logic               cos_rd_ack,
  output logic [15:0]        cos_rd_data,

  // clear
  input  logic               clear_start,
  output logic               clear_done,

  // status
  output logic               fft_idle,
  output logic               fft_clk_req,

  // memory bist
  input  avs_pkg::bist_req_t bist_req,
  input  logic [1:0]         bist_sel,
  output logic [1:0]         bist_fail
);

  // step 0 loads the frame, steps 1 to 9 are the butterfly stages 0 to 8, step 10 is the split
  localparam logic [3:0] STEP_LOAD = 4'd0;
  localparam logic [3:0] STEP_SPLIT = 4'd10;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    BUTTERFLY,
    SPLIT,
    DRAIN
  } phase_t;

  phase_t             phase;
  logic [3:0]         step;
  logic [3:0]         stage;
  logic               split_mode;
  logic [8:0]         issue_count;
  logic [8:0]         write_count;
  logic [3:0]         axis_q;
  logic [1:0]         stage_shift;
  logic [4:0]         exponent;
  logic               class_high;
  logic               class_mid;
  logic [1:0]         block_class;
  logic               pipe_empty;
  logic               last_issue;

  // load pipeline
  logic [2:0]         load_pipe;
  logic [8:0]         load_address;

  // butterfly and split pipeline, bit k valid in issue cycle + k
  logic [5:0]         pipe_valid;
  logic               issue_now;
  logic [2:0]         top_bank_pipe;
  logic               first_bank;
  logic [1:0]         negate_pipe;

  // issue addresses
  logic [7:0]         butterfly_index;
  logic [8:0]         issue_top;
  logic [8:0]         issue_bottom;
  logic [8:0]         issue_twiddle;
  logic [6:0]         split_bin;
  logic [8:0]         split_mirror;
  logic [8:0]         write_top;
  logic [8:0]         write_bottom;

  // banks
  logic [1:0]         bank_ren;
  logic [7:0]         bank_raddr [2];
  logic [31:0]        bank_dout [2];
  logic [1:0]         bank_wen;
  logic [7:0]         bank_waddr [2];
  logic [31:0]        bank_wdata [2];

  // cosine table
  logic               twiddle_valid;
  logic [8:0]         twiddle_addr_a;
  logic [8:0]         twiddle_addr_b;
  logic               twiddle_negate;
  logic               table_en_a;
  logic               table_en_b;
  logic [8:0]         table_addr_a;
  logic [8:0]         table_addr_b;
  logic [15:0]        table_data_a;
  logic [15:0]        table_data_b;
  logic               cos_grant;
  logic               cos_lookup;

  // operands
  logic [31:0]        top_word;
  logic [31:0]        bottom_word;
  logic [31:0]        hold_word;
  logic signed [15:0] hold_re;
  logic signed [15:0] hold_im;
  logic signed [15:0] top_re;
  logic signed [15:0] top_im;
  logic signed [15:0] bottom_re;
  logic signed [15:0] bottom_im;
  logic signed [16:0] a_re_q;
  logic signed [16:0] a_im_q;
  logic signed [16:0] b_re_q;
  logic signed [16:0] b_im_q;
  logic signed [17:0] b_sum_q;
  logic signed [16:0] w_re_q;
  logic signed [17:0] w_sum_q;
  logic signed [17:0] w_difference_q;
  logic signed [17:0] table_magnitude;
  logic signed [17:0] table_cos;
  logic signed [17:0] table_sin;
  logic signed [15:0] plus_re;
  logic signed [15:0] plus_im;
  logic signed [15:0] minus_re;
  logic signed [15:0] minus_im;

  function automatic logic [8:0] bit_reverse(input logic [8:0] value);
    for (int index = 0; index < 9; index++) begin
      bit_reverse[index] = value[8 - index];
    end
  endfunction

  // the butterfly's top address is its index with a zero inserted at the stage's bit
  function automatic logic [8:0] top_address(input logic [3:0] stage_index, input logic [7:0] index);
    logic [8:0] low_mask;
    low_mask = (9'd1 << stage_index) - 9'd1;
    top_address = (({1'b0, index} & ~low_mask) << 1) | ({1'b0, index} & low_mask);
  endfunction

  assign stage = step - 4'd1;
  assign split_mode = (step == STEP_SPLIT);

  // issue side
  assign butterfly_index = issue_count[7:0];
  assign issue_top = top_address(stage, butterfly_index);
  assign issue_bottom = issue_top | (9'd1 << stage);
  assign issue_twiddle = 9'({1'b0, butterfly_index} << (4'd9 - stage));
  assign split_bin = issue_count[8:2];
  assign split_mirror = 9'd0 - {2'b00, split_bin};
  assign issue_now = ((phase == BUTTERFLY) | ((phase == SPLIT) & (issue_count[1:0] == 2'd1))) & ~clear_start;
  assign last_issue = (issue_count == 9'd511) | ((phase == BUTTERFLY) & (butterfly_index == 8'd255));

  // write side of the same stage, in issue order
  assign write_top = top_address(stage, write_count[7:0]);
  assign write_bottom = write_top | (9'd1 << stage);

  assign pipe_empty = ~cap_rd_en & ~(|load_pipe) & ~(|pipe_valid) & ~(|bank_wen) & ~twiddle_valid;
  assign block_class = class_high ? 2'd2 : (class_mid ? 2'd1 : 2'd0);

  // sequence of one frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= STEP_LOAD;
      issue_count <= '0;
      stage_shift <= '0;
      exponent <= '0;
      axis_q <= '0;
    end else if (clear_start) begin
      phase <= IDLE;
      step <= STEP_LOAD;
      issue_count <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (frame_ready) begin
            phase <= LOAD;
            step <= STEP_LOAD;
            issue_count <= '0;
            exponent <= '0;
            axis_q <= frame_axis;
          end
        end
        LOAD, BUTTERFLY, SPLIT: begin
          issue_count <= issue_count + 9'd1;
          if (last_issue) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipe_empty) begin
            issue_count <= '0;
            stage_shift <= block_class;
            if (step == STEP_SPLIT) begin
              phase <= IDLE;
            end else begin
              step <= step + 4'd1;
              exponent <= exponent + 5'(block_class);
              phase <= (step == 4'd9) ? SPLIT : BUTTERFLY;
            end
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // largest range class of the words written in this step; it sets the next step's shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_high <= 1'b0;
      class_mid <= 1'b0;
    end else if (clear_start | ((phase == IDLE) & frame_ready) | ((phase == DRAIN) & pipe_empty)) begin
      class_high <= 1'b0;
      class_mid <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_wen[bank]) begin
          for (int part = 0; part < 2; part++) begin
            if (bank_wdata[bank][16 * part + 15] != bank_wdata[bank][16 * part + 14]) begin
              class_high <= 1'b1;
            end
            if (bank_wdata[bank][16 * part + 15] != bank_wdata[bank][16 * part + 13]) begin
              class_mid <= 1'b1;
            end
            if (bank_wdata[bank][16 * part + 14] != bank_wdata[bank][16 * part + 13]) begin
              class_mid <= 1'b1;
            end
          end
        end
      end
    end
  end

  // capture buffer reads, data three cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_rd_en <= 1'b0;
      load_pipe <= '0;
    end else if (clear_start) begin
      cap_rd_en <= 1'b0;
      load_pipe <= '0;
    end else begin
      cap_rd_en <= (phase == LOAD);
      load_pipe <= {load_pipe[1:0], cap_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    if (phase == LOAD) begin
      cap_rd_addr <= issue_count;
    end
  end

  // bank reads: both words of a butterfly, or one word a cycle for the split
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ren <= '0;
    end else if (clear_start) begin
      bank_ren <= '0;
    end else if (phase == BUTTERFLY) begin
      bank_ren <= 2'b11;
    end else if ((phase == SPLIT) & (issue_count[1:0] == 2'd0)) begin
      bank_ren <= ^split_bin ? 2'b10 : 2'b01;
    end else if ((phase == SPLIT) & (issue_count[1:0] == 2'd1)) begin
      bank_ren <= ^split_mirror ? 2'b10 : 2'b01;
    end else begin
      bank_ren <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == BUTTERFLY) begin
      bank_raddr[^issue_top] <= issue_top[8:1];
      bank_raddr[~^issue_top] <= issue_bottom[8:1];
    end else if ((phase == SPLIT) & (issue_count[1:0] == 2'd0)) begin
      bank_raddr[^split_bin] <= {2'b00, split_bin[6:1]};
    end else if ((phase == SPLIT) & (issue_count[1:0] == 2'd1)) begin
      bank_raddr[^split_mirror] <= split_mirror[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == SPLIT) & (issue_count[1:0] == 2'd0)) begin
      first_bank <= ^split_bin;
    end
  end

  // pipeline valid bits and the bank of the top word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else if (clear_start) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[4:0], issue_now};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      top_bank_pipe[0] <= split_mode ? ^split_mirror : ^issue_top;
    end
    top_bank_pipe[2:1] <= top_bank_pipe[1:0];
  end

  // twiddle table addresses: port a gives |cos|, port b gives sin; the split takes sin on port a
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_valid <= 1'b0;
    end else begin
      twiddle_valid <= issue_now;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now & split_mode) begin
      twiddle_addr_a <= 9'd256 - {2'b00, split_bin};
      twiddle_addr_b <= {2'b00, split_bin};
      twiddle_negate <= 1'b1;
    end else if (issue_now & (issue_twiddle <= 9'd256)) begin
      twiddle_addr_a <= issue_twiddle;
      twiddle_addr_b <= 9'd256 - issue_twiddle;
      twiddle_negate <= 1'b0;
    end else if (issue_now) begin
      twiddle_addr_a <= 9'd0 - issue_twiddle;
      twiddle_addr_b <= issue_twiddle - 9'd256;
      twiddle_negate <= 1'b1;
    end
  end

  // table ports: the fft first, then one read of track_assoc
  assign cos_grant = cos_rd_req & ~twiddle_valid & ~cos_lookup & ~cos_rd_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_en_a <= 1'b0;
      table_en_b <= 1'b0;
      cos_lookup <= 1'b0;
      cos_rd_ack <= 1'b0;
    end else begin
      table_en_a <= twiddle_valid | cos_grant;
      table_en_b <= twiddle_valid;
      cos_lookup <= cos_grant;
      cos_rd_ack <= cos_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (twiddle_valid) begin
      table_addr_a <= twiddle_addr_a;
      table_addr_b <= twiddle_addr_b;
    end else if (cos_grant) begin
      table_addr_a <= cos_rd_addr;
    end
  end

  cos_table u_cos_table (
    .clk      (clk),
    .a_en     (table_en_a),
    .a_addr   (table_addr_a),
    .a_data_q (table_data_a),
    .b_en     (table_en_b),
    .b_addr   (table_addr_b),
    .b_data_q (table_data_b)
  );

  assign cos_rd_data = table_data_a;

  always_ff @(posedge clk) begin
    negate_pipe <= {negate_pipe[0], twiddle_negate};
  end

  // twiddle factor two cycles after the issue, with the sums the three-multiplier product needs
  assign table_magnitude = {2'b00, table_data_a};
  assign table_cos = negate_pipe[1] ? -table_magnitude : table_magnitude;
  assign table_sin = {2'b00, table_data_b};

  always_ff @(posedge clk) begin
    if (pipe_valid[2]) begin
      w_re_q <= 17'(table_cos);
      w_sum_q <= table_cos - table_sin;
      w_difference_q <= -table_sin - table_cos;
    end
  end

  // operands: butterfly words from both banks, or the split's sum and difference
  assign top_word = bank_dout[top_bank_pipe[2]];
  assign bottom_word = bank_dout[~top_bank_pipe[2]];
  assign hold_re = hold_word[15:0];
  assign hold_im = hold_word[31:16];
  assign top_re = top_word[15:0];
  assign top_im = top_word[31:16];
  assign bottom_re = bottom_word[15:0];
  assign bottom_im = bottom_word[31:16];

  always_ff @(posedge clk) begin
    if (pipe_valid[1] & split_mode) begin
      hold_word <= bank_dout[first_bank];
    end
  end

  // in the split the word Z[512 - k] arrives in the top position
  always_ff @(posedge clk) begin
    if (pipe_valid[2] & split_mode) begin
      a_re_q <= 17'(hold_re) + 17'(top_re);
      a_im_q <= 17'(hold_im) - 17'(top_im);
      b_re_q <= 17'(hold_re) - 17'(top_re);
      b_im_q <= 17'(hold_im) + 17'(top_im);
      b_sum_q <= 18'(hold_re) + 18'(hold_im) + 18'(top_im) - 18'(top_re);
    end else if (pipe_valid[2]) begin
      a_re_q <= 17'(top_re);
      a_im_q <= 17'(top_im);
      b_re_q <= 17'(bottom_re);
      b_im_q <= 17'(bottom_im);
      b_sum_q <= 18'(bottom_re) + 18'(bottom_im);
    end
  end

  fft_butterfly u_butterfly (
    .clk           (clk),
    .operand_valid (pipe_valid[3]),
    .a_re          (a_re_q),
    .a_im          (a_im_q),
    .b_re          (b_re_q),
    .b_im          (b_im_q),
    .b_sum         (b_sum_q),
    .w_re          (w_re_q),
    .w_sum         (w_sum_q),
    .w_difference  (w_difference_q),
    .scale         (stage_shift + {1'b0, split_mode}),
    .product_valid (pipe_valid[4]),
    .plus_re       (plus_re),
    .plus_im       (plus_im),
    .minus_re      (minus_re),
    .minus_im      (minus_im)
  );

  // write side: loaded words in bit-reversed order, butterfly results in place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      bank_wen <= '0;
      frame_taken <= 1'b0;
    end else if (clear_start | ((phase == DRAIN) & pipe_empty)) begin
      write_count <= '0;
      bank_wen <= '0;
      frame_taken <= 1'b0;
    end else if (load_pipe[2]) begin
      write_count <= write_count + 9'd1;
      bank_wen <= ^write_count ? 2'b10 : 2'b01;
      frame_taken <= (write_count == 9'd511);
    end else if (pipe_valid[5]) begin
      write_count <= write_count + 9'd1;
      bank_wen <= split_mode ? 2'b00 : 2'b11;
      frame_taken <= 1'b0;
    end else begin
      bank_wen <= '0;
      frame_taken <= 1'b0;
    end
  end

  assign load_address = bit_reverse(write_count);

  always_ff @(posedge clk) begin
    if (load_pipe[2]) begin
      bank_waddr[^write_count] <= load_address[8:1];
      bank_wdata[^write_count] <= cap_rd_data_q;
    end else if (pipe_valid[5] & ~split_mode) begin
      bank_waddr[^write_top] <= write_top[8:1];
      bank_wdata[^write_top] <= {plus_im, plus_re};
      bank_waddr[~^write_top] <= write_bottom[8:1];
      bank_wdata[~^write_top] <= {minus_im, minus_re};
    end
  end

  sram_2p_256x32 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_ren     (bank_ren[0]),
    .a_addr    (bank_raddr[0]),
    .a_dout_q  (bank_dout[0]),
    .b_wen     (bank_wen[0]),
    .b_addr    (bank_waddr[0]),
    .b_din     (bank_wdata[0]),
    .bist_req  (bist_req),
    .bist_sel  (bist_sel[0]),
    .bist_fail (bist_fail[0])
  );

  sram_2p_256x32 u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .a_ren     (bank_ren[1]),
    .a_addr    (bank_raddr[1]),
    .a_dout_q  (bank_dout[1]),
    .b_wen     (bank_wen[1]),
    .b_addr    (bank_waddr[1]),
    .b_din     (bank_wdata[1]),
    .bist_req  (bist_req),
    .bist_sel  (bist_sel[1]),
    .bist_fail (bist_fail[1])
  );

  // bins of the split
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= pipe_valid[5] & split_mode & ~clear_start;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[5] & split_mode) begin
      bin_index <= write_count[6:0];
      bin_re <= plus_re;
      bin_im <= plus_im;
      bin_exp <= exponent;
      bin_axis <= axis_q;
      bin_last <= (write_count[6:0] == 7'd127);
    end
  end

  assign bin_active = split_mode & ((phase == SPLIT) | (phase == DRAIN));

  // clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_start;
    end
  end

  // status
  assign fft_idle = (phase == IDLE) & ~cos_lookup & ~cos_rd_ack & ~bin_valid;
  assign fft_clk_req = ~fft_idle | frame_ready | cos_rd_req;

endmodule

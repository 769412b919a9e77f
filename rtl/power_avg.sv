module power_avg (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // settings
  input  logic [3:0]         avg_shift,

  // bins from fft_engine
  input  logic               bin_active,
  input  logic               bin_valid,
  input  logic [6:0]         bin_index,
  input  logic signed [15:0] bin_re,
  input  logic signed [15:0] bin_im,
  input  logic [4:0]         bin_exp,
  input  logic [3:0]         bin_axis,
  input  logic               bin_last,

  // averaged power to peak_search
  output logic               pow_valid,
  output logic [6:0]         pow_bin,
  output logic [15:0]        pow_value,
  output logic [3:0]         pow_axis,
  output logic               pow_last,

  // spi reads
  input  logic               pow_rd_req,
  input  logic [10:0]        pow_rd_addr,
  output logic               pow_rd_ack,
  output logic [15:0]        pow_rd_data,

  // clear
  input  logic               clear_start,
  output logic               clear_done,

  // status
  output logic               pow_idle,
  output logic               pow_clk_req,

  // memory bist
  input  avs_pkg::bist_req_t bist_req,
  input  logic [1:0]         bist_sel,
  output logic [1:0]         bist_fail
);

  typedef enum logic [2:0] {
    JOB_IDLE,
    JOB_READ,
    JOB_WAIT,
    JOB_DATA,
    JOB_DIFFERENCE,
    JOB_SUM,
    JOB_WRITE
  } job_state_t;

  // level pipeline
  logic [3:0]         level_valid;
  logic [4:0]         frame_exp;
  logic [3:0]         frame_axis;
  logic [6:0]         index_pipe [4];
  logic               last_pipe [4];
  logic [31:0]        square_re_full;
  logic [31:0]        square_im_full;
  logic [30:0]        square_re_q;
  logic [30:0]        square_im_q;
  logic [31:0]        power_q;
  logic [31:0]        power_held_q;
  logic [4:0]         position_q;
  logic               zero_q;
  logic [31:0]        normalized;
  logic [6:0]         level_integer;
  logic [15:0]        level_q;
  logic [15:0]        even_level;

  // averaging step
  logic [3:0]         shift_now;
  logic [16:0]        rounding_now;
  logic               pair_ready;
  logic               pend_valid;
  logic [8:0]         pend_word;
  logic [3:0]         pend_axis;
  logic               pend_last;
  logic [3:0]         pend_shift;
  logic [16:0]        pend_even_plus;
  logic [16:0]        pend_odd_plus;
  job_state_t         job_state;
  logic [8:0]         job_word;
  logic [3:0]         job_axis;
  logic               job_last;
  logic [3:0]         job_shift;
  logic [16:0]        job_even_plus;
  logic [16:0]        job_odd_plus;
  logic [15:0]        stored_even_q;
  logic [15:0]        stored_odd_q;
  logic signed [17:0] difference_even_q;
  logic signed [17:0] difference_odd_q;
  logic signed [17:0] step_even;
  logic signed [17:0] step_odd;
  logic [15:0]        new_even;
  logic [15:0]        new_odd;
  logic               stream_odd;

  // macro port
  logic               clearing;
  logic [8:0]         clear_count;
  logic               spi_accept;
  logic               spi_macro;
  logic               job_read_slot;
  logic               job_write_slot;
  logic [1:0]         mem_req;
  logic               mem_we;
  logic [8:0]         mem_addr;
  logic [31:0]        mem_din;
  logic [31:0]        mem_dout [2];
  logic [31:0]        job_dout;

  // spi read
  logic [2:0]         read_pipe;
  logic               read_busy;
  logic               read_buf;
  logic               read_half;
  logic               read_zero;
  logic [31:0]        read_word;

  function automatic logic [4:0] leading_one(input logic [31:0] value);
    leading_one = '0;
    for (int index = 0; index < 32; index++) begin
      if (value[index]) begin
        leading_one = 5'(index);
      end
    end
  endfunction

  // level pipeline: squares, sum, leading one, 1024 log2 by the leading one and ten fraction bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= '0;
    end else if (clear_start | clearing) begin
      level_valid <= '0;
    end else begin
      level_valid <= {level_valid[2:0], bin_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      frame_exp <= bin_exp;
      frame_axis <= bin_axis;
    end
  end

  always_ff @(posedge clk) begin
    index_pipe[0] <= bin_index;
    last_pipe[0] <= bin_last;
    for (int stage = 1; stage < 4; stage++) begin
      index_pipe[stage] <= index_pipe[stage - 1];
      last_pipe[stage] <= last_pipe[stage - 1];
    end
  end

  assign square_re_full = 32'(bin_re * bin_re);
  assign square_im_full = 32'(bin_im * bin_im);

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      square_re_q <= square_re_full[30:0];
      square_im_q <= square_im_full[30:0];
    end
  end

  always_ff @(posedge clk) begin
    if (level_valid[0]) begin
      power_q <= 32'(square_re_q) + 32'(square_im_q);
    end
  end

  always_ff @(posedge clk) begin
    if (level_valid[1]) begin
      power_held_q <= power_q;
      position_q <= leading_one(power_q);
      zero_q <= (power_q == 32'd0);
    end
  end

  assign normalized = power_held_q << (5'd31 - position_q);
  assign level_integer = 7'(position_q) + {1'b0, frame_exp, 1'b0};

  always_ff @(posedge clk) begin
    if (level_valid[2]) begin
      if (zero_q) begin
        level_q <= '0;
      end else if (level_integer[6]) begin
        level_q <= 16'hFFFF;
      end else begin
        level_q <= {level_integer[5:0], normalized[30:21]};
      end
    end
  end

  // pairs of bins share a word
  always_comb begin
    shift_now = avg_shift;
    if (avg_shift == 4'd0) begin
      shift_now = 4'd1;
    end
    if (avg_shift > 4'd8) begin
      shift_now = 4'd8;
    end
  end

  assign rounding_now = 17'd1 << (shift_now - 4'd1);
  assign pair_ready = level_valid[3] & index_pipe[3][0];

  always_ff @(posedge clk) begin
    if (level_valid[3] & ~index_pipe[3][0]) begin
      even_level <= level_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (clear_start | clearing) begin
      pend_valid <= 1'b0;
    end else if (pair_ready) begin
      pend_valid <= 1'b1;
    end else if (job_state == JOB_IDLE) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_ready) begin
      pend_word <= {frame_axis[2:0], index_pipe[3][6:1]};
      pend_axis <= frame_axis;
      pend_last <= last_pipe[3];
      pend_shift <= shift_now;
      pend_even_plus <= {1'b0, even_level} + rounding_now;
      pend_odd_plus <= {1'b0, level_q} + rounding_now;
    end
  end

  // read, average and write back one word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_state <= JOB_IDLE;
    end else if (clear_start | clearing) begin
      job_state <= JOB_IDLE;
    end else begin
      case (job_state)
        JOB_IDLE: begin
          if (pend_valid) begin
            job_state <= JOB_READ;
          end
        end
        JOB_READ: begin
          if (job_read_slot) begin
            job_state <= JOB_WAIT;
          end
        end
        JOB_WAIT: begin
          job_state <= JOB_DATA;
        end
        JOB_DATA: begin
          job_state <= JOB_DIFFERENCE;
        end
        JOB_DIFFERENCE: begin
          job_state <= JOB_SUM;
        end
        JOB_SUM: begin
          job_state <= JOB_WRITE;
        end
        JOB_WRITE: begin
          if (job_write_slot) begin
            job_state <= JOB_IDLE;
          end
        end
        default: begin
          job_state <= JOB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((job_state == JOB_IDLE) & pend_valid) begin
      job_word <= pend_word;
      job_axis <= pend_axis;
      job_last <= pend_last;
      job_shift <= pend_shift;
      job_even_plus <= pend_even_plus;
      job_odd_plus <= pend_odd_plus;
    end
  end

  // the read data arrives in JOB_DIFFERENCE, three cycles after the read slot
  assign job_dout = mem_dout[job_axis[3]];

  always_ff @(posedge clk) begin
    if (job_state == JOB_DIFFERENCE) begin
      stored_even_q <= job_dout[15:0];
      stored_odd_q <= job_dout[31:16];
      difference_even_q <= 18'(job_even_plus) - 18'(job_dout[15:0]);
      difference_odd_q <= 18'(job_odd_plus) - 18'(job_dout[31:16]);
    end
  end

  assign step_even = difference_even_q >>> job_shift;
  assign step_odd = difference_odd_q >>> job_shift;
  assign new_even = 16'(18'(stored_even_q) + step_even);
  assign new_odd = 16'(18'(stored_odd_q) + step_odd);

  // macro port: clear first, then an spi read, then the averaging
  assign spi_accept = pow_rd_req & ~read_busy;
  assign spi_macro = spi_accept & ~clearing;
  assign job_read_slot = (job_state == JOB_READ) & ~spi_macro;
  assign job_write_slot = (job_state == JOB_WRITE) & ~spi_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_count <= '0;
      clear_done <= 1'b0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_count <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_count <= clear_count + 9'd1;
      if (clear_count == 9'd511) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end else begin
      clear_done <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= '0;
      mem_we <= 1'b0;
    end else if (clearing) begin
      mem_req <= 2'b11;
      mem_we <= 1'b1;
    end else if (spi_macro) begin
      mem_req <= pow_rd_addr[10] ? 2'b10 : 2'b01;
      mem_we <= 1'b0;
    end else if (job_read_slot | job_write_slot) begin
      mem_req <= job_axis[3] ? 2'b10 : 2'b01;
      mem_we <= job_write_slot;
    end else begin
      mem_req <= '0;
      mem_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      mem_addr <= clear_count;
    end else if (spi_macro) begin
      mem_addr <= pow_rd_addr[9:1];
    end else if (job_read_slot | job_write_slot) begin
      mem_addr <= job_word;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      mem_din <= '0;
    end else if (job_state == JOB_SUM) begin
      mem_din <= {new_odd, new_even};
    end
  end

  sram_1p_512x32 u_buf0 (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (mem_req[0]),
    .we        (mem_we),
    .addr      (mem_addr),
    .din       (mem_din),
    .dout_q    (mem_dout[0]),
    .bist_req  (bist_req),
    .bist_sel  (bist_sel[0]),
    .bist_fail (bist_fail[0])
  );

  sram_1p_512x32 u_buf1 (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (mem_req[1]),
    .we        (mem_we),
    .addr      (mem_addr),
    .din       (mem_din),
    .dout_q    (mem_dout[1]),
    .bist_req  (bist_req),
    .bist_sel  (bist_sel[1]),
    .bist_fail (bist_fail[1])
  );

  // averaged values to peak_search, even bin then odd bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pow_valid <= 1'b0;
      stream_odd <= 1'b0;
    end else if (clear_start | clearing) begin
      pow_valid <= 1'b0;
      stream_odd <= 1'b0;
    end else begin
      pow_valid <= (job_state == JOB_SUM) | stream_odd;
      stream_odd <= (job_state == JOB_SUM);
    end
  end

  always_ff @(posedge clk) begin
    if (job_state == JOB_SUM) begin
      pow_bin <= {job_word[5:0], 1'b0};
      pow_value <= new_even;
      pow_axis <= job_axis;
      pow_last <= 1'b0;
    end else if (stream_odd) begin
      pow_bin <= {job_word[5:0], 1'b1};
      pow_value <= mem_din[31:16];
      pow_last <= job_last;
    end
  end

  // spi read: takes the port in the cycle it is accepted, answers four cycles later
  assign read_busy = (|read_pipe) | pow_rd_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      pow_rd_ack <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], spi_accept};
      pow_rd_ack <= read_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    if (spi_accept) begin
      read_buf <= pow_rd_addr[10];
      read_half <= pow_rd_addr[0];
      read_zero <= clearing;
    end
  end

  assign read_word = mem_dout[read_buf];

  always_ff @(posedge clk) begin
    if (read_pipe[2]) begin
      if (read_zero) begin
        pow_rd_data <= '0;
      end else if (read_half) begin
        pow_rd_data <= read_word[31:16];
      end else begin
        pow_rd_data <= read_word[15:0];
      end
    end
  end

  // status
  assign pow_idle = (job_state == JOB_IDLE) & ~pend_valid & ~(|level_valid) & ~clearing & ~read_busy & ~stream_odd & ~pow_valid;
  assign pow_clk_req = ~pow_idle | bin_active | pow_rd_req;

  // one word is averaged while the next pair waits; a third pair would be lost
  assert property (@(posedge clk) disable iff (!rst_n) pair_ready |-> !pend_valid || job_state == JOB_IDLE)
    else $error("power_avg: pair of bins arrived while two were waiting");

endmodule

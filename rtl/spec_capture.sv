module spec_capture (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // settings
  input  logic               spec_run,
  input  logic [15:0]        axis_enable,

  // one sample a tick from tick_seq
  input  logic               cap_valid,
  input  logic [15:0]        cap_sample,
  output logic [3:0]         cap_axis,

  // full frames to fft_engine
  output logic               frame_ready,
  output logic [3:0]         frame_axis,
  input  logic               frame_taken,
  input  logic               cap_rd_en,
  input  logic [8:0]         cap_rd_addr,
  output logic [31:0]        cap_rd_data_q,

  // clear
  input  logic               clear_start,
  output logic               clear_done,

  // status
  output logic               cap_idle,
  output logic               cap_clk_req,

  // memory bist
  input  avs_pkg::bist_req_t bist_req,
  input  logic [1:0]         bist_sel,
  output logic [1:0]         bist_fail
);

  logic        capturing;
  logic [9:0]  sample_count;
  logic [15:0] even_sample;
  logic [3:0]  last_axis;
  logic [3:0]  next_axis;
  logic        write_buf;
  logic        read_buf;
  logic [1:0]  buf_full;
  logic [3:0]  buf_axis [2];
  logic        start_allowed;
  logic        write_word;
  logic        frame_complete;
  logic [1:0]  mem_req;
  logic [1:0]  mem_we;
  logic [8:0]  mem_addr [2];
  logic [31:0] mem_din;
  logic [31:0] mem_dout [2];

  // next enabled axis after the last one, round robin
  always_comb begin
    next_axis = last_axis;
    for (int step = 16; step >= 1; step--) begin
      if (axis_enable[4'(last_axis + 4'(step))]) begin
        next_axis = 4'(last_axis + 4'(step));
      end
    end
  end

  assign start_allowed = spec_run & (|axis_enable) & ~buf_full[write_buf];
  assign write_word = capturing & spec_run & cap_valid & sample_count[0];
  assign frame_complete = write_word & (sample_count == 10'd1023);

  // frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      sample_count <= '0;
      cap_axis <= '0;
      last_axis <= 4'd15;
      write_buf <= 1'b0;
    end else if (clear_start) begin
      capturing <= 1'b0;
      sample_count <= '0;
      last_axis <= 4'd15;
      write_buf <= 1'b0;
    end else if (!capturing) begin
      if (start_allowed) begin
        capturing <= 1'b1;
        sample_count <= '0;
        cap_axis <= next_axis;
      end
    end else if (!spec_run) begin
      capturing <= 1'b0;
    end else if (cap_valid) begin
      sample_count <= sample_count + 10'd1;
      if (frame_complete) begin
        capturing <= 1'b0;
        last_axis <= cap_axis;
        write_buf <= ~write_buf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capturing & cap_valid & ~sample_count[0]) begin
      even_sample <= cap_sample;
    end
  end

  // buffers handed to the fft in the order they were filled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_full <= '0;
      read_buf <= 1'b0;
    end else if (clear_start) begin
      buf_full <= '0;
      read_buf <= 1'b0;
    end else begin
      if (frame_complete) begin
        buf_full[write_buf] <= 1'b1;
      end
      if (frame_taken) begin
        buf_full[read_buf] <= 1'b0;
        read_buf <= ~read_buf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_complete) begin
      buf_axis[write_buf] <= cap_axis;
    end
  end

  assign frame_ready = buf_full[read_buf];
  assign frame_axis = buf_axis[read_buf];

  // macro requests from registers: the open buffer is written, the full one is read by the fft
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= '0;
      mem_we <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        mem_req[index] <= ~clear_start & ((write_word & (write_buf == 1'(index))) | (cap_rd_en & (read_buf == 1'(index))));
        mem_we[index] <= ~clear_start & write_word & (write_buf == 1'(index));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (write_word & (write_buf == 1'(index))) begin
        mem_addr[index] <= sample_count[9:1];
      end else if (cap_rd_en & (read_buf == 1'(index))) begin
        mem_addr[index] <= cap_rd_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_word) begin
      mem_din <= {cap_sample, even_sample};
    end
  end

  sram_1p_512x32 u_buf0 (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (mem_req[0]),
    .we        (mem_we[0]),
    .addr      (mem_addr[0]),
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
    .we        (mem_we[1]),
    .addr      (mem_addr[1]),
    .din       (mem_din),
    .dout_q    (mem_dout[1]),
    .bist_req  (bist_req),
    .bist_sel  (bist_sel[1]),
    .bist_fail (bist_fail[1])
  );

  assign cap_rd_data_q = mem_dout[read_buf];

  // clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_start;
    end
  end

  // status
  assign cap_idle = ~capturing & ~(|buf_full) & ~(|mem_req);
  assign cap_clk_req = ~cap_idle | (spec_run & (|axis_enable));

  // the fft reads only a full buffer, and never the one being written
  assert property (@(posedge clk) disable iff (!rst_n) cap_rd_en |-> buf_full[read_buf] && !(write_word && write_buf == read_buf))
    else $error("spec_capture: fft read of a buffer that is not full");

endmodule

module track_assoc #(
  parameter int N_LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               peak_valid,
  input  logic               peaks_done,
  input  logic [6:0]         peak_bin,
  input  logic [8:0]         peak_frac,
  input  logic [15:0]        peak_power,
  input  logic [3:0]         peak_axis,
  output logic               peak_ready,
  input  logic [7:0]         match_window,
  input  logic [7:0]         retire_frames,
  input  logic               track_seed_enable,
  input  logic               seed_cmd_req,
  input  logic [3:0]         seed_cmd_axis,
  input  logic [2:0]         seed_cmd_section,
  input  logic               seed_cmd_retire,
  input  logic [23:0]        seed_cmd_k0,
  output logic               seed_cmd_ack,
  output logic [N_LANES-1:0] seed_valid,
  output logic [3:0]         seed_slot,
  output logic [2:0]         seed_section,
  output logic               seed_retire,
  output logic [23:0]        seed_k0,
  input  logic [N_LANES-1:0] seed_ack,
  output logic               track_event,
  output logic               cos_rd_req,
  output logic [8:0]         cos_rd_addr,
  input  logic               cos_rd_ack,
  input  logic [15:0]        cos_rd_data,
  input  logic               trk_rd_req,
  input  logic [8:0]         trk_rd_addr,
  output logic               trk_rd_ack,
  output logic [15:0]        trk_rd_data,
  input  logic               clear_start,
  output logic               clear_done,
  output logic               track_idle,
  output logic               track_clk_req,
  input  avs_pkg::bist_req_t bist_req,
  input  logic               bist_sel,
  output logic               bist_fail
);

  localparam logic [2:0] LAST_TRACK = 3'd7;
  localparam logic [6:0] LAST_WORD = 7'd127;

  typedef enum logic [3:0] {
    IDLE,
    READ,
    WAIT_MACRO,
    WAIT_DATA,
    CAPTURE,
    EVALUATE,
    DECIDE,
    SEED,
    LANE,
    WRITE,
    NEXT,
    FINISH,
    CLEAR
  } state_t;

  typedef enum logic [1:0] {
    JOB_PEAK,
    JOB_FRAME,
    JOB_COMMAND
  } job_t;

  state_t state_q;
  job_t   job_q;

  logic [3:0]  axis_q;
  logic [2:0]  track_q;
  logic [14:0] position_q;
  logic [15:0] power_q;
  logic [14:0] peak_position;

  logic        take_command;
  logic        take_peak;
  logic        take_frame;

  logic [47:0] table_dout;
  logic [47:0] word_q;
  logic [14:0] distance_q;
  logic [14:0] word_position;
  logic        word_valid;
  logic        word_manual;
  logic [7:0]  word_miss;
  logic [7:0]  miss_next;
  logic        automatic_track;
  logic        in_window;
  logic        closer;
  logic        taken_here;
  logic        retire_now;

  logic        best_found_q;
  logic [2:0]  best_track_q;
  logic [14:0] best_distance_q;
  logic [6:0]  best_hits_q;
  logic [6:0]  hits_next;
  logic        near_taken_q;
  logic        free_found_q;
  logic [2:0]  free_track_q;
  logic [7:0]  taken_q;
  logic [47:0] write_word_q;

  logic               seed_start;
  logic               seed_done;
  logic [23:0]        seed_value;
  logic               load_request;
  logic [3:0]         request_axis;
  logic [N_LANES-1:0] request_lanes;
  logic [3:0]         request_slot;
  logic               lane_ack;

  logic        unit_read;
  logic        unit_write;
  logic        unit_access;
  logic        spi_take;
  logic        unit_grant;
  logic [7:0]  unit_address;
  logic        mem_req_q;
  logic        mem_we_q;
  logic [7:0]  mem_addr_q;
  logic        spi_busy_q;
  logic [2:0]  spi_stage_q;
  logic [1:0]  spi_slice_q;
  logic [6:0]  clear_count_q;

  // a job is taken only between jobs: clear first, then SEED_CMD, then the waiting peak or frame end
  assign take_command = (state_q == IDLE) & ~clear_start & seed_cmd_req;
  assign peak_ready = (state_q == IDLE) & ~clear_start & ~seed_cmd_req;
  assign take_peak = peak_ready & peak_valid;
  assign take_frame = peak_ready & peaks_done & ~peak_valid;

  assign peak_position = {peak_bin, 8'd0} + {{6{peak_frac[8]}}, peak_frac};

  always_ff @(posedge clk) begin
    if (take_command) begin
      axis_q <= seed_cmd_axis;
    end else if (take_peak | take_frame) begin
      axis_q <= peak_axis;
    end
  end

  always_ff @(posedge clk) begin
    if (take_peak) begin
      position_q <= peak_position;
      power_q <= peak_power;
    end
  end

  // track word fields
  assign word_valid = word_q[47];
  assign word_manual = word_q[31];
  assign word_miss = word_q[30:23];
  assign word_position = table_dout[46:32];

  always_ff @(posedge clk) begin
    if (state_q == CAPTURE) begin
      word_q <= table_dout;
      if (position_q >= word_position) begin
        distance_q <= position_q - word_position;
      end else begin
        distance_q <= word_position - position_q;
      end
    end
  end

  // match rules of one track
  assign automatic_track = word_valid & ~word_manual;
  assign in_window = distance_q <= {3'd0, match_window, 4'd0};
  assign closer = ~best_found_q | (distance_q < best_distance_q);
  assign taken_here = taken_q[track_q];
  assign miss_next = word_miss + {7'd0, word_miss != 8'hFF};
  assign retire_now = track_seed_enable & (retire_frames != 8'd0) & (miss_next >= retire_frames);
  assign hits_next = best_hits_q + {6'd0, best_hits_q != 7'h7F};

  always_ff @(posedge clk) begin
    if (take_peak) begin
      best_found_q <= 1'b0;
      near_taken_q <= 1'b0;
      free_found_q <= 1'b0;
    end else if ((state_q == EVALUATE) & (job_q == JOB_PEAK)) begin
      if (automatic_track & in_window & ~taken_here & closer) begin
        best_found_q <= 1'b1;
        best_track_q <= track_q;
        best_distance_q <= distance_q;
        best_hits_q <= word_q[22:16];
      end
      if (automatic_track & in_window & taken_here) begin
        near_taken_q <= 1'b1;
      end
      if (~word_valid & ~free_found_q) begin
        free_found_q <= 1'b1;
        free_track_q <= track_q;
      end
    end
  end

  // word to write
  always_ff @(posedge clk) begin
    if (clear_start) begin
      write_word_q <= '0;
    end else if (take_command) begin
      write_word_q <= seed_cmd_retire ? 48'd0 : {1'b1, 15'd0, 1'b1, 31'd0};
    end else if ((state_q == DECIDE) & best_found_q) begin
      write_word_q <= {1'b1, position_q, 1'b0, 8'd0, hits_next, power_q};
    end else if (state_q == DECIDE) begin
      write_word_q <= {1'b1, position_q, 1'b0, 8'd0, 7'd1, power_q};
    end else if ((state_q == EVALUATE) & (job_q == JOB_FRAME) & retire_now) begin
      write_word_q <= '0;
    end else if ((state_q == EVALUATE) & (job_q == JOB_FRAME)) begin
      write_word_q <= {word_q[47:31], miss_next, word_q[22:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= '0;
    end else if (clear_start) begin
      taken_q <= '0;
    end else if ((state_q == WRITE) & unit_grant & (job_q == JOB_PEAK)) begin
      taken_q[track_q] <= 1'b1;
    end else if ((state_q == NEXT) & (track_q == LAST_TRACK)) begin
      taken_q <= '0;
    end
  end

  // seed arithmetic
  assign seed_start = (state_q == DECIDE) & ~best_found_q & ~near_taken_q & free_found_q & track_seed_enable;

  k0_seed u_seed (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (seed_start),
    .cancel      (clear_start),
    .position    (position_q),
    .done        (seed_done),
    .k0          (seed_value),
    .cos_rd_req  (cos_rd_req),
    .cos_rd_addr (cos_rd_addr),
    .cos_rd_ack  (cos_rd_ack),
    .cos_rd_data (cos_rd_data)
  );

  // lane and slot of an axis
  assign request_axis = (state_q == IDLE) ? seed_cmd_axis : axis_q;

  generate
    if (N_LANES == 2) begin : g_two_lanes
      assign request_lanes = {request_axis[3], ~request_axis[3]};
      assign request_slot = {1'b0, request_axis[2:0]};
    end else begin : g_one_lane
      assign request_lanes = 1'b1;
      assign request_slot = request_axis;
    end
  endgenerate

  assign load_request = take_command
                      | ((state_q == SEED) & seed_done)
                      | ((state_q == EVALUATE) & (job_q == JOB_FRAME) & automatic_track & ~taken_here & retire_now);
  assign lane_ack = |(seed_ack & seed_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid <= '0;
    end else if (clear_start) begin
      seed_valid <= '0;
    end else if (load_request) begin
      seed_valid <= request_lanes;
    end else if (lane_ack) begin
      seed_valid <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_slot <= '0;
      seed_section <= '0;
      seed_retire <= 1'b0;
      seed_k0 <= '0;
    end else if (take_command) begin
      seed_slot <= request_slot;
      seed_section <= seed_cmd_section;
      seed_retire <= seed_cmd_retire;
      seed_k0 <= seed_cmd_k0;
    end else if (load_request & (state_q == SEED)) begin
      seed_slot <= request_slot;
      seed_section <= track_q;
      seed_retire <= 1'b0;
      seed_k0 <= seed_value;
    end else if (load_request) begin
      seed_slot <= request_slot;
      seed_section <= track_q;
      seed_retire <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_event <= 1'b0;
      seed_cmd_ack <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      track_event <= (state_q == LANE) & lane_ack & (job_q != JOB_COMMAND);
      seed_cmd_ack <= (state_q == WRITE) & unit_grant & (job_q == JOB_COMMAND);
      clear_done <= (state_q == CLEAR) & unit_grant & (clear_count_q == LAST_WORD);
    end
  end

  // an SPI read takes the table port ahead of the unit, for one cycle
  assign unit_read = state_q == READ;
  assign unit_write = (state_q == WRITE) | (state_q == CLEAR);
  assign unit_access = unit_read | unit_write;
  assign spi_take = trk_rd_req & ~spi_busy_q;
  assign unit_grant = unit_access & ~spi_take;
  assign unit_address = (state_q == CLEAR) ? {1'b0, clear_count_q} : {1'b0, axis_q, track_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req_q <= 1'b0;
      mem_we_q <= 1'b0;
      mem_addr_q <= '0;
    end else begin
      mem_req_q <= spi_take | unit_access;
      mem_we_q <= unit_write & ~spi_take;
      if (spi_take) begin
        mem_addr_q <= {1'b0, trk_rd_addr[8:2]};
      end else if (unit_access) begin
        mem_addr_q <= unit_address;
      end
    end
  end

  sram_1p_256x48 u_table (
    .clk       (clk),
    .test_mode (test_mode),
    .req       (mem_req_q),
    .we        (mem_we_q),
    .addr      (mem_addr_q),
    .din       (write_word_q),
    .dout_q    (table_dout),
    .bist_req  (bist_req),
    .bist_sel  (bist_sel),
    .bist_fail (bist_fail)
  );

  // spi read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_busy_q <= 1'b0;
      spi_stage_q <= '0;
      trk_rd_ack <= 1'b0;
    end else begin
      spi_stage_q <= {spi_stage_q[1:0], spi_take};
      trk_rd_ack <= spi_stage_q[2];
      if (spi_take) begin
        spi_busy_q <= 1'b1;
      end else if (trk_rd_ack) begin
        spi_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spi_take) begin
      spi_slice_q <= trk_rd_addr[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_rd_data <= '0;
    end else if (spi_stage_q[2]) begin
      case (spi_slice_q)
        2'd0: trk_rd_data <= table_dout[15:0];
        2'd1: trk_rd_data <= table_dout[31:16];
        2'd2: trk_rd_data <= table_dout[47:32];
        default: trk_rd_data <= '0;
      endcase
    end
  end

  // clear counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count_q <= '0;
    end else if (clear_start) begin
      clear_count_q <= '0;
    end else if ((state_q == CLEAR) & unit_grant) begin
      clear_count_q <= clear_count_q + 7'd1;
    end
  end

  // job sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      job_q <= JOB_PEAK;
      track_q <= '0;
    end else if (clear_start) begin
      state_q <= CLEAR;
    end else begin
      case (state_q)
        IDLE: begin
          if (take_command) begin
            state_q <= LANE;
            job_q <= JOB_COMMAND;
            track_q <= seed_cmd_section;
          end else if (take_peak) begin
            state_q <= READ;
            job_q <= JOB_PEAK;
            track_q <= '0;
          end else if (take_frame) begin
            state_q <= READ;
            job_q <= JOB_FRAME;
            track_q <= '0;
          end
        end
        READ: begin
          if (unit_grant) begin
            state_q <= WAIT_MACRO;
          end
        end
        WAIT_MACRO: begin
          state_q <= WAIT_DATA;
        end
        WAIT_DATA: begin
          state_q <= CAPTURE;
        end
        CAPTURE: begin
          state_q <= EVALUATE;
        end
        EVALUATE: begin
          if (job_q == JOB_PEAK) begin
            if (track_q == LAST_TRACK) begin
              state_q <= DECIDE;
            end else begin
              state_q <= READ;
              track_q <= track_q + 3'd1;
            end
          end else if (automatic_track & ~taken_here & retire_now) begin
            state_q <= LANE;
          end else if (automatic_track & ~taken_here) begin
            state_q <= WRITE;
          end else begin
            state_q <= NEXT;
          end
        end
        DECIDE: begin
          if (best_found_q) begin
            state_q <= WRITE;
            track_q <= best_track_q;
          end else if (seed_start) begin
            state_q <= SEED;
            track_q <= free_track_q;
          end else begin
            state_q <= FINISH;
          end
        end
        SEED: begin
          if (seed_done) begin
            state_q <= LANE;
          end
        end
        LANE: begin
          if (lane_ack) begin
            state_q <= WRITE;
          end
        end
        WRITE: begin
          if (unit_grant & (job_q == JOB_FRAME)) begin
            state_q <= NEXT;
          end else if (unit_grant) begin
            state_q <= FINISH;
          end
        end
        NEXT: begin
          if (track_q == LAST_TRACK) begin
            state_q <= FINISH;
          end else begin
            state_q <= READ;
            track_q <= track_q + 3'd1;
          end
        end
        FINISH: begin
          state_q <= IDLE;
        end
        CLEAR: begin
          if (unit_grant & (clear_count_q == LAST_WORD)) begin
            state_q <= FINISH;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign track_idle = (state_q == IDLE) & ~spi_busy_q;
  assign track_clk_req = ~track_idle | trk_rd_req | seed_cmd_req;

endmodule

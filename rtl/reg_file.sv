module reg_file (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         scan_en,
  input  logic         rst_n,
  output logic         clk_req,

  input  logic [31:0]  spi_req_word,
  input  logic         spi_req_toggle,
  output logic [16:0]  spi_ret_word,
  output logic         spi_ret_toggle,
  input  logic         spi_late_toggle,
  output logic         event_read_late,

  output logic         core_reset_req,
  output logic         link_reset_req,
  output logic         spec_run,
  output logic         track_seed_enable,

  input  logic         tick_boundary,
  output logic [15:0]  axis_enable_staged,
  output logic [15:0]  axis_enable,
  output logic [15:0]  adapt_enable,
  output logic [127:0] axis_k1,
  output logic [63:0]  axis_step_shift,

  output logic [3:0]   avg_shift,
  output logic [15:0]  peak_threshold,
  output logic [7:0]   match_window,
  output logic [7:0]   retire_frames,

  input  logic         core_ready,
  input  logic         clearing,
  input  logic         output_stale,
  input  logic         lanes_busy,
  input  logic         spec_busy,

  input  logic         tick_done,
  input  logic [15:0]  tick_cycles,
  input  logic         event_dropped,
  input  logic         event_short,
  input  logic         event_long,
  input  logic         event_stale,

  output logic         irq_enable_write,
  output logic         irq_status_write,
  output logic [7:0]   irq_write_data,
  input  logic [7:0]   irq_enable,
  input  logic [7:0]   irq_status,

  output logic         mbist_start,
  input  logic         mbist_start_taken,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic         mbist_refused,
  input  logic [10:0]  mbist_result,

  output logic         seed_cmd_req,
  output logic [3:0]   seed_cmd_axis,
  output logic [2:0]   seed_cmd_section,
  output logic         seed_cmd_retire,
  output logic [23:0]  seed_cmd_k0,
  input  logic         seed_cmd_ack,

  output logic         pow_rd_req,
  output logic [10:0]  pow_rd_addr,
  input  logic         pow_rd_ack,
  input  logic [15:0]  pow_rd_data,
  output logic         trk_rd_req,
  output logic [8:0]   trk_rd_addr,
  input  logic         trk_rd_ack,
  input  logic [15:0]  trk_rd_data
);

  import avs_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT_POWER,
    WAIT_TRACK
  } access_state_t;

  access_state_t state_q;
  logic          req_sync;
  logic          req_seen_q;
  logic          req_pending;
  logic          late_sync;
  logic          late_seen_q;
  logic          event_change;
  logic          clk_events;
  logic [31:0]   cmd_q;
  logic          cmd_read;
  logic [14:0]   cmd_addr;
  logic [15:0]   cmd_data;
  logic          write_strobe;
  logic          read_strobe;
  logic          is_power;
  logic          is_track;
  logic          is_axis_cfg;
  logic          macro_read;
  logic [15:0]   read_data;

  logic [15:0]   adapt_enable_staged;
  logic [11:0]   axis_cfg_staged [16];
  logic [11:0]   axis_cfg_shadow [16];
  logic          shadow_pending_q;
  logic [7:0]    seed_k0_high;
  logic [15:0]   seed_k0_low;

  logic [15:0]   tick_cycles_last;
  logic [15:0]   tick_cycles_max;
  logic [15:0]   count_dropped;
  logic [15:0]   count_short;
  logic [15:0]   count_long;
  logic [15:0]   count_stale;
  logic [15:0]   count_ticks;
  logic [15:0]   counts [5];
  logic [4:0]    count_events;
  logic [4:0]    count_events_q;
  logic          tick_taken_q;
  logic          tick_new;
  logic [4:0]    count_steps;

  // request crossing from the spi domain
  sync_2ff u_req_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (spi_req_toggle),
    .q     (req_sync)
  );

  sync_2ff u_late_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (spi_late_toggle),
    .q     (late_sync)
  );

  assign req_pending = req_sync ^ req_seen_q;

  // gate of the event flops
  // The late-read flop and the five event delay flops took 30 uW on the free-running clk in idle (run power-3 of the
  // workload power report), though events come a few times a tick. They load only at the edges after which one of
  // them changes: an event arrives, or a delay flop still holds one. At any other edge each would load the value
  // that it holds.
  assign event_change = event_read_late | (|count_events) | (|count_events_q);

  cg_cell u_event_gate (
    .clk_in      (clk_free),
    .enable      (event_change),
    .test_enable (scan_en),
    .clk_out     (clk_events)
  );

  always_ff @(posedge clk_events or negedge rst_n) begin
    if (!rst_n) begin
      late_seen_q <= 1'b0;
    end else begin
      late_seen_q <= late_sync;
    end
  end

  assign event_read_late = late_sync ^ late_seen_q;

  // a pulse output keeps the root gate open for the edge that ends it
  // An event opens the gate for the next edge, which takes the event from its delay flop.
  assign clk_req = req_pending | (state_q != IDLE) | shadow_pending_q | seed_cmd_req | core_reset_req
                 | link_reset_req | mbist_start | irq_enable_write | irq_status_write | pow_rd_req | trk_rd_req
                 | (|count_events);

  // access sequence
  assign cmd_read = cmd_q[31];
  assign cmd_addr = cmd_q[30:16];
  assign cmd_data = cmd_q[15:0];
  assign write_strobe = (state_q == EXECUTE) & ~cmd_read;
  assign read_strobe = (state_q == EXECUTE) & cmd_read;
  assign is_power = cmd_addr[14:11] == 4'h1;
  assign is_track = cmd_addr[14:9] == 6'h08;
  assign is_axis_cfg = cmd_addr[14:4] == ADDR_AXIS_CFG[14:4];

  // the fourth word of a track entry does not exist and reads as zero
  assign macro_read = is_power | (is_track & (cmd_addr[1:0] != 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      req_seen_q <= 1'b0;
      cmd_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (req_pending) begin
            req_seen_q <= req_sync;
            cmd_q <= spi_req_word;
            state_q <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (cmd_read & macro_read & ~mbist_busy & is_power) begin
            state_q <= WAIT_POWER;
          end else if (cmd_read & macro_read & ~mbist_busy & is_track) begin
            state_q <= WAIT_TRACK;
          end else begin
            state_q <= IDLE;
          end
        end
        WAIT_POWER: begin
          if (pow_rd_ack) begin
            state_q <= IDLE;
          end
        end
        WAIT_TRACK: begin
          if (trk_rd_ack) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // a macro-backed read request stays high up to and including the cycle of its acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pow_rd_req <= 1'b0;
    end else if (pow_rd_ack) begin
      pow_rd_req <= 1'b0;
    end else if (read_strobe & macro_read & ~mbist_busy & is_power) begin
      pow_rd_req <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_rd_req <= 1'b0;
    end else if (trk_rd_ack) begin
      trk_rd_req <= 1'b0;
    end else if (read_strobe & macro_read & ~mbist_busy & is_track) begin
      trk_rd_req <= 1'b1;
    end
  end

  assign pow_rd_addr = cmd_addr[10:0];
  assign trk_rd_addr = cmd_addr[8:0];

  // read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_ret_word <= '0;
      spi_ret_toggle <= 1'b0;
    end else if ((state_q == WAIT_POWER) & pow_rd_ack) begin
      spi_ret_word <= {1'b1, pow_rd_data};
      spi_ret_toggle <= ~spi_ret_toggle;
    end else if ((state_q == WAIT_TRACK) & trk_rd_ack) begin
      spi_ret_word <= {1'b1, trk_rd_data};
      spi_ret_toggle <= ~spi_ret_toggle;
    end else if (write_strobe) begin
      spi_ret_word <= {1'b1, 16'd0};
      spi_ret_toggle <= ~spi_ret_toggle;
    end else if (read_strobe & macro_read & mbist_busy) begin
      spi_ret_word <= {1'b0, 16'd0};
      spi_ret_toggle <= ~spi_ret_toggle;
    end else if (read_strobe & ~macro_read) begin
      spi_ret_word <= {1'b1, read_data};
      spi_ret_toggle <= ~spi_ret_toggle;
    end
  end

  // read multiplexer
  always_comb begin
    read_data = '0;
    if (is_axis_cfg) begin
      read_data = {4'd0, axis_cfg_staged[cmd_addr[3:0]]};
    end else begin
      case (cmd_addr)
        ADDR_ID: read_data = CHIP_ID;
        ADDR_CONTROL: read_data = {12'd0, track_seed_enable, spec_run, 2'd0};
        ADDR_STATUS: read_data = {8'd0, spec_busy, lanes_busy, output_stale, mbist_refused, mbist_done, mbist_busy,
                                  clearing, core_ready};
        ADDR_IRQ_ENABLE: read_data = {8'd0, irq_enable};
        ADDR_IRQ_STATUS: read_data = {8'd0, irq_status};
        ADDR_AXIS_ENABLE: read_data = axis_enable_staged;
        ADDR_ADAPT_ENABLE: read_data = adapt_enable_staged;
        ADDR_SPEC_CFG: read_data = {12'd0, avg_shift};
        ADDR_PEAK_THRESHOLD: read_data = peak_threshold;
        ADDR_TRACK_CFG: read_data = {retire_frames, match_window};
        ADDR_TICK_CYCLES_LAST: read_data = tick_cycles_last;
        ADDR_TICK_CYCLES_MAX: read_data = tick_cycles_max;
        ADDR_CNT_DROPPED: read_data = count_dropped;
        ADDR_CNT_SHORT: read_data = count_short;
        ADDR_CNT_LONG: read_data = count_long;
        ADDR_CNT_STALE: read_data = count_stale;
        ADDR_CNT_TICKS: read_data = count_ticks;
        ADDR_MBIST_RESULT: read_data = {5'd0, mbist_result};
        ADDR_SEED_K0_HI: read_data = {8'd0, seed_k0_high};
        ADDR_SEED_K0_LO: read_data = seed_k0_low;
        default: read_data = '0;
      endcase
    end
  end

  // control writes are refused while the memory test runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_run <= 1'b0;
      track_seed_enable <= 1'b0;
      core_reset_req <= 1'b0;
      link_reset_req <= 1'b0;
    end else begin
      core_reset_req <= 1'b0;
      link_reset_req <= 1'b0;
      if (write_strobe & (cmd_addr == ADDR_CONTROL) & ~mbist_busy) begin
        core_reset_req <= cmd_data[0];
        link_reset_req <= cmd_data[1];
        spec_run <= cmd_data[2];
        track_seed_enable <= cmd_data[3];
      end
    end
  end

  // interrupt registers live in irq_ctrl
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_write <= 1'b0;
      irq_status_write <= 1'b0;
      irq_write_data <= '0;
    end else begin
      irq_enable_write <= write_strobe & (cmd_addr == ADDR_IRQ_ENABLE);
      irq_status_write <= write_strobe & (cmd_addr == ADDR_IRQ_STATUS);
      if (write_strobe) begin
        irq_write_data <= cmd_data[7:0];
      end
    end
  end

  // lane settings take effect at the next tick boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_enable_staged <= '0;
      adapt_enable_staged <= '0;
    end else begin
      if (write_strobe & (cmd_addr == ADDR_AXIS_ENABLE) & ~mbist_busy) begin
        axis_enable_staged <= cmd_data;
      end
      if (write_strobe & (cmd_addr == ADDR_ADAPT_ENABLE) & ~mbist_busy) begin
        adapt_enable_staged <= cmd_data;
      end
    end
  end

  for (genvar axis = 0; axis < 16; axis++) begin : g_axis_cfg
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        axis_cfg_staged[axis] <= '0;
      end else if (write_strobe & is_axis_cfg & (cmd_addr[3:0] == axis)) begin
        axis_cfg_staged[axis] <= cmd_data[11:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        axis_cfg_shadow[axis] <= '0;
      end else if (tick_boundary & shadow_pending_q) begin
        axis_cfg_shadow[axis] <= axis_cfg_staged[axis];
      end
    end

    assign axis_k1[axis*8 +: 8] = axis_cfg_shadow[axis][7:0];
    assign axis_step_shift[axis*4 +: 4] = axis_cfg_shadow[axis][11:8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_enable <= '0;
      adapt_enable <= '0;
    end else if (tick_boundary & shadow_pending_q) begin
      axis_enable <= axis_enable_staged;
      adapt_enable <= adapt_enable_staged;
    end
  end

  // a write in the cycle of an update keeps the update pending
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_pending_q <= 1'b0;
    end else if (write_strobe & (is_axis_cfg | (cmd_addr == ADDR_AXIS_ENABLE) | (cmd_addr == ADDR_ADAPT_ENABLE))) begin
      shadow_pending_q <= 1'b1;
    end else if (tick_boundary) begin
      shadow_pending_q <= 1'b0;
    end
  end

  // spectral and track settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_shift <= 4'd3;
      peak_threshold <= 16'h0100;
      match_window <= 8'h10;
      retire_frames <= 8'd4;
    end else begin
      if (write_strobe & (cmd_addr == ADDR_SPEC_CFG)) begin
        avg_shift <= cmd_data[3:0];
      end
      if (write_strobe & (cmd_addr == ADDR_PEAK_THRESHOLD)) begin
        peak_threshold <= cmd_data;
      end
      if (write_strobe & (cmd_addr == ADDR_TRACK_CFG)) begin
        match_window <= cmd_data[7:0];
        retire_frames <= cmd_data[15:8];
      end
    end
  end

  // memory test start, held until the controller takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      if (mbist_start_taken) begin
        mbist_start <= 1'b0;
      end else if (write_strobe & (cmd_addr == ADDR_MBIST_CONTROL) & cmd_data[0] & ~mbist_busy) begin
        mbist_start <= 1'b1;
      end
    end
  end

  // seed command to the track unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_k0_high <= '0;
      seed_k0_low <= '0;
    end else begin
      if (write_strobe & (cmd_addr == ADDR_SEED_K0_HI)) begin
        seed_k0_high <= cmd_data[7:0];
      end
      if (write_strobe & (cmd_addr == ADDR_SEED_K0_LO)) begin
        seed_k0_low <= cmd_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_cmd_req <= 1'b0;
      seed_cmd_axis <= '0;
      seed_cmd_section <= '0;
      seed_cmd_retire <= 1'b0;
      seed_cmd_k0 <= '0;
    end else if (seed_cmd_req) begin
      if (seed_cmd_ack) begin
        seed_cmd_req <= 1'b0;
      end
    end else if (write_strobe & (cmd_addr == ADDR_SEED_CMD) & ~mbist_busy) begin
      seed_cmd_req <= 1'b1;
      seed_cmd_axis <= cmd_data[3:0];
      seed_cmd_section <= cmd_data[6:4];
      seed_cmd_retire <= cmd_data[8];
      seed_cmd_k0 <= {seed_k0_high, seed_k0_low};
    end
  end

  // events wait one cycle for the root gate
  assign count_events = {tick_done, event_stale, event_long, event_short, event_dropped};

  always_ff @(posedge clk_events or negedge rst_n) begin
    if (!rst_n) begin
      count_events_q <= '0;
    end else begin
      count_events_q <= count_events;
    end
  end

  // tick length
  // A tick is taken at the first gated edge at or after tick_done. tick_seq holds the length until its next tick or a
  // soft reset. A soft reset starts from a request pulse of this unit, and the gated edge that ends that pulse takes a
  // tick that ends in the same cycle, before the length is cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_taken_q <= 1'b0;
    end else begin
      tick_taken_q <= tick_done;
    end
  end

  assign tick_new = tick_done | (count_events_q[4] & ~tick_taken_q);

  // length held for a late take
  assert property (@(posedge clk_free) disable iff (!rst_n) (count_events_q[4] & ~tick_taken_q) |-> (tick_cycles == $past(tick_cycles)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_cycles_last <= '0;
    end else if (tick_new) begin
      tick_cycles_last <= tick_cycles;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_cycles_max <= '0;
    end else if (write_strobe & (cmd_addr == ADDR_TICK_CYCLES_MAX)) begin
      tick_cycles_max <= tick_new ? tick_cycles : 16'd0;
    end else if (tick_new & (tick_cycles > tick_cycles_max)) begin
      tick_cycles_max <= tick_cycles;
    end
  end

  // counters saturate, and a clearing write counts the event taken at its own edge
  assign count_steps = {tick_new, count_events_q[3:0]};

  for (genvar index = 0; index < 5; index++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counts[index] <= '0;
      end else if (write_strobe & (cmd_addr == ADDR_CNT_DROPPED + 15'(index))) begin
        counts[index] <= {15'd0, count_steps[index]};
      end else if (count_steps[index] & (counts[index] != 16'hFFFF)) begin
        counts[index] <= counts[index] + 16'd1;
      end
    end
  end

  assign count_dropped = counts[0];
  assign count_short = counts[1];
  assign count_long = counts[2];
  assign count_stale = counts[3];
  assign count_ticks = counts[4];

endmodule

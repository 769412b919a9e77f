module avs_core #(
  parameter int N_LANES = 2,
  localparam int SLOTS = 16 / N_LANES,
  localparam int SLOT_BITS = (N_LANES == 1) ? 4 : 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_clk,
  input  logic        ilink_frame,
  input  logic [15:0] ilink_data,
  output logic        olink_frame,
  output logic [15:0] olink_data,
  input  logic        sync,
  input  logic        spi_sclk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  import avs_pkg::*;

  // clocks
  logic       clk_lane0;
  logic       clk_lane1;
  logic       clk_capture;
  logic       clk_fft;
  logic       clk_spec;
  logic       clk_mbist;
  logic       clk_regs;
  logic       clk_outbuf;
  logic       clk_tickseq;
  logic       link_clk_free;
  logic       link_clk_gated;
  logic       clk_link_sync;
  logic       spi_clk;
  logic [1:0] lane_clk_on;
  logic       capture_clk_on;
  logic       fft_clk_on;
  logic       spec_clk_on;
  logic       mbist_clk_on;
  logic       regs_clk_on;
  logic       outbuf_clk_on;
  logic       tickseq_clk_on;

  // resets
  logic rst_sys_n;
  logic rst_core_n;
  logic rst_xclk_n;
  logic rst_link_n;
  logic rst_spi_n;

  // settings from the register file
  logic         core_reset_req;
  logic         link_reset_req;
  logic         spec_run;
  logic         track_seed_enable;
  logic [15:0]  axis_enable_staged;
  logic [15:0]  axis_enable;
  logic [15:0]  adapt_enable;
  logic [127:0] axis_k1;
  logic [63:0]  axis_step_shift;
  logic [3:0]   avg_shift;
  logic [15:0]  peak_threshold;
  logic [7:0]   match_window;
  logic [7:0]   retire_frames;

  // input link and buffers
  logic [4:0]  word_gray;
  logic [1:0]  release_gray;
  logic        in_wr_en;
  logic        in_wr_buffer;
  logic [3:0]  in_wr_word;
  logic [15:0] in_wr_data;
  logic        in_wr_error;
  logic [1:0]  in_error_flag;
  logic        rx_wake;
  logic        ev_dropped;
  logic        ev_short;
  logic        ev_long;
  logic [4:0]  copy_rd_addr;
  logic [15:0] copy_rd_data;
  logic [4:0]  lane0_rd_addr;
  logic [4:0]  lane1_rd_addr;
  logic [15:0] lane0_rd_data;
  logic [15:0] lane1_rd_data;

  // tick sequencer
  logic                         tick_boundary;
  logic [N_LANES-1:0]           lane_start;
  logic [N_LANES-1:0]           lane_done;
  logic [N_LANES-1:0]           lane_idle;
  logic [N_LANES-1:0]           lane_compact;
  logic [N_LANES-1:0]           lane_clk_req;
  logic [N_LANES-1:0]           lane_rd_en;
  logic [N_LANES*SLOT_BITS-1:0] lane_rd_slot;
  logic [N_LANES*5-1:0]         lane_rd_addr;
  logic [N_LANES-1:0]           lane_clear_done;
  logic [N_LANES-1:0]           lane_out_we;
  logic [N_LANES*SLOT_BITS-1:0] lane_out_slot;
  logic [N_LANES*16-1:0]        lane_out_data;
  logic                         pass_we;
  logic [3:0]                   pass_word;
  logic [15:0]                  pass_data;
  logic                         publish;
  logic                         out_ready;
  logic                         outbuf_wake;
  logic                         outbuf_clk_req;
  logic                         capture_wake;
  logic                         spec_wake;
  logic                         clear_start;
  logic                         core_ready;
  logic                         clearing;
  logic                         clearing_q;
  logic                         tick_done;
  logic [15:0]                  tick_cycles_last;
  logic                         tickseq_clk_req;

  // output buffers and link
  logic        pub_toggle;
  logic [1:0]  pub_index;
  logic        pub_ack;
  logic [2:0]  release_toggle;
  logic [1:0]  out_rd_index;
  logic [3:0]  out_rd_word;
  logic [15:0] out_rd_data;
  logic        tx_wake;
  logic        ev_stale;
  logic        stale_status;

  // seeds
  logic [N_LANES-1:0] seed_valid;
  logic [3:0]         seed_slot;
  logic [2:0]         seed_section;
  logic               seed_retire;
  logic [23:0]        seed_k0;
  logic [N_LANES-1:0] seed_ack;
  logic               seed_cmd_req;
  logic [3:0]         seed_cmd_axis;
  logic [2:0]         seed_cmd_section;
  logic               seed_cmd_retire;
  logic [23:0]        seed_cmd_k0;
  logic               seed_cmd_ack;
  logic               track_event;

  // spectral chain
  logic              cap_valid;
  logic [15:0]       cap_sample;
  logic [3:0]        cap_axis;
  logic              frame_ready;
  logic [3:0]        frame_axis;
  logic              frame_taken;
  logic              cap_rd_en;
  logic [8:0]        cap_rd_addr;
  logic [31:0]       cap_rd_data_q;
  logic              capture_clear_done;
  logic              cap_idle;
  logic              cap_clk_req;
  logic              bin_active;
  logic              bin_valid;
  logic [6:0]        bin_index;
  logic signed [15:0] bin_re;
  logic signed [15:0] bin_im;
  logic [4:0]        bin_exp;
  logic [3:0]        bin_axis;
  logic              bin_last;
  logic              cos_rd_req;
  logic [8:0]        cos_rd_addr;
  logic              cos_rd_ack;
  logic [15:0]       cos_rd_data;
  logic              fft_clear_done;
  logic              fft_idle;
  logic              fft_clk_req;
  logic              pow_valid;
  logic [6:0]        pow_bin;
  logic [15:0]       pow_value;
  logic [3:0]        pow_axis;
  logic              pow_last;
  logic              pow_rd_req;
  logic [10:0]       pow_rd_addr;
  logic              pow_rd_ack;
  logic [15:0]       pow_rd_data;
  logic              power_clear_done;
  logic              pow_idle;
  logic              pow_clk_req;
  logic              peak_valid;
  logic              peaks_done;
  logic [6:0]        peak_bin;
  logic [8:0]        peak_frac;
  logic [15:0]       peak_power;
  logic [3:0]        peak_axis;
  logic              peak_ready;
  logic              peak_idle;
  logic              peak_clk_req;
  logic              trk_rd_req;
  logic [8:0]        trk_rd_addr;
  logic              trk_rd_ack;
  logic [15:0]       trk_rd_data;
  logic              track_clear_done;
  logic              track_idle;
  logic              track_clk_req;

  // spi and registers
  logic [31:0] spi_req_word;
  logic        spi_req_toggle;
  logic [16:0] spi_ret_word;
  logic        spi_ret_toggle;
  logic        spi_late_toggle;
  logic        event_read_late;
  logic        regs_clk_req;
  logic        irq_enable_write;
  logic        irq_status_write;
  logic [7:0]  irq_write_data;
  logic [7:0]  irq_enable;
  logic [7:0]  irq_status;
  logic [7:0]  irq_events;

  // memory test
  bist_req_t   bist_req;
  logic [10:0] bist_sel;
  logic [10:0] bist_fail;
  logic        mbist_clk_req;
  logic        mbist_start;
  logic        mbist_start_taken;
  logic        mbist_busy;
  logic        tick_idle;
  logic        mbist_done;
  logic        mbist_done_flag;
  logic        mbist_refused_flag;
  logic [10:0] mbist_result;
  logic        force_lane0_clk;
  logic        force_lane1_clk;
  logic        force_capture_clk;
  logic        force_fft_clk;
  logic        force_spec_clk;

  // scan chains are stitched in the layout; here each chain's end is low
  logic [3:0] scan_chain_end;
  assign scan_chain_end = 4'b0000;

  // each scan output passes its chain's end only in test mode and is held low otherwise, so that no scan_out pad
  // switches its board load in function mode. With the chain ends low, synthesis leaves the outputs tied low; the
  // scan stitch places this gate, one sg13g2_and2_1 a chain, between the chain's last flop and its scan_out pad.
  assign scan_out = scan_chain_end & {4{test_mode}};

  rst_ctrl u_rst (
    .clk            (clk),
    .link_clk       (link_clk_free),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_reset_req (core_reset_req),
    .link_reset_req (link_reset_req),
    .rst_sys_n      (rst_sys_n),
    .rst_core_n     (rst_core_n),
    .rst_xclk_n     (rst_xclk_n),
    .rst_link_n     (rst_link_n),
    .rst_spi_n      (rst_spi_n)
  );

  // a lane also runs between ticks to take a waiting seed
  logic [1:0] lane_clk_request;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_request
    if (lane < N_LANES) begin : g_present
      assign lane_clk_request[lane] = lane_clk_req[lane] | seed_valid[lane];
    end else begin : g_absent
      assign lane_clk_request[lane] = 1'b0;
    end
  end

  clock_ctrl #(
    .N_LANES (N_LANES)
  ) u_clocks (
    .clk              (clk),
    .link_clk_pad     (link_clk),
    .spi_sclk_pad     (spi_sclk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .rst_sys_n        (rst_sys_n),
    .rst_link_n       (rst_link_n),
    .rst_xclk_n       (rst_xclk_n),
    .lane_clk_req     (lane_clk_request),
    .capture_clk_req  (cap_clk_req | capture_wake),
    .fft_clk_req      (fft_clk_req),
    .spec_clk_req     (pow_clk_req | peak_clk_req | track_clk_req | spec_wake),
    .mbist_clk_req    (mbist_clk_req),
    .regs_clk_req     (regs_clk_req),
    .outbuf_clk_req   (outbuf_clk_req),
    .tickseq_clk_req  (tickseq_clk_req),
    .mbist_force_open ({force_spec_clk, force_fft_clk, force_capture_clk, force_lane1_clk, force_lane0_clk}),
    .ilink_frame      (ilink_frame),
    .link_rx_wake     (rx_wake),
    .link_tx_wake     (tx_wake),
    .clk_lane0        (clk_lane0),
    .clk_lane1        (clk_lane1),
    .clk_capture      (clk_capture),
    .clk_fft          (clk_fft),
    .clk_spec         (clk_spec),
    .clk_mbist        (clk_mbist),
    .clk_regs         (clk_regs),
    .clk_outbuf       (clk_outbuf),
    .clk_tickseq      (clk_tickseq),
    .lane_clk_on      (lane_clk_on),
    .capture_clk_on   (capture_clk_on),
    .fft_clk_on       (fft_clk_on),
    .spec_clk_on      (spec_clk_on),
    .mbist_clk_on     (mbist_clk_on),
    .regs_clk_on      (regs_clk_on),
    .outbuf_clk_on    (outbuf_clk_on),
    .tickseq_clk_on   (tickseq_clk_on),
    .link_clk_free    (link_clk_free),
    .link_clk_gated   (link_clk_gated),
    .clk_link_sync    (clk_link_sync),
    .spi_sclk         (spi_clk)
  );

  // input link
  link_rx u_link_rx (
    .link_clk_free (link_clk_free),
    .link_clk      (link_clk_gated),
    .clk           (clk),
    .clk_link_sync (clk_link_sync),
    .scan_en       (scan_en),
    .rst_link_n    (rst_link_n),
    .rst_xclk_n    (rst_xclk_n),
    .ilink_frame   (ilink_frame),
    .ilink_data    (ilink_data),
    .release_gray  (release_gray),
    .core_ready    (core_ready),
    .word_gray     (word_gray),
    .wr_en         (in_wr_en),
    .wr_buffer     (in_wr_buffer),
    .wr_word       (in_wr_word),
    .wr_data       (in_wr_data),
    .wr_error      (in_wr_error),
    .rx_wake       (rx_wake),
    .ev_dropped    (ev_dropped),
    .ev_short      (ev_short),
    .ev_long       (ev_long)
  );

  assign lane0_rd_addr = lane_rd_addr[4:0];

  if (N_LANES > 1) begin : g_second_read
    assign lane1_rd_addr = lane_rd_addr[9:5];
  end else begin : g_no_second_read
    assign lane1_rd_addr = 5'd0;
  end

  in_buffer u_in_buffer (
    .link_clk   (link_clk_gated),
    .scan_en    (scan_en),
    .rst_link_n (rst_link_n),
    .wr_en      (in_wr_en),
    .wr_buffer  (in_wr_buffer),
    .wr_word    (in_wr_word),
    .wr_data    (in_wr_data),
    .wr_error   (in_wr_error),
    .rd0_addr   (lane0_rd_addr),
    .rd0_data   (lane0_rd_data),
    .rd1_addr   (lane1_rd_addr),
    .rd1_data   (lane1_rd_data),
    .rd2_addr   (copy_rd_addr),
    .rd2_data   (copy_rd_data),
    .error_flag (in_error_flag)
  );

  // tick sequencer
  tick_seq #(
    .N_LANES (N_LANES)
  ) u_tick_seq (
    .clk                (clk),
    .clk_link_sync      (clk_link_sync),
    .clk_tick           (clk_tickseq),
    .rst_core_n         (rst_core_n),
    .rst_xclk_n         (rst_xclk_n),
    .word_gray          (word_gray),
    .release_gray       (release_gray),
    .in_error           (in_error_flag),
    .lane_rd_en         (lane_rd_en),
    .lane_rd_slot       (lane_rd_slot),
    .lane_rd_addr       (lane_rd_addr),
    .copy_rd_addr       (copy_rd_addr),
    .copy_rd_data       (copy_rd_data),
    .axis_enable        (axis_enable),
    .tick_boundary      (tick_boundary),
    .lane_start         (lane_start),
    .lane_done          (lane_done),
    .lane_idle          (lane_idle),
    .lane_compact       (lane_compact),
    .lane_clk_req       (lane_clk_req),
    .lane_clk_on        (lane_clk_on[N_LANES-1:0]),
    .pass_we            (pass_we),
    .pass_word          (pass_word),
    .pass_data          (pass_data),
    .publish            (publish),
    .out_ready          (out_ready),
    .outbuf_wake        (outbuf_wake),
    .outbuf_clk_on      (outbuf_clk_on),
    .capture_enable     (spec_run),
    .cap_axis           (cap_axis),
    .cap_valid          (cap_valid),
    .cap_sample         (cap_sample),
    .capture_wake       (capture_wake),
    .capture_clk_on     (capture_clk_on),
    .spec_wake          (spec_wake),
    .spec_clk_on        (spec_clk_on),
    .clear_start        (clear_start),
    .lane_clear_done    (lane_clear_done),
    .capture_clear_done (capture_clear_done),
    .power_clear_done   (power_clear_done),
    .track_clear_done   (track_clear_done),
    .mbist_busy         (mbist_busy),
    .tick_idle          (tick_idle),
    .core_ready         (core_ready),
    .clearing           (clearing),
    .tick_done          (tick_done),
    .tick_cycles_last   (tick_cycles_last),
    .tickseq_clk_req    (tickseq_clk_req)
  );

  // notch lanes
  notch_lane #(
    .SLOTS (SLOTS)
  ) u_lane0 (
    .clk            (clk_lane0),
    .rst_n          (rst_core_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .lane_start     (lane_start[0]),
    .slot_enable    (axis_enable[0*SLOTS +: SLOTS]),
    .adapt_enable   (adapt_enable[0*SLOTS +: SLOTS]),
    .k1             (axis_k1[0*SLOTS*8 +: SLOTS*8]),
    .step_shift     (axis_step_shift[0*SLOTS*4 +: SLOTS*4]),
    .sample_rd_en   (lane_rd_en[0]),
    .sample_rd_slot (lane_rd_slot[0*SLOT_BITS +: SLOT_BITS]),
    .sample_rd_data (lane0_rd_data),
    .out_we         (lane_out_we[0]),
    .out_slot       (lane_out_slot[0*SLOT_BITS +: SLOT_BITS]),
    .out_data       (lane_out_data[0*16 +: 16]),
    .lane_done      (lane_done[0]),
    .lane_idle      (lane_idle[0]),
    .lane_compact   (lane_compact[0]),
    .seed_valid     (seed_valid[0]),
    .seed_slot      (seed_slot[SLOT_BITS-1:0]),
    .seed_section   (seed_section),
    .seed_retire    (seed_retire),
    .seed_k0        (seed_k0),
    .seed_ack       (seed_ack[0]),
    .clear_start    (clear_start),
    .clear_done     (lane_clear_done[0]),
    .bist_req       (bist_req),
    .bist_sel       (bist_sel[MACRO_LANE0_A +: 2]),
    .bist_fail      (bist_fail[MACRO_LANE0_A +: 2])
  );

  if (N_LANES > 1) begin : g_lane1
    notch_lane #(
      .SLOTS (SLOTS)
    ) u_lane1 (
      .clk            (clk_lane1),
      .rst_n          (rst_core_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .lane_start     (lane_start[1]),
      .slot_enable    (axis_enable[1*SLOTS +: SLOTS]),
      .adapt_enable   (adapt_enable[1*SLOTS +: SLOTS]),
      .k1             (axis_k1[1*SLOTS*8 +: SLOTS*8]),
      .step_shift     (axis_step_shift[1*SLOTS*4 +: SLOTS*4]),
      .sample_rd_en   (lane_rd_en[1]),
      .sample_rd_slot (lane_rd_slot[1*SLOT_BITS +: SLOT_BITS]),
      .sample_rd_data (lane1_rd_data),
      .out_we         (lane_out_we[1]),
      .out_slot       (lane_out_slot[1*SLOT_BITS +: SLOT_BITS]),
      .out_data       (lane_out_data[1*16 +: 16]),
      .lane_done      (lane_done[1]),
      .lane_idle      (lane_idle[1]),
      .lane_compact   (lane_compact[1]),
      .seed_valid     (seed_valid[1]),
      .seed_slot      (seed_slot[SLOT_BITS-1:0]),
      .seed_section   (seed_section),
      .seed_retire    (seed_retire),
      .seed_k0        (seed_k0),
      .seed_ack       (seed_ack[1]),
      .clear_start    (clear_start),
      .clear_done     (lane_clear_done[1]),
      .bist_req       (bist_req),
      .bist_sel       (bist_sel[MACRO_LANE1_A +: 2]),
      .bist_fail      (bist_fail[MACRO_LANE1_A +: 2])
    );
  end else begin : g_no_lane1
    assign bist_fail[3:2] = 2'b00;
  end

  // output buffers and link
  out_buffer #(
    .N_LANES (N_LANES)
  ) u_out_buffer (
    .clk            (clk),
    .clk_link_sync  (clk_link_sync),
    .clk_out        (clk_outbuf),
    .scan_en        (scan_en),
    .rst_xclk_n     (rst_xclk_n),
    .lane_we        (lane_out_we),
    .lane_slot      (lane_out_slot),
    .lane_data      (lane_out_data),
    .pass_we        (pass_we),
    .pass_word      (pass_word),
    .pass_data      (pass_data),
    .publish        (publish),
    .out_ready      (out_ready),
    .outbuf_wake    (outbuf_wake),
    .outbuf_clk_req (outbuf_clk_req),
    .pub_toggle     (pub_toggle),
    .pub_index      (pub_index),
    .pub_ack        (pub_ack),
    .release_toggle (release_toggle),
    .rd_index       (out_rd_index),
    .rd_word        (out_rd_word),
    .rd_data        (out_rd_data)
  );

  link_tx u_link_tx (
    .link_clk_free  (link_clk_free),
    .link_clk       (link_clk_gated),
    .clk            (clk),
    .clk_link_sync  (clk_link_sync),
    .scan_en        (scan_en),
    .rst_link_n     (rst_link_n),
    .rst_xclk_n     (rst_xclk_n),
    .sync           (sync),
    .pub_toggle     (pub_toggle),
    .pub_index      (pub_index),
    .pub_ack        (pub_ack),
    .release_toggle (release_toggle),
    .rd_index       (out_rd_index),
    .rd_word        (out_rd_word),
    .rd_data        (out_rd_data),
    .olink_frame    (olink_frame),
    .olink_data     (olink_data),
    .tx_wake        (tx_wake),
    .ev_stale       (ev_stale),
    .stale_status   (stale_status)
  );

  // spectral chain
  // The capture chooses its axis from AXIS_ENABLE as written, the value that
  // the next tick boundary brings into effect, so that its frame can start
  // before that tick opens.
  spec_capture u_capture (
    .clk           (clk_capture),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .spec_run      (spec_run),
    .axis_enable   (axis_enable_staged),
    .cap_valid     (cap_valid),
    .cap_sample    (cap_sample),
    .cap_axis      (cap_axis),
    .frame_ready   (frame_ready),
    .frame_axis    (frame_axis),
    .frame_taken   (frame_taken),
    .cap_rd_en     (cap_rd_en),
    .cap_rd_addr   (cap_rd_addr),
    .cap_rd_data_q (cap_rd_data_q),
    .clear_start   (clear_start),
    .clear_done    (capture_clear_done),
    .cap_idle      (cap_idle),
    .cap_clk_req   (cap_clk_req),
    .bist_req      (bist_req),
    .bist_sel      (bist_sel[MACRO_CAPTURE_BUF0 +: 2]),
    .bist_fail     (bist_fail[MACRO_CAPTURE_BUF0 +: 2])
  );

  fft_engine u_fft (
    .clk           (clk_fft),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .frame_ready   (frame_ready),
    .frame_axis    (frame_axis),
    .frame_taken   (frame_taken),
    .cap_rd_en     (cap_rd_en),
    .cap_rd_addr   (cap_rd_addr),
    .cap_rd_data_q (cap_rd_data_q),
    .bin_active    (bin_active),
    .bin_valid     (bin_valid),
    .bin_index     (bin_index),
    .bin_re        (bin_re),
    .bin_im        (bin_im),
    .bin_exp       (bin_exp),
    .bin_axis      (bin_axis),
    .bin_last      (bin_last),
    .cos_rd_req    (cos_rd_req),
    .cos_rd_addr   (cos_rd_addr),
    .cos_rd_ack    (cos_rd_ack),
    .cos_rd_data   (cos_rd_data),
    .clear_start   (clear_start),
    .clear_done    (fft_clear_done),
    .fft_idle      (fft_idle),
    .fft_clk_req   (fft_clk_req),
    .bist_req      (bist_req),
    .bist_sel      (bist_sel[MACRO_FFT_BANK0 +: 2]),
    .bist_fail     (bist_fail[MACRO_FFT_BANK0 +: 2])
  );

  power_avg u_power (
    .clk         (clk_spec),
    .rst_n       (rst_core_n),
    .test_mode   (test_mode),
    .avg_shift   (avg_shift),
    .bin_active  (bin_active),
    .bin_valid   (bin_valid),
    .bin_index   (bin_index),
    .bin_re      (bin_re),
    .bin_im      (bin_im),
    .bin_exp     (bin_exp),
    .bin_axis    (bin_axis),
    .bin_last    (bin_last),
    .pow_valid   (pow_valid),
    .pow_bin     (pow_bin),
    .pow_value   (pow_value),
    .pow_axis    (pow_axis),
    .pow_last    (pow_last),
    .pow_rd_req  (pow_rd_req),
    .pow_rd_addr (pow_rd_addr),
    .pow_rd_ack  (pow_rd_ack),
    .pow_rd_data (pow_rd_data),
    .clear_start (clear_start),
    .clear_done  (power_clear_done),
    .pow_idle    (pow_idle),
    .pow_clk_req (pow_clk_req),
    .bist_req    (bist_req),
    .bist_sel    (bist_sel[MACRO_POWER_BUF0 +: 2]),
    .bist_fail   (bist_fail[MACRO_POWER_BUF0 +: 2])
  );

  peak_search u_peak (
    .clk            (clk_spec),
    .rst_n          (rst_core_n),
    .peak_threshold (peak_threshold),
    .pow_valid      (pow_valid),
    .pow_bin        (pow_bin),
    .pow_value      (pow_value),
    .pow_axis       (pow_axis),
    .pow_last       (pow_last),
    .peak_valid     (peak_valid),
    .peaks_done     (peaks_done),
    .peak_bin       (peak_bin),
    .peak_frac      (peak_frac),
    .peak_power     (peak_power),
    .peak_axis      (peak_axis),
    .peak_ready     (peak_ready),
    .peak_idle      (peak_idle),
    .peak_clk_req   (peak_clk_req)
  );

  track_assoc #(
    .N_LANES (N_LANES)
  ) u_track (
    .clk               (clk_spec),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .peak_valid        (peak_valid),
    .peaks_done        (peaks_done),
    .peak_bin          (peak_bin),
    .peak_frac         (peak_frac),
    .peak_power        (peak_power),
    .peak_axis         (peak_axis),
    .peak_ready        (peak_ready),
    .match_window      (match_window),
    .retire_frames     (retire_frames),
    .track_seed_enable (track_seed_enable),
    .seed_cmd_req      (seed_cmd_req),
    .seed_cmd_axis     (seed_cmd_axis),
    .seed_cmd_section  (seed_cmd_section),
    .seed_cmd_retire   (seed_cmd_retire),
    .seed_cmd_k0       (seed_cmd_k0),
    .seed_cmd_ack      (seed_cmd_ack),
    .seed_valid        (seed_valid),
    .seed_slot         (seed_slot),
    .seed_section      (seed_section),
    .seed_retire       (seed_retire),
    .seed_k0           (seed_k0),
    .seed_ack          (seed_ack),
    .track_event       (track_event),
    .cos_rd_req        (cos_rd_req),
    .cos_rd_addr       (cos_rd_addr),
    .cos_rd_ack        (cos_rd_ack),
    .cos_rd_data       (cos_rd_data),
    .trk_rd_req        (trk_rd_req),
    .trk_rd_addr       (trk_rd_addr),
    .trk_rd_ack        (trk_rd_ack),
    .trk_rd_data       (trk_rd_data),
    .clear_start       (clear_start),
    .clear_done        (track_clear_done),
    .track_idle        (track_idle),
    .track_clk_req     (track_clk_req),
    .bist_req          (bist_req),
    .bist_sel          (bist_sel[MACRO_TRACKS]),
    .bist_fail         (bist_fail[MACRO_TRACKS])
  );

  // spi and registers
  spi_slave u_spi (
    .spi_clk     (spi_clk),
    .rst_n       (rst_spi_n),
    .test_mode   (test_mode),
    .spi_csn     (spi_csn),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .req_word    (spi_req_word),
    .req_toggle  (spi_req_toggle),
    .ret_word    (spi_ret_word),
    .ret_toggle  (spi_ret_toggle),
    .late_toggle (spi_late_toggle)
  );

  reg_file u_regs (
    .clk               (clk_regs),
    .clk_free          (clk),
    .scan_en           (scan_en),
    .rst_n             (rst_sys_n),
    .clk_req           (regs_clk_req),
    .spi_req_word      (spi_req_word),
    .spi_req_toggle    (spi_req_toggle),
    .spi_ret_word      (spi_ret_word),
    .spi_ret_toggle    (spi_ret_toggle),
    .spi_late_toggle   (spi_late_toggle),
    .event_read_late   (event_read_late),
    .core_reset_req    (core_reset_req),
    .link_reset_req    (link_reset_req),
    .spec_run          (spec_run),
    .track_seed_enable (track_seed_enable),
    .tick_boundary     (tick_boundary),
    .axis_enable_staged (axis_enable_staged),
    .axis_enable       (axis_enable),
    .adapt_enable      (adapt_enable),
    .axis_k1           (axis_k1),
    .axis_step_shift   (axis_step_shift),
    .avg_shift         (avg_shift),
    .peak_threshold    (peak_threshold),
    .match_window      (match_window),
    .retire_frames     (retire_frames),
    .core_ready        (core_ready),
    .clearing          (clearing),
    .output_stale      (stale_status),
    .lanes_busy        (~&lane_idle),
    .spec_busy         (~(cap_idle & fft_idle & pow_idle & peak_idle & track_idle)),
    .tick_done         (tick_done),
    .tick_cycles       (tick_cycles_last),
    .event_dropped     (ev_dropped),
    .event_short       (ev_short),
    .event_long        (ev_long),
    .event_stale       (ev_stale),
    .irq_enable_write  (irq_enable_write),
    .irq_status_write  (irq_status_write),
    .irq_write_data    (irq_write_data),
    .irq_enable        (irq_enable),
    .irq_status        (irq_status),
    .mbist_start       (mbist_start),
    .mbist_start_taken (mbist_start_taken),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done_flag),
    .mbist_refused     (mbist_refused_flag),
    .mbist_result      (mbist_result),
    .seed_cmd_req      (seed_cmd_req),
    .seed_cmd_axis     (seed_cmd_axis),
    .seed_cmd_section  (seed_cmd_section),
    .seed_cmd_retire   (seed_cmd_retire),
    .seed_cmd_k0       (seed_cmd_k0),
    .seed_cmd_ack      (seed_cmd_ack),
    .pow_rd_req        (pow_rd_req),
    .pow_rd_addr       (pow_rd_addr),
    .pow_rd_ack        (pow_rd_ack),
    .pow_rd_data       (pow_rd_data),
    .trk_rd_req        (trk_rd_req),
    .trk_rd_addr       (trk_rd_addr),
    .trk_rd_ack        (trk_rd_ack),
    .trk_rd_data       (trk_rd_data)
  );

  // clear done: the falling edge of clearing
  always_ff @(posedge clk or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      clearing_q <= 1'b0;
    end else begin
      clearing_q <= clearing;
    end
  end

  assign irq_events[IRQ_MBIST_DONE] = mbist_done;
  assign irq_events[IRQ_FRAME_DROPPED] = ev_dropped;
  assign irq_events[IRQ_FRAME_SHORT] = ev_short;
  assign irq_events[IRQ_FRAME_LONG] = ev_long;
  assign irq_events[IRQ_OUTPUT_STALE] = ev_stale;
  assign irq_events[IRQ_TRACK_EVENT] = track_event;
  assign irq_events[IRQ_CLEAR_DONE] = clearing_q & ~clearing;
  assign irq_events[IRQ_SPI_READ_LATE] = event_read_late;

  irq_ctrl u_irq (
    .clk          (clk_regs),
    .clk_free     (clk),
    .rst_n        (rst_sys_n),
    .events       (irq_events),
    .enable_write (irq_enable_write),
    .status_write (irq_status_write),
    .write_data   (irq_write_data),
    .irq_enable   (irq_enable),
    .irq_status   (irq_status),
    .irq          (irq)
  );

  // memory test
  mbist_ctrl #(
    .MACRO_PRESENT ((N_LANES > 1) ? 11'h7FF : 11'h7F3)
  ) u_mbist (
    .clk               (clk_mbist),
    .rst_n             (rst_sys_n),
    .clk_req           (mbist_clk_req),
    .start             (mbist_start),
    .start_taken       (mbist_start_taken),
    .axis_enabled      (|axis_enable),
    .lanes_idle        (&lane_idle),
    .capture_idle      (cap_idle),
    .fft_idle          (fft_idle),
    .power_idle        (pow_idle),
    .peak_idle         (peak_idle),
    .track_idle        (track_idle),
    .tick_idle         (tick_idle),
    .clearing          (clearing),
    .bist_req          (bist_req),
    .bist_sel          (bist_sel),
    .bist_fail         (bist_fail),
    .busy              (mbist_busy),
    .done              (mbist_done),
    .done_flag         (mbist_done_flag),
    .refused_flag      (mbist_refused_flag),
    .result            (mbist_result),
    .force_lane0_clk   (force_lane0_clk),
    .force_lane1_clk   (force_lane1_clk),
    .force_capture_clk (force_capture_clk),
    .force_fft_clk     (force_fft_clk),
    .force_spec_clk    (force_spec_clk),
    .clear_req         ()
  );

endmodule

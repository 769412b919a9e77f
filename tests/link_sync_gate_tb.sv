`timescale 1ns / 1ps

// Gate of the synchronizers from the link domain, at the frame edges
//
// clock_ctrl runs the clk-side synchronizers of the link-domain registers on clk_link_sync, which is clk behind the
// gate u_link_sync_gate. A synchronized copy of the link gate's state (link_idle_q through u_link_idle_sync, and one
// more delayed copy) opens that gate. The argument for it, as the comment of that gate in clock_ctrl states it:
//   (a) a source that changes at a link edge whose previous link edge also passed the link gate is sampled by the
//       gated synchronizer at every clk edge at which a free-running one samples it, so both outputs are equal at
//       every clk edge;
//   (b) a source that changes at the first link edge after the link gate was shut reaches the gated synchronizer's
//       output at most two clk edges later than a free-running one's, never earlier, with every value in the same
//       order;
//   (c) whenever clk_link_sync has no edge, both stages of every gated synchronizer already hold their source.
// The argument needs the link period (20 ns) to be longer than two clk periods (17.02 ns).
//
// Units under test: the RTL of clock_ctrl, link_rx, link_tx and out_buffer, with the kit's simulation models of the
// clock gate cell (sg13g2_slgcp_1, in cg_cell) and of the clock multiplexer cell (sg13g2_mux2_2, in clk_mux), run with
// their timing off. tick_seq is not instantiated: its five word-count synchronizers are instantiated here exactly as
// tick_seq instantiates them (g_count_sync: one sync_2ff per bit of word_gray, on clk_link_sync, reset by rst_xclk_n).
// The 14 gated synchronizers checked (28 flops):
//   link_rx     g_event_sync[0..2]   dropped, short and long event toggles
//   link_tx     u_stale_event_sync   stale event toggle
//   link_tx     u_stale_level_sync   stale level
//   out_buffer  g_release_sync[0..2] release toggles of link_tx
//   out_buffer  u_ack_sync           pub_ack of link_tx
//   here        g_count_sync[0..4]   word_gray of link_rx (the copy of tick_seq's synchronizers)
// Beside each one the bench has a free-running reference: a sync_2ff on the free clk, reset by rst_xclk_n, that samples
// the same source.
//
// Stimulus: link_clk at 20 ns (+link_period_ns) and clk at 8.51 ns (+clk_period_ns). Each of +phases runs (40 by
// default) starts from reset with clk offset against link_clk by another step of one clk period / phases; within a
// run the phase also drifts, by 20 - 2 x 8.51 = 2.98 ns a link period. ilink_frame and ilink_data change 0.45 link
// periods after the rising edge (9 ns at 20 ns), as the interface's input budget gives. Input frames: after a long
// idle; word 0 at the first link edge after the link gate shut (a gap of 2 cycles: the edge after the last word passes
// by the frame wake, the next is shut); gaps of 0 (two frames merge into one long frame), 1, 3 and 4 cycles; short
// frames of 1 and 5 words, which zero-fill; a frame that starts during a zero fill and is dropped; long frames of 17
// and 20 words; frames dropped because both input buffers are held (the release count is held still); then random
// lengths and gaps. The release count is the core's: a frame is released 10 to 140 clk cycles after its last word has
// crossed the gated word-count synchronizers, unless the release is held. Output side: sync pulses (60 ns at 20 ns:
// three link periods high, at least three low) and publishes through out_buffer, with a publish before a sync by 0 to
// 6 link cycles, a publish landing near the end of an output frame, a second sync near the end of an output frame, two
// publishes without a sync (the first buffer is superseded), a sync before anything was published (a start that sends
// nothing and passes a single link edge), and idle stretches.
//
// Checks, at every clk edge of a run after its reset:
//   - source edge: a source changes only at a link edge that passes the link gate (the premise of the argument);
//   - opening seen: every opening of the link gate (link_idle_q low) holds at least one clk rising edge, or
//     u_link_idle_sync never sees it;
//   - stopped clock (c): at a clk edge at which clk_link_sync has no edge, both stages of every gated synchronizer
//     equal their source. As (c) is written it cannot hold together with (b): a gated output that is one or two
//     edges late was late because clk_link_sync had no edge while its first or second stage was behind the source.
//     Such edges within three clk edges after a change of kind (b) are counted and printed; they fail the run only
//     with +stopped_literal. Every other stopped edge with a stage behind its source fails the run;
//   - output (a, b): the gated synchronizer's output equals the reference's, or, only within three clk edges after a
//     change of its source at the first link edge after the link gate shut, the reference's value one or two edges
//     earlier;
//   - sequence: the gated output has made as many changes as the reference's, or one fewer within that window, and
//     never more, so each output shows the same sequence of values;
//   - word count: the 5-bit word count from the gated synchronizers shows only values that the free-running copy
//     showed, in its order (skipped values are counted and printed, not judged);
//   - end of each run: after the stimulus and 3 us of idle, every source, gated output and reference agree and
//     clk_link_sync has stopped;
//   - clock grid: no clk rising edge falls at the same instant as a link rising edge, where the order would be a
//     race of the simulator (the default periods and phases keep them 5 ps apart or more);
//   - bench sampling: at every clk edge the references' first stages take the sources read before the edge, their
//     second stages the first stages, and each gated stage loads only at an edge of clk_link_sync, which shows that
//     the values before and after each edge are read where the check assumes;
//   - coverage: at least +min_kind_a changes of kind (a) and +min_kind_b of kind (b), at least +min_source changes of
//     every source, and at least +min_stopped clk edges with clk_link_sync stopped.
// The run ends with 'link sync gate: PASS' or with 'link sync gate: FAIL' and $fatal (exit code 1). The simulation
// has no delays in the cells: a stage takes the value its input had before the edge, so metastability is not modelled.
module link_sync_gate_tb;

  localparam int N_SOURCES = 14;
  localparam int WORD_LSB = 9;
  localparam int MAX_MESSAGES = 5;
  localparam int KIND_A = 0;
  localparam int KINDS = 4;
  localparam int LAGS = 4;

  real link_period_ns = 20.0;
  real clk_period_ns = 8.51;
  int  phases = 40;
  int  seed = 1;
  int  rx_random_frames = 60;
  int  tx_actions = 60;
  int  min_kind_a = 10000;
  int  min_kind_b = 1500;
  int  min_source = 100;
  int  min_stopped = 30000;

  // ports of the units
  logic        clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        clk_run = 1'b0;
  logic        link_run = 1'b0;
  logic        rst_sys_n = 1'b0;
  logic        rst_link_n = 1'b0;
  logic        rst_xclk_n = 1'b0;
  logic        ilink_frame = 1'b0;
  logic [15:0] ilink_data = 16'd0;
  logic [1:0]  release_gray = 2'd0;
  logic        core_ready = 1'b0;
  logic        sync = 1'b0;
  logic        outbuf_wake = 1'b0;
  logic        pass_we = 1'b0;
  logic [3:0]  pass_word = 4'd0;
  logic [15:0] pass_data = 16'd0;
  logic        publish = 1'b0;

  logic        link_clk_free;
  logic        link_clk_gated;
  logic        clk_link_sync;
  logic        clk_outbuf;
  logic        outbuf_clk_on;
  logic        outbuf_clk_req;
  logic        rx_wake;
  logic        tx_wake;
  logic [4:0]  word_gray;
  logic        pub_toggle;
  logic [1:0]  pub_index;
  logic        pub_ack;
  logic [2:0]  release_toggle;
  logic [1:0]  rd_index;
  logic [3:0]  rd_word;
  logic [15:0] rd_data;
  logic        olink_frame;
  logic [15:0] olink_data;
  logic        out_ready;
  logic [4:0]  count_sync;

  logic        rx_wr_en;
  logic        rx_wr_buffer;
  logic [3:0]  rx_wr_word;
  logic [15:0] rx_wr_data;
  logic        rx_wr_error;
  logic        ev_dropped;
  logic        ev_short;
  logic        ev_long;
  logic        ev_stale;
  logic        stale_status;
  logic [1:0]  lane_clk_on;

  clock_ctrl #(
    .N_LANES (1)
  ) u_clocks (
    .clk              (clk),
    .link_clk_pad     (link_clk),
    .spi_sclk_pad     (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .rst_sys_n        (rst_sys_n),
    .rst_link_n       (rst_link_n),
    .rst_xclk_n       (rst_xclk_n),
    .lane_clk_req     (2'b00),
    .capture_clk_req  (1'b0),
    .fft_clk_req      (1'b0),
    .spec_clk_req     (1'b0),
    .mbist_clk_req    (1'b0),
    .regs_clk_req     (1'b0),
    .outbuf_clk_req   (outbuf_clk_req),
    .tickseq_clk_req  (1'b0),
    .mbist_force_open (5'b00000),
    .ilink_frame      (ilink_frame),
    .link_rx_wake     (rx_wake),
    .link_tx_wake     (tx_wake),
    .clk_lane0        (),
    .clk_lane1        (),
    .clk_capture      (),
    .clk_fft          (),
    .clk_spec         (),
    .clk_mbist        (),
    .clk_regs         (),
    .clk_outbuf       (clk_outbuf),
    .clk_tickseq      (),
    .lane_clk_on      (lane_clk_on),
    .capture_clk_on   (),
    .fft_clk_on       (),
    .spec_clk_on      (),
    .mbist_clk_on     (),
    .regs_clk_on      (),
    .outbuf_clk_on    (outbuf_clk_on),
    .tickseq_clk_on   (),
    .link_clk_free    (link_clk_free),
    .link_clk_gated   (link_clk_gated),
    .clk_link_sync    (clk_link_sync),
    .spi_sclk         ()
  );

  link_rx u_rx (
    .link_clk_free (link_clk_free),
    .link_clk      (link_clk_gated),
    .clk           (clk),
    .clk_link_sync (clk_link_sync),
    .scan_en       (1'b0),
    .rst_link_n    (rst_link_n),
    .rst_xclk_n    (rst_xclk_n),
    .ilink_frame   (ilink_frame),
    .ilink_data    (ilink_data),
    .release_gray  (release_gray),
    .core_ready    (core_ready),
    .word_gray     (word_gray),
    .wr_en         (rx_wr_en),
    .wr_buffer     (rx_wr_buffer),
    .wr_word       (rx_wr_word),
    .wr_data       (rx_wr_data),
    .wr_error      (rx_wr_error),
    .rx_wake       (rx_wake),
    .ev_dropped    (ev_dropped),
    .ev_short      (ev_short),
    .ev_long       (ev_long)
  );

  out_buffer #(
    .N_LANES (1)
  ) u_out_buffer (
    .clk            (clk),
    .clk_link_sync  (clk_link_sync),
    .clk_out        (clk_outbuf),
    .scan_en        (1'b0),
    .rst_xclk_n     (rst_xclk_n),
    .lane_we        (1'b0),
    .lane_slot      (4'd0),
    .lane_data      (16'd0),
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
    .rd_index       (rd_index),
    .rd_word        (rd_word),
    .rd_data        (rd_data)
  );

  link_tx u_tx (
    .link_clk_free  (link_clk_free),
    .link_clk       (link_clk_gated),
    .clk            (clk),
    .clk_link_sync  (clk_link_sync),
    .scan_en        (1'b0),
    .rst_link_n     (rst_link_n),
    .rst_xclk_n     (rst_xclk_n),
    .sync           (sync),
    .pub_toggle     (pub_toggle),
    .pub_index      (pub_index),
    .pub_ack        (pub_ack),
    .release_toggle (release_toggle),
    .rd_index       (rd_index),
    .rd_word        (rd_word),
    .rd_data        (rd_data),
    .olink_frame    (olink_frame),
    .olink_data     (olink_data),
    .tx_wake        (tx_wake),
    .ev_stale       (ev_stale),
    .stale_status   (stale_status)
  );

  // word count synchronizers of tick_seq, instantiated here exactly as tick_seq instantiates them (g_count_sync)
  for (genvar i = 0; i < 5; i++) begin : g_count_sync
    sync_2ff u_sync (
      .clk   (clk_link_sync),
      .rst_n (rst_xclk_n),
      .d     (word_gray[i]),
      .q     (count_sync[i])
    );
  end

  // sources, gated stages and free-running references
  logic [N_SOURCES-1:0] src;
  logic [N_SOURCES-1:0] gated_s1;
  logic [N_SOURCES-1:0] gated_q;
  logic [N_SOURCES-1:0] ref_s1;
  logic [N_SOURCES-1:0] ref_q;
  string                source_name [N_SOURCES];

  for (genvar i = 0; i < 3; i++) begin : g_map_events
    assign src[i] = u_rx.event_toggle_q[i];
    assign gated_s1[i] = u_rx.g_event_sync[i].u_sync.stage_q[0];
    assign gated_q[i] = u_rx.g_event_sync[i].u_sync.stage_q[1];
  end

  assign src[3] = u_tx.stale_toggle_q;
  assign gated_s1[3] = u_tx.u_stale_event_sync.stage_q[0];
  assign gated_q[3] = u_tx.u_stale_event_sync.stage_q[1];
  assign src[4] = u_tx.stale_q;
  assign gated_s1[4] = u_tx.u_stale_level_sync.stage_q[0];
  assign gated_q[4] = u_tx.u_stale_level_sync.stage_q[1];

  for (genvar i = 0; i < 3; i++) begin : g_map_release
    assign src[5 + i] = release_toggle[i];
    assign gated_s1[5 + i] = u_out_buffer.g_release_sync[i].u_sync.stage_q[0];
    assign gated_q[5 + i] = u_out_buffer.g_release_sync[i].u_sync.stage_q[1];
  end

  assign src[8] = pub_ack;
  assign gated_s1[8] = u_out_buffer.u_ack_sync.stage_q[0];
  assign gated_q[8] = u_out_buffer.u_ack_sync.stage_q[1];

  for (genvar i = 0; i < 5; i++) begin : g_map_count
    assign src[WORD_LSB + i] = word_gray[i];
    assign gated_s1[WORD_LSB + i] = g_count_sync[i].u_sync.stage_q[0];
    assign gated_q[WORD_LSB + i] = g_count_sync[i].u_sync.stage_q[1];
  end

  for (genvar i = 0; i < N_SOURCES; i++) begin : g_reference
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_xclk_n),
      .d     (src[i]),
      .q     (ref_q[i])
    );

    assign ref_s1[i] = u_sync.stage_q[0];
  end

  initial begin
    source_name[0] = "link_rx g_event_sync[0] (dropped)";
    source_name[1] = "link_rx g_event_sync[1] (short)";
    source_name[2] = "link_rx g_event_sync[2] (long)";
    source_name[3] = "link_tx u_stale_event_sync";
    source_name[4] = "link_tx u_stale_level_sync";
    source_name[5] = "out_buffer g_release_sync[0]";
    source_name[6] = "out_buffer g_release_sync[1]";
    source_name[7] = "out_buffer g_release_sync[2]";
    source_name[8] = "out_buffer u_ack_sync";
    source_name[9] = "tick_seq g_count_sync[0]";
    source_name[10] = "tick_seq g_count_sync[1]";
    source_name[11] = "tick_seq g_count_sync[2]";
    source_name[12] = "tick_seq g_count_sync[3]";
    source_name[13] = "tick_seq g_count_sync[4]";
  end

  // clocks: each stops at the end of a whole period when its run flag falls
  always begin
    wait (link_run);
    #(link_period_ns / 2.0) link_clk = 1'b1;
    #(link_period_ns / 2.0) link_clk = 1'b0;
  end

  always begin
    wait (clk_run);
    #(clk_period_ns / 2.0) clk = 1'b1;
    #(clk_period_ns / 2.0) clk = 1'b0;
  end

  // edge times
  realtime t_link_free = -1.0;
  realtime t_link_free_prev = -1.0;
  realtime t_link_gated = -1.0;
  realtime t_link_gated_prev = -1.0;
  realtime t_sync_edge = -1.0;

  always @(posedge link_clk_free) begin
    t_link_free_prev = t_link_free;
    t_link_free = $realtime;
  end

  always @(posedge link_clk_gated) begin
    t_link_gated_prev = t_link_gated;
    t_link_gated = $realtime;
  end

  always @(posedge clk_link_sync) begin
    t_sync_edge = $realtime;
  end

  // results
  logic checks_on = 1'b0;
  int   messages [string];
  int   fail_unseen = 0;
  int   fail_stopped = 0;
  int   stopped_in_window = 0;
  logic stopped_literal = 1'b0;
  int   fail_output = 0;
  int   fail_sequence = 0;
  int   fail_ahead = 0;
  int   fail_source_edge = 0;
  int   fail_word_order = 0;
  int   fail_end_state = 0;
  int   fail_coincident = 0;
  int   fail_timeout = 0;
  int   fail_sampling = 0;
  int   kind_count [KINDS];
  int   source_kind_count [N_SOURCES][2];
  int   lag_count [KINDS][LAGS];
  int   max_lag = 0;
  int   edges_checked = 0;
  int   edges_stopped = 0;
  int   word_changes = 0;
  int   word_skipped = 0;
  int   words_driven = 0;
  int   frames_sent = 0;
  int   publishes = 0;
  int   sync_pulses = 0;

  // sources changed at the last link edge at which any changed
  realtime              t_changed = -1.0;
  logic [N_SOURCES-1:0] changed_at_edge = '0;

  // per-source state of the check
  int   edge_index = 0;
  logic last_ref [N_SOURCES];
  logic last_gated [N_SOURCES];
  logic ref_before1 [N_SOURCES];
  logic ref_before2 [N_SOURCES];
  int   ref_changes [N_SOURCES];
  int   gated_changes [N_SOURCES];
  int   window_left [N_SOURCES];
  int   last_kind [N_SOURCES];
  int   stage1_kind [N_SOURCES];
  int   pending_edge [N_SOURCES][$];
  int   pending_kind [N_SOURCES][$];
  logic [4:0] last_ref_word;
  logic [4:0] last_gated_word;
  logic [4:0] ref_words [$];

  // the first messages of each check are printed
  task automatic note(input string check, input string text);
    if (!messages.exists(check)) begin
      messages[check] = 0;
    end
    if (messages[check] < MAX_MESSAGES) begin
      $display("link sync gate: error (%0s) at %0.3f ns: %0s", check, $realtime, text);
    end
    messages[check]++;
  endtask

  // A source change: it must come at a link edge that passes the link gate; its kind is (a) when the link edge before
  // also passed and (b) otherwise, split by the number of shut edges before it (1, 2, 3 or more).
  task automatic classify(input int i);
    int kind;
    int shut_edges;

    if (t_link_gated != $realtime || t_link_free != $realtime) begin
      fail_source_edge++;
      note("source edge", $sformatf("%s: source changed to %b away from a link edge that passes the link gate",
                                    source_name[i], src[i]));
      return;
    end
    if (t_link_gated_prev == t_link_free_prev) begin
      kind = KIND_A;
    end else begin
      shut_edges = $rtoi((t_link_gated - t_link_gated_prev) / link_period_ns + 0.5) - 1;
      kind = (shut_edges >= 3) ? 3 : shut_edges;
      if (t_link_gated_prev < 0.0 || shut_edges < 1) begin
        kind = 3;
      end
      window_left[i] = 3;
    end
    if (t_changed != $realtime) begin
      t_changed = $realtime;
      changed_at_edge = '0;
    end
    changed_at_edge[i] = 1'b1;
    kind_count[kind]++;
    source_kind_count[i][(kind == KIND_A) ? 0 : 1]++;
    last_kind[i] = kind;
  endtask

  for (genvar i = 0; i < N_SOURCES; i++) begin : g_watch
    always @(src[i]) begin
      if (checks_on) begin
        classify(i);
      end
    end
  end

  function automatic string window_text(input int i);
    return (window_left[i] > 0) ? "within the window of a change of kind (b)" :
           "outside any window of a change of kind (b)";
  endfunction

  function automatic string kind_text(input int k);
    case (k)
      0: return "kind (a)";
      1: return "kind (b) after 1 shut link edge";
      2: return "kind (b) after 2 shut link edges";
      default: return "kind (b) after 3 or more shut link edges";
    endcase
  endfunction

  task automatic start_checks();
    edge_index = 0;
    for (int i = 0; i < N_SOURCES; i++) begin
      last_ref[i] = ref_q[i];
      last_gated[i] = gated_q[i];
      ref_before1[i] = ref_q[i];
      ref_before2[i] = ref_q[i];
      ref_changes[i] = 0;
      gated_changes[i] = 0;
      window_left[i] = 0;
      last_kind[i] = KIND_A;
      stage1_kind[i] = KIND_A;
      pending_edge[i].delete();
      pending_kind[i].delete();
    end
    last_ref_word = ref_q[WORD_LSB +: 5];
    last_gated_word = gated_q[WORD_LSB +: 5];
    ref_words.delete();
    if (src !== ref_q || src !== gated_q || src !== gated_s1 || src !== ref_s1) begin
      fail_end_state++;
      note("end of run", $sformatf("sources %b, gated %b, references %b disagree when the checks start", src,
                                   gated_q, ref_q));
    end
    checks_on = 1'b1;
  endtask

  // the check at one clk edge: values before the edge are read in the edge's time step, before any flop loads, and
  // values after it 1 ps later (no link edge is closer than 5 ps to a clk edge)
  task automatic check_edge();
    realtime              t_edge;
    logic [N_SOURCES-1:0] src_before;
    logic [N_SOURCES-1:0] s1_before;
    logic [N_SOURCES-1:0] q_before;
    logic [N_SOURCES-1:0] ref_s1_before;
    logic                 gated_edge;
    logic                 g;
    logic                 r;
    int                   lag;
    int                   kind;
    int                   found;
    logic [4:0]           ref_word;
    logic [4:0]           gated_word;

    t_edge = $realtime;
    src_before = src;
    s1_before = gated_s1;
    q_before = gated_q;
    ref_s1_before = ref_s1;
    #0.001;
    if (!checks_on) begin
      return;
    end
    if (t_link_free == t_edge) begin
      fail_coincident++;
      note("clock grid", {"a clk rising edge at the instant of a link rising edge: ",
                          "their order is a race of the simulator"});
    end
    gated_edge = (t_sync_edge == t_edge);
    if (ref_s1 !== src_before || ref_q !== ref_s1_before || (gated_edge && (gated_s1 !== src_before
        || gated_q !== s1_before)) || (!gated_edge && (gated_s1 !== s1_before || gated_q !== q_before))) begin
      fail_sampling++;
      note("bench sampling", $sformatf("%0s clk edge: sources %b, references %b %b from %b, gated %b %b from %b %b",
                                       gated_edge ? "passed" : "stopped", src_before, ref_q, ref_s1, ref_s1_before,
                                       gated_q, gated_s1, q_before, s1_before));
    end
    edge_index++;
    edges_checked++;
    if (!gated_edge) begin
      edges_stopped++;
    end

    for (int i = 0; i < N_SOURCES; i++) begin
      g = gated_q[i];
      r = ref_q[i];

      // (c): a stopped clock finds both stages equal to the source. Within the window of a change of kind (b) the
      // lag that (b) allows is itself a stopped edge with a stage behind its source; those edges are counted apart
      // and fail only with +stopped_literal.
      if (!gated_edge && (s1_before[i] !== src_before[i] || q_before[i] !== src_before[i])) begin
        if (window_left[i] > 0) begin
          stopped_in_window++;
        end
        if (window_left[i] == 0 || stopped_literal) begin
          fail_stopped++;
          note("stopped stage", $sformatf("%s: clk_link_sync stopped with the stages at %b%b and the source at %b, %0s",
                                          source_name[i], q_before[i], s1_before[i], src_before[i], window_text(i)));
        end
      end

      // changes of the reference and of the gated output, and the lag of each gated change
      if (r !== last_ref[i]) begin
        ref_changes[i]++;
        pending_edge[i].push_back(edge_index);
        pending_kind[i].push_back(stage1_kind[i]);
        last_ref[i] = r;
      end
      if (g !== last_gated[i]) begin
        gated_changes[i]++;
        if (pending_edge[i].size() != 0) begin
          lag = edge_index - pending_edge[i].pop_front();
          kind = pending_kind[i].pop_front();
          lag_count[kind][(lag < LAGS - 1) ? lag : LAGS - 1]++;
          if (lag > max_lag) begin
            max_lag = lag;
          end
        end
        last_gated[i] = g;
      end

      // (a), (b): equal to the reference, or to its value one or two edges before within the window of a change of
      // kind (b)
      if (g !== r && !(window_left[i] > 0 && (g === ref_before1[i] || g === ref_before2[i]))) begin
        fail_output++;
        note("output", $sformatf("%s: gated output %b, reference %b (before: %b, %b), %0s", source_name[i], g, r,
                                 ref_before1[i], ref_before2[i], window_text(i)));
      end

      // the same sequence of values: never ahead, and behind by one change at most, only within the window
      if (gated_changes[i] > ref_changes[i]) begin
        fail_ahead++;
        note("ahead", $sformatf("%s: gated output changed %0d times, the reference %0d times", source_name[i],
                                gated_changes[i], ref_changes[i]));
      end else if (ref_changes[i] - gated_changes[i] > ((window_left[i] > 0) ? 1 : 0)) begin
        fail_sequence++;
        note("sequence", $sformatf("%s: gated output changed %0d times, the reference %0d times, %0s", source_name[i],
                                   gated_changes[i], ref_changes[i], window_text(i)));
      end

      ref_before2[i] = ref_before1[i];
      ref_before1[i] = r;
      if (window_left[i] > 0) begin
        window_left[i]--;
      end
      stage1_kind[i] = last_kind[i];
    end

    // the word count: the gated copy shows only values of the free-running copy, in its order
    ref_word = ref_q[WORD_LSB +: 5];
    gated_word = gated_q[WORD_LSB +: 5];
    if (ref_word !== last_ref_word) begin
      ref_words.push_back(ref_word);
      last_ref_word = ref_word;
    end
    if (gated_word !== last_gated_word) begin
      word_changes++;
      found = -1;
      for (int p = 0; p < ref_words.size(); p++) begin
        if (found < 0 && ref_words[p] === gated_word) begin
          found = p;
        end
      end
      if (found < 0) begin
        fail_word_order++;
        note("word order", $sformatf("gated word count %05b is not among the free-running copy's values since %0s",
                                     gated_word, "its last change"));
      end else begin
        word_skipped += found;
        repeat (found + 1) begin
          void'(ref_words.pop_front());
        end
      end
      last_gated_word = gated_word;
    end
  endtask

  always @(posedge clk) begin
    if (checks_on) begin
      check_edge();
    end
  end

  // the core's release of input frames: a frame is released a random time after its last word has crossed the gated
  // word-count synchronizers, unless the release is held
  logic release_hold = 1'b0;
  int   words_seen = 0;
  int   frames_released = 0;
  int   release_wait = -1;
  logic [4:0] count_binary;
  logic [4:0] count_step;

  always_comb begin
    count_binary[4] = count_sync[4];
    for (int b = 3; b >= 0; b--) begin
      count_binary[b] = count_binary[b + 1] ^ count_sync[b];
    end
  end

  always @(negedge clk) begin
    if (!rst_xclk_n) begin
      words_seen = 0;
      frames_released = 0;
      release_wait = -1;
      release_gray = 2'd0;
    end else begin
      count_step = count_binary - 5'(words_seen);
      words_seen = words_seen + int'(count_step);
      if (release_wait > 0) begin
        release_wait--;
      end else if (release_wait == 0) begin
        frames_released++;
        release_gray = 2'(frames_released) ^ {1'b0, 1'(frames_released >> 1)};
        release_wait = -1;
      end else if (!release_hold && words_seen / 16 > frames_released) begin
        release_wait = $urandom_range(10, 140);
      end
    end
  end

  // input link
  task automatic link_cycle(input logic frame);
    @(posedge link_clk);
    #(0.45 * link_period_ns);
    ilink_frame = frame;
    ilink_data = frame ? 16'($urandom) : 16'd0;
    if (frame && checks_on) begin
      words_driven++;
    end
  endtask

  // a frame of length words after gap cycles with ilink_frame low
  task automatic send_frame(input int length, input int gap);
    repeat (gap) begin
      link_cycle(1'b0);
    end
    repeat (length) begin
      link_cycle(1'b1);
    end
  endtask

  task automatic rx_program();
    int lengths [9] = '{1, 2, 5, 15, 16, 16, 16, 17, 20};
    int gaps [8] = '{0, 1, 2, 2, 3, 3, 4, 5};

    send_frame(16, 40);
    send_frame(16, 2);
    send_frame(16, 1);
    send_frame(16, 3);
    send_frame(16, 0);
    send_frame(1, 2);
    send_frame(5, 3);
    send_frame(1, 30);
    send_frame(16, 4);
    send_frame(17, 2);
    send_frame(20, 1);
    release_hold = 1'b1;
    send_frame(16, 2);
    send_frame(16, 2);
    send_frame(16, 2);
    send_frame(5, 1);
    send_frame(16, 3);
    send_frame(16, 30);
    release_hold = 1'b0;
    send_frame(16, 60);
    repeat (rx_random_frames) begin
      if ($urandom_range(0, 6) == 0) begin
        release_hold = ~release_hold;
      end
      send_frame(lengths[$urandom_range(0, 8)], ($urandom_range(0, 3) == 0) ? $urandom_range(6, 60) :
                 gaps[$urandom_range(0, 7)]);
    end
    release_hold = 1'b0;
    link_cycle(1'b0);
  endtask

  // output link
  task automatic link_cycles(input int count);
    repeat (count) begin
      @(posedge link_clk);
    end
  endtask

  task automatic sync_pulse();
    @(posedge link_clk);
    #($urandom_range(0, 999) * link_period_ns / 1000.0);
    sync = 1'b1;
    sync_pulses++;
    link_cycles(3);
    sync = 1'b0;
    link_cycles(3);
  endtask

  // a frame that starts within count link cycles
  task automatic wait_output_frame(input int count, output logic seen);
    seen = 1'b0;
    repeat (count) begin
      @(posedge link_clk);
      #(0.5 * link_period_ns);
      if (olink_frame === 1'b1) begin
        seen = 1'b1;
        return;
      end
    end
  endtask

  // the core side of a publish: a buffer held for writing, its 16 words written, then the publish pulse
  task automatic publish_prepare();
    int waited;

    @(negedge clk);
    outbuf_wake = 1'b1;
    waited = 0;
    while (!(out_ready === 1'b1 && outbuf_clk_on === 1'b1)) begin
      @(negedge clk);
      waited++;
      if (waited == 2000) begin
        fail_timeout++;
        note("publish time-out", "out_buffer not ready to publish after 2000 clk cycles");
        return;
      end
    end
    for (int w = 0; w < 16; w++) begin
      pass_we = 1'b1;
      pass_word = 4'(w);
      pass_data = 16'($urandom);
      @(negedge clk);
    end
    pass_we = 1'b0;
  endtask

  task automatic publish_commit();
    @(negedge clk);
    if (out_ready === 1'b1 && outbuf_clk_on === 1'b1) begin
      publish = 1'b1;
      publishes++;
      @(negedge clk);
      publish = 1'b0;
    end
    repeat (2) begin
      @(negedge clk);
    end
    outbuf_wake = 1'b0;
  endtask

  task automatic publish_buffer();
    publish_prepare();
    publish_commit();
  endtask

  task automatic tx_program();
    logic seen;

    // a start before anything was published: stale, nothing sent, a single link edge passes
    sync_pulse();
    link_cycles($urandom_range(5, 30));
    repeat (tx_actions) begin
      case ($urandom_range(0, 7))
        0, 1: begin
          publish_buffer();
          link_cycles($urandom_range(0, 30));
        end
        2: begin
          sync_pulse();
          link_cycles($urandom_range(0, 30));
        end
        3: begin
          // publish just before the sync start
          publish_buffer();
          link_cycles($urandom_range(0, 6));
          sync_pulse();
        end
        4: begin
          // publish landing near the end of the output frame
          publish_prepare();
          sync_pulse();
          wait_output_frame(6, seen);
          link_cycles($urandom_range(6, 16));
          publish_commit();
        end
        5: begin
          // a second sync near the end of the output frame: ignored during it, taken after it
          sync_pulse();
          wait_output_frame(6, seen);
          if (seen) begin
            link_cycles($urandom_range(8, 16));
            sync_pulse();
          end
        end
        6: begin
          link_cycles($urandom_range(40, 100));
        end
        default: begin
          // two publishes without a sync: the first buffer is superseded
          publish_buffer();
          link_cycles($urandom_range(0, 10));
          publish_buffer();
        end
      endcase
    end
  endtask

  // openings of the link gate seen by the clk side: link_idle_q is low from the first link edge that passes the link
  // gate through the first edge that it shuts; an opening in which no clk rising edge falls is never seen by
  // u_link_idle_sync, so clk_link_sync does not open for it
  realtime    t_idle_fall = -1.0;
  int         clk_edges_in_opening = 0;

  always @(negedge u_clocks.link_idle_q) begin
    t_idle_fall = $realtime;
    clk_edges_in_opening = 0;
  end

  always @(posedge clk) begin
    clk_edges_in_opening++;
  end

  always @(posedge u_clocks.link_idle_q) begin
    string changed;

    if (checks_on && t_idle_fall >= 0.0 && clk_edges_in_opening == 0) begin
      fail_unseen++;
      changed = "";
      for (int i = 0; i < N_SOURCES; i++) begin
        if (t_changed == t_idle_fall && changed_at_edge[i]) begin
          changed = {changed, (changed == "") ? "" : ", ", source_name[i]};
        end
      end
      note("unseen opening", $sformatf("the link gate passed the link edges from %0.3f ns to %0.3f ns %0s; %0s: %0s",
                                       t_idle_fall, $realtime - link_period_ns, "and no clk edge fell in that time",
                                       "changed at the first of them", (changed == "") ? "no source" : changed));
    end
  end

  always @(posedge olink_frame) begin
    if (checks_on) begin
      frames_sent++;
    end
  end

  // one run from reset at a clk offset against link_clk
  task automatic run_phase(input real offset_ns);
    realtime t0;

    checks_on = 1'b0;
    rst_sys_n = 1'b0;
    rst_link_n = 1'b0;
    rst_xclk_n = 1'b0;
    core_ready = 1'b0;
    sync = 1'b0;
    ilink_frame = 1'b0;
    release_hold = 1'b0;
    link_run = 1'b0;
    clk_run = 1'b0;
    #(2.0 * link_period_ns + 2.0 * clk_period_ns);
    t0 = 100.0 * $ceil($realtime / 100.0) + 100.0;
    #(t0 - $realtime);
    link_run = 1'b1;
    #(offset_ns);
    clk_run = 1'b1;
    link_cycles(6);
    @(posedge clk);
    #(0.3 * clk_period_ns);
    rst_sys_n = 1'b1;
    rst_xclk_n = 1'b1;
    core_ready = 1'b1;
    @(posedge link_clk);
    #(0.3 * link_period_ns);
    rst_link_n = 1'b1;
    link_cycles(12);
    @(negedge clk);
    start_checks();
    fork
      rx_program();
      tx_program();
    join
    link_cycles($rtoi(3000.0 / link_period_ns));
    @(negedge clk);
    checks_on = 1'b0;
    if (src !== gated_q || src !== ref_q || src !== gated_s1) begin
      fail_end_state++;
      note("end of run", $sformatf("after the idle: sources %b, gated %b, references %b", src, gated_q, ref_q));
    end
    if (t_sync_edge > $realtime - 10.0 * clk_period_ns) begin
      fail_end_state++;
      note("end of run", "after the idle: clk_link_sync still runs");
    end
  endtask

  initial begin
    string verdict;
    string shortfall;
    int    total_a;
    int    total_b;
    real   offset_ns;

    void'($value$plusargs("link_period_ns=%f", link_period_ns));
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("min_kind_a=%d", min_kind_a));
    void'($value$plusargs("min_kind_b=%d", min_kind_b));
    void'($value$plusargs("min_source=%d", min_source));
    void'($value$plusargs("min_stopped=%d", min_stopped));
    stopped_literal = $test$plusargs("stopped_literal");
    void'($urandom(seed));
    for (int k = 0; k < KINDS; k++) begin
      kind_count[k] = 0;
      for (int l = 0; l < LAGS; l++) begin
        lag_count[k][l] = 0;
      end
    end
    for (int i = 0; i < N_SOURCES; i++) begin
      source_kind_count[i][0] = 0;
      source_kind_count[i][1] = 0;
    end
    $display("link sync gate: link_clk %0.3f ns, clk %0.3f ns, %0d phases, seed %0d", link_period_ns, clk_period_ns,
             phases, seed);

    for (int p = 0; p < phases; p++) begin
      // offsets on a 10 ps grid across one clk period; the link edges lie on it too, the clk rising edges 5 ps off it
      offset_ns = 0.01 * $floor(100.0 * clk_period_ns * p / phases);
      run_phase(offset_ns);
    end

    total_a = kind_count[KIND_A];
    total_b = kind_count[1] + kind_count[2] + kind_count[3];
    $display("link sync gate: %0d clk edges checked, %0d with clk_link_sync stopped", edges_checked, edges_stopped);
    $display("link sync gate: %0d input frame words driven, %0d output frames, %0d publishes, %0d sync pulses",
             words_driven, frames_sent, publishes, sync_pulses);
    $display("link sync gate: source changes of kind (a) %0d, of kind (b) %0d (%0d, %0d and %0d after 1, 2, %0s)",
             total_a, total_b, kind_count[1], kind_count[2], kind_count[3], "3 or more shut link edges");
    for (int k = 0; k < KINDS; k++) begin
      $display("link sync gate: lag of the gated output after changes of %0s: %0s %0d, %0d, %0d, %0d", kind_text(k),
               "0, 1, 2, 3 or more clk edges", lag_count[k][0], lag_count[k][1], lag_count[k][2], lag_count[k][3]);
    end
    $display("link sync gate: largest lag %0d clk edges", max_lag);
    $display("link sync gate: %0d stopped clk edges with a stage behind its source within the window of a %0s%0s",
             stopped_in_window, "change of kind (b)", stopped_literal ? " (+stopped_literal: failures)" : "");
    for (int i = 0; i < N_SOURCES; i++) begin
      $display("link sync gate: %0s: changes of kind (a) %0d, of kind (b) %0d", source_name[i],
               source_kind_count[i][0], source_kind_count[i][1]);
    end
    $display("link sync gate: word count from the gated synchronizers: %0d changes, %0d values of the %0s",
             word_changes, word_skipped, "free-running copy skipped");

    shortfall = "";
    if (total_a < min_kind_a) begin
      shortfall = {shortfall, $sformatf(", %0d changes of kind (a) < %0d", total_a, min_kind_a)};
    end
    if (total_b < min_kind_b) begin
      shortfall = {shortfall, $sformatf(", %0d changes of kind (b) < %0d", total_b, min_kind_b)};
    end
    for (int i = 0; i < N_SOURCES; i++) begin
      if (source_kind_count[i][0] + source_kind_count[i][1] < min_source) begin
        shortfall = {shortfall, $sformatf(", %0s changed %0d times < %0d", source_name[i],
                                          source_kind_count[i][0] + source_kind_count[i][1], min_source)};
      end
    end
    if (edges_stopped < min_stopped) begin
      shortfall = {shortfall, $sformatf(", %0d clk edges with clk_link_sync stopped < %0d", edges_stopped,
                                        min_stopped)};
    end

    verdict = {$sformatf("%0d link gate openings that no clk edge saw, ", fail_unseen),
               $sformatf("%0d stopped-stage checks failed, ", fail_stopped),
               $sformatf("%0d output checks failed, ", fail_output),
               $sformatf("%0d sequence checks failed, ", fail_sequence),
               $sformatf("%0d outputs ahead of the reference, ", fail_ahead),
               $sformatf("%0d source changes away from a passing link edge, ", fail_source_edge),
               $sformatf("%0d word counts out of order, ", fail_word_order),
               $sformatf("%0d end-of-run mismatches, ", fail_end_state),
               $sformatf("%0d coincident edges, ", fail_coincident),
               $sformatf("%0d bench sampling errors, ", fail_sampling),
               $sformatf("%0d publish time-outs", fail_timeout)};
    if (fail_unseen + fail_stopped + fail_output + fail_sequence + fail_ahead + fail_source_edge + fail_word_order
        + fail_end_state + fail_coincident + fail_sampling + fail_timeout != 0 || shortfall != "") begin
      $display("link sync gate: FAIL: %0s%0s", verdict, shortfall);
      $fatal(1, "link sync gate failed");
    end
    $display("link sync gate: PASS: %0s; kind (a) %0d, kind (b) %0d, largest lag %0d", verdict, total_a, total_b,
             max_lag);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module tracks_tb;

`ifdef ONE_LANE
  localparam int N_LANES = 1;
  localparam string EXPECTED = "build/tracks/expected_1.hex";
`else
  localparam int N_LANES = 2;
  localparam string EXPECTED = "build/tracks/expected_2.hex";
`endif

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  logic [15:0] peak_threshold;
  logic        pow_valid = 1'b0;
  logic [6:0]  pow_bin = '0;
  logic [15:0] pow_value = '0;
  logic [3:0]  pow_axis = '0;
  logic        pow_last = 1'b0;
  logic        peak_valid;
  logic        peaks_done;
  logic [6:0]  peak_bin;
  logic [8:0]  peak_frac;
  logic [15:0] peak_power;
  logic [3:0]  peak_axis;
  logic        peak_ready;
  logic        peak_idle;
  logic        peak_clk_req;

  logic [7:0]  match_window;
  logic [7:0]  retire_frames;
  logic        track_seed_enable;
  logic        seed_cmd_req = 1'b0;
  logic [3:0]  seed_cmd_axis = '0;
  logic [2:0]  seed_cmd_section = '0;
  logic        seed_cmd_retire = 1'b0;
  logic [23:0] seed_cmd_k0 = '0;
  logic        seed_cmd_ack;
  logic [N_LANES-1:0] seed_valid;
  logic [3:0]  seed_slot;
  logic [2:0]  seed_section;
  logic        seed_retire;
  logic [23:0] seed_k0;
  logic [N_LANES-1:0] seed_ack = '0;
  logic        track_event;
  logic        cos_rd_req;
  logic [8:0]  cos_rd_addr;
  logic        cos_rd_ack = 1'b0;
  logic [15:0] cos_rd_data = '0;
  logic        trk_rd_req = 1'b0;
  logic [8:0]  trk_rd_addr = '0;
  logic        trk_rd_ack;
  logic [15:0] trk_rd_data;
  logic        clear_start = 1'b0;
  logic        clear_done;
  logic        track_idle;
  logic        track_clk_req;
  logic        bist_fail;

  peak_search u_peak (
    .clk            (clk),
    .rst_n          (rst_n),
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

  track_assoc #(.N_LANES(N_LANES)) u_track (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .peak_valid       (peak_valid),
    .peaks_done       (peaks_done),
    .peak_bin         (peak_bin),
    .peak_frac        (peak_frac),
    .peak_power       (peak_power),
    .peak_axis        (peak_axis),
    .peak_ready       (peak_ready),
    .match_window     (match_window),
    .retire_frames    (retire_frames),
    .track_seed_enable    (track_seed_enable),
    .seed_cmd_req     (seed_cmd_req),
    .seed_cmd_axis    (seed_cmd_axis),
    .seed_cmd_section (seed_cmd_section),
    .seed_cmd_retire  (seed_cmd_retire),
    .seed_cmd_k0      (seed_cmd_k0),
    .seed_cmd_ack     (seed_cmd_ack),
    .seed_valid       (seed_valid),
    .seed_slot        (seed_slot),
    .seed_section     (seed_section),
    .seed_retire      (seed_retire),
    .seed_k0          (seed_k0),
    .seed_ack         (seed_ack),
    .track_event      (track_event),
    .cos_rd_req       (cos_rd_req),
    .cos_rd_addr      (cos_rd_addr),
    .cos_rd_ack       (cos_rd_ack),
    .cos_rd_data      (cos_rd_data),
    .trk_rd_req       (trk_rd_req),
    .trk_rd_addr      (trk_rd_addr),
    .trk_rd_ack       (trk_rd_ack),
    .trk_rd_data      (trk_rd_data),
    .clear_start      (clear_start),
    .clear_done       (clear_done),
    .track_idle       (track_idle),
    .track_clk_req    (track_clk_req),
    .bist_req         (avs_pkg::BIST_IDLE),
    .bist_sel         (1'b0),
    .bist_fail        (bist_fail)
  );

  logic [31:0] stimulus [0:4095];
  logic [31:0] expected [0:8191];
  logic [15:0] cos_rom [0:256];
  int sp = 0;
  int ep = 0;
  int errors = 0;
  int checks = 0;

  // no control output unknown once reset has acted
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({peak_valid, peaks_done, peak_ready, peak_idle, peak_clk_req, seed_valid, seed_cmd_ack,
                      track_event,
                      cos_rd_req, trk_rd_ack, clear_done, track_idle, track_clk_req})) begin
        $error("control output unknown");
        errors++;
      end
    end
  end

  // peaks seen at the track unit's input
  logic [31:0] peak_log [$];
  int frames_done = 0;

  always @(posedge clk) begin
    if (peak_ready & peak_valid) begin
      peak_log.push_back({6'd0, peak_axis, peak_bin, peak_frac[8:0], 6'd0});
      peak_log.push_back({16'd0, peak_power});
    end
    if (peak_ready & peaks_done & ~peak_valid) begin
      frames_done++;
    end
  end

  // time of the last cosine acknowledge, for the seed latency
  realtime last_cos_ack = 0;
  int cos_acks = 0;

  always @(posedge clk) begin
    if (cos_rd_ack) begin
      last_cos_ack = $realtime;
      cos_acks++;
    end
  end

  // lanes: acknowledge each request after a random delay
  logic [63:0] request_log [$];
  int event_count = 0;

  always @(posedge clk) begin
    if (track_event) begin
      event_count++;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (seed_valid != '0) begin
        int lane;
        if (cos_acks != 0) begin
          expect_word(int'(($realtime - last_cos_ack) / 8.51), 33,
                      "cycles from the second table acknowledge to the seed request");
          cos_acks = 0;
        end
        lane = (seed_valid == 2'b10) ? 1 : 0;
        if ($countones(seed_valid) != 1) begin
          $error("seed_valid %b selects more than one lane", seed_valid);
          errors++;
        end
        repeat ($urandom_range(0, 30)) begin
          @(posedge clk);
          if (seed_valid == '0) begin
            $error("seed request withdrawn before its acknowledge");
            errors++;
          end
        end
        request_log.push_back({4'(lane), seed_slot, 1'b0, seed_section, 3'd0, seed_retire, seed_k0, 24'd0});
        #0.1 seed_ack[lane] = 1'b1;
        @(posedge clk);
        #0.1 seed_ack = '0;
      end
    end
  end

  // cosine table port with a random service delay
  initial begin
    forever begin
      @(posedge clk);
      if (cos_rd_req) begin
        repeat ($urandom_range(0, 4)) @(posedge clk);
        #0.1 cos_rd_ack = 1'b1;
        cos_rd_data = cos_rom[cos_rd_addr];
        @(posedge clk);
        #0.1 cos_rd_ack = 1'b0;
        cos_rd_data = 16'hxxxx;
      end
    end
  end

  // SPI read of the table with its latency checked
  logic sweeping = 1'b0;

  task automatic table_read(input logic [8:0] address, output logic [15:0] data);
    int cycles;
    #0.1 trk_rd_req = 1'b1;
    trk_rd_addr = address;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!trk_rd_ack);
    data = trk_rd_data;
    if (cycles != 5) begin
      $error("table read took %0d edges, expected 5 (acknowledge in the fourth cycle after the request)", cycles);
      errors++;
    end
    #0.1 trk_rd_req = 1'b0;
    trk_rd_addr = 9'h1FF;
  endtask

  // reads at random times while the unit works
  initial begin
    logic [15:0] ignored;
    forever begin
      repeat ($urandom_range(3, 60)) @(posedge clk);
      if (rst_n & ~sweeping) begin
        table_read(9'($urandom_range(0, 511)), ignored);
      end
    end
  end

  task automatic expect_word(input logic [31:0] value, input logic [31:0] reference, input string what);
    checks++;
    if (value !== reference) begin
      $error("%s: got %h, expected %h", what, value, reference);
      errors++;
    end
  endtask

  task automatic check_table(input string what);
    logic [15:0] data;
    sweeping = 1'b1;
    repeat (8) @(posedge clk);
    for (int address = 0; address < 512; address++) begin
      if (address % 4 != 3) begin
        table_read(9'(address), data);
        expect_word({16'd0, data}, expected[ep],
                    $sformatf("%s table word %0d slice %0d", what, address / 4, address % 4));
        ep++;
      end
    end
    sweeping = 1'b0;
  endtask

  task automatic check_requests(input int count, input string what);
    expect_word(request_log.size(), count, {what, " request count"});
    for (int i = 0; i < count; i++) begin
      logic [63:0] r;
      r = request_log.size() > 0 ? request_log.pop_front() : '1;
      expect_word(r[63:60], expected[ep], {what, " lane"});
      expect_word(r[59:56], expected[ep + 1], {what, " slot"});
      expect_word(r[54:52], expected[ep + 2], {what, " section"});
      expect_word(r[48], expected[ep + 3], {what, " retire"});
      if (expected[ep + 3] == 0) begin
        expect_word(r[47:24], expected[ep + 4], {what, " k0"});
      end
      ep += 5;
    end
  endtask

  task automatic run_frame();
    int axis;
    int gaps;
    int peaks;
    int requests;
    int done_before;
    string what;
    axis = stimulus[sp + 1];
    peak_threshold = stimulus[sp + 2][15:0];
    match_window = stimulus[sp + 3][7:0];
    retire_frames = stimulus[sp + 4][7:0];
    track_seed_enable = stimulus[sp + 5][0];
    gaps = stimulus[sp + 6];
    sp += 7;
    what = $sformatf("frame at %0d axis %0d", sp, axis);
    done_before = frames_done;
    event_count = 0;

    // stream of the 128 bins
    for (int k = 0; k < 128; k++) begin
      @(posedge clk);
      #0.1 pow_valid = 1'b1;
      pow_bin = 7'(k);
      pow_value = stimulus[sp + k][15:0];
      pow_axis = 4'(axis);
      pow_last = k == 127;
      if (gaps != 0 && $urandom_range(0, 2) == 0) begin
        @(posedge clk);
        #0.1 pow_valid = 1'b0;
      end
    end
    @(posedge clk);
    #0.1 pow_valid = 1'b0;
    pow_last = 1'b0;
    sp += 128;

    // wait for the frame end to be taken and the unit to settle
    while (frames_done == done_before) @(posedge clk);
    while (!(track_idle & peak_idle)) @(posedge clk);

    peaks = expected[ep];
    ep++;
    expect_word(peak_log.size(), 2 * peaks, {what, " peak count x2"});
    for (int i = 0; i < peaks; i++) begin
      logic [31:0] head;
      logic [31:0] level;
      head = peak_log.size() > 0 ? peak_log.pop_front() : '1;
      level = peak_log.size() > 0 ? peak_log.pop_front() : '1;
      expect_word(head[25:22], axis, {what, " peak axis"});
      expect_word(head[21:15], expected[ep], {what, " peak bin"});
      expect_word(head[14:6], expected[ep + 1], {what, " peak fraction"});
      expect_word(level, expected[ep + 2], {what, " peak power"});
      ep += 3;
    end
    peak_log.delete();
    requests = expected[ep];
    ep++;
    check_requests(requests, what);
    expect_word(event_count, expected[ep], {what, " events"});
    ep++;
    check_table(what);
  endtask

  task automatic run_command();
    string what;
    what = $sformatf("command at %0d", sp);
    @(posedge clk);
    #0.1 seed_cmd_req = 1'b1;
    seed_cmd_axis = stimulus[sp + 1][3:0];
    seed_cmd_section = stimulus[sp + 2][2:0];
    seed_cmd_retire = stimulus[sp + 3][0];
    seed_cmd_k0 = stimulus[sp + 4][23:0];
    sp += 5;
    do @(posedge clk); while (!seed_cmd_ack);
    #0.1 seed_cmd_req = 1'b0;
    while (!track_idle) @(posedge clk);
    expect_word(request_log.size(), 1, {what, " request count"});
    begin
      logic [63:0] r;
      r = request_log.size() > 0 ? request_log.pop_front() : '1;
      expect_word(r[63:60], expected[ep], {what, " lane"});
      expect_word(r[59:56], expected[ep + 1], {what, " slot"});
      expect_word(r[54:52], expected[ep + 2], {what, " section"});
      expect_word(r[48], expected[ep + 3], {what, " retire"});
      if (expected[ep + 3] == 0) begin
        expect_word(r[47:24], expected[ep + 4], {what, " k0"});
      end
      ep += 5;
    end
    check_table(what);
  endtask

  task automatic run_clear(input string what);
    logic [15:0] data;
    int cycles;
    sweeping = 1'b1;
    repeat (8) @(posedge clk);
    #0.1 clear_start = 1'b1;
    @(posedge clk);
    #0.1 clear_start = 1'b0;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!clear_done && cycles < 2000);
    expect_word(cycles, 129, {what, ": cycles from clear_start to clear_done"});
    @(posedge clk);
    for (int address = 0; address < 512; address++) begin
      table_read(9'(address), data);
      expect_word({16'd0, data}, 0, $sformatf("%s word %0d", what, address));
    end
    sweeping = 1'b0;
  endtask

  initial begin
    $readmemh("build/tracks/stimulus.hex", stimulus);
    $readmemh(EXPECTED, expected);
    $readmemh("build/tracks/cos.hex", cos_rom);
    peak_threshold = '0;
    match_window = '0;
    retire_frames = '0;
    track_seed_enable = 1'b0;
    repeat (3) @(posedge clk);
    #0.1 rst_n = 1'b1;
    run_clear("clear after reset");
    while (stimulus[sp] != 32'd15) begin
      if (stimulus[sp] == 32'd1) begin
        run_frame();
      end else if (stimulus[sp] == 32'd2) begin
        run_command();
      end else begin
        $error("bad stimulus kind %h at %0d", stimulus[sp], sp);
        errors++;
        break;
      end
    end
    run_clear("clear at the end");
    $display("tracks bench: %0d checks, %0d errors, %0d words of expected results used", checks, errors, ep);
    if (errors == 0 && ep > 0 && checks > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

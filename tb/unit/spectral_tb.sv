`timescale 1ns/1ps

module spectral_tb;

  localparam int FRAMES = 5;
  localparam int ALL_FRAMES = FRAMES + 1;
  localparam int TICKS = FRAMES * 1024;
  localparam int TICK_PERIOD = 7;
  localparam int BINS = 128;
  localparam int READ_LATENCY = 4;
  localparam int COS_LATENCY_LIMIT = 260;
  localparam int CLEAR_CYCLES_LIMIT = 520;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  // settings
  logic        spec_run = 1'b0;
  logic [15:0] axis_enable = '0;
  logic [3:0]  avg_shift = 4'd3;

  // chain
  logic               cap_valid = 1'b0;
  logic [15:0]        cap_sample = '0;
  logic [3:0]         cap_axis;
  logic               frame_ready;
  logic [3:0]         frame_axis;
  logic               frame_taken;
  logic               cap_rd_en;
  logic [8:0]         cap_rd_addr;
  logic [31:0]        cap_rd_data_q;
  logic               bin_active;
  logic               bin_valid;
  logic [6:0]         bin_index;
  logic signed [15:0] bin_re;
  logic signed [15:0] bin_im;
  logic [4:0]         bin_exp;
  logic [3:0]         bin_axis;
  logic               bin_last;
  logic               pow_valid;
  logic [6:0]         pow_bin;
  logic [15:0]        pow_value;
  logic [3:0]         pow_axis;
  logic               pow_last;
  logic               pow_rd_req = 1'b0;
  logic [10:0]        pow_rd_addr = '0;
  logic               pow_rd_ack;
  logic [15:0]        pow_rd_data;
  logic               cos_rd_req = 1'b0;
  logic [8:0]         cos_rd_addr = '0;
  logic               cos_rd_ack;
  logic [15:0]        cos_rd_data;
  logic               clear_start = 1'b0;
  logic               cap_clear_done;
  logic               fft_clear_done;
  logic               pow_clear_done;
  logic               cap_idle;
  logic               cap_clk_req;
  logic               fft_idle;
  logic               fft_clk_req;
  logic               pow_idle;
  logic               pow_clk_req;
  logic [1:0]         cap_bist_fail;
  logic [1:0]         fft_bist_fail;
  logic [1:0]         pow_bist_fail;

  // vectors from the models
  logic [15:0] stimulus [ALL_FRAMES * 1024];
  logic [3:0]  axes [ALL_FRAMES];
  logic [39:0] expected_bins [ALL_FRAMES * BINS];
  logic [15:0] levels [ALL_FRAMES * BINS];
  logic [15:0] final_values [2048];
  logic [19:0] cos_values [257];

  int errors = 0;
  int checks = 0;
  int bins_seen = 0;
  int levels_seen = 0;
  int frames_of_bins = 0;
  int frames_of_levels = 0;
  int cycle = 0;
  int load_start_cycle [ALL_FRAMES];
  int last_bin_cycle [ALL_FRAMES];
  int last_level_cycle [ALL_FRAMES];
  int cos_reads = 0;
  int cos_latency_max = 0;
  int spi_reads = 0;
  int spi_latency_max = 0;
  bit stop_background = 1'b0;

  spec_capture u_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .spec_run      (spec_run),
    .axis_enable   (axis_enable),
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
    .clear_done    (cap_clear_done),
    .cap_idle      (cap_idle),
    .cap_clk_req   (cap_clk_req),
    .bist_req      ('0),
    .bist_sel      (2'b00),
    .bist_fail     (cap_bist_fail)
  );

  fft_engine u_fft (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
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
    .bist_req      ('0),
    .bist_sel      (2'b00),
    .bist_fail     (fft_bist_fail)
  );

  power_avg u_power (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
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
    .clear_done  (pow_clear_done),
    .pow_idle    (pow_idle),
    .pow_clk_req (pow_clk_req),
    .bist_req    ('0),
    .bist_sel    (2'b00),
    .bist_fail   (pow_bist_fail)
  );

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // bins against the fft model
  always @(posedge clk) begin
    if (rst_n && cap_rd_en && cap_rd_addr == 9'd0 && frames_of_bins < ALL_FRAMES) begin
      load_start_cycle[frames_of_bins] = cycle;
    end
    if (rst_n && bin_valid) begin
      logic [39:0] expected;
      expected = expected_bins[frames_of_bins * BINS + int'(bin_index)];
      check(frames_of_bins < ALL_FRAMES, "bin after the last frame");
      check(int'(bin_index) == bins_seen % BINS, $sformatf("bin index %0d out of order", bin_index));
      check(bin_axis == axes[frames_of_bins], $sformatf("frame %0d bin axis %0d, expected %0d", frames_of_bins, bin_axis, axes[frames_of_bins]));
      check({3'b000, bin_exp} == expected[39:32], $sformatf("frame %0d exponent %0d, expected %0d", frames_of_bins, bin_exp, expected[39:32]));
      check(bin_re == expected[31:16] && bin_im == expected[15:0], $sformatf("frame %0d bin %0d: (%0d, %0d), expected (%0d, %0d)", frames_of_bins, bin_index, bin_re, bin_im, $signed(expected[31:16]), $signed(expected[15:0])));
      check(bin_last == (bin_index == 7'd127), "bin_last");
      bins_seen++;
      if (bin_last) begin
        last_bin_cycle[frames_of_bins] = cycle;
        frames_of_bins++;
      end
    end
  end

  // averaged power against the power model
  always @(posedge clk) begin
    if (rst_n && pow_valid) begin
      int position;
      position = frames_of_levels * BINS + int'(pow_bin);
      check(frames_of_levels < ALL_FRAMES, "power after the last frame");
      check(int'(pow_bin) == levels_seen % BINS, $sformatf("power bin %0d out of order", pow_bin));
      check(pow_axis == axes[frames_of_levels], "power axis");
      check(pow_value == levels[position], $sformatf("frame %0d bin %0d: power %0d, expected %0d", frames_of_levels, pow_bin, pow_value, levels[position]));
      check(pow_last == (pow_bin == 7'd127), "pow_last");
      levels_seen++;
      if (pow_last) begin
        last_level_cycle[frames_of_levels] = cycle;
        frames_of_levels++;
      end
    end
  end

  task automatic send_tick(input logic [15:0] sample);
    cap_valid = 1'b1;
    cap_sample = sample;
    @(negedge clk);
    cap_valid = 1'b0;
    repeat (TICK_PERIOD - 1) @(negedge clk);
  endtask

  task automatic read_power(input int address, output logic [15:0] value);
    int latency;
    @(negedge clk);
    pow_rd_req = 1'b1;
    pow_rd_addr = 11'(address);
    latency = 0;
    do begin
      @(negedge clk);
      latency++;
    end while (!pow_rd_ack && latency < 50);
    check(latency == READ_LATENCY, $sformatf("spi read latency %0d", latency));
    value = pow_rd_data;
    pow_rd_req = 1'b0;
    spi_reads++;
    if (latency > spi_latency_max) begin
      spi_latency_max = latency;
    end
  endtask

  // cosine table reads of track_assoc, all through the run
  initial begin
    int latency;
    int address;
    wait (rst_n);
    while (!stop_background) begin
      repeat ($urandom_range(0, 6)) @(negedge clk);
      address = $urandom_range(0, 256);
      cos_rd_req = 1'b1;
      cos_rd_addr = 9'(address);
      latency = 0;
      do begin
        @(negedge clk);
        latency++;
      end while (!cos_rd_ack && latency < 1000);
      check(cos_rd_ack, "cosine read never answered");
      check({4'h0, cos_rd_data} == cos_values[address], $sformatf("cosine entry %0d: %0d", address, cos_rd_data));
      cos_rd_req = 1'b0;
      cos_reads++;
      if (latency > cos_latency_max) begin
        cos_latency_max = latency;
      end
    end
  end

  // spi reads of axis 9 while later frames stream; axis 9 holds its final values after its own frame
  initial begin
    logic [15:0] value;
    int address;
    wait (frames_of_levels >= 3);
    while (!stop_background) begin
      repeat ($urandom_range(8, 20)) @(negedge clk);
      address = 9 * BINS + $urandom_range(0, BINS - 1);
      read_power(address, value);
      check(value == final_values[address], $sformatf("spi read of %0d during a frame: %0d, expected %0d", address, value, final_values[address]));
    end
  end

  initial begin
    logic [15:0] value;
    string directory;
    int clear_cycles;
    int ticks_sent;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/spectral/vectors";
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/axes.hex"}, axes);
    $readmemh({directory, "/bins.hex"}, expected_bins);
    $readmemh({directory, "/levels.hex"}, levels);
    $readmemh({directory, "/final.hex"}, final_values);
    $readmemh({directory, "/cos.hex"}, cos_values);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // the clear that follows every reset
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    wait (pow_clear_done);
    @(negedge clk);
    axis_enable = 16'h0224;
    spec_run = 1'b1;
    repeat (10) @(negedge clk);

    // one sample a tick
    for (ticks_sent = 0; ticks_sent < TICKS; ticks_sent++) begin
      send_tick(stimulus[ticks_sent]);
    end
    spec_run = 1'b0;

    fork
      begin
        wait (frames_of_levels == FRAMES);
      end
      begin
        repeat (20000) @(negedge clk);
        check(1'b0, "timeout waiting for the last frame");
      end
    join_any
    disable fork;
    stop_background = 1'b1;
    repeat (1100) @(negedge clk);

    // every value against the model's buffers
    for (int address = 0; address < 2048; address++) begin
      read_power(address, value);
      check(value == final_values[address], $sformatf("spi read of %0d: %0d, expected %0d", address, value, final_values[address]));
    end

    // units idle and clocks released
    repeat (2) @(negedge clk);
    check(cap_idle && fft_idle && pow_idle, $sformatf("units not idle after the frames: capture %0d fft %0d power %0d", cap_idle, fft_idle, pow_idle));
    check(!cap_clk_req && !fft_clk_req && !pow_clk_req, "clock requests high while idle");

    // clear: a read while clearing returns zero, every value is zero afterwards
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    check(cap_clear_done && fft_clear_done, "capture and fft clear_done");
    read_power(9 * BINS + 37, value);
    check(value == 16'd0, "read while clearing");
    clear_cycles = 6;
    while (!pow_clear_done && clear_cycles < CLEAR_CYCLES_LIMIT) begin
      @(negedge clk);
      clear_cycles++;
    end
    check(pow_clear_done, "power clear_done");
    for (int address = 0; address < 2048; address += 7) begin
      read_power(address, value);
      check(value == 16'd0, $sformatf("value %0d after clear: %0d", address, value));
    end

    // restart: a clear and a stop in the middle of frames, then one whole frame from its first tick
    axis_enable = 16'h0004;
    spec_run = 1'b1;
    repeat (10) @(negedge clk);
    for (int tick = 0; tick < 300; tick++) begin
      send_tick(16'(tick * 97));
    end
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    wait (pow_clear_done);
    for (int tick = 0; tick < 200; tick++) begin
      send_tick(16'(tick * 31));
    end
    spec_run = 1'b0;
    for (int tick = 0; tick < 20; tick++) begin
      send_tick(16'h7FFF);
    end
    check(cap_idle, "capture not idle after SPEC_RUN fell");
    spec_run = 1'b1;
    repeat (3) @(negedge clk);
    for (int tick = 0; tick < 1024; tick++) begin
      send_tick(stimulus[FRAMES * 1024 + tick]);
    end
    spec_run = 1'b0;
    fork
      begin
        wait (frames_of_levels == ALL_FRAMES);
      end
      begin
        repeat (20000) @(negedge clk);
        check(1'b0, "timeout waiting for the frame after the restart");
      end
    join_any
    disable fork;
    repeat (10) @(negedge clk);
    for (int address = 0; address < 2048; address += 5) begin
      read_power(address, value);
      check(value == ((address >> 7) == 2 ? levels[FRAMES * BINS + (address & 127)] : 16'd0), $sformatf("value %0d after the restart: %0d", address, value));
    end

    for (int frame = 0; frame < ALL_FRAMES; frame++) begin
      $display("frame %0d axis %0d: load start to last bin %0d cycles, to last power value %0d cycles", frame, axes[frame], last_bin_cycle[frame] - load_start_cycle[frame], last_level_cycle[frame] - load_start_cycle[frame]);
    end
    $display("bins %0d, power values %0d, spi reads %0d (latency %0d), cosine reads %0d (latency at most %0d), clear %0d cycles", bins_seen, levels_seen, spi_reads, spi_latency_max, cos_reads, cos_latency_max, clear_cycles);
    check(bins_seen == ALL_FRAMES * BINS, "bin count");
    check(levels_seen == ALL_FRAMES * BINS, "power value count");
    check(cos_latency_max <= COS_LATENCY_LIMIT, "cosine read latency");
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #4ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

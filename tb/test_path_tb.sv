`timescale 1ns/1ps

// Test-mode path of the SRAM wrappers, on the whole chip (avs_chip, one lane or, with AVS_TWO_LANES, two)
//
// Release 2.2 gives each SRAM wrapper's read-data register a path from the macro's input pins in test mode (the
// test-mode path that the production test chapter proposes: Production test: scan patterns and fault coverage,
// Results): with test_mode high the register loads at every clk edge a test word
// made of the address, write data and enables as they reach the macro; with test_mode low it loads the macro's output
// after a read, as before. This bench checks that path and that function in every wrapper of the chip: the track
// table (sram_1p_256x48), the capture and power buffers (sram_1p_512x32), the FFT banks and the lanes' context
// memories (sram_2p_256x32). The release RTL has no such path, and the bench fails on it.
//
// Unlike the chip testbench, this bench reaches inside the design. Scan is not in the RTL, so the values that a scan
// load would set at the wrappers' inputs are forced onto them by hierarchical force (one probe module a wrapper gives
// the values: test_path_probe_1p, test_path_probe_2p), and so are the macro enables inside a wrapper while a capture
// needs them high: the wrapper holds them low in test mode, so only a force shows that each reaches its bit of the
// test word. The registers are read by hierarchical reference. rst_n is held low for the whole run, which keeps every
// root clock gate open (their enable flops are set by reset) and the memory test controller idle; the wrappers have
// no reset. scan_en stays low: every clk edge in test mode is a capture. Since it reaches inside, the bench cannot run
// in the sign-off command's mutant check, which simulates a flattened netlist that keeps no internal names; it runs
// as the project's check (make test-path, tests/test_path.mk).
//
// Sequence, all wrappers side by side:
//   1. function mode: write a fixed word, read it back, check that each register took it and then holds it;
//   2. test mode: 32 captures with forced inputs, each register checked after every capture (probes' captures());
//   3. function mode: a second write and read of another word, checked as in 1;
//   4. test mode: one capture with the enables as the wrapper drives them, checked;
//   5. function mode without a read: each register must keep the word of step 4 while the macro's output holds the
//      word of step 3.
// Then each probe checks that every bit of each test word was seen at 0 and at 1 and every two bits of a word
// differed in some capture, so a test word with a bit inverted, stuck or exchanged with another fails the run.
// Every mismatch is an $error. The run ends with "BENCH PASS" and the count of checks, or "BENCH FAIL" and $fatal.
//
// Plusargs: +period_ns=P, the clk period (default 8.51).
module test_path_tb;

`ifdef AVS_TWO_LANES
  localparam int LANES = 2;
`else
  localparam int LANES = 1;
`endif
  localparam real DEADLINE_NS = 100000.0;

  // the inputs' random sequences and the words of the two function-mode rounds
  // Every wrapper of one kind gets the same inputs at the same edges: the two context memories of a lane share their
  // addresses and enables, the power buffers their address, write enable and data, the capture buffers their data,
  // and all two-port wrappers the memory test request, so a force onto one of them may reach the other.
  localparam logic [31:0] STIMULUS_1P_48 = 32'h1F2E_3D4C;
  localparam logic [31:0] STIMULUS_1P_32 = 32'h5B6A_7988;
  localparam logic [31:0] STIMULUS_2P = 32'h9706_A5B4;
  localparam logic [47:0] WORD_48 [2] = '{48'h3C96_A517_E24B, 48'hC369_5AE8_1DB4};
  localparam logic [31:0] WORD_32 [2] = '{32'h6D2B_94F1, 32'h92D4_6B0E};
  localparam logic [7:0] ADDRESS_8 [2] = '{8'h3A, 8'hC5};
  localparam logic [8:0] ADDRESS_9 [2] = '{9'h0B6, 9'h149};

  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire [3:0] scan_out;
  wire olink_frame;
  wire [15:0] olink_data;
  wire spi_miso;
  wire irq;
  real period_ns = 8.51;

  avs_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_clk    (link_clk),
    .ilink_frame (1'b0),
    .ilink_data  (16'h0000),
    .olink_frame (olink_frame),
    .olink_data  (olink_data),
    .sync        (1'b0),
    .spi_sclk    (1'b0),
    .spi_csn     (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("test path: clk period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always #10.0 link_clk = ~link_clk;

  // one probe a wrapper, forced onto the wrapper's inputs, and onto its macro enables while force_enables is high
`define TEST_PATH_ONE_PORT(PROBE, PATH) \
  initial begin \
    force PATH.req = PROBE.req; \
    force PATH.we = PROBE.we; \
    force PATH.addr = PROBE.addr; \
    force PATH.din = PROBE.din; \
  end \
  always @(PROBE.force_enables) begin \
    if (PROBE.force_enables) begin \
      force PATH.men = PROBE.men; \
      force PATH.wen = PROBE.wen; \
      force PATH.ren = PROBE.ren; \
    end else begin \
      release PATH.men; \
      release PATH.wen; \
      release PATH.ren; \
    end \
  end

`define TEST_PATH_TWO_PORT(PROBE, PATH) \
  initial begin \
    force PATH.a_ren = PROBE.a_ren; \
    force PATH.a_addr = PROBE.a_addr; \
    force PATH.b_wen = PROBE.b_wen; \
    force PATH.b_addr = PROBE.b_addr; \
    force PATH.b_din = PROBE.b_din; \
    force PATH.bist_sel = PROBE.bist_sel; \
    force PATH.bist_req = PROBE.bist_req; \
  end \
  always @(PROBE.force_enables) begin \
    if (PROBE.force_enables) begin \
      force PATH.a_men = PROBE.a_men; \
      force PATH.b_men = PROBE.b_men; \
    end else begin \
      release PATH.a_men; \
      release PATH.b_men; \
    end \
  end

  test_path_probe_1p #(.NAME("track table"), .STIMULUS(STIMULUS_1P_48), .DW(48), .AW(8)) p_track (
    .clk    (clk),
    .dout_q (dut.u_core.u_track.u_table.dout_q)
  );
  `TEST_PATH_ONE_PORT(p_track, dut.u_core.u_track.u_table)

  test_path_probe_1p #(.NAME("capture buffer 0"), .STIMULUS(STIMULUS_1P_32), .DW(32), .AW(9)) p_capture0 (
    .clk    (clk),
    .dout_q (dut.u_core.u_capture.u_buf0.dout_q)
  );
  `TEST_PATH_ONE_PORT(p_capture0, dut.u_core.u_capture.u_buf0)

  test_path_probe_1p #(.NAME("capture buffer 1"), .STIMULUS(STIMULUS_1P_32), .DW(32), .AW(9)) p_capture1 (
    .clk    (clk),
    .dout_q (dut.u_core.u_capture.u_buf1.dout_q)
  );
  `TEST_PATH_ONE_PORT(p_capture1, dut.u_core.u_capture.u_buf1)

  test_path_probe_1p #(.NAME("power buffer 0"), .STIMULUS(STIMULUS_1P_32), .DW(32), .AW(9)) p_power0 (
    .clk    (clk),
    .dout_q (dut.u_core.u_power.u_buf0.dout_q)
  );
  `TEST_PATH_ONE_PORT(p_power0, dut.u_core.u_power.u_buf0)

  test_path_probe_1p #(.NAME("power buffer 1"), .STIMULUS(STIMULUS_1P_32), .DW(32), .AW(9)) p_power1 (
    .clk    (clk),
    .dout_q (dut.u_core.u_power.u_buf1.dout_q)
  );
  `TEST_PATH_ONE_PORT(p_power1, dut.u_core.u_power.u_buf1)

  test_path_probe_2p #(.NAME("FFT bank 0"), .STIMULUS(STIMULUS_2P)) p_fft0 (
    .clk      (clk),
    .a_dout_q (dut.u_core.u_fft.u_bank0.a_dout_q),
    .b_dout_q (dut.u_core.u_fft.u_bank0.b_dout_q)
  );
  `TEST_PATH_TWO_PORT(p_fft0, dut.u_core.u_fft.u_bank0)

  test_path_probe_2p #(.NAME("FFT bank 1"), .STIMULUS(STIMULUS_2P)) p_fft1 (
    .clk      (clk),
    .a_dout_q (dut.u_core.u_fft.u_bank1.a_dout_q),
    .b_dout_q (dut.u_core.u_fft.u_bank1.b_dout_q)
  );
  `TEST_PATH_TWO_PORT(p_fft1, dut.u_core.u_fft.u_bank1)

  test_path_probe_2p #(.NAME("lane 0 context A"), .STIMULUS(STIMULUS_2P)) p_lane0_a (
    .clk      (clk),
    .a_dout_q (dut.u_core.u_lane0.u_ctx_a.a_dout_q),
    .b_dout_q (dut.u_core.u_lane0.u_ctx_a.b_dout_q)
  );
  `TEST_PATH_TWO_PORT(p_lane0_a, dut.u_core.u_lane0.u_ctx_a)

  test_path_probe_2p #(.NAME("lane 0 context B"), .STIMULUS(STIMULUS_2P)) p_lane0_b (
    .clk      (clk),
    .a_dout_q (dut.u_core.u_lane0.u_ctx_b.a_dout_q),
    .b_dout_q (dut.u_core.u_lane0.u_ctx_b.b_dout_q)
  );
  `TEST_PATH_TWO_PORT(p_lane0_b, dut.u_core.u_lane0.u_ctx_b)

`ifdef AVS_TWO_LANES
  test_path_probe_2p #(.NAME("lane 1 context A"), .STIMULUS(STIMULUS_2P)) p_lane1_a (
    .clk      (clk),
    .a_dout_q (dut.u_core.g_lane1.u_lane1.u_ctx_a.a_dout_q),
    .b_dout_q (dut.u_core.g_lane1.u_lane1.u_ctx_a.b_dout_q)
  );
  `TEST_PATH_TWO_PORT(p_lane1_a, dut.u_core.g_lane1.u_lane1.u_ctx_a)

  test_path_probe_2p #(.NAME("lane 1 context B"), .STIMULUS(STIMULUS_2P)) p_lane1_b (
    .clk      (clk),
    .a_dout_q (dut.u_core.g_lane1.u_lane1.u_ctx_b.a_dout_q),
    .b_dout_q (dut.u_core.g_lane1.u_lane1.u_ctx_b.b_dout_q)
  );
  `TEST_PATH_TWO_PORT(p_lane1_b, dut.u_core.g_lane1.u_lane1.u_ctx_b)
`endif

  // the words that the released capture leaves in each register
  logic [47:0] track_word;
  logic [31:0] capture0_word;
  logic [31:0] capture1_word;
  logic [31:0] power0_word;
  logic [31:0] power1_word;
  logic [31:0] fft0_a_word;
  logic [31:0] fft0_b_word;
  logic [31:0] fft1_a_word;
  logic [31:0] fft1_b_word;
  logic [31:0] lane0_a_a_word;
  logic [31:0] lane0_a_b_word;
  logic [31:0] lane0_b_a_word;
  logic [31:0] lane0_b_b_word;
  logic [31:0] lane1_a_a_word;
  logic [31:0] lane1_a_b_word;
  logic [31:0] lane1_b_a_word;
  logic [31:0] lane1_b_b_word;
  int errors;
  int checks;
  int captures_checked;

  initial begin
    $display("test path: lanes %0d, wrappers %0d", LANES, LANES > 1 ? 11 : 9);
    // a falling edge of rst_n before the first clk edge, so that every asynchronous reset acts at once
    #1.0;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);

    for (int round = 0; round < 2; round++) begin
      // 1. and 3. function mode: write, read, hold
      fork
        p_track.function_round(ADDRESS_8[round], WORD_48[round]);
        p_capture0.function_round(ADDRESS_9[round], WORD_32[round]);
        p_capture1.function_round(ADDRESS_9[round], WORD_32[round]);
        p_power0.function_round(ADDRESS_9[round], WORD_32[round]);
        p_power1.function_round(ADDRESS_9[round], WORD_32[round]);
        p_fft0.function_round(ADDRESS_8[round], WORD_32[round]);
        p_fft1.function_round(ADDRESS_8[round], WORD_32[round]);
        p_lane0_a.function_round(ADDRESS_8[round], WORD_32[round]);
        p_lane0_b.function_round(ADDRESS_8[round], WORD_32[round]);
`ifdef AVS_TWO_LANES
        p_lane1_a.function_round(ADDRESS_8[round], WORD_32[round]);
        p_lane1_b.function_round(ADDRESS_8[round], WORD_32[round]);
`endif
      join
      @(negedge clk);
      test_mode = 1'b1;
      if (round == 0) begin
        // 2. test mode: captures with forced inputs
        fork
          p_track.captures();
          p_capture0.captures();
          p_capture1.captures();
          p_power0.captures();
          p_power1.captures();
          p_fft0.captures();
          p_fft1.captures();
          p_lane0_a.captures();
          p_lane0_b.captures();
`ifdef AVS_TWO_LANES
          p_lane1_a.captures();
          p_lane1_b.captures();
`endif
        join
        @(negedge clk);
        test_mode = 1'b0;
      end
    end

    // 4. test mode: one capture with the enables as the wrappers drive them
    fork
      p_track.released_capture(WORD_48[1], track_word);
      p_capture0.released_capture(WORD_32[1], capture0_word);
      p_capture1.released_capture(WORD_32[1], capture1_word);
      p_power0.released_capture(WORD_32[1], power0_word);
      p_power1.released_capture(WORD_32[1], power1_word);
      p_fft0.released_capture(WORD_32[1], fft0_a_word, fft0_b_word);
      p_fft1.released_capture(WORD_32[1], fft1_a_word, fft1_b_word);
      p_lane0_a.released_capture(WORD_32[1], lane0_a_a_word, lane0_a_b_word);
      p_lane0_b.released_capture(WORD_32[1], lane0_b_a_word, lane0_b_b_word);
`ifdef AVS_TWO_LANES
      p_lane1_a.released_capture(WORD_32[1], lane1_a_a_word, lane1_a_b_word);
      p_lane1_b.released_capture(WORD_32[1], lane1_b_a_word, lane1_b_b_word);
`endif
    join
    test_mode = 1'b0;

    // 5. function mode without a read: the registers keep the words of the capture
    fork
      p_track.hold(track_word);
      p_capture0.hold(capture0_word);
      p_capture1.hold(capture1_word);
      p_power0.hold(power0_word);
      p_power1.hold(power1_word);
      p_fft0.hold(fft0_a_word, fft0_b_word);
      p_fft1.hold(fft1_a_word, fft1_b_word);
      p_lane0_a.hold(lane0_a_a_word, lane0_a_b_word);
      p_lane0_b.hold(lane0_b_a_word, lane0_b_b_word);
`ifdef AVS_TWO_LANES
      p_lane1_a.hold(lane1_a_a_word, lane1_a_b_word);
      p_lane1_b.hold(lane1_b_a_word, lane1_b_b_word);
`endif
    join

    p_track.check_coverage();
    p_capture0.check_coverage();
    p_capture1.check_coverage();
    p_power0.check_coverage();
    p_power1.check_coverage();
    p_fft0.check_coverage();
    p_fft1.check_coverage();
    p_lane0_a.check_coverage();
    p_lane0_b.check_coverage();
`ifdef AVS_TWO_LANES
    p_lane1_a.check_coverage();
    p_lane1_b.check_coverage();
`endif

    errors = p_track.errors + p_capture0.errors + p_capture1.errors + p_power0.errors + p_power1.errors
             + p_fft0.errors + p_fft1.errors + p_lane0_a.errors + p_lane0_b.errors;
    checks = p_track.checks + p_capture0.checks + p_capture1.checks + p_power0.checks + p_power1.checks
             + p_fft0.checks + p_fft1.checks + p_lane0_a.checks + p_lane0_b.checks;
    captures_checked = p_track.captures_checked + p_capture0.captures_checked + p_capture1.captures_checked
                       + p_power0.captures_checked + p_power1.captures_checked + p_fft0.captures_checked
                       + p_fft1.captures_checked + p_lane0_a.captures_checked + p_lane0_b.captures_checked;
`ifdef AVS_TWO_LANES
    errors += p_lane1_a.errors + p_lane1_b.errors;
    checks += p_lane1_a.checks + p_lane1_b.checks;
    captures_checked += p_lane1_a.captures_checked + p_lane1_b.captures_checked;
`endif
    $display("test path: %0d register checks, %0d captures checked, %0d mismatches", checks, captures_checked,
             errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "test path: %0d mismatches", errors);
    end
  end

  initial begin
    #(DEADLINE_NS);
    $display("BENCH FAIL");
    $fatal(1, "test path: the run did not end within %0.0f ns", DEADLINE_NS);
  end

endmodule

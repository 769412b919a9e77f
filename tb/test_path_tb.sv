`timescale 1ns/1ps

// Test-mode path of the SRAM wrappers, on the whole chip (avs_chip, one lane or, with AVS_TWO_LANES, two)
//
// Release 2.2 gives each SRAM wrapper's read-data register a path from the macro's input pins in test mode (the
// test-mode path that the production test chapter proposes: Production test: scan patterns and fault coverage,
// Results), taken only when test_mode and the wrapper's memory test flag bist_en_q are both 1: then the register loads
// at every clk edge a test word made of the address, write data and enables as they reach the macro. With the flag at
// 0 in test mode the register holds, so that a tick run in test mode keeps the word that the last read left; in
// function mode it loads the macro's output after a read (a function read, or with the flag at 1 a memory test read),
// as in release 2.1. This bench checks that path and that function in every wrapper of the chip: the track table
// (sram_1p_256x48), the capture and power buffers (sram_1p_512x32), the FFT banks and the lanes' context memories
// (sram_2p_256x32). The release RTL has no such path, and the bench fails on it.
//
// Unlike the chip testbench, this bench reaches inside the design. Scan is not in the RTL, so the values that a scan
// load would set at the wrappers' inputs are forced onto them by hierarchical force (one probe module a wrapper gives
// the values: test_path_probe_1p, test_path_probe_2p). That includes the flag: a scan load sets bist_en_q through the
// chain, and here each wrapper's bist_sel and bist_req inputs are forced with bist_sel = 1 and bist_req.en = 1 one
// edge before the edges that need the flag, which the wrapper registers into bist_en_q (the flag is not forced
// itself). bist_req is one net into every wrapper, so all probes drive the same request at the same edges, which the
// bench checks at every rising edge. The macro enables inside a wrapper are forced while a capture needs them high
// (the wrapper holds them low in test mode, so only a force shows that each reaches its bit of the test word), and the
// macro's outputs while a hold check needs them to change. The registers are read by hierarchical reference. rst_n is
// held low for the whole run, which keeps every root clock gate open (their enable flops are set by reset) and the
// memory test controller idle; the wrappers have no reset. scan_en stays low: every clk edge in test mode is a
// capture. Since it reaches inside, the bench cannot run in the sign-off command's mutant check, which simulates a
// flattened netlist that keeps no internal names; it runs as the project's check (make test-path,
// tests/test_path.mk).
//
// Sequence, all wrappers side by side:
//   1. function mode, flag 0: write a fixed word, read it back, check that each register took it and then holds it;
//   2. function mode, flag 1 (a memory test): write another word, set the flag, check that each register holds while
//      the inputs and the macro's output change, then two memory test reads of that word (port A, then port B of the
//      two-port wrappers), each register checked to load it one edge after its read;
//   3. test mode: an edge with the flag at 0, an edge that sets it, 32 captures with forced inputs and the flag at 1,
//      each register checked after every capture (probes' captures()), and a capture at whose edge the flag falls;
//   4. test mode, flag 0: each register must hold for six edges while the inputs and the macro's output change;
//   5. function mode: a third word written and read, checked as in 1;
//   6. test mode: an edge with the flag at 0 (each register keeps the word of step 5), an edge that sets it, and one
//      capture with the enables as the wrapper drives them, checked;
//   7. function mode without a read: each register must keep the word of step 6 while the macro's output holds the
//      word of step 5.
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
  // the memory test round: one address for all wrappers, since bist_req is one net (the 256-word macros take its low
  // eight bits), and its words
  localparam logic [8:0] MEMORY_TEST_ADDRESS = 9'h05D;
  localparam logic [47:0] MEMORY_TEST_WORD_48 = 48'h5A0F_C3E1_7B24;
  localparam logic [31:0] MEMORY_TEST_WORD_32 = 32'hA50F_3CD2;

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

  // one probe a wrapper, forced onto the wrapper's inputs, onto its macro enables while force_enables is high, and
  // onto its macro's outputs while force_output is high
`define TEST_PATH_ONE_PORT(PROBE, PATH) \
  initial begin \
    force PATH.req = PROBE.req; \
    force PATH.we = PROBE.we; \
    force PATH.addr = PROBE.addr; \
    force PATH.din = PROBE.din; \
    force PATH.bist_sel = PROBE.bist_sel; \
    force PATH.bist_req = PROBE.bist_req; \
  end \
  always @(PROBE.force_output) begin \
    if (PROBE.force_output) begin \
      force PATH.dout = PROBE.dout_forced; \
    end else begin \
      release PATH.dout; \
    end \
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
  always @(PROBE.force_output) begin \
    if (PROBE.force_output) begin \
      force PATH.a_dout = PROBE.a_dout_forced; \
      force PATH.b_dout = PROBE.b_dout_forced; \
    end else begin \
      release PATH.a_dout; \
      release PATH.b_dout; \
    end \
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

  int errors;
  int checks;
  int captures_checked;
  int request_errors = 0;

  // bist_req is one net into every wrapper: every probe must drive the same request at every edge
`ifdef AVS_TWO_LANES
  localparam int PROBES = 11;
`else
  localparam int PROBES = 9;
`endif
  avs_pkg::bist_req_t requests [PROBES];
  assign requests[0] = p_track.bist_req;
  assign requests[1] = p_capture0.bist_req;
  assign requests[2] = p_capture1.bist_req;
  assign requests[3] = p_power0.bist_req;
  assign requests[4] = p_power1.bist_req;
  assign requests[5] = p_fft0.bist_req;
  assign requests[6] = p_fft1.bist_req;
  assign requests[7] = p_lane0_a.bist_req;
  assign requests[8] = p_lane0_b.bist_req;
`ifdef AVS_TWO_LANES
  assign requests[9] = p_lane1_a.bist_req;
  assign requests[10] = p_lane1_b.bist_req;
`endif

  always @(posedge clk) begin
    for (int i = 1; i < PROBES; i++) begin
      if (requests[i] !== requests[0]) begin
        request_errors++;
        $error("bench: probe %0d drives the memory test request 0x%0h, probe 0 drives 0x%0h", i, requests[i],
               requests[0]);
      end
    end
  end

  initial begin
    $display("test path: lanes %0d, wrappers %0d", LANES, LANES > 1 ? 11 : 9);
    // a falling edge of rst_n before the first clk edge, so that every asynchronous reset acts at once
    #1.0;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);

    for (int round = 0; round < 2; round++) begin
      // 1. and 5. function mode: write, read, hold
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
      if (round == 0) begin
        // 2. function mode with the memory test flag at 1: no load without a read, a load after a memory test read
        fork
          p_track.memory_test_round(MEMORY_TEST_ADDRESS, MEMORY_TEST_WORD_48);
          p_capture0.memory_test_round(MEMORY_TEST_ADDRESS, MEMORY_TEST_WORD_32);
          p_capture1.memory_test_round(MEMORY_TEST_ADDRESS, MEMORY_TEST_WORD_32);
          p_power0.memory_test_round(MEMORY_TEST_ADDRESS, MEMORY_TEST_WORD_32);
          p_power1.memory_test_round(MEMORY_TEST_ADDRESS, MEMORY_TEST_WORD_32);
          p_fft0.memory_test_round(MEMORY_TEST_ADDRESS, MEMORY_TEST_WORD_32);
          p_fft1.memory_test_round(MEMORY_TEST_ADDRESS, MEMORY_TEST_WORD_32);
          p_lane0_a.memory_test_round(MEMORY_TEST_ADDRESS, MEMORY_TEST_WORD_32);
          p_lane0_b.memory_test_round(MEMORY_TEST_ADDRESS, MEMORY_TEST_WORD_32);
`ifdef AVS_TWO_LANES
          p_lane1_a.memory_test_round(MEMORY_TEST_ADDRESS, MEMORY_TEST_WORD_32);
          p_lane1_b.memory_test_round(MEMORY_TEST_ADDRESS, MEMORY_TEST_WORD_32);
`endif
        join
      end
      test_mode = 1'b1;
      if (round == 0) begin
        // 3. test mode: captures with forced inputs and the flag at 1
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
        // 4. test mode with the flag at 0: the registers hold while the inputs and the macro's outputs change
        fork
          p_track.test_mode_hold();
          p_capture0.test_mode_hold();
          p_capture1.test_mode_hold();
          p_power0.test_mode_hold();
          p_power1.test_mode_hold();
          p_fft0.test_mode_hold();
          p_fft1.test_mode_hold();
          p_lane0_a.test_mode_hold();
          p_lane0_b.test_mode_hold();
`ifdef AVS_TWO_LANES
          p_lane1_a.test_mode_hold();
          p_lane1_b.test_mode_hold();
`endif
        join
        test_mode = 1'b0;
      end
    end

    // 6. test mode: an edge with the flag at 0, then one capture with the enables as the wrappers drive them
    fork
      p_track.released_capture(WORD_48[1]);
      p_capture0.released_capture(WORD_32[1]);
      p_capture1.released_capture(WORD_32[1]);
      p_power0.released_capture(WORD_32[1]);
      p_power1.released_capture(WORD_32[1]);
      p_fft0.released_capture(WORD_32[1]);
      p_fft1.released_capture(WORD_32[1]);
      p_lane0_a.released_capture(WORD_32[1]);
      p_lane0_b.released_capture(WORD_32[1]);
`ifdef AVS_TWO_LANES
      p_lane1_a.released_capture(WORD_32[1]);
      p_lane1_b.released_capture(WORD_32[1]);
`endif
    join
    test_mode = 1'b0;

    // 7. function mode without a read: the registers keep the words of the capture
    fork
      p_track.hold();
      p_capture0.hold();
      p_capture1.hold();
      p_power0.hold();
      p_power1.hold();
      p_fft0.hold();
      p_fft1.hold();
      p_lane0_a.hold();
      p_lane0_b.hold();
`ifdef AVS_TWO_LANES
      p_lane1_a.hold();
      p_lane1_b.hold();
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

    errors = request_errors + p_track.errors + p_capture0.errors + p_capture1.errors + p_power0.errors + p_power1.errors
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

`timescale 1ns/1ps

// Memory test cases at the chip's pins, with a stuck bit in one SRAM macro's simulation model.
//
// The run resets the chip, waits for the core to be ready, starts the memory test over SPI (MBIST_CONTROL.START),
// polls STATUS until MBIST_DONE and reads MBIST_RESULT, in the order of the sequence in the Monsoon-AVS integration
// notes (Memory test).
// Unlike the chip testbench, this bench reaches inside the design, for two things only:
// - the stuck bit: one bit of one word of one macro's memory array (the kit's behavioural model of the macro) is held
//   at a stuck value from the falling edge of clk, so every read at the next rising edge sees it, whatever the test
//   wrote; the bench counts how often a write of the test had to be undone while the test ran;
// - the length: the clk edge at which the controller leaves its idle state (the accepted start, STATUS.MBIST_BUSY
//   rises) and the clk edge at which its done flag rises (STATUS.MBIST_DONE), both sampled on the falling edge of clk.
//
// Plusargs:
//   +expect_cycles=N   the documented length of the test in clk cycles; required
//   +macro_bit=N       the MBIST_RESULT bit of the macro that gets the stuck bit; absent for the clean run
//   +stuck_word=W      the word of that macro's array; +stuck_data_bit=B the bit of that word; +stuck_value=V 0 or 1
//   +expect_bit=N      the bit expected in MBIST_RESULT; the default is macro_bit, and the clean run expects 0
//   +expect_clean      expect MBIST_RESULT = 0 even with a stuck bit (a bad input of the clean-run check)
//   +no_inject         name the macro but hold no bit (a bad input of the injection check)
// The run ends with "mbist case: PASS" and $finish, or with "mbist case: FAIL" and $fatal.
module mbist_cases_tb;

  import avs_tb_pkg::*;

`ifdef AVS_TWO_LANES
  localparam int LANES = 2;
`else
  localparam int LANES = 1;
`endif

  localparam real RESET_LOW_NS = 200.0;
  localparam real DEADLINE_NS = 2.0e6;

  // the macros by MBIST_RESULT bit (Monsoon-AVS integration notes: Memory test, the table of MBIST_RESULT bits)
  localparam int MACROS = 11;
  localparam string MACRO_NAME [MACROS] = '{
    "lane 0 context A", "lane 0 context B", "lane 1 context A", "lane 1 context B", "FFT bank 0", "FFT bank 1",
    "capture buffer 0", "capture buffer 1", "power buffer 0", "power buffer 1", "track table"
  };
  localparam string MACRO_PATH [MACROS] = '{
    "u_core.u_lane0.u_ctx_a.u_sram", "u_core.u_lane0.u_ctx_b.u_sram", "u_core.g_lane1.u_lane1.u_ctx_a.u_sram",
    "u_core.g_lane1.u_lane1.u_ctx_b.u_sram", "u_core.u_fft.u_bank0.u_sram", "u_core.u_fft.u_bank1.u_sram",
    "u_core.u_capture.u_buf0.u_sram", "u_core.u_capture.u_buf1.u_sram", "u_core.u_power.u_buf0.u_sram",
    "u_core.u_power.u_buf1.u_sram", "u_core.u_track.u_table.u_sram"
  };
  localparam int MACRO_WORDS [MACROS] = '{256, 256, 256, 256, 256, 256, 512, 512, 512, 512, 256};
  localparam int MACRO_BITS [MACROS] = '{32, 32, 32, 32, 32, 32, 32, 32, 32, 32, 48};

  // chip ports
  logic clk;
  logic rst_n;
  logic link_clk;
  wire [3:0] scan_out;
  wire olink_frame;
  wire [15:0] olink_data;
  wire spi_sclk;
  wire spi_csn;
  wire spi_mosi;
  wire spi_miso;
  wire irq;

  // inputs held idle: no input frame, no sync, function mode
  avs_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_clk    (link_clk),
    .ilink_frame (1'b0),
    .ilink_data  (16'h0000),
    .olink_frame (olink_frame),
    .olink_data  (olink_data),
    .sync        (1'b0),
    .spi_sclk    (spi_sclk),
    .spi_csn     (spi_csn),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'b0000),
    .scan_out    (scan_out)
  );

  spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_csn  (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    link_clk = 1'b0;
    #(3.0);
    forever begin
      #(LINK_PERIOD_NS / 2.0);
      link_clk = ~link_clk;
    end
  end

  // case settings
  int expect_cycles = -1;
  int macro_bit = -1;
  int stuck_word = -1;
  int stuck_data_bit = -1;
  int stuck_value = -1;
  int expect_bit = -1;
  bit expect_clean = 1'b0;
  bit inject = 1'b0;

  // checks and verdict
  int checks_run = 0;
  int checks_failed = 0;
  string first_failure = "";

  function automatic void check(input bit ok, input string what);
    checks_run++;
    if (!ok) begin
      checks_failed++;
      if (first_failure == "") begin
        first_failure = what;
      end
      $display("[%0t] mbist case: CHECK FAILED: %s", $realtime, what);
    end
  endfunction

  task automatic finish_case();
    if (checks_failed == 0 && checks_run > 0) begin
      $display("mbist case: PASS, %0d checks passed", checks_run);
      $finish;
    end else if (checks_run == 0) begin
      $display("mbist case: FAIL, no check ran");
      $fatal(1, "mbist case failed");
    end else begin
      $display("mbist case: FAIL, %0d of %0d checks failed, first: %s", checks_failed, checks_run, first_failure);
      $fatal(1, "mbist case failed");
    end
  endtask

  // watchdog
  initial begin
    #(DEADLINE_NS);
    check(1'b0, $sformatf("watchdog: still running at %0t", $realtime));
    finish_case();
  end

  // clk edges, and the controller's busy and done flags sampled between edges
  int clk_edges = 0;
  int start_edge = -1;
  int done_edge = -1;
  int irq_edge = -1;
  logic mbist_busy;
  logic mbist_done_flag;
  logic busy_before = 1'b0;

  assign mbist_busy = dut.u_core.u_mbist.busy;
  assign mbist_done_flag = dut.u_core.u_mbist.done_flag;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(negedge clk) begin
    if (mbist_busy === 1'b1 && busy_before !== 1'b1 && start_edge < 0) begin
      start_edge = clk_edges;
    end
    if (start_edge >= 0 && done_edge < 0 && mbist_done_flag === 1'b1) begin
      done_edge = clk_edges;
    end
    if (start_edge >= 0 && irq_edge < 0 && irq === 1'b1) begin
      irq_edge = clk_edges;
    end
    busy_before = mbist_busy;
  end

  // the stuck bit: held from each falling edge of clk, so that the reads at the next rising edge see it
  int overrides_in_test = 0;
  int overrides_outside = 0;

`define MBIST_CASES_STUCK_CELL(ARRAY) \
  if (ARRAY[stuck_word][stuck_data_bit] !== 1'(stuck_value)) begin \
    if (mbist_busy === 1'b1) begin \
      overrides_in_test++; \
    end else begin \
      overrides_outside++; \
    end \
    ARRAY[stuck_word][stuck_data_bit] = 1'(stuck_value); \
  end

  always @(negedge clk) begin
    if (inject) begin
      case (macro_bit)
        0: begin
          `MBIST_CASES_STUCK_CELL(dut.u_core.u_lane0.u_ctx_a.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr)
        end
        1: begin
          `MBIST_CASES_STUCK_CELL(dut.u_core.u_lane0.u_ctx_b.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr)
        end
`ifdef AVS_TWO_LANES
        2: begin
          `MBIST_CASES_STUCK_CELL(dut.u_core.g_lane1.u_lane1.u_ctx_a.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr)
        end
        3: begin
          `MBIST_CASES_STUCK_CELL(dut.u_core.g_lane1.u_lane1.u_ctx_b.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr)
        end
`endif
        4: begin
          `MBIST_CASES_STUCK_CELL(dut.u_core.u_fft.u_bank0.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr)
        end
        5: begin
          `MBIST_CASES_STUCK_CELL(dut.u_core.u_fft.u_bank1.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr)
        end
        6: begin
          `MBIST_CASES_STUCK_CELL(dut.u_core.u_capture.u_buf0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
        end
        7: begin
          `MBIST_CASES_STUCK_CELL(dut.u_core.u_capture.u_buf1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
        end
        8: begin
          `MBIST_CASES_STUCK_CELL(dut.u_core.u_power.u_buf0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
        end
        9: begin
          `MBIST_CASES_STUCK_CELL(dut.u_core.u_power.u_buf1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
        end
        10: begin
          `MBIST_CASES_STUCK_CELL(dut.u_core.u_track.u_table.u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
        end
        default: begin
        end
      endcase
    end
  end

`undef MBIST_CASES_STUCK_CELL

  // register access over SPI
  task automatic reg_write(input logic [14:0] address, input logic [15:0] data);
    u_spi.write(address, data);
  endtask

  task automatic reg_read(input logic [14:0] address, output logic [15:0] data);
    logic ready;
    logic zero_ok;
    u_spi.read(address, data, ready, zero_ok);
    check(ready === 1'b1 && zero_ok === 1'b1,
          $sformatf("read of 0x%04h: ready %b, MISO bits 0 to 22 zero %b", address, ready, zero_ok));
  endtask

  // the case's settings from the plusargs; a setting that names no macro of this build, or no bit of its array, fails
  function automatic bit read_settings();
    bit ok;
    ok = 1'b1;
    if (!$value$plusargs("expect_cycles=%d", expect_cycles)) begin
      check(1'b0, "no +expect_cycles: the documented length is not given");
      ok = 1'b0;
    end
    expect_clean = $test$plusargs("expect_clean");
    if ($value$plusargs("macro_bit=%d", macro_bit)) begin
      if (macro_bit < 0 || macro_bit >= MACROS) begin
        check(1'b0, $sformatf("+macro_bit=%0d names no MBIST_RESULT bit", macro_bit));
        return 1'b0;
      end
      if (LANES == 1 && (macro_bit == avs_pkg::MACRO_LANE1_A || macro_bit == avs_pkg::MACRO_LANE1_B)) begin
        check(1'b0, $sformatf("%s (bit %0d) is absent from the one-lane chip", MACRO_NAME[macro_bit], macro_bit));
        return 1'b0;
      end
      if (!$value$plusargs("stuck_word=%d", stuck_word) || !$value$plusargs("stuck_data_bit=%d", stuck_data_bit)
          || !$value$plusargs("stuck_value=%d", stuck_value)) begin
        check(1'b0, "+macro_bit without +stuck_word, +stuck_data_bit and +stuck_value");
        return 1'b0;
      end
      if (stuck_word < 0 || stuck_word >= MACRO_WORDS[macro_bit] || stuck_data_bit < 0
          || stuck_data_bit >= MACRO_BITS[macro_bit] || (stuck_value != 0 && stuck_value != 1)) begin
        check(1'b0, $sformatf("stuck bit word %0d bit %0d at %0d lies outside %s (%0d words of %0d bits)",
                              stuck_word, stuck_data_bit, stuck_value, MACRO_NAME[macro_bit], MACRO_WORDS[macro_bit],
                              MACRO_BITS[macro_bit]));
        return 1'b0;
      end
      if (!$value$plusargs("expect_bit=%d", expect_bit)) begin
        expect_bit = macro_bit;
      end
      inject = !$test$plusargs("no_inject");
      $display("mbist case: %s, MBIST_RESULT bit %0d, dut.%s: word %0d bit %0d stuck at %0d%s", MACRO_NAME[macro_bit],
               macro_bit, MACRO_PATH[macro_bit], stuck_word, stuck_data_bit, stuck_value,
               inject ? "" : " (not applied: +no_inject)");
    end else begin
      if ($value$plusargs("expect_bit=%d", expect_bit)) begin
        $display("mbist case: clean run, no stuck bit, expected bit %0d given", expect_bit);
      end else begin
        $display("mbist case: clean run, no stuck bit");
      end
    end
    if (expect_bit >= MACROS) begin
      check(1'b0, $sformatf("+expect_bit=%0d names no MBIST_RESULT bit", expect_bit));
      ok = 1'b0;
    end
    return ok;
  endfunction

  // the case
  initial begin
    logic [15:0] status;
    logic [15:0] result;
    logic [15:0] expected;
    int reads;
    int length;
    rst_n = 1'b0;
    $display("mbist case: %0d-lane chip, clk %0.2f ns", LANES, CLK_PERIOD_NS);
    if (!read_settings()) begin
      finish_case();
    end
    expected = (expect_clean || expect_bit < 0) ? 16'h0000 : 16'(1 << expect_bit);

    // reset, then ready and the identity
    #(RESET_LOW_NS);
    rst_n = 1'b1;
    #(1000.0);
    reads = 0;
    do begin
      reg_read(REG_STATUS, status);
      reads++;
    end while ((status[STATUS_CORE_READY] !== 1'b1 || status[STATUS_CLEARING] !== 1'b0) && reads < 40);
    check(status[STATUS_CORE_READY] === 1'b1 && status[STATUS_CLEARING] === 1'b0,
          $sformatf("core not ready after %0d reads of STATUS (last 0x%04h)", reads, status));
    reg_read(REG_ID, status);
    check(status === CHIP_ID, $sformatf("ID reads 0x%04h", status));
    reg_write(REG_IRQ_STATUS, 16'hFFFF);
    reg_write(REG_IRQ_ENABLE, 16'(1 << IRQ_MBIST_DONE));

    // start, accepted
    reg_write(REG_MBIST_CONTROL, 16'h0001);
    reg_read(REG_STATUS, status);
    check(status[STATUS_MBIST_BUSY] === 1'b1 && status[STATUS_MBIST_REFUSED] === 1'b0,
          $sformatf("STATUS 0x%04h after the start: not accepted", status));

    // done: STATUS.MBIST_BUSY falls with STATUS.MBIST_DONE set
    reads = 0;
    do begin
      reg_read(REG_STATUS, status);
      reads++;
    end while (status[STATUS_MBIST_BUSY] !== 1'b0 && reads < 200);
    check(status[STATUS_MBIST_BUSY] === 1'b0 && status[STATUS_MBIST_DONE] === 1'b1,
          $sformatf("MBIST not done after %0d reads of STATUS (last 0x%04h)", reads, status));
    reg_read(REG_MBIST_RESULT, result);

    // the result word
    $display("mbist case: MBIST_RESULT 0x%04h, expected 0x%04h", result, expected);
    check(result === expected, $sformatf("MBIST_RESULT 0x%04h, expected 0x%04h", result, expected));

    // the stuck bit was held against the test's writes while the test ran
    if (macro_bit >= 0) begin
      $display("mbist case: stuck bit restored %0d times while the test ran, %0d times outside it",
               overrides_in_test, overrides_outside);
      check(overrides_in_test > 0,
            $sformatf("stuck bit of %s never restored while the test ran: no write of the test was undone",
                      MACRO_NAME[macro_bit]));
    end

    // the length, from the accepted start to MBIST_DONE
    length = done_edge - start_edge;
    check(start_edge >= 0 && done_edge > start_edge,
          $sformatf("no accepted start or no MBIST_DONE seen (start edge %0d, done edge %0d)", start_edge,
                    done_edge));
    $display("mbist case: length %0d clk cycles from the accepted start to MBIST_DONE (%0.1f us), documented %0d",
             length, real'(length) * CLK_PERIOD_NS / 1000.0, expect_cycles);
    if (irq_edge >= 0) begin
      $display("mbist case: irq rose %0d clk cycles after the accepted start", irq_edge - start_edge);
    end
    check(irq_edge > start_edge, "irq did not rise after the accepted start with IRQ_ENABLE.MBIST_DONE set");
    check(length == expect_cycles,
          $sformatf("length %0d clk cycles, the documented figure is %0d", length, expect_cycles));
    finish_case();
  end

endmodule

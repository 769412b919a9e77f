`timescale 1ns/1ps

// TICK_CYCLES_LAST of the two-lane chip with only axes 0 to 7 enabled, and with all 16 axes for comparison.
//
// The link chapter (Tick sequence) derives 51 or 52 cycles for a tick of the two-lane chip whose enabled axes all lie
// in lane 0 (axes 0 to 7): lane 1 is not started, and lane 0 starts one cycle after word 5 has crossed, 23 or 24
// cycles before word 15. With an axis of 8 to 15 enabled it derives 70 or 71. This bench measures both at the chip's
// ports, as a host reads them: one frame on the input link, its output frame on the output link after a sync, then
// TICK_CYCLES_LAST (0x030) read over SPI.
//
// The bench stands beside the chip testbench avs_tb and takes that bench's own files as they are: the package, the
// link source and monitor, the SPI master, the traffic tasks (frames, syncs and the output scoreboard) and the
// register access tasks (reset, ready, ID and the lane probe). It never looks inside the design.
//
// The count depends on the phase of clk against the link_clk edge that captures word 15: the word-15 count crosses
// at the first clk edge after that link edge, and word 5's count ten link periods (23.5 clk periods) earlier. Each
// series sweeps that phase: tick i starts on the first link edge at which the time from the word-15 capture edge to
// the next rising clk edge falls in the middle half of bin i of PHASES equal bins of the clk period. Every tick of a
// series is read and checked.
//
// Sequence: reset, ready and ID, the lane probe of avs_tb (one tick with AXIS_ENABLE = 0xFFFF, which must find two
// lanes); then the series with all 16 axes (AXIS_ENABLE = 0xFFFF) and the series with axes 0 to 7 (0x00FF), each with
// TICK_CYCLES_MAX cleared before it and read after it (printed, not checked). ADAPT_ENABLE and AXIS_CFG keep their
// reset values, so every output frame equals its input frame, which the scoreboard of avs_tb checks.
//
// The checks of this file: each TICK_CYCLES_LAST read is known and lies in the documented range of its series; the
// lane probe finds two lanes; the settings below are given and in range; the run ends before its deadline. The
// included files add their own checks (ready bit and MISO zero bits of every read, the core ready and ID after reset,
// each output frame equal to a result and each sync with its frame).
//
// Plusargs:
//   +expect_low_8=N +expect_high_8=N    the documented range with axes 0 to 7 enabled; required
//   +expect_low_16=N +expect_high_16=N  the documented range with all 16 axes enabled; required
//   +phases=N                           ticks in each series, one per phase bin (default 12, 1 to 64)
//   +deadline_us=N                      the watchdog's limit in simulated time (default 2000)
// Every failed check reports with $error. The run ends with "tick last: PASS, N checks passed" and $finish, or with
// "tick last: FAIL, F of N checks failed, first: TEXT" and $fatal.
module tick_last_2l_tb;

  import avs_tb_pkg::*;

  localparam logic [15:0] AXES_LANE0 = 16'h00FF;
  localparam logic [15:0] AXES_ALL = 16'hFFFF;
  localparam int DEFAULT_PHASES = 12;

  // chip ports
  logic clk;
  logic rst_n;
  logic link_clk;
  logic sync;
  wire [3:0] scan_out;
  wire ilink_frame;
  wire [15:0] ilink_data;
  wire olink_frame;
  wire [15:0] olink_data;
  wire spi_sclk;
  wire spi_csn;
  wire spi_mosi;
  wire spi_miso;
  wire irq;
  logic monitor_enable;

  // function mode: test_mode, scan_en and scan_in held low
  avs_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_clk    (link_clk),
    .ilink_frame (ilink_frame),
    .ilink_data  (ilink_data),
    .olink_frame (olink_frame),
    .olink_data  (olink_data),
    .sync        (sync),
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

  link_source u_source (
    .link_clk    (link_clk),
    .ilink_frame (ilink_frame),
    .ilink_data  (ilink_data)
  );

  link_monitor u_monitor (
    .link_clk    (link_clk),
    .enable      (monitor_enable),
    .olink_frame (olink_frame),
    .olink_data  (olink_data)
  );

  spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_csn  (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // clocks, as in avs_tb: clk rises at half its period and then every period; link_clk rises first at a random
  // phase of the seed
  real clk_period_ns = CLK_PERIOD_NS;
  real link_phase_ns;

  initial begin
    clk = 1'b0;
    #(clk_period_ns / 2.0);
    forever begin
      clk = ~clk;
      #(clk_period_ns / 2.0);
    end
  end

  initial begin
    link_clk = 1'b0;
    link_phase_ns = real'($urandom_range(1999, 1)) / 100.0;
    #(link_phase_ns);
    forever begin
      link_clk = ~link_clk;
      #(LINK_PERIOD_NS / 2.0);
    end
  end

  // set by the included power_up once reset has acted
  bit reset_done = 1'b0;

  // checks and verdict
  int checks_run = 0;
  int checks_failed = 0;
  string first_failure = "";
  realtime deadline_ns = 2.0e6;

  function automatic void check(input bit ok, input string what);
    checks_run++;
    if (!ok) begin
      checks_failed++;
      if (first_failure == "") begin
        first_failure = what;
      end
      $error("tick last: CHECK FAILED: %s", what);
    end
  endfunction

  task automatic finish_case();
    if (checks_failed == 0 && checks_run > 0) begin
      $display("tick last: PASS, %0d checks passed", checks_run);
      $finish;
    end else if (checks_run == 0) begin
      $display("tick last: FAIL, no check ran");
      $fatal(1, "tick last failed");
    end else begin
      $display("tick last: FAIL, %0d of %0d checks failed, first: %s", checks_failed, checks_run, first_failure);
      $fatal(1, "tick last failed");
    end
  endtask

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > deadline_ns) begin
        check(1'b0, $sformatf("watchdog: still running at %0t", $realtime));
        finish_case();
      end
    end
  end

  `include "avs_tb_traffic.svh"
  `include "avs_tb_access.svh"

  // the settings from the plusargs
  int expect_low_8 = -1;
  int expect_high_8 = -1;
  int expect_low_16 = -1;
  int expect_high_16 = -1;
  int phases = DEFAULT_PHASES;
  int deadline_us = 0;

  function automatic bit read_settings();
    bit ok;
    ok = 1'b1;
    if (!$value$plusargs("expect_low_8=%d", expect_low_8) || !$value$plusargs("expect_high_8=%d", expect_high_8)) begin
      check(1'b0, "no +expect_low_8 or +expect_high_8: the documented range with axes 0 to 7 is not given");
      ok = 1'b0;
    end
    if (!$value$plusargs("expect_low_16=%d", expect_low_16)
        || !$value$plusargs("expect_high_16=%d", expect_high_16)) begin
      check(1'b0, "no +expect_low_16 or +expect_high_16: the documented range with all 16 axes is not given");
      ok = 1'b0;
    end
    if ($value$plusargs("phases=%d", phases) && (phases < 1 || phases > 64)) begin
      check(1'b0, $sformatf("+phases=%0d lies outside 1 to 64", phases));
      ok = 1'b0;
    end
    if ($value$plusargs("deadline_us=%d", deadline_us)) begin
      deadline_ns = real'(deadline_us) * 1000.0;
    end
    return ok;
  endfunction

  // time in ps from a link edge at at_ns to the first rising clk edge after it (rising edges at half a period and
  // then every period); a clk edge at the same time returns 0
  function automatic longint clk_edge_after_ps(input realtime at_ns);
    longint at_ps;
    longint period_ps;
    longint first_ps;
    longint offset_ps;
    at_ps = longint'(at_ns * 1000.0);
    period_ps = longint'(clk_period_ns * 1000.0);
    first_ps = period_ps / 2;
    offset_ps = (at_ps - first_ps) % period_ps;
    if (offset_ps < 0) begin
      offset_ps += period_ps;
    end
    return (offset_ps == 0) ? 0 : period_ps - offset_ps;
  endfunction

  // to the drive time of the first link edge from which a frame's word 15 is captured with the next clk edge in the
  // middle half of phase bin index of count equal bins of the clk period; the series prints the phase that the tick
  // then had, from the link source's own record of the capture edge
  task automatic link_align_phase(input int index, input int count);
    longint period_ps;
    longint low_ps;
    longint high_ps;
    longint predicted_ps;
    realtime word15;
    period_ps = longint'(clk_period_ns * 1000.0);
    low_ps = (4 * longint'(index) + 1) * period_ps / (4 * longint'(count));
    high_ps = (4 * longint'(index) + 3) * period_ps / (4 * longint'(count));
    link_align();
    for (int step = 0; step < 1000; step++) begin
      // send_frame starts at the next link edge and captures word 15 sixteen link periods after it
      word15 = link_edge_time + 17.0 * LINK_PERIOD_NS;
      predicted_ps = clk_edge_after_ps(word15);
      if (predicted_ps >= low_ps && predicted_ps < high_ps) begin
        return;
      end
      #(LINK_PERIOD_NS);
    end
    $display("tick last: no link edge within 1000 gives phase bin %0d of %0d; the tick runs at the next edge", index,
             count);
  endtask

  // one series: AXIS_ENABLE written between ticks, one tick per phase bin, each followed by its output frame and a
  // read of TICK_CYCLES_LAST over SPI; then TICK_CYCLES_MAX, printed
  task automatic tick_series(input string what, input logic [15:0] enable, input int low, input int high,
                             output int count_low, output int count_high);
    logic [15:0] data;
    logic [15:0] largest;
    longint seen_ps;
    string seen;
    set_axes(enable, 16'h0000);
    reg_write(REG_TICK_CYCLES_MAX, 16'h0000);
    count_low = 0;
    count_high = 0;
    seen = "";
    for (int i = 0; i < phases; i++) begin
      link_align_phase(i, phases);
      run_ticks(1, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
      drain_frames();
      seen_ps = clk_edge_after_ps(u_source.word15_edge_time);
      reg_read(REG_TICK_CYCLES_LAST, data);
      $display("tick last: %s (AXIS_ENABLE 0x%04h), tick %0d: first clk edge %0.3f ns after word 15's capture, %s %0d",
               what, enable, i, real'(seen_ps) / 1000.0, "TICK_CYCLES_LAST", data);
      check(!$isunknown(data) && int'(data) >= low && int'(data) <= high,
            $sformatf("%s, tick %0d: TICK_CYCLES_LAST %0d, expected %0d to %0d", what, i, data, low, high));
      if (!$isunknown(data) && int'(data) == low) begin
        count_low++;
      end
      if (!$isunknown(data) && int'(data) == high && high != low) begin
        count_high++;
      end
      seen = $sformatf("%s %0d", seen, data);
    end
    reg_read(REG_TICK_CYCLES_MAX, largest);
    $display("tick last: %s: TICK_CYCLES_LAST by tick:%s", what, seen);
    $display("tick last: %s: %0d ticks, %0d read %0d, %0d read %0d, %0d outside %0d to %0d; TICK_CYCLES_MAX %0d",
             what, phases, count_low, low, count_high, high, phases - count_low - count_high, low, high, largest);
  endtask

  initial begin
    int low_all;
    int high_all;
    int low_lane0;
    int high_lane0;
    rst_n = 1'b0;
    sync = 1'b0;
    monitor_enable = 1'b0;
    $display("tick last: clk %0.2f ns, link clock phase %0.2f ns", clk_period_ns, link_phase_ns);
    if (!read_settings()) begin
      finish_case();
    end
    $display("tick last: documented ranges: axes 0 to 7 %0d to %0d, all 16 axes %0d to %0d; %0d ticks per series",
             expect_low_8, expect_high_8, expect_low_16, expect_high_16, phases);
    power_up("tick last");
    check(lanes == 2, $sformatf("the lane probe found %0d lanes; this bench is for the two-lane chip", lanes));
    reg_write(REG_CONTROL, 16'h0000);
    tick_series("axes 0 to 15", AXES_ALL, expect_low_16, expect_high_16, low_all, high_all);
    tick_series("axes 0 to 7", AXES_LANE0, expect_low_8, expect_high_8, low_lane0, high_lane0);
    finish_case();
  end

endmodule

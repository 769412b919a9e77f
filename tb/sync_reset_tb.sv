`timescale 1ns/1ps

// sync at the release of the link domain reset, at the chip's ports.
//
// The link chapter (Resets, the port table) gives the rule for sync: during a reset of its domain it is ignored;
// after the release only a rising edge after the release starts a frame, and a level that is already high is no edge.
// A start with no buffer published since the last reset of the link domain sends no frame and counts as stale
// (CNT_STALE +1, STATUS.STALE, IRQ_STATUS.OUTPUT_STALE). This bench runs no tick at all, so nothing is ever published:
// every sync that the chip takes as a rising edge counts exactly one stale event and sends no frame.
//
// The bench stands beside the chip testbench avs_tb and takes that bench's own files as they are: the package, the
// link source and monitor, the SPI master, the traffic tasks and the register access tasks. It never looks inside the
// design. The release edge of rst_n is the second free link_clk edge after rst_n rises (the link chapter, Resets); the
// bench computes it from its own link clock and keeps every rise of rst_n at least 1 ns away from a link_clk edge.
//
// Cases, each run for +trials=N trials at random times and random lengths drawn inside the given ranges:
//   a  rst_n low 60 to 80 ns; sync rises 10 to 40 ns after rst_n falls and stays high until 1 us after rst_n rises;
//      CNT_STALE read 2 us after rst_n rises: 0.
//   b  CONTROL = 0x0001 (CORE_RESET); sync rises 110 to 160 ns after the write's request edge (the 32nd rising
//      spi_sclk edge), while the link domain is in reset, and stays high 1.2 us; CNT_STALE read after
//      STATUS.CORE_READY: unchanged.
//   c  the same with CONTROL = 0x0002 (LINK_RESET), CNT_STALE read 2 us after the request edge: unchanged.
//   d  rst_n low 60 to 80 ns; a 60 ns sync pulse that rises 37 ns before the release edge, so it is high at the release
//      edge and at the first edge after it: 0.
//   e  rst_n low 60 to 80 ns or a LINK_RESET; a 60 ns sync pulse that is low at the release edge and rises after it,
//      by trial in turn: 1 to 19 ns after the release edge (within the first link_clk period after it); 2 to 5 link
//      periods and 1 to 19 ns after it; after a LINK_RESET, 1 to 3 link periods and 1 to 19 ns after the latest
//      release that the link chapter allows (the third link edge after the soft reset ends): exactly one stale event.
//   f  rst_n low 60 to 80 ns; a 60 ns sync pulse that rises 1 to 19 ns before the release edge (within the last
//      link_clk period before it), so that the synchronizer's first stage takes it high first at the release
//      edge: 0.
// In each trial the bench reads CNT_STALE, then STATUS (bit STALE) and IRQ_STATUS (bit OUTPUT_STALE): with no
// stale event expected CNT_STALE must equal its value before the reset (0 after rst_n) and both bits must be 0; with
// one, CNT_STALE must be one more and both bits 1. IRQ_STATUS is cleared before each soft reset.
//
// The checks of this file: the three stale checks of every trial; no output frame during the run; no unknown output
// sample or spi_miso bit; the settings in range; the run ends before its deadline. The included files add their own checks
// (ready bit and MISO zero bits of every read, the core ready and ID after the first reset, any output frame without
// a sync).
//
// Plusargs:
//   +seed=N            seed of the draws and of the link clock phase (default 1)
//   +trials=N          trials of each case (default 4, 1 to 64; the make targets give 8)
//   +expect_inverted   expect the opposite outcome in every trial (a bad input: every stale check must fail)
//   +deadline_us=N     the watchdog's limit in simulated time (default 100 us plus 250 us per trial of all cases)
// Every failed check reports with $error. The run ends with "sync reset: PASS, N checks passed" and $finish, or with
// "sync reset: FAIL, F of N checks failed, first: TEXT" and $fatal. Each case prints "sync reset: case X: N trials,
// F failed".
module sync_reset_tb;

  import avs_tb_pkg::*;

  localparam int DEFAULT_TRIALS = 4;
  localparam int CASES = 6;
  localparam real RESET_LOW_MIN_NS = 60.0;
  localparam real RESET_LOW_MAX_NS = 80.0;
  localparam real EDGE_CLEARANCE_NS = 1.0;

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

  // clocks, as in avs_tb: clk rises at half its period and then every period; link_clk rises first at a phase drawn
  // from the seed, then every 20 ns
  real clk_period_ns = CLK_PERIOD_NS;
  real link_phase_ns = 0.0;
  bit link_phase_drawn = 1'b0;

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
    wait (link_phase_drawn);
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
  realtime deadline_ns = 0.0;

  function automatic void check(input bit ok, input string what);
    checks_run++;
    if (!ok) begin
      checks_failed++;
      if (first_failure == "") begin
        first_failure = what;
      end
      $error("sync reset: CHECK FAILED: %s", what);
    end
  endfunction

  task automatic finish_case();
    if (checks_failed == 0 && checks_run > 0) begin
      $display("sync reset: PASS, %0d checks passed", checks_run);
      $finish;
    end else if (checks_run == 0) begin
      $display("sync reset: FAIL, no check ran");
      $fatal(1, "sync reset failed");
    end else begin
      $display("sync reset: FAIL, %0d of %0d checks failed, first: %s", checks_failed, checks_run, first_failure);
      $fatal(1, "sync reset failed");
    end
  endtask

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if (deadline_ns > 0.0 && $realtime > deadline_ns) begin
        check(1'b0, $sformatf("watchdog: still running at %0t", $realtime));
        finish_case();
      end
    end
  end

  `include "avs_tb_traffic.svh"
  `include "avs_tb_access.svh"

  // the settings from the plusargs
  int seed = 1;
  int trials = DEFAULT_TRIALS;
  bit expect_inverted = 1'b0;
  int deadline_us = 0;

  function automatic bit read_settings();
    bit ok;
    ok = 1'b1;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("trials=%d", trials) && (trials < 1 || trials > 64)) begin
      check(1'b0, $sformatf("+trials=%0d lies outside 1 to 64", trials));
      ok = 1'b0;
    end
    expect_inverted = $test$plusargs("expect_inverted");
    if ($value$plusargs("deadline_us=%d", deadline_us)) begin
      deadline_ns = real'(deadline_us) * 1000.0;
    end else begin
      deadline_ns = (100.0 + 250.0 * real'(CASES * trials)) * 1000.0;
    end
    return ok;
  endfunction

  // a draw in ns, in steps of 10 ps, from low to high
  function automatic real draw_ns(input real low, input real high);
    return low + real'($urandom_range(int'((high - low) * 100.0), 0)) / 100.0;
  endfunction

  // the rising link_clk edge number n after a time (n = 1: the first edge after it)
  function automatic realtime link_edge_after(input realtime at, input int n);
    real edges;
    edges = $floor((at - link_phase_ns) / LINK_PERIOD_NS) + 1.0;
    return link_phase_ns + (edges + real'(n - 1)) * LINK_PERIOD_NS;
  endfunction

  // distance from a time to the nearest rising link_clk edge
  function automatic real link_edge_distance(input realtime at);
    real next_edge;
    next_edge = link_edge_after(at, 1);
    return (next_edge - at < at - (next_edge - LINK_PERIOD_NS)) ? next_edge - at : at - (next_edge - LINK_PERIOD_NS);
  endfunction

  // a low time of rst_n from 60 ns to 80 ns whose rise keeps clear of every link_clk edge
  function automatic real draw_reset_low(input realtime fall);
    real low;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      low = draw_ns(RESET_LOW_MIN_NS, RESET_LOW_MAX_NS);
      if (link_edge_distance(fall + low) >= EDGE_CLEARANCE_NS) begin
        return low;
      end
    end
    check(1'b0, "no low time of rst_n from 60 ns to 80 ns keeps clear of the link_clk edges");
    return RESET_LOW_MIN_NS;
  endfunction

  // a write whose request edge (the 32nd rising spi_sclk edge, which samples the last bit) falls at a given time
  task automatic write_at(input realtime request_edge, input logic [14:0] address, input logic [15:0] data);
    realtime start;
    start = request_edge - u_spi.csn_lead_ns - 31.0 * 2.0 * u_spi.half_period_ns;
    wait_until(start);
    u_spi.write(address, data);
    check(u_spi.last_request_edge_time - request_edge < 0.001 && request_edge - u_spi.last_request_edge_time < 0.001,
          $sformatf("write to 0x%04h: request edge at %0t, scheduled at %0t", address,
                    u_spi.last_request_edge_time, request_edge));
  endtask

  // sync high over an interval of absolute times
  task automatic sync_between(input realtime rise, input realtime fall);
    wait_until(rise);
    sync = 1'b1;
    wait_until(fall);
    sync = 1'b0;
  endtask

  // rst_n low over an interval of absolute times
  task automatic reset_between(input realtime fall, input realtime rise);
    wait_until(fall);
    rst_n = 1'b0;
    wait_until(rise);
    rst_n = 1'b1;
  endtask

  // results by case
  string case_names[CASES] = '{"a", "b", "c", "d", "e", "f"};
  int case_trials[CASES] = '{0, 0, 0, 0, 0, 0};
  int case_failed[CASES] = '{0, 0, 0, 0, 0, 0};

  // the three stale checks of a trial: CNT_STALE against its value before the reset, then STATUS.STALE and
  // IRQ_STATUS.OUTPUT_STALE; events is the number of stale events that the rule gives (0 or 1)
  task automatic stale_checks(input int index, input string what, input int count_before, input int events);
    logic [15:0] count;
    logic [15:0] status;
    logic [15:0] irq_status;
    int expected;
    int failed_before;
    failed_before = checks_failed;
    if (expect_inverted) begin
      events = 1 - events;
    end
    expected = count_before + events;
    reg_read(REG_CNT_STALE, count);
    check(!$isunknown(count) && int'(count) == expected,
          $sformatf("%s: CNT_STALE %0d, expected %0d", what, count, expected));
    reg_read(REG_STATUS, status);
    check(status[STATUS_STALE] === 1'(events),
          $sformatf("%s: STATUS.STALE %b, expected %0d (STATUS 0x%04h)", what, status[STATUS_STALE], events, status));
    reg_read(REG_IRQ_STATUS, irq_status);
    check(irq_status[IRQ_OUTPUT_STALE] === 1'(events),
          $sformatf("%s: IRQ_STATUS.OUTPUT_STALE %b, expected %0d (IRQ_STATUS 0x%04h)", what,
                    irq_status[IRQ_OUTPUT_STALE], events, irq_status));
    case_trials[index]++;
    if (checks_failed != failed_before) begin
      case_failed[index]++;
    end
    $display("sync reset: %s: CNT_STALE %0d (%0d before), STATUS 0x%04h, IRQ_STATUS 0x%04h", what, count, count_before,
             status, irq_status);
  endtask

  // the counter and the interrupt flags before a soft reset
  task automatic stale_clear(output int count_before);
    logic [15:0] count;
    reg_write(REG_CNT_STALE, 16'd0);
    irq_clear_all();
    reg_read(REG_CNT_STALE, count);
    count_before = int'(count);
    check(count_before == 0, $sformatf("CNT_STALE reads %0d after a clearing write", count));
  endtask

  // cases a, d, e and f: one pulse of rst_n at a random time, with sync placed by the case against the fall of rst_n
  // (a) or against the release edge (d, e, f)
  localparam int SYNC_WITH_RESET = 0;
  localparam int SYNC_37_BEFORE = 1;
  localparam int SYNC_FIRST_PERIOD_AFTER = 2;
  localparam int SYNC_PERIODS_AFTER = 3;
  localparam int SYNC_LAST_PERIOD_BEFORE = 4;

  task automatic rst_n_trial(input int index, input int trial, input int placement, input int events);
    realtime fall;
    realtime rise;
    realtime release_edge;
    realtime sync_rise;
    realtime sync_fall;
    real low;
    int periods;
    string what;
    link_align();
    fall = $realtime + 200.0 + draw_ns(0.0, 40.0);
    low = draw_reset_low(fall);
    rise = fall + low;
    release_edge = link_edge_after(rise, 2);
    periods = 0;
    case (placement)
      SYNC_WITH_RESET: begin
        sync_rise = fall + draw_ns(10.0, 40.0);
        sync_fall = rise + 1000.0;
      end
      SYNC_37_BEFORE: begin
        sync_rise = release_edge - 37.0;
        sync_fall = sync_rise + 60.0;
      end
      SYNC_FIRST_PERIOD_AFTER: begin
        sync_rise = release_edge + draw_ns(1.0, 19.0);
        sync_fall = sync_rise + 60.0;
      end
      SYNC_PERIODS_AFTER: begin
        periods = $urandom_range(5, 2);
        sync_rise = release_edge + real'(periods) * LINK_PERIOD_NS + draw_ns(1.0, 19.0);
        sync_fall = sync_rise + 60.0;
      end
      default: begin
        sync_rise = release_edge - draw_ns(1.0, 19.0);
        sync_fall = sync_rise + 60.0;
      end
    endcase
    what = $sformatf("case %s, trial %0d", case_names[index], trial);
    $display("sync reset: %s: rst_n low %0.2f ns, release edge %0.2f ns after its rise, %s %0.2f ns to %0.2f ns %s",
             what, low, release_edge - rise, "sync from", sync_rise - release_edge, sync_fall - release_edge,
             "from the release edge");
    fork
      reset_between(fall, rise);
      sync_between(sync_rise, sync_fall);
    join
    wait_until((rise + 2000.0 > $realtime) ? rise + 2000.0 : $realtime);
    stale_checks(index, what, 0, events);
    wait_ready(what);
  endtask

  // cases b, c and the last placement of e: a soft reset written over SPI at a random time, with sync placed against
  // the write's request edge (b, c) or after the latest release of the link domain (e)
  task automatic soft_reset_trial(input int index, input int trial, input logic [15:0] control, input bit after_release,
                                  input int events);
    realtime request_edge;
    realtime latest_release;
    realtime sync_rise;
    realtime sync_fall;
    int count_before;
    int periods;
    string what;
    what = $sformatf("case %s, trial %0d", case_names[index], trial);
    stale_clear(count_before);
    link_align();
    request_edge = $realtime + 5000.0 + draw_ns(0.0, 40.0);
    // the write executes 4 to 7 clk cycles after its request edge, the soft reset starts in the next cycle and lasts
    // 16 cycles, and the link domain is released at the second or third link edge after it ends
    latest_release = link_edge_after(request_edge + 24.0 * clk_period_ns, 3);
    if (after_release) begin
      periods = $urandom_range(3, 1);
      sync_rise = latest_release + real'(periods) * LINK_PERIOD_NS + draw_ns(1.0, 19.0);
      sync_fall = sync_rise + 60.0;
    end else begin
      sync_rise = request_edge + draw_ns(110.0, 160.0);
      sync_fall = sync_rise + 1200.0;
    end
    $display("sync reset: %s: CONTROL = 0x%04h, sync from %0.2f ns to %0.2f ns from the request edge %s %0.2f ns)",
             what, control, sync_rise - request_edge, sync_fall - request_edge, "(latest release at",
             latest_release - request_edge);
    fork
      write_at(request_edge, REG_CONTROL, control);
      sync_between(sync_rise, sync_fall);
    join
    if (control[CONTROL_CORE_RESET]) begin
      wait_ready(what);
    end else begin
      wait_until((request_edge + 2000.0 > $realtime) ? request_edge + 2000.0 : $realtime);
    end
    stale_checks(index, what, count_before, events);
    wait_ready(what);
  endtask

  initial begin
    rst_n = 1'b0;
    sync = 1'b0;
    monitor_enable = 1'b0;
    if (!read_settings()) begin
      link_phase_drawn = 1'b1;
      finish_case();
    end
    process::self().srandom(seed);
    link_phase_ns = real'($urandom_range(1999, 1)) / 100.0;
    link_phase_drawn = 1'b1;
    $display("sync reset: seed %0d, %0d trials per case%s; clk %0.2f ns, link clock phase %0.2f ns", seed, trials,
             expect_inverted ? ", every expectation inverted" : "", clk_period_ns, link_phase_ns);
    power_up("sync reset", 1'b0);
    for (int trial = 0; trial < trials; trial++) begin
      rst_n_trial(0, trial, SYNC_WITH_RESET, 0);
    end
    for (int trial = 0; trial < trials; trial++) begin
      soft_reset_trial(1, trial, 16'(1 << CONTROL_CORE_RESET), 1'b0, 0);
    end
    for (int trial = 0; trial < trials; trial++) begin
      soft_reset_trial(2, trial, 16'(1 << CONTROL_LINK_RESET), 1'b0, 0);
    end
    for (int trial = 0; trial < trials; trial++) begin
      rst_n_trial(3, trial, SYNC_37_BEFORE, 0);
    end
    for (int trial = 0; trial < trials; trial++) begin
      case (trial % 3)
        0: rst_n_trial(4, trial, SYNC_FIRST_PERIOD_AFTER, 1);
        1: rst_n_trial(4, trial, SYNC_PERIODS_AFTER, 1);
        default: soft_reset_trial(4, trial, 16'(1 << CONTROL_LINK_RESET), 1'b1, 1);
      endcase
    end
    for (int trial = 0; trial < trials; trial++) begin
      rst_n_trial(5, trial, SYNC_LAST_PERIOD_BEFORE, 0);
    end
    for (int index = 0; index < CASES; index++) begin
      $display("sync reset: case %s: %0d trials, %0d failed", case_names[index], case_trials[index],
               case_failed[index]);
    end
    check(u_monitor.frames_seen == 0, $sformatf("%0d output frames, none published", u_monitor.frames_seen));
    check(u_monitor.unknown_samples == 0,
          $sformatf("output link carried %0d unknown samples after reset", u_monitor.unknown_samples));
    check(u_spi.unknown_miso_bits == 0, $sformatf("spi_miso was unknown at %0d sampling edges",
                                                   u_spi.unknown_miso_bits));
    finish_case();
  end

endmodule

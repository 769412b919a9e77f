`timescale 1ns/1ps
module avs_tb;

  import avs_tb_pkg::*;

  // chip ports
  logic clk;
  logic rst_n;
  logic link_clk;
  logic sync;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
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

  // the input frames follow link_clk, or clk in test mode, where clk also clocks the link domain
  logic source_on_clk = 1'b0;
  wire source_clk = source_on_clk ? clk : link_clk;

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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  link_source u_source (
    .link_clk    (source_clk),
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

  // clocks
  real clk_period_ns = CLK_PERIOD_NS;
  real link_phase_ns;

  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      $display("clk period %0.3f ns", clk_period_ns);
    end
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

  // checks and verdict
  string test_name;
  int checks_run = 0;
  int checks_failed = 0;
  string first_failure = "";
  realtime deadline_ns = 1.0e6;

  function automatic void check(input bit ok, input string what);
    checks_run++;
    if (!ok) begin
      checks_failed++;
      if (first_failure == "") begin
        first_failure = what;
      end
      $display("[%0t] CHECK FAILED: %s", $realtime, what);
    end
  endfunction

  task automatic finish_run();
    check(u_monitor.unknown_samples == 0,
          $sformatf("output link carried %0d unknown samples after reset", u_monitor.unknown_samples));
    check(u_spi.unknown_miso_bits == 0,
          $sformatf("spi_miso was unknown at %0d sampling edges", u_spi.unknown_miso_bits));
    check(u_spi.nonzero_write_frames == 0,
          $sformatf("spi_miso was not 0 in %0d write frames", u_spi.nonzero_write_frames));
    if (checks_failed == 0 && checks_run > 0) begin
      $display("[%0t] %s: %0d checks passed", $realtime, test_name, checks_run);
      $display("BENCH PASS");
    end else if (checks_run == 0) begin
      $display("BENCH FAIL %s: no check ran", test_name);
    end else begin
      $display("BENCH FAIL %s: %0d of %0d checks failed, first: %s", test_name, checks_failed, checks_run,
               first_failure);
    end
    $finish;
  endtask

  // a section that the configuration writes leave out, for the full-load section check's bad input
  int unseeded_section = -1;

  // watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > deadline_ns) begin
        check(1'b0, $sformatf("watchdog: %s still running at %0t", test_name, $realtime));
        finish_run();
      end
    end
  end

  // irq must never be unknown once reset has acted
  bit reset_done = 1'b0;
  int irq_unknown = 0;

  always @(posedge clk) begin
    if (reset_done && $isunknown(irq)) begin
      irq_unknown++;
    end
  end

  `include "avs_tb_traffic.svh"
  `include "avs_tb_access.svh"
  `include "run_resets.svh"
  `include "run_workload.svh"
  `include "run_link_errors.svh"
  `include "run_basic.svh"
  `include "run_mbist.svh"
  `include "run_notch.svh"
  `include "run_spectral.svh"
  `include "run_test_mode.svh"
  `include "run_compact.svh"

  // run selection
  initial begin
    rst_n = 1'b0;
    sync = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    monitor_enable = 1'b0;
    if (!$value$plusargs("unseeded_section=%d", unseeded_section)) begin
      unseeded_section = -1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "idle";
    end
    $display("run %s, link clock phase %0.2f ns", test_name, link_phase_ns);
    case (test_name)
      "full": run_full();
      "partial": run_partial();
      "idle": run_idle();
      "mbist": run_mbist();
      "mbist_busy": run_mbist_busy();
      "resets": run_resets();
      "spi": run_spi();
      "link_errors": run_link_errors();
      "notch": run_notch();
      "spectral": run_spectral();
      "test_mode": run_test_mode();
      "compact": run_compact();
      default: check(1'b0, $sformatf("unknown run %s", test_name));
    endcase
    check(irq_unknown == 0, $sformatf("irq unknown in %0d cycles after reset", irq_unknown));
    finish_run();
  end

endmodule

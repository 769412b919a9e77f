`timescale 1ns / 1ps

// Four-state run of the final netlist: every register starts unknown, the inputs are held at their idle levels, rst_n
// is held low for the reset's minimum length (60 ns, the link chapter) and released, and after 2 us of the clocks
// every control and data output of the chip in function mode must be known: irq, olink_frame, spi_miso and
// olink_data. scan_out is a test output, which its hold gates keep low while test_mode is low: it must read 0 at every
// clk edge of the run, reset or not. With +skip_reset the run never applies rst_n and must fail; that case shows that
// the check sees unknown outputs. With +test_mode_high test_mode is held high, so the holds pass each chain's last
// flop, which has no reset and stays unknown; that run must fail on scan_out.
module x_after_reset_tb;

  localparam real CLK_HALF_NS = 8.51 / 2.0;
  localparam real LINK_HALF_NS = 10.0;
  localparam real RESET_MIN_NS = 60.0;
  localparam real SETTLE_NS = 2000.0;

  logic        clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        irq;
  logic        olink_frame;
  logic [15:0] olink_data;
  logic        spi_miso;
  logic [3:0]  scan_out;
  logic        test_mode = 1'b0;
  int          unknown = 0;
  int          scan_out_edges = 0;
  int          scan_out_not_low = 0;

  // chip in function mode, idle inputs: no frame, no sync, SPI deselected with its clock low
  avs_chip u_chip (
    .clk         (clk),
    .ilink_frame (1'b0),
    .irq         (irq),
    .link_clk    (link_clk),
    .olink_frame (olink_frame),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .spi_csn     (1'b1),
    .spi_miso    (spi_miso),
    .spi_mosi    (1'b0),
    .spi_sclk    (1'b0),
    .sync        (1'b0),
    .test_mode   (test_mode),
    .ilink_data  (16'h0000),
    .olink_data  (olink_data),
    .scan_in     (4'b0000),
    .scan_out    (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  // scan_out at every clk edge of the run
  always @(posedge clk) begin
    scan_out_edges++;
    if (scan_out !== 4'b0000) begin
      if (scan_out_not_low == 0) begin
        $display("x after reset: scan_out is %b at %0t, not held low", scan_out, $realtime);
      end
      scan_out_not_low++;
    end
  end
  always #(LINK_HALF_NS) link_clk = ~link_clk;

  task automatic check_known(input string name, input logic [15:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown++;
        $display("x after reset: %s[%0d] is %b", name, bit_index, value[bit_index]);
      end
    end
  endtask

  initial begin
    if ($test$plusargs("test_mode_high")) begin
      test_mode = 1'b1;
    end
    #(100.0);
    if (!$test$plusargs("skip_reset")) begin
      rst_n = 1'b0;
      #(RESET_MIN_NS);
      rst_n = 1'b1;
    end
    #(SETTLE_NS);
    check_known("irq", 16'(irq), 1);
    check_known("olink_frame", 16'(olink_frame), 1);
    check_known("spi_miso", 16'(spi_miso), 1);
    check_known("olink_data", olink_data, 16);
    $display("x after reset: irq %b olink_frame %b spi_miso %b olink_data %h scan_out %b", irq, olink_frame,
             spi_miso, olink_data, scan_out);
    $display("x after reset: scan_out not low at %0d of %0d clk edges", scan_out_not_low, scan_out_edges);
    if (unknown != 0) begin
      $display("x after reset: FAIL, %0d output bits unknown", unknown);
    end
    if (scan_out_edges == 0 || scan_out_not_low != 0) begin
      $display("x after reset: FAIL, scan_out not held low at %0d of %0d clk edges", scan_out_not_low, scan_out_edges);
    end
    if (unknown != 0 || scan_out_edges == 0 || scan_out_not_low != 0) begin
      $error("x after reset: FAIL");
    end
    else begin
      $display("x after reset: PASS, irq, olink_frame, spi_miso and olink_data known, scan_out low at every edge");
    end
    $finish;
  end

endmodule

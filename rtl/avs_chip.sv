module avs_chip #(
`ifdef AVS_TWO_LANES
  parameter int N_LANES = 2
`else
  parameter int N_LANES = 1
`endif
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        link_clk,
  input  wire        ilink_frame,
  input  wire [15:0] ilink_data,
  output wire        olink_frame,
  output wire [15:0] olink_data,
  input  wire        sync,
  input  wire        spi_sclk,
  input  wire        spi_csn,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  wire        core_clk;
  wire        core_rst_n;
  wire        core_link_clk;
  wire        core_ilink_frame;
  wire [15:0] core_ilink_data;
  wire        core_olink_frame;
  wire [15:0] core_olink_data;
  wire        core_sync;
  wire        core_spi_sclk;
  wire        core_spi_csn;
  wire        core_spi_mosi;
  wire        core_spi_miso;
  wire        core_irq;
  wire        core_test_mode;
  wire        core_scan_en;
  wire [3:0]  core_scan_in;
  wire [3:0]  core_scan_out;

  // west: input link
  pad_in u_pad_link_clk (
    .pad     (link_clk),
    .core_in (core_link_clk)
  );

  pad_in u_pad_ilink_frame (
    .pad     (ilink_frame),
    .core_in (core_ilink_frame)
  );

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_pad_ilink_data
    pad_in u_pad (
      .pad     (ilink_data[bit_index]),
      .core_in (core_ilink_data[bit_index])
    );
  end

  // east: output link
  pad_out16 u_pad_olink_frame (
    .pad      (olink_frame),
    .core_out (core_olink_frame)
  );

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_pad_olink_data
    pad_out16 u_pad (
      .pad      (olink_data[bit_index]),
      .core_out (core_olink_data[bit_index])
    );
  end

  // north: reset, spi, sync, interrupt
  pad_in u_pad_rst_n (
    .pad     (rst_n),
    .core_in (core_rst_n)
  );

  pad_in u_pad_spi_sclk (
    .pad     (spi_sclk),
    .core_in (core_spi_sclk)
  );

  pad_in u_pad_spi_csn (
    .pad     (spi_csn),
    .core_in (core_spi_csn)
  );

  pad_in u_pad_spi_mosi (
    .pad     (spi_mosi),
    .core_in (core_spi_mosi)
  );

  pad_in u_pad_sync (
    .pad     (sync),
    .core_in (core_sync)
  );

  pad_out16 u_pad_spi_miso (
    .pad      (spi_miso),
    .core_out (core_spi_miso)
  );

  pad_out16 u_pad_irq (
    .pad      (irq),
    .core_out (core_irq)
  );

  // south: core clock and test
  pad_in u_pad_clk (
    .pad     (clk),
    .core_in (core_clk)
  );

  pad_in u_pad_test_mode (
    .pad     (test_mode),
    .core_in (core_test_mode)
  );

  pad_in u_pad_scan_en (
    .pad     (scan_en),
    .core_in (core_scan_en)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pad_scan_in
    pad_in u_pad (
      .pad     (scan_in[bit_index]),
      .core_in (core_scan_in[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pad_scan_out
    pad_out16 u_pad (
      .pad      (scan_out[bit_index]),
      .core_out (core_scan_out[bit_index])
    );
  end

  // supply pads
  pad_vdd u_pad_vdd_west ();
  pad_vss u_pad_vss_west ();
  pad_iovdd u_pad_iovdd_west ();
  pad_iovss u_pad_iovss_west ();
  pad_vdd u_pad_vdd_east ();
  pad_vss u_pad_vss_east ();
  pad_iovdd u_pad_iovdd_east ();
  pad_iovss u_pad_iovss_east ();
  pad_vdd u_pad_vdd_south ();
  pad_vss u_pad_vss_south ();
  pad_iovdd u_pad_iovdd_south ();
  pad_iovss u_pad_iovss_south ();
  pad_vdd u_pad_vdd_north0 ();
  pad_vdd u_pad_vdd_north1 ();
  pad_vss u_pad_vss_north0 ();
  pad_vss u_pad_vss_north1 ();
  pad_iovdd u_pad_iovdd_north ();
  pad_iovss u_pad_iovss_north ();

  avs_core #(
    .N_LANES (N_LANES)
  ) u_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .link_clk    (core_link_clk),
    .ilink_frame (core_ilink_frame),
    .ilink_data  (core_ilink_data),
    .olink_frame (core_olink_frame),
    .olink_data  (core_olink_data),
    .sync        (core_sync),
    .spi_sclk    (core_spi_sclk),
    .spi_csn     (core_spi_csn),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .irq         (core_irq),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en),
    .scan_in     (core_scan_in),
    .scan_out    (core_scan_out)
  );

endmodule

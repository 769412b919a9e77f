module spi_slave (
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic [31:0] req_word,
  output logic        req_toggle,
  input  logic [16:0] ret_word,
  input  logic        ret_toggle,
  output logic        late_toggle
);

  logic        frame_rst_n;
  logic [5:0]  bit_count_q;
  logic [30:0] shift_q;
  logic [16:0] out_shift_q;
  logic        ret_toggle_sync;
  logic        read_edge;
  logic        write_edge;
  logic        load_edge;
  logic        returned;

  // chip select resets only the frame state, and in test mode rst_n replaces it for scan
  assign frame_rst_n = test_mode ? rst_n : (rst_n & ~spi_csn);

  // bit counter and shift register
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count_q <= '0;
    end else if (bit_count_q != 6'd63) begin
      bit_count_q <= bit_count_q + 6'd1;
    end
  end

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_q <= '0;
    end else if (bit_count_q < 6'd31) begin
      shift_q <= {shift_q[29:0], spi_mosi};
    end
  end

  // request word and toggle flip on the edge that samples the last bit
  assign read_edge = (bit_count_q == 6'd15) & shift_q[14];
  assign write_edge = (bit_count_q == 6'd31) & ~shift_q[30];

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_word <= '0;
      req_toggle <= 1'b0;
    end else if (read_edge) begin
      req_word <= {1'b1, shift_q[13:0], spi_mosi, 16'd0};
      req_toggle <= ~req_toggle;
    end else if (write_edge) begin
      req_word <= {shift_q[30:0], spi_mosi};
      req_toggle <= ~req_toggle;
    end
  end

  // read return
  sync_2ff u_ret_sync (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (ret_toggle),
    .q     (ret_toggle_sync)
  );

  assign load_edge = (bit_count_q == 6'd22) & shift_q[21];
  assign returned = (ret_toggle_sync == req_toggle);

  // miso carries bit n from rising edge n-1
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      out_shift_q <= '0;
    end else if (load_edge) begin
      out_shift_q <= returned ? ret_word : 17'd0;
    end else begin
      out_shift_q <= {out_shift_q[15:0], 1'b0};
    end
  end

  assign spi_miso = out_shift_q[16];

  // a read whose data was not back by edge 22 is reported to the core
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_toggle <= 1'b0;
    end else if (load_edge & ~returned) begin
      late_toggle <= ~late_toggle;
    end
  end

endmodule

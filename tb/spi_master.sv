`timescale 1ns/1ps
module spi_master (
  output logic spi_sclk,
  output logic spi_csn,
  output logic spi_mosi,
  input  logic spi_miso
);

  real half_period_ns = 50.0;
  real csn_high_ns = 100.0;
  real csn_lead_ns = 50.0;

  realtime csn_rise_time;
  realtime last_request_edge_time;
  int transfers;
  int unknown_miso_bits;
  int nonzero_write_frames;
  bit busy;

  initial begin
    spi_sclk = 1'b0;
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    csn_rise_time = 0.0;
    transfers = 0;
    unknown_miso_bits = 0;
    nonzero_write_frames = 0;
    busy = 1'b0;
  end

  // mode 0, first bit in out_bits[bits-1]; in_bits[bits-1-n] is the bit sampled on rising edge n;
  // MISO must be known from edge defined_from on
  task automatic transfer(input int bits, input logic [63:0] out_bits, output logic [63:0] in_bits,
                          input int request_edge = -1, input int defined_from = 64);
    realtime high_time;
    wait (!busy);
    busy = 1'b1;
    high_time = $realtime - csn_rise_time;
    if (high_time < csn_high_ns) begin
      #(csn_high_ns - high_time);
    end
    in_bits = '0;
    spi_csn = 1'b0;
    spi_mosi = out_bits[bits-1];
    #(csn_lead_ns);
    for (int n = 0; n < bits; n++) begin
      if (n >= defined_from && $isunknown(spi_miso)) begin
        unknown_miso_bits++;
      end
      in_bits = {in_bits[62:0], spi_miso};
      spi_sclk = 1'b1;
      if (n == request_edge) begin
        last_request_edge_time = $realtime;
      end
      #(half_period_ns);
      spi_sclk = 1'b0;
      if (n + 1 < bits) begin
        spi_mosi = out_bits[bits-2-n];
      end
      #(half_period_ns);
    end
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    csn_rise_time = $realtime;
    transfers++;
    busy = 1'b0;
  endtask

  task automatic write(input logic [14:0] address, input logic [15:0] data);
    logic [63:0] in_bits;
    transfer(32, {32'd0, 1'b0, address, data}, in_bits, 31, 0);
    if (in_bits[31:0] !== 32'd0) begin
      nonzero_write_frames++;
    end
  endtask

  // data and ready come from MISO bits 24..39 and 23; zero_ok is false when bits 0..22 were not 0
  task automatic read(input logic [14:0] address, output logic [15:0] data, output logic ready,
                      output logic zero_ok);
    logic [63:0] in_bits;
    transfer(40, {24'd0, 1'b1, address, 24'd0}, in_bits, 15, 0);
    data = in_bits[15:0];
    ready = in_bits[16];
    zero_ok = (in_bits[39:17] === 23'd0);
  endtask

  // a frame cut short or made long: bits beyond 32 repeat zeros
  task automatic write_length(input logic [14:0] address, input logic [15:0] data, input int bits);
    logic [63:0] in_bits;
    logic [63:0] out_bits;
    out_bits = {1'b0, address, data, 32'd0};
    transfer(bits, out_bits >> (64 - bits), in_bits);
  endtask

endmodule

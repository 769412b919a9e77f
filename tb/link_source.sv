`timescale 1ns/1ps
module link_source (
  input  logic        link_clk,
  output logic        ilink_frame,
  output logic [15:0] ilink_data
);

  // inputs change this long after the link edge, the input budget of the interface
  real drive_delay_ns = 9.0;

  realtime frame_start_time;
  realtime word15_edge_time;
  int frames_sent;
  bit busy;

  initial begin
    ilink_frame = 1'b0;
    ilink_data = 16'h0000;
    frames_sent = 0;
    busy = 1'b0;
  end

  // one frame of length words; words past 16 repeat a pattern
  task automatic send_frame(input logic [255:0] words, input int length);
    busy = 1'b1;
    @(posedge link_clk);
    #(drive_delay_ns);
    frame_start_time = $realtime;
    for (int i = 0; i < length; i++) begin
      ilink_frame = 1'b1;
      if (i < 16) begin
        ilink_data = words[16*i +: 16];
      end else begin
        ilink_data = 16'h5A00 + 16'(i);
      end
      @(posedge link_clk);
      if (i == 15) begin
        word15_edge_time = $realtime;
      end
      #(drive_delay_ns);
    end
    ilink_frame = 1'b0;
    ilink_data = 16'($urandom);
    frames_sent++;
    busy = 1'b0;
  endtask

  // random data while the frame is low, which the receiver must ignore
  task automatic idle_noise(input int cycles);
    repeat (cycles) begin
      @(posedge link_clk);
      #(drive_delay_ns);
      ilink_data = 16'($urandom);
    end
  endtask

endmodule

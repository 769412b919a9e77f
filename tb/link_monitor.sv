`timescale 1ns/1ps
module link_monitor (
  input logic        link_clk,
  input logic        enable,
  input logic        olink_frame,
  input logic [15:0] olink_data
);

  // outputs launch on the rising edge, so they are sampled on the falling one
  logic [255:0] frames[$];
  int lengths[$];
  realtime starts[$];

  logic [255:0] current;
  int count;
  realtime current_start;
  int unknown_samples;
  int frames_seen;

  initial begin
    count = 0;
    unknown_samples = 0;
    frames_seen = 0;
    current = '0;
  end

  always @(negedge link_clk) begin
    if (enable) begin
      if ($isunknown(olink_frame)) begin
        unknown_samples++;
      end else if (olink_frame) begin
        if (count == 0) begin
          current_start = $realtime - 10.0;
          current = '0;
        end
        if ($isunknown(olink_data)) begin
          unknown_samples++;
        end
        if (count < 16) begin
          current[16*count +: 16] = olink_data;
        end
        count++;
      end else if (count > 0) begin
        frames.push_back(current);
        lengths.push_back(count);
        starts.push_back(current_start);
        frames_seen++;
        count = 0;
      end
    end
  end

  function automatic void flush();
    frames.delete();
    lengths.delete();
    starts.delete();
  endfunction

endmodule

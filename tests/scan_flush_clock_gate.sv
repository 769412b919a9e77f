module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  // enable latch
  // The kit's Liberty gives this cell as a state table, which the Liberty reader of synthesis turns into no model.
  // The latch is open while CLK is low, as in the cell.
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

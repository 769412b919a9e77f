module irq_ctrl (
  input  logic       clk,
  input  logic       clk_free,
  input  logic       rst_n,
  input  logic [7:0] events,
  input  logic       enable_write,
  input  logic       status_write,
  input  logic [7:0] write_data,
  output logic [7:0] irq_enable,
  output logic [7:0] irq_status,
  output logic       irq
);

  // enable behind the root gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (enable_write) begin
      irq_enable <= write_data;
    end
  end

  // status on the free clock
  // Events are one-cycle pulses of the free clock. An event in the cycle of a write-one-to-clear stays set.
  // The status loads only for a write or an event, so that its bits share a clock gate.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else if (status_write) begin
      irq_status <= (irq_status & ~write_data) | events;
    end else if (|events) begin
      irq_status <= irq_status | events;
    end
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule

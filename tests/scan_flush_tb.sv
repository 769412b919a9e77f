`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 4;
  localparam int MARGIN = 64;
  localparam int SEGMENTS = 4;
  localparam int SHOWN_MISMATCHES = 4;

  logic        clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        rst_n = 1'b1;
  logic [3:0]  scan_in = 4'b0000;
  logic [3:0]  scan_out;
  logic        irq;
  logic        olink_frame;
  logic [15:0] olink_data;
  logic        spi_miso;

  int          length [CHAINS];
  int          segment;
  int          total;
  bit [31:0]   random_state [CHAINS];
  bit          stream [CHAINS][];
  bit          observed [CHAINS][];
  int          failures = 0;

  // chip in shift mode
  // The other inputs are held idle: link and SPI clocks low, chip select high.
  avs_chip u_chip (
    .clk         (clk),
    .ilink_frame (1'b0),
    .irq         (irq),
    .link_clk    (1'b0),
    .olink_frame (olink_frame),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .spi_csn     (1'b1),
    .spi_miso    (spi_miso),
    .spi_mosi    (1'b0),
    .spi_sclk    (1'b0),
    .sync        (1'b0),
    .test_mode   (test_mode),
    .ilink_data  (16'h0000),
    .olink_data  (olink_data),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // 25 MHz shift clock
  always #20 clk = ~clk;

  function automatic bit next_random(int chain);
    bit [31:0] state;
    state = random_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[chain] = state;
    return state[0];
  endfunction

  // input stream
  // A pseudo-random segment, all zeros, all ones, then pseudo-random again. Each segment is longer than every chain,
  // so the zeros and the ones each fill a whole chain at once.
  task automatic build_streams();
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    segment = longest + MARGIN;
    total = SEGMENTS * segment;
    random_state[0] = 32'h2545_f491;
    random_state[1] = 32'h9e37_79b9;
    random_state[2] = 32'h6a09_e667;
    random_state[3] = 32'hbb67_ae85;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[total];
      observed[chain] = new[total];
      for (int cycle = 0; cycle < total; cycle++) begin
        case (cycle / segment)
          1: stream[chain][cycle] = 1'b0;
          2: stream[chain][cycle] = 1'b1;
          default: stream[chain][cycle] = next_random(chain);
        endcase
      end
    end
  endtask

  // smallest delay at which the output repeats the whole input stream, or -1
  function automatic int measured_delay(int chain);
    for (int delay = 0; delay < segment; delay++) begin
      bit matched;
      matched = 1'b1;
      for (int cycle = delay; cycle < total; cycle++) begin
        if (observed[chain][cycle] != stream[chain][cycle - delay]) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  task automatic check_chain(int chain);
    int mismatches;
    int compared;
    int delay;
    mismatches = 0;
    compared = 0;
    for (int cycle = length[chain]; cycle < total; cycle++) begin
      compared++;
      if (observed[chain][cycle] != stream[chain][cycle - length[chain]]) begin
        if (mismatches < SHOWN_MISMATCHES) begin
          $display("chain %0d: cycle %0d scan_out %0b, expected bit %0d of the input, %0b", chain, cycle,
                   observed[chain][cycle], cycle - length[chain], stream[chain][cycle - length[chain]]);
        end
        mismatches++;
      end
    end
    delay = measured_delay(chain);
    $display("chain %0d: %0d flops in the chain record, measured delay %0d cycles, %0d bits compared, %0d mismatches",
             chain, length[chain], delay, compared, mismatches);
    if (mismatches != 0 || delay != length[chain]) begin
      failures++;
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan flush: FAIL, no length for chain %0d (+length%0d=N)", chain, chain);
        $fatal(1);
      end
    end
    build_streams();

    // shift
    // scan_in changes on the falling edge; scan_out is read on the falling edge, a half period after the rising
    // edge that moved it, so observed[cycle] holds the input bit that entered length cycles earlier.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failures == 0) begin
      $display("scan flush: PASS, %0d chains, %0d shift cycles", CHAINS, total);
      $finish;
    end else begin
      $display("scan flush: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule

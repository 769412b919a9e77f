`timescale 1ns/1ps

module notch_lane_tb #(
  parameter int SLOTS = 8
);

  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int AXES = 16;
  localparam int MAX_TICKS = 400;
  localparam int MAX_REQUESTS = 80;
  localparam int TICK_GAP = 12;
  localparam int DONE_CYCLES = SLOTS * 8 + 7;
  localparam string PREFIX = SLOTS == 8 ? "tests/cases/lane_" : "tests/cases/lane_single_";

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  logic                   lane_start = 1'b0;
  logic [SLOTS-1:0]       slot_enable = '0;
  logic [SLOTS-1:0]       adapt_enable = '0;
  logic [SLOTS*8-1:0]     k1 = '0;
  logic [SLOTS*4-1:0]     step_shift = '0;
  logic                   sample_rd_en;
  logic [SLOT_BITS-1:0]   sample_rd_slot;
  logic [15:0]            sample_rd_data;
  logic                   out_we;
  logic [SLOT_BITS-1:0]   out_slot;
  logic [15:0]            out_data;
  logic                   lane_done;
  logic                   lane_idle;
  logic                   seed_valid = 1'b0;
  logic [SLOT_BITS-1:0]   seed_slot = '0;
  logic [2:0]             seed_section = '0;
  logic                   seed_retire = 1'b0;
  logic [23:0]            seed_k0 = '0;
  logic                   seed_ack;
  logic                   clear_start = 1'b0;
  logic                   clear_done;
  avs_pkg::bist_req_t     bist_req = avs_pkg::BIST_IDLE;
  logic [1:0]             bist_fail;

  notch_lane #(.SLOTS(SLOTS)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .lane_start     (lane_start),
    .slot_enable    (slot_enable),
    .adapt_enable   (adapt_enable),
    .k1             (k1),
    .step_shift     (step_shift),
    .sample_rd_en   (sample_rd_en),
    .sample_rd_slot (sample_rd_slot),
    .sample_rd_data (sample_rd_data),
    .out_we         (out_we),
    .out_slot       (out_slot),
    .out_data       (out_data),
    .lane_done      (lane_done),
    .lane_idle      (lane_idle),
    .seed_valid     (seed_valid),
    .seed_slot      (seed_slot),
    .seed_section   (seed_section),
    .seed_retire    (seed_retire),
    .seed_k0        (seed_k0),
    .seed_ack       (seed_ack),
    .clear_start    (clear_start),
    .clear_done     (clear_done),
    .bist_req       (bist_req),
    .bist_sel       (2'b00),
    .bist_fail      (bist_fail)
  );

  // vectors of model/gen_lane_cases.py
  logic [15:0] header [0:37];
  logic [15:0] samples [0:MAX_TICKS*AXES-1];
  logic [15:0] expected [0:MAX_TICKS*AXES-1];
  logic [23:0] requests [0:MAX_REQUESTS*6-1];
  logic [31:0] contexts [0:511];

  int ticks;
  int request_count;
  int lane_index;
  int base_axis;
  int tick;
  int cycle;
  int errors = 0;
  int outputs_seen = 0;
  int outputs_expected = 0;
  int acks_seen = 0;
  int requests_sent = 0;
  int next_request = 0;
  bit pass_check = 1'b0;
  logic [15:0] pass_samples [0:SLOTS-1];

  assign sample_rd_data = pass_check ? pass_samples[sample_rd_slot] : samples[tick * AXES + base_axis + sample_rd_slot];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL tick %0d: %s", tick, message);
  endtask

  function automatic bit in_lane(input int axis);
    return axis >= base_axis && axis < base_axis + SLOTS;
  endfunction

  // one request: raise at a falling edge, hold until seed_ack, then drop
  task automatic raise_request(input int index);
    int axis;
    axis = requests[index * 6 + 2];
    seed_valid = 1'b1;
    seed_slot = SLOT_BITS'(axis - base_axis);
    seed_section = requests[index * 6 + 3][2:0];
    seed_retire = requests[index * 6 + 4][0];
    seed_k0 = requests[index * 6 + 5];
  endtask

  task automatic finish_request();
    do begin
      @(posedge clk);
    end while (!seed_ack);
    @(negedge clk);
    seed_valid = 1'b0;
    requests_sent++;
  endtask

  // skip the requests of other lanes
  task automatic next_in_lane(input int effective);
    while (next_request < request_count && requests[next_request * 6] == effective &&
           !in_lane(requests[next_request * 6 + 2])) begin
      next_request++;
    end
  endtask

  function automatic bit early_request(input int effective);
    return next_request < request_count && requests[next_request * 6] == effective &&
           requests[next_request * 6 + 1] == 24'hFFFFFF;
  endfunction

  // requests that take effect from tick effective, each presented offset cycles after start_cycle
  task automatic present_for(input int effective, input int start_cycle);
    next_in_lane(effective);
    while (next_request < request_count && requests[next_request * 6] == effective) begin
      if (requests[next_request * 6 + 1] != 24'hFFFFFF) begin
        while (cycle < start_cycle + int'(requests[next_request * 6 + 1])) begin
          @(posedge clk);
        end
      end
      @(negedge clk);
      raise_request(next_request);
      finish_request();
      next_request++;
      next_in_lane(effective);
    end
  endtask

  // outputs against the model, and none for a disabled slot
  always @(posedge clk) begin
    if (rst_n && out_we) begin
      outputs_seen++;
      if (pass_check) begin
        if (out_data !== pass_samples[out_slot]) begin
          fail($sformatf("after clear slot %0d gave %h, input %h", out_slot, out_data, pass_samples[out_slot]));
        end
      end else if (!slot_enable[out_slot]) begin
        fail($sformatf("output for disabled slot %0d", out_slot));
      end else if (out_data !== expected[tick * AXES + base_axis + out_slot]) begin
        fail($sformatf("slot %0d gave %h, model %h", out_slot, out_data,
                       expected[tick * AXES + base_axis + out_slot]));
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && seed_ack) begin
      acks_seen++;
    end
  end

  // one tick: start, requests of the next tick during it, done exactly 64 + 7 (or 128 + 7) cycles later
  task automatic run_tick();
    int start_cycle;
    bit early;
    next_in_lane(tick + 1);
    early = !pass_check && early_request(tick + 1);
    @(negedge clk);
    if (early) begin
      raise_request(next_request);
      @(negedge clk);
    end
    lane_start = 1'b1;
    start_cycle = cycle;
    @(posedge clk);
    @(negedge clk);
    lane_start = 1'b0;
    outputs_expected += $countones(slot_enable);
    fork
      begin
        if (early) begin
          finish_request();
          next_request++;
        end
        present_for(tick + 1, start_cycle);
      end
      begin
        int waited;
        waited = 1;
        @(posedge clk);
        while (!lane_done) begin
          waited++;
          @(posedge clk);
        end
        if (waited != DONE_CYCLES) begin
          fail($sformatf("lane_done %0d cycles after lane_start", waited));
        end
      end
    join
    repeat (TICK_GAP) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("lane=%d", lane_index)) begin
      lane_index = 0;
    end
    base_axis = lane_index * SLOTS;
    cycle = 0;
    tick = 0;
    $readmemh({PREFIX, "header.hex"}, header);
    $readmemh({PREFIX, "samples.hex"}, samples);
    $readmemh({PREFIX, "expected.hex"}, expected);
    $readmemh({PREFIX, "requests.hex"}, requests);
    $readmemh({PREFIX, "contexts.hex"}, contexts);
    ticks = header[1];
    request_count = header[2];
    if (header[3] != 16'(AXES / SLOTS) || ticks > MAX_TICKS || request_count > MAX_REQUESTS) begin
      $display("BENCH FAIL header does not fit this bench");
      $finish;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_enable[slot] = header[4][base_axis + slot];
      adapt_enable[slot] = header[5][base_axis + slot];
      k1[slot*8 +: 8] = header[6 + base_axis + slot][7:0];
      step_shift[slot*4 +: 4] = header[22 + base_axis + slot][3:0];
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // clear, then requests of tick 0 while idle
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    do begin
      @(posedge clk);
    end while (!clear_done);
    if (!lane_idle) begin
      fail("not idle after clear");
    end
    present_for(0, cycle);

    for (tick = 0; tick < ticks; tick++) begin
      run_tick();
    end
    if (outputs_seen != outputs_expected) begin
      fail($sformatf("%0d outputs, expected %0d", outputs_seen, outputs_expected));
    end
    if (acks_seen != requests_sent) begin
      fail($sformatf("%0d acknowledges for %0d requests", acks_seen, requests_sent));
    end

    // contexts in the memories against the model's, read from the macro models
    for (int address = 0; address < SLOTS * 8; address++) begin
      logic [31:0] word_a;
      logic [31:0] word_b;
      word_a = dut.u_ctx_a.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      word_b = dut.u_ctx_b.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      if (word_a !== contexts[(lane_index * SLOTS * 8 + address) * 2] ||
          word_b !== contexts[(lane_index * SLOTS * 8 + address) * 2 + 1]) begin
        fail($sformatf("context %0d holds %h %h, model %h %h", address, word_a, word_b,
                       contexts[(lane_index * SLOTS * 8 + address) * 2], contexts[(lane_index * SLOTS * 8 + address) * 2 + 1]));
      end
    end

    // after a clear every section passes its input unchanged
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    do begin
      @(posedge clk);
    end while (!clear_done);
    for (int slot = 0; slot < SLOTS; slot++) begin
      pass_samples[slot] = 16'(slot * 4099 - 30000);
    end
    pass_check = 1'b1;
    run_tick();

    $display("FIGURE lane_outputs %0d", outputs_seen);
    $display("lane %0d: %0d ticks, %0d outputs compared, %0d requests", lane_index, ticks, outputs_seen, requests_sent);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

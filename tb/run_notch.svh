  // the lane vectors of the notch chapter, read as they are
  logic [15:0] lane_header[0:63];
  logic [23:0] lane_requests[0:1023];
  logic [15:0] lane_samples[0:16383];
  logic [15:0] lane_expected[0:16383];

  // one lane request through SEED_K0_HI, SEED_K0_LO and SEED_CMD, while the lanes are idle
  logic [23:0] seed_written = 24'd0;

  task automatic seed_command(input int axis, input int section, input bit retire, input logic [23:0] k0);
    if (!retire && k0[23:16] != seed_written[23:16]) begin
      reg_write(REG_SEED_K0_HI, {8'd0, k0[23:16]});
    end
    if (!retire && k0[15:0] != seed_written[15:0]) begin
      reg_write(REG_SEED_K0_LO, k0[15:0]);
    end
    if (!retire) begin
      seed_written = k0;
    end
    reg_write(REG_SEED_CMD, 16'(axis) | 16'(section << 4) | 16'(retire << 8));
  endtask

  // the lane vectors at the ports: each request is written between the tick before its effective tick and that
  // tick, so that it takes effect from the effective tick as in the vectors
  task automatic notch_lane_vectors();
    int ticks;
    int requests;
    int next_request;
    logic [255:0] words;
    logic [255:0] result;
    logic [15:0] enable;
    string prefix;
    prefix = (lanes == 1) ? "tests/cases/lane_single_" : "tests/cases/lane_";
    $readmemh({prefix, "header.hex"}, lane_header);
    $readmemh({prefix, "requests.hex"}, lane_requests);
    $readmemh({prefix, "samples.hex"}, lane_samples);
    $readmemh({prefix, "expected.hex"}, lane_expected);
    ticks = int'(lane_header[1]);
    requests = int'(lane_header[2]);
    enable = lane_header[4];
    check(lane_header[0] == 16'd16 && int'(lane_header[3]) == lanes && ticks > 0 && ticks <= 1024 && requests <= 170,
          "notch: lane vectors missing or not for the chip's lane count");
    for (int axis = 0; axis < AXES; axis++) begin
      reg_write(REG_AXIS_CFG + 15'(axis), 16'(lane_header[22 + axis] << 8) | lane_header[6 + axis]);
    end
    stim_in.delete();
    stim_out.delete();
    for (int n = 0; n < ticks; n++) begin
      for (int axis = 0; axis < AXES; axis++) begin
        words[16*axis +: 16] = lane_samples[16*n + axis];
        result[16*axis +: 16] = enable[axis] ? lane_expected[16*n + axis] : lane_samples[16*n + axis];
      end
      stim_in.push_back(words);
      stim_out.push_back(result);
    end
    next_request = 0;
    for (int n = 0; n < ticks; n++) begin
      while (next_request < requests && int'(lane_requests[6*next_request]) == n) begin
        seed_command(int'(lane_requests[6*next_request + 2]), int'(lane_requests[6*next_request + 3]),
                     lane_requests[6*next_request + 4][0], lane_requests[6*next_request + 5]);
        next_request++;
      end
      if (n == 0) begin
        set_axes(enable, lane_header[5]);
      end
      run_ticks(1, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    end
    drain_frames();
    check(next_request == requests, $sformatf("notch: %0d of %0d lane requests issued", next_request, requests));
    check(fresh_seen == ticks, $sformatf("notch: %0d fresh frames of %0d lane vector ticks", fresh_seen, ticks));
    counters_expect("notch: lane vectors", ticks, 0, 0, 0);
  endtask

  // the lane vectors, then adaptation from detuned seeds on every axis with commands between ticks
  task automatic run_notch();
    int runs_before;
    deadline_ns = 3.0e6;
    power_up("notch");
    counters_clear();
    notch_lane_vectors();
    power_up("notch: second part");
    load_case("notch");
    counters_clear();
    repeats_seen = 0;
    fresh_seen = 0;
    runs_before = runs_started;
    fork
      run_ticks(case_ticks, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
      scheduled_writes(MIN_TICK_PERIOD_NS, runs_before);
    join
    drain_frames();
    check(fresh_seen == case_ticks, $sformatf("notch: %0d fresh frames of %0d", fresh_seen, case_ticks));
    counters_expect("notch", case_ticks, 0, 0, 0);
  endtask

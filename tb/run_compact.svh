  // test=compact: the lane's compact issue order (the notch chapter, Compact issue order) against the chip model, with
  // the tick length of every tick read from TICK_CYCLES_LAST (0x030) after the tick
  //
  // Bound of TICK_CYCLES_LAST. The link chapter (Tick sequence) counts TICK_CYCLES in clk edges from the one at which
  // the first synchronizer stage takes the word-15 count through the edge that writes the last result, both counted.
  // Number these edges from 1: edge 1 takes the count into the first stage, edge 2 into the second, and from edge 2
  // on word 15 has crossed.
  //   Compact order, n enabled slots (1 to 8). The lane starts one cycle after word 15 has crossed (the link chapter's
  //   TICK_CYCLES table), so its lane_start cycle, in which issue 0 takes place, begins at edge 3, and its cycle c
  //   ends at edge 4 + c. lane_done falls in cycle 63 + n (the notch chapter), the tick ends in that cycle (Tick
  //   sequence: the tick ends in the cycle of the last lane_done) and the edge that ends it writes the last result:
  //   TICK_CYCLES = 4 + 63 + n = 67 + n, from 68 for one slot to 75 for eight. The link chapter's derivation for
  //   eight slots gives the same, 73 + 2 = 75 (1 cycle to the start, 8 rounds of 8 cycles, 8 cycles from the last
  //   issue to its result, 2 synchronizer edges); its column of expected values says "about 74".
  //   Full order, 9 or more enabled slots. The lane starts one cycle after word 13 has crossed, and word 13's count
  //   crosses d = 4 or 5 edges before word 15's (two link periods are 4.7 clk periods), at edge 2 - d. Its cycle c
  //   ends at edge 4 - d + c, and lane_done falls in cycle 135: TICK_CYCLES = 139 - d, 134 or 135, the table's figure
  //   for one lane.
  //   No enabled slot. No lane starts and the tick ends with the pass-through copy, for which the chapters give no
  //   cycle count. The count starts at 3 (the synchronizer output plus its depth of 2), so the run checks 3 to 67:
  //   the tick ended before any lane could have.
  // Every tick of this run opens before its word 15 crosses (frames 10 us apart, every lane idle at the frame start),
  // so the lane starts as the chapters say. With two lanes the lane has 8 slots and no compact order; the run then
  // holds every tick to the two-lane limit of the bench and still checks the outputs.
  localparam int COMPACT_START_EDGES = 4;
  localparam int COMPACT_LANE_DONE_BASE = 63;
  localparam int FULL_TICK_CYCLES_LOW = 134;
  localparam int FULL_TICK_CYCLES_HIGH = 135;
  localparam int NO_LANE_TICK_CYCLES_LOW = 3;

  int compact_ticks_checked = 0;

  function automatic int enabled_count(input logic [15:0] enable);
    int count;
    count = 0;
    for (int axis = 0; axis < AXES; axis++) begin
      count += int'(enable[axis]);
    end
    return count;
  endfunction

  // the TICK_CYCLES_LAST that a tick with these axes in effect must give, low to high, and the order it runs
  function automatic void compact_tick_bound(input logic [15:0] enable, output int low, output int high,
                                             output string order);
    int count;
    count = enabled_count(enable);
    if (lanes != 1) begin
      low = NO_LANE_TICK_CYCLES_LOW;
      high = TICK_CYCLES_TWO_LANES;
      order = "two lanes";
    end else if (count == 0) begin
      low = NO_LANE_TICK_CYCLES_LOW;
      high = COMPACT_START_EDGES + COMPACT_LANE_DONE_BASE;
      order = "no lane";
    end else if (count <= 8) begin
      low = COMPACT_START_EDGES + COMPACT_LANE_DONE_BASE + count;
      high = low;
      order = "compact";
    end else begin
      low = FULL_TICK_CYCLES_LOW;
      high = FULL_TICK_CYCLES_HIGH;
      order = "full";
    end
  endfunction

  // the AXIS_ENABLE value that the case writes before its first frame
  function automatic logic [15:0] case_first_enable();
    logic [15:0] enable;
    enable = 16'h0000;
    for (int line = 0; line < 1024; line++) begin
      if (case_cfg[line][63:48] == 16'd0) begin
        break;
      end
      if (case_cfg[line][63:48] == 16'd1 && case_cfg[line][30:16] == REG_AXIS_ENABLE) begin
        enable = case_cfg[line][15:0];
      end
    end
    return enable;
  endfunction

  // Along the ticks of a case: its writes of kinds 3 and 8 at the times that scheduled_writes gives them, then
  // TICK_CYCLES_LAST read after the tick has ended and before the next one's word 15 is captured. A write to
  // AXIS_ENABLE during tick n sets the axes of tick n + 1 (the control chapter, Register access).
  task automatic compact_timeline(input string what, input real period_ns, input int runs_before,
                                  output int tick_cycles_max);
    logic [15:0] enable;
    logic [15:0] next_enable;
    logic [15:0] data;
    realtime frame_start;
    realtime word15;
    realtime request_edge;
    realtime read_start;
    int next_write;
    int low;
    int high;
    string order;
    string seen;
    wait (runs_started > runs_before);
    enable = case_first_enable();
    next_write = 0;
    tick_cycles_max = 0;
    seen = "";
    for (int n = 0; n < case_ticks; n++) begin
      frame_start = run_start_time + real'(n) * period_ns;
      word15 = frame_start + word15_offset_ns();
      next_enable = enable;
      while (next_write < scheduled_tick.size() && scheduled_tick[next_write] == n) begin
        case (scheduled_kind[next_write])
          8: request_edge = frame_start + LINK_PERIOD_NS + 120.0;
          3: request_edge = word15 + 200.0;
          default: begin
            check(1'b0, $sformatf("%s: write of kind %0d at tick %0d; this run places kinds 3 and 8 only", what,
                                  scheduled_kind[next_write], n));
            request_edge = word15 + 200.0;
          end
        endcase
        reg_write_at(request_edge, scheduled_address[next_write], scheduled_data[next_write]);
        if (scheduled_address[next_write] == REG_AXIS_ENABLE) begin
          next_enable = scheduled_data[next_write];
        end
        next_write++;
      end
      read_start = word15 + fresh_bound_ns + 100.0 - u_spi.csn_lead_ns - 15.0 * 2.0 * u_spi.half_period_ns;
      if (read_start > $realtime) begin
        #(read_start - $realtime);
      end
      reg_read(REG_TICK_CYCLES_LAST, data);
      check(u_spi.last_request_edge_time >= word15 + fresh_bound_ns
            && u_spi.last_request_edge_time < word15 + period_ns,
            $sformatf("%s: bench schedule: TICK_CYCLES_LAST of tick %0d read %0.1f ns after word 15", what, n,
                      u_spi.last_request_edge_time - word15));
      compact_tick_bound(enable, low, high, order);
      check(int'(data) >= low && int'(data) <= high,
            $sformatf("%s: tick %0d with %0d axes (0x%04h, %s order): TICK_CYCLES_LAST %0d, expected %0d to %0d",
                      what, n, enabled_count(enable), enable, order, data, low, high));
      compact_ticks_checked++;
      seen = $sformatf("%s %0d", seen, data);
      if (int'(data) > tick_cycles_max) begin
        tick_cycles_max = int'(data);
      end
      enable = next_enable;
    end
    check(next_write == scheduled_tick.size(),
          $sformatf("%s: %0d of %0d scheduled writes placed", what, next_write, scheduled_tick.size()));
    $display("%s: TICK_CYCLES_LAST by tick:%s", what, seen);
  endtask

  // one case of the compact order from a reset: its frames at 100 kHz, outputs bit-exact against the model, every
  // tick's length against its bound, then the counters and TICK_CYCLES_MAX
  task automatic compact_scenario(input string what, input string name, input bit probe);
    int runs_before;
    int tick_cycles_max;
    power_up(what, probe);
    load_case(name);
    reg_write(REG_CONTROL, 16'h0000);
    counters_clear();
    reg_write(REG_TICK_CYCLES_MAX, 16'h0000);
    fresh_seen = 0;
    repeats_seen = 0;
    runs_before = runs_started;
    fork
      run_ticks(case_ticks, TICK_PERIOD_NS, sync_offset_min_tick_ns);
      compact_timeline(what, TICK_PERIOD_NS, runs_before, tick_cycles_max);
    join
    drain_frames();
    check(fresh_seen == case_ticks, $sformatf("%s: %0d fresh frames of %0d", what, fresh_seen, case_ticks));
    counters_expect(what, case_ticks, 0, 0, 0);
    reg_expect(REG_TICK_CYCLES_MAX, 16'(tick_cycles_max), 16'hFFFF, {what, ": TICK_CYCLES_MAX"});
  endtask

  // eight axes with axis 13 after a lower enabled slot, slot 15 enabled and slot 0 not; axis 15 alone; AXIS_ENABLE
  // written during ticks from no axis to eight, then across 8 and 9 axes both ways
  task automatic run_compact();
    deadline_ns = 3.0e6;
    compact_scenario("compact: eight axes", "compact_eight", 1'b1);
    compact_scenario("compact: axis 15 alone", "compact_single", 1'b0);
    compact_scenario("compact: mode changes", "compact_modes", 1'b0);
    check(compact_ticks_checked == 58,
          $sformatf("compact: %0d ticks checked against their bound, the cases have 58", compact_ticks_checked));
  endtask

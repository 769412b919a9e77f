  // model-generated cases: configuration lines, input frames and expected output frames
  logic [63:0] case_cfg[0:1023];
  logic [255:0] case_in[0:4095];
  logic [255:0] case_out[0:4095];
  int case_ticks;

  // lines of a case that the runs act on later
  int scheduled_tick[$];
  int scheduled_kind[$];
  logic [14:0] scheduled_address[$];
  logic [15:0] scheduled_data[$];
  logic [14:0] expected_power_address[$];
  logic [15:0] expected_power_value[$];
  logic [14:0] expected_track_address[$];
  logic [15:0] expected_track_value[$];
  int seed_window_first;
  int seed_window_count;

  // sections seeded by the configuration writes of the last case, 8 x axis + section; a retire clears the entry.
  // +unseeded_section=N leaves section N out, a bad input on which the full-load run's section check must fail.
  bit section_seeded[128];
  int scheduled_seed_writes;

  // read bench_NAME_*.hex, write its registers, and queue its frames
  // cases that depend on the lane count carry it in their name
  task automatic load_case(input string name, input bit per_lanes = 1'b1);
    int line;
    bit ended;
    logic [15:0] kind;
    logic [15:0] tick;
    logic [14:0] address;
    logic [15:0] data;
    for (int i = 0; i < 1024; i++) begin
      case_cfg[i] = '1;
    end
    case_ticks = -1;
    seed_window_first = -1;
    seed_window_count = 0;
    scheduled_tick.delete();
    scheduled_kind.delete();
    scheduled_seed_writes = 0;
    for (int i = 0; i < 128; i++) begin
      section_seeded[i] = 1'b0;
    end
    scheduled_address.delete();
    scheduled_data.delete();
    expected_power_address.delete();
    expected_power_value.delete();
    expected_track_address.delete();
    expected_track_value.delete();
    ended = 1'b0;
    if (per_lanes) begin
      name = $sformatf("%s_l%0d", name, lanes);
    end
    $readmemh({"tests/cases/bench_", name, "_cfg.hex"}, case_cfg);
    $readmemh({"tests/cases/bench_", name, "_in.hex"}, case_in);
    $readmemh({"tests/cases/bench_", name, "_out.hex"}, case_out);
    line = 0;
    while (!ended && line < 1024) begin
      kind = case_cfg[line][63:48];
      tick = case_cfg[line][47:32];
      address = case_cfg[line][30:16];
      data = case_cfg[line][15:0];
      case (kind)
        16'd1: begin
          if (address == REG_SEED_CMD && !data[8] && int'({data[3:0], data[6:4]}) == unseeded_section) begin
            $display("case %s: SEED_CMD 0x%04h left out by +unseeded_section", name, data);
          end else begin
            reg_write(address, data);
            if (address == REG_SEED_CMD) begin
              section_seeded[{data[3:0], data[6:4]}] = !data[8];
            end
          end
        end
        16'd2: case_ticks = int'(data);
        16'd3, 16'd7, 16'd8: begin
          if (address == REG_SEED_CMD) begin
            scheduled_seed_writes++;
          end
          scheduled_tick.push_back(int'(tick));
          scheduled_kind.push_back(int'(kind));
          scheduled_address.push_back(address);
          scheduled_data.push_back(data);
        end
        16'd4: begin
          expected_power_address.push_back(address);
          expected_power_value.push_back(data);
        end
        16'd5: begin
          expected_track_address.push_back(address);
          expected_track_value.push_back(data);
        end
        16'd6: begin
          seed_window_first = int'(tick);
          seed_window_count = int'(data);
        end
        16'd0: ended = 1'b1;
        default: begin
          check(1'b0, $sformatf("case %s: configuration line %0d unreadable", name, line));
          ended = 1'b1;
        end
      endcase
      line++;
    end
    check(ended && case_ticks > 0, $sformatf("case %s: no tick count in its configuration", name));
    stim_in.delete();
    stim_out.delete();
    for (int n = 0; n < case_ticks; n++) begin
      check(!$isunknown(case_in[n]) && !$isunknown(case_out[n]), $sformatf("case %s: frame %0d missing", name, n));
      stim_in.push_back(case_in[n]);
      stim_out.push_back(case_out[n]);
    end
  endtask

  // the scheduled writes of a case: a write during a tick has its request edge 200 ns after word 15, while the
  // lanes run; a write after a tick lands 150 ns after the tick's latency bound, before the next frame; a write early
  // in a tick has its request edge 120 ns after the frame starts, so that it executes after the tick has opened and
  // before word 15 has crossed
  task automatic scheduled_writes(input real period_ns, input int runs_before);
    realtime request_edge;
    wait (runs_started > runs_before);
    for (int i = 0; i < scheduled_tick.size(); i++) begin
      request_edge = run_start_time + real'(scheduled_tick[i]) * period_ns;
      case (scheduled_kind[i])
        7: request_edge += word15_offset_ns() + fresh_bound_ns + 150.0;
        8: request_edge += LINK_PERIOD_NS + 120.0;
        default: request_edge += word15_offset_ns() + 200.0;
      endcase
      reg_write_at(request_edge, scheduled_address[i], scheduled_data[i]);
    end
  endtask

  // the lane burst of one tick at 100 kHz, marked as the peak-current window
  task automatic peak_window_tick();
    realtime tick_start;
    link_align();
    tick_start = $realtime;
    fork
      run_ticks(1, TICK_PERIOD_NS, sync_offset_tick_ns);
      begin
        #(word15_offset_ns());
        $display("FIGURE peak_window_start_ns %0d", longint'($realtime));
        #(real'(1 + tick_cycles_limit()) * clk_period_ns);
        $display("FIGURE peak_window_end_ns %0d", longint'($realtime));
      end
    join
  endtask

  // full load: 16 axes, eight adapting sections each, spectral unit running
  task automatic run_full();
    logic [15:0] data;
    int tick_cycles;
    int sections_missing;
    realtime window_start;
    deadline_ns = 4.0e6;
    power_up("full");
    reg_write(REG_SPEC_CFG, 16'h0001);
    reg_write(REG_PEAK_THRESHOLD, 16'd30000);
    reg_write(REG_TRACK_CFG, 16'h0410);
    load_case("full");
    check(case_ticks == 1035, $sformatf("full: case has %0d ticks, the run needs 1035", case_ticks));
    control_value = 16'(1 << CONTROL_SPEC_RUN) | 16'(1 << CONTROL_TRACK_SEED_EN);
    reg_write(REG_CONTROL, control_value);
    counters_clear();
    reg_write(REG_TICK_CYCLES_MAX, 16'h0000);

    // lead-in at the minimum tick period fills the capture frame
    run_ticks(1016, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);

    // full load in the power window (second review, SR-6): every one of the 128 sections was seeded over SPI before
    // the first frame and no write of the case retires one. Only a seed, a retire, a clear or a reset changes a
    // section's pass-through flag (the notch chapter, Seeds, retires and pass-through flags); no interrupt flag of a
    // track event or a clear may rise in the window, and the outputs of the window and the ticks after it are
    // bit-exact against the model, in which any one section left pass-through from any tick of the window changes
    // its axis's output at a compared tick (the case generator checks this).
    sections_missing = 0;
    for (int i = 0; i < 128; i++) begin
      if (!section_seeded[i]) begin
        sections_missing++;
        check(1'b0, $sformatf("full: axis %0d section %0d is not seeded and stays pass-through in the power window",
                              i / 8, i % 8));
      end
    end
    check(scheduled_seed_writes == 0,
          $sformatf("full: the case writes SEED_CMD %0d times during the run", scheduled_seed_writes));
    $display("full: %0d of 128 sections seeded before the power window", 128 - sections_missing);
    irq_clear_all();

    // power window: the frame completes at 100 kHz and its FFT overlaps the lane bursts after it
    link_align();
    window_start = $realtime;
    $display("FIGURE power_window_start_ns %0d", longint'(window_start));
    run_ticks(7, TICK_PERIOD_NS, sync_offset_tick_ns);
    $display("FIGURE tick_window_start_ns %0d", longint'($realtime));
    $display("FIGURE spectral_window_start_ns %0d", longint'($realtime));
    run_ticks(1, TICK_PERIOD_NS, sync_offset_tick_ns);
    $display("FIGURE tick_window_end_ns %0d", longint'($realtime));
    peak_window_tick();
    run_ticks(7, TICK_PERIOD_NS, sync_offset_tick_ns);
    $display("FIGURE spectral_window_end_ns %0d", longint'($realtime));
    $display("FIGURE power_window_end_ns %0d", longint'($realtime));
    drain_frames();
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'((1 << IRQ_TRACK_EVENT) | (1 << IRQ_CLEAR_DONE)),
               "full: a track event or a clear in the power window");

    // tick latency over the whole run
    reg_read(REG_TICK_CYCLES_MAX, data);
    tick_cycles = int'(data);
    $display("FIGURE tick_cycles %0d", tick_cycles);
    check(tick_cycles > 0 && tick_cycles <= tick_cycles_limit(),
          $sformatf("full: TICK_CYCLES_MAX %0d, the limit is %0d", tick_cycles, tick_cycles_limit()));

    // at the ports: a sync at the measured latency plus the output-crossing bound after the word-15 edge gets the
    // tick's own result; one placed well before the latency gets the previous result again
    fresh_bound_ns = real'(tick_cycles) * clk_period_ns + output_crossing_ns;
    tick_with_sync(16, word15_offset_ns() + fresh_bound_ns, MIN_TICK_PERIOD_NS);
    drain_frames();
    check(last_sent == result_words.size() - 1, "full: sync at the latency bound did not get its own tick");
    tick_with_sync(16, word15_offset_ns() + real'(tick_cycles - 3) * clk_period_ns - output_crossing_ns,
                   MIN_TICK_PERIOD_NS);
    drain_frames();
    check(last_sent == result_words.size() - 2, "full: sync well before the latency bound got its own tick");
    reg_read(REG_TICK_CYCLES_LAST, data);
    check(int'(data) >= tick_cycles - 2, $sformatf("full: TICK_CYCLES_LAST %0d against a maximum of %0d", data,
                                                   tick_cycles));
    reg_expect(REG_STATUS, 16'(1 << STATUS_STALE), 16'(1 << STATUS_STALE), "full: STATUS.STALE after the repeat");
    tick_with_sync(16, sync_offset_min_tick_ns, MIN_TICK_PERIOD_NS);
    drain_frames();
    reg_expect(REG_STATUS, 16'h0000, 16'(1 << STATUS_STALE), "full: STATUS.STALE after a fresh frame");
    check(fresh_seen == 1034 && repeats_seen == 1,
          $sformatf("full: %0d fresh and %0d repeated frames, expected 1034 and 1", fresh_seen, repeats_seen));
    counters_expect("full", 1035, 0, 0, 0);
  endtask

  // partial load: 4 axes adapting, spectral unit stopped
  task automatic run_partial();
    deadline_ns = 1.0e6;
    power_up("partial");
    load_case("partial");
    control_value = 16'h0000;
    reg_write(REG_CONTROL, control_value);
    counters_clear();
    run_ticks(case_ticks - 6, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    power_window(6);
    drain_frames();
    check(fresh_seen == case_ticks, $sformatf("partial: %0d fresh frames of %0d", fresh_seen, case_ticks));
    counters_expect("partial", case_ticks, 0, 0, 0);
    reg_expect(REG_STATUS, 16'h0001, 16'h0087, "partial: STATUS ready, spectral unit idle");
  endtask

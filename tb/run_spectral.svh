  logic [15:0] case_hypotheses[0:65535];

  // first is a tick of the case; base is the scoreboard index of its tick 0
  function automatic real tone_amplitude(input int first, input int count, input real position, input bit output_side,
                                         input int base);
    real re;
    real im;
    real value;
    re = 0.0;
    im = 0.0;
    for (int n = 0; n < count; n++) begin
      if (output_side) begin
        value = real'($signed(sent_words[base + first + n][15:0]));
      end else begin
        value = real'($signed(case_in[first + n][15:0]));
      end
      re += value * $cos(2.0 * 3.14159265358979 * position * real'(n) / 1024.0);
      im += value * $sin(2.0 * 3.14159265358979 * position * real'(n) / 1024.0);
    end
    return 2.0 * $sqrt(re * re + im * im) / real'(count);
  endfunction

  // reads of POWER and TRACK while the spectral chain works: ready always, the value before or after its update
  task automatic reads_during_update(input int count);
    logic [15:0] data;
    logic ready;
    for (int i = 0; i < count; i++) begin
      int k;
      k = i % expected_power_address.size();
      reg_read_raw(REG_POWER + expected_power_address[k], data, ready);
      check(ready === 1'b1, "spectral: power read during the update without ready");
      check(data === 16'h0000 || data === expected_power_value[k],
            $sformatf("spectral: power of bin %0d read 0x%04h during the update, expected 0 or 0x%04h",
                      expected_power_address[k], data, expected_power_value[k]));
      k = i % expected_track_address.size();
      reg_read_raw(REG_TRACK + expected_track_address[k], data, ready);
      check(ready === 1'b1, "spectral: track read during the update without ready");
      check(data === 16'h0000 || data === expected_track_value[k],
            $sformatf("spectral: track slice %0d read 0x%04h during the update, expected 0 or 0x%04h",
                      expected_track_address[k], data, expected_track_value[k]));
    end
  endtask

  // a tone on axis 0: the first frame's peak seeds a notch through the track unit, and the notch removes it
  task automatic run_spectral();
    int frame_ticks;
    int after;
    int base;
    int arrival;
    bit consistent;
    real tone_in;
    real tone_out;
    deadline_ns = 5.0e6;
    // no tick before the case, so that its first frame starts with the first tick after reset; the case has one
    // enabled axis and does not depend on the lane count
    power_up("spectral", 1'b0);
    irq_clear_all();
    reg_write(REG_IRQ_ENABLE, 16'(1 << IRQ_TRACK_EVENT));
    load_case("spectral", 1'b0);
    control_value = 16'(1 << CONTROL_SPEC_RUN) | 16'(1 << CONTROL_TRACK_SEED_EN);
    $readmemh("tests/cases/bench_spectral_hyp.hex", case_hypotheses);
    check(seed_window_first == 1024 && seed_window_count > 0, "spectral: case has no seed window");
    frame_ticks = seed_window_first;
    after = case_ticks - frame_ticks;
    base = result_words.size();

    // the first frame is captured; the output of axis 0 is its input until the seed arrives
    run_ticks(frame_ticks, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    check(irq === 1'b0, "spectral: track event before the first frame was complete");
    compare_mask = '1;
    compare_mask[15:0] = 16'h0000;
    fork
      run_ticks(after, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
      begin
        reads_during_update(6);
        fork
          wait (irq === 1'b1);
          #(real'(after - 30) * MIN_TICK_PERIOD_NS);
        join_any
        check(irq === 1'b1, "spectral: no track event after the first frame");
        $display("[%0t] spectral: track event", $realtime);
        for (int i = 0; i < expected_power_address.size(); i++) begin
          reg_expect(REG_POWER + expected_power_address[i], expected_power_value[i], 16'hFFFF,
                     $sformatf("spectral: power of axis 0 bin %0d after the first frame", expected_power_address[i]));
        end
        for (int i = 0; i < expected_track_address.size(); i++) begin
          reg_expect(REG_TRACK + expected_track_address[i], expected_track_value[i], 16'hFFFF,
                     $sformatf("spectral: slice %0d of track 0 of axis 0", expected_track_address[i]));
        end
        reg_expect(REG_IRQ_STATUS, 16'(1 << IRQ_TRACK_EVENT), 16'(1 << IRQ_TRACK_EVENT) | 16'(1 << IRQ_SPI_READ_LATE),
                   "spectral: one track event and no late read");
      end
    join
    drain_frames();
    compare_mask = '1;
    check(fresh_seen == case_ticks, $sformatf("spectral: %0d fresh frames of %0d", fresh_seen, case_ticks));
    check(sent_words.exists(base + case_ticks - 1), "spectral: the last tick's frame was not recorded");

    // axis 0 after the first frame matches the model with the seed arriving at one of the window's ticks
    arrival = -1;
    for (int w = 0; w < seed_window_count && arrival < 0; w++) begin
      consistent = 1'b1;
      for (int n = 0; n < after && consistent; n++) begin
        if (!sent_words.exists(base + frame_ticks + n) ||
            sent_words[base + frame_ticks + n][15:0] !== case_hypotheses[w * after + n]) begin
          consistent = 1'b0;
        end
      end
      if (consistent) begin
        arrival = frame_ticks + w;
      end
    end
    check(arrival >= 0, $sformatf("spectral: axis 0 matches the model for no seed arrival from tick %0d to %0d",
                                  frame_ticks, frame_ticks + seed_window_count - 1));
    if (arrival < 0) begin
      for (int n = 0; n < after; n++) begin
        if (sent_words.exists(base + frame_ticks + n) &&
            sent_words[base + frame_ticks + n][15:0] !== case_in[frame_ticks + n][15:0]) begin
          $display("spectral: axis 0 first differs from its input at tick %0d", frame_ticks + n);
          break;
        end
      end
    end
    $display("spectral: the seed reached the lane before tick %0d", arrival);

    // the tone is removed
    tone_in = tone_amplitude(case_ticks - 128, 128, 20.3, 1'b0, 0);
    tone_out = tone_amplitude(case_ticks - 128, 128, 20.3, 1'b1, base);
    $display("spectral: tone amplitude %0.1f in, %0.1f out over the last 128 ticks", tone_in, tone_out);
    check(tone_out < 0.2 * tone_in, "spectral: the notch did not remove the tone");
  endtask

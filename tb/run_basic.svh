  // counters against what the bench saw
  task automatic counters_expect(input string what, input int ticks, input int dropped, input int short_frames,
                                 input int long_frames);
    reg_expect(REG_CNT_TICKS, 16'(ticks), 16'hFFFF, {what, ": CNT_TICKS"});
    reg_expect(REG_CNT_DROPPED, 16'(dropped), 16'hFFFF, {what, ": CNT_DROPPED"});
    reg_expect(REG_CNT_SHORT, 16'(short_frames), 16'hFFFF, {what, ": CNT_SHORT"});
    reg_expect(REG_CNT_LONG, 16'(long_frames), 16'hFFFF, {what, ": CNT_LONG"});
    reg_expect(REG_CNT_STALE, 16'(repeats_seen), 16'hFFFF, {what, ": CNT_STALE"});
  endtask

  // a workload's power window: ticks at 100 kHz, one of them marked as the tick window
  task automatic power_window(input int ticks);
    realtime start;
    link_align();
    start = $realtime;
    $display("FIGURE power_window_start_ns %0d", longint'(start));
    run_ticks(1, TICK_PERIOD_NS, sync_offset_tick_ns);
    $display("FIGURE tick_window_start_ns %0d", longint'($realtime));
    run_ticks(1, TICK_PERIOD_NS, sync_offset_tick_ns);
    $display("FIGURE tick_window_end_ns %0d", longint'($realtime));
    if (ticks > 2) begin
      run_ticks(ticks - 2, TICK_PERIOD_NS, sync_offset_tick_ns);
    end
    $display("FIGURE power_window_end_ns %0d", longint'($realtime));
  endtask

  // idle workload: no axis enabled, frames and sync still arrive, every axis passes through
  task automatic run_idle();
    int ticks_before;
    deadline_ns = 300000.0;
    power_up("idle");
    set_axes(16'h0000, 16'h0000);
    reg_write(REG_CONTROL, 16'h0000);
    counters_clear();
    run_ticks(8, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    power_window(4);
    drain_frames();
    check(fresh_seen == 12, $sformatf("idle: %0d fresh output frames of 12", fresh_seen));
    counters_expect("idle", 12, 0, 0, 0);
    reg_expect(REG_STATUS, 16'h0001, 16'h00C7, "idle: STATUS ready, no lane or spectral activity");
  endtask

  // SPI: back-to-back transfers at the minimum spi_csn high time, frame lengths, conflicts with ticks
  task automatic run_spi();
    logic [15:0] data;
    logic [15:0] values[16];
    int runs_before;
    logic ready;
    deadline_ns = 6.0e6;
    power_up("spi");
    u_spi.csn_high_ns = SPI_CSN_HIGH_MIN_NS;

    // reset values, reserved bits, write-only and unlisted addresses
    reg_expect(REG_CONTROL, 16'h0000, 16'hFFFF, "spi: CONTROL after reset");
    reg_expect(REG_IRQ_ENABLE, 16'h0000, 16'hFFFF, "spi: IRQ_ENABLE after reset");
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'hFFBF, "spi: IRQ_STATUS after reset");
    reg_expect(REG_AXIS_ENABLE, 16'h0000, 16'hFFFF, "spi: AXIS_ENABLE after reset");
    reg_expect(REG_ADAPT_ENABLE, 16'h0000, 16'hFFFF, "spi: ADAPT_ENABLE after reset");
    reg_expect(REG_AXIS_CFG + 15'd7, 16'h0000, 16'hFFFF, "spi: AXIS_CFG[7] after reset");
    reg_expect(REG_SPEC_CFG, 16'h0003, 16'hFFFF, "spi: SPEC_CFG after reset");
    reg_expect(REG_PEAK_THRESHOLD, 16'h0100, 16'hFFFF, "spi: PEAK_THRESHOLD after reset");
    reg_expect(REG_TRACK_CFG, 16'h0410, 16'hFFFF, "spi: TRACK_CFG after reset");
    reg_expect(REG_TICK_CYCLES_MAX, 16'h0000, 16'hFFFF, "spi: TICK_CYCLES_MAX after reset");
    reg_expect(REG_CNT_TICKS, 16'h0000, 16'hFFFF, "spi: CNT_TICKS after reset");
    reg_expect(REG_MBIST_RESULT, 16'h0000, 16'hFFFF, "spi: MBIST_RESULT after reset");
    reg_expect(REG_SEED_K0_HI, 16'h0000, 16'hFFFF, "spi: SEED_K0_HI after reset");
    reg_write(REG_AXIS_CFG + 15'd3, 16'hFFFF);
    reg_expect(REG_AXIS_CFG + 15'd3, 16'h0FFF, 16'hFFFF, "spi: AXIS_CFG reserved bits");
    reg_write(REG_AXIS_CFG + 15'd3, 16'h0000);
    reg_write(REG_SPEC_CFG, 16'hFFFF);
    reg_expect(REG_SPEC_CFG, 16'h000F, 16'hFFFF, "spi: SPEC_CFG reserved bits");
    reg_write(REG_SPEC_CFG, 16'h0003);
    reg_write(REG_SEED_K0_HI, 16'hFFFF);
    reg_expect(REG_SEED_K0_HI, 16'h00FF, 16'hFFFF, "spi: SEED_K0_HI reserved bits");
    reg_write(REG_SEED_K0_HI, 16'h0000);
    reg_expect(REG_SEED_CMD, 16'h0000, 16'hFFFF, "spi: SEED_CMD reads 0");

    // every read-write register holds a value other than its reset value, then the reset value again
    begin
      logic [14:0] addresses[8] = '{REG_IRQ_ENABLE, REG_AXIS_ENABLE, REG_ADAPT_ENABLE, REG_SPEC_CFG, REG_PEAK_THRESHOLD,
                                    REG_TRACK_CFG, REG_SEED_K0_HI, REG_SEED_K0_LO};
      logic [15:0] written[8] = '{16'h00A5, 16'h5A3C, 16'hC3A5, 16'h0009, 16'h8421, 16'h1234, 16'h005A, 16'hA5C3};
      logic [15:0] reset_values[8] = '{16'h0000, 16'h0000, 16'h0000, 16'h0003, 16'h0100, 16'h0410, 16'h0000, 16'h0000};
      for (int i = 0; i < 8; i++) begin
        reg_write(addresses[i], written[i]);
        reg_expect(addresses[i], written[i], 16'hFFFF, $sformatf("spi: register 0x%03h written", addresses[i]));
        reg_write(addresses[i], reset_values[i]);
        reg_expect(addresses[i], reset_values[i], 16'hFFFF, $sformatf("spi: register 0x%03h written back", addresses[i]));
      end
    end
    reg_expect(REG_MBIST_CONTROL, 16'h0000, 16'hFFFF, "spi: MBIST_CONTROL reads 0");
    reg_write(15'h0007, 16'hFFFF);
    reg_expect(15'h0007, 16'h0000, 16'hFFFF, "spi: unlisted address 0x007");
    reg_expect(15'h07FF, 16'h0000, 16'hFFFF, "spi: unlisted address 0x7FF");
    reg_expect(REG_TRACK + 15'd3, 16'h0000, 16'hFFFF, "spi: fourth slice of a track word");

    // back-to-back writes, then reads, at the minimum csn high time
    for (int i = 0; i < 16; i++) begin
      values[i] = 16'($urandom) & 16'h0FFF;
      reg_write(REG_AXIS_CFG + 15'(i), values[i]);
    end
    for (int i = 0; i < 16; i++) begin
      reg_expect(REG_AXIS_CFG + 15'(i), values[i], 16'h0FFF, $sformatf("spi: AXIS_CFG[%0d] back to back", i));
    end

    // the last of two writes wins, and a read right after a write sees it
    reg_write(REG_PEAK_THRESHOLD, 16'h1234);
    reg_write(REG_PEAK_THRESHOLD, 16'hBEEF);
    reg_expect(REG_PEAK_THRESHOLD, 16'hBEEF, 16'hFFFF, "spi: second write wins");
    for (int i = 0; i < 8; i++) begin
      values[0] = 16'($urandom);
      reg_write(REG_PEAK_THRESHOLD, values[0]);
      reg_expect(REG_PEAK_THRESHOLD, values[0], 16'hFFFF, "spi: read right after write");
    end

    // a write of 31 edges does nothing, extra edges after 32 are ignored
    reg_write(REG_PEAK_THRESHOLD, 16'h0F0F);
    u_spi.write_length(REG_PEAK_THRESHOLD, 16'hA5A5, 31);
    reg_expect(REG_PEAK_THRESHOLD, 16'h0F0F, 16'hFFFF, "spi: 31-edge write ignored");
    u_spi.write_length(REG_PEAK_THRESHOLD, 16'h5A5A, 33);
    reg_expect(REG_PEAK_THRESHOLD, 16'h5A5A, 16'hFFFF, "spi: 33-edge write takes the first 32");
    u_spi.write_length(REG_PEAK_THRESHOLD, 16'h3C3C, 48);
    reg_expect(REG_PEAK_THRESHOLD, 16'h3C3C, 16'hFFFF, "spi: 48-edge write takes the first 32");
    u_spi.write_length(REG_PEAK_THRESHOLD, 16'h7E81, 64);
    reg_expect(REG_PEAK_THRESHOLD, 16'h7E81, 16'hFFFF, "spi: 64-edge write takes the first 32");
    u_spi.write_length(REG_PEAK_THRESHOLD, 16'h1111, 16);
    reg_expect(REG_PEAK_THRESHOLD, 16'h7E81, 16'hFFFF, "spi: 16-edge write ignored");

    // read-only identity, and reads back to back
    reg_write(REG_ID, 16'h0000);
    for (int i = 0; i < 4; i++) begin
      reg_expect(REG_ID, CHIP_ID, 16'hFFFF, "spi: ID after a write to it");
    end

    // writes against running ticks: configuration and counters
    set_axes(16'hFFFF, 16'h0000);
    counters_clear();
    fork
      run_ticks(24, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
      begin
        reg_write(REG_TICK_CYCLES_MAX, 16'h0000);
        for (int i = 0; i < 8; i++) begin
          reg_write(REG_AXIS_CFG + 15'(i), 16'($urandom) & 16'h0FFF);
        end
      end
    join
    drain_frames();
    check(fresh_seen == 24, $sformatf("spi: %0d fresh frames of 24 while writing", fresh_seen));
    reg_read(REG_TICK_CYCLES_MAX, data);
    check(data > 0 && data <= tick_cycles_limit(), $sformatf("spi: TICK_CYCLES_MAX %0d after clear", data));
    counters_expect("spi", 24, 0, 0, 0);

    // lane settings written while the lanes run a tick take effect from the next tick, checked against the model
    load_case("spi");
    runs_before = runs_started;
    fork
      run_ticks(case_ticks, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
      scheduled_writes(MIN_TICK_PERIOD_NS, runs_before);
    join
    drain_frames();
    check(fresh_seen == 24 + case_ticks, $sformatf("spi: %0d fresh frames of %0d", fresh_seen, 24 + case_ticks));
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'h00BE, "spi: no link, stale or late-read event");

    // an AXIS_ENABLE write while a tick runs starts a capture frame on another axis
    capture_change();
  endtask

  // After reset a frame on axis 15 starts and is dropped, so axis 15 is the last one named. The frame on axis 6 then
  // starts while tick 12 runs, before that tick reaches axis 15, the axis it took at its opening, and must hold ticks
  // 13 to 1,036 (the spectral chapter, Capture). Axis 9, enabled during that frame, takes the next frame without a gap.
  // The case's levels tell each frame from one a tick early or late, and the first from one that holds the word of
  // axis 15; axes 15 and 2 read 0. The second frame is also the second that the FFT transforms since the reset.
  task automatic capture_change();
    int runs_before;
    int fresh_before;
    power_up("spi: capture", 1'b0);
    load_case("capture");
    fresh_before = fresh_seen;
    runs_before = runs_started;
    fork
      run_ticks(case_ticks, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
      scheduled_writes(MIN_TICK_PERIOD_NS, runs_before);
    join
    drain_frames();
    check(fresh_seen - fresh_before == case_ticks,
          $sformatf("spi: capture: %0d fresh frames of %0d", fresh_seen - fresh_before, case_ticks));
    check(expected_power_address.size() > 0, "spi: capture: the case lists no power level");
    for (int i = 0; i < expected_power_address.size(); i++) begin
      reg_expect(REG_POWER + expected_power_address[i], expected_power_value[i], 16'hFFFF,
                 $sformatf("spi: capture: power of axis %0d bin %0d", expected_power_address[i] / 128,
                           expected_power_address[i] % 128));
    end

    // a core soft reset clears the levels; the read's request edge comes 1.75 us after that of the reset, within the
    // 513 cycles of the power buffers' clear (the spectral chapter, Clear), and returns ready and 0
    check(expected_power_value[0] != 16'h0000, "spi: capture: the first checked level is 0");
    reg_write(REG_CONTROL, 16'(1 << CONTROL_CORE_RESET));
    begin
      logic [15:0] data;
      logic ready;
      reg_read_raw(REG_POWER + expected_power_address[0], data, ready);
      check(ready === 1'b1 && data === 16'h0000,
            $sformatf("spi: capture: power read during the clear gave ready %b data 0x%04h", ready, data));
    end
    wait_ready("spi: capture: clear after the core reset");
    reg_expect(REG_POWER + expected_power_address[0], 16'h0000, 16'hFFFF, "spi: capture: level after the clear");
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'(1 << IRQ_SPI_READ_LATE), "spi: capture: late read during the clear");
  endtask

  // frame start to the capturing edge of word 15
  function automatic real word15_offset_ns();
    return 16.0 * LINK_PERIOD_NS - u_source.drive_delay_ns;
  endfunction

  // one frame of a given length with an optional sync at an offset from its start
  task automatic tick_with_sync(input int length, input real sync_offset_ns, input real period_ns,
                                input bit optional = 1'b0);
    logic [255:0] words;
    logic [255:0] result;
    realtime tick_start;
    link_align();
    tick_start = $realtime;
    next_stimulus(words, result);
    fork
      send_tick(words, result, length, optional);
      begin
        if (sync_offset_ns >= 0.0) begin
          #(sync_offset_ns);
          sync_pulse();
        end
      end
    join
    if ($realtime < tick_start + period_ns) begin
      #(tick_start + period_ns - $realtime);
    end
  endtask

  // a write whose request edge (the rising edge that samples the last bit) falls at a given time
  task automatic reg_write_at(input realtime request_edge, input logic [14:0] address, input logic [15:0] data);
    realtime start;
    start = request_edge - u_spi.csn_lead_ns - 31.0 * 2.0 * u_spi.half_period_ns;
    wait_until(start);
    u_spi.write(address, data);
    check(u_spi.last_request_edge_time - request_edge < 1.0,
          $sformatf("write to 0x%04h landed %0.1f ns late", address, u_spi.last_request_edge_time - request_edge));
  endtask

  task automatic read_counter(input logic [14:0] address, output int value);
    logic [15:0] data;
    reg_read(address, data);
    value = int'(data);
  endtask

  task automatic run_link_errors();
    int short_lengths[3] = '{1, 5, 13};
    int ticks;
    int dropped;
    int short_frames;
    int long_frames;
    int value;
    int tick_cycles;
    logic [15:0] data;
    real offset;
    real earliest_fresh;
    real latest_repeat;
    realtime frame_start;
    deadline_ns = 2.0e6;
    power_up("link_errors");
    set_axes(16'hFFFF, 16'h0000);
    irq_clear_all();
    counters_clear();
    ticks = 0;
    short_frames = 0;
    long_frames = 0;

    // clean frames first
    run_ticks(4, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    ticks += 4;

    // short frames of 1, 5 and 13 words: the tick runs on zero-filled words and is not published, then a clean frame
    for (int i = 0; i < 3; i++) begin
      tick_with_sync(short_lengths[i], sync_offset_min_tick_ns, MIN_TICK_PERIOD_NS);
      short_frames++;
      ticks++;
      tick_with_sync(16, sync_offset_min_tick_ns, MIN_TICK_PERIOD_NS);
      ticks++;
    end
    drain_frames();
    reg_expect(REG_IRQ_STATUS, 16'(1 << IRQ_FRAME_SHORT), 16'(1 << IRQ_FRAME_SHORT), "link_errors: short frame flag");

    // long frames: the first 16 words count, the rest is ignored
    tick_with_sync(17, sync_offset_min_tick_ns + 20.0, MIN_TICK_PERIOD_NS);
    tick_with_sync(24, sync_offset_min_tick_ns + 160.0, MIN_TICK_PERIOD_NS);
    tick_with_sync(16, sync_offset_min_tick_ns, MIN_TICK_PERIOD_NS);
    long_frames += 2;
    ticks += 3;
    drain_frames();
    reg_expect(REG_IRQ_STATUS, 16'(1 << IRQ_FRAME_LONG), 16'(1 << IRQ_FRAME_LONG), "link_errors: long frame flag");

    // a frame that starts during the zero fill of a short frame is dropped
    link_align();
    u_source.send_frame(random_frame(), 2);
    #(2.0 * LINK_PERIOD_NS);
    u_source.send_frame(random_frame(), 16);
    short_frames++;
    ticks++;
    #(MIN_TICK_PERIOD_NS);
    tick_with_sync(16, sync_offset_min_tick_ns, MIN_TICK_PERIOD_NS);
    ticks++;
    drain_frames();
    counters_expect("link_errors: short, long and zero fill", ticks, 1, short_frames, long_frames);

    // a sync during an output frame is ignored, and the frame completes
    link_align();
    fork
      tick_with_sync(16, sync_offset_min_tick_ns, MIN_TICK_PERIOD_NS);
      begin
        #(sync_offset_min_tick_ns + 150.0);
        sync_pulse_ignored();
      end
    join
    drain_frames();
    #(MIN_TICK_PERIOD_NS);
    check(u_monitor.frames_seen == frames_checked && sync_time.size() == 0,
          "link_errors: a sync during an output frame started another frame");

    // overrun: frames 17 link cycles apart; dropped frames are counted, and every output is one whole frame
    counters_clear();
    repeats_seen = 0;
    for (int n = 0; n < 12; n++) begin
      tick_with_sync(16, (n % 3 == 2) ? 300.0 : -1.0, 17.0 * LINK_PERIOD_NS, 1'b1);
    end
    #(3000.0);
    run_ticks(3, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    read_counter(REG_CNT_DROPPED, dropped);
    read_counter(REG_CNT_TICKS, value);
    check(dropped > 0, "link_errors: overrun dropped no frame");
    check(dropped + value == 15, $sformatf("link_errors: overrun: %0d dropped and %0d ticks for 15 frames", dropped,
                                           value));
    reg_expect(REG_IRQ_STATUS, 16'(1 << IRQ_FRAME_DROPPED), 16'(1 << IRQ_FRAME_DROPPED),
               "link_errors: dropped frame flag");

    // late sync: a sync after the next frame has completed sends the newest result
    tick_with_sync(16, -1.0, MIN_TICK_PERIOD_NS);
    tick_with_sync(16, MIN_TICK_PERIOD_NS + sync_offset_min_tick_ns, MIN_TICK_PERIOD_NS);
    #(MIN_TICK_PERIOD_NS);
    drain_frames();

    // a sync between frames, with the link idle for long, still starts a frame with the newest result
    tick_with_sync(16, -1.0, MIN_TICK_PERIOD_NS);
    #(5000.0);
    sync_pulse();
    drain_frames();
    check(last_sent == result_words.size() - 1, "link_errors: sync after an idle link did not send the newest result");
    #(3000.0);
    sync_pulse();
    drain_frames();

    // sync swept across the lanes' write window: every frame is one whole tick, old or new, and the change from
    // old to new lies between the bounds of the link chapter
    reg_write(REG_TICK_CYCLES_MAX, 16'h0000);
    run_ticks(4, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    reg_read(REG_TICK_CYCLES_MAX, data);
    tick_cycles = int'(data);
    check(tick_cycles > 0 && tick_cycles <= tick_cycles_limit(), $sformatf("link_errors: TICK_CYCLES_MAX %0d", tick_cycles));
    fresh_bound_ns = real'(tick_cycles) * clk_period_ns + output_crossing_ns;
    earliest_fresh = 1.0e9;
    latest_repeat = -1.0;
    offset = 0.0;
    while (offset <= fresh_bound_ns + 60.0) begin
      tick_with_sync(16, word15_offset_ns() + offset, MIN_TICK_PERIOD_NS);
      drain_frames();
      if (last_sent == result_words.size() - 1) begin
        if (offset < earliest_fresh) begin
          earliest_fresh = offset;
        end
      end else begin
        latest_repeat = offset;
      end
      offset += 0.75 * CLK_PERIOD_NS;
    end
    $display("sync sweep: first frame with its own tick at %0.1f ns after word 15, last older one at %0.1f ns",
             earliest_fresh, latest_repeat);
    check(earliest_fresh <= fresh_bound_ns, "link_errors: sweep saw no frame of its own tick within the bound");
    check(latest_repeat >= 0.0, "link_errors: sweep saw no older frame, so it did not cross the write window");
    check(earliest_fresh >= real'(tick_cycles - 1) * clk_period_ns - output_crossing_ns,
          $sformatf("link_errors: a sync %0.1f ns after word 15 got its own tick, earlier than the bound", earliest_fresh));

    // a link soft reset that ends just before a frame loses no word of that frame
    for (int k = 0; k < 8; k++) begin
      link_align();
      frame_start = $realtime + 3.0 * MIN_TICK_PERIOD_NS;
      fork
        begin
          tick_with_sync(16, sync_offset_min_tick_ns, MIN_TICK_PERIOD_NS);
          tick_with_sync(16, sync_offset_min_tick_ns, MIN_TICK_PERIOD_NS);
          tick_with_sync(16, -1.0, MIN_TICK_PERIOD_NS);
          tick_with_sync(16, sync_offset_min_tick_ns, MIN_TICK_PERIOD_NS);
        end
        reg_write_at(frame_start - link_reset_clear_ns - real'(k) * LINK_PERIOD_NS, REG_CONTROL,
                     16'(1 << CONTROL_LINK_RESET));
      join
      drain_frames();
    end

    // closer to the frame the link soft reset may cut it: the frame is then taken whole, dropped or counted short,
    // never taken in part; the frame before it is two periods earlier, so no tick runs during the reset
    for (int k = 1; k <= 6; k++) begin
      int short_count;
      counters_clear();
      relaxed_begin();
      tick_with_sync(16, sync_offset_min_tick_ns, MIN_TICK_PERIOD_NS, 1'b1);
      tick_with_sync(16, sync_offset_min_tick_ns, 2.0 * MIN_TICK_PERIOD_NS, 1'b1);
      link_align();
      frame_start = $realtime + 3.0 * MIN_TICK_PERIOD_NS;
      fork
        begin
          #(2.0 * MIN_TICK_PERIOD_NS);
          run_ticks(3, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns, 1'b1);
        end
        reg_write_at(frame_start - link_reset_clear_ns + real'(3 * k) * LINK_PERIOD_NS, REG_CONTROL,
                     16'(1 << CONTROL_LINK_RESET));
      join
      relaxed_end(1'b0);
      run_ticks(2, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
      drain_frames();
      check(last_sent == result_words.size() - 1, "link_errors: no fresh frame after a link soft reset");
      read_counter(REG_CNT_DROPPED, dropped);
      read_counter(REG_CNT_SHORT, short_count);
      read_counter(REG_CNT_TICKS, value);
      check(value + dropped + short_count == 7 && value >= 6,
            $sformatf("link_errors: link reset %0d ns before a frame: %0d ticks, %0d dropped, %0d short of 7 frames",
                      int'(link_reset_clear_ns) - 60 * k, value, dropped, short_count));
    end

    // a core soft reset released mid-frame: no mixed words reach the output, and clean frames follow
    for (int k = 0; k < 6; k++) begin
      link_align();
      frame_start = $realtime + 3.0 * MIN_TICK_PERIOD_NS;
      relaxed_begin();
      fork
        run_ticks(4, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns, 1'b1);
        reg_write_at(frame_start - core_reset_ns + real'(3 * k) * LINK_PERIOD_NS, REG_CONTROL,
                     16'(1 << CONTROL_CORE_RESET));
      join
      wait_ready("link_errors: core reset mid-frame");
      relaxed_end(1'b1);
      run_ticks(2, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
      drain_frames();
    end
  endtask

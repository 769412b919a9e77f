  // poll STATUS until MBIST is no longer busy
  task automatic wait_mbist_done(input string what, input int tries);
    logic [15:0] status;
    int attempt;
    attempt = 0;
    do begin
      reg_read(REG_STATUS, status);
      attempt++;
    end while (status[STATUS_MBIST_BUSY] !== 1'b0 && attempt < tries);
    check(status[STATUS_MBIST_BUSY] === 1'b0 && status[STATUS_MBIST_DONE] === 1'b1,
          $sformatf("%s: MBIST not done after %0d reads of STATUS (last 0x%04h)", what, attempt, status));
  endtask

  task automatic mbist_start_refused(input string what, input logic [15:0] result);
    logic [15:0] status;
    reg_write(REG_MBIST_CONTROL, 16'h0001);
    reg_read(REG_STATUS, status);
    check(status[STATUS_MBIST_REFUSED] === 1'b1 && status[STATUS_MBIST_BUSY] === 1'b0,
          $sformatf("%s: MBIST start not refused (STATUS 0x%04h)", what, status));
    reg_expect(REG_MBIST_RESULT, result, 16'hFFFF, {what, ": MBIST_RESULT kept after a refused start"});
  endtask

  // a macro-backed read while the test runs: ready 0 and data 0
  task automatic busy_read(input logic [14:0] address, input string what);
    logic [15:0] data;
    logic ready;
    reg_read_raw(address, data, ready);
    check(ready === 1'b0 && data === 16'h0000,
          $sformatf("%s: read of 0x%04h during MBIST gave ready %b data 0x%04h", what, address, ready, data));
  endtask

  // A frame that starts as the test starts, before the fall of core_ready has reached the link, may still be taken; it
  // is then held and its tick runs after the clear (the control chapter, Memory test). Its tick length counts the
  // wait and saturates at 1023 (the link chapter, Tick sequence). The frame is either dropped and counted, and a sync
  // after the clear repeats the result before the test, or held, and the sync sends its result.
  task automatic mbist_held_frame(input real offset_ns);
    logic [255:0] words;
    logic [255:0] result;
    logic [15:0] data;
    realtime start_request;
    int frames_before;
    int held_index;
    int dropped;
    int ticks;
    int frames;
    int previous_index;
    bit held;
    set_axes(16'h0000, 16'h0000);
    run_ticks(1, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    counters_clear();
    reg_write(REG_TICK_CYCLES_MAX, 16'h0000);
    previous_index = result_words.size() - 1;
    relaxed_begin();
    link_align();
    start_request = $realtime + 4000.0;
    frames_before = u_monitor.frames_seen;
    held_index = -1;
    fork
      reg_write_at(start_request, REG_MBIST_CONTROL, 16'h0001);
      begin
        wait_until(link_edge_after(start_request + offset_ns, 1) - LINK_PERIOD_NS - 5.0);
        next_stimulus(words, result);
        held_index = result_words.size();
        send_tick(words, result, 16, 1'b1);
      end
    join
    wait_mbist_done("mbist: frame at the start", 100);
    wait_ready("mbist: clear after the test with a frame at its start");
    #(2000.0);
    sync_pulse_ignored();
    #(500.0);
    frames = u_monitor.frames_seen - frames_before;
    read_counter(REG_CNT_DROPPED, dropped);
    read_counter(REG_CNT_TICKS, ticks);
    reg_read(REG_TICK_CYCLES_MAX, data);
    held = (ticks == 1);
    if (held) begin
      check(dropped == 0 && frames == 1 && last_sent == held_index && data == 16'd1023,
            $sformatf("mbist: frame held over the test: %0d dropped, %0d frames sent, TICK_CYCLES_MAX %0d", dropped,
                      frames, data));
    end else begin
      check(ticks == 0 && dropped == 1 && frames == 1 && last_sent == previous_index,
            $sformatf("mbist: frame at the start of the test: %0d ticks, %0d dropped, %0d frames sent", ticks,
                      dropped, frames));
    end
    $display("mbist: a frame starting %0.1f ns after the request edge of the start was %s", offset_ns,
             held ? "held and its tick run after the clear" : "dropped");
    relaxed_end(1'b0);
  endtask

  task automatic run_mbist();
    logic [15:0] status;
    int dropped;
    int ticks;
    int frames_before;
    deadline_ns = 2.0e6;
    power_up("mbist");
    irq_clear_all();
    reg_write(REG_IRQ_ENABLE, 16'(1 << IRQ_MBIST_DONE));

    // refused while an axis is enabled in effect
    set_axes(16'h0001, 16'h0000);
    run_ticks(2, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    mbist_start_refused("mbist: axis 0 enabled", 16'h0000);

    // refused while the clear after a core reset runs
    set_axes(16'h0000, 16'h0000);
    run_ticks(1, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    reg_write(REG_CONTROL, 16'(1 << CONTROL_CORE_RESET));
    mbist_start_refused("mbist: clear running", 16'h0000);
    wait_ready("mbist: clear after the core reset");
    irq_clear_all();
    counters_clear();

    // accepted with every unit idle; frames that arrive while it runs are dropped and counted (the link chapter,
    // where requests meet), and with no tick published since the core reset no sync sends a frame
    check(irq === 1'b0, "mbist: irq high before the test");
    reg_write(REG_MBIST_CONTROL, 16'h0001);
    reg_read(REG_STATUS, status);
    check(status[STATUS_MBIST_BUSY] === 1'b1 && status[STATUS_MBIST_REFUSED] === 1'b0 &&
          status[STATUS_MBIST_DONE] === 1'b0, $sformatf("mbist: STATUS 0x%04h after the accepted start", status));
    frames_before = u_monitor.frames_seen;
    relaxed_begin();
    fork
      run_ticks(20, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns, 1'b1);
      begin
        reg_write(REG_AXIS_ENABLE, 16'hFFFF);
        reg_write(REG_ADAPT_ENABLE, 16'hFFFF);
        reg_write(REG_CONTROL, 16'(1 << CONTROL_SPEC_RUN));
        reg_write(REG_MBIST_CONTROL, 16'h0001);
        reg_expect(REG_AXIS_ENABLE, 16'h0000, 16'hFFFF, "mbist: AXIS_ENABLE written during the test");
        reg_expect(REG_ADAPT_ENABLE, 16'h0000, 16'hFFFF, "mbist: ADAPT_ENABLE written during the test");
        reg_expect(REG_CONTROL, 16'h0000, 16'hFFFF, "mbist: CONTROL written during the test");
        busy_read(REG_POWER + 15'd5, "mbist");
        busy_read(REG_TRACK + 15'd9, "mbist");
      end
    join
    relaxed_end(1'b1);
    check(u_monitor.frames_seen == frames_before, "mbist: an output frame was sent while the test ran");
    reg_read(REG_STATUS, status);
    check(status[STATUS_MBIST_BUSY] === 1'b1, "mbist: the test ended before the traffic did; the frames prove little");
    reg_expect(REG_CNT_DROPPED, 16'd20, 16'hFFFF, "mbist: frames during the test dropped");
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'(1 << IRQ_SPI_READ_LATE), "mbist: busy reads raised SPI_READ_LATE");
    wait_mbist_done("mbist", 100);
    reg_expect(REG_MBIST_RESULT, 16'h0000, 16'hFFFF, "mbist: every macro passes");
    reg_expect(REG_IRQ_STATUS, 16'(1 << IRQ_MBIST_DONE), 16'(1 << IRQ_MBIST_DONE), "mbist: done flag");
    check(irq === 1'b1, "mbist: irq low after MBIST done with its enable set");
    reg_write(REG_IRQ_STATUS, 16'(1 << IRQ_MBIST_DONE));
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'(1 << IRQ_MBIST_DONE), "mbist: done flag cleared");
    check(irq === 1'b0, "mbist: irq still high after its flag was cleared");

    // the clear after the test: frames meanwhile dropped and counted, then contexts, power and tracks are clear
    relaxed_begin();
    run_ticks(3, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns, 1'b1);
    wait_ready("mbist: clear after the test");
    relaxed_end(1'b1);
    reg_expect(REG_IRQ_STATUS, 16'(1 << IRQ_CLEAR_DONE), 16'(1 << IRQ_CLEAR_DONE), "mbist: clear done flag");
    reg_read(REG_CNT_DROPPED, status);
    dropped = int'(status);
    reg_read(REG_CNT_TICKS, status);
    ticks = int'(status);
    check(dropped + ticks == 20 + 3, $sformatf("mbist: %0d dropped and %0d ticks for 23 frames", dropped, ticks));
    for (int i = 0; i < 8; i++) begin
      int address;
      address = $urandom_range(AXES * 128 - 1, 0);
      reg_expect(REG_POWER + 15'(address), 16'h0000, 16'hFFFF, $sformatf("mbist: power %0d cleared", address));
      address = $urandom_range(AXES * 8 * 4 - 1, 0);
      reg_expect(REG_TRACK + 15'(address), 16'h0000, 16'hFFFF, $sformatf("mbist: track word %0d cleared", address));
    end
    set_axes(16'hFFFF, 16'hFFFF);
    run_ticks(6, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    check(last_sent == result_words.size() - 1, "mbist: no fresh frame after the test");
    mbist_start_refused("mbist: axes enabled after the test", 16'h0000);

    // a frame that starts 80 ns to 100 ns after the request edge of the start, after the test has started (4 to 7
    // cycles and one more for the busy level) and within 80 ns of it
    mbist_held_frame(80.0);
  endtask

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

  // A start over SPI while a frame is in the input crossing (second review, SR-5). The control chapter (Memory test) and
  // the register chapter (Requests that meet) give two outcomes: the start is refused when an axis is enabled in effect
  // or a unit is busy, and otherwise the test runs and the core reports not ready from its start, so a frame that
  // started before it is held and its tick runs after the clear (the link chapter, Tick sequence: a tick opens only
  // when the core is ready). A tick that opens while the test runs is neither outcome. A lane setting written while no
  // tick runs takes effect within a few cycles, so the axes here are disabled, as written and in effect, and the
  // frame's tick passes every axis through.
  localparam int START_HELD = 0;
  localparam int START_REFUSED = 1;
  localparam int START_NEITHER = 2;

  task automatic mbist_pending_step(input int step, input real offset_ns, output int outcome);
    logic [255:0] words;
    logic [255:0] result;
    logic [15:0] status;
    logic [15:0] data;
    realtime frame_start;
    realtime word0_edge;
    realtime request_edge;
    int ticks;
    int dropped;
    int previous_index;
    string what;
    what = $sformatf("mbist_busy: step %0d, request edge %0.2f ns from the word-0 edge", step, offset_ns);

    // no axis enabled
    reg_write(REG_AXIS_ENABLE, 16'h0000);
    run_ticks(1, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    counters_clear();
    reg_write(REG_TICK_CYCLES_MAX, 16'h0000);
    previous_index = result_words.size() - 1;

    link_align();
    frame_start = $realtime + 4000.0;
    word0_edge = frame_start + LINK_PERIOD_NS - u_source.drive_delay_ns;
    request_edge = word0_edge + offset_ns;
    next_stimulus(words, result);
    fork
      reg_write_at(request_edge, REG_MBIST_CONTROL, 16'h0001);
      begin
        wait_until(frame_start - LINK_PERIOD_NS);
        u_source.send_frame(words, 16);
      end
    join
    reg_read(REG_STATUS, status);
    outcome = START_NEITHER;

    if (status[STATUS_MBIST_REFUSED] === 1'b1 && status[STATUS_MBIST_BUSY] === 1'b0) begin
      // refused: the tick ran at once
      outcome = START_REFUSED;
      result_add(result, u_source.word15_edge_time, 1'b0);
      sync_pulse();
      drain_frames();
      check(last_sent == result_words.size() - 1, {what, ": refused start, the frame's result not sent"});
      reg_read(REG_TICK_CYCLES_LAST, data);
      check(data <= 16'(tick_cycles_limit()),
            $sformatf("%s: refused start, the tick took %0d cycles", what, data));
      read_counter(REG_CNT_TICKS, ticks);
      read_counter(REG_CNT_DROPPED, dropped);
      check(ticks == 1 && dropped == 0,
            $sformatf("%s: refused start, %0d ticks and %0d dropped for one frame", what, ticks, dropped));
    end else if (status[STATUS_MBIST_BUSY] === 1'b1 && status[STATUS_MBIST_REFUSED] === 1'b0) begin
      // accepted: no tick while the test runs, so a sync repeats the result before the frame
      sync_pulse();
      drain_frames();
      if (last_sent == previous_index) begin
        outcome = START_HELD;
      end
      check(last_sent == previous_index,
            $sformatf("%s: accepted start, a sync during the test got result %0d, not %0d from before the frame",
                      what, last_sent, previous_index));
      wait_mbist_done(what, 100);
      reg_expect(REG_MBIST_RESULT, 16'h0000, 16'hFFFF, {what, ": every macro passes"});
      wait_ready(what);
      // the held tick runs after the clear, its length saturated by the wait
      result_add(result, $realtime, 1'b0);
      #(fresh_bound_ns);
      sync_pulse();
      drain_frames();
      check(last_sent == result_words.size() - 1, {what, ": the held frame's result not sent after the clear"});
      reg_read(REG_TICK_CYCLES_LAST, data);
      if (data != 16'd1023) begin
        outcome = START_NEITHER;
      end
      check(data == 16'd1023,
            $sformatf("%s: accepted start, TICK_CYCLES_LAST %0d, not 1023 of a tick held over the test", what,
                      data));
      read_counter(REG_CNT_TICKS, ticks);
      read_counter(REG_CNT_DROPPED, dropped);
      check(ticks == 1 && dropped == 0,
            $sformatf("%s: accepted start, %0d ticks and %0d dropped for one frame", what, ticks, dropped));
      run_ticks(1, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
      drain_frames();
      reg_read(REG_TICK_CYCLES_LAST, data);
      check(data <= 16'(tick_cycles_limit()),
            $sformatf("%s: the tick after the held one took %0d cycles", what, data));
    end else begin
      check(1'b0, $sformatf("%s: STATUS 0x%04h after the start", what, status));
    end
    irq_clear_all();
  endtask

  // A lane setting written while no tick runs takes effect within a few cycles (Registers, Requests that meet), and
  // the start looks at AXIS_ENABLE in effect: with the input link stopped, an axis enabled between ticks refuses a
  // start 2 us later, and AXIS_ENABLE = 0 written after ticks with axes enabled lets a start 2 us later run.
  task automatic mbist_between_ticks();
    logic [15:0] status;
    reg_write(REG_AXIS_ENABLE, 16'(1 << $urandom_range(15, 0)));
    #(2000.0);
    mbist_start_refused("mbist_busy: an axis enabled between ticks, no tick since", 16'h0000);
    set_axes(16'hFFFF, 16'h0000);
    run_ticks(2, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    reg_write(REG_AXIS_ENABLE, 16'h0000);
    #(2000.0);
    reg_write(REG_MBIST_CONTROL, 16'h0001);
    reg_read(REG_STATUS, status);
    check(status[STATUS_MBIST_BUSY] === 1'b1 && status[STATUS_MBIST_REFUSED] === 1'b0,
          $sformatf("mbist_busy: start after AXIS_ENABLE = 0 between ticks, no tick since: STATUS 0x%04h", status));
    wait_mbist_done("mbist_busy: start after AXIS_ENABLE = 0 between ticks", 100);
    reg_expect(REG_MBIST_RESULT, 16'h0000, 16'hFFFF, "mbist_busy: every macro passes");
    wait_ready("mbist_busy: clear after the test");
    irq_clear_all();
  endtask

  // The request edge is stepped by one clk period from 8 periods before the capture edge of word 0 to 5 after it, so
  // that the start executes in each cycle around the crossing of word 0 and the opening of its tick. The write
  // executes 4 to 7 cycles after its request edge (the control chapter, Requests and returns across the clock
  // domains): a start that executes before word 0 is captured finds no tick and must hold the frame, and one that
  // executes 8 cycles or more after that edge finds the frame's word in hand and must be refused. Between the two
  // either outcome is allowed, and a tick that runs during the test never is.
  task automatic run_mbist_busy();
    string pattern;
    int outcome;
    real offset_ns;
    deadline_ns = 9.0e6;
    power_up("mbist_busy");
    irq_clear_all();
    set_axes(16'h0000, 16'h0000);
    reg_write(REG_CONTROL, 16'h0000);
    pattern = "";
    for (int step = 0; step < 14; step++) begin
      offset_ns = real'(step - 8) * clk_period_ns;
      mbist_pending_step(step, offset_ns, outcome);
      pattern = {pattern, (outcome == START_HELD) ? "H" : (outcome == START_REFUSED) ? "R" : "X"};
      if (offset_ns + 7.0 * clk_period_ns < 0.0) begin
        check(outcome == START_HELD,
              $sformatf("mbist_busy: step %0d, the start executes before word 0 is captured, the frame is not held",
                        step));
      end
      if (offset_ns + 4.0 * clk_period_ns > 8.0 * clk_period_ns) begin
        check(outcome == START_REFUSED,
              $sformatf("mbist_busy: step %0d, the start executes after word 0 has crossed and is not refused",
                        step));
      end
    end
    $display("mbist_busy: outcomes by step, request edge from -8 to +5 clk periods of the word-0 edge: %s (H held, R refused, X a tick during the test)",
             pattern);
    mbist_between_ticks();
  endtask

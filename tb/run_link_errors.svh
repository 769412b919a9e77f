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

  // outcomes of a frame after the release of the link domain reset (the link chapter, the port table after the
  // release and Where requests meet)
  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_SHORT = 1;
  localparam int OUTCOME_DROPPED = 2;
  localparam int OUTCOME_TAKEN = 3;

  typedef struct {
    int dropped;
    int short_frames;
    int ticks;
    int stale;
  } link_counts_t;

  function automatic string outcome_letter(input int outcome);
    case (outcome)
      OUTCOME_NONE: return "-";
      OUTCOME_SHORT: return "S";
      OUTCOME_DROPPED: return "D";
      OUTCOME_TAKEN: return "T";
      default: return "?";
    endcase
  endfunction

  function automatic string outcomes_text(input int allowed);
    string names[4] = '{"in no counter", "short", "dropped", "taken"};
    string text;
    text = "";
    for (int outcome = 0; outcome < 4; outcome++) begin
      if (allowed[outcome]) begin
        text = (text == "") ? names[outcome] : {text, " or ", names[outcome]};
      end
    end
    return text;
  endfunction

  // the rising link_clk edge number n after a time (n = 1: the first edge after it)
  function automatic realtime link_edge_after(input realtime at, input int n);
    real edges;
    edges = $floor((at - link_phase_ns) / LINK_PERIOD_NS) + 1.0;
    return link_phase_ns + (edges + real'(n - 1)) * LINK_PERIOD_NS;
  endfunction

  // release of the link domain after a link soft reset whose write has its request edge at a given time: the write
  // executes 4 to 7 clk cycles after the request edge (the control chapter, Requests and returns across the clock
  // domains and Minimum spi_csn high time), the soft reset starts in the next cycle and lasts 16 cycles (the register
  // table, Requests that meet, and the link chapter, Resets), and the link domain is released at the second or third
  // link edge after the soft reset ends
  function automatic realtime link_release_earliest(input realtime request_edge);
    return link_edge_after(request_edge + 21.0 * clk_period_ns, 2);
  endfunction

  function automatic realtime link_release_latest(input realtime request_edge);
    return link_edge_after(request_edge + 24.0 * clk_period_ns, 3);
  endfunction

  // outcome by the start edge n, counted from the releasing edge: edge 1 short, edge 2 dropped, edge 3 and later
  // taken; a frame that started earlier and is still high at edge 1 is counted short, and one that ended before
  // edge 1 was cut by the reset or lost its tick to it, and counts nowhere
  function automatic int outcome_at_edge(input int n);
    if (n >= 3) begin
      return OUTCOME_TAKEN;
    end
    if (n == 2) begin
      return OUTCOME_DROPPED;
    end
    if (n >= -14) begin
      return OUTCOME_SHORT;
    end
    return OUTCOME_NONE;
  endfunction

  // the outcomes that the chapter allows for a frame with a given start edge, as a bit set over the release window
  function automatic int outcomes_allowed(input realtime start_edge, input realtime request_edge);
    realtime earliest;
    int releases;
    int allowed;
    earliest = link_release_earliest(request_edge);
    releases = int'((link_release_latest(request_edge) - earliest) / LINK_PERIOD_NS) + 1;
    allowed = 0;
    for (int r = 0; r < releases; r++) begin
      allowed |= 1 << outcome_at_edge(int'((start_edge - earliest) / LINK_PERIOD_NS) - r);
    end
    return allowed;
  endfunction

  task automatic read_link_counts(output link_counts_t counts, input bit all_counters);
    read_counter(REG_CNT_DROPPED, counts.dropped);
    read_counter(REG_CNT_SHORT, counts.short_frames);
    counts.ticks = 0;
    counts.stale = 0;
    if (all_counters) begin
      read_counter(REG_CNT_TICKS, counts.ticks);
      read_counter(REG_CNT_STALE, counts.stale);
    end
  endtask

  // the one outcome that counters show for one frame among others that make base_ticks ticks, or -1
  function automatic int outcome_of_counts(input link_counts_t counts, input int base_ticks);
    if (counts.ticks == base_ticks + 1 && counts.dropped == 0 && counts.short_frames == 0) begin
      return OUTCOME_TAKEN;
    end
    if (counts.ticks != base_ticks) begin
      return -1;
    end
    if (counts.dropped == 1 && counts.short_frames == 0) begin
      return OUTCOME_DROPPED;
    end
    if (counts.dropped == 0 && counts.short_frames == 1) begin
      return OUTCOME_SHORT;
    end
    if (counts.dropped == 0 && counts.short_frames == 0) begin
      return OUTCOME_NONE;
    end
    return -1;
  endfunction

  // a link soft reset while a tick runs and a second frame is held: the tick is abandoned, neither frame counts in
  // any counter, nothing is published, and a sync before the next publish sends nothing and counts as stale
  task automatic link_reset_in_tick();
    logic [255:0] words;
    logic [255:0] result;
    realtime first_start;
    int frames_before;
    int index;
    link_counts_t counts;
    counters_clear();
    relaxed_begin();
    link_align();
    first_start = $realtime + 4000.0;
    frames_before = u_monitor.frames_seen;
    fork
      begin
        wait_until(first_start);
        next_stimulus(words, result);
        send_tick(words, result, 16, 1'b1);
        wait_until(first_start + 400.0);
        next_stimulus(words, result);
        send_tick(words, result, 16, 1'b1);
      end
      reg_write_at(first_start + 800.0, REG_CONTROL, 16'(1 << CONTROL_LINK_RESET));
      begin
        wait_until(first_start + 2000.0);
        sync_pulse_ignored();
      end
    join
    #(500.0);
    check(u_monitor.frames_seen == frames_before,
          "link_errors: a sync after a link soft reset during a tick sent a frame before any publish");
    wait_until(first_start + 2.0 * MIN_TICK_PERIOD_NS);
    index = result_words.size();
    tick_with_sync(16, sync_offset_min_tick_ns, MIN_TICK_PERIOD_NS, 1'b1);
    #(500.0);
    check(u_monitor.frames_seen == frames_before + 1 && last_sent == index,
          "link_errors: the first frame after a link soft reset during a tick was not sent");
    read_link_counts(counts, 1'b1);
    check(counts.ticks == 1 && counts.dropped == 0 && counts.short_frames == 0 && counts.stale == 1,
          $sformatf("link_errors: link reset during a tick: %0d ticks, %0d dropped, %0d short, %0d stale; expected 1, 0, 0 and 1",
                    counts.ticks, counts.dropped, counts.short_frames, counts.stale));
    relaxed_end(1'b0);
  endtask

  // The frame start moves by one link period a step against a link soft reset. Every step has the same phase of
  // clk, link_clk and the SPI request edge, so the release comes at the same edge in every step, and the outcomes
  // must follow the chapter's order for one releasing edge inside the window of the chapter: none, short for 16
  // edges, dropped for one, then taken. A step is read from CNT_DROPPED, CNT_SHORT and a sync after the frame, which
  // sends the frame if it was taken and nothing otherwise.
  task automatic link_release_sweep();
    real phase_period_ns;
    real span_ns;
    realtime base_request;
    realtime request_edge;
    realtime start_edge;
    real earliest_offset;
    int releases;
    int steps;
    int outcome[$];
    int outcome_now;
    int matched;
    int taken;
    int sent;
    int index;
    int frames_before;
    string pattern;
    logic [255:0] words;
    logic [255:0] result;
    link_counts_t at_start;
    link_counts_t previous;
    link_counts_t current;

    phase_period_ns = clock_phase_period_ns();
    span_ns = phase_period_ns * $ceil(15000.0 / phase_period_ns);

    relaxed_begin();
    read_link_counts(at_start, 1'b1);
    previous = at_start;
    link_align();
    base_request = $realtime + 5000.0;
    earliest_offset = link_release_earliest(base_request) - base_request;
    releases = int'((link_release_latest(base_request) - link_release_earliest(base_request)) / LINK_PERIOD_NS) + 1;
    steps = releases + 20;
    taken = 0;
    for (int s = 0; s < steps; s++) begin
      request_edge = base_request + real'(s) * span_ns;
      start_edge = request_edge + earliest_offset + real'(s - 17) * LINK_PERIOD_NS;
      frames_before = u_monitor.frames_seen;
      fork
        reg_write_at(request_edge, REG_CONTROL, 16'(1 << CONTROL_LINK_RESET));
        begin
          wait_until(start_edge - LINK_PERIOD_NS - 5.0);
          next_stimulus(words, result);
          index = result_words.size();
          send_tick(words, result, 16, 1'b1);
        end
      join
      wait_until(start_edge - LINK_PERIOD_NS + u_source.drive_delay_ns + sync_offset_min_tick_ns);
      sync_pulse_ignored();
      #(500.0);
      sent = u_monitor.frames_seen - frames_before;
      read_link_counts(current, 1'b0);
      current.dropped -= previous.dropped;
      current.short_frames -= previous.short_frames;
      if (sent == 1 && last_sent == index && current.dropped == 0 && current.short_frames == 0) begin
        outcome_now = OUTCOME_TAKEN;
        taken++;
      end else if (sent == 0 && current.dropped == 1 && current.short_frames == 0) begin
        outcome_now = OUTCOME_DROPPED;
      end else if (sent == 0 && current.dropped == 0 && current.short_frames == 1) begin
        outcome_now = OUTCOME_SHORT;
      end else if (sent == 0 && current.dropped == 0 && current.short_frames == 0) begin
        outcome_now = OUTCOME_NONE;
      end else begin
        outcome_now = -1;
      end
      check(outcome_now >= 0,
            $sformatf("link_errors: release sweep: frame starting %0.1f ns after the request edge: %0d frames sent, %0d dropped, %0d short",
                      start_edge - request_edge, sent, current.dropped, current.short_frames));
      outcome.push_back(outcome_now);
      previous.dropped += current.dropped;
      previous.short_frames += current.short_frames;
    end

    // one releasing edge in the chapter's window explains every step
    pattern = "";
    for (int s = 0; s < steps; s++) begin
      pattern = {pattern, outcome_letter(outcome[s])};
    end
    matched = -1;
    for (int r = 0; r < releases && matched < 0; r++) begin
      bit all_match;
      all_match = 1'b1;
      for (int s = 0; s < steps; s++) begin
        if (outcome[s] != outcome_at_edge(s - 17 - r)) begin
          all_match = 1'b0;
        end
      end
      if (all_match) begin
        matched = r;
      end
    end
    $display("link release sweep: outcomes by start edge %s, first step %0.1f ns after the request edge", pattern,
             earliest_offset - 17.0 * LINK_PERIOD_NS);
    check(matched >= 0,
          $sformatf("link_errors: release sweep %s fits no release at edges %0.1f to %0.1f ns after the request edge",
                    pattern, earliest_offset, earliest_offset + real'(releases - 1) * LINK_PERIOD_NS));
    if (matched >= 0) begin
      $display("link release sweep: the link domain was released %0.1f ns after the request edge",
               earliest_offset + real'(matched) * LINK_PERIOD_NS);
    end
    read_link_counts(current, 1'b1);
    check(current.ticks - at_start.ticks == taken && current.stale - at_start.stale == steps - taken,
          $sformatf("link_errors: release sweep: %0d ticks and %0d stale for %0d frames taken of %0d",
                    current.ticks - at_start.ticks, current.stale - at_start.stale, taken, steps));
    relaxed_end(1'b0);
    run_ticks(2, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    check(last_sent == result_words.size() - 1, "link_errors: no fresh frame after the release sweep");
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

    // closer to the frame the link soft reset may cut it: the frame is then taken whole, dropped or counted short by
    // its start edge after the release, never taken in part; the frame before it ends its tick more than a period
    // before the reset, so no tick runs during the reset
    for (int k = 1; k <= 6; k++) begin
      realtime request_edge;
      realtime start_edge;
      int allowed;
      link_counts_t counts;
      int seen;
      counters_clear();
      relaxed_begin();
      tick_with_sync(16, sync_offset_min_tick_ns, MIN_TICK_PERIOD_NS, 1'b1);
      tick_with_sync(16, sync_offset_min_tick_ns, 2.0 * MIN_TICK_PERIOD_NS, 1'b1);
      link_align();
      frame_start = $realtime + 3.0 * MIN_TICK_PERIOD_NS;
      start_edge = link_edge_after(frame_start, 2);
      request_edge = frame_start - link_reset_clear_ns + real'(3 * k) * LINK_PERIOD_NS;
      allowed = outcomes_allowed(start_edge, request_edge);
      fork
        begin
          #(3.0 * MIN_TICK_PERIOD_NS);
          run_ticks(3, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns, 1'b1);
        end
        reg_write_at(request_edge, REG_CONTROL, 16'(1 << CONTROL_LINK_RESET));
      join
      relaxed_end(1'b0);
      run_ticks(2, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
      drain_frames();
      check(last_sent == result_words.size() - 1, "link_errors: no fresh frame after a link soft reset");
      read_link_counts(counts, 1'b1);
      seen = outcome_of_counts(counts, 6);
      check(seen >= 0 && allowed[seen],
            $sformatf("link_errors: frame starting %0.1f ns after a link reset request: %0d ticks, %0d dropped, %0d short of 7 frames; the chapter allows %s",
                      start_edge - request_edge, counts.ticks, counts.dropped, counts.short_frames,
                      outcomes_text(allowed)));
    end

    // a link soft reset during a tick abandons it, and the frame held in the second buffer is lost with it
    link_reset_in_tick();

    // the outcome of a frame by its start edge after the release, one link period a step
    link_release_sweep();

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

  // lane count of the chip, taken from the tick latency after reset (the link chapter gives 70 or 71 cycles with
  // two lanes and 134 or 135 with one), and the tick latency limit that goes with it
  int lanes = 0;

  function automatic int tick_cycles_limit();
    return (lanes == 1) ? TICK_CYCLES_ONE_LANE : TICK_CYCLES_TWO_LANES;
  endfunction

  // timing of the link chapter that the checks use: rst_n at its minimum length, a sync that rises
  // TICK_CYCLES periods plus the output-crossing bound after the word-15 edge gets that tick's result, and word 0
  // leaves 40 ns to 60 ns after the sync edge (80 ns when the synchronizer resolves late)
  real reset_min_ns = 60.0;
  real output_crossing_ns = 40.0;
  real fresh_bound_ns = 136.0 * 8.51 + 40.0;
  real sync_to_frame_min_ns = 39.9;
  real sync_to_frame_max_ns = 80.0;
  real sync_high_ns = 60.0;

  // sync offsets from the frame start, after the result is complete with one lane or two
  // (311 ns to word 15, 136 cycles, the output-crossing bound and 50 ns of margin)
  real sync_offset_min_tick_ns = 1560.0;
  real sync_offset_tick_ns = 5000.0;
  // from a soft reset write's request edge: the reset starts (execution takes 4 to 6 cycles), the link domain is
  // released (16 cycles and 2 or 3 link edges later), and a frame must be taken (120 ns after the reset ends)
  real soft_reset_delay_ns = 52.0;
  real core_reset_ns = 240.0;
  real link_reset_clear_ns = 310.0;

  // results the chip may send, in tick order
  logic [255:0] result_words[$];
  realtime result_word15[$];
  bit result_optional[$];
  int last_sent = -1;
  int repeats_seen = 0;
  int fresh_seen = 0;
  logic [255:0] reset_content = '0;
  int reset_mark = -1;

  // syncs waiting for their output frame
  realtime sync_time[$];
  int sync_required[$];
  int sync_newest[$];
  bit sync_checked[$];
  int frames_checked = 0;
  bit frame_checks_on = 1'b1;
  int frames_unchecked = 0;

  // words compared by the scoreboard, and the frame that matched each result
  logic [255:0] compare_mask = '1;
  logic [255:0] sent_words[int];

  // forked senders and syncs still running
  int processes_running = 0;

  // start of the latest run_ticks, for writes scheduled against its ticks
  realtime run_start_time;
  int runs_started = 0;

  // stimulus queues: words to send and the result they must give
  logic [255:0] stim_in[$];
  logic [255:0] stim_out[$];

  function automatic logic [255:0] random_frame();
    logic [255:0] words;
    for (int i = 0; i < 16; i++) begin
      words[16*i +: 16] = 16'($urandom);
    end
    return words;
  endfunction

  function automatic string frame_text(input logic [255:0] words);
    string text;
    text = "";
    for (int i = 0; i < 16; i++) begin
      text = {text, $sformatf(" %04h", words[16*i +: 16])};
    end
    return text;
  endfunction

  // forget every result, as after a chip reset
  function automatic void results_forget();
    result_words.delete();
    result_word15.delete();
    result_optional.delete();
    last_sent = -1;
    reset_mark = -1;
  endfunction

  function automatic void result_add(input logic [255:0] words, input realtime word15, input bit optional);
    result_words.push_back(words);
    result_word15.push_back(word15);
    result_optional.push_back(optional);
  endfunction

  // a sync edge: which results the following frame may carry
  function automatic void note_sync(input realtime at, input bit checked);
    int required;
    int newest;
    required = -1;
    newest = -1;
    for (int j = 0; j < result_words.size(); j++) begin
      if (result_word15[j] < at) begin
        newest = j;
        if (!result_optional[j] && result_word15[j] + fresh_bound_ns <= at) begin
          required = j;
        end
      end
    end
    sync_time.push_back(at);
    sync_required.push_back(required);
    sync_newest.push_back(newest);
    sync_checked.push_back(checked);
  endfunction

  // a sync edge that the chip must ignore (it falls into an output frame)
  task automatic sync_pulse_ignored();
    sync = 1'b1;
    #(sync_high_ns);
    sync = 1'b0;
  endtask

  task automatic sync_pulse(input bit checked = 1'b1);
    sync = 1'b1;
    note_sync($realtime, checked && frame_checks_on);
    #(sync_high_ns);
    sync = 1'b0;
  endtask

  // output frames in a reset window: each must still be a prefix of one whole result (or of the reset content)
  task automatic check_whole(input logic [255:0] words, input int length, input realtime start);
    int found;
    int words_compared;
    logic [255:0] mask;
    words_compared = (length < 16) ? length : 16;
    mask = '0;
    for (int i = 0; i < words_compared; i++) begin
      mask[16*i +: 16] = 16'hFFFF;
    end
    found = -2;
    for (int j = result_words.size() - 1; j >= 0; j--) begin
      if ((result_words[j] & mask) === (words & mask)) begin
        found = j;
        break;
      end
    end
    if (found == -2 && (reset_content & mask) === (words & mask)) begin
      found = -1;
    end
    check(found != -2, $sformatf("output frame at %0t in a reset window is no whole result:%s", start,
                                 frame_text(words & mask)));
    if (found >= 0 && length >= 16) begin
      last_sent = found;
    end
    frames_unchecked++;
  endtask

  // match each output frame with its sync
  initial begin
    logic [255:0] words;
    int length;
    realtime start;
    realtime at;
    int required;
    int newest;
    bit checked;
    int found;
    int low;
    forever begin
      wait (u_monitor.frames_seen > frames_checked);
      words = u_monitor.frames.pop_front();
      length = u_monitor.lengths.pop_front();
      start = u_monitor.starts.pop_front();
      frames_checked++;
      if (!frame_checks_on) begin
        check_whole(words, length, start);
        continue;
      end
      if (sync_time.size() == 0) begin
        check(1'b0, $sformatf("output frame at %0t without a sync", start));
        continue;
      end
      at = sync_time.pop_front();
      required = sync_required.pop_front();
      newest = sync_newest.pop_front();
      checked = sync_checked.pop_front();
      if (!checked) begin
        check_whole(words, length, start);
        continue;
      end
      check(length == 16, $sformatf("output frame at %0t has %0d words", start, length));
      check(start - at >= sync_to_frame_min_ns && start - at <= sync_to_frame_max_ns,
            $sformatf("output frame starts %0.1f ns after sync, allowed %0.1f to %0.1f", start - at,
                      sync_to_frame_min_ns, sync_to_frame_max_ns));
      low = (required > last_sent) ? required : last_sent;
      if (low < 0) begin
        low = 0;
      end
      found = -2;
      for (int j = newest; j >= low; j--) begin
        if ((result_words[j] & compare_mask) === (words & compare_mask)) begin
          found = j;
          break;
        end
      end
      if (found == -2 && required <= reset_mark && words === reset_content) begin
        found = -1;
      end
      if (found == -2) begin
        check(1'b0, $sformatf("output frame at %0t (sync %0t) matches no result from %0d to %0d:%s", start, at,
                              low, newest, frame_text(words)));
        if (newest >= 0) begin
          $display("    newest expected:%s", frame_text(result_words[newest]));
        end
      end else begin
        check(1'b1, "output frame matches");
        if (found >= 0) begin
          sent_words[found] = words;
        end
        if (found == last_sent) begin
          repeats_seen++;
        end else begin
          fresh_seen++;
        end
        last_sent = found;
      end
    end
  end

  // a window in which frames may be cut or dropped by a reset; syncs in it are not paired
  task automatic relaxed_begin();
    frame_checks_on = 1'b0;
  endtask

  task automatic relaxed_end(input bit core_reset);
    #(3.0 * 16.0 * LINK_PERIOD_NS);
    sync_time.delete();
    sync_required.delete();
    sync_newest.delete();
    sync_checked.delete();
    if (core_reset) begin
      reset_mark = result_words.size() - 1;
    end
    frame_checks_on = 1'b1;
  endtask

  // the next frame's expected result: random identity data when the queues are empty
  task automatic next_stimulus(output logic [255:0] words, output logic [255:0] result);
    if (stim_in.size() > 0) begin
      words = stim_in.pop_front();
      result = stim_out.pop_front();
    end else begin
      words = random_frame();
      result = words;
    end
  endtask

  // one frame; a full frame (16 or more words) gives a result
  task automatic send_tick(input logic [255:0] words, input logic [255:0] result, input int length,
                           input bit optional);
    u_source.send_frame(words, length);
    if (length >= 16) begin
      result_add(result, u_source.word15_edge_time, optional);
    end
  endtask

  function automatic bit link_multiple(input real span_ns);
    real cycles;
    cycles = span_ns / LINK_PERIOD_NS;
    return cycles == real'(int'(cycles));
  endfunction

  // clk, link_clk and the bench's SPI edges repeat their phases with the least common multiple of the two periods
  function automatic real clock_phase_period_ns();
    longint clk_ps;
    longint a;
    longint b;
    longint remainder;
    clk_ps = longint'(clk_period_ns * 1000.0);
    a = clk_ps;
    b = longint'(LINK_PERIOD_NS * 1000.0);
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    return real'(clk_ps / a * longint'(LINK_PERIOD_NS * 1000.0)) / 1000.0;
  endfunction

  task automatic wait_until(input realtime at);
    check(at >= $realtime, $sformatf("bench schedule: %0t is already past at %0t", at, $realtime));
    if (at > $realtime) begin
      #(at - $realtime);
    end
  endtask

  // to the drive time after a link edge; no wait when already there
  realtime link_edge_time = 0.0;

  always @(posedge link_clk) begin
    link_edge_time = $realtime;
  end

  task automatic link_align();
    if ($realtime != link_edge_time + u_source.drive_delay_ns) begin
      @(posedge link_clk);
      #(u_source.drive_delay_ns);
    end
  endtask

  // ticks at a fixed period with a sync at a fixed offset from each frame start (no sync if negative)
  task automatic run_ticks(input int count, input real period_ns, input real sync_offset_ns,
                           input bit optional = 1'b0);
    logic [255:0] words;
    logic [255:0] result;
    realtime tick_start;
    link_align();
    run_start_time = $realtime;
    runs_started++;
    for (int n = 0; n < count; n++) begin
      tick_start = $realtime;
      next_stimulus(words, result);
      processes_running++;
      fork
        begin
          send_tick(words, result, 16, optional);
          processes_running--;
        end
      join_none
      if (sync_offset_ns >= 0.0) begin
        processes_running++;
        fork
          begin
            #(sync_offset_ns);
            sync_pulse();
            processes_running--;
          end
        join_none
      end
      #(period_ns);
      if (!link_multiple(period_ns)) begin
        link_align();
      end
    end
    wait (processes_running == 0);
  endtask

  // wait until every sync has had its frame
  task automatic drain_frames(input real timeout_ns = 2000.0);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (sync_time.size() > 0 && $realtime < limit) begin
      #(20.0);
    end
    #(40.0);
    check(sync_time.size() == 0, $sformatf("%0d syncs without an output frame", sync_time.size()));
    sync_time.delete();
    sync_required.delete();
    sync_newest.delete();
    sync_checked.delete();
  endtask

  typedef enum int {
    RESET_CHIP,
    RESET_CORE,
    RESET_LINK,
    RESET_SOFT_BOTH,
    RESET_ALL
  } reset_kind_t;

  logic [15:0] control_value = 16'h0000;
  logic [15:0] axes_value = 16'hFFFF;

  function automatic string reset_name(input reset_kind_t kind);
    case (kind)
      RESET_CHIP: return "rst_n";
      RESET_CORE: return "core soft reset";
      RESET_LINK: return "link soft reset";
      RESET_SOFT_BOTH: return "core and link soft resets";
      default: return "rst_n with both soft resets";
    endcase
  endfunction

  // a reset that starts at a given time; soft resets are written so that their request edge leads by the
  // synchronizer delay of the register write
  task automatic reset_at(input reset_kind_t kind, input realtime at);
    logic [15:0] bits;
    case (kind)
      RESET_CORE: bits = 16'(1 << CONTROL_CORE_RESET);
      RESET_LINK: bits = 16'(1 << CONTROL_LINK_RESET);
      default: bits = 16'(1 << CONTROL_CORE_RESET) | 16'(1 << CONTROL_LINK_RESET);
    endcase
    if (kind != RESET_CHIP) begin
      reg_write_at(at - soft_reset_delay_ns, REG_CONTROL, control_value | bits);
    end
    if (kind == RESET_CHIP || kind == RESET_ALL) begin
      if (at > $realtime) begin
        #(at - $realtime);
      end
      rst_n = 1'b0;
      #(reset_min_ns);
      rst_n = 1'b1;
    end
  endtask

  // after a chip reset the configuration is written again
  task automatic reconfigure(input reset_kind_t kind);
    if (kind == RESET_CHIP || kind == RESET_ALL) begin
      reg_write(REG_AXIS_ENABLE, axes_value);
      reg_write(REG_CONTROL, control_value);
    end
  endtask

  // one reset placed at an offset from the start of the fourth frame of a burst, then clean frames
  task automatic reset_trial(input reset_kind_t kind, input real place_ns);
    realtime burst_start;
    string what;
    what = $sformatf("resets: %s at %0.1f ns", reset_name(kind), place_ns);
    link_align();
    burst_start = $realtime;
    relaxed_begin();
    fork
      run_ticks(5, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns, 1'b1);
      reset_at(kind, burst_start + 3.0 * MIN_TICK_PERIOD_NS + place_ns);
    join
    if (kind == RESET_CHIP || kind == RESET_ALL) begin
      results_forget();
    end
    wait_ready(what);
    reconfigure(kind);
    relaxed_end(kind != RESET_LINK);
    run_ticks(2, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    check(last_sent == result_words.size() - 1, {what, ": no fresh frame after the reset"});
  endtask

  // rst_n alone, released 1 ns before a link edge, with an SPI read, a frame and a sync in the first cycle after it;
  // in odd trials the frame is already high at the release
  task automatic chip_reset_with_accesses(input int trial);
    realtime release_edge;
    logic [15:0] data;
    logic ready;
    logic zero_ok;
    int short_count;
    int dropped;
    int ticks;
    string what;
    what = $sformatf("resets: rst_n trial %0d", trial);
    relaxed_begin();
    run_ticks(2, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns, 1'b1);
    #(real'($urandom_range(int'(MIN_TICK_PERIOD_NS / 2.0), 0)));
    link_align();
    release_edge = $realtime - u_source.drive_delay_ns + LINK_PERIOD_NS * real'(int'(reset_min_ns / LINK_PERIOD_NS) + 2);
    wait_until(release_edge - 1.0 - reset_min_ns);
    rst_n = 1'b0;
    if (trial % 2 == 1) begin
      wait_until(release_edge - LINK_PERIOD_NS + u_source.drive_delay_ns);
      fork
        u_source.send_frame(random_frame(), 16);
      join_none
    end
    wait_until(release_edge - 1.0);
    rst_n = 1'b1;
    results_forget();
    fork
      begin
        u_spi.read(REG_ID, data, ready, zero_ok);
        check(data === CHIP_ID, $sformatf("%s: ID read right after rst_n gave 0x%04h", what, data));
      end
      begin
        if (trial % 2 == 0) begin
          wait_until(release_edge + u_source.drive_delay_ns);
          u_source.send_frame(random_frame(), 16);
        end
      end
      begin
        wait_until(release_edge + 1.0);
        sync_pulse();
      end
    join
    wait_ready(what);
    read_counter(REG_CNT_SHORT, short_count);
    read_counter(REG_CNT_DROPPED, dropped);
    read_counter(REG_CNT_TICKS, ticks);
    check(short_count + dropped == 1 && ticks == 0,
          $sformatf("%s: the frame right after rst_n counted %0d short, %0d dropped, %0d ticks", what, short_count,
                    dropped, ticks));
    if (trial % 2 == 1) begin
      check(short_count == 1, {what, ": a frame high at the release is not counted short"});
    end
    reconfigure(RESET_CHIP);
    counters_clear();
    relaxed_end(1'b1);
    run_ticks(2, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    check(last_sent == result_words.size() - 1, {what, ": no fresh frame after the reset"});
    reg_expect(REG_CNT_TICKS, 16'd2, 16'hFFFF, {what, ": CNT_TICKS counts the clean frames"});
  endtask

  // spi_csn high in the middle of a transfer: nothing is written and the next transfer works
  task automatic csn_abort_trials();
    logic [15:0] data;
    reg_write(REG_PEAK_THRESHOLD, 16'h0000);
    for (int bits = 1; bits < 32; bits += 3) begin
      u_spi.write_length(REG_PEAK_THRESHOLD, 16'hFFFF, bits);
      reg_expect(REG_PEAK_THRESHOLD, 16'h0000, 16'hFFFF, $sformatf("resets: write cut after %0d edges", bits));
    end
    for (int bits = 2; bits < 40; bits += 5) begin
      logic [63:0] in_bits;
      u_spi.transfer(bits, {24'd0, 1'b1, REG_CNT_TICKS, 24'd0} >> (40 - bits), in_bits);
    end
    reg_write(REG_PEAK_THRESHOLD, 16'h2468);
    reg_expect(REG_PEAK_THRESHOLD, 16'h2468, 16'hFFFF, "resets: write after cut transfers");
  endtask

  task automatic run_resets();
    real step;
    deadline_ns = 8.0e6;
    power_up("resets");
    axes_value = 16'hFFFF;
    control_value = 16'h0000;
    reg_write(REG_AXIS_ENABLE, axes_value);
    counters_clear();
    run_ticks(3, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();

    // each reset alone in mid-traffic
    for (int trial = 0; trial < 3; trial++) begin
      chip_reset_with_accesses(trial);
    end
    reset_trial(RESET_CORE, real'($urandom_range(1200, 0)));
    reset_trial(RESET_LINK, real'($urandom_range(1200, 0)));
    fork
      run_ticks(12, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
      csn_abort_trials();
    join
    drain_frames();

    // each reset at its minimum length in each cycle of the input crossing and the output crossing
    step = LINK_PERIOD_NS + 1.3;
    for (real place = -40.0; place < word15_offset_ns() + fresh_bound_ns + 80.0; place += step) begin
      reset_trial(RESET_CHIP, place);
      reset_trial(RESET_CORE, place);
      reset_trial(RESET_LINK, place);
    end

    // resets together from random starts
    for (int trial = 0; trial < 4; trial++) begin
      reset_trial(RESET_SOFT_BOTH, real'($urandom_range(1400, 0)));
      reset_trial(RESET_ALL, real'($urandom_range(1400, 0)));
    end
  endtask

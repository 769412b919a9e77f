  // Test mode at the ports. The scan chains are stitched in the layout, so in the RTL the shift mode (test_mode and
  // scan_en high) only opens every clock gate through its test enable, and the capture mode (test_mode high, scan_en
  // low) runs the function with clk as the link and SPI clock and with the functional SRAM enables off (the control
  // chapter, Wrappers).

  // One tick in test mode with clk as the link clock: the frame's words follow clk, one a cycle, and the mode ends
  // after the tick has published its result. SPI is not used meanwhile, since clk also clocks the SPI domain.
  task automatic test_mode_tick(input logic [255:0] words);
    real drive_delay;
    @(negedge clk);
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    drive_delay = u_source.drive_delay_ns;
    u_source.drive_delay_ns = 2.0;
    source_on_clk = 1'b1;
    u_source.send_frame(words, 16);
    repeat (16 + 2 * tick_cycles_limit()) @(posedge clk);
    source_on_clk = 1'b0;
    u_source.drive_delay_ns = drive_delay;
    @(negedge clk);
    test_mode = 1'b0;
    #(100.0);
  endtask

  // Capture mode: the lane's context memories are neither read nor written, so a section takes again the context
  // word that its last read left in the wrapper's output register. Axis 0 has one adapting section, the only pass of
  // the lane, and a sine of 20,000 at 0.05 of the tick rate, on which the chip model moves both context words from
  // one tick to the next. A tick in test mode on the same axis-0 sample as the tick before it repeats that tick's
  // output on axis 0, whereas a context read from the memory would give the updated context and another output. The
  // other axes pass their new words through, so a repeat of the whole previous frame fails too.
  localparam logic [15:0] TEST_MODE_SINE[9] = '{16'h0000, 16'h1824, 16'h2DEC, 16'h3F34, 16'h4A4D, 16'h4E20, 16'h4A4D,
                                                16'h3F34, 16'h2DEC};

  task automatic test_mode_lane_reads();
    logic [255:0] words;
    logic [255:0] expected;
    logic [15:0] first_output;
    int index;
    reg_write(REG_AXIS_CFG, 16'h00A4);
    seed_command(0, 0, 1'b0, 24'h807E0F);
    set_axes(16'h0001, 16'h0001);
    compare_mask = '1;
    compare_mask[15:0] = 16'h0000;
    for (int n = 0; n < 9; n++) begin
      words = random_frame();
      words[15:0] = TEST_MODE_SINE[n];
      stim_in.push_back(words);
      stim_out.push_back(words);
    end
    run_ticks(9, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    compare_mask = '1;
    index = result_words.size() - 1;
    check(sent_words.exists(index), "test_mode: the function-mode tick's frame was not recorded");
    first_output = sent_words[index][15:0];
    check(first_output != TEST_MODE_SINE[8],
          $sformatf("test_mode: axis 0 passed its input 0x%04h unchanged; the section is not active",
                    TEST_MODE_SINE[8]));
    words = random_frame();
    words[15:0] = TEST_MODE_SINE[8];
    test_mode_tick(words);
    expected = words;
    expected[15:0] = first_output;
    result_add(expected, $realtime, 1'b0);
    #(fresh_bound_ns);
    sync_pulse();
    drain_frames();
    index = result_words.size() - 1;
    check(last_sent == index && sent_words.exists(index) && sent_words[index][15:0] == first_output,
          $sformatf("test_mode: the tick in test mode did not give 0x%04h on axis 0, the output of the tick before it",
                    first_output));
    reg_expect(REG_CNT_TICKS, 16'd10, 16'hFFFF, "test_mode: ticks with the one in test mode");
  endtask

  // Scan chains between scan_in and scan_out: the RTL and the synthesized netlist tie scan_out low, and the netlist
  // with stitched chains (the back-end chapter, Scan chains) passes ones shifted in at scan_in to every scan_out
  // within its chain's length, at most the chip's 6,577 scan flops. In shift mode every clocked register of that
  // netlist takes its chain neighbour, so the word gate check below holds only without chains.
  localparam int SHIFT_CYCLES = 7000;

  task automatic test_mode_chains(output bit chains);
    logic [3:0] seen;
    int unknown;
    seen = 4'h0;
    unknown = 0;
    // with chains the shift moves the output link's registers too, so the monitor is off until the reset after it
    monitor_enable = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    scan_in = 4'hF;
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      seen |= scan_out;
      if ($isunknown(scan_out) && seen == 4'h0) begin
        unknown++;
      end
    end
    chains = (seen != 4'h0);
    if (chains) begin
      check(scan_out === 4'hF,
            $sformatf("test_mode: scan_out 0x%h after %0d cycles of shifting ones, not 0xF from every chain", scan_out,
                      SHIFT_CYCLES));
    end else begin
      check(unknown == 0 && scan_out === 4'h0,
            $sformatf("test_mode: scan_out unknown in %0d cycles of shift without chains", unknown));
    end
    scan_en = 1'b0;
    scan_in = 4'h0;
    repeat (2) @(negedge clk);
    test_mode = 1'b0;
    u_monitor.count = 0;
    u_monitor.flush();
    if (chains) begin
      $display("test_mode: scan_out rose within %0d cycles of shifting ones: chains stand", SHIFT_CYCLES);
    end else begin
      $display("test_mode: scan_out stayed low over %0d cycles of shifting ones: no chains", SHIFT_CYCLES);
    end
  endtask

  // Shift mode without chains: every clock gate is open through its test enable, so each word register of the output
  // buffers takes its D input at every clk edge, whether its own enable is high or low. That input is the
  // pass-through data, which holds the last word that the tick copied (word 15 of the last frame, with no lane
  // writing). A sync afterwards sends the published buffer with that word in all 16 places. A tick writes the lowest
  // buffer that the link does not hold, so the tick before the rounds and the four rounds publish buffers 0, 1, 2, 0
  // and 1, and each buffer is checked.
  task automatic test_mode_word_gates();
    logic [255:0] expected;
    logic [15:0] last_word;
    set_axes(16'h0000, 16'h0000);
    run_ticks(1, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    for (int round = 0; round < 4; round++) begin
      run_ticks(1, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
      drain_frames();
      last_word = result_words[result_words.size() - 1][255:240];
      @(negedge clk);
      test_mode = 1'b1;
      repeat (2) @(negedge clk);
      scan_en = 1'b1;
      repeat (3) @(negedge clk);
      scan_en = 1'b0;
      repeat (2) @(negedge clk);
      test_mode = 1'b0;
      expected = {16{last_word}};
      result_add(expected, $realtime, 1'b0);
      #(fresh_bound_ns);
      sync_pulse();
      drain_frames();
      check(last_sent == result_words.size() - 1,
            $sformatf("test_mode: round %0d, the buffer after the shift pulse is not word 15 (0x%04h) in every place",
                      round, last_word));
    end
  endtask

  task automatic run_test_mode();
    bit chains;
    deadline_ns = 1.0e6;
    power_up("test_mode");
    reg_write(REG_CONTROL, 16'h0000);
    counters_clear();
    test_mode_lane_reads();
    test_mode_chains(chains);
    power_up("test_mode: after the shift", 1'b0);
    if (chains) begin
      $display("test_mode: the word gate check is not run: with chains the shift moves every register");
    end else begin
      test_mode_word_gates();
    end
  endtask

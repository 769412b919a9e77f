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

  task automatic mbist_start_refused(input string what);
    logic [15:0] status;
    reg_write(REG_MBIST_CONTROL, 16'h0001);
    reg_read(REG_STATUS, status);
    check(status[STATUS_MBIST_REFUSED] === 1'b1 && status[STATUS_MBIST_BUSY] === 1'b0,
          $sformatf("%s: MBIST start not refused (STATUS 0x%04h)", what, status));
  endtask

  task automatic run_mbist();
    logic [15:0] status;
    logic [15:0] data;
    logic ready;
    deadline_ns = 3.0e6;
    power_up("mbist");
    irq_clear_all();
    reg_write(REG_IRQ_ENABLE, 16'(1 << IRQ_MBIST_DONE));

    // refused while an axis is enabled
    set_axes(16'h0001, 16'h0000);
    run_ticks(2, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    mbist_start_refused("mbist: axis 0 enabled");

    // refused while the spectral unit runs
    set_axes(16'h0000, 16'h0000);
    reg_write(REG_CONTROL, 16'(1 << CONTROL_SPEC_RUN));
    fork
      run_ticks(4, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
      begin
        #(MIN_TICK_PERIOD_NS);
        mbist_start_refused("mbist: spectral unit running");
      end
    join
    drain_frames();
    reg_write(REG_CONTROL, 16'h0000);
    run_ticks(1, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    #(20000.0);

    // a start with every unit idle; enable writes refused and macro-backed reads busy while it runs
    check(irq === 1'b0, "mbist: irq high before the test");
    reg_write(REG_MBIST_CONTROL, 16'h0001);
    reg_read(REG_STATUS, status);
    check(status[STATUS_MBIST_BUSY] === 1'b1 && status[STATUS_MBIST_REFUSED] === 1'b0,
          $sformatf("mbist: not busy after the start (STATUS 0x%04h)", status));
    reg_write(REG_AXIS_ENABLE, 16'hFFFF);
    reg_expect(REG_AXIS_ENABLE, 16'h0000, 16'hFFFF, "mbist: axis enable written during MBIST");
    reg_read_raw(REG_POWER, data, ready);
    check(ready === 1'b0, "mbist: power read during MBIST returned ready");
    reg_read_raw(REG_TRACK, data, ready);
    check(ready === 1'b0, "mbist: track read during MBIST returned ready");
    wait_mbist_done("mbist", 400);
    reg_expect(REG_MBIST_RESULT, 16'h0000, 16'h07FF, "mbist: every macro passes");
    reg_expect(REG_IRQ_STATUS, 16'(1 << IRQ_MBIST_DONE), 16'(1 << IRQ_MBIST_DONE), "mbist: done flag");
    check(irq === 1'b1, "mbist: irq low after MBIST done with its enable set");
    reg_write(REG_IRQ_STATUS, 16'(1 << IRQ_MBIST_DONE));
    reg_expect(REG_IRQ_STATUS, 16'h0000, 16'(1 << IRQ_MBIST_DONE), "mbist: done flag cleared");
    check(irq === 1'b0, "mbist: irq still high after its flag was cleared");

    // the clear after MBIST: contexts pass through, power averages and tracks read zero
    wait_ready("mbist: clear after the test");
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
  endtask

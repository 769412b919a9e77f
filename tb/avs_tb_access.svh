  // register access over SPI
  task automatic reg_write(input logic [14:0] address, input logic [15:0] data);
    u_spi.write(address, data);
  endtask

  task automatic reg_read_raw(input logic [14:0] address, output logic [15:0] data, output logic ready);
    logic zero_ok;
    u_spi.read(address, data, ready, zero_ok);
    check(zero_ok, $sformatf("read of 0x%04h: MISO bits 0 to 22 not zero", address));
  endtask

  task automatic reg_read(input logic [14:0] address, output logic [15:0] data);
    logic ready;
    reg_read_raw(address, data, ready);
    check(ready === 1'b1, $sformatf("read of 0x%04h returned without the ready bit", address));
  endtask

  task automatic reg_expect(input logic [14:0] address, input logic [15:0] expected, input logic [15:0] mask,
                            input string what);
    logic [15:0] data;
    reg_read(address, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s: register 0x%04h reads 0x%04h, expected 0x%04h under mask 0x%04h", what, address, data,
                    expected, mask));
  endtask

  // chip reset at a random phase of every clock
  task automatic chip_reset(input real low_ns);
    #(real'($urandom_range(999, 0)) / 100.0);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // poll STATUS until the core is ready and no clear runs
  task automatic wait_ready(input string what, input int tries = 40);
    logic [15:0] status;
    logic ready;
    int attempt;
    attempt = 0;
    do begin
      reg_read_raw(REG_STATUS, status, ready);
      attempt++;
    end while ((ready !== 1'b1 || status[STATUS_CORE_READY] !== 1'b1 || status[STATUS_CLEARING] !== 1'b0)
               && attempt < tries);
    check(ready === 1'b1 && status[STATUS_CORE_READY] === 1'b1 && status[STATUS_CLEARING] === 1'b0,
          $sformatf("%s: core not ready after %0d reads of STATUS (last 0x%04h)", what, attempt, status));
  endtask

  // reset, then ready, then the identity and the first checks
  task automatic power_up(input string what, input bit probe = 1'b1);
    reset_done = 1'b0;
    monitor_enable = 1'b0;
    results_forget();
    rst_n = 1'b0;
    #(200.0);
    chip_reset(reset_min_ns);
    reset_done = 1'b1;
    #(100.0);
    monitor_enable = 1'b1;
    wait_ready(what);
    reg_expect(REG_ID, CHIP_ID, 16'hFFFF, {what, ": ID"});
    if (probe) begin
      lanes_probe(what);
    end
  endtask

  // one tick with every axis filtered and no section active: its output is its input, and its latency tells the
  // lane count; the registers it touches are written back
  task automatic lanes_probe(input string what);
    logic [15:0] data;
    reg_write(REG_AXIS_ENABLE, 16'hFFFF);
    run_ticks(1, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
    drain_frames();
    reg_read(REG_TICK_CYCLES_LAST, data);
    lanes = (data > 16'd100) ? 1 : 2;
    check(data >= 16'd60 && data <= 16'(TICK_CYCLES_ONE_LANE),
          $sformatf("%s: first tick took %0d cycles", what, data));
    $display("%s: lanes %0d, first tick %0d cycles", what, lanes, data);
    reg_write(REG_AXIS_ENABLE, 16'h0000);
    reg_write(REG_TICK_CYCLES_MAX, 16'h0000);
    counters_clear();
    fresh_seen = 0;
    repeats_seen = 0;
  endtask

  task automatic set_axes(input logic [15:0] enable, input logic [15:0] adapt);
    reg_write(REG_AXIS_ENABLE, enable);
    reg_write(REG_ADAPT_ENABLE, adapt);
  endtask

  task automatic counters_clear();
    reg_write(REG_CNT_DROPPED, 16'd0);
    reg_write(REG_CNT_SHORT, 16'd0);
    reg_write(REG_CNT_LONG, 16'd0);
    reg_write(REG_CNT_STALE, 16'd0);
    reg_write(REG_CNT_TICKS, 16'd0);
  endtask

  task automatic irq_clear_all();
    reg_write(REG_IRQ_STATUS, 16'hFFFF);
  endtask

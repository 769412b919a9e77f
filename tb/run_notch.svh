  // notch adaptation from detuned seeds on every axis, with retires and seeds between ticks, against the model
  task automatic run_notch();
    int runs_before;
    deadline_ns = 2.0e6;
    power_up("notch");
    load_case("notch");
    counters_clear();
    runs_before = runs_started;
    fork
      run_ticks(case_ticks, MIN_TICK_PERIOD_NS, sync_offset_min_tick_ns);
      scheduled_writes(MIN_TICK_PERIOD_NS, runs_before);
    join
    drain_frames();
    check(fresh_seen == case_ticks, $sformatf("notch: %0d fresh frames of %0d", fresh_seen, case_ticks));
    counters_expect("notch", case_ticks, 0, 0, 0);
  endtask

  task automatic run_full();
    check(1'b0, "full: run not written yet");
  endtask

  task automatic run_partial();
    check(1'b0, "partial: run not written yet");
  endtask

  task automatic run_resets();
    check(1'b0, "resets: run not written yet");
  endtask

  task automatic run_mbist();
    check(1'b0, "mbist: run not written yet");
  endtask

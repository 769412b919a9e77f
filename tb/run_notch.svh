  task automatic run_notch();
    check(1'b0, "notch: run not written yet");
  endtask

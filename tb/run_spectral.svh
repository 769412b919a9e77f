  task automatic run_spectral();
    check(1'b0, "spectral: run not written yet");
  endtask

  task automatic run_link_errors();
    check(1'b0, "link_errors: run not written yet");
  endtask

// Run-time settings shared by the testbenches of the pattern checks and the copies of the final netlist that they
// simulate: the fault that a copy with injected faults applies, and the value that the SRAM boxes of the
// parallel-load runs give at every output bit.
package atpg_sim_pkg;

  // number of the injected fault in the copy of the netlist, -1 for none
  int fault_id = -1;

  // every output bit of every SRAM box in the parallel-load runs
  bit sram_fill = 1'b0;

endpackage

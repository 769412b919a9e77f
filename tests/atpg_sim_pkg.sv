// Run-time settings shared by the testbenches of the pattern checks and the copies of the final netlist that they
// simulate: the fault that a copy with injected faults applies, the value that the SRAM models of the parallel-load
// runs give at every output bit that no read of the pattern set, and their record of macro accesses.
package atpg_sim_pkg;

  localparam int SHOWN_ACCESSES = 20;

  // number of the injected fault in the copy of the netlist, -1 for none
  int fault_id = -1;

  // every output bit of every SRAM model in the parallel-load runs that no read of the running pattern set
  bit sram_fill = 1'b0;

  // the running pattern's serial number: the SRAM models forget the words written and the word read by an earlier
  // pattern when it changes
  int pattern_serial = 0;
  // the running pattern's number in the pattern file, for the record
  int pattern_number = -1;

  // set while a run counts the macro accesses: a write (memory enable and write enable at 1 at a rising edge of the
  // macro's selected clock) or a read (memory enable and read enable at 1)
  bit record_accesses = 1'b0;
  longint sram_writes = 0;
  longint sram_reads = 0;
  int shown_accesses = 0;

  function automatic void record_access(bit write, string where, longint address);
    if (!record_accesses) begin
      return;
    end
    if (write) begin
      sram_writes++;
    end else begin
      sram_reads++;
    end
    if (shown_accesses < SHOWN_ACCESSES) begin
      shown_accesses++;
      $display("atpg parallel: macro %s in pattern %0d fill %0d at %s address %0d", write ? "write" : "read",
               pattern_number, sram_fill, where, address);
    end
  endfunction

endpackage

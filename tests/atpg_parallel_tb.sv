`timescale 1ns / 1ps

// Parallel-load run of the patterns on the final netlist, in the two-state simulator with the cell models that the
// Liberty reader writes from the kit's Liberty, the hand-written clock gate model and SRAM models that keep what the
// running pattern writes, give atpg_sim_pkg::sram_fill at every output bit that no read of the pattern set, and
// count every write and read (atpg_sim_pkg::record_access).
//
// tests/atpg_parallel.py writes one line a pattern to each of LOADS, UNLOAD_VALUES and UNLOAD_MASKS (bit k is scan
// cell k of the include atpg_parallel_cells.svh) and to CAPTURES, of 2 + INPUTS + 2 * OUTPUTS bits from the most
// significant down: the kind (0 chain, 1 clock, 2 reset), the pattern's input values in the capture (input i at
// bit INPUTS - 1 - i of that field; for clk, 1 if the capture pulses it; for a chain pattern the shift values with
// clk low), the expected outputs at the capture's strobe and whether each is compared. The input and output orders
// are those of tests/atpg_serial_tb.sv.
//
// Each pattern: clk low; the capture's inputs (rst_n high in a reset capture) and the state of every scan cell are
// set, so that the clock gates' latches, open while clk is low, take GATE | SCE of the loaded state and the lockup
// latches pass their flop's state; a cell whose reset pin is low is held at 0, as the flop holds it; then a clock
// capture strobes the outputs and pulses clk once, a reset capture pulses rst_n low; then every scan cell is read
// and compared with the unload. A chain pattern has no capture: its cells are set and read back.
//
// Without +jobs= every pattern runs twice, with the SRAM outputs at 0 and at 1, one after the other, and every
// mismatch counts; so does every compared bit at which the two runs of a pattern differ, and every macro write and
// read, which the test mode forbids (the wrappers hold the macros disabled). With +jobs=FILE each line "fault first
// last" sets atpg_sim_pkg::fault_id and runs patterns first to last until one of them mismatches at some compared bit
// with the SRAM outputs at 0 and at 1.
module atpg_parallel_tb;

  localparam int INPUTS = 30;
  localparam int OUTPUTS = 23;
  localparam int CAPTURE_WIDTH = 2 + INPUTS + 2 * OUTPUTS;
  localparam int SHOWN_MISMATCHES = 20;
  localparam int RESET_INPUT = 3;

  parameter int PATTERNS = 1;

`include "atpg_parallel_cells.svh"

  bit [CELLS-1:0]          loads [PATTERNS];
  bit [CELLS-1:0]          unload_values [PATTERNS];
  bit [CELLS-1:0]          unload_masks [PATTERNS];
  bit [CAPTURE_WIDTH-1:0]  captures [PATTERNS];

  logic                    clk = 1'b0;
  logic [INPUTS-1:1]       drive = '0;
  wire [OUTPUTS-1:0]       observed;

  longint                  shown = 0;
  string                   file_name;

  avs_chip u_chip (
    .clk         (clk),
    .ilink_frame (drive[1]),
    .link_clk    (drive[2]),
    .rst_n       (drive[3]),
    .scan_en     (drive[4]),
    .spi_csn     (drive[5]),
    .spi_miso    (observed[2]),
    .spi_mosi    (drive[6]),
    .spi_sclk    (drive[7]),
    .sync        (drive[8]),
    .test_mode   (drive[9]),
    .ilink_data  (drive[25:10]),
    .scan_in     (drive[29:26]),
    .irq         (observed[0]),
    .olink_frame (observed[1]),
    .olink_data  (observed[18:3]),
    .scan_out    (observed[22:19])
  );

  function automatic int kind_of(int pattern);
    return int'(captures[pattern][CAPTURE_WIDTH-1 -: 2]);
  endfunction

  function automatic bit input_of(int pattern, int index);
    return captures[pattern][CAPTURE_WIDTH - 3 - index];
  endfunction

  function automatic bit output_value(int pattern, int index);
    return captures[pattern][2 * OUTPUTS - 1 - index];
  endfunction

  function automatic bit output_mask(int pattern, int index);
    return captures[pattern][OUTPUTS - 1 - index];
  endfunction

  // one pattern; returns the compared bits, the mismatches, the cells' states after it and the outputs at the strobe,
  // and prints the first mismatches if show is set
  task automatic run_pattern(input int pattern, input bit show, output longint compared, output longint mismatches,
                             output bit [CELLS-1:0] state, output bit [OUTPUTS-1:0] strobed);
    int kind;
    compared = 0;
    mismatches = 0;
    strobed = '0;
    kind = kind_of(pattern);
    atpg_sim_pkg::pattern_serial++;
    atpg_sim_pkg::pattern_number = pattern;
    clk = 1'b0;
    #1;
    for (int index = 1; index < INPUTS; index++) begin
      drive[index] = input_of(pattern, index);
    end
    if (kind == 2) begin
      drive[RESET_INPUT] = 1'b1;
    end
    set_cells(loads[pattern]);
    #1;
    hold_reset_cells();
    #1;
    if (kind == 1) begin
      strobed = observed;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (output_mask(pattern, index)) begin
          compared++;
          if (observed[index] != output_value(pattern, index)) begin
            mismatches++;
            if (show && shown < SHOWN_MISMATCHES) begin
              shown++;
              $display("atpg parallel: mismatch pattern %0d fill %0d output %0d observed %b expected %b", pattern,
                       atpg_sim_pkg::sram_fill, index, observed[index], output_value(pattern, index));
            end
          end
        end
      end
      if (input_of(pattern, 0)) begin
        clk = 1'b1;
      end
      #1;
    end else if (kind == 2) begin
      drive[RESET_INPUT] = 1'b0;
      #1;
      drive[RESET_INPUT] = 1'b1;
      #1;
    end
    get_cells(state);
    for (int index = 0; index < CELLS; index++) begin
      if (unload_masks[pattern][index]) begin
        compared++;
        if (state[index] != unload_values[pattern][index]) begin
          mismatches++;
          if (show && shown < SHOWN_MISMATCHES) begin
            shown++;
            $display("atpg parallel: mismatch pattern %0d fill %0d cell %0d observed %b expected %b", pattern,
                     atpg_sim_pkg::sram_fill, index, state[index], unload_values[pattern][index]);
          end
        end
      end
    end
  endtask

  task automatic good_runs();
    longint compared;
    longint mismatches;
    longint total_compared [2];
    longint total_mismatches [2];
    longint patterns_missed [2];
    longint writes [2];
    longint reads [2];
    longint access_patterns [2];
    longint writes_before;
    longint reads_before;
    longint differing;
    longint total_differing;
    longint patterns_differing;
    bit [CELLS-1:0] state [2];
    bit [OUTPUTS-1:0] strobed [2];
    for (int fill = 0; fill < 2; fill++) begin
      total_compared[fill] = 0;
      total_mismatches[fill] = 0;
      patterns_missed[fill] = 0;
      writes[fill] = 0;
      reads[fill] = 0;
      access_patterns[fill] = 0;
    end
    total_differing = 0;
    patterns_differing = 0;
    // set for the rest of the run (a good run is the whole run); a store that clears it after the loop let the
    // two-state simulator drop this one as dead, and no access was counted
    atpg_sim_pkg::record_accesses = 1'b1;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      for (int fill = 0; fill < 2; fill++) begin
        atpg_sim_pkg::sram_fill = fill[0];
        writes_before = atpg_sim_pkg::sram_writes;
        reads_before = atpg_sim_pkg::sram_reads;
        run_pattern(pattern, 1'b1, compared, mismatches, state[fill], strobed[fill]);
        total_compared[fill] += compared;
        total_mismatches[fill] += mismatches;
        if (mismatches != 0) begin
          patterns_missed[fill]++;
        end
        writes[fill] += atpg_sim_pkg::sram_writes - writes_before;
        reads[fill] += atpg_sim_pkg::sram_reads - reads_before;
        if (atpg_sim_pkg::sram_writes != writes_before || atpg_sim_pkg::sram_reads != reads_before) begin
          access_patterns[fill]++;
        end
      end
      // the compared bits at which the two runs differ
      differing = 0;
      for (int index = 0; index < CELLS; index++) begin
        if (unload_masks[pattern][index] && state[0][index] != state[1][index]) begin
          differing++;
        end
      end
      if (kind_of(pattern) == 1) begin
        for (int index = 0; index < OUTPUTS; index++) begin
          if (output_mask(pattern, index) && strobed[0][index] != strobed[1][index]) begin
            differing++;
          end
        end
      end
      total_differing += differing;
      if (differing != 0) begin
        patterns_differing++;
      end
    end
    for (int fill = 0; fill < 2; fill++) begin
      $display("atpg parallel: fill %0d: %0d patterns run, %0d bits compared, %0d mismatches in %0d patterns", fill,
               PATTERNS, total_compared[fill], total_mismatches[fill], patterns_missed[fill]);
      $display("atpg parallel: fill %0d: %0d macro writes and %0d macro reads in %0d patterns", fill, writes[fill],
               reads[fill], access_patterns[fill]);
    end
    $display("atpg parallel: the runs with the SRAM outputs at 0 and at 1 differ at %0d compared bits in %0d patterns",
             total_differing, patterns_differing);
  endtask

  task automatic fault_runs(string jobs);
    int file;
    int fault;
    int first;
    int last;
    int count;
    longint compared;
    longint mismatches;
    bit [CELLS-1:0] state;
    bit [OUTPUTS-1:0] strobed;
    bit detected;
    bit fill_detected [2];
    file = $fopen(jobs, "r");
    if (file == 0) begin
      $display("atpg parallel: FAIL, cannot open %s", jobs);
      $fatal(1);
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %d %d\n", fault, first, last);
      if (count != 3) begin
        break;
      end
      atpg_sim_pkg::fault_id = fault;
      detected = 1'b0;
      fill_detected[0] = 1'b0;
      fill_detected[1] = 1'b0;
      for (int pattern = first; pattern <= last && !detected; pattern++) begin
        bit both;
        both = 1'b1;
        for (int fill = 0; fill < 2; fill++) begin
          atpg_sim_pkg::sram_fill = fill[0];
          run_pattern(pattern, 1'b0, compared, mismatches, state, strobed);
          if (mismatches != 0) begin
            fill_detected[fill] = 1'b1;
          end else begin
            both = 1'b0;
          end
        end
        if (both) begin
          detected = 1'b1;
          $display("atpg fault: %0d detected by pattern %0d", fault, pattern);
        end
      end
      if (!detected) begin
        $display("atpg fault: %0d not detected in patterns %0d to %0d, fill 0 %0d, fill 1 %0d", fault, first, last,
                 fill_detected[0], fill_detected[1]);
      end
    end
    $fclose(file);
    atpg_sim_pkg::fault_id = -1;
  endtask

  initial begin
    string jobs;
    if (!$value$plusargs("loads=%s", file_name)) begin
      $display("atpg parallel: FAIL, +loads= and the other data files are needed");
      $fatal(1);
    end
    $readmemb(file_name, loads);
    void'($value$plusargs("unload_values=%s", file_name));
    $readmemb(file_name, unload_values);
    void'($value$plusargs("unload_masks=%s", file_name));
    $readmemb(file_name, unload_masks);
    void'($value$plusargs("captures=%s", file_name));
    $readmemb(file_name, captures);
    $display("atpg parallel: %0d patterns of %0d scan cells", PATTERNS, CELLS);
    if ($value$plusargs("jobs=%s", jobs)) begin
      fault_runs(jobs);
    end else begin
      good_runs();
    end
    $display("atpg parallel: simulation done");
    $finish;
  end

endmodule

`timescale 1ns / 1ps

// Serial run of the STIL view's tester cycles on the final netlist, from X, with the kit's cell models.
//
// tests/atpg_serial.py expands the STIL file into tester cycles and writes them to VECTORS, one line a cycle of
// INPUTS + 2 * OUTPUTS + 2 bits, from the most significant bit down:
//   the value of each input (bit INPUTS - 1 - i for input i of the order below; for clk, 1 if the cycle pulses it),
//   the expected value of each output and whether it is compared (the same order), whether the cycle belongs to a
//   capture procedure, and whether the cycle ends with a read of every scan cell.
// Each cycle follows the STIL's waveform table, whose times come in as parameters: the inputs change at T_INPUT, clk
// falls at T_FALL, the outputs are strobed at T_STROBE and clk rises at T_RISE in a cycle that pulses it; the scan
// cells are read at T_READ, after the cycle's last event, against PEEK_VALUE and PEEK_MASK (one line a read, cell k of
// the include atpg_serial_cells.svh at bit k; +peeks= gives the number of reads). An unknown output or cell where a
// value is expected is a mismatch; the summary also counts the mismatches with a known value. With +fault=N the copy
// of the netlist applies its injected fault N, and mismatches end the run without an error.
//
// The include also lists the read-data registers of the SRAM wrappers (READ_REGISTERS, register k at bit k of
// read_clocked): a rising edge at a register's clock pin in a capture cycle sets its bit, and at T_READ of each
// capture cycle the testbench prints the bits and clears them, so that tests/atpg_serial.py can tell which
// registers each capture loaded.
//
// Input order: clk, ilink_frame, link_clk, rst_n, scan_en, spi_csn, spi_mosi, spi_sclk, sync, test_mode,
// ilink_data[0] to [15], scan_in[0] to [3]. Output order: irq, olink_frame, spi_miso, olink_data[0] to [15],
// scan_out[0] to [3].
module atpg_serial_tb;

  localparam int INPUTS = 30;
  localparam int OUTPUTS = 23;
  localparam int WIDTH = INPUTS + 2 * OUTPUTS + 2;
  localparam int SHOWN_MISMATCHES = 20;

  parameter int CYCLES = 1;
  parameter int PEEKS = 1;
  parameter int T_INPUT_PS = 0;
  parameter int T_FALL_PS = 12000;
  parameter int T_STROBE_PS = 24000;
  parameter int T_RISE_PS = 32000;
  parameter int T_READ_PS = 36000;
  parameter int PERIOD_PS = 40000;

  // set while the cycle belongs to a capture procedure; the include's edge monitors read it
  bit                 in_capture = 1'b0;

`include "atpg_serial_cells.svh"

  logic [WIDTH-1:0]   vectors [CYCLES];
  logic [CELLS-1:0]   peek_value [PEEKS];
  logic [CELLS-1:0]   peek_mask [PEEKS];

  logic               clk;
  logic [INPUTS-1:1]  drive;
  wire [OUTPUTS-1:0]  observed;
  logic [CELLS-1:0]   cells_now;

  longint             compared_strobes = 0;
  longint             compared_cells = 0;
  longint             mismatches = 0;
  longint             known_mismatches = 0;
  int                 peek = 0;
  int                 peeks = 0;
  int                 fault = -1;
  int                 record = 0;
  string              vector_file;
  string              value_file;
  string              mask_file;
  string              record_file;

  avs_chip u_chip (
    .clk         (clk),
    .ilink_frame (drive[1]),
    .link_clk    (drive[2]),
    .rst_n       (drive[3]),
    .scan_en     (drive[4]),
    .spi_csn     (drive[5]),
    .spi_mosi    (drive[6]),
    .spi_sclk    (drive[7]),
    .sync        (drive[8]),
    .test_mode   (drive[9]),
    .ilink_data  (drive[25:10]),
    .scan_in     (drive[29:26]),
    .irq         (observed[0]),
    .olink_frame (observed[1]),
    .spi_miso    (observed[2]),
    .olink_data  (observed[18:3]),
    .scan_out    (observed[22:19])
  );

  function automatic logic input_value(int cycle, int index);
    return vectors[cycle][WIDTH - 1 - index];
  endfunction

  function automatic logic expected_value(int cycle, int index);
    return vectors[cycle][WIDTH - 1 - INPUTS - index];
  endfunction

  function automatic logic compared(int cycle, int index);
    return vectors[cycle][WIDTH - 1 - INPUTS - OUTPUTS - index];
  endfunction

  function automatic logic reads_cells(int cycle);
    return vectors[cycle][0];
  endfunction

  function automatic logic capture_cycle(int cycle);
    return vectors[cycle][1];
  endfunction

  task automatic apply_inputs(int cycle);
    for (int index = 1; index < INPUTS; index++) begin
      drive[index] = input_value(cycle, index);
    end
  endtask

  task automatic strobe(int cycle);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (compared(cycle, index) === 1'b1) begin
        compared_strobes++;
        if (observed[index] !== expected_value(cycle, index)) begin
          if (!$isunknown(observed[index])) begin
            known_mismatches++;
          end
          if (mismatches < SHOWN_MISMATCHES && fault < 0) begin
            $display("atpg serial: mismatch cycle %0d output %0d observed %b expected %b", cycle, index,
                     observed[index], expected_value(cycle, index));
          end
          mismatches++;
        end
      end
    end
    if (record != 0) begin
      $fdisplay(record, "s %0d %b", cycle, observed);
    end
  endtask

  task automatic read_scan_cells(int cycle);
    logic [CELLS-1:0] state;
    if (peek >= peeks) begin
      $display("atpg serial: FAIL, more cell reads than the %0d in %s", peeks, value_file);
      $fatal(1);
    end
    read_cells(state);
    for (int bit_index = 0; bit_index < CELLS; bit_index++) begin
      if (peek_mask[peek][bit_index] === 1'b1) begin
        compared_cells++;
        if (state[bit_index] !== peek_value[peek][bit_index]) begin
          if (!$isunknown(state[bit_index])) begin
            known_mismatches++;
          end
          if (mismatches < SHOWN_MISMATCHES && fault < 0) begin
            $display("atpg serial: mismatch cycle %0d read %0d cell %0d observed %b expected %b", cycle, peek, bit_index,
                     state[bit_index], peek_value[peek][bit_index]);
          end
          mismatches++;
        end
      end
    end
    if (record != 0) begin
      $fdisplay(record, "p %0d %b", peek, state);
    end
    peek++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("peek_value=%s", value_file) ||
        !$value$plusargs("peek_mask=%s", mask_file)) begin
      $display("atpg serial: FAIL, +vectors=, +peek_value= and +peek_mask= are needed");
      $fatal(1);
    end
    if (!$value$plusargs("peeks=%d", peeks) || peeks > PEEKS) begin
      $display("atpg serial: FAIL, +peeks= gives no number of cell reads up to %0d", PEEKS);
      $fatal(1);
    end
    if ($value$plusargs("record=%s", record_file)) begin
      record = $fopen(record_file, "w");
    end
    if ($value$plusargs("fault=%d", fault)) begin
      atpg_sim_pkg::fault_id = fault;
      $display("atpg serial: fault %0d injected", fault);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      vectors[cycle] = 'x;
    end
    $readmemb(vector_file, vectors);
    $readmemb(value_file, peek_value);
    $readmemb(mask_file, peek_mask);
    if ($isunknown(vectors[CYCLES - 1])) begin
      $display("atpg serial: FAIL, %s holds fewer than %0d cycles", vector_file, CYCLES);
      $fatal(1);
    end
    $display("atpg serial: %0d cycles, %0d cell reads of %0d cells", CYCLES, peeks, CELLS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      fork
        begin
          #(T_INPUT_PS * 1ps);
          in_capture = capture_cycle(cycle) === 1'b1;
          apply_inputs(cycle);
        end
        begin
          #(T_FALL_PS * 1ps);
          clk = 1'b0;
        end
        begin
          #(T_STROBE_PS * 1ps);
          strobe(cycle);
        end
        begin
          #(T_RISE_PS * 1ps);
          if (input_value(cycle, 0) === 1'b1) begin
            clk = 1'b1;
          end
        end
        begin
          #(T_READ_PS * 1ps);
          if (reads_cells(cycle) === 1'b1) begin
            read_scan_cells(cycle);
          end
          if (capture_cycle(cycle) === 1'b1) begin
            $display("atpg serial: capture cycle %0d read-data registers clocked %b", cycle, read_clocked);
            read_clocked = '0;
          end
        end
        begin
          #(PERIOD_PS * 1ps);
        end
      join
    end
    if (record != 0) begin
      $fclose(record);
    end
    $display("atpg serial: ran %0d cycles, compared %0d strobes and %0d cell states, %0d mismatches, %0d of them with a known value",
             CYCLES, compared_strobes, compared_cells, mismatches, known_mismatches);
    if (peek != peeks) begin
      $display("atpg serial: FAIL, %0d cell reads of %0d", peek, peeks);
      $fatal(1);
    end
    if (mismatches != 0 && fault < 0) begin
      $display("atpg serial: FAIL, %0d mismatches", mismatches);
      $fatal(1);
    end
    $display("atpg serial: simulation done");
    $finish;
  end

endmodule

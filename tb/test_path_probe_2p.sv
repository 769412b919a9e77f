`timescale 1ns/1ps

// Test-mode path of one two-port SRAM wrapper (sram_2p_256x32), driven and checked by the bench test_path_tb.
//
// The probe gives the values that the bench forces onto the wrapper's function inputs (a_ren, a_addr, b_wen, b_addr,
// b_din) and memory test inputs (bist_sel, bist_req), while force_enables is high onto the enables that the wrapper
// gives its macro's ports (a_men, b_men), and while force_output is high onto the macro's outputs (a_dout, b_dout);
// it reads the wrapper's read-data registers a_dout_q and b_dout_q. Its expected values follow the release 2.2 change
// of the wrappers, the test-mode path that the production test chapter proposes (Production test: scan patterns and
// fault coverage, Results), taken only when test_mode and the wrapper's memory test flag bist_en_q are both 1:
//   test mode with the flag at 1: at every clk edge a_dout_q loads {b_din[31:9], a_men, a_addr} and b_dout_q loads
//     {b_din[31:18], b_men, b_addr, b_din[8:0]}, the macro's input pins as they reach the macro;
//   test mode with the flag at 0: both registers hold, as in release 2.1 (the macro is off in test mode);
//   function mode (test_mode = 0), with the flag at 0 or 1: a_dout_q loads port A's output one edge after a function
//     read or a memory test read of port A, b_dout_q port B's output one edge after a memory test read of port B, and
//     each holds otherwise, as in release 2.1.
// The flag is the wrapper's register of bist_sel & bist_req.en: the probe sets those inputs one edge before the edges
// that need the flag. bist_req is one net into every wrapper of the chip, so every probe drives the same request at
// the same edges (the bench checks that); bist_sel is one bit a wrapper.
//
// The probe keeps the words that the registers must hold (a_held, b_held; b_dout_q is unknown until the first memory
// test read of port B) from task to task. Tasks, each of which starts at the next falling clk edge and returns at a
// falling edge with the inputs idle and the flag request at 0, with the same edges and memory test requests as those
// of test_path_probe_1p:
//   function_round(a, d)    writes d at address a through port B, reads it through port A and checks a_dout_q at its
//                           load edge, while port A's test word differs from d, then checks that both registers hold
//                           for four edges without a read
//   memory_test_round(a, d) function mode: writes d at address a[7:0] through port B, sets the flag and checks for
//                           HOLD_EDGES edges that both registers hold while the inputs and the macro's outputs change,
//                           then reads a by a memory test read of port A and one of port B and checks that a_dout_q,
//                           then b_dout_q, takes d one edge after its read while the other holds, while the test words
//                           differ from d
//   captures()              test mode: one edge with the flag at 0 (both hold), one edge that sets the flag, then
//                           CAPTURES captures with the flag at 1, one a clk edge, each checked at the next falling
//                           edge against both test words; the inputs are the 50 bits {b_din, b_men, b_addr, a_men,
//                           a_addr}, coded in the first 12 captures (input bit j is bit n mod 6 of j, inverted for
//                           n >= 6, so every two bits of a test word differ in some capture) and random in the rest;
//                           the enables are forced in all of them; a last capture with the enables released, at whose
//                           edge the flag falls
//   test_mode_hold()        test mode with the flag at 0: checks for HOLD_EDGES edges that both registers hold while
//                           the inputs, the read and write enables, and the macro's outputs change
//   released_capture(d)     test mode: one edge with the flag at 0 (the registers keep the words that the last reads
//                           left), one that sets the flag, then one capture with the enables as the wrapper drives them
//                           (low in test mode) and b_din = ~d, whose words must differ from d; the flag request falls
//                           after it
//   hold()                  function mode without a read: checks for HOLD_EDGES edges that the registers keep their
//                           words while the macro's outputs hold another word
//   check_coverage()        every bit of each test word was seen at 0 and at 1, and every two bits of a test word
//                           differed in some capture
// Every mismatch is reported by $error and counted in errors.
module test_path_probe_2p #(
  parameter string NAME = "",
  parameter logic [31:0] STIMULUS = 32'd1,
  parameter int HOLD_EDGES = 6
) (
  input  logic               clk,
  input  logic [31:0]        a_dout_q,
  input  logic [31:0]        b_dout_q,
  output logic               a_ren,
  output logic [7:0]         a_addr,
  output logic               b_wen,
  output logic [7:0]         b_addr,
  output logic [31:0]        b_din,
  output logic               bist_sel,
  output avs_pkg::bist_req_t bist_req,
  output logic               force_enables,
  output logic               a_men,
  output logic               b_men,
  output logic               force_output,
  output logic [31:0]        a_dout_forced,
  output logic [31:0]        b_dout_forced
);

  localparam int CODED = 12;
  localparam int CAPTURES = 32;
  localparam int INPUTS = 50;

  int errors = 0;
  int checks = 0;
  int captures_checked = 0;
  // the words that the registers must hold, from the last loads that the probe checked
  logic [31:0] a_held;
  logic [31:0] b_held;
  logic b_known;

  // the probe's own random sequence (xorshift32 from STIMULUS): probes with the same STIMULUS give the same inputs at
  // the same edges, so that wrappers whose inputs share a net in the design are forced to equal values
  logic [31:0] random_state = STIMULUS;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction
  // per bit of each test word: its expected value in each checked capture
  logic [63:0] a_signature [32];
  logic [63:0] b_signature [32];

  initial begin
    a_ren = 1'b0;
    a_addr = '0;
    b_wen = 1'b0;
    b_addr = '0;
    b_din = '0;
    bist_sel = 1'b0;
    bist_req = avs_pkg::BIST_IDLE;
    force_enables = 1'b0;
    a_men = 1'b0;
    b_men = 1'b0;
    force_output = 1'b0;
    a_dout_forced = '0;
    b_dout_forced = '0;
    a_held = '0;
    b_held = '0;
    b_known = 1'b0;
    for (int i = 0; i < 32; i++) begin
      a_signature[i] = '0;
      b_signature[i] = '0;
    end
  end

  // the test words of the release 2.2 wrapper, from the values at the macro's pins
  function automatic logic [31:0] a_test_word(input logic [31:0] data, input logic a_enable,
                                              input logic [7:0] a_address);
    return {data[31:9], a_enable, a_address};
  endfunction

  function automatic logic [31:0] b_test_word(input logic [31:0] data, input logic b_enable,
                                              input logic [7:0] b_address);
    return {data[31:18], b_enable, b_address, data[8:0]};
  endfunction

  function automatic logic [INPUTS-1:0] coded_inputs(input int n);
    logic [INPUTS-1:0] inputs;
    int code_bit;
    logic invert;
    code_bit = n % 6;
    invert = n >= 6;
    for (int j = 0; j < INPUTS; j++) begin
      inputs[j] = ((j >> code_bit) & 1) != 0;
      inputs[j] = inputs[j] ^ invert;
    end
    return inputs;
  endfunction

  function automatic void fail(input string what);
    errors++;
    $error("%s: %s", NAME, what);
  endfunction

  function automatic void expect_registers(input logic check_a, input logic [31:0] a_expected,
                                           input logic check_b, input logic [31:0] b_expected, input string what);
    if (check_a) begin
      checks++;
      if (a_dout_q !== a_expected) begin
        fail($sformatf("%s: a_dout_q 0x%08h, expected 0x%08h (bits differing 0x%08h)", what, a_dout_q, a_expected,
                       a_dout_q ^ a_expected));
      end
    end
    if (check_b) begin
      checks++;
      if (b_dout_q !== b_expected) begin
        fail($sformatf("%s: b_dout_q 0x%08h, expected 0x%08h (bits differing 0x%08h)", what, b_dout_q, b_expected,
                       b_dout_q ^ b_expected));
      end
    end
  endfunction

  function automatic void set_idle();
    a_ren = 1'b0;
    b_wen = 1'b0;
    bist_sel = 1'b0;
    bist_req = avs_pkg::BIST_IDLE;
    force_enables = 1'b0;
    a_men = 1'b0;
    b_men = 1'b0;
    force_output = 1'b0;
  endfunction

  // the memory test request that sets the wrapper's flag (en) with no access, or with a read of address a through
  // port A (port_b 0) or B; the same in every probe, since bist_req is one net
  function automatic avs_pkg::bist_req_t flag_request(input logic [8:0] a, input logic read, input logic port_b);
    avs_pkg::bist_req_t request;
    request = avs_pkg::BIST_IDLE;
    request.en = 1'b1;
    request.port_b = port_b;
    request.men = read;
    request.ren = read;
    request.addr = a;
    return request;
  endfunction

  function automatic void set_flag(input logic [8:0] a, input logic read, input logic port_b);
    bist_sel = 1'b1;
    bist_req = flag_request(a, read, port_b);
  endfunction

  // both registers against the held words (b_dout_q only once it is known)
  function automatic void expect_held(input string what);
    expect_registers(1'b1, a_held, b_known, b_held, what);
  endfunction

  // new inputs and, when output is 1, new forced macro outputs; none of them may show a held word
  function automatic void change_inputs(input logic output_forced);
    a_addr = 8'(next_random());
    b_addr = 8'(next_random());
    b_din = next_random();
    a_dout_forced = next_random();
    b_dout_forced = next_random();
    force_output = output_forced;
    if (a_test_word(b_din, 1'b0, a_addr) == a_held || b_test_word(b_din, 1'b0, b_addr) == b_held
        || (output_forced && (a_dout_forced == a_held || b_dout_forced == b_held))) begin
      fail("bench: a changed input or output shows a held word");
    end
  endfunction

  task automatic function_round(input logic [7:0] a, input logic [31:0] d);
    // write d at a through port B
    @(negedge clk);
    set_idle();
    b_wen = 1'b1;
    b_addr = a;
    b_din = d;
    // read a through port A; the macro reads at the next rising edge, and a_dout_q loads at the one after it
    @(negedge clk);
    b_wen = 1'b0;
    b_addr = ~a;
    b_din = ~d;
    a_ren = 1'b1;
    a_addr = a;
    @(negedge clk);
    a_ren = 1'b0;
    a_addr = ~a;
    if (a_test_word(b_din, 1'b0, a_addr) == d) begin
      fail("bench: port A's test word at the load edge equals the data read");
    end
    @(negedge clk);
    a_held = d;
    expect_held("function mode, port A's word read from the macro");
    // no read: the registers hold while the inputs change
    for (int n = 0; n < 4; n++) begin
      a_addr = 8'(next_random());
      b_addr = 8'(next_random());
      b_din = next_random();
      @(negedge clk);
      expect_held($sformatf("function mode, hold %0d edges after the read", n + 1));
    end
    set_idle();
  endtask

  task automatic memory_test_round(input logic [8:0] a, input logic [31:0] d);
    // function write of d at a through port B, with the flag at 0
    @(negedge clk);
    set_idle();
    b_wen = 1'b1;
    b_addr = a[7:0];
    b_din = d;
    if (d == a_held || (b_known && d == b_held)) begin
      fail("bench: the memory test word equals a held word");
    end
    // the flag is set at the next edge; no read
    @(negedge clk);
    b_wen = 1'b0;
    set_flag(a, 1'b0, 1'b0);
    change_inputs(1'b0);
    for (int n = 0; n < HOLD_EDGES; n++) begin
      @(negedge clk);
      expect_held($sformatf("function mode, memory test flag 1, hold %0d edges without a read", n));
      change_inputs(1'b1);
    end
    // a memory test read of a through port A, then one through port B: the request is registered at the next edge,
    // the macro reads at the one after it, and the port's register loads at the third
    for (int port_b = 0; port_b < 2; port_b++) begin
      @(negedge clk);
      expect_held($sformatf("function mode, memory test flag 1, before memory test read %0d", port_b));
      force_output = 1'b0;
      set_flag(a, 1'b1, 1'(port_b));
      change_inputs(1'b0);
      @(negedge clk);
      set_flag(a, 1'b0, 1'b0);
      change_inputs(1'b0);
      @(negedge clk);
      expect_held($sformatf("function mode, memory test flag 1, memory test read %0d, the read edge", port_b));
      change_inputs(1'b0);
      if (a_test_word(b_din, 1'b0, a_addr) == d || b_test_word(b_din, 1'b0, b_addr) == d) begin
        fail("bench: a test word at the load edge of the memory test read equals the data read");
      end
      @(negedge clk);
      if (port_b == 0) begin
        a_held = d;
      end else begin
        b_held = d;
        b_known = 1'b1;
      end
      expect_held($sformatf("function mode, memory test flag 1, the word of memory test read %0d", port_b));
    end
    // the flag falls at the next edge, which must not load
    set_idle();
    change_inputs(1'b0);
    @(negedge clk);
    expect_held("function mode, the edge at which the memory test flag falls");
    set_idle();
  endtask

  function automatic void record(input logic [31:0] a_expected, input logic [31:0] b_expected);
    for (int i = 0; i < 32; i++) begin
      a_signature[i][captures_checked] = a_expected[i];
      b_signature[i][captures_checked] = b_expected[i];
    end
    captures_checked++;
  endfunction

  task automatic captures();
    logic [31:0] a_expected;
    logic [31:0] b_expected;
    logic [INPUTS-1:0] inputs;
    // an edge in test mode with the flag at 0: the registers hold; the flag is set at the next edge, before which it
    // is still 0
    @(negedge clk);
    expect_held("test mode, memory test flag 0, before the captures");
    set_flag(9'd0, 1'b0, 1'b0);
    change_inputs(1'b0);
    @(negedge clk);
    expect_held("test mode, the edge that sets the memory test flag");
    for (int n = 0; n < CAPTURES; n++) begin
      if (n > 0) begin
        @(negedge clk);
        expect_registers(1'b1, a_expected, 1'b1, b_expected, $sformatf("test mode, capture %0d", n - 1));
        record(a_expected, b_expected);
      end
      if (n < CODED) begin
        inputs = coded_inputs(n);
      end else begin
        inputs[31:0] = next_random();
        inputs[49:32] = 18'(next_random());
      end
      a_addr = inputs[7:0];
      a_men = inputs[8];
      b_addr = inputs[16:9];
      b_men = inputs[17];
      b_din = inputs[49:18];
      a_ren = 1'(next_random());
      b_wen = 1'(next_random());
      force_enables = 1'b1;
      a_expected = a_test_word(b_din, a_men, a_addr);
      b_expected = b_test_word(b_din, b_men, b_addr);
    end
    @(negedge clk);
    expect_registers(1'b1, a_expected, 1'b1, b_expected, $sformatf("test mode, capture %0d", CAPTURES - 1));
    record(a_expected, b_expected);
    // a last capture with the enables as the wrapper drives them, at whose edge the flag falls
    set_idle();
    a_ren = 1'(next_random());
    b_wen = 1'(next_random());
    a_addr = 8'(next_random());
    b_addr = 8'(next_random());
    b_din = next_random();
    a_expected = a_test_word(b_din, 1'b0, a_addr);
    b_expected = b_test_word(b_din, 1'b0, b_addr);
    @(negedge clk);
    expect_registers(1'b1, a_expected, 1'b1, b_expected,
                     "test mode, the capture at whose edge the memory test flag falls");
    record(a_expected, b_expected);
    a_held = a_expected;
    b_held = b_expected;
    b_known = 1'b1;
    set_idle();
  endtask

  task automatic test_mode_hold();
    for (int n = 0; n < HOLD_EDGES; n++) begin
      @(negedge clk);
      expect_held($sformatf("test mode, memory test flag 0, hold %0d edges", n));
      change_inputs(1'b1);
      a_ren = 1'(next_random());
      b_wen = 1'(next_random());
    end
    @(negedge clk);
    expect_held($sformatf("test mode, memory test flag 0, hold %0d edges", HOLD_EDGES));
    set_idle();
  endtask

  task automatic released_capture(input logic [31:0] d);
    logic [31:0] a_expected;
    logic [31:0] b_expected;
    // an edge in test mode with the flag at 0: the registers keep the words that the last reads left; the flag is set
    // at the next edge, before which it is still 0
    @(negedge clk);
    expect_held("test mode, memory test flag 0, the words that the last reads left");
    set_flag(9'd0, 1'b0, 1'b0);
    @(negedge clk);
    expect_held("test mode, the edge that sets the memory test flag, the words that the last reads left");
    a_ren = 1'(next_random());
    b_wen = 1'(next_random());
    a_addr = 8'(next_random());
    b_addr = 8'(next_random());
    b_din = ~d;
    // the wrapper holds its macro's enables low in test mode
    a_expected = a_test_word(b_din, 1'b0, a_addr);
    b_expected = b_test_word(b_din, 1'b0, b_addr);
    if (a_expected == d || b_expected == d) begin
      fail("bench: a test word of the released capture equals the word in the macro's outputs");
    end
    @(negedge clk);
    expect_registers(1'b1, a_expected, 1'b1, b_expected,
                     "test mode, capture with the enables as the wrapper drives them");
    record(a_expected, b_expected);
    a_held = a_expected;
    b_held = b_expected;
    set_idle();
  endtask

  task automatic hold();
    logic [31:0] a_word;
    logic [31:0] b_word;
    a_word = a_held;
    b_word = b_held;
    for (int n = 0; n < HOLD_EDGES; n++) begin
      @(negedge clk);
      expect_registers(1'b1, a_word, 1'b1, b_word,
                       $sformatf("function mode after test mode, hold %0d edges without a read", n));
      a_addr = 8'(next_random());
      b_addr = 8'(next_random());
      b_din = next_random();
    end
    @(negedge clk);
    expect_registers(1'b1, a_word, 1'b1, b_word,
                     $sformatf("function mode after test mode, hold %0d edges without a read", HOLD_EDGES));
    set_idle();
  endtask

  function automatic void check_coverage();
    logic [63:0] mask;
    mask = (64'd1 << captures_checked) - 64'd1;
    for (int i = 0; i < 32; i++) begin
      if ((a_signature[i] & mask) == '0 || (a_signature[i] & mask) == mask) begin
        fail($sformatf("bench: bit %0d of port A's test word was not seen at both 0 and 1", i));
      end
      if ((b_signature[i] & mask) == '0 || (b_signature[i] & mask) == mask) begin
        fail($sformatf("bench: bit %0d of port B's test word was not seen at both 0 and 1", i));
      end
      for (int j = i + 1; j < 32; j++) begin
        if (((a_signature[i] ^ a_signature[j]) & mask) == '0) begin
          fail($sformatf("bench: bits %0d and %0d of port A's test word were equal in every capture", i, j));
        end
        if (((b_signature[i] ^ b_signature[j]) & mask) == '0) begin
          fail($sformatf("bench: bits %0d and %0d of port B's test word were equal in every capture", i, j));
        end
      end
    end
  endfunction

endmodule

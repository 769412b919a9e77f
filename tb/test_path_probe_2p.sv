`timescale 1ns/1ps

// Test-mode path of one two-port SRAM wrapper (sram_2p_256x32), driven and checked by the bench test_path_tb.
//
// The probe gives the values that the bench forces onto the wrapper's function inputs (a_ren, a_addr, b_wen, b_addr,
// b_din) and memory test inputs (bist_sel, bist_req) and, while force_enables is high, onto the enables that the
// wrapper gives its macro's ports (a_men, b_men); it reads the wrapper's read-data registers a_dout_q and b_dout_q.
// Its expected values follow the release 2.2 change of the wrappers, the test-mode path that the production test
// chapter proposes (Production test: scan patterns and fault coverage, Results):
//   test mode (test_mode = 1): at every clk edge a_dout_q loads {b_din[31:9], a_men, a_addr} and b_dout_q loads
//     {b_din[31:18], b_men, b_addr, b_din[8:0]}, the macro's input pins as they reach the macro;
//   function mode (test_mode = 0): a_dout_q loads port A's output one edge after a function read, b_dout_q port B's
//     output one edge after a memory test read of port B, and each holds otherwise.
//
// Tasks, each of which starts at the next falling clk edge and returns at a falling edge with the inputs idle:
//   function_round(a, d)  writes d at address a through port B, reads it through port A and checks a_dout_q, then
//                         reads it through port B by a memory test read (bist_sel and bist_req forced for one edge)
//                         and checks b_dout_q, each at its load edge while the test words differ from d; then checks
//                         that both hold d for four edges without a read
//   captures()            with test_mode high: CAPTURES captures, one a clk edge, each checked at the next falling
//                         edge against both test words; the inputs are the 50 bits {b_din, b_men, b_addr, a_men,
//                         a_addr}, coded in the first 12 captures (input bit j is bit n mod 6 of j, inverted for
//                         n >= 6, so every two bits of a test word differ in some capture) and random in the rest;
//                         the enables are forced in all of them
//   released_capture(d)   with test_mode high: one capture with the enables as the wrapper drives them (low in test
//                         mode) and b_din = ~d; returns the expected words, which must differ from d
//   hold(a_word, b_word)  with test_mode low and no read, checks for HOLD_EDGES edges that the registers keep their
//                         words while the macro's outputs hold another word
//   check_coverage()      every bit of each test word was seen at 0 and at 1, and every two bits of a test word
//                         differed in some capture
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
  output logic               b_men
);

  localparam int CODED = 12;
  localparam int CAPTURES = 32;
  localparam int INPUTS = 50;

  int errors = 0;
  int checks = 0;
  int captures_checked = 0;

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
  endfunction

  task automatic function_round(input logic [7:0] a, input logic [31:0] d);
    avs_pkg::bist_req_t request;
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
    expect_registers(1'b1, d, 1'b0, '0, "function mode, port A's word read from the macro");
    // a memory test read of port B: the request is registered at the next rising edge, the macro reads at the one
    // after it, and b_dout_q loads at the third
    request = avs_pkg::BIST_IDLE;
    request.en = 1'b1;
    request.port_b = 1'b1;
    request.men = 1'b1;
    request.ren = 1'b1;
    request.addr = {1'b0, a};
    bist_sel = 1'b1;
    bist_req = request;
    @(negedge clk);
    bist_sel = 1'b0;
    bist_req = avs_pkg::BIST_IDLE;
    @(negedge clk);
    if (b_test_word(b_din, 1'b0, b_addr) == d) begin
      fail("bench: port B's test word at the load edge equals the data read");
    end
    @(negedge clk);
    expect_registers(1'b1, d, 1'b1, d, "function mode, port B's word read from the macro by a memory test read");
    // no read: the registers hold while the inputs change
    for (int n = 0; n < 4; n++) begin
      a_addr = 8'(next_random());
      b_addr = 8'(next_random());
      b_din = next_random();
      @(negedge clk);
      expect_registers(1'b1, d, 1'b1, d, $sformatf("function mode, hold %0d edges after the reads", n + 1));
    end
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
    for (int n = 0; n < CAPTURES; n++) begin
      @(negedge clk);
      if (n > 0) begin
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
    set_idle();
  endtask

  task automatic released_capture(input logic [31:0] d, output logic [31:0] a_expected,
                                  output logic [31:0] b_expected);
    @(negedge clk);
    set_idle();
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
    set_idle();
  endtask

  task automatic hold(input logic [31:0] a_word, input logic [31:0] b_word);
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

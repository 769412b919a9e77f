`timescale 1ns/1ps

// Test-mode path of one one-port SRAM wrapper (sram_1p_256x48 or sram_1p_512x32), driven and checked by the bench
// test_path_tb.
//
// The probe gives the values that the bench forces onto the wrapper's function inputs (req, we, addr, din) and, while
// force_enables is high, onto the enables that the wrapper gives its macro (men, wen, ren); it reads the wrapper's
// read-data register dout_q. Its expected values follow the release 2.2 change of the wrappers, the test-mode path
// that the production test chapter proposes (Production test: scan patterns and fault coverage, Results):
//   test mode (test_mode = 1): the register loads at every clk edge the test word
//     {din[DW-1:AW+3], din[AW+2:AW] ^ {men, wen, ren}, din[AW-1:0] ^ addr},
//     made of the macro's input pins as they reach the macro;
//   function mode (test_mode = 0): the register loads the macro's output one edge after a read and holds otherwise.
//
// Tasks, each of which starts at the next falling clk edge and returns at a falling edge with the inputs idle:
//   function_round(a, d)  writes d at address a, reads it back, checks that dout_q took d at the load edge (while the
//                         test word differs from d), then checks that dout_q holds d for four edges without a read
//   captures()            with test_mode high: CAPTURES captures, one a clk edge, each checked at the next falling
//                         edge against the test word; the first 24 take coded test words (bit i of word n is bit
//                         n mod 6 of i, inverted for n mod 12 >= 6, so every two bits of the word differ in some
//                         capture), folded with an all-zero address and enables in captures 0 to 11 and all-one in
//                         12 to 23; the rest take random inputs; the enables are forced in all of them
//   released_capture(d)   with test_mode high: one capture with the enables as the wrapper drives them (low in test
//                         mode) and din = ~d; returns the expected word, which must differ from d
//   hold(word)            with test_mode low and no read, checks for HOLD_EDGES edges that dout_q keeps word while the
//                         macro's output is another word
//   check_coverage()      every bit of the test word was seen at 0 and at 1, every two bits differed in some capture,
//                         and every bit folded with an address bit or an enable saw each of the four pairs of the data
//                         bit and the folded bit
// Every mismatch is reported by $error and counted in errors.
module test_path_probe_1p #(
  parameter string NAME = "",
  parameter logic [31:0] STIMULUS = 32'd1,
  parameter int DW = 48,
  parameter int AW = 8,
  parameter int HOLD_EDGES = 6
) (
  input  logic          clk,
  input  logic [DW-1:0] dout_q,
  output logic          req,
  output logic          we,
  output logic [AW-1:0] addr,
  output logic [DW-1:0] din,
  output logic          force_enables,
  output logic          men,
  output logic          wen,
  output logic          ren
);

  localparam int CODED = 24;
  localparam int CAPTURES = 32;
  localparam int FOLDED = AW + 3;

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
  // per bit of the test word: its expected value in each checked capture, and the pairs (data bit, folded bit) seen
  logic [63:0] signature [DW];
  logic [3:0] fold_pairs [FOLDED];

  initial begin
    req = 1'b0;
    we = 1'b0;
    addr = '0;
    din = '0;
    force_enables = 1'b0;
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    for (int i = 0; i < DW; i++) begin
      signature[i] = '0;
    end
    for (int i = 0; i < FOLDED; i++) begin
      fold_pairs[i] = '0;
    end
  end

  // the test word of the release 2.2 wrapper, from the values at the macro's pins
  function automatic logic [DW-1:0] test_word(input logic [DW-1:0] data, input logic [AW-1:0] address,
                                              input logic [2:0] enables);
    logic [DW-1:0] word;
    word = data;
    word[AW+2:AW] = data[AW+2:AW] ^ enables;
    word[AW-1:0] = data[AW-1:0] ^ address;
    return word;
  endfunction

  // coded word n: bit i is bit (n mod 6) of i, inverted for n mod 12 >= 6
  function automatic logic [DW-1:0] coded_word(input int n);
    logic [DW-1:0] word;
    int code_bit;
    logic invert;
    code_bit = n % 6;
    invert = (n % 12) >= 6;
    for (int i = 0; i < DW; i++) begin
      word[i] = ((i >> code_bit) & 1) != 0;
      word[i] = word[i] ^ invert;
    end
    return word;
  endfunction

  function automatic logic [DW-1:0] random_word();
    logic [DW-1:0] word;
    word = '0;
    for (int i = 0; i < DW; i += 32) begin
      word = (word << 32) | DW'(next_random());
    end
    return word;
  endfunction

  function automatic void fail(input string what);
    errors++;
    $error("%s: %s", NAME, what);
  endfunction

  function automatic void expect_register(input logic [DW-1:0] expected, input string what);
    checks++;
    if (dout_q !== expected) begin
      fail($sformatf("%s: dout_q 0x%0h, expected 0x%0h (bits differing 0x%0h)", what, dout_q, expected,
                     dout_q ^ expected));
    end
  endfunction

  function automatic void set_idle();
    req = 1'b0;
    we = 1'b0;
    force_enables = 1'b0;
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
  endfunction

  task automatic function_round(input logic [AW-1:0] a, input logic [DW-1:0] d);
    // write d at a
    @(negedge clk);
    set_idle();
    req = 1'b1;
    we = 1'b1;
    addr = a;
    din = d;
    // read a; the macro reads at the next rising edge, and the register loads at the one after it
    @(negedge clk);
    we = 1'b0;
    din = ~d;
    @(negedge clk);
    req = 1'b0;
    addr = ~a;
    din = ~d;
    if (test_word(din, addr, 3'b000) == d) begin
      fail("bench: the test word at the load edge equals the data read");
    end
    @(negedge clk);
    expect_register(d, "function mode, the word read from the macro");
    // no read: the register holds while the inputs change
    for (int n = 0; n < 4; n++) begin
      addr = AW'(next_random());
      din = random_word();
      @(negedge clk);
      expect_register(d, $sformatf("function mode, hold %0d edges after the read", n + 1));
    end
    set_idle();
  endtask

  task automatic captures();
    logic [DW-1:0] expected;
    logic [DW-1:0] word;
    logic [AW-1:0] address;
    logic [2:0] enables;
    for (int n = 0; n < CAPTURES; n++) begin
      @(negedge clk);
      if (n > 0) begin
        expect_register(expected, $sformatf("test mode, capture %0d", n - 1));
        record(expected, din, addr, {men, wen, ren});
      end
      if (n < CODED) begin
        word = coded_word(n);
        address = n < 12 ? '0 : '1;
        enables = n < 12 ? 3'b000 : 3'b111;
      end else begin
        word = random_word();
        address = AW'(next_random());
        enables = 3'(next_random());
      end
      // data at the pins such that the folded word is the chosen one
      din = word;
      din[AW+2:AW] = word[AW+2:AW] ^ enables;
      din[AW-1:0] = word[AW-1:0] ^ address;
      addr = address;
      req = 1'(next_random());
      we = 1'(next_random());
      force_enables = 1'b1;
      men = enables[2];
      wen = enables[1];
      ren = enables[0];
      expected = test_word(din, addr, enables);
    end
    @(negedge clk);
    expect_register(expected, $sformatf("test mode, capture %0d", CAPTURES - 1));
    record(expected, din, addr, {men, wen, ren});
    set_idle();
  endtask

  function automatic void record(input logic [DW-1:0] expected, input logic [DW-1:0] data,
                                 input logic [AW-1:0] address, input logic [2:0] enables);
    logic [FOLDED-1:0] folded;
    folded = {enables, address};
    for (int i = 0; i < DW; i++) begin
      signature[i][captures_checked] = expected[i];
    end
    for (int i = 0; i < FOLDED; i++) begin
      fold_pairs[i][{data[i], folded[i]}] = 1'b1;
    end
    captures_checked++;
  endfunction

  task automatic released_capture(input logic [DW-1:0] d, output logic [DW-1:0] expected);
    @(negedge clk);
    set_idle();
    req = 1'(next_random());
    we = 1'(next_random());
    addr = AW'(next_random());
    din = ~d;
    // the wrapper holds its macro's enables low in test mode
    expected = test_word(din, addr, 3'b000);
    if (expected == d) begin
      fail("bench: the test word of the released capture equals the word in the macro's output");
    end
    @(negedge clk);
    expect_register(expected, "test mode, capture with the enables as the wrapper drives them");
    record(expected, din, addr, 3'b000);
    set_idle();
  endtask

  task automatic hold(input logic [DW-1:0] word);
    for (int n = 0; n < HOLD_EDGES; n++) begin
      @(negedge clk);
      expect_register(word, $sformatf("function mode after test mode, hold %0d edges without a read", n));
      addr = AW'(next_random());
      din = random_word();
    end
    @(negedge clk);
    expect_register(word, $sformatf("function mode after test mode, hold %0d edges without a read", HOLD_EDGES));
    set_idle();
  endtask

  function automatic void check_coverage();
    logic [63:0] mask;
    mask = (64'd1 << captures_checked) - 64'd1;
    for (int i = 0; i < DW; i++) begin
      if ((signature[i] & mask) == '0 || (signature[i] & mask) == mask) begin
        fail($sformatf("bench: bit %0d of the test word was not seen at both 0 and 1", i));
      end
      for (int j = i + 1; j < DW; j++) begin
        if (((signature[i] ^ signature[j]) & mask) == '0) begin
          fail($sformatf("bench: bits %0d and %0d of the test word were equal in every capture", i, j));
        end
      end
    end
    for (int i = 0; i < FOLDED; i++) begin
      if (fold_pairs[i] != 4'b1111) begin
        fail($sformatf("bench: folded bit %0d saw the pairs (data, fold) 0b%04b of 4", i, fold_pairs[i]));
      end
    end
  endfunction

endmodule

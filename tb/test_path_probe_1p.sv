`timescale 1ns/1ps

// Test-mode path of one one-port SRAM wrapper (sram_1p_256x48 or sram_1p_512x32), driven and checked by the bench
// test_path_tb.
//
// The probe gives the values that the bench forces onto the wrapper's function inputs (req, we, addr, din), its memory
// test inputs (bist_sel, bist_req), and, while force_enables is high, onto the enables that the wrapper gives its
// macro (men, wen, ren), and while force_output is high onto the macro's output (dout); it reads the wrapper's
// read-data register dout_q. Its expected values follow the release 2.2 change of the wrappers, the test-mode path
// that the production test chapter proposes (Production test: scan patterns and fault coverage, Results), taken only
// when test_mode and the wrapper's memory test flag bist_en_q are both 1:
//   test mode with the flag at 1: the register loads at every clk edge the test word
//     {din[DW-1:AW+3], din[AW+2:AW] ^ {men, wen, ren}, din[AW-1:0] ^ addr},
//     made of the macro's input pins as they reach the macro;
//   test mode with the flag at 0: the register holds, as in release 2.1 (the macro is off in test mode);
//   function mode (test_mode = 0), with the flag at 0 or 1: the register loads the macro's output one edge after a
//     read (a function read, or with the flag at 1 a memory test read) and holds otherwise, as in release 2.1.
// The flag is the wrapper's register of bist_sel & bist_req.en: the probe sets those inputs one edge before the edges
// that need the flag. bist_req is one net into every wrapper of the chip, so every probe drives the same request at
// the same edges (the bench checks that); bist_sel is one bit a wrapper.
//
// The probe keeps the word that the register must hold (held) from task to task. Tasks, each of which starts at the
// next falling clk edge and returns at a falling edge with the inputs idle and the flag request at 0:
//   function_round(a, d)    writes d at address a, reads it back, checks that dout_q took d at the load edge (while
//                           the test word differs from d), then checks that dout_q holds d for four edges without a
//                           read
//   memory_test_round(a, d) function mode: writes d at address a[AW-1:0] by a function write, sets the flag and checks
//                           for HOLD_EDGES edges that dout_q holds while the inputs and the macro's output change, then
//                           reads a by two memory test reads (port_b 0 and 1 in the shared request) and checks that
//                           dout_q takes d one edge after the first read, while the test word differs from d
//   captures()              test mode: one edge with the flag at 0 (dout_q holds), one edge that sets the flag, then
//                           CAPTURES captures with the flag at 1, one a clk edge, each checked at the next falling
//                           edge against the test word; the first 24 take coded test words (bit i of word n is bit
//                           n mod 6 of i, inverted for n mod 12 >= 6, so every two bits of the word differ in some
//                           capture), folded with an all-zero address and enables in captures 0 to 11 and all-one in
//                           12 to 23; the rest take random inputs; the enables are forced in all of them; a last
//                           capture with the enables released, at whose edge the flag falls
//   test_mode_hold()        test mode with the flag at 0: checks for HOLD_EDGES edges that dout_q holds while the
//                           inputs, the request and write enable, and the macro's output change
//   released_capture(d)     test mode: one edge with the flag at 0 (dout_q keeps the word that the last read left),
//                           one that sets the flag, then one capture with the enables as the wrapper drives them (low
//                           in test mode) and din = ~d, whose word must differ from d; the flag request falls after it
//   hold()                  function mode without a read: checks for HOLD_EDGES edges that dout_q keeps its word while
//                           the macro's output is another word
//   check_coverage()        every bit of the test word was seen at 0 and at 1, every two bits differed in some capture,
//                           and every bit folded with an address bit or an enable saw each of the four pairs of the data
//                           bit and the folded bit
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
  output logic          ren,
  output logic          bist_sel,
  output avs_pkg::bist_req_t bist_req,
  output logic          force_output,
  output logic [DW-1:0] dout_forced
);

  localparam int CODED = 24;
  localparam int CAPTURES = 32;
  localparam int FOLDED = AW + 3;

  int errors = 0;
  int checks = 0;
  int captures_checked = 0;
  // the word that dout_q must hold, from the last load that the probe checked
  logic [DW-1:0] held;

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
    bist_sel = 1'b0;
    bist_req = avs_pkg::BIST_IDLE;
    force_output = 1'b0;
    dout_forced = '0;
    held = '0;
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
    bist_sel = 1'b0;
    bist_req = avs_pkg::BIST_IDLE;
    force_output = 1'b0;
  endfunction

  // the memory test request that sets the wrapper's flag (en) with no access, or with a read of address a; the same
  // in every probe, since bist_req is one net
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

  // new inputs and, when output is 1, a new forced macro output; none of them may show the held word
  function automatic void change_inputs(input logic output_forced);
    addr = AW'(next_random());
    din = random_word();
    dout_forced = random_word();
    force_output = output_forced;
    if (test_word(din, addr, 3'b000) == held || (output_forced && dout_forced == held)) begin
      fail("bench: a changed input or output shows the held word");
    end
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
    held = d;
    set_idle();
  endtask

  task automatic memory_test_round(input logic [8:0] a, input logic [DW-1:0] d);
    // function write of d at a, with the flag at 0
    @(negedge clk);
    set_idle();
    req = 1'b1;
    we = 1'b1;
    addr = a[AW-1:0];
    din = d;
    if (d == held) begin
      fail("bench: the memory test word equals the held word");
    end
    // the flag is set at the next edge; no read
    @(negedge clk);
    req = 1'b0;
    we = 1'b0;
    set_flag(a, 1'b0, 1'b0);
    change_inputs(1'b0);
    for (int n = 0; n < HOLD_EDGES; n++) begin
      @(negedge clk);
      expect_register(held, $sformatf("function mode, memory test flag 1, hold %0d edges without a read", n));
      change_inputs(1'b1);
    end
    // two memory test reads of a: the request is registered at the next edge, the macro reads at the one after it,
    // and the register loads at the third
    for (int port_b = 0; port_b < 2; port_b++) begin
      @(negedge clk);
      expect_register(held, $sformatf("function mode, memory test flag 1, before memory test read %0d", port_b));
      force_output = 1'b0;
      set_flag(a, 1'b1, 1'(port_b));
      change_inputs(1'b0);
      @(negedge clk);
      set_flag(a, 1'b0, 1'b0);
      change_inputs(1'b0);
      @(negedge clk);
      expect_register(held, $sformatf("function mode, memory test flag 1, memory test read %0d, the read edge",
                                      port_b));
      change_inputs(1'b0);
      if (test_word(din, addr, 3'b000) == d) begin
        fail("bench: the test word at the load edge of the memory test read equals the data read");
      end
      @(negedge clk);
      expect_register(d, $sformatf("function mode, memory test flag 1, the word of memory test read %0d", port_b));
      held = d;
    end
    // the flag falls at the next edge, which must not load
    set_idle();
    change_inputs(1'b0);
    @(negedge clk);
    expect_register(held, "function mode, the edge at which the memory test flag falls");
    set_idle();
  endtask

  task automatic captures();
    logic [DW-1:0] expected;
    logic [DW-1:0] word;
    logic [AW-1:0] address;
    logic [2:0] enables;
    // an edge in test mode with the flag at 0: the register holds; the flag is set at the next edge, before which it
    // is still 0
    @(negedge clk);
    expect_register(held, "test mode, memory test flag 0, before the captures");
    set_flag(9'd0, 1'b0, 1'b0);
    change_inputs(1'b0);
    @(negedge clk);
    expect_register(held, "test mode, the edge that sets the memory test flag");
    for (int n = 0; n < CAPTURES; n++) begin
      if (n > 0) begin
        @(negedge clk);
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
    // a last capture with the enables as the wrapper drives them, at whose edge the flag falls
    set_idle();
    req = 1'(next_random());
    we = 1'(next_random());
    addr = AW'(next_random());
    din = random_word();
    expected = test_word(din, addr, 3'b000);
    @(negedge clk);
    expect_register(expected, "test mode, the capture at whose edge the memory test flag falls");
    record(expected, din, addr, 3'b000);
    held = expected;
    set_idle();
  endtask

  task automatic test_mode_hold();
    for (int n = 0; n < HOLD_EDGES; n++) begin
      @(negedge clk);
      expect_register(held, $sformatf("test mode, memory test flag 0, hold %0d edges", n));
      change_inputs(1'b1);
      req = 1'(next_random());
      we = 1'(next_random());
    end
    @(negedge clk);
    expect_register(held, $sformatf("test mode, memory test flag 0, hold %0d edges", HOLD_EDGES));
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

  task automatic released_capture(input logic [DW-1:0] d);
    logic [DW-1:0] expected;
    // an edge in test mode with the flag at 0: the register keeps the word that the last read left; the flag is set
    // at the next edge, before which it is still 0
    @(negedge clk);
    expect_register(held, "test mode, memory test flag 0, the word that the last read left");
    set_flag(9'd0, 1'b0, 1'b0);
    @(negedge clk);
    expect_register(held, "test mode, the edge that sets the memory test flag, the word that the last read left");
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
    held = expected;
    set_idle();
  endtask

  task automatic hold();
    logic [DW-1:0] word;
    word = held;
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

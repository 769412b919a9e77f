Notch lanes
-----------

A notch lane filters the axes of its slots through eight cascaded adaptive notch sections each. With two lanes, lane L
slot j holds axis 8L+j. With one lane (``N_LANES`` = 1), as the chip is built, the lane has sixteen slots and slot j
holds axis j. The lane issues one section pass per cycle, slot = cycle mod SLOTS and section = cycle div SLOTS, so the
next section of a slot issues exactly SLOTS cycles after the previous one. A pass takes eight pipeline stages and reads
and writes the section's 64-bit context, one 32-bit word in each of the lane's two 256x32 two-port memories
(``u_ctx_a``, ``u_ctx_b``).

The bit-exact Python model ``lane`` in the model directory defines every value below, and the RTL matches it bit for
bit on the lane vectors. The figures in this chapter were printed by the model's own run (``python3 model/lane.py``).

Section arithmetic
~~~~~~~~~~~~~~~~~~

Each section is the notch H(z) = (1 + A(z)) / 2 built on the second-order lattice allpass

.. code-block:: none

   A(z) = (k1 + k0 (1 + k1) z^-1 + z^-2) / (1 + k0 (1 + k1) z^-1 + k1 z^-2)

with the center coefficient k0 = -cos(w0) and the bandwidth coefficient k1. The notch has zeros at +/-w0 and a 3-dB
bandwidth BW given by k1 = (1 - tan(BW/2)) / (1 + tan(BW/2)). The lane stores c = 1 + k0 and uses b = 1 - k1, since
both coefficients lie close to -1 and 1 for the notches that the lane places.

The allpass is two one-multiplier lattice stages. The outer stage (k1) computes m1 = k1 (x + u1), passes f1 = x - m1
inward and returns u1 + m1. The inner stage (k0) computes m0 = k0 (f1 - u0), with states u0 <- f1 + m0 and
u1 <- u0 + m0. These forms keep every internal signal within about the input's range. The pass computes the inner stage
of the previous sample first, from the stored states, so that both multipliers take their operands from registers. The
stored states are d = f1 - u0 and v = u0 2^(E+1), the inner state scaled by a power of two that follows the
coefficient's exponent. The inner state is at most about sqrt(c/2) of the input near the notch, so without the scale its
rounding would dominate the output noise of low notches.

.. list-table:: Quantities of a pass (LSB: one input LSB unless stated)
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
   * - section input x and output y
     - 21, signed
     - LSB 2^-5, saturated to the 16-bit range
   * - state d
     - 22, signed
     - LSB 2^-5, twice the 16-bit range
   * - state v
     - 23, signed
     - LSB 2^-(6+E), E = floor(X/2)
   * - sum s = x + u1
     - 24, signed
     - LSB 2^-5, never saturates
   * - c = 1 + k0
     - 4 + 16
     - c = M 2^-(16+X), exponent X from 1 to 15, mantissa M from 2^15 to 2^16 - 1, leading one not stored
   * - b = 1 - k1
     - 15, unsigned
     - LSB 2^-19, from the K1 code
   * - product 1
     - 24 x 16
     - d (signed, sign-extended to 24 bits) times M (unsigned 16 bits)
   * - product 2
     - 24 x 16
     - s (signed) times b (signed 16 bits, positive)

A pass of an active section computes, in this order (round(a / 2^k) = floor(a / 2^k + 1/2), whose rounding bit enters
the following adder as its carry, and floor is the arithmetic shift):

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - 1
     - p = M d
   * - 2
     - t = v + round(p / 2^(15 + ceil(X/2))), v' = t saturated to 23 bits
   * - 3
     - u0 = floor(t / 2^(E+1)), s = x + u0 - d
   * - 4
     - q = b s
   * - 5
     - y = s - round(q / 2^20) saturated to 21 bits, d' = round(q / 2^19) + d - 2 u0 saturated to 22 bits
   * - 6
     - h = STEP_SHIFT + 14 - ceil(X/2), step = floor((v' + r) / 2^h) saturated to 15 bits, r = the low h bits of
       the dither register before this pass advances it
   * - 7
     - with adaptation on: M' = M + step if y < 0, else M - step; then the gradient step below

The gradient step renormalizes M' to the range 2^15 to 2^16 - 1 by one shift (M' > 2^16 - 1: M' / 2, floor, and
X - 1; M' < 2^15: 2 M' and X + 1), then holds the coefficient within its range: X below 1 gives X = 1, M = 2^16 - 1;
X above 15 gives X = 15, M = 2^15. When floor(X/2) changes, v' is rescaled with it (doubled and saturated, or halved
with floor). The pass writes back X, M, v' and d'. With adaptation off the coefficient and v' are written unchanged.

The section output is y. Section 0 takes the 16-bit sample times 2^5. The lane's output is the last section's y rounded
to 16 bits, round(y / 2^5), saturated at 32,767.

Context
~~~~~~~

Context address slot x 8 + section holds:

.. list-table::
   :header-rows: 1

   * - Context bits
     - Field
     - Memory
   * - 63:60
     - X
     - ctx A 31:28
   * - 59:45
     - M bits 14:0
     - ctx A 27:13
   * - 44:22
     - v
     - ctx A 12:0 and ctx B 31:22
   * - 21:0
     - d
     - ctx B 21:0

Lane 0 and lane 1 use addresses 0 to 63; one lane of sixteen slots, as built, uses 0 to 127.

Center frequency: representation, range and resolution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The notch lies at w0 = acos(1 - c), f0 = w0 fs / (2 pi). The coefficient range reaches from 87.9 Hz (X = 15,
M = 2^15) to 16,666.5 Hz (X = 1, M = 2^16 - 1) at a 100 kHz tick, and covers the tracked bins 2 to 126 with margin. One
mantissa step moves the notch by a fixed fraction of c, so the resolution in hertz grows with the frequency:

.. list-table:: Resolution at a 100 kHz tick
   :header-rows: 1

   * - Frequency
     - X
     - One mantissa step
     - One seed step (Q1.23)
   * - 195.3 Hz (bin 2)
     - 13
     - 0.0024 Hz
     - 0.155 Hz
   * - 1,000 Hz
     - 8
     - 0.015 Hz
     - 0.030 Hz
   * - 12,304.7 Hz (bin 126)
     - 1
     - 0.174 Hz
     - 0.0027 Hz

A seed therefore places a notch within half a seed step of the seed's frequency (0.078 Hz at bin 2), and adaptation
moves it in mantissa steps from there. For comparison, a plain 16-bit k0 = -cos(w0) in Q1.15 places a 200 Hz notch at
215.4 Hz, where it takes 2.9 dB off a 200 Hz tone instead of the 49.5 dB that the lane's seed gives at bin 2.

Seed conversion
^^^^^^^^^^^^^^^

``seed_k0`` is -cos(w0) in Q1.23 (24-bit signed). The lane converts it on entry: c = seed_k0 + 2^23 as a 24-bit
unsigned number in units of 2^-23, X = 23 - (bit length of c), and M = the 16 bits of c from its leading one down,
truncated (zeros below the last bit). X below 1 (c of 0.5 or more) gives X = 1, M = 2^16 - 1; X above 15 (c below
2^-16, k0 = -1 included) gives X = 15, M = 2^15. The seeded context holds v = 0 and d = 0.

Bandwidth code
~~~~~~~~~~~~~~

The K1 code (``AXIS_CFG[7:0]``) sets b = (16 + K1[3:0]) x 2^K1[7:4] in units of 2^-19, held at 2^15 - 1 for
K1[7:4] of 11 or more. Each code step widens the notch by 3% to 6%:

.. list-table::
   :header-rows: 1

   * - K1
     - b
     - 3-dB bandwidth
   * - 0x00
     - 16 x 2^-19
     - 0.49 Hz
   * - 0x40
     - 256 x 2^-19
     - 7.8 Hz
   * - 0x60
     - 1,024 x 2^-19
     - 31.1 Hz
   * - 0x80
     - 4,096 x 2^-19
     - 124.8 Hz
   * - 0xA0
     - 16,384 x 2^-19
     - 505.2 Hz
   * - 0xB0 to 0xFF
     - 32,767 x 2^-19
     - 1,026.4 Hz

Adaptation
~~~~~~~~~~

Sections of an axis with its ``ADAPT_ENABLE`` bit set move k0 by a sign-error gradient step on every pass. The step's
sign is the sign of the section output y, and its size is the inner state v scaled by 2^-h. The inner state is in
phase or in antiphase with the notch output near the notch, so the sign of y times v points along the gradient of the
output power with the whole phase margin, at every notch frequency. The shift h includes -ceil(X/2), so one
``STEP_SHIFT`` gives about the same speed in hertz at every notch frequency: a tone of amplitude A (in LSB) near the
notch moves it by about 5 A 2^-(STEP_SHIFT + 14) Hz per sample. The speed must stay well below the notch bandwidth
divided by its time constant, or the notch hunts around the tone. With K1 = 0x60 and a tone of 4,000, ``STEP_SHIFT``
11 settles from seeds 2.7 Hz and 4 Hz off within 10,000 samples and then holds within 0.35 Hz (see the figures).

The step is rounded stochastically: r adds the low h bits of a dither register before the shift, so steps below one
mantissa LSB still move the coefficient by the right amount on average, and a small gradient never rounds to zero.
The dither register is a 28-bit Fibonacci shift register (x^28 + x^25 + 1, shifting towards the MSB, new bit =
bit 27 XOR bit 24). It starts at 0x5A5A5A5 after reset and at ``clear_start``, and advances once for every pass of
an active section that adapts, in issue order. Each lane has its own register, so the results of one lane of sixteen
slots differ from those of two lanes of eight.

Figures
~~~~~~~

.. list-table:: One section in the model
   :header-rows: 1

   * - Case
     - Result
   * - tone of 8,000 at the center, seeded from Q1.23, K1 0x60, after 8,000 samples
     - 49.5 dB at 195.3 Hz, 60.6 dB at 1,000 Hz
   * - seed 195.3 Hz, tone 198.0 Hz, K1 0x60, ``STEP_SHIFT`` 11, tone of 4,000
     - within 0.5 Hz from sample 7,633; within 0.25 Hz and 55.6 dB after sample 15,000
   * - seed 1,000 Hz, tone 996 Hz, same settings
     - within 0.5 Hz from sample 9,673; within 0.35 Hz and 52.8 dB after sample 15,000
   * - arithmetic noise against the same lattice in floating point, tone of 8,000 away from the notch
     - at 195.3 Hz: 1.14, 0.45 and 0.18 LSB rms for K1 0x40, 0x60, 0x80; at 1,000 Hz: 0.70, 0.46, 0.14; at
       12,000 Hz: 0.52, 0.37, 0.18

The noise grows as the notch narrows, since the resonance of the allpass amplifies the rounding of its states.

Pipeline
~~~~~~~~

Cycle 0 is the cycle of ``lane_start``, and issue i (0 to 8 x SLOTS - 1) takes place in cycle i. In its issue cycle a
pass of section 0 reads its sample (``sample_rd_en``, ``sample_rd_slot``, with ``sample_rd_data`` from the input
buffer in the same cycle); a later section takes the output register of the slot's previous section. The input and
context address registers are loaded at the end of the issue cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - 1
     - i+1
     - input register; context address and read enable at both memories (port A)
   * - 2
     - i+2
     - memory read, registered at the macro pins (``a_dout_q``); from release 2.2 the register's input passes the
       test-mode select gate, the only logic before it (Production test: Release 2.2)
   * - 3
     - i+3
     - multiply 1: M d
   * - 4
     - i+4
     - add: t, u0, s; b from the slot's K1 code; v' saturated
   * - 5
     - i+5
     - multiply 2: b s; d - 2 u0; the dither bits masked to h bits
   * - 6
     - i+6
     - add: y and d' rounded and saturated; step = (v' + r) shifted and saturated
   * - 7
     - i+7
     - gradient step, renormalization and range hold; seed or retire applied; output rounded to 16 bits
   * - 8
     - i+8
     - output register; write-back of the context (port B); ``out_we`` for section 7

With eight slots the slot's next section issues in cycle i+8 and takes the output register of stage 8. With sixteen
slots the output waits in an eight-stage delay line until the next section issues in cycle i+16. The last write-back,
and ``lane_done``, fall in cycle 8 x SLOTS + 7 (71 with eight slots, 135 with sixteen). Stages 3 and 5 hold one
24x16 multiplier each and nothing else; the adds, shifts, roundings and saturations that follow a product take the
next stage, for the 8.51 ns period at the slow corner.

In this full issue order a slot whose ``slot_enable`` bit is clear issues nothing: its passes neither read nor write the memories, and no
pipeline data register is loaded for it (every register is loaded only with a valid pass, so synthesis gates them).

Compact issue order
~~~~~~~~~~~~~~~~~~~

With sixteen slots of which at most eight are enabled (``lane_compact``, computed from the shadow slot enables, which
hold still during a tick), the lane issues its enabled slots in rounds of eight cycles: round k takes section k of
every enabled slot in ascending slot order in its first cycles and issues nothing in the rest. Each slot then issues
at the same place in every round, so its next section issues eight cycles after this one and takes the output register
of stage 8, as with eight slots; the delay line is not written. The passes come in the same order as in the full
order with the disabled slots left out, so the dither register advances in the same order and every output and
context is the same. The last issue is section 7 of the last enabled slot, in cycle 55 + n for n enabled slots, so
``lane_done`` falls in cycle 63 + n (71 at the latest), against 135 in the full order. Between ticks the slot
counter points at the first slot of the order that the next tick takes.

The full order kept the lane's gate open for 136 cycles a tick whatever the number of enabled axes: in the
partial-load window of run power-6 (4 axes) the gated tree of the lane took 0.241 mW, against 0.242 mW at full load.
The unit testbench runs the sixteen-slot lane with 13 enabled slots, in the full order. The chip's bench runs the
compact order in ``test=partial`` (axes 0, 5, 10 and 15) and in ``test=compact``: eight enabled slots (1, 3, 4, 7, 9,
12, 13 and 15), slot 15 alone, and ``AXIS_ENABLE`` written during ticks so that the order changes from none to compact
and between compact and full both ways, one set of eight ending at slot 13 right after slot 12. Each tick's outputs
are checked against the chip model and its ``TICK_CYCLES`` against 67 + n, which follows from ``lane_done`` in cycle
63 + n and the link chapter's count (Tick sequence); in run so_bench-2 the chip gave 75 for eight slots and 68 for
one.
A pass-through section of an enabled slot reads and writes nothing, carries its input unchanged through the pipeline
and loads only the registers that carry it.

Seeds, retires and pass-through flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each section has a pass-through flag in a lane flop. A pass-through section outputs its input unchanged. Reset and
``clear_start`` set every flag, a seed clears the section's flag, and a retire sets it.

A request (``seed_valid`` with ``seed_slot``, ``seed_section``, ``seed_retire`` and ``seed_k0``) is held by the
requester until ``seed_ack``. The lane takes it into a request register in the first cycle in which it holds no other
request and does not pulse ``seed_ack``, converting the seed on entry. It applies the request at the gradient step
(stage 7) of that section's pass in a running tick, or else as soon as the lane is idle (no tick running, no clear,
no ``lane_start`` in that cycle). ``seed_ack`` pulses in the cycle after the request is applied, and the lane ignores
``seed_valid`` in that cycle, so the requester drops or changes the request in the cycle after the acknowledge.

A seed writes the context {X, M, v = 0, d = 0} through the write-back register. When it meets the section's pass,
the pass's own output stands and the seed replaces its write-back. A retire only sets the flag; a pass that it meets
writes back as usual. The write-back register is the only writer of the memories.

Either way a request takes effect from the next tick: a request presented in cycle t takes effect from the first tick
whose ``lane_start`` comes in cycle t+2 or later. A request for a slot that is not enabled in the running tick is
applied when the tick ends. ``lane_idle`` is low while a request waits at the port or in the lane, so the lane's root
gate opens for it.

Clear
~~~~~

``clear_start`` sets every pass-through flag, restarts the dither register and, from the next cycle, writes zeros to
contexts 0 to 8 x SLOTS - 1 through port B, one a cycle. ``clear_done`` pulses one cycle after the last write is
presented (cycle 8 x SLOTS + 2 after ``clear_start``). A request held during a clear is applied after it. A clear must
not overlap a tick, since both write port B. The RTL asserts that ``lane_start`` never comes during a clear or a tick.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core clock (behind the lane's root gate); asynchronous reset of the control flops
   * - ``test_mode``
     - in
     - holds the memory enables low (in the wrappers)
   * - ``lane_start``
     - in
     - one-cycle pulse; issue 0 takes place in that cycle
   * - ``slot_enable[SLOTS-1:0]``, ``adapt_enable[SLOTS-1:0]``
     - in
     - filter and adaptation per slot, held for the tick
   * - ``k1[8 SLOTS-1:0]``, ``step_shift[4 SLOTS-1:0]``
     - in
     - K1 code and ``STEP_SHIFT`` of slot j at bits 8j and 4j, held for the tick
   * - ``sample_rd_en``, ``sample_rd_slot``
     - out
     - sample read of section 0 in its issue cycle
   * - ``sample_rd_data[15:0]``
     - in
     - the slot's input word, from the input buffer in the same cycle
   * - ``out_we``, ``out_slot``, ``out_data[15:0]``
     - out
     - filtered result of an enabled slot, in stage 8 of its section 7
   * - ``lane_done``
     - out
     - pulse in the cycle of the last write-back, cycle 8 x SLOTS + 7
   * - ``lane_idle``
     - out
     - no tick, no clear, no request held or waiting at the port
   * - ``seed_valid``, ``seed_slot``, ``seed_section[2:0]``, ``seed_retire``, ``seed_k0[23:0]``
     - in
     - seed or retire request, held until ``seed_ack``
   * - ``seed_ack``
     - out
     - pulse in the cycle after the request is applied
   * - ``clear_start``
     - in
     - pulse, only while no tick runs
   * - ``clear_done``
     - out
     - pulse, contexts zeroed and all sections pass-through
   * - ``bist_req``, ``bist_sel[1:0]``, ``bist_fail[1:0]``
     - in, in, out
     - memory BIST of ``u_ctx_a`` (bit 0) and ``u_ctx_b`` (bit 1)

``sample_rd_slot``, ``out_slot`` and ``seed_slot`` have log2(SLOTS) bits.

Verification
~~~~~~~~~~~~

The model's tests (``python3 -m pytest model/test_lane.py``) check the resolution at bin 2 and 1 kHz, the seed's
placement error around both, the center attenuation at both (at least 40 dB), adaptation from detuned seeds (within
0.5 Hz and at least 30 dB after 15,000 samples), the output against the same lattice in floating point and against
the transfer function, the seed conversion at its limits, the K1 codes, the context layout, and the lane's seed,
retire, clear and dither order. Two of them run the placement and attenuation checks on a Q1.15 k0 and require them
to fail.

The lane vectors (tests/cases/lane_*.hex for two lanes, lane_single_*.hex for one) hold 320 ticks of 16 axes with
seeds before and during the run, seeds of disabled slots, seeds outside the coefficient range, requests held while a
tick starts, retires, exponent changes, both limits of the coefficient range and saturated outputs. The unit
testbench (tb/unit/notch_lane_tb.sv) drives one lane with them, compares every output and, after the run, every
context in the memories with the model, checks ``lane_done`` at cycle 8 x SLOTS + 7, and checks pass-through after a
clear. It passes for lane 0 and lane 1 of the two-lane set and for the sixteen-slot lane.

The vectors do not reach the saturation of v, of d or of the step, the positive saturation of the 16-bit output, or
the saturated doubling of v when the exponent changes. These branches are checked only by reading.

Spectral unit: capture, FFT and power
-------------------------------------

The spectral unit measures the power spectrum of one axis at a time. ``spec_capture`` collects 1,024 consecutive
samples of the selected axis, one per tick. ``fft_engine`` transforms the frame with a 512-point complex FFT in block
floating point and splits the result into bins 0 to 127 of the real 1,024-point transform. ``power_avg`` turns every bin
into a 16-bit power level, averages it into the stored level of that axis and bin, and passes the new level to
``peak_search``. Bin k lies at k times the tick rate divided by 1,024 (97.7 Hz at 100 kHz). No window is applied.

The bit-exact Python models ``fft`` and ``power`` in the model directory define every value below. The RTL matches
them bit for bit.

Capture
~~~~~~~

While ``SPEC_RUN`` is set and at least one axis is enabled in ``AXIS_ENABLE`` as written, ``spec_capture`` starts a
frame: it selects the next enabled axis after the axis of the last completed frame (a dropped frame does not advance
it), round robin and starting after axis 15 after ``rst_n``, a core soft reset or ``clear_start``, and drives it on
``cap_axis``. The written value is the one that takes effect for the lanes at the next tick boundary at the latest,
so a frame can start before the tick that first applies it. ``tick_seq`` takes ``cap_axis`` at the opening of each tick and
delivers that axis's input word with the tick's ``cap_valid`` pulse, but only while ``cap_axis`` still names that axis.
A frame's first sample therefore comes from the first tick that opens after the frame starts. When ``AXIS_ENABLE`` and
``SPEC_RUN`` are written between ticks, the frame starts within two ``clk`` cycles of the later write and takes its first
sample from the next tick. Samples 2n and 2n+1 of a frame form word n of the buffer, written when sample 2n+1 arrives:

.. list-table::
   :header-rows: 1

   * - Word bits
     - Content
     - FFT input z[n]
   * - 15:0
     - sample 2n, signed
     - real part
   * - 31:16
     - sample 2n+1, signed
     - imaginary part

Frames go alternately into the two 512x32 buffers (``u_buf0``, ``u_buf1``). A full buffer is offered to the FFT with
``frame_ready`` and ``frame_axis``; the buffers are handed over in the order they were filled. The FFT reads a buffer
through ``cap_rd_en`` and ``cap_rd_addr``, and ``cap_rd_data_q`` is valid three cycles after the request. The FFT's
``frame_taken`` pulse frees the buffer. A new frame starts only when its buffer is free, so no frame is overwritten.
With both buffers free, frames follow each other without a gap: frame f covers ticks 1,024 f to 1,024 f + 1,023,
counted from the first tick of frame 0. When ``AXIS_ENABLE`` and ``SPEC_RUN`` are written after ``rst_n`` and before
the first input frame, tick 0 is the first tick after the reset. Changes of ``AXIS_ENABLE`` take effect at the next
frame.

Clearing ``SPEC_RUN`` drops the frame in progress at once; full buffers are still transformed. ``clear_start``
drops the frame in progress and frees both buffers, and ``clear_done`` follows in the next cycle. The next frame then
starts at the first tick after ``cap_axis`` is set, so the unit always restarts at a frame boundary.

FFT
~~~

The engine loads the 512 words of a full buffer into the two 256x32 two-port banks (``u_bank0``, ``u_bank1``), one word
a cycle, in bit-reversed order. FFT address a (9 bits) lies in bank parity(a), the exclusive OR of its bits, at row
a[8:1]. The two words of every butterfly differ in one address bit and so always lie in opposite banks, and one
butterfly reads one word from each bank on port A and writes both results on port B in the same cycle.

Nine radix-2 decimation-in-time stages of 256 butterflies follow, in place. In stage s (0 to 8), butterfly j (0 to 255)
has:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - top address
     - j with a 0 inserted at bit s
   * - bottom address
     - top + 2^s
   * - twiddle index k
     - (j mod 2^s) times 2^(9-s), even, 0 to 510
   * - twiddle W
     - cos(2 pi k / 1024) - j sin(2 pi k / 1024)
   * - results
     - top' = round((top + W bottom) / 2^shift), bottom' = round((top - W bottom) / 2^shift)

Real and imaginary parts are 16-bit signed. The twiddle parts are the table values below, in units of 2^-15. The
products are exact, and each result is rounded half up once: round(x / 2^m) = floor((x + 2^(m-1)) / 2^m) with
m = 15 + shift on the integer sum 2^15 top +/- W bottom.

Block floating point
^^^^^^^^^^^^^^^^^^^^

The range class of a 16-bit value is 2 if it lies outside [-2^14, 2^14 - 1], 1 if it lies outside [-2^13, 2^13 - 1],
and 0 otherwise. The engine records the largest class over both parts of every word written in a step (the load,
a stage). The next step shifts its results right by that class. A butterfly result is at most 2.414 times the largest
input part, so with these shifts every result stays within 19,779 and never overflows 16 bits. The block exponent of
the frame is the sum of the ten shifts (nine stages and the split), 0 to 20; bins times 2^exponent are in the units of
an unscaled 1,024-point DFT of the samples. A full-scale tone gives an exponent of 11, input within +/-7 gives 0.

Split
^^^^^

Bin k (0 to 127) of the real transform is formed from Z[k] and Z[(512 - k) mod 512] of the complex result:

.. code-block:: none

   G = Z[k] + conj(Z[512 - k])          H = Z[k] - conj(Z[512 - k])
   X[k] = round((G + (-sin t - j cos t) H) / 2^(1 + shift)),   t = 2 pi k / 1024

The split uses the same datapath and rounding as a butterfly, with m = 16 + shift, and the same range rule, so its
results also stay within 16 bits. It reads one word a cycle (both words may lie in one bank) and produces one bin every
four cycles.

Datapath and schedule
^^^^^^^^^^^^^^^^^^^^^

The datapath computes the complex product with three 17x18 multipliers: wr (br + bi), br (wi - wr) and bi (wr + wi).
Each stage is one register stage, counted from the cycle I in which the bank reads are presented:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - I
     - bank reads presented; table addresses registered
   * - I+1
     - table lookup (registered in the table)
   * - I+2
     - bank data at the macro registers; operands swapped by bank, split sum and difference; twiddle signs and sums
   * - I+3
     - three products; 2^15 a plus the rounding constant
   * - I+4
     - real and imaginary sums of the products
   * - I+5
     - both results, shifted; routed to the banks or to the bin stream
   * - I+6
     - bank writes presented; range class recorded

A step starts only after the previous step's last write, so the in-place stages need no forwarding. Cycle counts of one
frame:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - load (512 reads and a drain of 6)
     - 518
   * - nine stages (256 butterflies and a drain of 8 each)
     - 2,376
   * - split to the last bin (128 bins, one every 4 cycles)
     - 515
   * - first capture read to last bin, measured
     - 3,409
   * - first capture read to last averaged level, measured
     - 3,421

The measured figures come from the spectral unit testbench (Verilator and the four-state simulator, every frame of the
run). A frame lasts 1,024 ticks, at least 192,000 cycles at the minimum tick period, so the FFT is idle more than 98% of
the time.

Accuracy
^^^^^^^^

Against numpy's FFT in double precision, every bin of the model lies within 24 times 2^exponent of the exact value and
the RMS error over the 128 bins is within 6 times 2^exponent. The model test checks both bounds on full-scale noise,
small noise, tones on and between bins and a tone in noise.

Cosine table
^^^^^^^^^^^^

``cos_table`` holds round(2^15 cos(2 pi k / 1024)) for k = 0 to 256 as 16-bit unsigned values (entry 0 is 32,768,
entry 256 is 0). It has two registered read ports. A butterfly with twiddle index k reads port A at k and port B at
256 - k for k up to 256, else port A at 512 - k (negated) and port B at k - 256. The split reads port A at 256 - k and
port B at k, both negated.

``track_assoc`` reads the table through ``cos_rd_req`` and ``cos_rd_addr``: the request is held until ``cos_rd_ack``,
which carries ``cos_rd_data`` for one cycle. The FFT has priority. A request is served in the first cycle in which the
engine issues no twiddle, and acknowledged two cycles later, so the answer comes within 259 cycles (a whole stage of
256 butterflies plus the lookup); outside the stages it comes after 2 cycles.

Power level and averaging
~~~~~~~~~~~~~~~~~~~~~~~~~

For every bin ``power_avg`` forms P = re^2 + im^2 and the level

.. code-block:: none

   L = 1024 (p + 2 exponent) + f

where p is the position of the leading one of P and f the ten bits below it, a linear approximation of 1024 log2 of the
power ``|X|^2`` of the unscaled DFT. L is 0 for P = 0 and saturates at 65,535. The approximation lies at most 90 below the
exact 1024 log2 ``|X|^2`` (0.086 of an octave of power from the approximation, one unit from the truncation) and is never
above it. One unit of L is 1/1024 octave of power (0.003 dB); a full-scale tone on a bin gives 49,152. A tone 60 dB below
full scale still gives about 28,700, with the same resolution as a full-scale one, which a linear 16-bit power could not
hold.

The stored level A of the axis and bin is replaced by

.. code-block:: none

   A' = A + floor((L - A + 2^(n-1)) / 2^n)

with n = ``SPEC_CFG.AVG_SHIFT``, where 0 counts as 1 and values above 8 count as 8. A' always lies between A and L. For
a constant input, A converges to within 2^(n-1) of L (within 4 at n = 3, 128 at n = 8), and the difference never grows
from one frame to the next. ``AVG_SHIFT`` is read when a pair of bins is averaged.

Buffers
^^^^^^^

The 2,048 levels (16 axes, 128 bins) fill two 512x32 buffers, two levels a word. The SPI address offset of ``POWER``
is axis times 128 plus bin.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - buffer
     - axis bit 3 (``u_buf0`` axes 0 to 7, ``u_buf1`` axes 8 to 15)
   * - word address
     - axis bits 2:0, then bin bits 6:1
   * - half
     - bin bit 0: even bin in bits 15:0, odd bin in bits 31:16

A frame touches only one buffer, whose enable is high only for its accesses. Each word takes one read, and three cycles
later one write of both new levels. The new levels go to ``peak_search`` in bin order on ``pow_valid``, even bin first,
with ``pow_last`` on bin 127.

Reads over SPI
^^^^^^^^^^^^^^

``reg_file`` holds ``pow_rd_req`` with ``pow_rd_addr`` until the cycle of ``pow_rd_ack``. The read takes the macro port
in the first cycle in which the unit sees the request, and ``pow_rd_ack`` with ``pow_rd_data`` follows exactly four
cycles later. The averaging waits one cycle if it wanted the port in that cycle. With the unit's root gate closed, the
request first opens it, so the answer comes within five cycles of the request. A read during a clear returns 0 without a
macro access. A read of a word that the averaging is updating returns the level before or after the update, depending
on the cycle of the read.

The averaging keeps up with bins every four cycles as long as two SPI reads are at least eight cycles apart, which the
SPI frame length guarantees by a wide margin. An assertion in the RTL reports a pair of bins that would be lost.

Clear
^^^^^

``clear_start`` writes 0 into all 1,024 words of both buffers in 512 cycles and drops any averaging in progress.
``clear_done`` follows in the cycle in which the last write is presented, 513 cycles after ``clear_start``. The clear of
``fft_engine`` stops any frame in progress and answers in the next cycle. Bins that arrive during the clear are dropped.

Ports
~~~~~

The ports below add to the clock, reset (``rst_n``, asserted low), ``test_mode`` and the memory test ports
(``bist_req``, ``bist_sel[1:0]``, ``bist_fail[1:0]``) of every unit. All are in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Unit
     - Port
     - Direction
     - Meaning
   * - ``spec_capture``
     - ``spec_run``, ``axis_enable[15:0]``
     - in
     - ``CONTROL.SPEC_RUN`` and ``AXIS_ENABLE`` in effect
   * - ``spec_capture``
     - ``cap_valid``, ``cap_sample[15:0]``; ``cap_axis[3:0]``
     - in; out
     - one sample a tick of the axis on ``cap_axis``
   * - ``spec_capture``
     - ``frame_ready``, ``frame_axis[3:0]``; ``frame_taken``
     - out; in
     - full buffer offered to the FFT; taken
   * - ``spec_capture``
     - ``cap_rd_en``, ``cap_rd_addr[8:0]``; ``cap_rd_data_q[31:0]``
     - in; out
     - FFT read of the offered buffer, data three cycles later
   * - ``fft_engine``
     - ``bin_active``
     - out
     - the split runs; high before the first bin until the last one
   * - ``fft_engine``
     - ``bin_valid``, ``bin_index[6:0]``, ``bin_re[15:0]``, ``bin_im[15:0]``, ``bin_exp[4:0]``, ``bin_axis[3:0]``,
       ``bin_last``
     - out
     - one bin every four cycles, signed parts, block exponent
   * - ``fft_engine``
     - ``cos_rd_req``, ``cos_rd_addr[8:0]``; ``cos_rd_ack``, ``cos_rd_data[15:0]``
     - in; out
     - table read of ``track_assoc``
   * - ``power_avg``
     - ``avg_shift[3:0]``
     - in
     - ``SPEC_CFG.AVG_SHIFT``
   * - ``power_avg``
     - ``pow_valid``, ``pow_bin[6:0]``, ``pow_value[15:0]``, ``pow_axis[3:0]``, ``pow_last``
     - out
     - averaged levels to ``peak_search``, two in consecutive cycles
   * - ``power_avg``
     - ``pow_rd_req``, ``pow_rd_addr[10:0]``; ``pow_rd_ack``, ``pow_rd_data[15:0]``
     - in; out
     - SPI read of ``POWER``
   * - each
     - ``clear_start``; ``clear_done``
     - in; out
     - clear after a reset or the memory test
   * - each
     - ``cap_idle``, ``fft_idle``, ``pow_idle``; ``cap_clk_req``, ``fft_clk_req``, ``pow_clk_req``
     - out
     - idle level for the memory test; request for the unit's root gate

The root gate's enable is registered, so an input event reaches a gated unit only if its gate is already open.
``cap_clk_req`` is high while a frame is captured or waits, and while ``SPEC_RUN`` and an enabled axis call for one.
``fft_clk_req`` is high while a frame is processed and whenever ``frame_ready`` or ``cos_rd_req`` is high.
``pow_clk_req`` is high while the unit works and whenever ``bin_active`` or ``pow_rd_req`` is high. ``clear_start``
must arrive while the gates are open.

Verification
~~~~~~~~~~~~

The model test (pytest, under one second) checks the FFT against numpy, a tone in bins 2, 37, 100 and 126, the block
exponent on full-scale and small input, the power level against log2, the averaging step and its convergence, and the
buffer layout. One of its tests replaces the split factor with a wrong sign and requires the comparison with numpy to
fail.

The spectral unit testbench connects the three units with the kit's SRAM models and runs six frames on three axes
(axes 2, 5, 9; a tone, a tone in noise, full-scale noise, the tone again and a small signal), then a clear and a
``SPEC_RUN`` stop in the middle of frames followed by one whole frame. It compares every bin and every averaged level
with vectors from the models, reads all 2,048 levels over the read port, checks reads during the averaging, reads during
and after the clear, random table reads of ``track_assoc`` against the table, and the idle levels and clock requests at
the end. It passes in Verilator and in the four-state simulator. With one expected bin and one expected level changed,
it fails on exactly those two values.

Limits
~~~~~~

- The level is a logarithm, so the average is that of the power in octaves, not of the linear power. For a noise-like
  bin the average lies about 0.83 octave (2.5 dB) below the logarithm of the mean power.
- The averaging keeps a dead band of 2^(n-1) units around a constant input, because the stored level has no fraction
  bits.
- Without a window, a tone between bins leaks into its neighbours at -13 dB and below.
- A ``track_assoc`` read waits up to 259 cycles while a stage runs.

Peak search and track association
---------------------------------

``peak_search`` finds the resonances in each averaged spectrum that ``power_avg`` produces, and ``track_assoc`` follows
them from frame to frame. Each axis has eight tracks, and track i of an axis owns notch section i of that axis. A peak
that matches no track seeds a free section at the peak's interpolated frequency, and a track that goes unmatched for a
set number of frames retires its section to pass-through. Software can also seed or retire any section with
``SEED_CMD``.

The bit-exact Python models ``peak`` and ``track`` in the model directory define every value below, and the RTL
matches them bit for bit. Positions are fractional bins of the 1,024-point FFT. One bin is the tick rate divided by
1,024 (97.7 Hz at 100 kHz).

Peak search
~~~~~~~~~~~

``peak_search`` takes the levels of one frame in bin order from ``pow_valid``, ``pow_bin`` and ``pow_value``. Bin k is
a peak candidate when all of the following hold, with a, b and c the levels of bins k-1, k and k+1:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Reason
   * - 2 <= k <= 126
     - bin 0 is the DC offset, bin 1 would seed a notch near 0 Hz, and bin 127 has no upper neighbour
   * - b > a and b >= c
     - the divisor of the interpolation is then never zero, and a flat top of two bins is reported once, at its lower
       bin
   * - b > ``PEAK_THRESHOLD``
     - strict, so a threshold equal to the level rejects the bin

When a frame has more than eight candidates, the eight with the highest level are kept, because the strongest resonances
matter most to the servo loop. Of equal levels the lower bin is kept. The kept peaks go to ``track_assoc`` in order of
falling level, the lower bin first among equal levels, so the strongest peak claims a track first. The levels are
logarithmic (the spectral chapter), so the threshold and the comparisons act on octaves of power.

The candidates are held in eight slots with a rank each, and a new candidate is ranked against the held ones in the
cycle after its upper neighbour arrives, so the unit takes a bin in every cycle. A frame starts only with bin 0. A
stream that arrives while the previous frame's peaks are still being handed over is ignored up to its next bin 0.

Interpolation
^^^^^^^^^^^^^

Each kept peak is interpolated by the parabola through a, b and c. The vertex lies at k + d with

.. code-block:: none

   d = (a - c) / (2 (a - 2b + c)) = (c - a) / (2 (2b - a - c))

Under b > a and b >= c, the divisor 2 (2b - a - c) is positive and ``|c - a| <= 2b - a - c``, so d lies in (-0.5, +0.5]
and the offset needs no clamp. A restoring divider forms nine quotient bits of ``|c - a| / (2 (2b - a - c))``, one a
cycle. The quotient is rounded half away from zero to eight fraction bits and given the sign of c - a.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - ``peak_frac``
     - signed, units of 1/256 bin (9 bits)
     - -128 to +128 (-128 only by rounding)
   * - position m = 256 ``peak_bin`` + ``peak_frac``
     - unsigned Q7.8 bins (15 bits)
     - 384 to 32,384
   * - resolution
     - 1/256 bin
     - 0.38 Hz at 100 kHz

For levels on an exact parabola the vertex is recovered within 1/256 bin. A peak reaches ``peak_valid`` 11 cycles after
its division starts.

Track table
~~~~~~~~~~~

The table lives in one 256x48 single-port macro (``u_table``). Track t of axis x is word 8x + t. Words 128 to 255 are
not used.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47
     - valid
     - the track is active and owns its section
   * - 46:32
     - position
     - m of the last peak that seeded or matched the track, unsigned Q7.8 bins
   * - 31
     - manual
     - the section was seeded with ``SEED_CMD``; the unit neither matches, updates nor retires the track
   * - 30:23
     - miss
     - frames of the axis since the last match, saturating at 255
   * - 22:16
     - hits
     - frames with a match, counting the seeding frame, saturating at 127
   * - 15:0
     - power
     - level b of the last peak that seeded or matched the track

No field crosses a 16-bit boundary, so each ``TRACK`` register holds whole fields: w = 0 holds the power, w = 1 holds
manual, miss and hits, w = 2 holds valid and position. An empty track reads as zero.

Matching
^^^^^^^^

For each peak the unit reads the eight tracks of the peak's axis and computes the distance ``|m - position|`` of every
valid track that is not manual. A track is within the window if its distance is at most ``MATCH_WINDOW``, an unsigned
Q4.4 number of bins (0 to 15.94; the reset value 0x10 is one bin). A track that a peak of the same frame already matched
or seeded is taken.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case, in this order
     - Action
   * - an untaken track within the window
     - the nearest one (the lowest track of equal distance) is updated: position m, miss 0, hits + 1, power b. It
       becomes taken. The section is not seeded again, since the lane adapts its k0
   * - only taken tracks within the window
     - the peak is dropped, so one resonance never holds two sections
   * - no track within the window, a free track, ``TRACK_SEED_EN`` set
     - the lowest free track is seeded: a seed request goes to the lane, and after its acknowledge the word is written
       with valid, position m, miss 0, hits 1, power b. It becomes taken, and ``TRACK_EVENT`` is raised
   * - otherwise
     - the peak is dropped

Retiring
^^^^^^^^

After the last peak of a frame (``peaks_done``) the unit reads the eight tracks of the axis again. Every valid track
that is not manual and was not taken in this frame counts a miss. When the miss count reaches ``RETIRE_FRAMES`` and
``TRACK_SEED_EN`` is set, a retire request goes to the lane, the word is cleared after the acknowledge, and
``TRACK_EVENT`` is raised. ``RETIRE_FRAMES`` = 0 never retires. With ``TRACK_SEED_EN`` clear the misses are still
counted, so a track past its limit retires at the end of the first frame of its axis after the bit is set. Frames of
other axes do not count.

Seed arithmetic
^^^^^^^^^^^^^^^

``k0_seed`` turns a position m into the seed k0 = -cos(2 pi m / 1024) = 2 s^2 - 1 with s = sin(pi m / 1024), in the
Q1.23 format of the lanes. It reads the FFT's quarter-wave table, round(2^15 cos(2 pi k / 1024)) (the spectral
chapter), at 256 - m/2:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Value
   * - clamp
     - m is limited to 2.0 and 126.0 bins (512 and 32,256), so k0 lies between -cos(2 pi 2/1024) and
       -cos(2 pi 126/1024)
   * - table position
     - p = 131,072 - m, nine fraction bits; k = p div 512 (193 to 255), w = p mod 512
   * - interpolation
     - s = floor((512 t(k) + (t(k+1) - t(k)) w + 256) / 512), Q1.15
   * - seed
     - k0 = floor((s^2 + 32) / 64) - 2^23, Q1.23 (24 bits)

Both table reads go through the FFT's port (``cos_rd_req`` held until ``cos_rd_ack``, with one idle cycle between the
two requests). One shift-and-add multiplier of 14 by 14 bits forms the interpolation product and then the square, one
bit a cycle, because a seed is needed at most eight times a frame. Entries 193 to 256 lie below 2^14 and fall by 122 to
202 a step, so the operands are narrowed to 14 bits, and an assertion in the RTL checks both facts on every read. The
seed is ready 32 cycles after the second read is acknowledged, and its request goes to the lane in the next cycle.

Over the clamped range the seed lies within 0.01 bin (1 Hz) of -cos(2 pi m / 1024). From a tone to its seed, through
the FFT and power models, the error stays within 0.2 bin (19.5 Hz at 100 kHz), against up to 49 Hz for a seed on whole
bins. Nearly all of it comes from fitting a parabola to the logarithmic levels of an unwindowed FFT.

Lane requests
~~~~~~~~~~~~~

A seed or retire goes to the lane that holds the axis: with two lanes lane x div 8, slot x mod 8; with one lane, as
built, slot x.
``seed_valid`` has one bit per lane. It stays high with ``seed_slot``, ``seed_section``, ``seed_retire`` and
``seed_k0`` unchanged up to and including the cycle of that lane's ``seed_ack``. One request is open at a time.
``seed_k0`` carries no meaning on a retire. ``track_event`` pulses for one cycle for each seed or retire of the unit's
own that a lane acknowledged, and not for those of ``SEED_CMD``.

``SEED_CMD``
~~~~~~~~~~~~

``reg_file`` holds ``seed_cmd_req`` with the axis, section, retire bit and k0 of a ``SEED_CMD`` write until
``seed_cmd_ack``. The unit sends the request to the lane as it is, whatever ``TRACK_SEED_EN`` says, and after the lane's
acknowledge writes the track word: a seed writes valid and manual with every other field zero, and a retire writes zero.
``seed_cmd_ack`` follows in the cycle after that write is presented.

Order and sharing
~~~~~~~~~~~~~~~~~

The unit does one job at a time and finishes it, lane handshake included, before it takes the next. Between jobs it
takes, in this order of priority, a clear, a ``SEED_CMD``, and then the peak or frame end that ``peak_search`` offers.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - ``SEED_CMD`` and a waiting peak or frame end
     - the command goes first, so it also runs between two peaks of one frame
   * - ``SEED_CMD`` on a section whose track the unit holds
     - the track becomes manual (seed) or empty (retire); the unit no longer follows it
   * - ``SEED_CMD`` while the unit waits for a lane
     - the command waits for the end of that job
   * - a ``TRACK`` read and an access of the unit in the same cycle
     - the read takes the port and the unit waits one cycle
   * - a ``TRACK`` read of a word that a job is changing
     - returns the word before or after the change, depending on the cycle of the read
   * - a ``TRACK`` read during a clear
     - returns the old word or zero, depending on the cycle of the read
   * - ``clear_start`` during a job
     - the job is dropped, the open lane request is withdrawn and the seed arithmetic stops; the lanes are cleared at
       the same time, so no section keeps a half-applied request

Reads over SPI
^^^^^^^^^^^^^^

``reg_file`` holds ``trk_rd_req`` with ``trk_rd_addr`` (bits 8:2 the word, bits 1:0 the slice w) until the cycle of
``trk_rd_ack``. The read takes the macro port in the first cycle in which the unit sees the request, whatever the unit
is doing, and ``trk_rd_ack`` with ``trk_rd_data`` follows exactly four cycles later. A request raised in the cycle after
an acknowledge is a new read. Slice 3 returns zero. With the unit's root gate closed, ``track_clk_req`` opens it, so
the answer comes within five cycles of the request.

Clear
^^^^^

``clear_start`` writes zero into words 0 to 127, one a cycle, and ends any job as described above. ``clear_done``
follows in the cycle in which the last write is presented, 129 cycles after ``clear_start`` when no read intervenes
(each read adds a cycle).

Ports
~~~~~

The ports below add to ``clk`` and ``rst_n`` (asserted low). ``track_assoc`` also has ``test_mode`` and the memory
test ports ``bist_req``, ``bist_sel`` and ``bist_fail`` (macro 10). All are in the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Unit
     - Port
     - Direction
     - Meaning
   * - ``peak_search``
     - ``peak_threshold[15:0]``
     - in
     - ``PEAK_THRESHOLD``
   * - ``peak_search``
     - ``pow_valid``, ``pow_bin[6:0]``, ``pow_value[15:0]``, ``pow_axis[3:0]``, ``pow_last``
     - in
     - levels of one frame in bin order
   * - ``peak_search``
     - ``peak_valid``, ``peaks_done``, ``peak_bin[6:0]``, ``peak_frac[8:0]``, ``peak_power[15:0]``,
       ``peak_axis[3:0]``; ``peak_ready``
     - out; in
     - one peak or the end of a frame, held until a cycle with ``peak_ready``; never both
   * - ``peak_search``
     - ``peak_idle``, ``peak_clk_req``
     - out
     - no frame in hand; request for the root gate
   * - ``track_assoc``
     - ``match_window[7:0]``, ``retire_frames[7:0]``, ``track_seed_enable``
     - in
     - ``TRACK_CFG`` and ``CONTROL.TRACK_SEED_EN``
   * - ``track_assoc``
     - ``seed_cmd_req``, ``seed_cmd_axis[3:0]``, ``seed_cmd_section[2:0]``, ``seed_cmd_retire``,
       ``seed_cmd_k0[23:0]``; ``seed_cmd_ack``
     - in; out
     - ``SEED_CMD``
   * - ``track_assoc``
     - ``seed_valid[N_LANES-1:0]``, ``seed_slot[3:0]``, ``seed_section[2:0]``, ``seed_retire``, ``seed_k0[23:0]``;
       ``seed_ack[N_LANES-1:0]``
     - out; in
     - requests to the lanes
   * - ``track_assoc``
     - ``track_event``
     - out
     - one-cycle pulse for ``IRQ_STATUS.TRACK_EVENT``
   * - ``track_assoc``
     - ``cos_rd_req``, ``cos_rd_addr[8:0]``; ``cos_rd_ack``, ``cos_rd_data[15:0]``
     - out; in
     - reads of the FFT's cosine table
   * - ``track_assoc``
     - ``trk_rd_req``, ``trk_rd_addr[8:0]``; ``trk_rd_ack``, ``trk_rd_data[15:0]``
     - in; out
     - SPI read of ``TRACK``
   * - ``track_assoc``
     - ``clear_start``; ``clear_done``
     - in; out
     - clear after a reset or the memory test
   * - ``track_assoc``
     - ``track_idle``, ``track_clk_req``
     - out
     - no job and no read in hand; request for the root gate

``peak_clk_req`` is high while ``peak_search`` holds a frame. ``track_clk_req`` is high while the unit works and
whenever ``trk_rd_req`` or ``seed_cmd_req`` is high. ``clear_start`` must arrive while the root gate is open. The
macro's enables are high only in the cycles of its accesses, and the read data is registered at the macro's pins.

Verification
~~~~~~~~~~~~

The model test (pytest, under two seconds) checks the vertex of exact parabolas across a bin, the symmetry and range of
the offset, the divider against exact quotients, flat tops and plateaus, that bins 0, 1 and 127 are never reported, the
strict threshold, the choice and order of the largest eight, the seed arithmetic against -cos over the whole range and
its clamp, the seed error of 100 tones from bin 2.6 to 124.4 through the FFT and power models, matching, the window
and taken tracks, retiring after ``RETIRE_FRAMES`` misses, ``RETIRE_FRAMES`` = 0, a full table, ``TRACK_SEED_EN``,
``SEED_CMD`` and the register slices. One test gives the vertex check an interpolator without the factor 2 and requires
the check to fail.

The unit testbench (``tracks_tb`` in the unit bench directory, vectors from ``tracks_vectors.py``) connects both units
and the table macro's model, serves the cosine port and the lanes with random delays, and reads the table at random
times. It runs 17 frames on six axes (tones through the FFT and power models, fourteen candidates with several equal
levels, the band edges, a flat top and a plateau, ties of distance, a peak beside a taken track, retiring,
``RETIRE_FRAMES`` = 0, ``TRACK_SEED_EN`` off) and two ``SEED_CMD``, then a clear. It compares every peak and every
lane request with the models, and after every frame and command all 384 ``TRACK`` words. It checks the four-cycle read
latency on every read, the 33 cycles from the second table read to each seed request, the 129 cycles of the clear, and
that no control output is unknown after reset. It passes with one and two lanes in Verilator and in the four-state
simulator. With one expected table word changed it fails on that word, and each of fourteen single changes made by
hand to the RTL (the peak rule and threshold, tie rules, rounding, the clamp, the window and taken-track rules, the
retire count, the ranking, the read arbitration) makes it fail.

Limits
~~~~~~

- A manual section carries no position, so the unit can seed a second section on a resonance that software already
  holds by hand.
- A lane that never acknowledges a request stops the unit, and ``peak_search`` then ignores the following frames. The
  lanes must acknowledge every request, for enabled and disabled slots alike.
- The seed error of up to 0.2 bin is set by the unwindowed FFT and the logarithmic levels, not by the arithmetic.
- A matched track is not seeded again, so with ``ADAPT_ENABLE`` clear its section stays at its first seed while the
  track follows the peak.

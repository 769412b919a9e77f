Verification
============

The chip testbench ``avs_tb`` checks ``avs_chip`` at its ports against the specification and the bit-exact models. It
drives only the top ports, never looks inside the design, uses no DPI and writes no file. Stimulus and expected results
that need a model are generated into the test cases by ``model/gen_bench_cases.py`` from the chip model
``model/chip.py``, which composes the unit models of the lanes, the FFT, the power averaging, the peak search and the
tracks. The notch run also reads the lane vectors of the notch chapter as they are. Every run has a watchdog and ends
with ``BENCH PASS`` only if every check passed and at least one ran; otherwise its last line is ``BENCH FAIL`` with the
count and the first failure.

Running the testbench
---------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command, from the project's root
     - Does
   * - ``signoff run signoff/avs_chip.toml --only design,bench``
     - builds the bench in Verilator (``--binary --timing``) and runs the nine runs that ``design.json`` lists
   * - ``python3 model/gen_bench_cases.py``
     - writes the ``bench_*`` cases into ``tests/cases`` from the models; run it after a model changes
   * - the four-state simulator on ``design.json``'s files, ``--top avs_tb +test=NAME``
     - the same runs with unknown values; the bench checks that ``olink_*``, ``spi_miso`` and ``irq`` are never
       unknown after reset

The bench finds the lane count from the latency of one tick after reset (70 or 71 cycles with two lanes, 134 or 135
with one, as the link chapter states) and loads the cases written for that count, since each lane has its own dither
register. The SRAM macros and the kit cells inside the wrappers are simulated from the models that the sign-off tool
supplies: the kit's macro models with ``FUNCTIONAL`` defined and models derived from Liberty for the clock gates, the
multiplexers and the pads. The pad cells need the I/O library's Liberty as each corner's ``extra_lib`` and every macro
its ``[[macro]]`` entry in the sign-off configuration, or the RTL does not elaborate there.

Stimulus and timing
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Driven or sampled
   * - ``clk``
     - 8.51 ns (``+period_ns`` when given)
   * - ``link_clk``
     - 20 ns, free-running, with a random phase against ``clk``
   * - ``ilink_frame``, ``ilink_data``
     - change 9 ns after the rising edge, the input budget of the interface; random data between frames
   * - ``olink_frame``, ``olink_data``
     - sampled on the falling edge of ``link_clk``
   * - ``sync``
     - high for 60 ns; normally 1,560 ns after a frame start, after the result with one lane or two
   * - ``spi_*``
     - mode 0 at 100 ns, 50 ns from ``spi_csn`` low to the first edge, ``spi_csn`` high for 100 ns between frames
   * - ``rst_n``
     - low for the 60 ns minimum of the link chapter at a random phase
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - 0

Functional runs send frames at the minimum tick period of 1.6 us. The workload runs then switch to 100 kHz for their
power windows.

Checks in every run
-------------------

Every output frame is paired with the ``sync`` edge that started it. It must have 16 words, start 40 ns to 80 ns after
the edge, and equal one whole expected result. The result must be the newest one whose word-15 capture lies at least
the fresh-output bound before the ``sync`` edge (``TICK_CYCLES`` times 8.51 ns plus 40 ns, the link chapter), or a newer
one, and never older than the one sent before. A repeat of the previous result is counted and compared with
``CNT_STALE``. In the windows around a reset frames are not paired, but each must still be the whole or, if cut, a
prefix of one expected result. Every register read must return its ready bit with MISO 0 in bits 0 to 22, and MISO must
be 0 through every write frame.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Stimulus
     - Checks
   * - ``test=full``
     - 16 axes, all eight sections seeded over SPI and adapting, ``SPEC_RUN`` and ``TRACK_SEED_EN`` set; 1,016 ticks at
       1.6 us, 16 at 100 kHz, three more placed for the latency check
     - every output bit-exact against the chip model; ``TICK_CYCLES_MAX`` within the lane count's limit, printed as
       ``FIGURE tick_cycles``; a ``sync`` at ``TICK_CYCLES`` x 8.51 + 40 ns after word 15 gets that tick, one 3 cycles
       plus 40 ns before the latency gets the previous tick and sets ``STATUS.STALE``; the counters
   * - ``test=partial``
     - axes 0, 5, 10 and 15 with eight adapting sections, spectral unit stopped; 34 ticks, then 6 at 100 kHz
     - outputs bit-exact, counters, ``STATUS`` with no spectral activity
   * - ``test=idle``
     - no axis enabled; 8 ticks, then 4 at 100 kHz
     - every axis passed through, counters, ``STATUS``
   * - ``test=mbist``
     - start refused with an axis enabled and during the clear after a core reset; accepted start with frames arriving
     - ``STATUS`` bits, ``MBIST_RESULT`` kept after a refusal; writes to ``AXIS_ENABLE``, ``ADAPT_ENABLE``,
       ``CONTROL`` and ``MBIST_CONTROL`` ignored during the test; ``POWER`` and ``TRACK`` reads return ready 0 and data 0
       without ``SPI_READ_LATE``; the 20 frames dropped and no output frame; all 11 macros pass; ``MBIST_DONE`` and
       ``irq`` set and cleared; ``CLEAR_DONE``; power levels and track words read 0 after the clear; frames pass the
       lanes afterwards
   * - ``test=resets``
     - three ``rst_n`` pulses in traffic, released 1 ns before a link edge, with an SPI read, a frame and a ``sync``
       in the first cycle after them (the frame already high at the release in odd trials); a core and a link soft
       reset at random points; ``spi_csn`` cut after 1 to 31 edges of writes and reads; then ``rst_n``, the core soft
       reset and the link soft reset each at its minimum length, stepped by 21.3 ns from 40 ns before a frame to
       80 ns after its fresh-output bound, which covers every cycle of the input crossing and the publish crossing;
       both soft resets together and all three together from random points
     - frames whole in the reset windows; ``ID`` read right after ``rst_n``; the frame at the release counted once as
       short or dropped and never as a tick; a fresh frame after every reset; cut writes leave the register unchanged
   * - ``test=spi``
     - reset values, reserved bits, write-only and unlisted addresses; back-to-back writes and reads at 100 ns of
       ``spi_csn`` high; frames of 16, 31, 33 and 48 edges; writes during ticks; then lane settings written 200 ns
       after word 15 of chosen ticks while the lanes run (``AXIS_ENABLE``, ``ADAPT_ENABLE``, ``AXIS_CFG``)
     - each write taken once and the last one wins, read after write, short writes ignored and long ones taken, ``ID``
       read-only, ``TICK_CYCLES_MAX`` cleared by a write during ticks; outputs bit-exact against the model with each
       setting in effect from the tick after the write
   * - ``test=link_errors``
     - short frames of 1, 5 and 13 words, long frames of 17 and 24, a frame during a zero fill, a ``sync`` during an
       output frame, 12 frames 340 ns apart, a late ``sync``, a ``sync`` after 5 us of idle link, the ``sync`` swept
       in 6.4 ns steps across the write window, link soft resets before a frame, core soft resets released mid-frame
     - short frames not published, long frames taken, counters and interrupt flags; overrun: some frames dropped,
       dropped plus ticks equal the frames sent, every output whole; the sweep changes from the previous to the new
       result between the bounds of the link chapter; a frame whose word 0 comes at least 120 ns after a link soft
       reset is taken whole; closer ones are taken whole, dropped or counted short
   * - ``test=notch``
     - the lane vectors of the notch chapter (320 ticks, 68 requests written as ``SEED_CMD`` between the ticks before
       their effective ticks), then a reset and 16 axes adapting from seeds up to two bins off, with a retire and two
       seeds written between ticks
     - every output bit-exact against the vectors and the chip model
   * - ``test=spectral``
     - a tone at bin 20.3 with noise on axis 0, the only enabled axis, from the first tick after reset; threshold
       between the tone and every other local maximum; 1,444 ticks
     - axis 0 passes unchanged until the seed; ``POWER`` and ``TRACK`` reads during the update return ready and the
       level before or after it; after ``TRACK_EVENT``, 10 power levels and the three track slices equal the models;
       axis 0 matches the model with the seed arriving at one of 72 ticks after the frame; the tone is reduced below
       0.2 of its input over the last 128 ticks

The ``POWER`` and ``TRACK`` reads against the working spectral unit run in ``test=spectral``, because only there a
frame has been captured; a second 1,024-tick capture in ``test=spi`` would add 1.6 ms to the bench.

``FIGURE`` lines
----------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Figure
     - Marks
   * - ``tick_cycles``
     - ``TICK_CYCLES_MAX`` over the full-load run
   * - ``power_window_start_ns``, ``power_window_end_ns``
     - the 100 kHz part of ``test=full``, ``test=partial`` and ``test=idle``
   * - ``tick_window_start_ns``, ``tick_window_end_ns``
     - one whole tick at 100 kHz inside the power window, for the workload power of the plan (1,024 times its energy)
   * - ``spectral_window_start_ns``, ``spectral_window_end_ns``
     - ``test=full``: from the tick that completes the first capture frame (tick 1,023) over nine 100 kHz ticks, which
       hold the FFT, the power averaging, the peak search and the tracks (3,421 cycles and the track jobs); the lane
       energy of those nine ticks is in it too
   * - ``peak_window_start_ns``, ``peak_window_end_ns``
     - ``test=full``: the lane burst of tick 1,024, from its word-15 capture over the lane count's latency limit; it
       starts 10 us after the FFT of the first frame, in the FFT's third stage by the spectral chapter's schedule

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Finding
     - Run
     - What answers it
   * - DR-1
     - ``test=full``
     - ``FIGURE tick_cycles``; the ``sync`` at the latency plus the output-crossing bound gets its own tick, the one
       before it does not; every run's pairing of outputs with ``sync``
   * - DR-2
     - ``test=link_errors``
     - the sweep across the write window: every frame is one whole tick, old or new
   * - DR-3
     - ``test=link_errors``
     - frames 340 ns apart: dropped ones counted, every output a whole frame, held frames processed in order
   * - DR-4
     - ``test=spi``, ``test=resets``
     - back-to-back transfers at 100 ns of ``spi_csn`` high, each write taken once; transfers cut by ``spi_csn``
   * - DR-5
     - ``test=resets``, ``test=link_errors``
     - each reset alone in traffic and stepped across both crossings, then fresh frames
   * - DR-6
     - ``test=mbist``
     - refusals, ignored writes, busy reads, all macros pass
   * - DR-7
     - ``test=mbist``, ``test=resets``, ``test=spectral``
     - levels and tracks read 0 after the clear; no track event before the first frame; four-state runs without
       unknown outputs
   * - DR-8
     - ``test=notch``, ``test=spectral``
     - bit-exact adaptation against the lane vectors and from detuned seeds; the seed from the peak's fraction
   * - DR-9
     - none in the bench
     - the idle and partial power windows give the activity for the power reports
   * - DR-10
     - ``test=full``
     - the peak-current, tick and spectral windows as ``FIGURE`` lines
   * - DR-11
     - none in the bench
     - a floorplan matter
   * - DR-12
     - ``test=spi``, ``test=spectral``
     - MISO timing at the bench's sampling edge, reads with ready 1 during the update; peak rules through the track
       event; the lead-in at the minimum tick period

.. list-table:: Second-review cases
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Where
   * - a frame that ends after word 12 ends its tick without publishing, and the next frame is clean
     - ``test=link_errors``, short frame of 13 words
   * - after a soft reset released mid-frame the core sees no mixed words
     - ``test=link_errors``, core soft resets released at 0 to 300 ns of a frame; ``test=resets``
   * - a ``sync`` between frames, with the link gate closed, still starts a frame with the newest result
     - ``test=link_errors``, ``sync`` after 5 us of idle link
   * - a link soft reset between frames loses no word of the next frame
     - ``test=link_errors``, link soft resets ending 120 ns and more before word 0

Results on the RTL
------------------

Measured with ``N_LANES`` = 1, the value the core is built with, by ``signoff run signoff/avs_chip.toml --only
design,bench`` on this checkout (Verilator 5.046). The wall time is that of the simulation alone, 8.2 s for the nine
runs together; the build takes about 70 s more.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated (ms)
     - Wall time (s)
     - Result
   * - ``test=full``
     - 2.45
     - 1.7
     - pass, ``FIGURE tick_cycles 135``
   * - ``test=partial``
     - 0.43
     - 0.3
     - pass
   * - ``test=idle``
     - 0.15
     - 0.1
     - pass
   * - ``test=mbist``
     - 0.46
     - 0.3
     - pass
   * - ``test=resets``
     - 5.42
     - 1.9
     - pass
   * - ``test=spi``
     - 0.67
     - 0.4
     - pass
   * - ``test=link_errors``
     - 0.98
     - 0.6
     - fail, see below
   * - ``test=notch``
     - 2.10
     - 1.4
     - pass
   * - ``test=spectral``
     - 2.35
     - 1.5
     - fail, see below

The four-state simulator gives the same verdicts for all nine runs. With two lanes, before the core was set to one,
every run but ``test=spectral`` passed and the full-load run printed ``FIGURE tick_cycles 71``. With one lane the
figure is 135, so the goal of 72 cycles is not met; the requirements accept one lane at 136 cycles.

Two runs fail on a difference between the RTL and the specification. Both stand in the testbench's pending list.

- ``test=spectral``: the first tick after ``rst_n`` gives no capture sample, so the first frame holds ticks 1 to 1,024
  instead of 0 to 1,023 (the spectral chapter, Capture). Eight power levels of axis 0 differ from the model's. After
  one earlier tick the frame, the levels, the track word, the seed arrival and the removal of the tone all match.
- ``test=link_errors``: a frame that starts 20 ns to 60 ns after the link domain leaves a link soft reset is neither
  taken nor counted in ``CNT_DROPPED`` or ``CNT_SHORT`` (the link chapter, the port table after the release and Where
  requests meet).

Checks seen to fail
-------------------

Each change below, made to a copy of the cases, failed the run at exactly that place: one expected word of tick 120 of
the notch case, and one expected output of tick 200 in the lane vectors. Before the RTL existed, a stand-in with
counters missing, MISO held after a frame and no filtering failed the counter, MISO, MBIST and model checks. The first
runs on the RTL failed on three faults of the bench itself (writes scheduled against a run that had already started,
``TICK_CYCLES_MAX`` taken from an overrun, frames of a reset window counted twice), which were mended.

Limits
------

- The specification disagrees with itself on frames during the memory test: the control chapter's register table
  says they pass through, the link chapter's table says they are dropped. The bench follows the link chapter, which
  owns the link, and the RTL drops them.
- ``CNT_TICKS`` is taken to count the tick of a short frame, which runs on zero-filled words but is not published;
  the register table says only "ticks completed".
- A soft reset is requested by an SPI write, and the next SPI request reaches the core at least 1.7 us later, so no
  SPI access can meet the first cycle after a soft reset. The first cycle is met by link frames and ``sync`` edges
  stepped across the reset's end.
- Requests to a lane are written between ticks. Their placement on single cycles of a tick (at the pass, before it, held
  while a tick starts) is covered by the notch lane's unit testbench, not here.
- Which frames an overrun drops is not predicted; the run checks the count and the wholeness of what is sent.
- The spectral run uses one tone on one axis and one frame. Seeds from several peaks, matching over frames and retiring
  are covered by the track unit's own testbench.
- The bench has no mutant or coverage figures yet; the sign-off tool measures both from the same runs.

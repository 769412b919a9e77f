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
     - builds the bench in Verilator (``--binary --timing``) and runs the twelve runs that ``design.json`` lists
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
     - 0, except in ``test=test_mode``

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
       plus 40 ns before the latency gets the previous tick and sets ``STATUS.STALE``; the counters; before the power
       window all 128 sections seeded by the case's writes and none retired, and no ``TRACK_EVENT`` or
       ``CLEAR_DONE`` flag raised in the window (SR-6). The case generator checks that any one section made
       pass-through from any tick of the power window on changes its axis's output at a compared tick, so the
       bit-exact window shows every section active
   * - ``test=partial``
     - axes 0, 5, 10 and 15 with eight adapting sections, spectral unit stopped; 34 ticks, then 6 at 100 kHz
     - outputs bit-exact, counters, ``STATUS`` with no spectral activity
   * - ``test=idle``
     - no axis enabled; 8 ticks, then 4 at 100 kHz
     - every axis passed through, counters, ``STATUS``
   * - ``test=mbist``
     - start refused with an axis enabled and during the clear after a core reset; accepted start with frames arriving;
       a second start with a frame that starts 80 ns to 100 ns after the start's request edge
     - ``STATUS`` bits, ``MBIST_RESULT`` kept after a refusal; writes to ``AXIS_ENABLE``, ``ADAPT_ENABLE``,
       ``CONTROL`` and ``MBIST_CONTROL`` ignored during the test; ``POWER`` and ``TRACK`` reads return ready 0 and data 0
       without ``SPI_READ_LATE``; the 20 frames dropped and no output frame; all macros pass; ``MBIST_DONE`` and
       ``irq`` set and cleared; ``CLEAR_DONE``; power levels and track words read 0 after the clear; frames pass the
       lanes afterwards; the frame at the start is either dropped and counted, or held with its tick run after the
       clear, its result sent and ``TICK_CYCLES_MAX`` saturated at 1023 (the control chapter, Memory test)
   * - ``test=mbist_busy``
     - 14 steps: no axis enabled, written or in effect, a frame sent, and the request edge of an ``MBIST_CONTROL`` start
       placed from 8 ``clk`` periods before to 5 after the capture edge of word 0, one period apart (SR-5); then, with
       the input link stopped, one axis drawn at random enabled between ticks and a start 2 us later, and after two
       ticks with every axis enabled ``AXIS_ENABLE`` = 0 written and a start 2 us later
     - each step either refused, with the tick run at once (its result sent, ``TICK_CYCLES_LAST`` within the limit, one
       tick and no frame dropped), or accepted and held: a ``sync`` during the test repeats the previous result, all
       macros pass, the held tick runs after the clear with ``TICK_CYCLES_LAST`` 1023 and its result is sent (one tick,
       no frame dropped), and the tick after it runs within the limit; steps whose start executes before word 0 is
       captured must be held, those that execute 8 cycles or more after it refused (the control chapter, Memory test).
       A lane setting written while no tick runs is in effect within a few cycles (the control chapter, Register
       access), so the start after the axis enabled between ticks must be refused with ``MBIST_RESULT`` kept, and the
       start after ``AXIS_ENABLE`` = 0 must run (busy, not refused) to its end with every macro passing and the core
       ready after the clear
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
     - reset values, reserved bits, write-only and unlisted addresses; every read-write register written with a value
       other than its reset value; back-to-back writes and reads at 100 ns of ``spi_csn`` high; frames of 16, 31, 33,
       48 and 64 edges; writes during ticks; lane settings written 200 ns after word 15 of chosen ticks while the lanes
       run (``AXIS_ENABLE``, ``ADAPT_ENABLE``, ``AXIS_CFG``); then, after ``rst_n``, two capture frames: a frame on
       axis 15 dropped by clearing ``SPEC_RUN``, a frame on axis 6 started by an ``AXIS_ENABLE`` write 120 ns after the
       start of input frame 12, before that tick reaches axis 15, the axis it took at its opening, and axis 9 enabled
       during that frame; 2,085 ticks; a core soft reset at the end
     - each write taken once and the last one wins, read after write, short writes ignored and long ones taken, ``ID``
       read-only, ``TICK_CYCLES_MAX`` cleared by a write during ticks; outputs bit-exact against the model with each
       setting in effect from the tick after the write; 16 power levels of axis 6 equal the models for ticks 13 to
       1,036 and 16 of axis 9 for ticks 1,037 to 2,060 (the spectral chapter, Capture), levels chosen so that they
       differ from those of a frame one tick early or late and, for axis 6, from one that starts with the word of axis
       15; axes 15 and 2 read 0; a ``POWER`` read during the clear after the core reset returns ready and 0, and the
       level reads 0 after it
   * - ``test=link_errors``
     - short frames of 1, 5 and 13 words, long frames of 17 and 24, a frame during a zero fill, a ``sync`` during an
       output frame, 12 frames 340 ns apart, a late ``sync``, a ``sync`` after 5 us of idle link, the ``sync`` swept
       in 6.4 ns steps across the write window, link soft resets ending 120 ns to 260 ns before a frame, link soft
       resets 60 ns apart closer to a frame with no tick running, a link soft reset during a tick with a second frame
       held, a sweep of the frame start in steps of one link period across the release of a link soft reset (23
       steps, each at the same phase of ``clk``, ``link_clk`` and the SPI request edge), core soft resets released
       mid-frame
     - short frames not published, long frames taken, counters and interrupt flags; overrun: some frames dropped,
       dropped plus ticks equal the frames sent, every output whole; the ``sync`` sweep changes from the previous to
       the new result between the bounds of the link chapter; a frame whose word 0 comes at least 120 ns after a link
       soft reset is taken whole; for the closer resets, the counters show exactly one of the outcomes that the link
       chapter gives for the frame's start edge over the window in which the release can fall; the reset during a
       tick counts neither frame, publishes nothing, and the ``sync`` before the next publish sends nothing and counts
       as stale; the release sweep shows the chapter's order for one releasing edge inside that window: in no counter,
       16 edges counted short, one edge dropped, then taken, read from ``CNT_SHORT``, ``CNT_DROPPED`` and a ``sync``
       after each frame, with ``CNT_TICKS`` and ``CNT_STALE`` over the sweep
   * - ``test=notch``
     - the lane vectors of the notch chapter (320 ticks, 68 requests written as ``SEED_CMD`` between the ticks before
       their effective ticks), then a reset and 16 axes adapting from seeds up to two bins off, with a retire and two
       seeds written between ticks
     - every output bit-exact against the vectors and the chip model
   * - ``test=spectral``
     - a tone at bin 20.3 and a weaker one at bin 27 with noise on axis 0, the only enabled axis, from the first tick
       after reset; threshold between the weaker tone and every other local maximum; a match window of 8 bins, so
       that the second peak lies within the window of the track that the first one seeds; 1,444 ticks
     - axis 0 passes unchanged until the seed; ``POWER`` and ``TRACK`` reads during the update return ready and the
       level before or after it; after ``TRACK_EVENT``, 11 power levels and the slices of tracks 0 and 1 equal the
       models (track 1 stays empty: the second peak finds the new track taken and seeds nothing); axis 0 matches the
       model with the one seed arriving at one of 72 ticks after the frame; the tone at bin 20.3 is reduced below
       0.2 of its input over the last 128 ticks
   * - ``test=test_mode``
     - capture mode (``test_mode`` 1, ``scan_en`` 0) for one tick, with clk as the link clock and the frame's words one
       a ``clk`` cycle, axis 0 filtered by one adapting section and driven by a sine of 20,000 at 0.05 of the tick
       rate; then ones shifted in at ``scan_in`` for 7,000 cycles; then, after ``rst_n``, four rounds of a tick
       followed by three cycles of shift mode (``test_mode`` and ``scan_en`` 1)
     - the tick in capture mode on the same axis-0 sample as the tick before it gives that tick's output on axis 0,
       since the context memories are neither read nor written in test mode (the control chapter, Wrappers), and the
       other axes pass their new words; ``scan_out`` stays low (the RTL ties it low); after each shift pulse a
       ``sync`` sends the published buffer with word 15 of the last frame in all 16 places, since every word register
       takes its D input through its gate's test enable; the rounds publish each of the three buffers. On a netlist
       with stitched chains every ``scan_out`` must pass the ones instead, and the shift rounds are not run
   * - ``test=compact``
     - the compact issue order of the notch chapter in three cases, each from a reset, frames at 100 kHz, every
       section of the axes that a case enables seeded and adapting: axes 1, 3, 4, 7, 9, 12, 13 and 15 (16 ticks);
       axis 15 alone (8 ticks); ``AXIS_ENABLE`` written during ticks, by writes of the case generator's kinds 3 (200 ns
       after word 15) and 8 (after the opening, before word 15 crosses), from no axis to axes 0, 2, 5, 7, 9, 11, 12 and
       13, then nine axes (15 added), eight (2 left out), nine (2 back), eight (0 left out) and nine (0 back): 34 ticks
       that cross 8 and 9 enabled axes both ways with each kind
     - outputs bit-exact against the chip model; ``TICK_CYCLES_LAST`` read after every one of the 58 ticks and held
       to the bound of the order that the tick runs by the ``AXIS_ENABLE`` in effect (the control chapter, Register
       access): 67 + n for n enabled slots in the compact order, from the link chapter's definition of
       ``TICK_CYCLES`` with ``lane_done`` in cycle 63 + n (the derivation is written in the run), 134 or 135 in the
       full order, 3 to 67 with no axis; the counters and ``TICK_CYCLES_MAX``. The case generator checks that any
       one section update lost or repeated in the ticks on either side of each change changes a later output of the
       case, so the bit-exact outputs show that no update was lost or repeated across a change

The ``POWER`` and ``TRACK`` reads during the spectral unit's update run in ``test=spectral``. The two capture frames of
``test=spi`` add 3.3 ms of simulated time to the bench; they are the only frames after the first one since a reset
that the FFT transforms, and the only ones on axes other than 0.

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
     - each reset alone in traffic and stepped across both crossings, then fresh frames; the outcome of a frame by its
       start edge after the release of a link soft reset, and a link soft reset during a tick
   * - DR-6
     - ``test=mbist``
     - refusals, ignored writes, busy reads, all macros pass, the frame that starts as the test starts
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
   * - a frame after the release of a link soft reset is counted short, dropped or taken by its start edge
     - ``test=link_errors``, the release sweep
   * - a capture frame started while a tick runs takes its first sample from the next tick
     - ``test=spi``, the capture frame on axis 6
   * - idle power within its budget (SR-4)
     - none in the bench: the power check on the idle window of ``test=idle``
   * - an MBIST start against a frame in the input crossing is refused, or the frame is held until the clear; a start
       after an ``AXIS_ENABLE`` written between ticks is judged against the written value (SR-5)
     - ``test=mbist_busy``; it failed on the RTL before the fix of SR-5 and passes after it (see Results on the RTL)
   * - no notch section is pass-through in the full-load power window (SR-6)
     - ``test=full``, the section check before and after the power window

Results on the RTL
------------------

Measured with ``N_LANES`` = 1, the value the core is built with, by ``signoff run signoff/avs_chip.toml --only
bench,coverage,mutants -j 3`` (Verilator 5.046) on the checkout of commit 06baa3c (run so_final-1). The wall times are
those of the simulation alone, 20.4 s for the eleven runs together; the build takes about 11 s of Verilator and its
compilation more. The runs simulate about 22.7 ms together.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated (ms)
     - Wall time (s)
     - Checks
     - Result
   * - ``test=full``
     - 2.46
     - 1.8
     - 4,197
     - pass, ``FIGURE tick_cycles 135``; 128 of 128 sections seeded before the power window
   * - ``test=partial``
     - 0.43
     - 0.4
     - 198
     - pass
   * - ``test=idle``
     - 0.15
     - 0.2
     - 73
     - pass
   * - ``test=mbist``
     - 0.71
     - 1.0
     - 354
     - pass; the frame at the start of the test was held and its tick run after the clear
   * - ``test=mbist_busy``
     - about 3
     - 2.2
     - 1,447
     - fail, 8 checks: outcomes by step ``HHHHHHXXXXRRRR``; at steps 6 to 9 the start is accepted and the tick opens
       during the test, takes 134 cycles and sends a frame that matches no result (SR-5)
   * - ``test=resets``
     - 5.42
     - 4.3
     - 3,831
     - pass
   * - ``test=spi``
     - 4.35
     - 4.2
     - 8,957
     - pass
   * - ``test=link_errors``
     - 1.49
     - 1.8
     - 1,506
     - pass; release sweep ``---SSSSSSSSSSSSSSSSDTTT``
   * - ``test=notch``
     - 2.10
     - 1.7
     - 1,837
     - pass
   * - ``test=spectral``
     - 2.35
     - 2.4
     - 5,885
     - pass
   * - ``test=test_mode``
     - 0.20
     - 0.3
     - 102
     - pass; ``scan_out`` stayed low, so the word gate rounds ran

The four-state simulator gives the same verdicts for all eleven runs on the same checkout, with ``test=mbist_busy``
failing at the same steps. ``test=test_mode`` also passes, built by hand in Verilator with the sign-off command's cell
models, on the synthesized netlist of backend-9 (no chains: the word gate rounds run) and on its final netlist (chains:
every ``scan_out`` passes the ones), at two and three random starts; ``test=full`` with the section check passes on the
final netlist at one. The other runs were not simulated on the netlists here.

``test=mbist_busy`` failed on the RTL of so_final-1, as the table gives. The RTL was then changed for SR-5 (the memory
test starts only while the tick sequencer is idle, and the sequencer wakes no tick while the test is busy), and in run
so_fn-1 at commit dafa1a4 all eleven runs pass, ``test=mbist_busy`` among them; that run's coverage and mutant figures
are in Coverage and mutants. No run of the bench is an open item. ``FIGURE
tick_cycles`` is 135, within the sign-off goal of 136 cycles for the one lane of release 1.1; the two-lane chip gives
71, within its goal of 72 (run bench-2l-1).

The two-lane chip (level ``avs_chip_2l``) runs the same bench, unchanged: all twelve runs pass on its RTL (bench-2l-1)
and, in its whole sign-off runs, on its synthesized and final netlists (signoff-2l-1 and signoff-2l-2: 24 of 24
items, MBIST over its 11 macros among them). On its RTL, coverage is 97.5% of lines and 96.8% of branches, and the draw
catches 27 of 30 mutants over all modules and 19 of 20 in control logic (verif-2l-1). That draw differs from release
1.1's, since lane 1's logic is in it. Its four survivors are the same changes as four of release 1.1's in the table
below (``spi_slave``, ``in_buffer``, ``peak_divider`` and ``mbist_ctrl``), each argued there; release 1.1's fifth
(``clock_ctrl``) was not drawn, and one more mutant was proved equivalent by the sign-off command.

The run ``test=link_errors`` had failed two checks on its link soft resets 250 ns and 190 ns before a frame. The bench
started the ticks of those cases one period earlier than its schedule said, so the reset met the tick of the frame
before, which the link chapter abandons without counting its frame (Where requests meet, link soft reset during a tick);
at 190 ns the reset also cut the next frame, which was counted short. The RTL followed the chapter. The cases now start
where the schedule says and expect the outcomes that the chapter gives for the frame's start edge, and the reset during
a tick is a case of its own.

Twelfth run. ``signoff run signoff/avs_chip.toml --only design,bench -j 6`` at commit f8f192b, before
``test=compact`` was added (run so_bench-1), passed the eleven runs in 16.6 s of simulation wall time together; at
commit 29cb9b8 (run so_bench-2) the twelve runs passed in 19.5 s together, of which ``test=compact`` took 1.08 s
(1.52 ms simulated, 572 checks). The other eleven took 18.4 s against 16.6 s with the same RTL and bench, on a
machine shared with other runs. ``TICK_CYCLES_LAST`` read 75 in every tick with eight slots, 68 with slot 15 alone,
134 or 135 in the full-order ticks and 5 in the ticks with no axis, as the run's derivation gives. ``FIGURE
tick_cycles`` stays 135 from ``test=full``; ``test=compact`` prints no figure. The run also passes on its own Verilator
build at the link clock phases of seeds 1 to 7, and from random initial values (``+verilator+rand+reset+2``, seeds
11 to 13). On the netlists: ``signoff run signoff/avs_chip.toml --only gatesim -j 6`` on the synthesized and final
netlists of layout backend-17 (run gatesim-17) passed all 24 items, ``test=compact`` among them, from three random
starts and from all ones.

Bench files against release 1.0. The bench of release 1.0 stays as it was: ``git diff e54044d --shortstat -- tb
tests/cases`` gives 27 files changed, 1417 insertions, no deletion (at commit 33985ad). Of the bench's own files, two
lines are added to ``tb/avs_tb.sv`` (the include of the new run and its dispatch) and ``tb/run_compact.svh`` is new,
with the 18 new case files ``tests/cases/bench_compact_*``; the rest are new generators and inputs of the project's
other checks (clock tree report, hand-off read-back, integration timing, scan output holds).

Coverage and mutants
--------------------

Measured by ``signoff run signoff/avs_chip.toml --only bench,coverage,mutants -j 8`` on the checkout of commit
dafa1a4, from its eleven runs, with the fix of SR-5 and the power closure's register gates in the RTL (run so_fn-1).
The earlier run so_mut-1 (commit da46bd0, ten runs, the RTL before those changes) caught 28 of 30 and 19 of 20; the
whole sign-off run signoff-6 had caught 27 of 30 and 18 of 20 from the nine runs before ``test=test_mode``. The
mutants are drawn from the RTL's lines, so a change of the RTL changes the draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bar
   * - lines
     - 97.5 % (2,248 of 2,305)
     - 90 %
   * - branches
     - 96.9 % (1,159 of 1,196)
     - 90 %
   * - mutants over all modules
     - 26 of 30 caught (86.7 %), none proved to change no output
     - 26
   * - mutants in control logic
     - 19 of 20 caught, 2 more proved to change no output and replaced
     - 14

The sign-off configuration excludes from coverage 12 points that no input reaches, each with its reason: the unused
state codes of six state machines, the fourth slice of a track word (the register file answers it without a table
read), cosine table addresses above 256 and the output buffer index that names no buffer.

The first measurement on the RTL caught 25 of 30 and 17 of 20. Four of its survivors are caught by checks added
after it, each seen to fail on a rebuilt copy of the mutant bench, and two survivors of signoff-6 by
``test=test_mode``, each seen to fail the run on a copy of the RTL with the mutant written in and caught by the
sign-off command in so_mut-1:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Check that catches it
   * - ``power_avg``: bit 2 of the frame's axis stuck at 0 in the word address
     - ``test=spi``: the levels of axis 6 read 0 and those of axis 2 do not
   * - ``reg_file``: the write of ``TRACK_CFG`` lost for ``MATCH_WINDOW``
     - ``test=spi``: ``TRACK_CFG`` reads back a value other than its reset value; every run before wrote only 0x0410
   * - ``track_assoc``: the peak near a track taken in the same frame not marked
     - ``test=spectral``: the second peak seeds a second track, which the track slices and the lane output show
   * - ``fft_engine``: the write count not cleared at the end of a step
     - ``test=spi``: the levels of axis 9, from the second frame that the FFT transforms after the reset
   * - ``cg_cell``: the test enable of output buffer word 45's clock gate (buffer 2, word 13) stuck at 0
     - ``test=test_mode``, shift rounds: after the shift pulse the round that publishes buffer 2 sends word 13
       unchanged among fifteen copies of word 15
   * - ``sram_2p_256x32`` (lane 0, memory A): the functional read enable not gated by test mode and BIST ownership
     - ``test=test_mode``, capture-mode tick: memory A is read, so axis 0 gives 0x1f48, the chip model's output from
       the updated context, instead of 0x1f3a, the output of the tick before

Five mutants survive in so_fn-1 (four of all modules, one of control logic). None changes a port, by the reasoning
below, in function mode or in test mode; none was proved by the tool within its time. The last two rows are mutants
of the RTL after the power closure: the in-buffer's error flag, which so_mut-1 had proved equivalent and whose proof
now ends without an answer, and the spectral enable flop, newly drawn.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Why no port shows it
   * - ``spi_slave``: bit 2 inverted where the bit counter stops at 63
     - The compare then stops the counter at 59 instead of 63. The counter is cleared by the chip-select reset (by
       ``rst_n`` in test mode) before every frame and counts up by one at each ``spi_sclk`` edge, so it passes 0 to 59
       at the same edges in both designs and reaches 59 before any count above it. Its only readers decode counts
       below 32: the shift enable (below 31), the read request (15), the load of the read return (22) and the write
       request (31). From 32 on none of them is true in either design, so ``spi_miso``, the request word and toggle
       and the late-read toggle are the same for a frame of any length. Only a count above 59 loaded from outside,
       which a scan chain of the netlist could do and the RTL cannot, would tell them apart.
   * - ``peak_divider``: the divisor loaded in every cycle, not only at the start
     - Only the divider's nine steps after ``start`` read the divisor. ``start`` is high only in the state ``LOAD``
       with a peak at the head of the list, which always moves on to ``DIVIDE``, and ``DIVIDE`` lasts until the ninth
       step is done. The denominator is the curvature of the head entry, which depends only on the entries, their
       ranks and the emit rank. These change only on an insert (in ``COLLECT`` or ``DRAIN``), a pop (in ``OFFER``) or
       at the end of a frame (in ``FINISH``), never in ``LOAD`` or ``DIVIDE``. So the value loaded in every cycle of a
       division equals the one loaded at ``start``, and every quotient, fraction and output is the same. A reset
       clears the step count in both designs.
   * - ``mbist_ctrl``: the reset of the one-cycle ``done`` pulse lost
     - The mutant drops the flop's asynchronous reset; the flop keeps taking its next value, which is 1 only in the
       cycle after the last group. While ``rst_n`` is low, ``rst_sys_n`` is low at once, the enable flops of the root
       gates are set, so the memory test's gate passes every ``clk`` edge, and the state register is held in its idle
       state: the flop takes 0 at the first ``clk`` edge, at most one period (8.51 ns) after ``rst_n`` falls, well
       within the 60 ns minimum of ``rst_n``. Its only readers are the interrupt status, held in reset by the same
       ``rst_sys_n`` until two ``clk`` edges after ``rst_n`` rises, and the test's own clock request, which only
       opens a gate that the reset holds open anyway. At power-up the flop is unknown in both designs until that
       first edge, while the status is in reset. A trial with ``rst_n`` falling inside the pulse, placed from the
       ``irq`` edge of an earlier test at the same clock phase, left no event either; it is not kept in the bench.
   * - ``in_buffer``: the start of a frame's error flag taken at every word (``wr_word == 0`` stuck at 1)
     - The flag then follows the error bit of the last word written instead of being set by any erroneous word and
       kept. The two differ only if a word without the error bit follows one with it in the same frame. The link
       receiver sets the error bit only on the zero-fill words that complete a short frame, and once it fills it
       writes fill words with the bit set up to word 15, so every word after the first erroneous one carries the bit;
       word 0 writes the flag from its own bit in both designs. The flag is read once the count reaches 16.
   * - ``clock_ctrl``: the reset of the spectral unit's root-gate enable lost
     - While ``rst_n`` is low the enable gate of these flops is open and the request that the flop loads is 1 (the
       clear that follows a reset is pending), so the flop takes 1, the value of its reset, at the first ``clk`` edge
       of the reset, at most 8.51 ns after ``rst_n`` falls and well within its 60 ns minimum; from then on both designs
       hold the same value at every edge.

Release 1.1 RTL. ``signoff run signoff/avs_chip.toml --only lock,coverage,mutants,crossings -j 4`` on the RTL of
commit fe596b1 (the compact lane order and the gate of the link-domain synchronizers; run so_mut-2) redrew the
mutants: 25 of 30 over all modules (at least 26 needed: a miss, listed in the pending list) and 19 of 20 in control
logic; lines and branches as above (coverage passes, 12 of 12 items). The bench is a locked file set for this release,
so no run was added. The whole sign-off runs of release 1.1 (signoff-11 at e33ef64, signoff-12 at 010c9f1) gave the
same draw and figures: lines 97.6%, branches 97.0%, mutants 25 of 30 and 19 of 20. The survivors are the five above
(the four of all modules and the one of control logic, under new numbers) and one new one:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Why the bench did not show it, and the check that catches it now
   * - ``notch_lane``: slot 13's term of the compact order's next-slot search held at 0 in the logic of
       ``more_slots`` (mutant 9 of so_mut-2 and so_mut-3)
     - The term says that slot 13 is enabled and comes after the slot that issues now. ``more_slots`` is the OR of
       all sixteen terms, and the mutant holds only its copy in ``more_slots``, not in ``next_slot``. In a compact tick
       it changes the order only where slot 13 is the one enabled slot after the slot that issues: then the round ends
       there and slot 13 is left out. The bench's only compact run in so_mut-2, ``test=partial``, enables axes 0, 5,
       10 and 15, so the term is 0 in both designs. The sign-off's proof of it ended at its limit of 8 time frames
       without a result. Caught in so_mut-3 by ``test=compact``, mode-change case: with axes 0, 2, 5, 7, 9, 11, 12
       and 13 in effect (ticks 3 to 7), slot 13 is left out of every round, so the output frames match no result and
       ``TICK_CYCLES_LAST`` reads 74 against the bound of 75 (37 failed checks in the sign-off's own mutant bench with
       this mutant on, the later ones from the contexts that differ since). The run's first form, whose compact sets all had slot 14 or 15 enabled as well, did not
       show it: a higher enabled slot sets ``more_slots`` and ``next_slot`` still names slot 13 (a sign-off mutant run
       at commit 0fd7ac5, not kept, left it surviving). A copy of the RTL with the term held at 0 in both searches
       fails ``test=compact`` (80 checks, in the first form and in the present one), while ``test=partial`` passes
       on it.

Compact order run. ``signoff run signoff/avs_chip.toml --only lock,design,bench,coverage,mutants -j 6`` at commit
29cb9b8, with the RTL of fe596b1 unchanged and the twelfth run ``test=compact`` (run so_mut-3): the draw is that of
so_mut-2, and 26 of 30 mutants over all modules are caught (86.7%, at least 26 needed) and 19 of 20 in control logic
(2 more proved to change no output and replaced); lines 97.6% (2,291 of 2,348), branches 97.0% (1,181 of 1,218),
coverage passes (12 of 12 items). Mutant 9 is caught by ``test=compact``. The five survivors are the four of all
modules and the one of control logic of the first table above (mutants 14, 18, 21 and 28, and 90), each with the
reasoning given there. The sign-off command ends that run with SIGNOFF FAIL on one item alone: the pending row of the
mutants over all modules no longer has anything failing under it, and the command asks for the row to be removed.

Scan output hold. The hold of the scan outputs outside test mode was first written as a kit gate in the RTL
(``sg13g2_and2_1`` of a chain end tied low and ``test_mode``, commit 0a2a7f3). Its draw with the release 1.0 bench
(run so_mut-4, RTL of 87374a9) caught 24 of 30 over all modules: a new survivor was the gate's ``test_mode`` pin stuck
at 1, and it displaced a mutant that had been caught. No input can show that mutant in the RTL, since the gate's other
input is tied low and its output is low whatever the pin does; nor can the mutant proof settle it, since the proof cuts
kit instances out. That form held logic in the RTL that no RTL simulation can exercise. The hold is now an RTL
expression, ``scan_out = scan_chain_end & {4{test_mode}}`` in ``avs_core``, which the bench runs, and the scan stitch
places the gate (back-end plan, "Scan chains"); the four-state run of the final netlist (``make x-check``) requires
``scan_out`` low at every ``clk`` edge in function mode, and its case with ``test_mode`` held high fails.

Release 1.1 as built. ``signoff run signoff/avs_chip.toml --only lock,design,bench,coverage,mutants -j 10`` on the RTL
with the scan output hold written as above and the bench with ``test=compact`` (run so_mut-6) passes all five checks:
the draw is that of so_mut-3, 26 of 30 mutants over all modules are caught and 19 of 20 in control logic, with the
same survivors (14, 18, 21 and 28 over all modules, 90 in control logic), each with the reasoning given in the first
table above. The pending list is empty.

The run so_final-1, with ``test=mbist_busy`` failing, is in Results on the RTL.

Memory test cases
-----------------

The chip testbench runs the memory test on fault-free macros only and does not measure its length. The bench
``mbist_cases_tb`` stands beside it and leaves its files as they are. It resets the chip, waits for ``CORE_READY``,
starts the test over SPI (``MBIST_CONTROL`` = 0x0001), polls ``STATUS`` until ``MBIST_DONE`` and reads
``MBIST_RESULT``, in the order of the integration notes (Monsoon-AVS integration notes: Memory test). Unlike
``avs_tb`` it reaches inside the design, for two things only:

- The stuck bit. One bit of one word of one macro's memory array, in the kit's behavioural model of that macro, is
  set to its stuck value at every falling edge of ``clk``, so every read at the next rising edge returns the stuck
  value whatever the test wrote. The bench counts the writes of the test that it undid while the test ran. The word,
  the bit and the stuck value of each macro are one row of the case file ``tests/cases/mbist_stuck_bits.csv``.
- The length. The controller's busy and done flags (``STATUS.MBIST_BUSY`` and ``STATUS.MBIST_DONE``) are sampled on
  the falling edge of ``clk``. The length is the number of ``clk`` cycles from the edge at which the start is accepted
  (busy rises) to the edge at which the done flag is set.

Each case is one run of the four-state simulator with the level's RTL files and defines from its design description,
the kit's cell, pad and SRAM models with ``FUNCTIONAL`` defined, and timing off. ``make mbist-cases [LEVEL=avs_chip_2l]``
runs the clean run and one run for each macro of the level. ``make mbist-cases-bad`` runs the bad inputs below, and
``make mbist-cases-levels`` runs both targets at both levels. Each run takes two threads (the simulator's and its
build's), and two runs go side by side.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check, in every run
     - Passes when
   * - result word
     - all 16 bits of ``MBIST_RESULT`` equal the stuck macro's bit alone, or 0x0000 in the clean run
   * - stuck bit held
     - with a stuck bit, the bench undid at least one write of the test to that bit while the test ran
   * - length
     - the measured length equals the documented figure: 23,116 cycles on the one-lane chip (Monsoon-AVS integration
       notes: Memory test, step 5) and 28,253 on the two-lane chip (Monsoon-AVS integration notes: the two-lane chip:
       Memory test)
   * - sequence
     - the core is ready after reset, ``ID`` reads 0xA51C, the start is accepted (``MBIST_BUSY`` 1, ``MBIST_REFUSED``
       0), ``MBIST_DONE`` is set when ``MBIST_BUSY`` falls, ``irq`` rises after the start with
       ``IRQ_ENABLE.MBIST_DONE`` set, and every read returns ready with MISO 0 in bits 0 to 22
   * - settings
     - the documented length is given; the named macro is present at the level and the stuck bit lies inside its array

A run passes only on exit 0 with the bench's PASS line and its result and length lines read. The case file is
checked to hold one row for each of the 11 ``MBIST_RESULT`` bits. The one-lane chip has no lane 1 macros (bits 2 and
3), so it has no stuck-bit run for them.

Results at commit 64fcf5c: run mbist-cases-1 (``make mbist-cases mbist-cases-bad``, one lane) and run mbist-cases-2l-1
(the same with ``LEVEL=avs_chip_2l``). Every case passed, and in every run the stuck macro's bit was the only bit set.

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 20 20

   * - Bit
     - Macro
     - Stuck bit: word, bit, value (writes undone)
     - One lane (mbist-cases-1)
     - Two lanes (mbist-cases-2l-1)
   * - none
     - clean run
     - none
     - 0x0000
     - 0x0000
   * - 0
     - lane 0 context A
     - 17, 3, 0 (4)
     - 0x0001
     - 0x0001
   * - 1
     - lane 0 context B
     - 200, 31, 1 (6)
     - 0x0002
     - 0x0002
   * - 2
     - lane 1 context A
     - 255, 0, 0 (4)
     - absent, not run
     - 0x0004
   * - 3
     - lane 1 context B
     - 128, 16, 1 (6)
     - absent, not run
     - 0x0008
   * - 4
     - FFT bank 0
     - 1, 7, 1 (6)
     - 0x0010
     - 0x0010
   * - 5
     - FFT bank 1
     - 254, 24, 0 (4)
     - 0x0020
     - 0x0020
   * - 6
     - capture buffer 0
     - 300, 12, 0 (2)
     - 0x0040
     - 0x0040
   * - 7
     - capture buffer 1
     - 511, 30, 1 (3)
     - 0x0080
     - 0x0080
   * - 8
     - power buffer 0
     - 0, 1, 1 (3)
     - 0x0100
     - 0x0100
   * - 9
     - power buffer 1
     - 257, 19, 0 (2)
     - 0x0200
     - 0x0200
   * - 10
     - track table
     - 100, 47, 0 (2)
     - 0x0400
     - 0x0400

The writes undone are those that March C- makes to the stuck bit against its stuck value, with the elements counted
from 1 in the control chapter's order: two writes of 1 (elements 2 and 4) or three of 0 (elements 1, 3 and 5) per
port, through both ports of a two-port macro. The measured length was
23,116 ``clk`` cycles (196.7 us at 8.51 ns) in each of the 10 one-lane runs and 28,253 cycles (240.4 us) in each of
the 12 two-lane runs, equal to the documented figures, which are the sums of the control chapter's group table
(Control: SPI, registers, memory test and wrappers: Memory test). ``irq`` rose 2 cycles after the done flag, at 23,118
and 28,255 cycles; that figure is printed and not checked against a document, which gives none.

Each check was seen to fail on a bad input (``make mbist-cases-bad``, in the same two runs). Each bad input must end
with exit 1, the bench's FAIL line, the expected number of failed checks and the expected first failure:

- the expected bit one off: lane 0 context A stuck with bit 1 expected failed with "MBIST_RESULT 0x0001, expected
  0x0002", and the track table stuck with bit 9 expected with "MBIST_RESULT 0x0400, expected 0x0200", each the only
  failed check of 61 (one lane) or 72 (two lanes);
- the documented length one more and one less: the clean run failed with "length 23116 clk cycles, the documented
  figure is 23117" (and 23115; 28,254 and 28,252 on two lanes), the only failed check;
- the clean-run check: FFT bank 0 stuck with the clean result expected failed with "MBIST_RESULT 0x0010, expected
  0x0000";
- the stuck-bit check: capture buffer 0 named with no bit held read ``MBIST_RESULT`` 0x0000 and failed two checks,
  the result word and "stuck bit of capture buffer 0 never restored while the test ran". The same run shows that the
  result bit of the other cases comes from the stuck bit;
- no documented length given, and on the one-lane chip a stuck bit in lane 1 context A: each failed before the reset,
  with "no +expect_cycles" and "lane 1 context A (bit 2) is absent from the one-lane chip".

The driver's own verdicts were seen to fail as well (not kept). ``make mbist-cases MBIST_CYCLES_avs_chip=23117``
failed all 10 cases on the length. ``make mbist-cases-bad`` with the same figure failed 6 of 8 bad inputs: 5 failed
with one more failed check than expected, and the length one less, now equal to the measured 23,116, passed, which
the driver rejects as a bad input not seen. ``make mbist-cases FOUR_STATE_SIMULATION=no_such_simulator`` failed all
10 cases: the simulator could not be started.

Run times, measured on a machine shared with other runs: one lane 5.3 s for both targets (10 cases and 8 bad inputs,
each run 0.1 s to 0.8 s), two lanes 7.4 s (12 cases and 7 bad inputs), ``make mbist-cases-levels`` 13.1 s.

Limits of these cases:

- Each macro gets one stuck bit, a stuck-at fault of one memory cell. Faults between cells, of the address decoder,
  of a data output or of the wrapper's compare are not modelled.
- The length is measured at the controller's flags inside the design, not at a pin; the edge at which the start is
  accepted cannot be seen at the pins.
- The cases run in the four-state simulator only. Built in Verilator with the same kit models, the bench did not
  elaborate: Verilator stopped at ``pad_in`` with ``ASSIGNIN``, since the kit's pad model drives the pad net that
  ``pad_in`` takes as an input. Models derived from Liberty, as the sign-off command uses, were not tried here.
- The cases are not runs of ``design.json``'s bench, so the sign-off command's coverage and mutant counts do not
  include them. They run on the RTL only, not on the netlists, from one seed.

Tick length with axes 0 to 7
----------------------------

The link chapter (Tick sequence) derives ``TICK_CYCLES_LAST`` of the two-lane chip as 70 or 71 cycles with an axis of
8 to 15 enabled and as 51 or 52 with only axes 0 to 7 enabled, since lane 1 is then not started and lane 0 starts
after word 5, ten link words before word 15. The chip testbench holds every two-lane tick to the limit of 72 only,
and none of its runs enables only axes 0 to 7. The bench ``tick_last_2l_tb`` stands beside it and leaves its files as
they are: it compiles the chip testbench's package, link source, link monitor and SPI master, and includes its traffic
and register access tasks (``avs_tb_traffic.svh``, ``avs_tb_access.svh``) unchanged. Like ``avs_tb`` it drives and
reads only the chip's ports.

The run resets the chip, waits for ``CORE_READY``, reads ``ID`` and runs the lane probe of ``avs_tb`` (one tick with
``AXIS_ENABLE`` = 0xFFFF). It then runs two series of 12 ticks, the first with all 16 axes (``AXIS_ENABLE`` = 0xFFFF)
and the second with axes 0 to 7 (0x00FF), written over SPI between ticks, with ``ADAPT_ENABLE`` = 0 and
``AXIS_CFG`` at its reset value, so each output frame equals its input frame. Each tick is one frame on the input
link with a ``sync`` 1,560 ns after the frame start; after its output frame the bench reads ``TICK_CYCLES_LAST``
(0x030) over SPI, as a host does. Each series clears ``TICK_CYCLES_MAX`` before its first tick and reads it after its
last (printed, not checked).

The count depends on the phase of ``clk`` against the ``link_clk`` edge that captures word 15: word 15's count crosses
at the first rising ``clk`` edge after that link edge, and word 5's (word 13's) count 200 ns (40 ns) earlier. Each
series sweeps that phase: tick i starts on the first link edge from which the time from word 15's capture to the
next rising ``clk`` edge falls in the middle half of part i of 12 equal parts of the ``clk`` period. The bench prints
the phase of every tick from the link source's own record of the capture edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Passes when
   * - tick length
     - every ``TICK_CYCLES_LAST`` read is known and lies in the documented range of its series: 51 to 52 with axes 0
       to 7, 70 to 71 with all 16 axes (the link chapter, Tick sequence); ``tests/tick_last.mk`` gives the ranges
   * - lane count
     - the lane probe finds two lanes
   * - settings
     - both ranges are given, and the ticks per series lie in 1 to 64
   * - deadline
     - the run ends within 2 ms of simulated time
   * - the included tasks' checks
     - every SPI read returns the ready bit with MISO 0 in bits 0 to 22, the core is ready and ``ID`` reads 0xA51C
       after reset, every output frame equals a result, and every ``sync`` has its output frame

The run is one call of the four-state simulator with the two-lane level's RTL files and defines from its design
description, the kit's cell, pad and SRAM models with ``FUNCTIONAL`` defined, and timing off; it passes only on exit 0,
the bench's PASS line and each series' summary line with no tick outside its range. ``make tick-last LEVEL=avs_chip_2l``
runs it; ``make tick-last-bad LEVEL=avs_chip_2l`` runs the bad inputs below. CI runs both at the two-lane level. At the
one-lane level both targets fail at once, since the case is written for two lanes.

Results at commit 9be10c0: run tick-last-2l-1, in a clean clone. 186 checks passed. With axes 0 to 7,
``TICK_CYCLES_LAST`` read 52 in 6 ticks and 51 in 6; with all 16 axes, 71 in 4 and 70 in 8. ``TICK_CYCLES_MAX`` read
52 and 71 after the two series.

.. list-table::
   :header-rows: 1
   :widths: 8 22 17 17 18 18

   * - Tick
     - Part of the clk period (ns from word 15's capture to the next clk edge)
     - All 16 axes: phase (ns)
     - All 16 axes: ``TICK_CYCLES_LAST``
     - Axes 0 to 7: phase (ns)
     - Axes 0 to 7: ``TICK_CYCLES_LAST``
   * - 0
     - 0.177 to 0.531
     - 0.525
     - 71
     - 0.505
     - 52
   * - 1
     - 0.886 to 1.241
     - 0.905
     - 71
     - 1.225
     - 52
   * - 2
     - 1.595 to 1.950
     - 1.715
     - 71
     - 1.605
     - 52
   * - 3
     - 2.304 to 2.659
     - 2.525
     - 71
     - 2.415
     - 52
   * - 4
     - 3.013 to 3.368
     - 3.335
     - 70
     - 3.225
     - 52
   * - 5
     - 3.723 to 4.077
     - 4.055
     - 70
     - 4.035
     - 52
   * - 6
     - 4.432 to 4.786
     - 4.435
     - 70
     - 4.785
     - 51
   * - 7
     - 5.141 to 5.496
     - 5.245
     - 70
     - 5.165
     - 51
   * - 8
     - 5.850 to 6.205
     - 6.055
     - 70
     - 5.975
     - 51
   * - 9
     - 6.559 to 6.914
     - 6.865
     - 70
     - 6.785
     - 51
   * - 10
     - 7.268 to 7.623
     - 7.615
     - 70
     - 7.595
     - 51
   * - 11
     - 7.978 to 8.332
     - 7.995
     - 70
     - 8.315
     - 51

With axes 0 to 7 the value changes between 4.035 ns and 4.785 ns: 52 where the next ``clk`` edge follows word 15's
capture within 4.035 ns, 51 where it follows 4.785 ns or more later. The derivation puts the change where word 5's capture, 200 ns earlier, crosses a ``clk``
edge, at 24 x 8.51 ns - 200 ns = 4.24 ns, so that word 5's count crosses 23 cycles before word 15's below it and 24
above it. With all 16 axes it changes between 2.525 ns and 3.335 ns, against 5 x 8.51 ns - 40 ns = 2.55 ns from word
13. Over phases spread evenly, these points give 52 in about half of the ticks with axes 0 to 7 and 71 in about 30%
of the ticks with all 16 axes; that share is derived, not measured. The same run with ``TICK_LAST_SEED`` = 2, 3 and 7
(other link clock phases, recorded in the same run) passed with the same counts with axes 0 to 7; with all 16 axes
seed 3 read 71 in 3 ticks, since its tick 3 came at 2.635 ns, after the change, and the other seeds in 4. The points
of change seen over the four seeds: 52 at 4.035 ns and below, 51 at 4.635 ns and above; 71 at 2.525 ns and below, 70 at
2.635 ns and above.

Each check was seen to fail on a bad input (``make tick-last-bad``, in the same run). Each bad input must end with
exit 1, the bench's FAIL line, the expected number of failed checks and the expected first failure:

- the range of axes 0 to 7 two above, 53 to 54: "axes 0 to 7, tick 0: TICK_CYCLES_LAST 52, expected 53 to 54", 12 of
  186 checks failed, one for each tick of that series;
- the range of axes 0 to 7 given for all 16 axes: "axes 0 to 15, tick 0: TICK_CYCLES_LAST 71, expected 51 to 52", 12
  of 186;
- the same RTL files without ``AVS_TWO_LANES`` (the one-lane chip) against the two-lane ranges: "the lane probe found
  1 lanes", 25 of 186, the probe and every tick of both series (134 or 135 with all 16 axes and 75 with axes 0 to 7,
  the compact order, 67 + 8);
- no range given: "no +expect_low_8 or +expect_high_8", 2 of 2, before the reset; no tick per series
  (``+phases=0``): "+phases=0 lies outside 1 to 64", 1 of 1;
- a deadline of 100 us: "watchdog: still running at 101000000" (ps), 1 of 61.

The make targets' verdicts were seen to fail as well (not kept): ``make tick-last LEVEL=avs_chip_2l`` with
``TICK_LAST_LOW_8=53 TICK_LAST_HIGH_8=54`` failed with the bench's FAIL line; ``make tick-last-bad`` with a copy of the
bench whose range check always passed failed at its first bad input (exit 0, not 1); both targets with
``FOUR_STATE_SIMULATION=no_such_simulator`` failed (exit 127); ``make tick-last`` at the one-lane level failed at
once.

Run time, measured on a machine shared with other runs: both targets 3.8 s in the recorded run; timed apart
afterwards, ``make tick-last`` 1.2 s and ``make tick-last-bad`` 3.5 s.

Limits of this case:

- It runs on the RTL only, in the four-state simulator and without timing: the phase acts through the order of the
  ``clk`` and ``link_clk`` edges alone. The clock tree's insertion delay and a synchronizer stage that settles late are
  not simulated. By reasoning, not by a run: a stage settles late only where a count changes next to a ``clk`` edge,
  which is a phase next to a point of change, and there either of the two values is the outcome. No netlist run
  enables only axes 0 to 7, and the bench was not built in Verilator.
- Only ``AXIS_ENABLE`` = 0x00FF and 0xFFFF are run. The link chapter says that a lane of 8 slots issues in the full
  order whatever the number of enabled slots, so a single axis of 0 to 7 should give the same figure; that is not
  measured.
- The output latency bound with axes 0 to 7 (482.5 ns at 52, the two-lane integration notes) follows from the measured
  52 and is not checked: every ``sync`` of this run comes 1,560 ns after its frame start.
- The case is not a run of the design description's bench, so the sign-off command's coverage and mutant counts do
  not include it.

Checks seen to fail
-------------------

Each change below, made to a copy of the cases or of the bench, failed the run at exactly that place: one expected
word of tick 120 of the notch case, and one expected output of tick 200 in the lane vectors; the release sweep's rule
with the dropped edge moved from the second to the third edge after the release (the sweep fits no release); the
expected levels of the first capture frame taken from a frame that starts with the word of axis 15 (16 levels differ).
The held-frame check of ``test=mbist`` failed while its frame was placed 0 ns and 20 ns after the start's request
edge, where the tick ran at once with 5 cycles. That was read as the frame arriving before the test had started; a
debug build that printed the start and the tick's opening (not kept) shows that the start was taken first and the
tick opened one and two cycles later, while the test ran: the fault of SR-5, with no axis staged, so the tick only
passed its words through. Before the RTL existed, a stand-in with
counters missing, MISO held after a frame and no filtering failed the counter, MISO, MBIST and model checks. The first
runs on the RTL failed on three faults of the bench itself (writes scheduled against a run that had already started,
``TICK_CYCLES_MAX`` taken from an overrun, frames of a reset window counted twice), which were mended, and later on the
schedule of the link soft reset cases above.

The checks added for the second review's cases and the surviving mutants were each seen to fail. The two checks of
``test=test_mode`` failed on copies of the RTL with each of the two mutants written in (round 1 of the shift, and the
capture-mode tick). A first form of the capture-mode check, on random samples with a narrow notch, passed with the
read-enable mutant, since the context word of memory A did not change from tick to tick; the sine and the wider notch
were chosen with the chip model so that it changes. ``test=full`` with ``+unseeded_section=43`` (the seed of axis 5,
section 3 left out) failed its section check, beside the outputs, which no longer match the model. The case
generator's section check raised when the window of the partial case was checked over all 16 axes, of which 12 pass
through. ``test=test_mode`` failed 24 to 30 checks on the final netlist of backend-9 (built by hand from the sign-off
command's flattened netlist and cell models) while the output link monitor still ran during the shift of the chains;
the monitor is now off during the shift, and the run passes there at three random starts, as ``test=full`` does with
the section check.

The checks of ``test=compact`` were each seen to fail on a bad input, none of which is kept: one expected word of the
mode-change case (axis 13 at tick 13, the first compact tick after the full order) changed by one bit failed the
output check at that tick and the count of fresh frames (2 of 572 checks); the bench built with the bound one cycle
lower (62 + n in place of 63 + n for ``lane_done``) failed the 39 compact ticks of the three cases and no other
check; the copy of the RTL and the sign-off's mutant 9 failed it as the survivor table above gives. The case
generator's update check raised twice while the mode-change case was written: a lost update of axis 2, section 3,
left every later output unchanged where a change left axis 2 out for the rest of the case (each change that leaves an
axis out is now followed by one that takes it back), and a repeated update of axis 5, section 2, did so with the
narrow notches and small steps of the workload cases, whose states moved less than the output's rounding; the compact
cases then took wide notches (``K1`` codes 0x84 to 0xA8) and ``STEP_SHIFT`` 0 and 1, with which it passes.

Limits
------

- ``test=compact`` is written for the one-lane chip's lane of 16 slots, the only build with a compact order. With two
  lanes it holds each tick to the two-lane limit of 72 cycles and still compares the outputs; on the two-lane chip it
  passes with its two-lane cases (run bench-2l-1, with the other eleven runs).
- The link chapter's table of ``TICK_CYCLES`` gave "about 74" for the compact order, where its own derivation, 73 + 2,
  is the figure for eight enabled slots; the run derives 67 + n for n slots, and the chip gives exactly that (68 to
  75). The table now gives 67 + n with this derivation.
- A soft reset is requested by an SPI write, and the next SPI request reaches the core at least 1.7 us later, so no
  SPI access can meet the first cycle after a soft reset. The first cycle is met by link frames and ``sync`` edges
  stepped across the reset's end.
- The closer link soft reset cases run at the run's random link clock phase, where the release can fall on one of
  three edges; their check accepts every outcome that the chapter gives over that window. The exact order of outcomes
  is checked by the release sweep, at one phase of ``clk`` against ``link_clk`` per run.
- The chapters say that a frame starting within 80 ns of the memory test's start may still be taken. The bench accepts
  a dropped frame as well as a held one; with this RTL the frame was held.
- ``test=mbist_busy`` failed on the RTL before the fix of SR-5 (run so_final-1): a start taken in the cycle in which a
  frame's tick opened, or in one of the three cycles before it, was accepted and the tick opened during the test. It
  passes on the RTL after the fix (so_fn-1). The run as the specification has it, with its checks of an
  ``AXIS_ENABLE`` written between ticks, passes on the patched RTL of release 2.3 (bench-eco2-1) and on its netlists
  (the gate-level check of eco2-signoff-1 and eco2-signoff-2l-1). On the RTL of releases 2.1 and 2.2 it fails 3 of
  1,327 checks at one lane and 3 of 1,523 at two: the start after an axis enabled between ticks is not refused, and
  two output frames then match no result. It fails the same checks on their synthesized and final netlists from each
  of the four starts, and the coverage runs and the mutant check's run with no mutant on stop at it, so those
  sign-off configurations measure no coverage and judge no mutant (signoff-16, signoff-2l-6, eco1-signoff-2,
  eco1-signoff-2l-2: SIGNOFF OPEN, each of these items a row of the pending list).
- In shift mode the RTL and the synthesized netlist only open their clock gates, while the final netlist shifts its
  chains. ``test=test_mode`` tells the two apart by ``scan_out`` and runs the word gate check only without chains; on
  the final netlist it checks instead that every chain passes ones, which the project's scan flush also does.
- Requests to a lane are written between ticks. Their placement on single cycles of a tick (at the pass, before it, held
  while a tick starts) is covered by the notch lane's unit testbench, not here.
- Which frames an overrun drops is not predicted; the run checks the count and the wholeness of what is sent.
- Besides the first frame of ``test=full``, the spectral checks rest on three frames: one with two tones on axis 0 and
  two of noise on axes 6 and 9. Matching a peak to a track over frames, retiring a track and seeds from peaks on several axes are covered by
  the track unit's own testbench, not here.
- Code that the runs do not reach: the saturation of the lane's internal values; track matching over frames and
  retiring; the seed position's clamp above bin 126; a zero and a saturated power level; an SPI read in the one cycle
  in which the averaging wants the port; a ``TICK_CYCLES_MAX`` write in the cycle of a tick's end; a frame whose word
  15 crosses in the cycle in which the tick before it ends; the memory test's mismatch paths, which need a faulty macro
  (the memory test cases above reach them, outside the sign-off command's count);
  and the test-mode paths of the reset controller and the SPI slave, which scan exercises. ``SPI_READ_LATE`` is not
  reached because every read returns within the control chapter's bound at the specified ``spi_sclk`` period.
- The clear branches of ``fft_engine`` are reached by no run, and no input was found that reaches them: the clear
  opens the lane, capture and spectral root gates but not the FFT's, and the FFT is idle at every clear (reset by the
  core reset, idle for the memory test). The spectral chapter's clear of the FFT (Clear) describes a case that does
  not arise. The branches are left counted, not excluded.

Test-mode path of the SRAM wrappers (release 2.2)
-------------------------------------------------

Release 2.2 changes the three SRAM wrappers by a patch of the release RTL: when ``test_mode`` and the wrapper's
memory test flag ``bist_en_q`` are both 1, each read-data register (``dout_q``; ``a_dout_q`` and ``b_dout_q`` of the
two-port wrapper) loads at every ``clk`` edge a test word made of the macro's input pins in place of the macro's
outputs (``test_path = test_mode & bist_en_q``, ``dout_next = test_path ? test_word : dout``, ``load = read_q |
test_path``), the test-mode path that the production test chapter proposes (Production test: scan patterns and fault
coverage, Results). A scan pattern sets the flag through the chain. With the flag at 0 a register in test mode holds,
so a tick run in test mode keeps the word that the last read left, as in release 2.1; in function mode the registers
load only after a read, with the flag at 0 or 1. The bench ``test_path_tb`` (``tb/test_path_tb.sv`` with the probes
``tb/test_path_probe_1p.sv`` and ``tb/test_path_probe_2p.sv``) checks that path and the unchanged function on the
whole chip, in every wrapper: the track table, the two capture and two power buffers, the two FFT banks and the
context memories of each lane (9 wrappers on one lane, 11 on two). The chip bench is not changed.

Unlike the chip bench, ``test_path_tb`` reaches inside the design. Scan is not in the RTL, so the values that a scan
load would give the wrappers' inputs are set by hierarchical force on each wrapper's input ports (address, write data,
request and write enable, the memory test request ``bist_req`` and select ``bist_sel``). The flag is not forced: the
bench drives ``bist_sel`` = 1 and ``bist_req.en`` = 1 one edge before the edges that need the flag at 1, and the
wrapper registers them into ``bist_en_q`` as it does for a memory test. ``bist_req`` is one net into every wrapper, so
all probes drive the same request at the same edges, and the bench checks at every rising edge that they do (a
difference fails the run). The macro enables inside a wrapper are forced while a capture needs them high, since the
wrapper holds them low in test mode, and the macro's outputs (``dout``; ``a_dout`` and ``b_dout``) are forced to
changing words while a hold check needs them to change. The registers are read by hierarchical reference. ``rst_n``
is held low for the whole run, which keeps every root clock gate open and the memory test controller idle (the
wrappers have no reset); ``scan_en`` stays low, so every edge in test mode is a capture. Wrappers whose inputs share a
net in the design (the two context memories of a lane, the two power buffers, the two capture buffers, and every
wrapper for the memory test request) get the same values at the same edges: in a first version of the bench with a
different address in each wrapper, the four-state simulator's force of the memory test request onto one FFT bank or
context memory also reached its neighbour.

Each wrapper goes through this sequence, all side by side:

#. function mode, flag 0: a fixed word is written and read back (on the two-port wrapper written through port B and
   read through port A); each register must hold the word after its load edge, at which the test word differs from
   it, and keep it for four edges without a read;
#. function mode, flag 1 (a memory test): a second word is written by a function write at one address shared by all
   wrappers, the flag is set, and each register must hold for six edges while the address and write data and the
   macro's outputs change and the test word differs from the held word; then two memory test reads of that address
   (``port_b`` 0, then 1), after which each register must take the word one edge after its read (on the two-port
   wrapper ``a_dout_q`` after the port A read and ``b_dout_q`` after the port B read, the other holding), and the edge
   at which the flag falls must not load;
#. test mode: an edge with the flag at 0 (the registers hold), an edge that sets the flag, then 32 captures with the
   flag at 1, each checked at the next falling edge against the test word computed from the forced inputs; the first
   24 on the one-port wrappers (12 on the two-port) take coded words, in which bit ``i`` is bit ``n mod 6`` of ``i``
   or its inverse, so every two bits of a test word differ in some capture, folded on the one-port wrappers once with
   an all-zero and once with an all-one address and enables; the rest take pseudo-random inputs from a fixed sequence;
   then one capture with the enables released, at whose edge the flag falls;
#. test mode, flag 0: each register must hold the word of that last capture for six edges while the address, write
   data, request and write enables and the macro's outputs change, with the test word different from the held word;
#. function mode: a third word written and read, checked as in 1;
#. test mode: an edge with the flag at 0, at which each register must keep the word of step 5 (the word that the last
   read left), an edge that sets the flag, and one capture with the enables as the wrapper drives them (low), checked;
#. function mode without a read: each register must keep the word of step 6 for six edges while the macro's output
   holds the word of step 5, which differs from it (the first of these edges still has the flag at 1).

At the end each probe checks its own stimulus: every bit of each test word was expected at 0 and at 1, every two bits
of a test word differed in some capture, and on the one-port wrappers every bit folded with an address bit or an
enable saw all four pairs of data bit and folded bit; a gap fails the run. Every mismatch is an ``$error``; the run
ends with ``BENCH PASS`` or with ``BENCH FAIL`` and ``$fatal``.

``make eco2-rtl`` writes the patched copy of the RTL of release 2.3, whose wrappers are those of release 2.2's patch;
then (``tests/test_path.mk``):

- ``make test-path`` runs the bench on that copy with the level's files and defines, in the four-state simulator with
  the kit's cell, pad and SRAM models and in Verilator built as the sign-off command builds benches (cell and pad
  models from the kit's Liberty, the clock gate model ``tests/scan_flush_clock_gate.sv``, the kit's SRAM models), and
  passes only on exit 0 and ``BENCH PASS`` in both;
- ``make test-path-bad`` runs it on the release RTL, which has no test-mode path, and passes only if both runs fail at
  a register check;
- ``make test-path-mutants`` runs ``tests/test_path_mutants.py``: a clean copy of the patched RTL must pass, then each
  of the hand mutations of ``tests/cases/test_path_mutants.csv`` (one line of one wrapper changed) must fail a
  register check in both simulators;
- ``LEVEL=avs_chip_2l`` selects the two-lane chip; ``make test-path-levels`` runs the first two at both levels.

At one lane ``make test-path test-path-bad`` is a step of ``make ci`` (run test-path-3: 126 s on three threads from a
build folder without the patched RTL or the Verilator cell models). The two-lane level's are not in CI.

Results, at commit 5c096fe with ``THREADS=3`` (each from a build folder without the patched RTL or the Verilator cell
models):

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - run
     - what
     - result
   * - test-path-3
     - ``make test-path test-path-bad``, one lane
     - patched RTL: 911 register checks, 306 captures checked, no mismatch, in both simulators; release RTL: 652
       mismatches in the four-state run, and Verilator stops at the first (track table, capture 0); 126 s in all
   * - test-path-2l-2
     - the same, two lanes
     - patched RTL: 1179 register checks, 374 captures checked, no mismatch, in both; release RTL: 858 mismatches in
       the four-state run, Verilator stops at the first (track table, capture 0); 146 s
   * - test-path-mutants-2
     - ``make test-path-mutants``, one lane
     - the clean copy passes in both simulators (911 checks); each of the 16 hand mutations below fails a register
       check in both; 719 s with three runs side by side, of which each Verilator build and run takes 110 to 128 s on
       one thread

The earlier runs test-path-1, test-path-2l-1 and test-path-mutants-1 were of the bench for the earlier select
(``test_path = test_mode``) on that patch; that bench fails on the present patch, whose test-mode captures need the
flag.

Each hand mutation below changed one line of the patched RTL and failed the run in both simulators; the first failed
check of the four-state run is given; Verilator stopped at the same check, with 0 where the four-state run read x
(``a_load_test_only``):

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - case
     - change
     - first failed check
   * - ``swap_47_46``
     - track table: bits 47 and 46 of the test word exchanged: ``assign test_word = {din[46], din[47], din[45:11],``
     - track table: test mode, capture 0: dout_q 0x6aaaaaaaaaaa, expected 0xaaaaaaaaaaaa
   * - ``xor_to_or``
     - track table: the address folded into the test word by OR in place of XOR: ``din[7:0] | addr}``
     - track table: test mode, capture 12: dout_q 0xaaaaaaaaaaff, expected 0xaaaaaaaaaaaa
   * - ``enables_reordered``
     - track table: the memory and write enables exchanged in the test word: ``din[10:8] ^ {wen, men, ren}``
     - track table: test mode, capture 24: dout_q 0x138f1fdf8b89, expected 0x138f1fdf8d89
   * - ``select_inverted``
     - track table: the select of the register's input inverted: ``assign dout_next = test_path ? dout : test_word;``
     - track table: function mode, the word read from the macro: dout_q 0xc3695ae81d71, expected 0x3c96a517e24b
   * - ``path_test_mode_only``
     - track table: the path taken on test_mode alone (the earlier select): ``assign test_path = test_mode;``
     - track table: test mode, memory test flag 0, before the captures: dout_q 0x3784e4e2b5d5, expected
       0x5a0fc3e17b24
   * - ``load_read_only``
     - one-port 512x32 wrappers: the register loads only after a read (release 2.1's enable): ``assign load = read_q;``
     - capture buffer 0: test mode, capture 0: dout_q 0xa50f3cd2, expected 0xaaaaaaaa
   * - ``load_always``
     - one-port 512x32 wrappers: the register loads at every edge: ``assign load = 1'b1;``
     - capture buffer 0: function mode, memory test flag 1, hold 1 edges without a read: dout_q 0xf63d54fa, expected
       0x6d2b94f1
   * - ``address_bit_inverted``
     - one-port 512x32 wrappers: bit 4 of the test word inverted: ``din[8:0] ^ addr ^ 9'h010}``
     - capture buffer 0: test mode, capture 0: dout_q 0xaaaaaaba, expected 0xaaaaaaaa
   * - ``bit_12_stuck``
     - one-port 512x32 wrappers: bit 12 of the test word stuck at 0: ``assign test_word = {din[31:13], 1'b0,``
     - capture buffer 0: test mode, capture 2: dout_q 0xf0f0e0f0, expected 0xf0f0f0f0
   * - ``path_flag_only``
     - one-port 512x32 wrappers: the path taken on the memory test flag alone: ``assign test_path = bist_en_q;``
     - capture buffer 0: function mode, memory test flag 1, hold 1 edges without a read: dout_q 0xac3fc94c, expected
       0x6d2b94f1
   * - ``a_men_stuck``
     - two-port wrappers: port A's enable bit of a_test_word stuck at 0: ``assign a_test_word = {b_din[31:9], 1'b0,
       a_addr};``
     - FFT bank 0: test mode, capture 3: a_dout_q 0x3fc03e00, expected 0x3fc03f00
   * - ``b_addr_from_a``
     - two-port wrappers: port A's address in place of port B's in b_test_word: ``assign b_test_word = {b_din[31:18],
       b_men, a_addr, b_din[8:0]};``
     - FFT bank 0: test mode, capture 0: b_dout_q 0xaaab54aa, expected 0xaaaaaaaa
   * - ``b_load_read_only``
     - two-port wrappers: b_dout_q loads only after a memory test read of port B: ``assign b_load = b_read_q;``
     - FFT bank 0: test mode, capture 0: b_dout_q 0xa50f3cd2, expected 0xaaaaaaaa
   * - ``a_load_test_only``
     - two-port wrappers: a_dout_q does not load after a function read: ``assign a_load = test_path;``
     - FFT bank 0: function mode, port A's word read from the macro: a_dout_q 0xxxxxxxxx, expected 0x6d2b94f1
   * - ``path_test_mode_only_2p``
     - two-port wrappers: the path taken on test_mode alone (the earlier select): ``assign test_path = test_mode;``
     - FFT bank 0: test mode, memory test flag 0, before the captures: a_dout_q 0xc14d1e26, expected 0xa50f3cd2
   * - ``path_flag_only_2p``
     - two-port wrappers: the path taken on the memory test flag alone: ``assign test_path = bist_en_q;``
     - FFT bank 0: function mode, memory test flag 1, hold 1 edges without a read: a_dout_q 0xdfde8694, expected
       0x6d2b94f1

Limits and weaknesses:

- The bench cannot be one of the sign-off command's benches (an ``[[extra_bench]]``), and the sign-off's own mutants
  in the changed lines are not caught by it. The command's mutant check simulates a netlist that Yosys writes from
  the mutated RTL, flattened into one module with no internal names; a sign-off run with this bench (as it was for
  the earlier select) as an ``[[extra_bench]]``, on a configuration made for it outside the repository (the one-lane
  configuration with the patched RTL as its design files and the chip bench's ``test=test_mode`` run left out;
  ``--only mutants``; run test-path-so-2), stopped with "the bench does not build: Can't find definition of 'u_core'
  in dotted scope/variable: 'dut.u_core'". The sign-off command's help (function, design) states that a bench does
  not reach inside ``dut``. The present bench reaches inside in the same way and more (the memory test inputs of
  every wrapper and the macros' outputs), so the same holds for it; that sign-off run was not repeated with it. A
  bench for that check would have to observe the test words at the chip's ports. The bench stays out of both levels'
  sign-off configurations.
- The chip bench's ``test=test_mode`` run failed on the earlier patch, which took the path on ``test_mode`` alone (run
  test-path-so-1, ``--only coverage``: "2 of 102 checks failed", first the output frame of the tick in test mode): its
  capture-mode check relies on the lane's context registers keeping the word of their last read while the memories
  are off in test mode (Runs, ``test=test_mode``). The present patch leaves the registers holding with the flag at 0,
  which that run does not set; steps 4 and 6 above check that hold on every wrapper. On the present patch the sign-off
  command's bench check passes every run of the chip bench, ``test=test_mode`` among them, at one lane (run
  eco1-bench-1, ``--only design,bench``: 17 of 17 items) and in each level's whole ECO sign-off.
- The flag is set through the wrappers' memory test inputs (``bist_sel`` and ``bist_req.en``), forced at their ports,
  not by a scan load: how a pattern loads ``bist_en_q`` through the chain is not exercised here. Likewise the nets from
  the units' logic and the memory test controller into the wrappers are not exercised, and the wrappers' own holding
  of the enables in test mode only in the last capture of step 3 and the capture of step 6.
- No read is issued at the last function-mode edge before ``test_mode`` rises, so a read whose load edge falls in
  test mode is not run. The patched wrapper loads the macro's output there (the flag at 0); a change that selects the
  test word on ``test_mode`` alone (``dout_next = test_mode ? test_word : dout``) while loading on ``test_path``
  differs from the patch only at that edge and would not be caught by this bench. It is not among the hand mutations.
- The memory test in function mode (step 2) covers reads only: memory test writes, compares and ``bist_fail`` are not
  checked here.
- The runs are without delays, at one ``clk`` period (8.51 ns), with ``rst_n`` low throughout; nothing here times the
  new paths.
- From random initial values (``+verilator+rand+reset+2``) the run stops at the first ``clk`` edge on the assertion of
  ``fft_butterfly`` ("result beyond 16 bits"), whose pipeline flops have no reset, before any check of this bench; the
  targets run from Verilator's default initial values.

``sync`` at the release of the link domain (release 2.3)
--------------------------------------------------------

The link chapter (Resets, the port table) gives the rule for ``sync`` at a reset of the link domain: during the reset
it is ignored; after the release only a rising edge after the release starts a frame, and a level that is already high
is no edge. A start with no buffer published since the reset sends no frame and counts as stale, so a ``sync`` taken
as an edge after a reset shows at the pins as one ``CNT_STALE`` event, ``STATUS.STALE`` and
``IRQ_STATUS.OUTPUT_STALE``. No run of the chip testbench checks the stale count against a ``sync`` that is high at
the release of the link domain. The bench ``sync_reset_tb`` stands beside the chip testbench and leaves its files as
they are: it compiles the chip testbench's package, link source, link monitor and SPI master, and includes its traffic
and register access tasks unchanged. It drives and reads only the chip's ports and runs no tick, so nothing is ever
published.

The release edge of ``rst_n`` is the second free ``link_clk`` edge after ``rst_n`` rises (the link chapter, Resets);
the bench computes it from its own link clock and keeps every rise of ``rst_n`` at least 1 ns from a ``link_clk``
edge. A soft reset's release falls on the second or third ``link_clk`` edge after the soft reset ends, which the pins do
not show, so the soft reset cases place ``sync`` inside the reset or after the latest release. Each case runs 8 trials
at random times, with every length and offset drawn in its range from the seed (``+seed``, default 1):

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Case
     - Stimulus
     - Stale events expected
   * - a
     - ``rst_n`` low 60 ns to 80 ns; ``sync`` rises 10 ns to 40 ns after ``rst_n`` falls and stays high until 1 us
       after ``rst_n`` rises; read 2 us after ``rst_n`` rises
     - none
   * - b
     - ``CONTROL`` = 0x0001 (``CORE_RESET``); ``sync`` rises 110 ns to 160 ns after the write's request edge (the 32nd
       rising ``spi_sclk`` edge), inside the reset of the link domain, and stays high 1.2 us; read after
       ``STATUS.CORE_READY``
     - none
   * - c
     - the same with ``CONTROL`` = 0x0002 (``LINK_RESET``); read 2 us after the request edge
     - none
   * - d
     - ``rst_n`` low 60 ns to 80 ns; a 60 ns ``sync`` pulse that rises 37 ns before the release edge, so it is high at
       the release edge and at the first edge after it
     - none
   * - e
     - a ``sync`` pulse of 60 ns that is low at the release edge and rises after it, by trial in turn: 1 ns to 19 ns
       after the release edge of ``rst_n`` (within the first ``link_clk`` period after it); 2 to 5 link periods and
       1 ns to 19 ns after it; after a ``LINK_RESET``, 1 to 3 link periods and 1 ns to 19 ns after the third
       ``link_clk`` edge after the latest end of the soft reset (the write executing 7 cycles after its request edge)
     - exactly one
   * - f
     - ``rst_n`` low 60 ns to 80 ns; a 60 ns ``sync`` pulse that rises 1 ns to 19 ns before the release edge, within
       the last ``link_clk`` period before it
     - none

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Passes when
   * - stale count
     - ``CNT_STALE`` (0x043), read over SPI after the reset, equals its value before the reset (0 after ``rst_n``;
       cleared by a write before each soft reset) plus the stale events expected
   * - stale flags
     - ``STATUS.STALE`` and ``IRQ_STATUS.OUTPUT_STALE``, read after ``CNT_STALE``, are 1 with a stale event expected
       and 0 without (``IRQ_STATUS`` is cleared before each soft reset)
   * - output link and SPI
     - no output frame in the whole run, no unknown output sample and no unknown ``spi_miso`` bit
   * - settings and deadline
     - the trials per case lie in 1 to 64, and the run ends before its deadline (100 us plus 250 us per trial of
       every case)
   * - the included tasks' checks
     - every SPI read returns the ready bit with MISO 0 in bits 0 to 22, the core is ready and ``ID`` reads 0xA51C
       after the first reset, and no output frame comes without a ``sync`` that expects it

The run is one call of the four-state simulator with the files and defines of the level's description of the patched
RTL of release 2.3 (``designs/avs_chip_eco2.json`` or ``designs/avs_chip_2l_eco2.json``, the copy that ``make
eco2-rtl`` writes), the kit's cell, pad and SRAM models with ``FUNCTIONAL`` defined, and timing off; it takes two
threads. Its targets (``tests/sync_reset.mk``), at either level (``LEVEL=avs_chip_2l`` for the two-lane chip), each
making the patched copies of the RTL that it needs:

- ``make sync-reset`` runs the bench on the patched RTL and passes only on exit 0, the bench's PASS line and each of
  the six cases with 8 trials and none failed;
- ``make sync-reset-bad`` runs the bad inputs below and passes only if each ends with exit 1, the bench's FAIL line
  with the expected count of failed checks and first failure, and the expected number of failed trials in each case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bad input
     - Must fail with
   * - release 2.2's RTL (``make eco-rtl``), whose ``sync`` synchronizer is reset with the link domain
     - every trial of cases a, b, c, d and f (all three stale checks of each, 120 checks), none of case e; first
       failure "case a, trial 0: CNT_STALE 1, expected 0"
   * - the patched RTL with every expectation inverted (``+expect_inverted``)
     - every stale check of every case (144); first "case a, trial 0: CNT_STALE 0, expected 1"
   * - the patched RTL with the ``sync`` synchronizer reset with the link domain again (``.rst_n (rst_link_n)`` in
       ``link_tx``)
     - as release 2.2's RTL
   * - the patched RTL with ``sync_last_q`` loading the synchronizer without the first-edge hold
       (``sync_last_q <= sync_level;``)
     - every trial of case f alone (24 checks); first "case f, trial 0: CNT_STALE 1, expected 0"
   * - the patched RTL with the hold lasting two edges (``link_first_edge = reset_wake_q[1]``)
     - the trials of case e with ``sync`` rising in the first link period after the release (trials 0, 3 and 6: 9
       checks), no other trial; first "case e, trial 0: CNT_STALE 0, expected 1"
   * - no trial (``+trials=0``); a deadline of 30 us
     - "+trials=0 lies outside 1 to 64", 1 of 1 checks; "watchdog: still running at ..."

Each mutated copy is the patched RTL with one line changed, and the target fails if the text to change is not found
exactly once. Without the first-edge hold, ``sync_last_q`` takes at the first edge after the release the level that
the synchronizer's first stage sampled at the edge before the release edge. A pulse that rises 37 ns before the release
edge is already high there, so case d passes without the hold; only a ``sync`` that rises in the last link period
before the release edge (case f) needs it.

Limits of this bench:

- It runs on the RTL only, in the four-state simulator and without timing: the release edge and the ``sync``
  placements act through the order of ideal edges. Every rise of ``rst_n`` and every ``sync`` edge placed against the
  release edge keeps at least 1 ns from a ``link_clk`` edge. A ``sync`` that changes within the setup window of the
  release edge resolves either way in the chip, and a synchronizer stage that settles late is not simulated. No
  netlist runs this bench.
- The soft reset cases cannot place ``sync`` against their release edge: b and c keep it high across the whole window
  in which the release can fall, and the positive soft reset placement comes after the latest release. Placements
  next to the release edge run with ``rst_n`` only.
- A ``sync`` that rose before a reset started and stays high through it is not run. With no tick run, a false edge
  shows only as a stale event; the bench does not run a reset with a buffer published before it.
- The bench does not tell the two levels apart (it runs no tick, so it finds no lane count); the level's defines come
  from its description.
- The bench is not a run of the design description's bench, so the sign-off command's coverage and mutant counts do
  not include it.

Scan pattern generator and its checks
-------------------------------------

The stuck-at pattern generator (``tools/atpg``, the specification's test chapter) has written cases on small netlists
in ``tests/cases/atpg``, each with the classes of its faults derived by hand in a ``.expect`` file beside it; ``make
atpg-cases`` runs the whole generator on each and compares every listed fault's class (in CI):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What it shows
   * - ``redundant``
     - ``q0 & !q0`` is 0 in every state: its stuck-at-0 faults are proven untestable (redundant), its stuck-at-1 is
       detected. Run once more against ``redundant_wrong.expect``, which calls the stuck-at-0 detected, the
       comparison reports that one fault, as it must
   * - ``random_resistant``
     - the stuck-at-0 of a 16-input AND needs all 16 flops at 1: with 128 random patterns alone it stays not decided;
       with the deterministic search it is detected
   * - ``macro``
     - a gate on an SRAM output and a buffer into an SRAM input: their faults are the memory shadow; the gate's
       output stuck at 1 is detected
   * - ``test_mode_blocked``
     - the deselected input of a multiplexer that ``test_mode`` selects: redundant at both values; the select stuck at
       1 tied; stuck at 0 detected
   * - ``clock_inverters``, ``clock_inverted``
     - two inverters in the clock path: the data faults captured, a stuck clock net between them detected by the
       chain test; one inverter: the generator stops (review case TR-1)
   * - ``reset_follows_flop``
     - a clear gate ``rst_n & q0 | rst_n``: the stuck inputs that make it follow ``q0`` are not decided, the others
       redundant or detected by a reset capture (review cases TR-2 and TR-4)
   * - ``tied_reset``
     - a clear on a tie-high cell: stuck at 1 tied, stuck at 0 detected by the chain test (TR-3)
   * - ``gate_test_enable``
     - a clock gate whose enable is tied high: its test enable stuck at 0 redundant (TR-5)
   * - ``search_limit``
     - run at a limit of 0 backtracks with no random patterns: the search for ``u_or/X`` stuck at 0 sets ``a`` to 1
       first, which shuts the output gate, and gives up; the pattern made for ``u_y/X`` stuck at 0 (``a`` 0, ``c`` 1,
       ``e`` 1) detects it, and the last fault simulation counts it detected by capture with that pattern, the first
       whose load sets ``a`` 0, ``c`` 1 and ``e`` 1 (a condition derived by hand, read off the patterns file). Run
       with the last fault simulation left out, the comparison reports that fault and its equivalent ``u_and/X`` not
       decided, as it must; the summary's count of moved faults equals the faults whose class differs between the two
       runs

The patterns of each level are checked by programs that share no code with the generator; they read only the pattern
and fault files, the STIL view, the final netlist and the kit's files (``tests/atpg_checks.mk``):

- ``make atpg-serial`` reads the STIL view with its own reader, takes the chain test, the first 16 patterns, 16 drawn
  by a fixed seed and the first pattern of each kind not yet among them, expands their calls into tester cycles and
  runs them on the final netlist from X in the four-state simulator with the kit's cell, pad and SRAM models,
  comparing every strobe with the STIL's expected value and every scan cell's state after each load. An unknown
  value where a known one is expected is a mismatch. It also counts the patterns that use a macro: those whose
  capture clocks a read-data register of an SRAM wrapper (``dout_q``, ``a_dout_q``, ``b_dout_q``, one for each
  output bit of the wrapper's macro) and whose unload expects a known value of that register; at least 16 must.
  The kit's SRAM models start from X and the wrappers never enable them in test mode, so such a known value comes
  only through the test-mode path at the macro pins of release 2.2.
- ``make atpg-parallel`` sets every scan flop of every pattern, applies the capture (or the reset pulse), and compares
  every flop and output with the pattern file, in the two-state simulator with cell models from the kit's Liberty,
  once with the SRAM outputs at 0 and once at 1, so that a bit the generator calls known does not depend on them; the
  compared bits of the two runs must agree. Its SRAM models keep what a pattern writes and count every write (memory
  and write enable at 1 at a rising edge of the macro's clock, the memory test's pins where its enable selects them)
  and every read; since test mode holds every macro disabled, one write or read fails the check.
- ``make atpg-fault-sample`` draws by a fixed seed 200 faults of a detected class and 100 others, injects each at its
  site in a copy of the final netlist (an input pin alone; an output pin, an output port and the pad pin that drives
  it on their whole net) and runs the chain test serially and the capture patterns by parallel load; every fault
  called detected must make a compare fail, and any other fault that does is reported. A fault of another class that
  the parallel load detects with the SRAM outputs at 0 and at 1 runs its detecting pattern again serially with the
  SRAM models' unknown outputs, and counts as detected only on a mismatch with a known value there.
- The serial and parallel checks refuse patterns made for another netlist, by the sha256 that the STIL view and the
  pattern file name.
- ``make atpg-check-cases`` runs the tests of ``tests/test_atpg_checks.py`` on small written inputs (a pattern file
  of two short chains, one with an inversion, whose scan data were worked out by hand from the tester protocol; the
  STIL reader; the fault injection), and makes broken copies on which each check must fail: one expected bit of the
  STIL flipped (serial), two chains' cells exchanged (serial), one expected bit of the pattern file flipped
  (parallel), a tie cell fault called detected (fault sample), a short load record (the STIL writer refuses it), and
  patterns of another netlist (refused); and a copy of the netlist with an inverter in chain 1 and its inversions
  declared, on which the serial check must pass, and must fail when at least 16 patterns must use a macro (the copy's
  patterns are the chain test alone). Two copies of the netlist serve the checks of the SRAM macros. In one, the
  test-mode select of one SRAM wrapper is tied to the function mode: in the cone of its read-data registers' ``D``
  pins, up to the macro's input pins, every gate input whose value ``test_mode`` at 0 decides alone (a net of the
  ``test_mode`` tree, or one driven from a gate that such a net holds at its controlling value, as the wrapper's
  select of ``test_mode`` and its memory test flag) is tied to that value, and the register's load is left as it is,
  so that the registers load the macro's output, a word that no pattern wrote: the serial check must fail on unknown
  values at strobes whose expected value is known, and the parallel check on runs that differ between the SRAM
  outputs at 0 and at 1. In the other, one macro's memory and write enables and another's memory and read enables
  are tied to 1, and the parallel check must fail on the writes and reads that it counts.

Results of the release runs are in the integration notes of each chip (Production test program).

Release 2.2: the checks on the functional ECO's netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 runs the checks on the final netlist of each level's functional ECO (Production test: scan patterns and
fault coverage, Release 2.2: a test-mode path at the SRAM macros) and on the patterns made from it. They read the
generator's netlist and folder, ``ATPG_NETLIST`` and ``ATPG`` of ``tools/atpg.mk``, which ``ATPG_LAYOUT`` selects
(``eco2``, the default from release 2.3: ``$(ECO2_FINAL)/avs_chip.v`` and ``$(ECO2)/atpg``; ``eco1``: release 2.2's
``$(ECO1_FINAL)/avs_chip.v`` and ``$(ECO1)/atpg``). ``ATPG_NETLIST``, ``ATPG_CHECK_DIR``,
``ATPG_PATTERNS``, ``ATPG_FAULTS`` and ``ATPG_STIL`` name other files, and ``ATPG_CHECK_OUT`` the folder that the
checks write into:

.. code-block:: text

   make atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases THREADS=4
   make atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases LEVEL=avs_chip_2l THREADS=4

What the design (b) of the test chapter changes in the checks: the serial check counts the patterns that use a macro
through the test-mode path and fails below 16; the parallel check's SRAM models record writes and reads, which fail
it, and the agreement of the runs with the SRAM outputs at 0 and at 1 is counted bit for bit; two broken copies of the
ECO's netlist (above) show each of these fail. The fault sample is unchanged; it runs on the new SRAM models.

Weaknesses of these checks, found by reasoning: the count of patterns that use a macro takes a clock edge at a
read-data register as a load, which holds for the synthesized registers, each behind a clock gate; a register whose
enable were built as a multiplexer before ``D`` would count when it only holds. The count is over the 33 patterns of
the serial run, not over every pattern. The tied-select copy finds the select through cells whose output one input
decides (AND, NAND, OR, NOR and their variants with an inverted input); a select built from other cells makes the case
stop with an error, not pass. The write and read count of the parallel check rests on one store in the testbench
that the two-state simulator once dropped (see the development run below); the macro-access copy fails only while
that count works.

Run atpg-checks-eco1-1 (one lane; ``make atpg-serial atpg-parallel atpg-check-cases atpg-fault-sample`` with
``THREADS=4``, ``ATPG_CHECK_DIR`` and ``ATPG_NETLIST`` naming the level's ECO pattern folder and ECO final netlist,
``ATPG_STIL`` and ``ATPG_CHECK_OUT`` a folder of the run's own, with the checks of this change) checked the release
patterns of the revised ECO: the files that ``make atpg`` wrote for the ECO's final netlist (sha256 fa7b7632...;
patterns.txt c68c9cb9..., faults.txt 3bd8fc77...; 3,127 patterns: 2 chain, 3,117 clock, 8 reset). The STIL view that
the run wrote from them differs from the one beside them only in the two header comment lines that name the files'
paths. Results:

- Serial: 33 patterns (2 chain, 30 clock, 1 reset) through 84,165 tester cycles, 215,727 strobes and 551,076 cell
  states compared, no mismatch; 28 of the 30 clock patterns run use a macro (16 needed), and each of the 9 wrappers is
  reached, in 6 to 12 of them. 64 s.
- Parallel: all 3,127 patterns with the SRAM outputs at 0 and at 1, 40,951,820 bits compared, no mismatch, the two runs
  agree at every compared bit, no macro written or read. 113 s (the simulation itself 17 s).
- Bad inputs (701 s for all cases): the 15 tests on written inputs passed; every earlier broken copy failed its check
  and the inverted chain passed, and with the inverted chain's patterns the serial check failed on 0 patterns that use
  a macro. With the test-mode select of ``u_core.u_capture.u_buf0`` tied to the function mode (64 gate inputs in the
  cones of its 32 registers), the serial check failed with 576 mismatches, none with a known value (unknown values
  where the unload expects known register bits, the first in the unload of pattern 6), and the parallel check failed with the
  runs at SRAM outputs 0 and 1 differing at 27,168 compared bits in 849 patterns. With the enables of two macros tied
  to 1, the parallel check failed on 1,647 writes and 1,647 reads in 1,647 patterns in each run.
- Fault sample: 300 faults drawn by seed (154 detected by capture, 46 by the chain test, 26 memory shadow, 6 not
  decided, 9 redundant, 59 tied): all 200 of a detected class detected. Of the 100 others, one was detected: fault
  31071, ``rebuffer1006/A`` stuck at 1, not decided, which the chain test detects from X (a fault that the generator
  left not decided although its chain test detects it; not looked into further in this run). Six were possibly
  detected: two of the memory shadow in one SRAM fill only; one not decided by pattern 6 by parallel load with both
  fills but not serially with the SRAM models' unknown outputs; three scan enables of read-data registers stuck at 0
  (not decided), at strobes of the chain test whose expected value is unknown only. 467 s.

Run atpg-checks-eco1-2l-1 (two lanes; ``make atpg-serial atpg-parallel atpg-check-cases`` with ``LEVEL=avs_chip_2l``,
``THREADS=4`` and the variables as in atpg-checks-eco1-1) checked the two-lane release patterns of the revised ECO
(netlist sha256 0201364d...; patterns.txt 37bbd471..., faults.txt f2ff01d5...; 3,321 patterns: 2 chain, 3,309
clock, 10 reset):

- Serial: 33 patterns (2 chain, 30 clock, 1 reset) through 94,620 tester cycles, 243,091 strobes and 620,260 cell
  states compared, no mismatch; 29 of the 30 clock patterns run use a macro, and each of the 11 wrappers is reached,
  in 6 to 13 of them. 95 s.
- Parallel: all 3,321 patterns with the SRAM outputs at 0 and at 1, 48,814,152 bits compared, no mismatch, the two
  runs agree at every compared bit, no macro written or read. 198 s (the simulation itself 24 s).
- Bad inputs (``atpg-check-cases``, stopped for want of time before its last case): the 15 tests on written inputs
  passed and every case before the last failed its check as it must (the earlier broken copies, the inverted chain,
  which passed, and its patterns against the count of 16). With the test-mode select of
  ``u_core.g_lane1.u_lane1.u_ctx_a`` tied to the function mode (126 gate inputs in the cones of its 64 registers),
  the serial check failed with 1,280 mismatches, none with a known value, and the parallel check with the runs at SRAM outputs 0 and 1 differing at
  62,976 compared bits in 984 patterns. Not run on two lanes: the macro-access copy (stopped while it was being
  built) and the fault sample; they remain to be run on the two-lane release patterns.

Development run atpg-checks-eco1-dev-1 (one lane; ``make atpg-serial atpg-parallel atpg-check-cases
atpg-fault-sample`` with ``THREADS=4``, the pattern folder and netlist given by ``ATPG_CHECK_DIR`` and
``ATPG_NETLIST``) checked the patterns of run atpg-eco1-dev-1, made by the generator with seed 1 on the ECO's final
netlist of the first RTL change, in which the path was taken on ``test_mode`` alone (netlist sha256 98646d50...;
3,118 patterns: 2 chain, 3,108 clock, 8 reset). That netlist is not the release's: the RTL change was revised to take
the path with ``test_mode`` and the wrapper's memory test flag both 1, and the ECO was made again. Results:

- Serial: 33 patterns (2 chain, 30 clock, 1 reset) through 84,165 tester cycles, 218,127 strobes and 553,476 cell
  states compared, no mismatch; all 30 clock patterns run use a macro, and every one of the 9 wrappers is reached (in
  12 to 22 of them). 48 s.
- Parallel: all 3,118 patterns with the SRAM outputs at 0 and at 1, 41,231,972 bits compared, no mismatch, the two runs
  agree at every compared bit, no macro written or read. 119 s (the simulation itself 18 s).
- Fault sample: 300 faults drawn by seed (148 detected by capture, 52 by the chain test, 14 memory shadow, 3 not
  decided, 16 redundant, 67 tied): all 200 of a detected class detected; none of the 100 others detected, 5 possibly
  (four of the memory shadow in one SRAM fill only, and one not decided by parallel load with both fills but not
  serially with the SRAM models' unknown outputs). 445 s.
- Bad inputs (712 s for all cases): the 15 tests on written inputs passed; every earlier broken copy failed its
  check and the inverted chain passed; with the inverted chain's patterns, which are the chain test alone, the serial
  check failed on 0 patterns that use a macro. With the test-mode select of ``u_core.u_capture.u_buf0`` tied to the
  function mode (64 gate inputs in the cones of its 32 registers), the serial check failed with 768 mismatches, none
  with a known value: unknown values at strobes and cell reads whose expected value is known; the parallel check
  failed with the runs at SRAM outputs 0 and 1 differing at 53,152 compared bits in 1,661 patterns. With the enables
  of two macros tied to 1, the parallel check failed on 1,661 writes and 1,661 reads in 1,661 patterns in each run.
- The first run of the parallel check's write and read count counted nothing: the two-state simulator dropped the
  store that starts the count as dead, since a second store cleared it after the loop. The macro-access copy showed
  it, by passing; the second store was taken out, and the figures above are from the runs after that.


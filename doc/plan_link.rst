Links, ticks, clocks and resets
-------------------------------

An input frame carries one 16-bit sample per axis. ``link_rx`` writes it into one of two 16-word input buffers
(``in_buffer``) at the ``link_clk`` edges that capture the words, and passes a Gray-coded word count into ``clk``.
``tick_seq`` follows that count, starts each lane as soon as the words of its slots have crossed, copies the axes whose
filter is disabled, gives ``spec_capture`` its sample and measures the tick. When the tick ends it returns the input
buffer with a Gray-coded release count and publishes the completed output buffer. ``out_buffer`` holds three output
buffers. ``link_tx`` sends the newest complete one when ``sync`` rises. ``clock_ctrl`` holds the root clock gates and the
test clock multiplexers, and ``rst_ctrl`` generates the reset of every domain.

Input link
~~~~~~~~~~

A frame is 16 consecutive ``link_clk`` cycles with ``ilink_frame`` high. Word i carries axis i as a 16-bit two's
complement value. ``ilink_frame`` and ``ilink_data`` are valid 9 ns after the rising edge of ``link_clk`` at the pads and
are sampled on the next rising edge. The buffer flops capture straight from the pads: the edge that captures word i
writes it into the buffer and advances the word count in the same edge.

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour of ``link_rx``
   * - Frame start
     - A start is a rising edge at which ``ilink_frame`` is high after an edge at which it was low. The frame is taken
       if the core reports ready (through the link-side synchronizer), an input buffer is free and no zero fill is
       running. Otherwise the whole frame is dropped and counted once in ``CNT_DROPPED`` and in no other counter.
   * - Words 0 to 15
     - Each word is written at its capture edge, and the word count advances by one.
   * - Short frame
     - If ``ilink_frame`` is low at the edge that should capture word k (k < 16), words k to 15 are written with zero,
       one per ``link_clk`` cycle from that edge, and the word count still advances to 16. The buffer's error flag is
       set with the first zero word, before the count reaches 16. The frame is counted once in ``CNT_SHORT``.
   * - Long frame
     - Words after word 15 are ignored. The frame is counted once in ``CNT_LONG`` at its 17th word.
   * - After a reset
     - ``link_rx`` takes no frame until it has seen ``ilink_frame`` low. A frame that is already high at the first
       ``link_clk`` edge after the release is not taken and is counted in ``CNT_SHORT``, since it reaches the chip cut.

The word count advances by exactly 16 for every frame taken, short frames included, and not at all for a dropped frame.

Input crossing
~~~~~~~~~~~~~~

The word count is one free-running 5-bit count of the words written over both buffers, modulo 32. Bit 4 is the buffer
and bits 3:0 the word. ``link_rx`` holds it in Gray code in flops of the link domain, and ``tick_seq`` synchronizes each
bit with two stages on ``clk``. Each value stands for one ``link_clk`` period (20 ns, 2.35 ``clk`` periods), so a
synchronizer on the free clock sees every value, and the core never sees a count that did not exist. Behind the gate
of the link-domain synchronizers (below) the first count of a frame can reach the core up to two ``clk`` edges late,
together with the next one, so the count then advances by two at once; each value it shows existed, since at most one
bit changes near any ``clk`` edge. ``tick_seq`` extends the count to six bits by following its steps (the difference of
the count and its own copy, whatever its size), so that two full buffers (32 words) are told apart from two empty ones.

The input words and the error flags are held data. A word is read by a lane or by ``tick_seq`` only after the count that
covers it has crossed. ``tick_seq`` contains an assertion that every lane sample read comes after its word has crossed.

``tick_seq`` returns a 2-bit Gray count of released frames, which ``link_rx`` synchronizes with two stages on the free
link clock. At a frame start ``link_rx`` compares the frames written (bits 5:4 of its word count) with the frames
released. A buffer is free when fewer than two frames are held.

Minimum tick period
~~~~~~~~~~~~~~~~~~~

The minimum tick period is the time from a frame start to the moment when the link sees the release of that frame's
buffer, rounded up to a tenth of a microsecond. One lane, the slower configuration and the one built, sets it.

.. list-table::
   :header-rows: 1

   * - Step
     - One lane
     - Two lanes
   * - Frame start to the capture of word 15 (16 ``link_clk`` cycles)
     - 320 ns
     - 320 ns
   * - ``TICK_CYCLES`` at most (136 and 72 ``clk`` cycles)
     - 1157 ns
     - 613 ns
   * - Release count register (one ``clk`` cycle)
     - 8.5 ns
     - 8.5 ns
   * - Link-side synchronizer (at most three ``link_clk`` cycles)
     - 60 ns
     - 60 ns
   * - Total
     - 1546 ns
     - 1001 ns

The minimum tick period is therefore 1.6 us (80 ``link_clk`` cycles) between frame starts. At that period every tick
ends before the next frame starts, and every frame finds both buffers free. Frames that come closer are taken while a
buffer is free: the second buffer holds one frame while a tick runs, and a frame that finds both buffers held is
dropped and counted.

Tick sequence
~~~~~~~~~~~~~

A tick opens when the first word of the next frame has crossed, the previous tick has ended, the core is ready, every
lane is idle and ``out_buffer`` holds a buffer for writing. At the opening ``tick_seq`` pulses ``tick_boundary``.
``tick_boundary`` comes 6 to 10 ``clk`` edges after the ``link_clk`` edge that captures word 0 when the previous tick
has ended and the other conditions already hold: 7 to 9 by the state of the gate of the synchronizers from the link
domain (below), one edge more when a first synchronizer stage resolves late, and 6 when a release from ``link_tx`` has
just opened the root gate of ``out_buffer``.

``tick_seq`` also tells the register file when to apply the staged lane settings (``settings_apply``): in the cycle of
``tick_boundary``, and in any cycle in which no tick is open, waking or publishing, no word of a frame is held and every
lane is idle. A setting written between ticks therefore takes effect within a few cycles, and the settings in effect
stay unchanged from a tick's opening until every lane has finished its burst.

From the next cycle ``tick_seq`` raises the root gate request of each lane that has an enabled axis. A lane in the full
issue order (see the notch chapter) starts when word 8L+5 has crossed (with one lane: word 13), so that the word of
slot j has crossed by issue cycle j. The one lane in the compact issue order, taken when at most 8 of its 16 axes are
enabled, reads every enabled slot's word within its first 8 cycles, so it starts once all 16 words have crossed. A lane
with no enabled axis is neither clocked nor started. ``tick_seq`` reads the 16 words of the frame in order as they cross.
It copies every axis whose filter is disabled into the output buffer, and it passes the word of the axis named by
``cap_axis`` to ``spec_capture`` with one ``cap_valid`` pulse per tick (not while ``SPEC_RUN`` is clear or MBIST runs).

The tick ends in the cycle of the last write-back: the last ``lane_done`` of the started lanes or the last
pass-through write, whichever comes later. At that edge ``tick_seq`` returns the input buffer, records
``TICK_CYCLES`` and, unless the frame was short, publishes the output buffer in the next cycle. A short frame runs its
tick on the zero-filled words. Its result is not published, so the next ``sync`` repeats the previous output and
counts it as stale.

``TICK_CYCLES`` is the number of ``clk`` edges from the one at which the first synchronizer stage takes the word-15
count through the edge that writes the last result, both counted. ``tick_seq`` starts the count at the synchronizer
output and adds the synchronizer depth (2). A frame that completes while the previous tick still runs keeps its own
count, so the waiting time is included. The counter saturates at 1023.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Expected ``TICK_CYCLES``
     - Derivation
   * - 2
     - 70 or 71
     - Lane 1 starts one cycle after word 13 has crossed, issues 64 sections and writes its last result 8 cycles after
       the last issue: 73 cycles. Word 13 crosses 4 or 5 cycles before word 15. 73 - 4.5 + 2 gives 70 to 71.
   * - 2, only axes of 0 to 7 enabled
     - 51 or 52
     - Lane 1 has no enabled slot and is not started; the pass-through writes of words 8 to 15 end within a few cycles
       of word 15. Lane 0 starts one cycle after word 5 has crossed and writes its last result 73 cycles after its
       start; word 5 crosses 10 link words, 23 or 24 cycles, before word 15: 73 - 23.5 + 2. Measured on the RTL at
       the chip's ports by the bench ``tick_last_2l_tb`` (run tick-last-2l-1): 52 and 51, each in 6 of 12 ticks
       spread over the phase of ``clk`` against word 15's capture (the verification chapter, Tick length with axes 0
       to 7).
   * - 1 (built)
     - 134 or 135
     - The lane starts after word 13 and issues 128 sections: 137 - 4.5 + 2.
   * - 1 (built), n of at most 8 axes enabled (compact order)
     - 67 + n (68 to 75)
     - Edges 1 and 2 of the count take word 15's count into the two synchronizer stages; the lane starts one cycle
       later, so its cycle c ends at edge 4 + c, and its ``lane_done`` falls in cycle 63 + n (the notch chapter's
       compact order): 4 + 63 + n. With eight slots that is 73 + 2: one cycle to the start, 8 rounds of 8 cycles, the
       last result 8 cycles after the last issue, and the 2 synchronizer edges.
       ``test=compact`` checks every compact tick against 67 + n exactly. The full-load figure ``bench_tick_cycles``
       has 16 axes and the full order.

The testbench's workload run measures the figure on the whole design and prints it as ``FIGURE tick_cycles``.

Output buffers and output link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three 16-word output buffers are written from ``clk`` by the lanes and by the pass-through copy. Lane L slot j writes
word 8L+j (with one lane, slot j writes word j), and a lane writes only slots whose filter is enabled. Each buffer is owned by one side at a time, and ownership passes by toggles:

.. list-table::
   :header-rows: 1

   * - Event
     - Core side (``out_buffer``)
     - Link side (``link_tx``)
   * - Publish
     - Holds the index of the written buffer, flips ``pub_toggle``, marks the buffer as given to the link and takes a
       free buffer for the next tick
     - On the synchronized toggle, takes the index as the newest complete buffer and echoes the toggle on ``pub_ack``.
       A newest buffer that was never sent is released at once.
   * - ``sync`` start
     - none
     - Locks the newest complete buffer for the whole frame and releases the buffer sent before it. If nothing new is
       complete, it sends the locked buffer again.
   * - Release
     - On the synchronized toggle of that buffer, marks it free
     - Flips the buffer's own release toggle

The core opens a tick only when it holds a buffer for writing and ``pub_ack`` has echoed its last publish, so no publish
is missed and the core never writes a buffer that the link holds. The link holds at most two buffers, the locked one and
the newest, so the core always gets the third back.

``sync`` is synchronized with two stages on the free link clock. At the first ``link_clk`` edge after the synchronized
rising edge, ``link_tx`` locks a buffer and registers word 0 with ``olink_frame`` high. Words 1 to 15 follow on the next
15 edges, and the edge after word 15 takes ``olink_frame`` low. ``olink_frame`` and ``olink_data`` come straight from
flops before the pads.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - ``sync`` high and low time
     - at least 40 ns (two ``link_clk`` periods)
   * - ``sync`` rising edge to the ``link_clk`` edge that launches word 0
     - 40 ns to 60 ns, 80 ns when the first synchronizer stage resolves late
   * - Output valid after that edge
     - within 12 ns into 10 pF
   * - Output-crossing bound
     - 40 ns: the publish flop changes at most two ``clk`` periods after the edge counted last in ``TICK_CYCLES``, and the
       toggle must be taken by the synchronizer no later than ``sync`` (one ``link_clk`` period)
   * - Fresh output
     - a ``sync`` that rises at least ``TICK_CYCLES`` times 8.51 ns plus 40 ns after the ``link_clk`` edge that captures
       word 15 sends that tick's result (644 ns at 71 cycles)
   * - Older output
     - a ``sync`` that rises at least 40 ns before ``TICK_CYCLES`` times 8.51 ns after that edge sends the previous result

Every output frame is one whole tick's result, old or new. A start that finds nothing new sends the locked buffer again,
sets ``STATUS.STALE`` and counts one ``CNT_STALE`` event. A start with a fresh buffer clears ``STATUS.STALE``. A start
with no buffer published since the last reset of the link domain sends no frame and counts as stale.

Crossings
~~~~~~~~~

Every synchronizer is a ``sync_2ff`` with two stages. Held data is read only after the synchronized signal that
qualifies it has changed.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - ``word_gray[4:0]``
     - ``link_rx`` to ``tick_seq``
     - synchronizer per bit, Gray count
   * - input buffer words, error flags
     - ``in_buffer`` to the lanes and ``tick_seq``
     - held data, qualified by the word count
   * - ``release_gray[1:0]``
     - ``tick_seq`` to ``link_rx``
     - synchronizer per bit, Gray count
   * - ``core_ready``
     - ``tick_seq`` to ``link_rx``
     - synchronizer, level
   * - dropped, short and long event toggles
     - ``link_rx`` to its ``clk`` side
     - synchronizer and edge detector, one-cycle pulse on ``clk``
   * - ``pub_toggle``
     - ``out_buffer`` to ``link_tx``
     - synchronizer
   * - ``pub_index``, output buffer words
     - ``out_buffer`` to ``link_tx``
     - held data, qualified by ``pub_toggle``
   * - ``pub_ack``, ``release_toggle[2:0]``
     - ``link_tx`` to ``out_buffer``
     - synchronizer per bit
   * - stale event toggle, stale level
     - ``link_tx`` to its ``clk`` side
     - synchronizer
   * - ``sync``
     - pad to ``link_tx``
     - synchronizer on the free link clock, without reset, so that it runs through a reset of the link domain
   * - ``rst_n``, link reset request
     - pad and ``rst_ctrl`` to the reset synchronizers
     - asynchronous assertion, release through ``sync_2ff`` in each domain

The paths from the input buffer flops to the lane input registers and from the output buffer flops to the output
registers of ``link_tx`` cross clock domains as held data. Their data is stable for at least one ``clk`` period before
the qualifying count or toggle leaves its synchronizer, so they are constrained by a maximum delay of one ``clk``
period instead of being timed as paths within a clock.

Clocking
~~~~~~~~

``clk`` enters at the south pad and feeds a short free trunk to the root gate cluster (``clock_ctrl``) beside the pad.
Each root gate is a ``cg_cell`` whose enable comes from a flop beside it. The flops and the synchronizers of the
crossings form the always-on group. A request at cycle t sets the enable flop at the end of t, so the gate passes its
first edge at the end of cycle t+1. A pulse into a gated unit is issued only in a cycle in which that unit's
``*_clk_on`` is high, so no pulse is lost behind a closed gate. The test enable of every gate is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Serves
     - Request
   * - lane0 (and lane1 with two lanes; the built chip has no lane1 gate)
     - ``notch_lane`` 0 (and 1)
     - ``tick_seq``: during a tick while the lane has an enabled axis and has not finished, while the lane is not idle,
       and during a clear; MBIST forces it open
   * - capture
     - ``spec_capture``
     - the unit, and ``tick_seq`` while a capture sample or a clear waits; MBIST forces it open
   * - fft
     - ``fft_engine``
     - the unit; MBIST forces it open
   * - spec
     - ``power_avg``, ``peak_search``, ``track_assoc``
     - the units, and ``tick_seq`` during a clear; MBIST forces it open
   * - mbist
     - ``mbist_ctrl``
     - the unit
   * - regs
     - ``reg_file``, SPI core side, ``irq_ctrl``
     - the register file
   * - outbuf
     - ``out_buffer`` write side
     - ``tick_seq`` from the opening of a tick to its publish, and ``out_buffer`` while a release or an allocation waits
   * - tickseq
     - ``tick_seq``
     - a change of the synchronized word count, a frame waiting or in progress, a publish, a capture sample, a clear,
       or a change of ``mbist_busy``

``link_clk`` enters at the west pad and passes a ``clk_mux`` that selects ``clk`` in test mode. The free link trunk feeds
the always-on link flops (the frame wake flop, the reset wake flops and the synchronizers of ``sync``, the release
count, ``core_ready`` and ``pub_toggle``) and one root gate at the west pad. The gated link clock serves the buffers and
control of ``link_rx``, ``in_buffer`` and ``link_tx``. The link gate is open when any of these holds:

.. list-table::
   :header-rows: 1

   * - Term
     - Keeps the gate open for
   * - ``ilink_frame`` from the pad
     - every edge of a frame, the capture of word 0 included: the level is valid 9 ns after the previous edge, so the
       gate's latch holds it before the capture edge
   * - ``ilink_frame`` at the previous edge
     - the edge that sees the frame end
   * - reset wake
     - two edges after the release of the link domain reset, so ``link_rx`` samples ``ilink_frame`` low before a frame
   * - zero fill
     - the remaining words of a short frame
   * - synchronized rising edge of ``sync``
     - the start edge
   * - new publish
     - the edge that takes the synchronized ``pub_toggle`` and releases a superseded buffer
   * - output frame
     - the 16 words and the edge that takes ``olink_frame`` low

The synchronizers on ``clk`` of the link domain's toggles, levels and Gray word count (the word count in ``tick_seq``,
the three event toggles in ``link_rx``, the stale toggle and level in ``link_tx``, the three release toggles and the
publish acknowledge in ``out_buffer``: 28 flops) run on ``clk`` behind a gate of their own, ``u_link_sync_gate`` in
``clock_ctrl``. On the free clock they took 0.125 mW in idle, a quarter of the idle standard-cell power (run power-6
of the workload power report), while their inputs change only at the link edges that pass the link gate.

Gate of the synchronizers from the link domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``link_idle_q``, a flop on the free link clock, samples the link gate's enable at every link edge as the gate's latch
does, inverted: after edge n it is 1 if the gate shut edge n. ``u_link_idle_sync`` (two flops on ``clk``) synchronizes it
and ``link_idle_hold_q`` delays the synchronized copy by one more ``clk`` edge. ``u_link_sync_gate`` passes a ``clk``
edge unless both copies were 1 after the edge before. All three reset to 0, so the gate is open during and after a
reset. Every input of the gated synchronizers is a register on the gated link clock, so it changes only at a link edge
n that passes the link gate.

Crossing argument. Write T_L = 20 ns for the link period and T_C = 8.51 ns for the ``clk`` period, with T_L > 2 T_C.
Let an input change just after link edge t_n, and let e1, e2, ... be the ``clk`` edges after t_n, e0 the last one at or
before it. A free-running synchronizer takes the new value into its first stage at e1 or, if e1 falls in the first
stage's window, at e2; its second stage holds it after e2 or e3.

- If edge n-1 also passed the link gate, ``link_idle_q`` is 0 from t_(n-1) to t_(n+1). The edges e(-1) and e0 lie
  after t_n - 2 T_C > t_(n-1) + 2.98 ns and before t_n, and e1 and e2 before t_n + 2 T_C < t_(n+1), so the first
  synchronizer stage of ``link_idle_q`` takes 0 at e(-1), e0, e1 and e2 without a window. The gate's enable after e0,
  e1 and e2 is then 1, so the gated synchronizers take edges e1, e2 and e3: at every edge at which a free-running one
  takes the new value, up to the edge after which both of its stages hold it. The gated output equals the
  free-running one at every ``clk`` edge.
- If edge n is the first edge that passes the link gate after one it shut (the first word of a frame, the acknowledge
  of a publish, the release and stale toggles at a ``sync``), ``link_idle_q`` falls at t_n together with the input. Its
  synchronized copy falls after e2 (e3 if e1 falls in the window), so the gate's enable is 1 after e2 and the gated
  synchronizers take edges e3 and e4 at the latest: the new value reaches the output at most two ``clk`` edges later
  than on a free-running clock, never earlier. The delayed copy keeps the gate open for the second stage's edge if the
  link gate shuts again after edge n.
- While the gate is shut each stage of every gated synchronizer equals its input, except within the two ``clk`` edges
  after a change at the first edge of an opening, where a stage waits for the gate. Each edge that the gated
  synchronizer takes samples the input at the same time as a free-running one, and at most one bit of a Gray count or
  toggle set changes near any ``clk`` edge, so every value that it shows existed and the values come in order. At an
  opening it may show the first value late and the next one with it, so a Gray count can advance by two at once (the
  word count does so at some frame starts; ``tick_seq`` takes any step), and a toggle never changes twice within two
  link edges (each toggles at most once a frame or a ``sync``).
- The delayed copy covers a single link edge that passes the link gate: if the first ``clk`` edge after it takes
  ``link_idle_q`` in its window and resolves to the old value, the synchronized copy shows the opening for one edge
  only, and the delayed copy holds the gate open for the second stage's edge. The bench below has no metastability,
  and scratch copies of the RTL without the delayed copy passed it with every change after one shut edge two edges
  late; the copy is kept for that case.

What a delay of up to two ``clk`` edges changes: ``tick_seq`` may open a tick up to two cycles later after the first word
of a frame (the lane starts on word 13 or word 15, which cross while the gate is open, so ``TICK_CYCLES`` and the results
are unchanged); the acknowledge of a publish and the release of an output buffer return up to two cycles later; the
stale and dropped-frame events are counted up to two cycles later. Each of these is within the uncertainty of one
``clk`` edge that any synchronizer of an asynchronous input has, plus one cycle, and the sequencer waits for each
return rather than timing it. The chip's bench passes bit-exact with the gate (every output frame against the model).
The case at the frame edges (``make link-sync-gate``, tests/link_sync_gate_tb.sv) runs the RTL of ``clock_ctrl``,
``link_rx``, ``link_tx`` and ``out_buffer`` (with the word count's synchronizers built as ``tick_seq`` builds them) in
the four-state simulator with the kit's gate and multiplexer models: frames that start right after the link gate
shut, back-to-back frames and gaps of 1 to 3 link cycles, short and dropped frames, publishes and ``sync`` edges at
the ends of the output frame, over 40 phases of the two clocks. Each of the 14 gated synchronizers (28 flops) is
compared with a free-running one on the same input at every ``clk`` edge. In its run of 186,758 ``clk`` edges (62,638
with the gate shut), 21,530 changes after an open link edge came out with no lag, and 3,330 at the first edge of an
opening with a lag of one edge (503) or two (2,827), none more; the word count advanced by two 373 times of 17,355.
With the link clock at 7 ns (shorter than one ``clk`` period) and at 17 ns (just under two) it fails with its reasons
(``make link-sync-gate-cases``); it passes at 17.02 ns and fails at 17.00 ns.

In the test modes the link domain runs on ``clk`` (25 MHz) through the test clock multiplexer, T_L = T_C, and the
crossing argument above neither holds nor is needed: ``link_idle_q``, the synchronizer stages, ``link_idle_hold_q``,
the gate and the 28 gated flops are then all on ``clk``, and every path between them is a path of one clock that
sign-off times. The table below is generated from the final netlist, the scan chain order and the timing tables of
the sign-off run that it names (``make link-sync-gate-modes``, part of ``make signoff``). It shows, in the shift and
capture modes as in the functional mode and at every corner: a setup and a hold check at the gate's enable pin
(``GATE``); no check at its test enable (``SCE``), which ``scan_en`` holds constant by case analysis in each mode; setup
and hold checks at the data and scan inputs of the four enable flops and of the 28 gated flops; and ``clk`` reaching
all 28 gated flops through the gate, with arrivals within a few picoseconds of each other. In the shift mode
``scan_en`` holds the gate open through ``SCE``, so the 28 flops shift at every edge; the table gives the chain and
place of each, and ``make scan-flush`` on the final netlist passes every chain bit for bit (each chain's measured delay
equals its length, no mismatch), through these flops too. In the capture mode ``SCE`` is low and the gate passes the
capture edge to the 28 flops only while the scan-loaded ``u_link_idle_sync.stage_q[1]`` and ``link_idle_hold_q`` are not
both 1; the project's pattern generator models the gate as the kit's cell does, a clock gate whose enable its latch
holds from the state before the edge (Production test: scan patterns and fault coverage), and no test mode is
specified to run the link function.

.. include:: link_sync_gate_modes.rst

``spi_sclk`` passes a ``clk_mux`` that selects ``clk`` in test mode. Register-level gates of the buffers and counters
come from their write enables.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Source and length
     - Resets
     - Release
   * - ``rst_n``
     - pad, at least 60 ns (three ``link_clk`` periods); it acts at once without a clock
     - everything
     - ``rst_sys_n`` at the second ``clk`` edge after ``rst_n`` rises, ``rst_link_n`` at the second free ``link_clk``
       edge, ``rst_spi_n`` with ``rst_n``
   * - Core soft reset
     - ``CONTROL.CORE_RESET``, 16 ``clk`` cycles from the register file's request
     - ``rst_core_n`` (lanes, ``tick_seq`` clear state, spectral chain), ``rst_xclk_n`` (the ``clk`` ends of the
       crossings: ``tick_seq`` tick state, ``out_buffer`` ownership, event synchronizers) and ``rst_link_n`` (the whole
       link domain)
     - ``clk`` ends after 16 cycles, link domain two or three ``link_clk`` edges later; then the clear runs
   * - Link soft reset
     - ``CONTROL.LINK_RESET``, 16 ``clk`` cycles (6.8 ``link_clk`` cycles)
     - ``rst_link_n`` and ``rst_xclk_n``
     - as above, without the clear

The link domain reset is asserted at once by a flop of ``rst_ctrl``. It is released by the link reset synchronizer on
the free link clock after the soft reset ends, so its length is at least 16 ``clk`` cycles, more than three ``link_clk``
cycles. Each soft reset resets both ends of every crossing between the link domain and ``clk`` that it touches. The
``clk`` ends are released before the link ends, and both ends restart from zero counts and equal toggles, so no false
event and no buffer mismatch survives. The ``sync`` synchronizer has no reset: ``link_tx`` holds its last ``sync`` level
at 1 from the reset through the first free ``link_clk`` edge after the release, and compares the synchronizer's output
with it from the second edge on, so the first level compared is the one at the release edge, and a ``sync`` that is
high there is no rising edge (Resets, ``sync``). In test mode every synchronized and soft reset is replaced by ``rst_n``.

After ``rst_core_n`` is released, and after MBIST, ``tick_seq`` raises the root gate requests of the lanes, capture and
spec units, pulses ``clear_start`` when their gates are open and waits for ``clear_done`` of every lane and of the
capture, power and track units. ``STATUS.CLEARING`` is set meanwhile. ``STATUS.CORE_READY`` rises when all are done,
and ``link_rx`` takes frames from then on.

.. list-table::
   :header-rows: 1

   * - Port
     - During a reset of its domain
     - After the release
   * - ``ilink_frame``, ``ilink_data``
     - ignored
     - Edges are counted from the release: edge 1 is the first free ``link_clk`` edge after the one that releases
       ``rst_link_n``, 20 ns after it. A frame that is high at edge 1, because it began during the reset or because
       its word 0 falls on edge 1, is not taken and counts once in ``CNT_SHORT``. A frame that starts at edge 2
       (40 ns) is dropped and counts once in ``CNT_DROPPED``, because ``core_ready``, reset with the link domain, is
       still in its synchronizer. A frame that starts at edge 3 (60 ns) or later is taken if the core is ready and a
       buffer is free. After a link soft reset both buffers are free and the release comes two or three edges after
       the soft reset ends, so a frame whose word 0 is captured 120 ns or more after the soft reset ends is taken.
       After ``rst_n`` or a core soft reset frames are dropped until ``STATUS.CORE_READY``.
   * - ``olink_frame``, ``olink_data``
     - low and zero; a frame being sent is cut
     - No frame is sent until a tick has been published after the release. ``sync`` edges before that send nothing and
       count as stale.
   * - ``sync``
     - ignored
     - Only a rising edge after the release starts a frame; a level that is already high is no edge.
   * - Event outputs to the counters
     - none
     - none from the reset itself

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Frame start while the core clears after a reset or MBIST, or while MBIST runs
     - dropped, ``CNT_DROPPED``; the fall of ``core_ready`` at the start of MBIST takes up to 80 ns to reach
       ``link_rx``, and a frame that starts before it has arrived is taken and held until the core is ready again
   * - Frame start with both input buffers held (frames closer than the minimum tick period)
     - dropped, ``CNT_DROPPED``; the frames already held are processed in order
   * - Frame start during the zero fill of a short frame
     - dropped, ``CNT_DROPPED``
   * - Frame cut by a reset of the link domain
     - its words are discarded with the word count; if it is still high at the first edge after the release it counts
       once in ``CNT_SHORT``, otherwise in no counter
   * - Frame start at the first, second or third edge after the release of the link domain reset
     - by its start edge, as the port table after the release states: not taken, ``CNT_SHORT`` (first edge, 20 ns);
       dropped, ``CNT_DROPPED`` (second edge, 40 ns); taken if the core is ready and a buffer is free, otherwise
       dropped, ``CNT_DROPPED`` (third edge, 60 ns, and later)
   * - Short frame
     - zero-filled, ``CNT_SHORT``, tick run but not published; the next ``sync`` repeats the previous result
   * - Long frame
     - first 16 words taken, ``CNT_LONG`` once
   * - ``sync`` during an output frame
     - ignored; the frame in progress completes
   * - ``sync`` in the window in which a buffer is being published
     - either the older or the newer result is sent whole, depending on whether the synchronized ``pub_toggle`` has
       reached ``link_tx`` by the start edge (bounds in the output table)
   * - Publish while the newest buffer has not been sent
     - the older buffer is released at once and never sent
   * - Two ticks ending close together
     - the second publish waits until ``pub_ack`` has echoed the first
   * - Core soft reset during a tick
     - the tick is abandoned and nothing is published; lanes are reset; the output link is reset with the link domain.
       The frame of the abandoned tick counts in no counter
   * - Link soft reset during a tick
     - the tick is abandoned and nothing is published; the lanes finish their burst on the words present, and the next
       tick opens once they are idle. A slot whose word the lane reads after the reset has started reads input buffer
       0, which can hold words of an earlier frame or of the next one. The frame of the abandoned tick and a frame held
       in the second buffer were taken, so they count in no counter: not in ``CNT_TICKS``, ``CNT_DROPPED`` or
       ``CNT_SHORT``
   * - Core and link soft reset together
     - as a core soft reset

Design review
=============

The architecture plan was reviewed against the requirements in two rounds, by reading. The first round's findings
(DR-1 to DR-12) are tracked with their states in the review table. The second round worked the link protocol, the input
crossing, the link clock gate, the idle power budget, the start of the memory test and the full-load power window
through concrete cases. Each case that held for the plan is kept here with the fix and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test
   * - SR-1
     - A short input frame (``ilink_frame`` falls after word 12) left a tick half done. Lane 0 had written back axes 0
       to 7, lane 1 still waited for words 13 to 15, and only a word count crossed into ``clk``, so the sequencer could
       neither finish nor abort the tick. Waiting blocked the buffer and dropped every later frame; reusing the buffer
       mixed the next frame's words into the open tick. A soft reset released in mid-frame gave the same short frame.
     - high
     - ``link_rx`` zero-fills the missing words at one per link cycle, so the count still reaches 16, and sets the
       buffer's error flag before the last word is counted. ``tick_seq`` finishes that tick, releases the buffer and
       does not publish its output, so the next ``sync`` repeats the previous frame with the stale flag. After any
       reset ``link_rx`` waits for ``ilink_frame`` low before it accepts a frame.
     - ``test=link_errors`` (short frames of 13, 5 and 1 words, then clean frames) and ``test=resets`` (soft resets
       released in mid-frame)
   * - SR-2
     - The word count and the buffer index crossed through separate synchronizers. When the first word of frame N+1
       changed the index from 0 to 1 and the count from 16 to 1 on one edge, the core could see index 1 with count
       16 for one cycle and start the lanes on the words of frame N-1.
     - high
     - One free-running 5-bit Gray count of words written over both buffers crosses alone; bit 4 is the buffer and the
       count advances exactly 16 per accepted frame. The core sees only counts that existed.
     - ``test=link_errors`` and ``test=full``: every output frame equals the model's result for its own input frame;
       ``tick_seq`` asserts that every lane sample is read after its word has crossed
   * - SR-3
     - The link clock was woken only by ``ilink_frame``. A ``sync`` between frames found its synchronizer and the
       transmitter without a clock, so no output frame started and a short pulse was lost; a link soft reset between
       frames could not be released until the next frame, whose first words were then lost.
     - high
     - The synchronizers for ``sync``, the buffer toggles and the reset release run on the ungated link clock. The
       link gate opens for ``ilink_frame``, a synchronized ``sync`` edge, a new publish or a pending reset release, and
       stays open until the output frame ends.
     - ``test=link_errors`` (``sync`` between frames, link soft reset between frames followed by a frame)
   * - SR-4
     - The idle budget. With no axis enabled and frames and ``sync`` still arriving, the standard cells take 20.2% of
       their full-load frame average (0.617 of 3.053 mW, run power-3 on the layout of record, backend-9), above the 20%
       that the specification allows (Budgets, idle power). The always-on registers on the free clocks and their
       trees take most of it.
     - medium
     - The power closure gives it: the always-on floor and the workload power report. The power closure record gives
       the fix and its figures.
     - The power check on the idle window of ``test=idle`` (``power_window_start_ns`` to ``power_window_end_ns``)
       against the full-load frame average, by ``tools/workload_power.py`` (``make power-reports``)
   * - SR-5
     - An MBIST start over SPI while an ``AXIS_ENABLE`` write waits in the staged register and a frame is still in the
       input crossing. The start looks at the axes in effect, which are still zero, while the frame's tick may open in
       the next cycles with the staged axes and run the lane on memories that the test owns.
     - high
     - The control chapter (Memory test) states the rule: the test starts only if ``AXIS_ENABLE`` in effect is zero,
       the units are idle, the tick sequencer holds no word of a frame and has no tick waking, open or publishing, and
       no clear is running; otherwise the start is refused and the frame's tick runs at once. From an accepted start
       the core reports not ready and the sequencer wakes no tick while the test is busy, so a frame that started before
       it is held and its tick runs after the clear. The staged lane settings take effect at the opening of a tick and
       in any cycle in which no tick is open, waking or publishing, no word of a frame is held and every lane is idle
       (the control chapter, Register access), so an ``AXIS_ENABLE`` written between ticks is in effect within a few
       cycles and a later start is judged against it. Open, found by reading and not run: an ``AXIS_ENABLE`` written
       while a tick runs is applied in the first cycle after it in which every lane is idle and no word is held, which
       is also the first cycle in which a start can be accepted; a start judged in exactly that cycle sees the value
       before the write while the new value takes effect at the same edge. No tick opens while the test runs, so the
       lanes see no effect; the test runs where the rule would refuse it.
     - ``test=mbist_busy``: with no axis enabled, written or in effect, a frame is sent and the start's request edge
       is stepped by one ``clk`` period from 8 periods before the capture edge of word 0 to 5 after it; each of the 14
       steps must end refused with the frame's tick run at once, or held with the tick run after the clear
       (``TICK_CYCLES_LAST`` 1023), never with a tick during the test; steps whose start executes before word 0 is
       captured must be held, those that execute 8 cycles or more after it refused. Then, with the input link stopped,
       one axis enabled between ticks must refuse a start written 2 us later, and ``AXIS_ENABLE`` = 0 written after
       two ticks with every axis enabled must let a start written 2 us later run to its end with every macro passing.
   * - SR-6
     - The full-load power window could hold notch sections in pass-through (never seeded, retired, or set by a
       clear), which read and write nothing, so that full-load power, and every ratio taken against it, would come out
       low.
     - medium
     - The full-load run seeds all 128 sections over SPI before its first frame and retires none; the case generator
       checks that any one section made pass-through from any tick of the power window on changes its axis's output
       at a tick that the bench compares.
     - ``test=full``: all 128 sections seeded and none retired by the case's writes, no ``TRACK_EVENT`` or
       ``CLEAR_DONE`` flag raised in the power window, and every output of the window and the ticks after it
       bit-exact against the model; seen to fail with one section left unseeded (``+unseeded_section``)

Two-lane floorplan
------------------

Before the first routing of the two-lane chip, its floorplan and lane map were reviewed by reading the specification,
the floorplan script and its queries, the lane map in the RTL and the reports of a first placement (backend-2l-1).
Each finding is kept here with its failing case, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test
   * - FR-1
     - The two-lane die, 2,661.12 um square (7,081,560 um²), is 15.2% over the die area of 6,149,000 um² that the
       floorplan chapter gave, and the largest die within it would put the two-lane netlist at 63.1% utilization.
     - high
     - None in the layout: 6,149,000 um² is the one-lane level's die area limit. The floorplan chapter gives both
       outlines, and the specification's two-lane limits hold the two-lane die area, ``die_area_um2`` at most
       7,081,600 um², as a goal.
     - Sign-off's goals check at the two-lane level against the limit ``die_area_um2`` of the two-lane limits: die
       area 7,081,560 um² within it (signoff-2l-1 to signoff-2l-3 against the same figure held in the level's
       configuration; the release runs against the limit itself)
   * - FR-2
     - The clock tree script found the unit root gates as ``u_core.u_clocks.u_gate_*``. Lane 1's gate stands in a
       generate block (``u_core.u_clocks.g_lane1_gate.u_gate_lane1.u_gate``), so it was hung behind the always-on
       group's delay cells: lane 1's 1,064 clock pins arrived at 3.920 ns on average against 2.678 ns for lane 0,
       1.24 ns apart on every path between lane 1 and the units around it.
     - high
     - Root gates are matched as ``u_core.u_clocks.*u_gate_*``; the one-lane chip has the same ten gates under both
       patterns.
     - Clock tree report of the flow (backend-2l-2): lane 1's pins at 2.577 to 2.764 ns (mean 2.675), lane 0's at
       2.572 to 2.746 ns (mean 2.692); on the routed, extracted layout at slow, lane 1 at a mean of 2.768 ns and lane
       0 at 2.783 ns (clock-2l-2)
   * - FR-3
     - The reset to lane 1 failed its recovery check in the placement report by 0.964 ns. Legalization keeps cells
       that are not members of a band's region out of the band, so four sg13g2_buf_1 repeaters of the reset stood above
       lane 1's context B, 230 um from their loads, at 0.9 to 1.2 ns each.
     - medium
     - After legalization, a repeater that drives cells of one band alone and lies on a failing path joins the band,
       and the cells are legalized again. No path fails on the one-lane layout, so nothing joins there and its placed
       layout is unchanged.
     - Placement report: -0.964 ns before, +0.095 ns after with 13 repeaters joined (backend-2l-2); recovery at slow
       on the routed layout +0.544 ns (signoff-2l-2)
   * - FR-4
     - The ``clk`` pad (die x 1,621 to 1,701) stands mostly in front of capture buffer 1 (from 1,634.30), not in the gap
       between lane 1 and the capture buffers that the pad ring table names; ``scan_en`` takes that gap, and the
       ``scan_in`` and ``test_mode`` pads face lane 1's context A.
     - low
     - None: the two-lane chip keeps release 1.1's pad order and sides. The root gate cluster is placed at the row
       point nearest the pad, (1,609.1, 362.9), inside the gap, and the scan inputs are timed in the test modes.
     - Shift and capture timing at the two-lane level: setup +16.511 ns, hold +0.101 ns (signoff-2l-2)
   * - FR-5
     - The floorplan chapter's two-lane figures (a 1,995.84 um core and 400 um bands) came from an older netlist and
       did not match the script (1,935.36 um and 370 um).
     - low
     - The floorplan chapter has a section on the two-lane chip with the outline's derivation from the two-lane
       netlist, the macro places and the known risks with their figures.
     - Floorplan report of backend-2l-2 and the floorplan chapter

Production test model
---------------------

Before the pattern generator was written, the test chapter's model of the capture and shift modes was read against the
RTL, the constraints, the scan insertion scripts and both released final netlists, hunting faults in how clock gates,
lockup latches, the synchronizer gate, resets and macros are modelled. Each finding is kept here with the fix and the
written case of the generator that covers it (``make atpg-cases``; the cases are in ``tests/cases/atpg``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test
   * - TR-1
     - The chapter stopped the generator at any inverter in the clock network, but both clock trees are built of
       inverter pairs (2,874 inverters on one lane, 3,106 on two), so the generator could not run on either netlist.
     - high
     - The generator follows each clock path's polarity: an inverter passes the pulse; a flop or clock gate reached at
       odd polarity is an error. Below a stuck clock net a lockup latch is taken as shut, which is pessimistic.
     - Cases ``clock_inverters`` (two inverters: the data faults captured, a stuck clock net between them detected by
       the chain test) and ``clock_inverted`` (one inverter: the generator stops)
   * - TR-2
     - A one-frame reset capture calls detected a fault that makes a clear follow a flop: with ``u_core.u_rst._061_``
       (a21o, rst_n & core_run_q | rst_n) stuck at 1 on its ``A1``, a reset capture with ``core_run_q`` loaded 1
       keeps 484 flops in the frame, while on the chip ``core_run_q`` clears and the 484 flops clear after it. Nine
       such faults were found by enumeration on the two netlists.
     - high
     - The generator checks that every clear is a function of ``rst_n`` alone in the fault-free test mode, and
       evaluates each fault of a clear's cone on every assignment of the cone's inputs; a fault that makes a clear
       depend on a flop's state or an unknown is not decided.
     - Case ``reset_follows_flop`` (the a21o's ``A1`` stuck at 1 and ``B1`` stuck at 0 not decided, ``A2`` at either
       value redundant, ``B1`` stuck at 1 detected by a reset capture)
   * - TR-3
     - The chapter said every flop's reset comes from ``rst_n``; 4,950 of 6,589 flops (5,705 of 7,409 on two lanes)
       and all lockup latches have ``RESET_B`` on a tie-high cell, and the latch's clear was not modelled.
     - medium
     - The chapter gives the split; those stuck-at-1 faults are tied; the latch's clear is modelled.
     - Case ``tied_reset`` (stuck at 1 tied, stuck at 0 detected by the chain test)
   * - TR-4
     - A ``RESET_B`` stuck at 1 on a pin that follows ``rst_n`` would be proven untestable if the search covered the
       clock capture only.
     - medium
     - The capture kind is a decision of the search: clock capture or reset capture.
     - Case ``reset_follows_flop`` (``u_rst/B1`` stuck at 1, found by a reset capture) and ``tied_reset``
       (``f1/RESET_B`` stuck at 1)
   * - TR-5
     - A fault in the shift network whose change no state lets through, such as the test enable of the test clock gate
       (``GATE`` is ``test_mode``) stuck at 0 or a lockup latch's ``GATE_N`` stuck at 0, fitted no class.
     - medium
     - A fault whose change dies at held nodes that it does not alter has no effect in shift from any state; with a
       completed search it is untestable.
     - Case ``gate_test_enable`` (the gate's ``SCE`` stuck at 0 redundant, ``GATE`` stuck at 0 detected)
   * - TR-6
     - The chapter said every domain takes ``clk`` through the test clock multiplexers (the core tree takes it from its
       pad), called 40 ns a fifth of the functional clock (4.7 times its period), and its clock waveform had an event
       at the cycle boundary.
     - low
     - Wording; the clock falls at 12 ns and rises at 32 ns of a cycle.
     - The serial check of the patterns, which drives that waveform
   * - TR-7
     - The reason given for the macros' unknown outputs was an earlier read in the cycle; in test mode the wrappers
       hold every macro enable low, so the outputs keep the last functional read.
     - low
     - Wording.
     - Case ``macro`` (faults seen only through the macro are the memory shadow)
   * - TR-8
     - The change of ``scan_en`` between shift and capture is not timed, and its tree is 30 levels deep on one lane and
       42 on two.
     - low
     - The protocol gives each capture a cycle without a pulse on each side (72 ns from the change to the next edge).
       Measured on release 2.2's ECO'd layouts at the slow corner with their extraction: ``scan_en`` reaches its
       last pin 9.086 ns after the change on one lane and 12.429 ns on two, a margin of at least +63.437 ns and
       +60.298 ns against the 72 ns, the clock arrival, setup and uncertainty at each of the 7,490 and 8,439 pins.
       Its hold against the edge before the change, with the change 8 ns after that edge as the protocol has it, is
       +6.733 ns and +5.310 ns (with the constraints' minimum input delay of 0 ns it would be -1.267 ns and
       -2.690 ns, which the protocol never gives).
     - ``make scan-en-arrival SCAN_EN_LAYOUT=eco1 [LEVEL=avs_chip_2l]`` (runs scan-en-arrival-eco1-1 and
       scan-en-arrival-eco1-2l-1); ``make scan-en-arrival-cases`` fails on a 5 ns window and on a flop without its
       scan enable check
   * - TR-9
     - Antenna diodes (20 on one lane, 17 on two) carry pin faults with no effect.
     - low
     - They stay in the list and end as untestable, which the chapter says.
     - The fault list of each level

Test-mode path of release 2.2
-----------------------------

Before the layout change of release 2.2, the chosen design change (the test-mode path: in test mode each SRAM
wrapper's read-data registers load the macro's input pins in place of its outputs, on every capture) was read against
the test chapter, the clock control, the constraints of the shift and capture modes, the wrappers and the users of
their read-data registers. The changed RTL was synthesized with the release's synthesis script (two threads; the
netlist equals the one that the layout change takes, byte for byte but for its header line), and the release 2.1
final netlists of both levels were read. The cases are in ``tests/cases/eco1_review``; each takes the files it reads
as arguments (its README gives the commands); the counts and results below are those of run eco1-review-1. No
pattern run, sign-off run or power run was made on the changed
netlist for this review: the figures below are counts in netlists, figures of the release runs, or arithmetic on them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test
   * - TR-10
     - The two-port wrapper's test word carries the enables as they reach the macro (``a_men`` in ``a_dout_q[8]``,
       ``b_men`` in ``b_dout_q[17]``), but in test mode ``a_men = a_ren & ~(test_mode | bist_en_q)`` is 0 whenever
       the multiplexer selects the test word, so ``a_dout_next[8]`` is ``test_mode ? 0 : a_dout[8]``. Synthesis
       builds both bits as registers that ``test_mode`` clears: on all four two-port macros of one lane, ``A_MEN``,
       ``A_REN``, ``B_MEN`` and ``B_WEN`` reach no register (16 pin bits), against the wrapper's comment that every
       input pin reaches one register bit. The one-port taps (``din ^ {men, wen, ren}``) survive this synthesis but
       are just as redundant in test mode; a trial that folded the two-port enables into data bits the same way kept
       port A's tap and still lost port B's. Whatever survives observes only the enable net stuck at 1; the request
       logic behind the ``test_mode`` gate stays blocked.
     - medium
     - Accepted before the layout change: the two-port enable nets' stuck-at-1 is not observed by scan (on port A it
       only adds reads; on port B it writes in every cycle, which the memory test would see). The wrappers' comments
       and the test chapter name the address and write-data pins only.
     - ``macro_pin_taps.py`` on the synthesis of the changed RTL: FAIL, 16 pin bits (a listed miss); it fails on
       the release 2.1 final netlist (443 pin bits, no taps) and passes on the one-port macros
   * - TR-11
     - Faults on the functional read path become untestable instead of memory shadow: with ``test_mode`` at 1 the
       multiplexer's macro input (``A_DOUT`` or ``B_DOUT`` into an a22oi, whose other term ``~test_mode`` holds
       at 0) is blocked, as are ``read_q``'s input of the new load OR and the enable nets stuck at 0 (tied). These
       paths are live in the functional mode and only the memory test exercises them. With about two blocked faults
       a read-data bit (432 bits on one lane, 560 on two), 864 faults leaving the divisor would raise the test
       coverage of run atpg-1 from 97.28% to 97.57% with no pattern (arithmetic on run atpg-1's counts).
     - medium
     - With the path's condition on the memory test flag (TR-23) the macro's side is not blocked: a pattern that
       loads ``read_q`` as 1 with the flag at 0 makes the register load the macro's unknown output, so the generator
       classes these faults as memory shadow, not untestable. The select gates' macro-side inputs hold 1,513 faults of
       the memory shadow on one lane and 1,847 on two (the test chapter, Results of release 2.2); the memory test,
       not scan, covers them, and no run has simulated the memory test against them.
     - The pattern runs on the ECO'd final netlists (atpg-eco1-1, atpg-eco1-2l-1), their faults by cell and pin
   * - TR-12
     - The test word leaves out the memory test's pins (``A_BIST_*``, ``B_BIST_*``), the byte masks and ``A_DLY``:
       their hold-fix delay cells, the fan-out buffers of ``bist_data_q`` and the ``& ~test_mode`` gates stay
       unobservable. On the release 2.1 final netlists: 227 cells with 972 pin faults and 1,013 tie cells on one
       lane; 253 cells with 1,090 pin faults and 1,341 tie cells on two lanes (the tie counts equal the test
       chapter's). The two-port wrapper's comment (every input pin reaches one register bit) is not true of them.
     - low
     - Accepted: they are listed as the memory shadow that remains, and the comment names the functional pins only.
       Folding ``bist_addr_q`` into the word would reach the delay cells on the memory test's address.
     - ``memory_test_pin_cells.py`` on each level's release 2.1 final netlist
   * - TR-13
     - The functional read path now passes a multiplexer (an a22oi and an inverter for most bits in the synthesis)
       between ``A_DOUT`` and the register's ``D``, where the notch lanes chapter (Pipeline, stage 2) says the read
       is registered at the macro pins with no logic before the register. On the release layouts that path has
       +1.610 ns of setup slack at the slow corner on one lane (run release-5) and +1.683 ns on two (run
       release-2l-2); the slow Liberty tables give about 0.2 ns to 0.4 ns for the two cells at small loads (an
       estimate from the tables, not a timing run).
     - low
     - The chapter's stage 2 names the select gate. On the ECO'd layouts the worst setup slack into the 432 (560)
       read-data registers' ``D`` pins at the slow corner is +1.226 ns on one lane (was +1.610 ns) and +1.375 ns on
       two (was +1.683 ns); the worst hold there at the fast corner is +1.644 ns and +1.554 ns; the electrical checks
       pass at the macro pins.
     - Sign-off of the ECO'd layouts (runs eco1-signoff-1 and eco1-signoff-2l-1), per-end slacks of their timing
       reports against release 2.1's (release-5, release-2l-2)
   * - TR-14
     - Each tap adds a load on a net into a macro pin. It must sit on the net at the pin, after the hold-fix delay
       cells, or those cells (the largest group of the test chapter's memory shadow) stay unobservable. The tightest functional hold on the release layout is into a macro pin
       (+0.090 ns at the fast corner, run release-5); an added load slows that net, which does not reduce hold, and
       can raise the slew at the pin.
     - low
     - The layout change connects each tap at the net of its own macro's pin (a bus that feeds two macros is tapped
       at each). On the ECO'd final netlists every address and write-data pin bit reaches a read-data register on
       one lane; on two, all but two (``B_ADDR[0]`` of one FFT bank and ``A_DIN[15]`` of the track table), whose taps
       sit in front of a buffer that the ECO's repair put before the pin. Sign-off's electrical and hold checks
       pass.
     - ``macro_pin_taps.py`` on the ECO'd final netlists: it reports the two-port enables (16 and 24 pin bits, TR-10)
       and the two pin bits above, and fails on them, a listed miss; on the first ECO, which tapped one macro's pins
       for both macros of a bus, it reported 73 pin bits on one lane
   * - TR-15
     - Capture power: the read-data registers now load at every capture whose unit root gate is open, 432 flops more
       than with their read flags at 0 (560 on two lanes), 6.6% of the 6,589 flops (7.6% of 7,409). In shift every
       clock gate is open and every flop is clocked, so a capture edge still clocks a subset of what each shift edge
       clocks. The specification's power limits (Budgets) are the static IR drop of 1.6% per rail at the
       peak-current window and the load ratios; none is set on the test modes, and shift power has not been measured.
     - low
     - Accepted: the capture edge stays within the shift edge's clock load; the test chapter says that no run
       measured shift or capture power.
     - None: by counting registers
   * - TR-16
     - The change of ``scan_en`` between shift and capture (TR-8). The change adds no load on ``scan_en``; the
       read-data registers' clock gates are open in both test modes (``GATE`` = ``read_q | test_mode`` = 1), so their
       ``SCE`` no longer decides, while the 432 (560) flops' scan enables are as before.
     - low
     - None: the 72 ns of the protocol are unchanged, and TR-8's measurement on the changed layouts covers it.
     - ``make scan-en-arrival SCAN_EN_LAYOUT=eco1`` at both levels (TR-8)
   * - TR-17
     - The read-data clock gates' enable is now ``read_q | test_mode``. In the functional mode ``test_mode`` is a
       constant (the functional constraints hold it at 0), so the enable path is ``read_q`` through one OR gate,
       which adds delay on the hold side. In shift and capture the enable is a constant 1, with no glitch and no
       timing check. The tester changes ``test_mode`` only in the test setup, whose cycles have no ``clk`` pulse,
       and the gate's latch is shut while ``clk`` is high.
     - low
     - None needed. On the ECO'd layouts the worst hold at the 80 (104) gates' ``GATE`` pins at the fast corner is
       +0.417 ns on one lane and +0.425 ns on two (release 2.1: +0.274 ns and +0.301 ns), the worst setup +5.881 ns
       and +5.646 ns.
     - The sign-off of the ECO'd layouts (eco1-signoff-1, eco1-signoff-2l-1)
   * - TR-18
     - The one-port test word folds two pins into one bit (``din[k] ^ addr[k]``, ``din ^`` an enable): one stuck-at
       fault that reaches both inputs of such an XOR would cancel there.
     - low
     - None: on both release 2.1 final netlists no folded pair's two fan-in cones share a net (59 pairs each), so no
       single stuck-at fault reaches both inputs within one frame.
     - ``folded_pairs.py`` on each level's release netlist: PASS; it fails on ``shared_pair.v``, where one net
       drives ``A_DIN[0]`` and ``A_ADDR[0]``
   * - TR-19
     - Can a macro be enabled in test mode, or during the change of ``test_mode``, and can a two-port macro see a
       read during a write? Every functional enable and every ``A_BIST_*``/``B_BIST_*`` enable is gated by
       ``~test_mode`` in the wrappers, unchanged by the change, so in test mode neither port of any macro is enabled
       and no read meets a write. ``test_mode`` rises in the test setup without a ``clk`` pulse.
     - low
     - None needed. Leaving test mode is not in the protocol; the memory content is unknown after the test in any
       case.
     - By reading the wrappers
   * - TR-20
     - With ``test_mode`` at 0 the change must leave the function unchanged, the memory test included (its pins,
       compare and ``bist_fail``).
     - low
     - None needed: each changed wrapper is proven equal to its release version with ``test_mode`` at 0, with the
       macro's pins as shared free inputs and compared outputs.
     - ``function_mode_equivalence.py``: PASS on the three wrappers; with ``--test-mode-free`` every wrapper differs
       (48, 32 and 64 nets), and it fails on two mutants of the functional load and data path
   * - TR-21
     - In the functional mode the test word's XOR and AND-OR cells switch with every address and data change at the
       macro pins (their output is blocked at the multiplexer), and each pin net carries one more gate input.
     - low
     - The power check ran again on the ECO'd layouts: full load's standard cells 2.822 mW on one lane and 2.762 mW on
       two (release 2.1: 2.808 and 2.749 mW); idle 13.2% and 14.5% of full load, partial load 33.4% and 40.7%, both
       within the limits.
     - ``make eco-checks`` (runs/power_eco1.rst and runs/power_eco1_2l.rst, runs eco1-signoff-1 and
       eco1-signoff-2l-1)
   * - TR-22
     - Documents that the change makes untrue: the control chapter (Wrappers) says the read data holds until the next
       read and port B's register loads only after a test read on port B; the test chapter (What the generator
       models, SRAM macros) says the read-data registers capture X when their read flag is loaded as 1.
     - low
     - Both chapters describe the test-mode path with the release 2.2 change.
     - Reading
   * - TR-23
     - The chip testbench's test-mode run (``+test=test_mode``) runs a tick with ``test_mode`` at 1 and ``scan_en``
       at 0 and expects axis 0 to repeat the output of the tick before it, since a section takes again the context
       word that its last read left in the read-data register. With the path taken on ``test_mode`` alone, the
       registers load the test word at every edge and the run failed (2 of 102 checks, at the tick's output frame),
       so the changed RTL did not pass the testbench unchanged.
     - high
     - Fixed in the patch: the path is taken when ``test_mode`` and the wrapper's memory test flag ``bist_en_q`` are
       both 1. The flag is a scan flop, so a pattern sets it; outside the memory test it is 0, and in the run the
       registers hold as in release 2.1. With ``test_mode`` at 0 nothing changes, so the equivalence with the release
       stands.
     - The sign-off command's bench check on the changed RTL: before the fix 2 of 102 checks failed in the test-mode
       run; after it the bench passes 17 of 17 items (one lane); the bench of the test-mode path checks that the
       registers hold with the flag at 0

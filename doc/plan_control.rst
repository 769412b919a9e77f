Control: SPI, registers, memory test and wrappers
-------------------------------------------------

The control units give the host access to every setting and status of the chip. ``spi_slave`` shifts SPI frames in
the ``spi_sclk`` domain and hands each request to ``reg_file`` in the ``clk`` domain. ``reg_file`` holds the
configuration, the counters and the shadow copies of the lane settings, and it reads the averaged power and the track
table from their macros. ``irq_ctrl`` keeps the interrupt status and drives ``irq``. ``mbist_ctrl`` runs the memory
test. The register map is given in the interface chapter.

SPI frames
~~~~~~~~~~

The interface is SPI mode 0, most significant bit first. ``spi_mosi`` is sampled on the rising edge of ``spi_sclk``.
``spi_miso`` is launched on the rising edge as well: the slave drives bit n from rising edge n-1, and the master samples
it at rising edge n. Rising edges are counted from 0 after ``spi_csn`` falls.

.. list-table::
   :header-rows: 1

   * - Frame
     - Edges
     - MOSI bits
     - MISO bits
     - Request issued at
   * - Write
     - exactly 32 (more are ignored)
     - 0: 0, 1 to 15: address[14:0], 16 to 31: data[15:0]
     - all 0
     - edge 31
   * - Read
     - 40
     - 0: 1, 1 to 15: address[14:0], 16 to 39: don't care
     - 0 to 22: 0, 23: ready, 24 to 39: data[15:0]
     - edge 15

A write frame with fewer than 32 edges writes nothing. A read frame that ends early still issues its read at edge 15.
Reads have no side effects on any register, so a cut read frame only loses its data. The bit counter stops at 63, so a
frame of any length is safe.

``spi_csn`` high resets the shift register, the bit counter and the MISO register of ``spi_slave`` and nothing else.
The request word, the request toggle, the read-return synchronizer and the late-read toggle are reset by ``rst_n``
alone. The request toggle flips on the rising edge that samples the last bit of the request, so ``spi_csn`` may rise at
any time after that edge without losing the request or creating a second one. In test mode the chip-select reset is
replaced by ``rst_n`` so that scan controls it.

Timing at the pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - ``spi_sclk`` period
     - at least 100 ns
     - the requirements, Targets
   * - ``spi_mosi``, ``spi_csn`` input delay
     - up to 40 ns after the rising edge
     - the requirements, Targets
   * - ``spi_miso`` valid
     - within 40 ns after the rising edge that precedes the sampling edge
     - launched one period ahead, so 60 ns remain for the clock insertion delay, the flop and the 16 mA pad
   * - ``spi_csn`` low to the first rising edge
     - at least 50 ns
     - the chip-select reset must be released before the first sampling edge
   * - ``spi_csn`` high time
     - at least 100 ns
     - see below

The ``spi_sclk`` domain is clocked by ``spi_sclk`` through a test clock multiplexer, which selects ``clk`` in test mode.
``spi_sclk`` runs only during a frame, so every register of the domain changes only on the edges of a frame.

Requests and returns across the clock domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request crosses into ``clk`` as a held 32-bit word with a toggle. The word is written on the same edge as the toggle
and is not written again before the next request, at least 16 ``spi_sclk`` periods later. ``reg_file`` synchronizes the
toggle with two flops on the free-running ``clk`` and compares it with the toggle it took last. A difference raises its
clock request, the register-file root gate opens one cycle later, and the word is copied into a command register and
executed in the next cycle. Requests are executed one at a time in the order of their toggles.

Every request is answered with a held 17-bit return word ({ready, data}) and a return toggle, which crosses back through
two flops clocked by ``spi_sclk``. A write is answered with ready set and data 0. At rising edge 22 of a read frame
``spi_slave`` compares the synchronized return toggle with its request toggle. If they are equal, it loads the return
word into its MISO register and sends it as bits 23 to 39. If they differ, it sends ready 0 and data 0, without
sampling the return word, and flips a late-read toggle, which ``reg_file`` synchronizes and reports as the interrupt
``SPI_READ_LATE``. The read is still completed in the core and its answer is discarded.

The return must reach the first synchronizer flop before rising edge 20, 500 ns after the request edge at 10 MHz. The
core's share of that time, measured in the development testbench (run ``access`` of the control unit test, Verilator),
is:

.. list-table::
   :header-rows: 1

   * - Access
     - Request edge to return toggle
     - Cycles of ``clk``
   * - Register read or write
     - 34 ns to 51 ns
     - 4 to 6 (synchronizer 2 to 3, gate wake 1, command 1, execute 1)
   * - Macro-backed read
     - 6 cycles plus the unit's answer time L
     - the spectral and track units answer within L = 32 cycles, so at most 38 cycles (323 ns)

The bound of 32 cycles for ``pow_rd_ack`` and ``trk_rd_ack`` is a requirement on those units. It includes the wake-up
of their root gate. The 177 ns left to edge 20 cover the synchronizer's setup and the skew between the domains.

Minimum ``spi_csn`` high time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core takes and executes a request within 7 cycles of ``clk`` (59.6 ns) of its request edge, and a macro-backed read
within 39 cycles (332 ns). The next request can flip the toggle no earlier than edge 15 of the next frame, which is at
least the ``spi_csn`` high time plus 50 ns of lead plus 15 periods after the end of the previous frame, at least 1.7 us
after a write's request edge and 4.1 us after a read's. So a request is always taken before the next one is
issued. The minimum ``spi_csn`` high time is therefore set by the frame boundary alone: 100 ns, one SPI period, which is
more than the 59.6 ns that the core needs to take and execute a write issued on the last edge of the previous frame. A
write followed at once by a read of the same register returns the written value. The testbench of the control unit
runs back-to-back writes and reads at exactly 100 ns of ``spi_csn`` high time.

Register access
~~~~~~~~~~~~~~~

Writes to ``AXIS_ENABLE``, ``ADAPT_ENABLE`` and ``AXIS_CFG`` go to staged registers. The register file copies them into
the settings in effect, which the lanes and the sequencer use, in the cycles in which ``tick_seq`` raises
``settings_apply`` while a write is pending: at the opening of a tick, and in any cycle in which no tick is open, waking
or publishing, no word of a frame is held and every lane is idle. A write during a tick therefore never changes the
settings of that tick; it takes effect after that tick, in the first cycle that meets these conditions, at the latest
at the opening of the next tick. A write while no tick runs, no word of a frame is held and every lane is idle takes
effect within a few cycles: the write executes, its pending flag is set at the end of that cycle, and the settings in
effect load at the end of the next. No slot enable changes while a lane runs. A write in a cycle in which the settings
in effect load keeps the update pending, so its value is taken at the next such cycle. Reads of these registers return
the staged value. ``spec_capture`` chooses the axis of a new frame from the staged ``AXIS_ENABLE``, so that a frame can
start before the tick that first runs with the value (the spectral chapter, Capture). The other settings take effect
in the cycle after the write.

An SPI read of ``POWER`` or ``TRACK`` raises ``pow_rd_req`` or ``trk_rd_req`` and holds it up to and including the
cycle of the unit's one-cycle acknowledge, which carries the data. The unit gives the macro port to the read for one
cycle and stalls its own work for that cycle. The fourth word of a track entry (address bits 1:0 = 3) does not exist and
reads as 0 without a macro access.

Register clocking
~~~~~~~~~~~~~~~~~

``reg_file`` and ``irq_ctrl`` run behind the register-file root gate, except for the registers that must see every
edge of ``clk``. The gate's request ``clk_req`` is high while a request is pending or executing, a shadow update is
waiting, a handshake is open, a one-cycle output pulse still needs the edge that ends it, or a counted event arrives.
As for every root gate, a request in cycle t opens the gate for the edge at the end of cycle t+1.

.. list-table::
   :header-rows: 1

   * - Registers outside the register-file root gate
     - Flops
     - Clock
     - Reason
   * - Request and late-read synchronizers
     - 4
     - free-running ``clk``
     - two stages each; the toggles come from the ``spi_sclk`` domain
   * - Late-read toggle last taken
     - 1
     - event gate
     - edge detector of ``SPI_READ_LATE``
   * - Event delay flops
     - 5
     - event gate
     - hold ``tick_done`` and the dropped, short, long and stale events for the gated edge one cycle later
   * - ``IRQ_STATUS``
     - 8
     - register-level gates that synthesis infers
     - set by one-cycle event pulses of six units
   * - ``irq``
     - 1
     - free-running ``clk``
     - registered level of ``IRQ_STATUS`` and ``IRQ_ENABLE``; it drives the ``irq`` port

The event gate (``u_event_gate``) is the register file's own clock gate on the free-running ``clk``. It opens for
the edge after a cycle in which an event arrives, a delay flop holds one, or the late-read synchronizer differs from
the flop last taken: exactly the edges after which one of the six flops changes. At every other edge each of them would
load the value that it holds, so they behave as on the free-running clock (see Power of the always-on part).

The counters, ``TICK_CYCLES_LAST``, ``TICK_CYCLES_MAX``, ``IRQ_ENABLE``, the configuration, the command sequencer and
the shadow registers are behind the gate. An event is a one-cycle pulse on ``clk``. It raises ``clk_req`` in its own
cycle, and its delay flop holds it for the gated edge at the end of the next cycle, which always comes. Two events of
one kind in consecutive cycles are taken at two consecutive edges, so no event is lost. A counter therefore counts an
event one cycle after its pulse, and a clearing write counts the event that its own edge takes.

The tick length is taken at the first gated edge at or after ``tick_done``: at that pulse's own edge if the gate is open
then, and otherwise one cycle later from the delay flop. ``tick_seq`` holds the length until its next tick or until a
soft reset clears it. A soft reset starts from a request pulse of ``reg_file``, and the gated edge that ends that pulse
takes a tick that ends in the same cycle, before the length is cleared. An assertion in ``reg_file`` checks that a
tick taken one cycle late finds its length unchanged.

``IRQ_STATUS`` stays outside the root gate: behind it each of its bits would need a delay flop for its event, which
is as many flops outside the gate as it saves. It loads only for a write or an event, and synthesis gives it
register-level gates on the free clock. ``IRQ_ENABLE`` changes only by a write and is behind the gate.

Synthesis infers no register-level gate for these registers. On this netlist it inferred 80 register-level gates, all
at SRAM read-data registers, which have no reset; trial builds of ``reg_file`` gated its event registers only when they
and the register that drives their enable had no reset. The register file therefore uses its root gate instead.

.. list-table:: Always-on clock pins of ``clk`` in idle, from ``make place`` (report section "always on")
   :header-rows: 1

   * - Unit
     - Before (commit 62af9b0)
     - After (commit c9a9873)
   * - Register file (``reg_file``)
     - 117
     - 10
   * - Interrupts (``irq_ctrl``)
     - 17
     - 9
   * - Resets (``rst_ctrl``)
     - 13
     - 13
   * - Tick sequencer (``tick_seq``)
     - 10
     - 10
   * - Link receiver, ``clk`` side (``link_rx``)
     - 9
     - 9
   * - Output buffer (``out_buffer``)
     - 8
     - 8
   * - Root gate enable flops (``clock_ctrl``)
     - 8
     - 8
   * - Transmitter, ``clk`` side (``link_tx``)
     - 5
     - 5
   * - Clear-done detector (core level)
     - 1
     - 1
   * - Root gates
     - 8
     - 8
   * - Total clock pins
     - 196
     - 81

The free link clock keeps 16 flops and its gate (17 pins), unchanged. With the change, 6,398 of 6,577 flops (97.3%) sit
behind a clock gate, against 6,277 of 6,571 (95.5%) before. The architecture plan, section 6, budgets roughly 150
clock pins with their tree in idle (about 4 nJ a tick). The 81 pins of ``clk`` meet it; with the 17 pins of the free
link clock, which runs at less than half the rate of ``clk``, the total is 98. These are pin counts: the energy of a
tick in idle has not been measured, and the idle power on the final netlist with extracted parasitics will give it.

Later the cause of the missing register-level gates was found: synthesis keeps the multiplexer of every enable behind
a set or clear that is untimed or on a timing exception, and every core reset reaches its registers from ``rst_n``
(under its crossing bound) through the test-mode multiplexer (``test_mode`` untimed). With both timed as plain inputs
of ``clk`` in the synthesis copy of the constraints (commit 7f20f2d), synthesis infers 801 register-level gates, the
interrupt status and the reset counters among them. On the present netlist (run backend-9, ``make place`` report) the
``clk`` side has 70 clock pins in idle: 57 free-running flops, the 9 root gates and 4 register-level gates of the
reset and interrupt units. Measured on the final layout with extracted parasitics (run power-3), idle takes 6.2 nJ of
standard cells a tick, above the plan's 4 nJ: the kit's scan flop on the free clock takes about 5 uW.

Power of the always-on part
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In idle (run power-3, layout of backend-9) the 57 flops that no gate stops on ``clk`` took 0.270 mW, the 16 on the
free link clock 0.032 mW, and the free-running part of the ``clk`` tree about 0.12 mW, of 0.617 mW of standard
cells. A flop on the free clock costs about 5 uW at 117.5 MHz whether or not it changes. Of the 57, 21 change only at a
rare event and at the edge after it:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Gate (enable)
   * - root-gate enable flops (``clock_ctrl``)
     - 8
     - ``u_enable_gate``: some request differs from its enable flop
   * - reset level flops ``core_run_q``, ``cross_run_q``, ``link_request_q`` (``rst_ctrl``)
     - 3
     - ``u_run_gate``: some level differs from the value its flop would load
   * - event delay flops and late-read flop last taken (``reg_file``)
     - 6
     - ``u_event_gate``: an event arrives, a delay flop holds one, or a late read is announced
   * - event flops last taken (``link_rx``)
     - 3
     - ``u_seen_gate``: an event pulse
   * - stale event flop last taken (``link_tx``)
     - 1
     - ``u_stale_seen_gate``: the stale event pulse

Each group sits behind a clock gate of its own on the free clock (``cg_cell``, test enable ``scan_en``) whose enable is
true exactly when some flop of the group would change at the next edge. At every other edge each flop would load the
value it holds, so every register has the same value at every edge as on the free clock: no latency, handshake or
event count changes. The gates stand in the always-on group at the ``clk`` pad (flow/cts.tcl places a gate on the
free clock with the cells of its enable), and the tree builder gives the registers behind them a branch of their own.

The registers that stayed on the free clock were the 32 synchronizer flops that sample toggles and the Gray word count
from the link and SPI domains, the release synchronizer of ``clk``, ``irq`` (a port register, held within 0.5 ns of
the mean clock arrival by the sign-off's port skew check, with little output setup slack to give), and the clear-done
detector of the core. For release 1.1 the 28 of those synchronizers that sample the link domain moved behind a gate of
their own, opened by a synchronized copy of the link gate's state (links chapter, Gate of the synchronizers from the
link domain); the four that sample the SPI domain stay on the free clock.

Measured on the layout built from this RTL (run power-4), the 21 flops take 0.5 uW in idle instead of 105 uW, their 5
gates 8.6 uW, and the always-on group has 45 clock pins behind 6 leaf buffers instead of 61 behind 8. Idle takes
0.494 mW of standard cells, 17.0% of the full load's 2.904 mW; partial load 44.2% of full load in the core with its
SRAMs.

Always-on energy budget
^^^^^^^^^^^^^^^^^^^^^^^

The specification (Budgets, idle power) gave about 4 nJ a tick for everything clocked in idle. That figure was set
before any full-load figure existed; the requirement itself is the ratio. From the ratio and the measured full-load
standard-cell energy per tick (a tick is 10 us), the budget of standard-cell energy in an idle tick is:

.. list-table::
   :header-rows: 1

   * - Run
     - Full load, standard cells
     - Energy per tick
     - 20% of it (the limit)
     - 19% of it (the target that leaves a margin)
     - Idle, standard cells per tick
   * - power-3 (backend-9)
     - 3.053 mW
     - 30.5 nJ
     - 6.1 nJ
     - 5.8 nJ
     - 6.2 nJ: over
   * - power-4
     - 2.904 mW
     - 29.0 nJ
     - 5.8 nJ
     - 5.5 nJ
     - 4.9 nJ: within
   * - power-6 (release 1.0)
     - 2.905 mW
     - 29.1 nJ
     - 5.8 nJ
     - 5.5 nJ
     - 4.9 nJ: within
   * - power-7 (release 1.1 RTL, backend-13)
     - 2.782 mW
     - 27.8 nJ
     - 5.6 nJ
     - 5.3 nJ
     - 3.7 nJ: within

The always-on budget is therefore 20% of the full load's standard-cell energy per tick, 5.8 nJ on the full load of
power-4, for all standard cells that run in idle; the project holds idle to 19% of it, 5.5 nJ, so that the next
layout cannot cross the limit. The measured idle tick of power-4 takes 4.9 nJ, and 3.7 nJ on power-7 after the gate
of the link-domain synchronizers (runs/power_recovery.rst). The budget moves with the full-load
figure: lowering the full load by 1 nJ a tick lowers it by 0.2 nJ.

Memory test
~~~~~~~~~~~

``mbist_ctrl`` runs March C- on every port of the chip's 9 macros (11 with two lanes): up w0; up r0 w1; up r1 w0; down
r0 w1; down r1 w0; up r0, ten operations per word with a solid background (all zeros or all ones). A two-port macro is
tested through port A and then through port B, each port both writing and reading. The test is started by writing 1 to
``MBIST_CONTROL.START``. It starts only if ``AXIS_ENABLE`` in effect is zero, the lanes, capture, FFT, power, peak and
track logic report idle, the tick sequencer holds no word of a frame and has no tick waking, open or publishing, and
no clear is running. Otherwise the start is refused and ``STATUS.MBIST_REFUSED`` is set until the next accepted start;
the frame in hand then runs its tick at once. An ``AXIS_ENABLE`` written while no tick runs is in effect within a few
cycles (Register access), so a start written after it is judged against the written value. Once a
start is accepted, the sequencer wakes no tick while the test runs: a frame whose first word crosses after the start
is held, and its tick runs after the clear that follows the test (review case SR-5, ``test=mbist_busy``). The
sequencer's idle state and the test's busy state are both registers of ``clk``, so a start and a tick's wake cannot be
taken at the same edge.

The controller broadcasts one request (``avs_pkg::bist_req_t``) and a select bit per macro. Each wrapper registers the
request at its macro, drives the macro's BIST pins from those flops, registers the read data at the macro pins and
compares it two cycles after the request. A mismatch sets a sticky fail flop, which the controller clears at the start
of the group and reads six cycles after the last request of each port.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros (``MBIST_RESULT`` bits)
     - Root gate held open
     - Ports
     - Cycles
   * - 0
     - lane 0 A, B (0, 1)
     - lane 0
     - A then B
     - 5,139
   * - 1
     - lane 1 A, B (2, 3), absent in the built chip
     - lane 1
     - A then B
     - 5,139 with two lanes; skipped in 2 in the built chip
   * - 2
     - FFT bank 0, 1 (4, 5)
     - FFT
     - A then B
     - 5,139
   * - 3
     - capture buffer 0, 1 (6, 7)
     - capture
     - single
     - 5,132
   * - 4
     - power buffer 0, 1 (8, 9)
     - spectral
     - single
     - 5,132
   * - 5
     - track table (10)
     - spectral
     - single
     - 2,572

A group whose macros are absent is skipped in two cycles. In the built chip, with one lane, that is group 1, so the
whole test takes 23,116 cycles of ``clk`` (196.7 us), the sum of the table less group 1's 5,139 cycles plus the two of
its skip; with two lanes it would take 28,253 (240 us). Each group holds the root gate of its own unit open, from four
cycles before its first request to its last compare.

Two macros at a time, each with one access per cycle, are two SRAM accesses per cycle. The lane burst of the full-load
peak window makes four lane SRAM accesses per cycle with the one lane (eight with two), besides the FFT's, so the test
draws well below the peak current. With the 26 pJ to 33 pJ per access of the architecture plan's energy budget, the
test's SRAM power is at most 7.8 mW. This is an estimate from that budget and has not been measured.

While the test runs, ``STATUS.MBIST_BUSY`` is set, writes to ``CONTROL``, ``AXIS_ENABLE``, ``ADAPT_ENABLE``,
``SEED_CMD`` and ``MBIST_CONTROL`` are ignored, and reads of ``POWER`` and ``TRACK`` return ready 0 and data 0 without a
macro access; a ``TRACK`` read with w = 3, which needs no macro access, returns ready 1 and data 0. At the end, ``MBIST_RESULT`` holds one bit per failed macro, ``STATUS.MBIST_DONE`` is set, the interrupt
``MBIST_DONE`` is raised, and the controller asks ``tick_seq`` for the clear of the core (lane contexts, track table,
both power buffers). The request stays high until ``tick_seq`` reports that the clear runs. The core reports not ready
from the test's start until the clear has finished, and the input link drops every frame that starts meanwhile and
counts it in ``CNT_DROPPED``. ``core_ready`` reaches the link through its synchronizer, so a frame that starts within 80
ns of the test's start (two ``clk`` cycles and three ``link_clk`` edges) may still be taken; it is held, and its tick
runs after the clear.

Interrupts
~~~~~~~~~~

Each event sets its bit in ``IRQ_STATUS``. ``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both
set. It is a registered level of the ``clk`` domain. Writing 1 to a bit of ``IRQ_STATUS`` clears it, and an event in
the cycle of that write leaves the bit set.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
     - Source
   * - 0 ``MBIST_DONE``
     - the memory test finished
     - ``mbist_ctrl``
   * - 1 ``FRAME_DROPPED``
     - an input frame was dropped (no free buffer or core not ready)
     - link receiver
   * - 2 ``FRAME_SHORT``
     - an input frame ended before word 16
     - link receiver
   * - 3 ``FRAME_LONG``
     - an input frame was longer than 16 words
     - link receiver
   * - 4 ``OUTPUT_STALE``
     - an output frame repeated the previous result
     - link transmitter
   * - 5 ``TRACK_EVENT``
     - a track seeded or retired a notch section
     - ``track_assoc``
   * - 6 ``CLEAR_DONE``
     - the clear after a reset or the memory test finished
     - ``tick_seq``
   * - 7 ``SPI_READ_LATE``
     - a read's data was not back by edge 22 of its frame
     - ``spi_slave``

Wrappers
~~~~~~~~

Kit cells are instantiated only inside wrappers. The wrappers and their ports are:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Kit cell
     - Ports
   * - ``cg_cell``
     - ``sg13g2_slgcp_1``
     - ``clk_in``, ``enable``, ``test_enable``, ``clk_out``
   * - ``clk_mux``
     - ``sg13g2_mux2_2``
     - ``clk_func``, ``clk_test``, ``test_mode``, ``clk_out`` (``clk_test`` when ``test_mode`` is 1)
   * - ``sync_2ff``
     - none (flops)
     - ``clk``, ``rst_n``, ``d``, ``q``; parameter ``STAGES`` (default 2)
   * - ``pad_in``
     - ``sg13g2_IOPadIn``
     - ``pad``, ``core_in``
   * - ``pad_out16``
     - ``sg13g2_IOPadOut16mA``
     - ``pad``, ``core_out``
   * - ``pad_vdd``, ``pad_vss``, ``pad_iovdd``, ``pad_iovss``
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - none; the instance carries the keep attribute so that synthesis does not remove it
   * - ``sram_2p_256x32``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``clk``, ``test_mode``, ``a_ren``, ``a_addr[7:0]``, ``a_dout_q[31:0]``, ``b_wen``, ``b_addr[7:0]``,
       ``b_din[31:0]``, ``bist_req``, ``bist_sel``, ``bist_fail``
   * - ``sram_1p_512x32``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - ``clk``, ``test_mode``, ``req``, ``we``, ``addr[8:0]``, ``din[31:0]``, ``dout_q[31:0]``, ``bist_req``,
       ``bist_sel``, ``bist_fail``
   * - ``sram_1p_256x48``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - as ``sram_1p_512x32`` with ``addr[7:0]`` and 48-bit data

Every SRAM wrapper names its macro ``u_sram`` and ties ``A_DLY`` and ``B_DLY`` high. The functional enables are the
unit's request gated by ``test_mode`` and by the BIST ownership flop, so they are low between accesses, in test mode and
while the test owns the macro. A request presented in cycle t is sampled by the macro at the end of cycle t, and the
read data is valid in the wrapper's output flop in cycle t+2 and holds until the next read. Port B of a two-port macro
is only read by the test, and its data has an output flop of its own, loaded only after a test read on port B. From
release 2.2 (the ECO of Production test: Release 2.2), with ``test_mode`` and the wrapper's memory test flag both
at 1 (a state that only a scan pattern sets) the output flops load at every clock edge and take the macro's address and
write-data pins in place of its outputs; otherwise they behave as above, in test mode too. The
request flops of the test hook have no reset. They load the idle request at every edge of the unit's clock, so they are
known from the first edge after reset.

Simulation of kit cells and macro models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench builds the RTL in Verilator. The kit cells inside the wrappers (clock gate, multiplexer, pads) are
simulated from models that the sign-off tool derives from the cells' Liberty. The pad cells need the I/O library's
Liberty in each corner for that. The kit's Verilog models of the pads declare ``pad`` as ``inout``, which Verilator
rejects on an input port, so the kit's Verilog pad models are not used in RTL simulation.

The kit's macro models simulate in Verilator (``--binary --timing``) and in the four-state simulator, with and without
``FUNCTIONAL`` defined, when the macro's inputs come from flops clocked by the same clock. Without ``FUNCTIONAL`` the
four-state simulator reports the models' 1 ns setup and hold checks as warnings, because the RTL has no delays. The
models select the BIST clock through a continuous assignment, so in Verilator a testbench that drives a wrapper's inputs
with nonblocking assignments from a procedure that waits on the clock edge is sampled one cycle early. Inputs from flops
of the design are not affected.

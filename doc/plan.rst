Monsoon-AVS specification
=========================

Monsoon-AVS is a 16-axis adaptive vibration suppression controller for servo drives. It sits between a multi-axis
motion controller and the drive's current loops. On every sample tick the input link delivers one 16-bit velocity
error per axis. Each axis passes eight cascaded adaptive notch sections, and the filtered commands leave on the output
link at the instant the drive's sample strobe (``sync``) asks for them. A spectral unit watches one axis at a time,
finds resonances and places or retires notches on them. Configuration and status use SPI.

The chip is built in IHP SG13G2 as one flat layout: a pad ring of 71 pads, the core logic with one notch lane and 9
SRAM macros.

Data flow
---------

.. code-block:: none

   ilink pads -> link_rx -> input buffers ==> tick_seq -> notch_lane x N_LANES -> output buffers ==> link_tx -> olink pads
                                  |                                ^ seeds, retires
                                  +-> spec_capture -> fft_engine -> power_avg -> peak_search -> track_assoc
   spi pads -> spi_slave ==> reg_file (configuration, status, counters, MBIST control, interrupt)
   mbist_ctrl -> BIST ports of all SRAMs         rst_ctrl, irq_ctrl, clock_ctrl, pad and cell wrappers

``==>`` marks a clock-domain crossing. The design has three asynchronous clocks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Serves
   * - ``clk``
     - 117.5 MHz
     - 8.51 ns
     - all core logic, lanes, spectral unit, register file, MBIST
   * - ``link_clk``
     - 50 MHz
     - 20 ns
     - input and output links
   * - ``spi_sclk``
     - 10 MHz
     - 100 ns
     - SPI shift register

In the test modes (``shift`` and ``capture``, ``test_mode`` = 1) every domain takes ``clk`` at 25 MHz through test clock
multiplexers, and full scan with four chains covers the logic.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Macros
   * - ``link_rx``, ``in_buffer``
     - receives input frames into two 16-word buffers and passes the word count into ``clk``
     - none
   * - ``tick_seq``
     - starts the lanes as words cross, copies pass-through axes, publishes results, measures ``TICK_CYCLES``, runs the clear
     - none
   * - ``notch_lane`` (one)
     - all 16 axes in 16 slots, one section update per cycle
     - two 256x32 two-port
   * - ``out_buffer``, ``link_tx``
     - three 16-word output buffers, output frames at ``sync``
     - none
   * - ``spec_capture``
     - 1,024-sample frames of one axis at a time
     - two 512x32
   * - ``fft_engine``
     - real 1,024-point FFT with block floating point
     - two 256x32 two-port
   * - ``power_avg``
     - averaged power of bins 0 to 127 per axis
     - two 512x32
   * - ``peak_search``, ``track_assoc``
     - peaks with parabolic interpolation, eight tracks per axis that seed and retire notches
     - one 256x48
   * - ``spi_slave``, ``reg_file``, ``irq_ctrl``
     - configuration, status, counters, interrupt
     - none
   * - ``mbist_ctrl``
     - March C- on every port of all 9 macros (11 with two lanes)
     - none
   * - ``rst_ctrl``, ``clock_ctrl``
     - resets per domain, root clock gates, test clock multiplexers
     - none

``N_LANES`` of ``avs_core`` selects one or two lanes. The plan was two lanes; release 1.1 (level ``avs_chip``) is
built with one (``N_LANES`` = 1), which serves all 16 axes in 16 slots, so a tick takes 136 cycles, and lane 1 with its
two context macros and its root gate is absent. The two-lane chip (level ``avs_chip_2l``) is the same RTL with the
define ``AVS_TWO_LANES``, which its design description sets and which makes two the chip's default of ``N_LANES``: each
lane serves eight axes in eight slots, the chip has 11 macros, and a tick takes at most 72 cycles. Where a chapter gives
the two-lane case, it describes that chip.

Workloads
---------

The power reports and the power ratios use three workloads. In each, the input link delivers frames at 100 kHz and
``sync`` arrives once per tick.

.. list-table::
   :header-rows: 1

   * - Workload
     - Definition
   * - Full load
     - 16 axes enabled, all eight sections of every axis adapting, spectral unit running continuously
   * - Partial load
     - 4 axes enabled, spectral unit stopped
   * - Idle
     - all clocks running, no axis enabled

On the two-lane chip, lane 0 serves axes 0 to 7 and lane 1 axes 8 to 15 (slot j of lane L is axis 8L + j). The
partial load enables axes 0, 5, 10 and 15: axes 0 and 5 take lane 0's slots 0 and 5, axes 10 and 15 lane 1's slots 2
and 7, so each lane opens its root gate for its burst in every tick and its per-slot gates pass only the enabled
slots. In idle no lane has an enabled slot, and both lanes' root gates stay shut for the whole tick. The power runs of
the two-lane layout measure it: lane 0's gate passes 78.0 of the 1,175 ``clk`` edges a tick at full load, 77.8 at
partial load and none in idle; lane 1's 96.9, 96.5 and none (run power-2l-2, the table of root gates by workload in
the run records). Both gates open when the tick opens; lane 0 starts once 6 words have crossed and lane 1 once 14
have, so lane 1's gate is open eight link words, about 19 ``clk`` cycles, longer.

Workload power is the average over one spectral frame period (1,024 ticks at 100 kHz, 10.24 ms). It is computed on the
final netlist with extracted parasitics as 1,024 times the energy of one measured tick window plus the energy of the
spectral chain (capture of one frame, FFT, power, peak and tracks) measured in a window of its own, divided by 10.24 ms.

The peak-current window is the lane burst of a full-load tick (136 cycles with the one lane built, 72 with two lanes)
that overlaps an FFT stage. The sign-off power
and IR-drop checks use that window. The testbench's full-load run marks it with ``FIGURE`` lines. MBIST groups and scan
shift, with the SRAM enables held low, stay below it. Measured in that window at the typical corner, in place of the
first estimate of 40 to 60 mW: 52.74 mW over the one-lane chip's 1.17 us burst (run power-11, release 1.1's layout)
and 65.76 mW over the two-lane chip's 0.62 us burst (runs power-2l-2 and power-2l-3, the two-lane layout; cells 35.41,
macros 30.33, pads 0.02 mW). The static drop in the same window is 0.41% / 0.27% (VDD / VSS) on one lane and
0.49% / 0.29% on two, against the limit of 1.6% per rail.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
   * - Tick latency
     - 136 cycles with the one lane built (72 with two lanes)
     - 128 updates from the first ``clk`` edge after the ``link_clk`` edge that captures word 15 to the last write-back
   * - Timing
     - setup at slow with 5% derates and 3% uncertainty, hold at fast with 50 ps
     - placed timing within 5% of the period before routing
   * - Cells
     - 33,258 as built (layout of backend-12: 33,178 standard cells, 71 pads, 9 SRAM macros; 33,255 on backend-9
       before the power closure's gates and the fix of SR-5); the first budget was about 31,000
     - by unit, as the synthesis of backend-12 counts them (report of cells by unit): the lane 8,732 (first budget
       4,500 for each of two lanes, 9,000 together); the spectral chain 17,096, of which capture 822, FFT 9,205, power
       3,019, peak 2,255 and tracks 1,795 (first budget about 9,000); SPI, registers and interrupts 2,232 (about
       4,000); MBIST 309 (2,000); the rest 4,809, of which input buffers 1,596, output buffers 2,353, link receiver
       101, transmitter 130, tick sequencer 399, clock and reset control 113 and the top and core level 117 (6,000).
       The two-lane chip has 40,089 at its first synthesis: lane 0 7,699 and lane 1 7,797, the spectral chain 17,172
       (capture 816, FFT 9,263, power 3,030, peak 2,260, tracks 1,803), SPI, registers and interrupts 2,233, MBIST 304
       and the rest 4,884 (input buffers 1,608, output buffers 2,316, link receiver 99, transmitter 130, tick
       sequencer 419, clock and reset control 124, top and core level 188)
   * - Utilization
     - 52%
     - cells and macros over the core less the keep-out
   * - Idle power
     - at most 20% of full load (standard cells)
     - 20% of the full load's standard-cell energy per 10 us tick, held to 19% so that the next layout cannot cross
       the limit: 5.8 nJ and 5.5 nJ a tick on the full load of run power-4 (control chapter, Always-on energy budget); the first
       budget of about 4 nJ was set before any full-load figure existed
   * - Partial-load power
     - at most 45% of full load (core with SRAMs)
     - lanes gated per slot, SRAM enables low for disabled slots
   * - Gated flops
     - at least 85% of flops behind a clock gate
     - root gates per unit and register-level gates
   * - Static IR drop
     - 1.6% per rail at the peak-current window
     - 2% at 1.25 times full-load power

The first cell budget was set before the RTL, and two units came out at about twice their share. The lane has 8,732
cells (backend-12) against the 4,500 budgeted for each lane: it serves 16 slots, so it holds 128 pass-through flags and the
eight-stage delay line that a slot's output waits in (the notch chapter), besides its eight-stage pipeline with two
24x16 multipliers for the 8.51 ns period; it has 1,311 registers. The one lane built therefore takes about what the
two budgeted lanes would have taken together. The spectral chain has 17,096 cells against about 9,000: the FFT alone,
with 9,205 cells and 950 registers, holds a butterfly of three multipliers, the quarter-wave cosine table in logic and
the block floating point of the spectral chapter, and the power unit (3,019 cells) squares the real and imaginary parts
of each bin. The chain's 8,096 cells over its share are the chip's excess; the other units came in under their shares
(SPI, registers and interrupts 2,232 of 4,000, MBIST 309 of 2,000, the rest 4,809 of 6,000), so the chip is 7% above
the first budget of about 31,000.

The two-lane chip has 40,089 cells at its first synthesis, 29% above the planned 31,000 and 6,607 more than the one-lane
chip's 33,482 at the same commit's synthesis. Each lane serves eight slots, so it holds 64 pass-through flags and
1,064 registers (one lane of 16 slots: 1,315), and takes 7,699 and 7,797 cells against the 4,500 budgeted: the two
24x16 multipliers and the eight-stage pipeline are in each lane whatever its slot count. The two lanes together take
15,496 cells, against 8,936 for the one lane and 9,000 budgeted. The other units are within a few cells of the
one-lane chip's.

Chapters
--------

.. include:: plan_link.rst

.. include:: plan_notch.rst

.. include:: plan_spectral.rst

.. include:: plan_tracks.rst

.. include:: plan_control.rst

.. include:: plan_floorplan.rst

.. include:: plan_backend.rst

.. include:: plan_test.rst

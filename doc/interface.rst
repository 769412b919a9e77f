Monsoon-AVS interface
=====================

This chapter describes everything that is seen at the pads and in the registers. Timing at the pads is given against
the clock at its own pad.

Ports
-----

Every signal passes a pad cell of the kit's I/O library. Inputs use ``sg13g2_IOPadIn``; every output uses a 16 mA
output pad.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Side
     - Function
   * - ``clk``
     - in
     - south
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - north
     - chip reset, active low, asynchronous assertion
   * - ``link_clk``
     - in
     - west
     - link clock, 50 MHz, for both links
   * - ``ilink_frame``
     - in
     - west
     - high for the 16 words of an input frame
   * - ``ilink_data[15:0]``
     - in
     - west
     - input word, two's complement velocity error of axis i in the i-th cycle of the frame
   * - ``olink_frame``
     - out
     - east
     - high for the 16 words of an output frame
   * - ``olink_data[15:0]``
     - out
     - east
     - filtered command of axis i in the i-th cycle of the frame
   * - ``sync``
     - in
     - north
     - the drive's sample strobe, asynchronous; a rising edge starts the next output frame
   * - ``spi_sclk``
     - in
     - north
     - SPI clock, mode 0, up to 10 MHz
   * - ``spi_csn``
     - in
     - north
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - north
     - SPI data in, sampled on the rising edge of ``spi_sclk``
   * - ``spi_miso``
     - out
     - north
     - SPI data out, launched on the rising edge of ``spi_sclk``
   * - ``irq``
     - out
     - north
     - interrupt, level, active high, asynchronous to every outside clock
   * - ``test_mode``
     - in
     - south
     - 0 in operation; 1 selects the scan test modes
   * - ``scan_en``
     - in
     - south
     - scan shift enable (test mode only)
   * - ``scan_in[3:0]``
     - in
     - south
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - south
     - scan chain outputs; held low while ``test_mode`` is 0

Supply pads: five ``VDD`` and five ``VSS`` core pads (at least one of each per side), four ``IOVDD`` and four
``IOVSS``.

Timing at the pads
------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Requirement
   * - ``ilink_*``
     - ``link_clk`` rising
     - valid from 0 ns to 9 ns after the edge until the next edge (input delay 9 ns of 20)
   * - ``olink_*``
     - ``link_clk`` rising
     - valid within 12 ns of the edge into 10 pF (output delay 8 ns of 20), held at least 0 ns
   * - ``spi_mosi``, ``spi_csn``
     - ``spi_sclk`` rising
     - input delay up to 40 ns
   * - ``spi_miso``
     - ``spi_sclk`` rising
     - output delay 40 ns; launched on the rising edge one bit ahead, so 60 ns remain for pad and clock tree
   * - ``rst_n``, ``sync``
     - none
     - asynchronous, synchronized inside; a pulse must last at least two ``link_clk`` periods (``sync``) or the
       reset's minimum length (``rst_n``)
   * - ``irq``
     - ``clk`` rising
     - a level from a ``clk`` register, valid within one core period into 10 pF; the host may read it at any time
   * - ``test_mode``
     - none
     - static
   * - ``scan_*``
     - ``clk`` at 25 MHz
     - timed in the ``shift`` mode only

Link protocol, SPI protocol and resets
---------------------------------------

The link protocol and the crossing of frames, the tick, the output frame and every reset are specified in the link
chapter of the specification. The SPI frames and the register access are specified in the control chapter. The
registers follow.

.. include:: interface_registers.rst

One lane and two lanes
----------------------

The chip exists at two levels built from the same RTL: the one-lane chip of release 1.1 (level ``avs_chip``,
``N_LANES`` = 1) and the two-lane chip (level ``avs_chip_2l``, whose design description sets the define
``AVS_TWO_LANES`` and with it ``N_LANES`` = 2). The first table lists what is the same at both levels where a
difference might be expected; the second lists every difference seen at the pads and in the registers. A run name
marks a measured figure; "RTL" marks a statement read from the RTL and not measured; "not checked" marks a difference
that no test checks. The registers are compared in Registers, Registers with one lane and two lanes.

.. list-table:: The same at both levels
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Both levels
   * - Ports
     - the port list of Ports: names, directions, widths and functions; no port depends on the lane count (RTL)
   * - Pad ring
     - 71 pads with the same cells, order, sides and supply pads (the floorplan chapter, Two-lane chip). The die
       differs: 2,479.68 um square with one lane, 2,661.12 um with two, so the bond pad coordinates and pitches of the
       integration notes (Die, pad ring and bond pads) hold for the one-lane die only
   * - Timing at the pads
     - the requirements of Timing at the pads, with the same clock periods in both design descriptions; the two-lane
       chip met them in signoff-2l-3 (its worst setup, +0.227 ns, is at the ``irq`` output)
   * - Frames
     - input and output frames of 16 words, word i for axis i; ``sync`` to word 0 in 40 ns to 80 ns. Lane L slot j
       writes output word 8L + j, so the output word order is the same. Every bench run checks this at both levels
       (bench-2l-1 for two lanes)
   * - Register map
     - addresses, fields, access types and reset values; ``ID`` reads 0xA51C at both, and no register gives the lane
       count (Registers, Registers with one lane and two lanes)
   * - Minimum tick period
     - 1.6 us at both. One lane sets it; with two lanes a buffer is released 1,001 ns after its frame start against
       1,546 ns (the link chapter, Minimum tick period)
   * - Clear after ``rst_n``, a core soft reset or the memory test
     - the same length: the 512-cycle clear of the power buffers ends last at both levels, after the lane clear of
       130 cycles (one lane) or 66 cycles (two lanes), so ``CORE_READY`` and ``CLEAR_DONE`` come at the same time
       (RTL; not checked against each other)
   * - Scan ports
     - four chains from ``scan_in[i]`` to ``scan_out[i]``, ``scan_out`` held low while ``test_mode`` is 0; the chain
       lengths differ (below)

.. list-table:: Differences
   :header-rows: 1
   :widths: 17 26 26 31

   * - Item
     - One lane
     - Two lanes
     - Source and check
   * - Lanes and axis map
     - one lane of 16 slots, slot j holds axis j; 9 SRAM macros
     - lane 0 holds axes 0 to 7 and lane 1 axes 8 to 15 (slot j of lane L is axis 8L + j); 11 macros. The partial
       load (axes 0, 5, 10 and 15) puts axes 0 and 5 in lane 0's slots 0 and 5 and axes 10 and 15 in lane 1's slots
       2 and 7
     - the specification, Workloads; the notch chapter; RTL. Seen at the pads only through the rows below
   * - Issue order
     - full order with 9 or more enabled axes; compact order with 1 to 8 (the notch chapter, Compact issue order)
     - full order always: a lane of 8 slots has no compact order
     - RTL; ``test=compact`` runs the compact order on the one-lane chip and, with two lanes, holds its ticks to 72
       cycles (bench-2l-1)
   * - Lane start within a tick
     - one cycle after word 13 has crossed (full order) or word 15 (compact order)
     - lane 0 after word 5, lane 1 after word 13
     - the link chapter, Tick sequence; RTL
   * - ``TICK_CYCLES_LAST`` after a tick with axes enabled
     - 134 or 135 in the full order (135 in signoff-6's full-load bench run); 67 + n for n axes in the compact order,
       68 to 75 (so_bench-2: 75 for eight axes, 68 for one); 71 (67 + 4) at the partial load
     - 70 or 71 when an axis of 8 to 15 is enabled, whatever the count (bench-2l-1: ``bench_tick_cycles`` 71); 51 or
       52 when only axes of 0 to 7 are enabled, since lane 0 starts eight words before lane 1
     - the link chapter, Tick sequence. One lane: ``test=compact`` checks 67 + n and 134 or 135 exactly. Two lanes:
       the chip testbench checks only the limit of 72; the bench ``tick_last_2l_tb`` checks 70 or 71 and 51 or 52 in
       12 ticks each over the phase of ``clk`` (tick-last-2l-1, RTL: both values of each read)
   * - Tick length limit
     - 136 cycles (the specification, Budgets)
     - 72 cycles
     - the bench holds ``TICK_CYCLES_MAX`` to the limit of the lane count it finds
   * - Output latency: fresh-output bound, ``TICK_CYCLES`` x 8.51 ns + 40 ns after the ``link_clk`` edge that captures
       word 15
     - 1,197.4 ns at the limit of 136 (1,188.9 ns at 135); 618.7 ns to 678.3 ns in the compact order
     - 652.7 ns at the limit of 72 (644.2 ns at 71); 482.5 ns at 52 with only axes 0 to 7 enabled
     - the link chapter, Output buffers and output link. In ``test=full`` a ``sync`` at the bound of the measured
       latency gets that tick and one 3 cycles plus 40 ns before the latency the previous tick, at both levels
       (bench-2l-1); the bound with only axes 0 to 7: derived from the 52 measured in tick-last-2l-1, not checked
   * - Output values of adapting axes
     - one dither register for all 16 axes
     - one dither register per lane
     - the notch chapter, Adaptation. The outputs differ when sections adapt (``ADAPT_ENABLE`` set, not
       pass-through) on axes of both halves, 0 to 7 and 8 to 15; when they adapt on one half only, and the same
       requests take effect in the same ticks, the outputs are the same (RTL, not checked). The bench compares each
       level with cases generated for its lane count (bench-2l-1: all twelve runs bit-exact)
   * - Seeds and retires: last moment of a request for the current tick
     - a request acts on the first tick whose lane start comes two or more cycles after it (integration notes,
       Bring-up from reset to the first seeded notch), so the lane start sets the last moment: word 13 or word 15
     - word 5 for axes 0 to 7, word 13 for axes 8 to 15: for axes 0 to 7, eight link words (160 ns) earlier than
       with one lane in the full order
     - RTL; not checked by a test (the verification chapter, Limits: requests to a lane are written between ticks)
   * - ``SEED_CMD`` pending time and ``TRACK_EVENT`` delay
     - the lane acknowledges a request at its section's pass or when idle, so the wait lasts up to the lane's burst:
       136 cycles in the full order, 64 + n in the compact order
     - up to 72 cycles
     - RTL; not checked by a test
   * - Memory test
     - 9 macros; group 1 (lane 1) skipped in 2 cycles; 23,116 ``clk`` cycles (196.7 us) from the start to
       ``MBIST_DONE``; ``MBIST_RESULT`` bits 2 and 3 stay 0
     - 11 macros; group 1 tested in 5,139 cycles; 28,253 cycles (240 us); bits 2 and 3 report lane 1 context A
       and B
     - the control chapter, Memory test (durations are sums of its group table). ``test=mbist`` reads
       ``MBIST_RESULT`` 0 at both levels (bench-2l-1; netlists: signoff-6 with 9 macros, signoff-2l-1 and
       signoff-2l-2 with 11). On the RTL the memory test cases measured both durations and read each macro's bit
       alone with a stuck bit in its model, bits 2 and 3 on the two-lane chip (mbist-cases-1, mbist-cases-2l-1;
       Verification: Memory test cases). The longer test drops more frames in ``CNT_DROPPED`` for the same traffic
       (RTL)
   * - Frames closer than 1.6 us
     - which frames are dropped (``CNT_DROPPED``, ``FRAME_DROPPED``) depends on the tick length
     - shorter ticks: fewer frames dropped for the same traffic
     - RTL; the bench's overrun case does not predict which frames are dropped and checks the count and the wholeness
       of what is sent (the verification chapter, Limits)
   * - ``STATUS.LANES_BUSY``
     - high while the lane is busy: up to 136 cycles a tick
     - high while either lane is busy: up to 72 cycles a tick
     - RTL; not checked
   * - Scan chains
     - 6,589 flops; 1,648, 1,647, 1,647 and 1,647 flops, 4 lockup latches (release 1.1's layout, backend-17; the
       integration notes' Scan test table gives the chains of backend-9, 6,581 flops)
     - 7,409 flops; 1,853, 1,852, 1,852 and 1,852 flops, 4 lockup latches (backend-2l-3)
     - the scan flush shifts every chain of the final netlist at both levels (the project checks of signoff-13 and
       signoff-2l-3). Loading the longest chain takes 1,648 or 1,853 shift cycles

Workload power on the first routed layout
=========================================

The power check of the sign-off command ran once for each window below, on the final netlist with extracted
parasitics of the layout that ``make final`` built at commit fa693cb, at the typical corner, with the testbench's
runs as the activity (``signoff run signoff/avs_chip.toml --only power -D workload=... -D window_start=...
-D window_end=...``, configuration at commit fe3572b). The windows are the ``FIGURE`` lines of the runs.

.. list-table::
   :header-rows: 1

   * - Run and window
     - Length
     - Total (mW)
     - Standard cells (mW)
     - SRAM macros (mW)
     - Pads (mW)
   * - ``test=full``, power window start to tick window start (7 ticks at 100 kHz)
     - 70 us
     - 6.194
     - 5.160
     - 0.060
     - 0.974
   * - ``test=full``, spectral window (9 ticks with the frame's FFT, power, peak and tracks)
     - 90 us
     - 10.744
     - 9.436
     - 0.418
     - 0.889
   * - ``test=partial``, power window (6 ticks)
     - 60 us
     - 4.426
     - 3.420
     - 0.013
     - 0.993
   * - ``test=idle``, power window (4 ticks)
     - 40 us
     - 2.452
     - 1.414
     - 0.002
     - 1.036
   * - ``test=full``, peak-current window (the 136-cycle lane burst that overlaps an FFT stage)
     - 1.17 us
     - 61.977
     - 36.750
     - 25.213
     - 0.015

The frame average of the full load counts 1,015 ticks of the first window and the spectral window, which holds the
other 9 ticks of the frame and the whole spectral chain: 6.23 mW in all, 5.20 mW of standard cells, 0.06 mW of
macros and 0.97 mW of pads. Partial load and idle run the same tick over the whole frame.

.. list-table::
   :header-rows: 1

   * - Ratio
     - Requirement
     - Measured
   * - idle to full, standard cells
     - at most 20%
     - 27.2% (1.414 / 5.198 mW): not met
   * - partial to full, core with SRAMs
     - at most 45%
     - 65.3% (3.433 / 5.261 mW): not met

Where the power goes, by unit (standard cells and macros of each unit; the clock tree and the placement and repair
buffers stand at the top level):

.. list-table::
   :header-rows: 1

   * - Window
     - Largest shares (mW)
   * - full, 7 ticks
     - clock tree and buffers 1.767, lane 1.636, pads 0.974, capture 0.720, output buffers 0.527
   * - partial
     - clock tree and buffers 1.336, pads 0.993, lane 0.993, output buffers 0.535
   * - idle
     - pads 1.036, clock tree and buffers 0.763, output buffers 0.162, input buffers 0.073
   * - peak
     - lane 24.378, FFT 23.048, clock tree and buffers 8.513, output buffers 3.992

In idle the free-running part of the clock trees (the trunk from the ``clk`` pad to the root gates and the link
tree) and the output buffers' write side dominate; at partial load the lane runs its 128 issues for 4 enabled axes
and its gated clock with them. Both ratios miss. The fixes that follow from these figures are in the README's open
items.

The SRAM figures of the long windows are estimates that are too low. During the peak window each lane macro draws
6.2 mW (7.3 nJ per tick burst), while over the seven full-load ticks the same macros average 0.03 mW each, about
0.3 nJ a tick, although every tick makes the same 128 reads and 128 writes. A likely cause, not verified here, is that
the macro's energy is conditioned on its enable and counted on its gated clock, each taken as an average rate over
the window, so a macro that is enabled only while its clock runs is counted at the product of two small rates. With the burst's energy for every tick, the lane macros
would add about 1.4 mW to the full load's frame average and 0.35 mW to the partial load's.

Lane count at the first synthesis
=================================

The plan sets ``N_LANES`` once, after the first synthesis of the whole RTL, to the value whose cell count comes
nearest the planned 31,000 cells. Both values were synthesized with the project's synthesis script at the slow
corner (``make synth``, the first with ``N_LANES=2`` at commit 311980d with the lane RTL of commit 2f78fd6, the second
with ``N_LANES=1`` on the same sources).

.. list-table::
   :header-rows: 1

   * - N_LANES
     - Cells
     - Registers
     - Cell area (um2)
     - Macros
     - Distance from 31,000
   * - 2
     - 51,599
     - 7,403
     - 767,765
     - 11
     - 20,599
   * - 1
     - 43,253
     - 6,571
     - 657,757
     - 9
     - 12,253

One lane is nearest, so ``N_LANES`` is 1 in the top and in the Makefile. Both counts are far above the plan because
the lane (about 9,300 cells against 4,500) and the FFT engine (about 10,600 against the plan's 9,000 for the whole
spectral chain) are larger than budgeted; the largest parts are the lane's two 24x16 multipliers with their pipeline
and the butterfly's three multipliers.

The requirements accept one lane at 136 cycles a tick. The specification's goal of 72 cycles (``bench_tick_cycles``)
is then not met: the testbench's full-load run prints ``FIGURE tick_cycles 135``. It stays an open item with this
reason. With two lanes the same testbench measured 71.

Cells by unit, one lane, ``make place`` at commit 1702346 (synthesis counts, buffers included; 43,265 in all):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan's budget
   * - ``u_lane0``
     - 10,437
     - 4,500 a lane
   * - ``u_fft``, ``u_capture``, ``u_power``, ``u_peak``, ``u_track``
     - 21,220
     - 9,000 (FFT and spectral)
   * - ``u_regs``, ``u_spi``, ``u_irq``
     - 3,626
     - 4,000 (SPI and registers)
   * - ``u_mbist``
     - 324
     - 2,000
   * - link, buffers, sequencer, clocks, resets, pads
     - 7,658
     - 6,000 (the rest)

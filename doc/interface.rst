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

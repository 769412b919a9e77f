Monsoon-AVS integration notes
=============================

These notes are for the engineer who puts the chip on a board and brings it up. They state what the specification
requires at the pads and registers, and what was measured on the layout. Chapters of the specification are cited by
title and section.

Layout, runs and what they cover
--------------------------------

Every figure below names the run that made it. The runs are those of the README and the run table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it is
   * - backend-9
     - ``make final`` at commit ee14143: the layout of the earlier sign-off run signoff-6. The bond pad coordinates below
       were read from its final DEF (read by query of the bond pad instances that the floorplan stage places, and of
       the blockages and supply wires); the pad ring, the die and the core are the same on backend-12.
   * - backend-12
     - ``make final`` at commit dafa1a4: the layout of the release (the RTL with the power closure's register gates and
       the fix of review case SR-5; each macro's pins on a Metal2 track; the flow's timing as sign-off's).
   * - signoff-8
     - the whole sign-off run on the layout of backend-12, with ``--record``. Its IR-drop and power figures are quoted
       from its report.
   * - power-5
     - ``tools/workload_power.py`` on the layout of backend-12: the sign-off command's power check run on each
       workload window (typical corner), with frame averages.
   * - backend-15, signoff-11, power-8, handoff-4
     - release 1.1 (commit e33ef64): its layout, the whole sign-off run of ``make signoff`` on it, the power check of
       each workload window within that run, and the hand-off views. The power, IR-drop and hand-off figures below are
       from these runs; the pad ring, die, core and keep-out are those of backend-9 and backend-12.
   * - backend-17, signoff-13, power-11, handoff-6, clock-3
     - release 1.1 as released (commits b09463a and a619c63): the layout with the scan output holds, the whole
       sign-off run of ``make signoff`` on it (SIGNOFF PASS), the power check of each workload window within that run,
       the hand-off views read back against that run, and the clock trees. The IR-drop, power and hand-off figures
       below are from these runs.
   * - signoff-6, power-3
     - the whole sign-off run and the workload power of backend-9, quoted where a figure was not measured again.
   * - the run of the timing tables
     - the sign-off run whose reports ``tools/integration_timing.py`` tabulates (``make integration-timing``): the
       clock arrivals at the port registers and the slack at the pins in every mode are generated from its reports
       into a file that these notes include, and each of those tables names the run.

The open items at the end are stated as of release 1.1 as released (backend-17, signoff-13); the README and the
pending list carry the present state.

Measured: the bond pad coordinates, what lies in the keep-out (both read from the final DEF of backend-9, whose pad
ring, die, core and keep-out backend-12, backend-15 and backend-17 keep), the static IR drop and power of backend-17
(signoff-13, power-11), the
clock arrivals at the port registers and the slack at each pin (the generated timing tables, from the sign-off run that
they name), the scan chain lengths and their flush. Not measured or not checked: anything on silicon, supply
sequencing, power-up behaviour, the current of the I/O supplies, dynamic supply noise, and the items listed under "Not
checked" at the end.

Die, pad ring and bond pads
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Value (backend-9, die coordinates in um, origin at the die's lower left corner)
   * - Die
     - (0, 0) to (2,479.68, 2,479.68), 6.15 mm²; the seal ring lies in the outer 70 um
   * - Core
     - (362.88, 362.88) to (2,116.80, 2,116.80), 1,753.92 um square
   * - Bond pads
     - 71 bond pads of 70 x 70 um; on the west and south sides between 70 um and 140 um from the die edge, centre
       at 105 um; on the east and north sides between 70.68 um and 140.68 um, centre at 105.68 um (the pad ring is
       placed from the die's lower left corner, and the die's side is not a whole number of the ring's steps; read
       again by ``tools/pad_table.py`` from the final DEF of backend-17, which keeps backend-9's pad ring)
   * - Pad cells
     - 71 pad cells 180 um deep, joined to their bond pads by abutment: between 140 um and 320 um from the die edge on
       the west and south, 140.68 um and 320.68 um on the east and north; four corner cells and I/O fillers close the
       ring
   * - Keep-out
     - (362.88, 362.88) to (662.88, 662.88), see "Keep-out at the south-west core corner"

The 71 pads are 53 signal pads and 18 supply pads. Inputs use ``sg13g2_IOPadIn`` and every output uses
``sg13g2_IOPadOut16mA``; the supply pads are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss`` (Monsoon-AVS interface: Ports). The order by side is the one that the floorplan chapter gives
(Floorplan: Pad ring) and that ``flow/floorplan.tcl`` places. A signal port is drawn on its bond pad's Metal5 and a
supply port on its bond pad's TopMetal2.

Bond pad pitch, centre to centre, from the same DEF:

.. list-table::
   :header-rows: 1

   * - Side
     - Supply pads beside the keep-out
     - Signal pads
     - Smallest gap between bond pads
   * - West
     - 90 um (4 pads)
     - 82 um to 83 um (86 um after the last supply pad)
     - 12 um
   * - South
     - 90 um (4 pads)
     - 134 um to 135 um (112 um after the last supply pad)
     - 20 um
   * - East
     - none beside a keep-out; all pads evenly spread
     - 87 um to 88 um
     - 17 um
   * - North
     - none beside a keep-out; all pads evenly spread
     - 141 um to 142 um
     - 71 um

The project assigns no package pin numbers. The numbers below count the pads along each side as the floorplan chapter
orders them: west and east from south to north, south and north from west to east. Supply pads carry their instance
name, since a net has several.

West side
~~~~~~~~~

22 pads, numbered south to north; bond pad centres in die coordinates.

.. list-table:: West side, bond pad centres
   :header-rows: 1
   :widths: 6 30 24 20 20

   * - No.
     - Pad
     - Kind
     - x (um)
     - y (um)
   * - 1
     - VDD (``u_pad_vdd_west``)
     - core supply
     - 105.0
     - 365.0
   * - 2
     - VSS (``u_pad_vss_west``)
     - core ground
     - 105.0
     - 455.0
   * - 3
     - IOVDD (``u_pad_iovdd_west``)
     - I/O supply
     - 105.0
     - 545.0
   * - 4
     - IOVSS (``u_pad_iovss_west``)
     - I/O ground
     - 105.0
     - 635.0
   * - 5
     - ``ilink_data[0]``
     - input
     - 105.0
     - 721.0
   * - 6
     - ``ilink_data[1]``
     - input
     - 105.0
     - 803.0
   * - 7
     - ``ilink_data[2]``
     - input
     - 105.0
     - 885.0
   * - 8
     - ``ilink_data[3]``
     - input
     - 105.0
     - 967.0
   * - 9
     - ``ilink_data[4]``
     - input
     - 105.0
     - 1,049.0
   * - 10
     - ``ilink_data[5]``
     - input
     - 105.0
     - 1,132.0
   * - 11
     - ``ilink_data[6]``
     - input
     - 105.0
     - 1,214.0
   * - 12
     - ``ilink_data[7]``
     - input
     - 105.0
     - 1,296.0
   * - 13
     - ``ilink_frame``
     - input
     - 105.0
     - 1,378.0
   * - 14
     - ``link_clk``
     - input
     - 105.0
     - 1,460.0
   * - 15
     - ``ilink_data[8]``
     - input
     - 105.0
     - 1,543.0
   * - 16
     - ``ilink_data[9]``
     - input
     - 105.0
     - 1,625.0
   * - 17
     - ``ilink_data[10]``
     - input
     - 105.0
     - 1,707.0
   * - 18
     - ``ilink_data[11]``
     - input
     - 105.0
     - 1,789.0
   * - 19
     - ``ilink_data[12]``
     - input
     - 105.0
     - 1,871.0
   * - 20
     - ``ilink_data[13]``
     - input
     - 105.0
     - 1,954.0
   * - 21
     - ``ilink_data[14]``
     - input
     - 105.0
     - 2,036.0
   * - 22
     - ``ilink_data[15]``
     - input
     - 105.0
     - 2,118.0

South side
~~~~~~~~~~

15 pads, numbered west to east; bond pad centres in die coordinates.

.. list-table:: South side, bond pad centres
   :header-rows: 1
   :widths: 6 30 24 20 20

   * - No.
     - Pad
     - Kind
     - x (um)
     - y (um)
   * - 1
     - VDD (``u_pad_vdd_south``)
     - core supply
     - 365.0
     - 105.0
   * - 2
     - VSS (``u_pad_vss_south``)
     - core ground
     - 455.0
     - 105.0
   * - 3
     - IOVDD (``u_pad_iovdd_south``)
     - I/O supply
     - 545.0
     - 105.0
   * - 4
     - IOVSS (``u_pad_iovss_south``)
     - I/O ground
     - 635.0
     - 105.0
   * - 5
     - ``scan_in[0]``
     - input
     - 747.0
     - 105.0
   * - 6
     - ``scan_in[1]``
     - input
     - 881.0
     - 105.0
   * - 7
     - ``scan_in[2]``
     - input
     - 1,016.0
     - 105.0
   * - 8
     - ``scan_in[3]``
     - input
     - 1,150.0
     - 105.0
   * - 9
     - ``test_mode``
     - input
     - 1,285.0
     - 105.0
   * - 10
     - ``scan_en``
     - input
     - 1,419.0
     - 105.0
   * - 11
     - ``clk``
     - input
     - 1,554.0
     - 105.0
   * - 12
     - ``scan_out[0]``
     - output, 16 mA
     - 1,688.0
     - 105.0
   * - 13
     - ``scan_out[1]``
     - output, 16 mA
     - 1,823.0
     - 105.0
   * - 14
     - ``scan_out[2]``
     - output, 16 mA
     - 1,957.0
     - 105.0
   * - 15
     - ``scan_out[3]``
     - output, 16 mA
     - 2,092.0
     - 105.0

East side
~~~~~~~~~

21 pads, numbered south to north; bond pad centres in die coordinates.

.. list-table:: East side, bond pad centres
   :header-rows: 1
   :widths: 6 30 24 20 20

   * - No.
     - Pad
     - Kind
     - x (um)
     - y (um)
   * - 1
     - IOVDD (``u_pad_iovdd_east``)
     - I/O supply
     - 2,374.0
     - 363.0
   * - 2
     - IOVSS (``u_pad_iovss_east``)
     - I/O ground
     - 2,374.0
     - 451.0
   * - 3
     - VDD (``u_pad_vdd_east``)
     - core supply
     - 2,374.0
     - 539.0
   * - 4
     - VSS (``u_pad_vss_east``)
     - core ground
     - 2,374.0
     - 626.0
   * - 5
     - ``olink_data[0]``
     - output, 16 mA
     - 2,374.0
     - 714.0
   * - 6
     - ``olink_data[1]``
     - output, 16 mA
     - 2,374.0
     - 801.0
   * - 7
     - ``olink_data[2]``
     - output, 16 mA
     - 2,374.0
     - 889.0
   * - 8
     - ``olink_data[3]``
     - output, 16 mA
     - 2,374.0
     - 977.0
   * - 9
     - ``olink_data[4]``
     - output, 16 mA
     - 2,374.0
     - 1,064.0
   * - 10
     - ``olink_data[5]``
     - output, 16 mA
     - 2,374.0
     - 1,152.0
   * - 11
     - ``olink_data[6]``
     - output, 16 mA
     - 2,374.0
     - 1,239.0
   * - 12
     - ``olink_data[7]``
     - output, 16 mA
     - 2,374.0
     - 1,327.0
   * - 13
     - ``olink_data[8]``
     - output, 16 mA
     - 2,374.0
     - 1,415.0
   * - 14
     - ``olink_data[9]``
     - output, 16 mA
     - 2,374.0
     - 1,502.0
   * - 15
     - ``olink_data[10]``
     - output, 16 mA
     - 2,374.0
     - 1,590.0
   * - 16
     - ``olink_data[11]``
     - output, 16 mA
     - 2,374.0
     - 1,677.0
   * - 17
     - ``olink_data[12]``
     - output, 16 mA
     - 2,374.0
     - 1,765.0
   * - 18
     - ``olink_data[13]``
     - output, 16 mA
     - 2,374.0
     - 1,853.0
   * - 19
     - ``olink_data[14]``
     - output, 16 mA
     - 2,374.0
     - 1,940.0
   * - 20
     - ``olink_data[15]``
     - output, 16 mA
     - 2,374.0
     - 2,028.0
   * - 21
     - ``olink_frame``
     - output, 16 mA
     - 2,374.0
     - 2,115.0

North side
~~~~~~~~~~

13 pads, numbered west to east; bond pad centres in die coordinates.

.. list-table:: North side, bond pad centres
   :header-rows: 1
   :widths: 6 30 24 20 20

   * - No.
     - Pad
     - Kind
     - x (um)
     - y (um)
   * - 1
     - VDD (``u_pad_vdd_north0``)
     - core supply
     - 390.0
     - 2,374.0
   * - 2
     - VSS (``u_pad_vss_north0``)
     - core ground
     - 532.0
     - 2,374.0
   * - 3
     - IOVDD (``u_pad_iovdd_north``)
     - I/O supply
     - 673.0
     - 2,374.0
   * - 4
     - ``rst_n``
     - input
     - 815.0
     - 2,374.0
   * - 5
     - ``sync``
     - input
     - 956.0
     - 2,374.0
   * - 6
     - ``spi_sclk``
     - input
     - 1,098.0
     - 2,374.0
   * - 7
     - ``spi_csn``
     - input
     - 1,239.0
     - 2,374.0
   * - 8
     - ``spi_mosi``
     - input
     - 1,381.0
     - 2,374.0
   * - 9
     - ``spi_miso``
     - output, 16 mA
     - 1,522.0
     - 2,374.0
   * - 10
     - ``irq``
     - output, 16 mA
     - 1,664.0
     - 2,374.0
   * - 11
     - IOVSS (``u_pad_iovss_north``)
     - I/O ground
     - 1,805.0
     - 2,374.0
   * - 12
     - VDD (``u_pad_vdd_north1``)
     - core supply
     - 1,947.0
     - 2,374.0
   * - 13
     - VSS (``u_pad_vss_north1``)
     - core ground
     - 2,088.0
     - 2,374.0

Supplies
--------

Supply pads
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - Net
     - Pads
     - Where (side: pad numbers in the tables above)
     - Feeds
   * - ``VDD``
     - 5
     - west 1, south 1, east 3, north 1 and 12
     - the core ring and grid; the core logic and the SRAM macros (``VDD!`` and ``VDDARRAY!``)
   * - ``VSS``
     - 5
     - west 2, south 2, east 4, north 2 and 13
     - as ``VDD``
   * - ``IOVDD``
     - 4
     - west 3, south 3, east 1, north 3
     - the pad ring only
   * - ``IOVSS``
     - 4
     - west 4, south 4, east 2, north 11
     - the pad ring only

Every core supply pad is wired to the core ring on TopMetal2; the grid is fed by these ten pads alone. The ring is on
TopMetal1 (east and west) and TopMetal2 (north and south), with TopMetal1 and TopMetal2 straps, Metal5 straps and Metal1
rails (Floorplan: Power grid). The pads' own supply rings join by abutment, and IOVDD and IOVSS reach only the pad
ring. The rows are closed with plain fill cells: the layout holds no decoupling cells (Back end: Fill and GDS), so the
supply decoupling is the board's and the package's.

Voltages
~~~~~~~~

The specification chapters give no supply voltage. The sign-off configuration times the chip at three corners, each
with the I/O library's view named for its core and I/O voltages:

.. list-table::
   :header-rows: 1

   * - Corner
     - Core ``VDD``
     - I/O library view (core / ``IOVDD``)
     - Temperature
   * - slow
     - 1.08 V
     - 1.08 V / 3.0 V
     - 125 °C
   * - typical
     - 1.20 V
     - 1.2 V / 3.3 V
     - 25 °C
   * - fast
     - 1.32 V
     - 1.32 V / 3.6 V
     - -40 °C

So the core is timed at 1.2 V nominal with ±10%, and the pad ring at 3.3 V nominal (3.0 V to 3.6 V). No supply
sequence between ``VDD`` and ``IOVDD`` is specified, and none was analysed.

Static IR drop
~~~~~~~~~~~~~~

The requirement is 1.6% per rail at the peak-current window (the specification, Budgets). Run signoff-13 (release
1.1 as released), static, with
ideal supplies at the five ``VDD`` and five ``VSS`` pin shapes on TopMetal2, at the peak window's power (typical
corner):

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
   * - ``VDD``
     - 0.41% (4.92 mV)
   * - ``VSS``
     - 0.27% (3.25 mV)

On backend-15 (signoff-12, release 1.1's first layout) the figures were 0.41% (4.94 mV) and 0.27% (3.25 mV); on
backend-12 (signoff-8, release 1.0) the figures were 0.41% (4.88 mV) and 0.27% (3.20 mV); on backend-9 (signoff-6)
0.41% (4.95 mV) and 0.28% (3.30 mV).

The analysis leaves out the pads' own current, and does not analyse ``IOVDD`` and ``IOVSS``, which feed no logic cell or
macro. Dynamic drop was not analysed.

Supply budget
~~~~~~~~~~~~~

Workload power of run power-11 (release 1.1 as released: the sign-off command's power check per workload window, typical corner, activity from
the testbench's workload runs without cell delays, so glitch power is left out). Full, partial and idle load are
frame averages over one spectral frame period (the specification, Workloads); the peak window is the 1.17 us lane burst
that overlaps an FFT stage. The current column is the core power divided by 1.2 V, arithmetic on the measured power,
not a measured current.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 12 12 22

   * - Workload
     - Standard cells (mW)
     - SRAM macros (mW)
     - Pads (mW)
     - Total (mW)
     - Core current at 1.2 V (derived)
   * - Full load, frame average
     - 2.808
     - 0.063
     - 0.869
     - 3.740
     - 2.4 mA
   * - Partial load, frame average
     - 0.947
     - 0.011
     - 0.994
     - 1.952
     - 0.8 mA
   * - Idle, frame average
     - 0.373
     - 0.002
     - 1.037
     - 1.412
     - 0.3 mA
   * - Peak-current window
     - 27.501
     - 25.223
     - 0.017
     - 52.741
     - 43.9 mA

The power check prices an SRAM macro by the average activity of its pins over the window, so the macros' share of the
frame averages is far below what their accesses cost. The project's estimate, with each access priced at the check's
own energy per access in the peak window, gives a full-load core of 4.301 mW (3.6 mA at 1.2 V) and a partial-load core
of 1.314 mW (power-11). The scan outputs are held low in the functional mode; on release 1.1's first layout (power-9)
the ``scan_out[2]`` pad, following the last flop of its chain, took 6.313 mW of the peak window's 6.382 mW of pads
(runs/scan_out_power.rst). Use the estimate for the supply budget of the core. The check reports the pad cells' power as
one figure; how it divides between ``VDD`` and ``IOVDD`` is not separated, and the current into the board's 10 pF
loads at the link rate is not in it. Power at the slow and fast corners was not computed.

Clocks
------

The design has three clocks, asynchronous to each other: no phase or frequency relation between them is assumed, and
every crossing goes through a synchronizer or a held word announced by a synchronized toggle or count (Links, ticks,
clocks and resets: Crossings).

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 30 30

   * - Clock
     - Pad
     - Frequency
     - Source and when it runs
     - Serves
   * - ``clk``
     - south 11
     - 117.5 MHz (8.51 ns)
     - from the board; must run whenever the chip is used, through reset release, SPI access, the clear and the memory
       test
     - all core logic: lanes, spectral unit, register file, MBIST; in the test modes every domain
   * - ``link_clk``
     - west 14
     - 50 MHz (20 ns)
     - from the board; free-running: ``sync``, the release of the link reset and the link's synchronizers run on it
     - input and output links
   * - ``spi_sclk``
     - north 6
     - up to 10 MHz (period at least 100 ns)
     - from the host (SPI master), mode 0, so it rests low; it runs only during a frame
     - SPI shift register

The specification names no particular source for ``clk`` and ``link_clk``. Both links are timed against ``link_clk``
at this chip's pad (Monsoon-AVS interface: Timing at the pads), so the sender of the input link and the receiver of the
output link work from the clock that reaches this pad, with the board's skew in their own budgets.

The constraints set a setup uncertainty on each clock, which must cover its jitter: ``clk`` 0.256 ns (3% of the
period), ``link_clk`` 0.6 ns, ``spi_sclk`` 3.0 ns; the hold uncertainty is 50 ps on each. The specification gives no
separate jitter or duty-cycle figure.

Clock arrival at the registers that serve the ports, mean, generated from the sign-off run's reports:

.. include:: integration_timing.rst
   :start-after: .. begin clock arrival
   :end-before: .. end clock arrival

In the test modes (``test_mode`` = 1) the test clock multiplexers give every domain ``clk``, at 25 MHz; ``link_clk``
and ``spi_sclk`` then reach only the deselected inputs of those multiplexers.

Resets
------

Chip reset ``rst_n``
~~~~~~~~~~~~~~~~~~~~

``rst_n`` (north 4) is active low and asserts every reset at once, without a clock. Its minimum length is 60 ns, three
``link_clk`` periods (Links, ticks, clocks and resets: Resets). The chip has no power-on reset circuit: hold ``rst_n``
low from power-up until the supplies are within range and ``clk`` and ``link_clk`` run.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement or behaviour
   * - Release
     - ``clk`` and ``link_clk`` must run: the core reset is released at the second ``clk`` edge after ``rst_n`` rises,
       the link reset at the second free ``link_clk`` edge; the SPI domain is released with ``rst_n`` itself
   * - SPI while in reset
     - no SPI frame while ``rst_n`` is low or in the first microsecond after it rises. The SPI domain's flops are reset
       by ``rst_n`` alone and have no release synchronizer, since ``spi_sclk`` is stopped then; the sign-off
       configuration's crossing entry for ``rst_n`` into the SPI slave rests on this. The testbench reads ``STATUS``
       from 100 ns after the release, in RTL simulation only
   * - After the release
     - the core clears the lane contexts, the capture unit, the track table and both power buffers;
       ``STATUS.CLEARING`` is set
       meanwhile, then ``STATUS.CORE_READY`` rises and ``IRQ_STATUS.CLEAR_DONE`` is set. The longest unit clear is
       the power buffers' 513 cycles (Spectral unit: capture, FFT and power, Clear), so this takes a few microseconds:
       poll ``STATUS``
   * - Input link
     - frames are dropped and counted in ``CNT_DROPPED`` until ``STATUS.CORE_READY``; a frame already high at the
       first ``link_clk`` edge after the release counts once in ``CNT_SHORT``
   * - Output link
     - ``olink_frame`` low and ``olink_data`` zero during the reset; no frame until a tick has been published, and
       ``sync`` edges before that send nothing and count as stale
   * - ``irq``
     - low: ``IRQ_ENABLE`` resets to 0
   * - Registers
     - every register takes the reset value of the register map (Monsoon-AVS interface: Registers)

Soft resets
~~~~~~~~~~~

Both soft resets are bits of ``CONTROL`` (0x001) that read 0. Registers keep their values through either; both clear
``STATUS`` bit 5 ``STALE``.

.. list-table::
   :header-rows: 1
   :widths: 18 16 36 30

   * - Reset
     - Length
     - Resets
     - Afterwards
   * - ``CONTROL.CORE_RESET`` (bit 0)
     - 16 ``clk`` cycles from the register file's request
     - the lanes, the sequencer's clear and tick state, the spectral chain, the ``clk`` ends of the crossings and the
       whole link domain
     - the clear runs as after ``rst_n``; frames are dropped until ``STATUS.CORE_READY``; a tick in progress is
       abandoned. Every seeded section returns to pass-through and the track table is cleared, so the host seeds again
   * - ``CONTROL.LINK_RESET`` (bit 1)
     - 16 ``clk`` cycles (6.8 ``link_clk`` cycles)
     - the link domain and the ``clk`` ends of the crossings
     - no clear; a frame whose word 0 is captured 120 ns or more after the soft reset ends is taken; seeds are kept

A write to ``CONTROL`` also stores ``SPEC_RUN`` (bit 2) and ``TRACK_SEED_EN`` (bit 3): write a soft reset with those
bits at the values they should keep (for example 0x000D for a core soft reset with both set). In test mode every
synchronized and soft reset is replaced by ``rst_n``.

SPI and bring-up
----------------

SPI frames
~~~~~~~~~~

SPI mode 0, most significant bit first; ``spi_mosi`` is sampled and ``spi_miso`` launched on the rising edge of
``spi_sclk`` (Control: SPI, registers, memory test and wrappers: SPI frames).

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Frame
     - Edges
     - MOSI
     - MISO
   * - Write
     - 32
     - bit 0 = 0, bits 1 to 15 address[14:0], bits 16 to 31 data[15:0]; as one word: address x 65,536 + data
     - all 0
   * - Read
     - 40
     - bit 0 = 1, bits 1 to 15 address[14:0], then 24 don't-care bits; the first 16 bits are 0x8000 + address
     - bit 23 ready, bits 24 to 39 data[15:0]; bits 0 to 22 are 0

Timing at the pins: ``spi_sclk`` period at least 100 ns; ``spi_mosi`` and ``spi_csn`` valid within 40 ns after the
rising edge; ``spi_miso`` valid within 40 ns after the rising edge before the sampling edge; at least 50 ns from
``spi_csn`` low to the first rising edge; ``spi_csn`` high for at least 100 ns between frames. A read whose ready bit is
0 returned no data. Outside the memory test this does not occur at the specified clock; ``IRQ_STATUS.SPI_READ_LATE``
would report it.

Bring-up from reset to the first seeded notch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Register addresses and fields are those of the register map (Monsoon-AVS interface: Registers). The lane settings
(``AXIS_CFG``, ``ADAPT_ENABLE``, ``AXIS_ENABLE``) are staged and take effect at the next tick boundary, or within a few
cycles when no tick runs; the other registers take effect in the cycle after the write (Control: SPI, registers,
memory test and wrappers: Register access).

.. list-table::
   :header-rows: 1
   :widths: 5 30 65

   * - Step
     - Access
     - Purpose
   * - 1
     - ``rst_n`` low for at least 60 ns
     - with ``clk`` and ``link_clk`` running, ``spi_csn`` high, ``spi_sclk`` low, ``test_mode`` and ``scan_en`` low;
       then wait at least 1 us before the first SPI frame
   * - 2
     - read ``ID`` (0x000)
     - expect 0xA51C with ready 1: the SPI path and the core clock work
   * - 3
     - read ``STATUS`` (0x002) until bit 0 ``CORE_READY`` is 1 and bit 1 ``CLEARING`` is 0
     - the clear after the reset has finished: a clear ends every section in pass-through and drops a seed job in
       progress (Peak search and track association: Order and sharing)
   * - 4
     - optional: the memory test (see "Memory test")
     - before any axis is enabled; it clears the core again at its end
   * - 5
     - write ``IRQ_STATUS`` (0x004) = 0x00FF, then ``IRQ_ENABLE`` (0x003)
     - clear the flags of the reset (``CLEAR_DONE``) and choose the interrupt sources
   * - 6
     - write ``AXIS_CFG[i]`` (0x010 + i) for each axis to be filtered
     - bits 7:0 ``K1`` (bandwidth code), bits 11:8 ``STEP_SHIFT`` (Notch lanes)
   * - 7
     - write ``SEED_K0_HI`` (0x060), ``SEED_K0_LO`` (0x061), then ``SEED_CMD`` (0x062) with bits 3:0 the axis, bits
       6:4 the section, bit 8 = 0
     - seed one section with k0 = -cos(2 pi f0 / f_tick) in Q1.23; the ``SEED_CMD`` write issues it
   * - 8
     - read ``TRACK`` at 0x1000 + 4 (8 axis + section) + 2 and + 1
     - the seed has reached the lane when word 2 shows bit 15 (valid) and word 1 shows bit 15 (manual): the track word
       is written after the lane's acknowledge (Peak search and track association: ``SEED_CMD``). A ``SEED_CMD`` written
       while the previous one is still pending is ignored; this read confirms each
   * - 9
     - write ``ADAPT_ENABLE`` (0x006)
     - the seeded sections of these axes adapt k0 from the seed
   * - 10
     - write ``AXIS_ENABLE`` (0x005)
     - the axes are filtered from the next tick boundary, or within a few cycles when no tick runs; a seed applies from
       the first tick whose lane start comes two or more cycles after the request
   * - 11
     - optional: write ``SPEC_CFG`` (0x020), ``PEAK_THRESHOLD`` (0x021), ``TRACK_CFG`` (0x022), then ``CONTROL``
       = 0x000C
     - ``SPEC_RUN`` and ``TRACK_SEED_EN``: the spectral unit watches the enabled axes in turn and seeds and retires
       sections by itself; each of its seeds raises ``TRACK_EVENT``. Its first seed on an axis comes at the earliest
       after one capture frame of that axis (1,024 ticks, 10.24 ms at 100 kHz)

The testbench's full-load run keeps this order: after ``CORE_READY`` it writes the spectral settings, then
``AXIS_CFG``, the seeds, ``ADAPT_ENABLE`` and ``AXIS_ENABLE``, and sets ``SPEC_RUN`` and ``TRACK_SEED_EN`` last.

Worked example for step 7, computed with the lane model in the model directory (100 kHz tick): a notch at 1,000 Hz on
axis 0, section 0, is ``SEED_K0_HI`` = 0x0080, ``SEED_K0_LO`` = 0x40A9, ``SEED_CMD`` = 0x0000; the lane converts the
seed to a coefficient at 999.99995 Hz. With ``AXIS_CFG[0]`` = 0x0B60 (``K1`` 0x60, a 3-dB bandwidth of 31.1 Hz by the
same model, and ``STEP_SHIFT`` 11, the settings of the notch chapter's adaptation figures), the words of step 8 read
``TRACK`` 0x1002 = 0x8000 and 0x1001 = 0x8000 once the seed has been applied.

Link timing at the pins and ``sync``
------------------------------------

Requirements (Monsoon-AVS interface: Timing at the pads; Links, ticks, clocks and resets), all against ``link_clk``
at its pad:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - Input frame
     - 16 consecutive ``link_clk`` cycles with ``ilink_frame`` high; word i is axis i, 16-bit two's complement
   * - ``ilink_frame``, ``ilink_data``
     - valid from 9 ns after a rising edge until the next rising edge, which samples them (input delay 0 ns to 9 ns
       of 20 ns)
   * - Frame rate
     - frame starts at least 1.6 us apart (80 ``link_clk`` cycles, the minimum tick period); closer frames are taken
       while a buffer is free and otherwise dropped and counted
   * - ``olink_frame``, ``olink_data``
     - valid within 12 ns of the launching rising edge into 10 pF, held at least 0 ns after the next one: sample on the
       next rising edge with at most 8 ns of setup
   * - ``sync``
     - asynchronous, high and low for at least 40 ns; a rising edge starts the next output frame; a ``sync`` during an
       output frame is ignored
   * - ``sync`` to word 0
     - the ``link_clk`` edge that launches word 0 follows the rising edge of ``sync`` by 40 ns to 60 ns, 80 ns when
       the first synchronizer stage resolves late; 16 words follow, then ``olink_frame`` falls
   * - Fresh result
     - a ``sync`` that rises at least ``TICK_CYCLES`` x 8.51 ns + 40 ns after the ``link_clk`` edge that captures word
       15 sends that tick's result. With one lane ``TICK_CYCLES`` is at most 136 by the specification, so 1,197.4 ns;
       it read 135 in signoff-6's full-load bench run
   * - Older result
     - a ``sync`` that rises at least 40 ns before ``TICK_CYCLES`` x 8.51 ns after that edge sends the previous
       result; in between either result is sent, always whole
   * - Stale output
     - a ``sync`` with nothing new repeats the last frame, sets ``STATUS.STALE``, counts in ``CNT_STALE`` and raises
       ``OUTPUT_STALE``

The testbench normally raises ``sync`` 1,560 ns after a frame start, after the result with one lane.

The slack at the pins follows, generated from the sign-off run's timing reports of the functional mode, with the
constraints as above and 10 pF on every output. ``rst_n`` and ``sync`` are asynchronous inputs: the path from each to
its first synchronizer stage is bounded to one core period (8.51 ns, clock latency left out), and neither has a hold
or removal check. ``irq`` is bounded to one core period from its ``clk`` edge into the board load by an output delay of
zero. In this mode ``scan_in`` has a 2 ns input delay on ``clk``, which only gives the path to the first flop of each
chain an end, and ``scan_out`` is held low by its hold gate, so no path reaches it; the scan pins' timing is that of
the test modes (see "Scan test").

.. include:: integration_timing.rst
   :start-after: .. begin functional pins
   :end-before: .. end functional pins

Interrupt
---------

``irq`` (north 10) is a level, active high, driven from a ``clk`` register through a 16 mA output pad. It is high while
any bit of ``IRQ_STATUS`` (0x004) and the same bit of ``IRQ_ENABLE`` (0x003) are both set; it is asynchronous to every
clock outside the chip and may be read at any time. It is valid within one core period of its ``clk`` edge into 10 pF
(its slack is in the pin table under "Link timing at the pins and ``sync``").

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 0 ``MBIST_DONE``
     - the memory test finished
   * - 1 ``FRAME_DROPPED``
     - an input frame was dropped (no free buffer, or core not ready)
   * - 2 ``FRAME_SHORT``
     - an input frame ended before word 16
   * - 3 ``FRAME_LONG``
     - an input frame was longer than 16 words
   * - 4 ``OUTPUT_STALE``
     - an output frame repeated the previous result
   * - 5 ``TRACK_EVENT``
     - the track unit seeded or retired a section (not raised for ``SEED_CMD``)
   * - 6 ``CLEAR_DONE``
     - the clear after a reset or the memory test finished
   * - 7 ``SPI_READ_LATE``
     - a read's data was not back by edge 22 of its frame

Service: read ``IRQ_STATUS``, act, and write 1 to each bit handled (W1C). An event in the cycle of that write leaves its
bit set, so ``irq`` stays high and no event is lost. ``irq`` is low after ``rst_n``.

Memory test
-----------

``mbist_ctrl`` runs March C- on every port of the SRAM macros (Control: SPI, registers, memory test and wrappers:
Memory test). This chip is built with one lane, so it has 9 macros; the two macros of lane 1 are absent and their
group is skipped in two cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - Step
     - Access
     - Purpose
   * - 1
     - write ``AXIS_ENABLE`` (0x005) = 0 and ``CONTROL`` (0x001) = 0
     - the test starts only with no axis enabled in effect, every unit idle and no clear running; clearing
       ``SPEC_RUN`` drops a capture frame in progress
   * - 2
     - read ``STATUS`` (0x002) until bits 1 ``CLEARING``, 6 ``LANES_BUSY`` and 7 ``SPEC_BUSY`` are 0
     - frames already captured are still transformed while ``SPEC_BUSY`` is set
   * - 3
     - optional: set bit 0 of ``IRQ_ENABLE`` (0x003)
     - ``irq`` then signals the end of the test
   * - 4
     - write ``MBIST_CONTROL`` (0x050) = 0x0001
     - start. If ``STATUS`` bit 4 ``MBIST_REFUSED`` is then set, a condition of steps 1 and 2 was not met and
       ``MBIST_RESULT`` kept its value
   * - 5
     - wait for ``STATUS`` bit 3 ``MBIST_DONE`` (bit 2 ``MBIST_BUSY`` falls) or ``IRQ_STATUS.MBIST_DONE``
     - the whole test is 28,253 ``clk`` cycles (240 us) with both lanes; with lane 1's group skipped it is 23,116
       cycles (196.7 us), the sum of the chapter's group table, from the accepted start to ``MBIST_DONE``; the memory
       test cases measured 23,116 (run mbist-cases-1; Verification: Memory test cases)
   * - 6
     - read ``MBIST_RESULT`` (0x051)
     - bit i set: macro i failed. 0x0000 is a pass
   * - 7
     - read ``STATUS`` until ``CORE_READY``; write ``IRQ_STATUS`` = 0x0041 to clear ``MBIST_DONE`` and ``CLEAR_DONE``
     - the test ends with the clear of the lane contexts, the track table and both power buffers; seed again

.. list-table:: ``MBIST_RESULT`` bits on this chip
   :header-rows: 1

   * - Bit
     - Macro
     - Kind
   * - 0, 1
     - lane 0 context A, B
     - two-port 256x32
   * - 2, 3
     - lane 1 context A, B: absent with one lane
     - none
   * - 4, 5
     - FFT bank 0, 1
     - two-port 256x32
   * - 6, 7
     - capture buffer 0, 1
     - single-port 512x32
   * - 8, 9
     - power buffer 0, 1
     - single-port 512x32
   * - 10
     - track table
     - single-port 256x48

While the test runs, writes to ``CONTROL``, ``AXIS_ENABLE``, ``ADAPT_ENABLE``, ``SEED_CMD`` and ``MBIST_CONTROL`` are
ignored, reads of ``POWER`` and ``TRACK`` return ready 0 and data 0, and every input frame is dropped and counted in
``CNT_DROPPED`` until the clear has finished. A ``TRACK`` read with w = 3 (address 0x1000 + 4 (8 axis + section) + 3)
returns ready 1 and data 0. ``MBIST_DONE`` in ``STATUS`` stays set until the next accepted start.
Run signoff-6 (gate-level check) ran the testbench's ``test=mbist`` on the synthesized and the final netlists: all 9
macros pass. On the RTL, the memory test cases (run mbist-cases-1; Verification: Memory test cases) held one bit of
one word stuck in the simulation model of each of the 9 macros in turn: each run read ``MBIST_RESULT`` with that
macro's bit alone set, and the run without a stuck bit read 0x0000. No fault was injected into a netlist; none on
silicon.

Scan test
---------

Full scan with four chains covers the logic (Back end: Scan chains). ``test_mode`` and ``scan_en`` are inputs on the
south side; in operation both must be held low on the board: ``scan_en`` drives the test enable of every clock gate and
the scan enable of every flop directly.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - functional
     - 0
     - 0
     - operation; ``scan_out`` held low by its hold gate
   * - shift
     - 1
     - 1
     - the test clock multiplexers give every domain ``clk``; every scan flop takes its scan input and every clock gate
       is open; ``rst_n`` held high
   * - capture
     - 1
     - 0
     - every flop takes its functional input and the clock gates follow their enables; ``rst_n`` is timed, as the
       tester applies it

In test mode every synchronized and soft reset is replaced by ``rst_n``, and so is the SPI chip-select reset.
``clk`` runs at 25 MHz (40 ns) in shift and capture. The tester drives the inputs 0 ns to 8 ns after the rising edge
of ``clk`` at its pad and strobes every output with 8 ns of output delay before the next rising edge (constraints of
the shift and capture modes, 1.2 ns setup uncertainty). ``test_mode`` and ``scan_en`` are constants in each mode's
constraints, so the change of ``scan_en`` between shift and capture is not timed, and the delay of its tree was not
reported. The slack of each mode and at the pins in the test modes, generated from the sign-off run's timing reports:

.. include:: integration_timing.rst
   :start-after: .. begin test modes
   :end-before: .. end test modes

Chains of the final netlist of backend-9 (the scan stage's chain record):

.. list-table::
   :header-rows: 1

   * - Chain
     - From, to
     - Flops
     - Lockup latches
     - Wire, Manhattan estimate
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 1,646
     - 0
     - about 45.1 mm
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - 1,645
     - 2, into and out of the ``link_clk`` tree
     - about 54.3 mm
   * - 2
     - ``scan_in[2]`` to ``scan_out[2]``
     - 1,645
     - 2, into and out of the ``spi_sclk`` tree
     - about 44.8 mm
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - 1,645
     - 0
     - about 49.1 mm

The 6,581 scan flops take 1,646 shift cycles to load or unload the longest chain (65.8 us at 25 MHz). Each lockup latch
(``sg13g2_dllrq_1``) is clocked by the launching register's clock and adds no shift cycle. A run of the link or SPI
tree is never first or last in a chain, as the scan pads are timed against ``clk``. ``scan_en`` reaches its 7,473 pins
through its own tree of 1,295 buffers and inverters, 16 levels deep, fanout at most 8. The scan stage also writes the
shift order of every flop, which pattern generation needs.

``make scan-flush`` shifts all four chains of the final netlist of backend-9 in simulation, without cell delays: each
chain's measured delay equals its flop count, with no mismatch. The equivalence checks of signoff-6 compare the
netlists with ``scan_en`` = 0 only and do not compare ``scan_out``.

Production test program
-----------------------

The stuck-at patterns of this chip come from the project's generator on the final netlist of release 2.3's
functional ECO (``make eco2``, then ``make atpg``; the model, the classes and the checks are in the specification's
test chapter, Production test: scan patterns and fault coverage, and its sections Release 2.2 and Results of release
2.3). That netlist holds release 2.2's ECO, which adds a test-mode path at each SRAM macro: with ``test_mode`` at 1
and the wrapper's memory test flag loaded as 1 by the pattern, the read-data registers take the macro's address and
write-data pins in place of its outputs. Release 2.3's ECO adds no flip-flop and no clock gate. The tester program
is unchanged from release 2.1: the same procedures and one capture pulse a pattern. The STIL view (IEEE 1450) holds
the signals, the timing, the four chains with their orders, the procedures and the patterns; an excerpt of its
header, procedures and first capture pattern is in runs/atpg_stil_excerpt.stil, and ``make handoff`` copies the whole
file among the hand-off views.

Tester program, at 25 MHz (40 ns cycles; inputs at 0 ns, strobes at 24 ns, ``clk`` rising at 32 ns and falling at
12 ns of the next cycle):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Pins and states
   * - power-up
     - supplies on; ``test_mode`` 1 and held there; ``clk`` low
   * - test setup (3 cycles)
     - ``scan_en`` 1; ``rst_n`` 0 for two cycles, then 1; ``spi_csn`` 1; ``link_clk``, ``spi_sclk`` and every other
       functional input 0
   * - chain test (patterns 0 and 1)
     - two loads of 1,649 cycles each, ``0110...`` then ``0101...`` by chain position; the first load is compared
       while the second shifts in, on all four ``scan_out``
   * - each capture pattern
     - load and unload (one cycle with ``scan_en`` 1 and ``clk`` low, then 1,648 shift cycles with ``scan_in`` driven
       and ``scan_out`` strobed); then one cycle with ``scan_en`` 0 and ``clk`` low, and the capture cycle with the
       pattern's inputs, every output strobed and one ``clk`` pulse; a reset capture has three cycles with ``clk``
       low and ``rst_n`` 0 in the second, and strobes no output
   * - end
     - one more load and unload compares the last pattern

Figures of run atpg-eco2-1 (the final netlist of release 2.3's ECO, seed 1), generated from the run's summary:

.. include:: atpg_figures_eco2.rst

The test coverage of 98.034% meets the specification's target of 98%: 3,166 patterns, 209.1 ms at 25 MHz. What is
left undetected is mostly the memory shadow, 4,766 faults, as many as on release 2.2's netlist, where the test
chapter sorts them (Results of release 2.2): the macro-output side of the test-mode path's select gates, the buffers
and delay cells on the memory test's pins and on the macro clocks, and the tie cells at macro pins; that sorting was
not made again on release 2.3's netlist. Release 2.2's figures (run atpg-eco1-1, 98.05%) are in the test chapter's
Results of release 2.2, release 2.1's (run atpg-1, 97.28%) in its Results.
The change of ``scan_en`` between shift and capture reaches its last pin 9.086 ns after the change at the slow
corner, against the protocol's 72 ns (design review TR-8, run scan-en-arrival-eco1-1).

Not covered by these patterns: the SRAM macros (the memory test covers them), transition and path-delay faults (the
capture runs at 25 MHz, so none are generated), bridging and open faults, and anything on silicon: no tester has run
these patterns.

Checks of the patterns: ``make atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases`` on the files of
atpg-eco2-1 and its final netlist, run atpg-checks-eco2-1; all pass. The serial check ran 33 patterns (the chain test,
the first 16, 16 drawn by seed and the first reset capture) through the STIL's tester cycles on the final netlist from
X with the kit's models, SRAM models included: 768,371 bits compared, no mismatch, and 29 of its 30 clock patterns use
a macro's test-mode path (a read-data register clocked in the capture and expected known at the unload; at least 16
are required), which reach all 9 wrappers. The parallel-load check ran all 3,166 patterns with the SRAM models'
outputs at 0 and at 1: 41,448,164 bits compared, no mismatch, the two runs agree, and no pattern writes or reads a
macro. The fault sample drew 300 faults by seed: all 200 of a detected class made a compare fail; of the 100 others
none was detected and five possibly: two of the memory shadow with one SRAM fill only, one not decided that the
parallel load detects with both fills and the serial run with the SRAM models does not, and two not decided (the
scan enables stuck at 0 of two read-data registers) at unknown strobes of the chain test only. Each check failed on its
broken inputs, among them a copy of the netlist with one wrapper's test-mode select tied to the function mode, on
which the serial check reads unknown values at known strobes, and the serial check passed the copy with an inverted
chain.

Keep-out at the south-west core corner
--------------------------------------

The square (362.88, 362.88) to (662.88, 662.88), 300 um on a side, is reserved for the process monitor of the next
revision (Floorplan: Keep-out). ``flow/floorplan.tcl`` puts a hard placement blockage and routing obstructions on
Metal1 to Metal5 over it and removes its rows; ``flow/pdn.tcl`` builds the grid round them; the metal fill stage keeps
the fill of every layer below TopMetal1 out of it. What the final DEF of backend-9 holds there, read by query:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Object
     - In the keep-out
   * - Blockages
     - placement, and Metal1, Metal2, Metal3, Metal4 and Metal5, each over the whole square
   * - Rows and cells
     - no row overlaps it and no instance stands in it
   * - Signal wires
     - none, on any layer
   * - Grid
     - six ``VDD`` and six ``VSS`` TopMetal1 straps (4 um wide, vertical, pairs every 50 um), three ``VDD`` and three
       ``VSS`` TopMetal2 straps (10 um wide, horizontal, pairs every 100 um), and the TopMetal1-to-TopMetal2 vias at
       their 36 crossings
   * - Grid below TopMetal1
     - none: no Metal1 rail, no Metal5 strap and no via below TopMetal1
   * - Fill
     - by the fill stage's rules, TopMetal1 and TopMetal2 fill only, and no Activ, GatPoly or Metal1 to Metal5 fill

Free for the monitor: the whole front end and Metal1 to Metal5 over the full 90,000 um², and TopMetal1 and TopMetal2
between the straps. Supply for it can be taken from the TopMetal1 straps that cross the square, with vias down. The
filler cells of the rows that end at the square's east edge reach up to 0.24 um over that edge on their well and
implant layers; this was seen in a GDS built from the same DEF, not in the GDS that signoff-6 checked, which was not
opened for these notes. Beside the square, the supply pads of the west and south sides stand in front of it, so no
signal pad faces it.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/``, and ``make handoff-check`` reads each back; the
Hand-off views chapter gives the files and the read-back results (run handoff-6 on backend-17, release 1.1 as
released; since release 2.0, run handoff-7 on the same layout, which passed all ten checks). Two limits for the user:
the Liberty models give ``rst_n`` and ``sync`` no clock check, since the chip makes none, and do not carry the bound
that the constraints set on the wire from each pad to its first synchronizer stage (an asynchronous input's
``set_max_delay``, which the read-back checks on the flat netlist); at the board these pins need only their pulse
widths (``rst_n`` low for at least 60 ns, ``sync`` high and low for at least 40 ns). The SPEF of each corner is the one
nominal extraction with that corner's capacitance factor, not an extraction of its own.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - the whole chip from ``make final``: cell, pad, bond pad and SRAM layouts merged under the final DEF, the kit's
       seal ring, and density fill (Back end: Fill and GDS)
   * - LEF abstract
     - the chip's outline and pins for placing it in a package or a larger layout; in the final DEF the 53 signal
       ports lie on their bond pads' Metal5 and the four supply nets on 18 bond pads' TopMetal2
   * - Liberty
     - a model of the ports, one per corner: slow (1.08 V, 125 °C), typical (1.20 V, 25 °C), fast (1.32 V, -40 °C)
   * - Netlist
     - the final netlist, once with supply pins (for layout-versus-schematic and power-aware simulation) and once
       without (for timing and gate-level simulation)
   * - SPEF
     - one per corner, extracted from the routed layout as sign-off extracts it; the kit's extraction rules are
       nominal only, and the slow and fast SPEFs carry 1.12 and 0.88 times the nominal capacitance, as sign-off takes
       them
   * - SDC
     - one per mode: functional, shift and capture, as in ``constraints/``

Open items as of release 1.1 (backend-17, signoff-13)
-----------------------------------------------------

The sign-off pending list is empty, and the whole run signoff-13 passed every check (see the README for the verdicts
of the release's own runs). What stays open or is worth knowing at the board:

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 24

   * - Item
     - Figure
     - Run
     - Reason or state
   * - Liberty models of the hand-off
     - ``rst_n`` and ``sync`` setup 8 to 12 ns apart from the flat netlist; ``spi_csn`` hold 35 ps apart at slow and
       24 ps at typical
     - handoff-6
     - closed in release 2.0 (handoff-7: ten of ten checks, every port within 10 ps): the model's session now times a
       gate's inputs one by one, as sign-off does, and gives the asynchronous inputs no clock check (the Hand-off views
       chapter, Release 2.0)
   * - Partial-load power ratio
     - 33.4% of full load (0.959 of 2.870 mW), 45% allowed
     - power-11
     - met by 11.6 points (44.2% in release 1.0); by the project's estimate with the SRAM accesses priced, 30.6%
   * - Size
     - 33,482 cells (release 1.0: 33,258); the first budget was about 31,000
     - backend-17
     - the specification's budget is the chip as built (lane 8,936, spectral chain 17,168)
   * - Surviving mutants
     - 26 of 30 caught (bar 26), 19 of 20 in control logic (bar 14)
     - signoff-13
     - the verification chapter gives, for each of the five survivors, why no port can tell it apart
   * - Pin timing tables
     - a pin whose paths all lie behind worse paths from other starts has no slack of its own in them; the tables
       mark each such pin
     - the run of the timing tables
     - the sign-off timing report keeps only the worst path of each end in each path group, and the run writes no
       worst slack per pin; a row's figure is the worst of the paths that the report lists for its pins

Not checked
-----------

Besides the open items, the sign-off runs (signoff-6, signoff-8) state these limits of their own checks:

- Output pads: the 23 output pad pins face the board's 10 pF, above the pads' Liberty capacitance limit; their load is
  held to the delay tables' range and their slew is not judged.
- Antenna: the inputs of the bond pads and of the 16 mA output pads are not checked, for want of gate-area data in
  the kit's LEF.
- DRC and LVS: the kit's SRAM macros, pads, corners, I/O fillers and bond pads are black boxes, not checked inside;
  862 markers where a bond pad meets its pad cell (Pad.fR on Metal2 to TopMetal2) are not counted.
- IR drop: static only, without the pads' own current, and ``IOVDD``/``IOVSS`` not analysed.
- Power: activity without cell delays (no glitch power), typical corner only.
- Crossings: checked for structure; Gray coding, pulse widths and the stability of held data are left to the
  testbench, and the two ``rst_n`` entries are listed with their reasons, not verified.
- Equivalence: with ``scan_en`` = 0, ``scan_out`` not compared; the RTL check rests 172 of 21,820 compare points on
  20,000 random cycles instead of a proof.

Floorplan
---------

The chip is one flat layout: a square die with a ring of 71 pads, a square core with a keep-out at its southwest
corner, and the 11 SRAM macros placed along three sides of the core around the logic that uses them. Coordinates
below are in um, relative to the die origin unless stated as core coordinates, which count from the core's lower
left corner.

Die and core
~~~~~~~~~~~~

The core is sized from the 52% utilization of the requirements, taken as cells and macros over the core less the
keep-out. The macros cover 967,329 um² (six 702.83 x 136.97 two-port macros, four 416.64 x 191.34 and one
596.48 x 118.78 single-port macros). The standard cells are planned at 0.65 mm² after scan and repair.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Core less keep-out
     - (967,329 + 650,000) um² / 0.52
     - 3,110,248 um²
   * - Core, square
     - sqrt(3,110,248 + 90,000)
     - 1,788.9 um
   * - Core as built
     - 59 x 30.24 um, the nearest whole number of the length that holds whole sites (0.48) and rows (3.78)
     - 1,784.16 x 1,784.16 um, 472 rows of 3,717 sites
   * - Planned utilization of the core as built
     - 1,617,329 um² / (3,183,227 - 90,000) um²
     - 52.3%
   * - Margin from die edge to core
     - 70 (seal ring) + 70 (bond pad) + 180 (pad) + 42.88 (core ring and pad wiring)
     - 362.88 um
   * - Die
     - 1,784.16 + 2 x 362.88
     - 2,509.92 x 2,509.92 um
   * - Pad row on each side
     - 2,509.92 - 2 x (140 + 180) between the corner cells
     - 1,869.92 um

The core's corner (362.88, 362.88) lies on the same 30.24 um grid, so the rows and the routing tracks (0.48 um
across, 0.42 um up on Metal1 to Metal5) agree everywhere.

Keep-out
~~~~~~~~

A 300 um square at the southwest core corner, (362.88, 362.88) to (662.88, 662.88), is reserved for the process
monitor of the next revision. It holds a hard placement blockage, routing blockages on Metal1 to Metal5 and no rows,
so no cell, rail, strap or signal wire below TopMetal1 enters it. The TopMetal1 and TopMetal2 straps of the grid pass
over it.

Pad ring
~~~~~~~~

Pads stand 140 um inside the die edge, with a 70 x 70 um bond pad outside each pad and 70 um left for the seal ring.
Corner cells close the ring and I/O fillers fill every gap. On the west and south sides the four supply pads take the
slots beside the keep-out, at a pitch of 90 um from the corner, so a 10 um filler separates two supply pads (the kit's
supply pads break its rules where they abut) and no signal has to be routed round the keep-out. All other pads of a
side are spread evenly over the rest of its row, in the order below (west and east from south to north, south and
north from west to east). Supply pads are found by their cell and by the side in their instance name, signal pads by
the port that their pad pin carries.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
     - Reason
   * - West
     - VDD, VSS, IOVDD, IOVSS, ``ilink_data[0]`` to ``[7]``, ``ilink_frame``, ``link_clk``, ``ilink_data[8]`` to
       ``[15]``
     - ``link_clk`` in the middle of its data, in front of the link receiver
   * - South
     - VDD, VSS, IOVDD, IOVSS, ``scan_in[0]`` to ``[3]``, ``test_mode``, ``scan_en``, ``clk``, ``scan_out[0]`` to
       ``[3]``
     - ``clk`` in front of the gap between lane 1 and the capture buffers, where the root gate cluster sits
   * - East
     - IOVDD, IOVSS, VDD, VSS, ``olink_data[0]`` to ``[15]``, ``olink_frame``
     - supply pads in front of the capture buffers, the output link towards the transmitter's gap
   * - North
     - VDD, VSS, IOVDD, ``rst_n``, ``sync``, ``spi_sclk``, ``spi_csn``, ``spi_mosi``, ``spi_miso``, ``irq``, IOVSS,
       VDD, VSS
     - SPI, reset, sync and interrupt in the middle, in front of the gap between lane 0 and the power buffers

Every core supply pad is wired to the core ring on TopMetal2. The pads' own supply rings join by abutment; IOVDD and
IOVSS reach only the pad ring.

Macros
~~~~~~

Each macro's signal pins lie on one long edge (the bottom edge in orientation R0). Each macro is turned so that its
pins face the logic that reads and writes it, and the floorplan script checks the side that the pins face after
placing. Macros are found by their cell and by their instance path (for example ``*u_lane0.*u_ctx_a.*``).

.. list-table::
   :header-rows: 1

   * - Macro
     - Core x, y of the lower left corner
     - Orientation
     - Pins face
   * - lane 0 context A
     - 0, 1,647.19 (north edge)
     - R0
     - south, into the lane 0 band
   * - lane 0 context B
     - 0, 1,230.22
     - MX
     - north, into the lane 0 band
   * - lane 1 context A
     - 340, 0 (south edge)
     - MX
     - north, into the lane 1 band
   * - lane 1 context B
     - 340, 416.97
     - R0
     - south, into the lane 1 band
   * - FFT bank 0
     - 1,647.19, 456.64 (east edge)
     - R270
     - west, into the FFT datapath
   * - FFT bank 1
     - 1,270.22, 456.64
     - R90
     - east, into the FFT datapath
   * - capture buffer 0
     - 1,592.82, 0 (east edge)
     - R270
     - west, into the FFT load path
   * - capture buffer 1
     - 1,270.22, 0
     - R90
     - east, into the FFT load path
   * - power buffer 0
     - 1,367.52, 1,592.82 (north edge)
     - R0
     - south, towards the FFT output
   * - power buffer 1
     - 910.88, 1,592.82
     - R0
     - south, towards the FFT output
   * - track table
     - 0, 340 (west edge)
     - R90
     - east, towards the track logic and the lanes' seed paths

The placement follows the data flow. Each lane's two context macros face a 280 um band from north and south, so
the context read and the write-back seven cycles later cross at most the band. The FFT banks face each other across
a 240 um datapath at the east edge, with the capture buffers below them facing the same path, so the FFT load reads
one buffer and writes a bank across less than 250 um. The power buffers sit at the north-east edge next to the FFT's
output. The track table stands on the west edge above the keep-out, between the two lanes that its seeds go to.
The east edge between the FFT banks and the power buffers (core y 1,159.47 to 1,592.82, 433 um) holds no macro, so
the link transmitter and the output buffers sit in front of the ``olink`` pads. The gap of 208 um between lane 0 and
the power buffers at the north edge is kept for the SPI logic near its pads, the gap of 227 um between lane 1 and the
capture buffers at the south edge for the root gate cluster beside the ``clk`` pad. The sequencer, the register file,
the memory BIST controller and the track logic take the middle of the core.

Channels and bands
~~~~~~~~~~~~~~~~~~

Channels between macros, and between a macro and the keep-out, are at least 40 um wide. Rows stop 5 um short of every
macro, and a piece of row under 60 um long is removed, since it could miss the pair of TopMetal1 straps (50 um pitch)
and be left without supply. The channel between the two power buffers and the channel between the keep-out and lane 1
therefore hold no cells.

.. list-table::
   :header-rows: 1

   * - Band
     - Outline (die)
     - Area
     - Planned lane cells
   * - lane 0
     - (362.88, 1,730.07) to (1,065.71, 2,010.07)
     - 196,792 um²
     - about 110,000 um², 56%
   * - lane 1
     - (702.88, 499.85) to (1,405.71, 779.85)
     - 196,792 um²
     - about 110,000 um², 56%

The floorplan report gives each band's density as the lane's cell area over the band, and the placement report adds
the area of the cells that stand in the band. Global placement spreads cells to at most 60% locally.

Power grid
~~~~~~~~~~

The grid is fed only by the five VDD and five VSS pads. Signals stay on Metal1 to Metal5.

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width, spacing, pitch
   * - Core ring, fed by every core supply pad
     - TopMetal1 (east and west), TopMetal2 (north and south)
     - 10 um wide, 5 um apart, 5 um outside the core
   * - Straps
     - TopMetal2, horizontal
     - 10 um wide, VDD and VSS 5 um apart, one pair every 100 um
   * - Straps
     - TopMetal1, vertical
     - 4 um wide, 5 um apart, one pair every 50 um
   * - Straps across the core and the flat macros
     - Metal5, horizontal
     - 1.6 um wide, 2.18 um apart, one pair every 41.58 um (11 rows)
   * - Rails
     - Metal1, along the rows
     - 0.44 um

TopMetal2 lines wider than 5 um keep 5 um from a neighbour that runs beside them over 50 um (the kit's TM2.bR), so
every TopMetal2 pair of the ring and of the straps is spaced 5 um. The rails join the TopMetal1 straps through stacked
vias. Each Metal5 strap runs along the middle of a row: a strap nearer a row edge blocks the Metal5 landing of the
rail's via and cuts that rail off. A pair every 11 rows takes under a tenth of the Metal5 tracks and crosses each
supply pin of a flat macro at least three times. The macros' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run up
the macro on Metal4: on the flat macros the Metal5 straps cross them, on the turned macros (FFT banks, capture
buffers, track table) the pins run level and the TopMetal1 straps cross them through stacked vias.

Floorplan
---------

The chip is one flat layout: a square die with a ring of 71 pads, a square core with a keep-out at its southwest
corner, and the 9 SRAM macros of the one-lane chip placed along three sides of the core around the logic that uses
them. Coordinates
below are in um, relative to the die origin unless stated as core coordinates, which count from the core's lower
left corner.

Die and core
~~~~~~~~~~~~

The die and core are fixed at RTL freeze: a die 2,479.68 um square (6,148,813 um², within the specification's limit of
6,149,000 um² on the die area) and a core 1,753.92 um square from (362.88, 362.88). The floorplan script states them
as figures; a later netlist shows as a change of utilization, which the script reports at each run, not as a new die.
The outline was derived from the 52% utilization of the requirements, taken as cells and macros over the core less the
keep-out, for the netlist at the freeze: the macros' area, and the standard cells' area with every flop counted at the
size of its scan flop and 15% added for the clock tree and repair. The core side is the square root of that sum over
0.52 plus the keep-out, taken to the nearest whole number of 30.24 um, the shortest length that holds whole sites
(0.48 um) and whole rows (3.78 um), and never smaller than the longest pad row needs. The project's targets check
measures the utilization of each layout against 52%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Netlist with one lane
   * - Macros
     - four 702.83 x 136.97 two-port (lane 0 A and B, FFT banks 0 and 1), four 416.64 x 191.34 and one
       596.48 x 118.78 single-port
     - 774,796 um² (9 macros)
   * - Cells after scan and repair
     - cell area with scan flops (684,896 um²) x 1.15
     - 787,630 um²
   * - Core side for 52%
     - sqrt((787,630 + 774,796) / 0.52 + 300²)
     - 1,759.17 um
   * - Core side for the pads
     - west row: 4 x 90 + 18 x 82 = 1,836 um, plus the corners, less the margins
     - 1,750.24 um
   * - Core as built
     - 58 x 30.24 um, the whole step nearest the side for 52% and not under the side for the pads
     - 1,753.92 x 1,753.92 um, planned utilization 52.3%
   * - Margin from die edge to core
     - 70 (seal ring) + 70 (bond pad) + 180 (pad) + 42.88 (core ring and pad wiring)
     - 362.88 um
   * - Die
     - core + 2 x 362.88
     - 2,479.68 x 2,479.68 um

The design is built with one lane (``N_LANES`` = 1), the configuration nearest the planned cell count: 43,253 cells
at the first synthesis, 33,255 once synthesis inferred the register-level clock gates (run backend-9); lane 1's two macros are absent and the south edge east of the keep-out holds no
macro. With two lanes (51,599 cells) the same rule gave a core of 1,995.84 um.

The core's corner (362.88, 362.88) lies on the same
30.24 um grid, so the rows and the routing tracks (0.48 um across, 0.42 um up on Metal1 to Metal5) agree everywhere.

Keep-out
~~~~~~~~

A 300 um square at the southwest core corner, (362.88, 362.88) to (662.88, 662.88), is reserved for the process
monitor of the next revision. It holds a hard placement blockage, routing blockages on Metal1 to Metal5 and no rows,
so no cell, rail, strap or signal wire below TopMetal1 enters it. The TopMetal1 and TopMetal2 straps of the grid pass
over it.

Pad ring
~~~~~~~~

Pads stand 140 um inside the die edge, with a 70 x 70 um bond pad outside each pad and 70 um left for the seal ring.
Each bond pad abuts the outer edge of its pad cell, where the pad pin lies (70 um long and 3 um deep on Metal2 to
TopMetal2), so the two join by shape and no wire is routed between them. A signal port is drawn on its bond pad's
Metal5, since signals stay on Metal1 to Metal5; a supply port stays on its bond pad's TopMetal2, where the grid is fed.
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
     - ``clk`` in front of the south edge west of the capture buffers, where the root gate cluster sits (with two lanes,
       in the gap between lane 1 and the capture buffers)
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
placing. Macros are found by their cell and by their instance path (for example ``*u_lane0.*u_ctx_a.*``). Positions
count from the core's edges, so they follow the core size; the lane band B and the FFT datapath F are sized from
the netlist (see Channels and bands). The table gives the lower left corners in core coordinates for the netlist
with one lane at the first synthesis (core 1,814.40 um, B = 460 um, F = 420 um); they follow the core and the bands
for the present netlist (core 1,753.92 um, B = 430 um, F = 390 um). Lane 1's rows apply only with two lanes.

.. list-table::
   :header-rows: 1

   * - Macro
     - Core x, y
     - Orientation
     - Pins face
   * - lane 0 context A
     - 0, 1,677.43 (north edge)
     - R0
     - south, into the lane 0 band
   * - lane 0 context B
     - 0, 1,080.46 (B below A)
     - MX
     - north, into the lane 0 band
   * - lane 1 context A (two lanes only; absent in the built chip)
     - 340, 0 (south edge, 40 um east of the keep-out)
     - MX
     - north, into the lane 1 band
   * - lane 1 context B (two lanes only; absent in the built chip)
     - 340, 136.97 + B (B above A)
     - R0
     - south, into the lane 1 band
   * - FFT bank 0
     - 1,677.43, 456.64 (east edge, 40 um above the capture buffers)
     - R270
     - west, into the FFT datapath
   * - FFT bank 1
     - 1,120.46, 456.64 (F west of bank 0)
     - R90
     - east, into the FFT datapath
   * - capture buffer 0
     - 1,623.06, 0 (east edge)
     - R270
     - west, into the FFT load path
   * - capture buffer 1
     - 1,120.46, 0 (below bank 1)
     - R90
     - east, into the FFT load path
   * - power buffer 0
     - 1,397.76, 1,623.06 (north edge)
     - R0
     - south, towards the FFT output
   * - power buffer 1
     - 941.12, 1,623.06 (40 um west of buffer 0)
     - R0
     - south, towards the FFT output
   * - track table
     - 0, 340 (west edge, 40 um above the keep-out)
     - R90
     - east, towards the track logic and the lanes' seed paths

Each macro then moves by less than one Metal2 track pitch so that the centre line of its row of pins lies on a
Metal2 track that runs along the row (an x track, 0.48 um apart, for pins on a west or east edge; a y track, 0.42 um
apart, for pins on a south or north edge). A macro on a core edge moves away from that edge; any other moves to the
nearest track. The pins are 0.26 um deep and 0.51 um apart, and the macro's layout carries each pin's metal on into
the macro, which its abstract does not show: a Metal2 wire of 0.20 um on a track up to 0.24 um off the pins' centre
line ends beside a pin's inner edge, where it leaves a notch under the 0.21 um of the kit's rule M2.b that the router
cannot see. On the layout of backend-9, FFT bank 0's pins stood 0.04 um off the track through them, and the router's
wire joining two pins of one net (the memory test's data for ports A and B) ended 10 nm past their edge: the two
M2.b markers of sign-off run signoff-6. With the pins' centre line on a track the wire stays inside the pins. The
moves of the present layout: lane 0 context A -0.08 (y), context B +0.10 (y), FFT bank 0 -0.44 (x), bank 1 +0.06
(x), capture buffer 0 -0.31 (x), buffer 1 -0.07 (x), power buffers 0 and 1 -0.31 (y), track table +0.39 (x). The
targets check accepts a macro up to one Metal2 pitch (0.48 um) from its core edge, and checks
that each pin line's centre lies within 0.03 um of a track (its case ``bank_off_track`` moves bank 0 by 0.1 um).

The placement follows the data flow. The lane's two context macros face its band from north and south (B, 430 um on
the present netlist; each of two lanes would have its own), so the context read and the write-back seven cycles later
cross at most the band. The FFT banks face each other across
the FFT datapath at the east edge, with the capture buffers below them facing the same path, so the FFT load reads
one buffer and writes a bank across that path alone. The power buffers sit at the north-east edge next to the FFT's
output. The track table stands on the west edge above the keep-out, below the lane that its seeds go to (with two lanes,
between the two).
The east edge between the FFT banks and the power buffers (core y 1,159.47 to 1,623.06) holds no macro, so the link
transmitter and the output buffers sit in front of the ``olink`` pads. The gap between lane 0 and the power buffers at
the north edge (238 um) is kept for the SPI logic near its pads, and the south edge west of the capture buffers, where
lane 1 stands with two lanes, for the root gate cluster beside the ``clk`` pad. The sequencer, the register file,
the memory BIST controller and the track logic take the middle of the core.

Channels and bands
~~~~~~~~~~~~~~~~~~

Channels between macros, and between a macro and the keep-out, are at least 40 um wide. Rows stop 5 um short of every
macro, and a piece of row under 60 um long is removed, since it could miss the pair of TopMetal1 straps (50 um pitch)
and be left without supply. The channel between the two power buffers, and with two lanes the channel between the keep-out
and lane 1, therefore hold no cells.

A lane's band B, between its two context macros, and the FFT datapath F, between the FFT banks, are as deep as their
cells need at 60% density along a macro's length (702.83 um), counted after scan and with the same 15% for the tree
and repair, in whole 10 um and no less than 200 um. Each lane's cells are held to its band by an inclusive region, so
other cells may use the band too. The architecture's first estimate was 280 um for about 110,000 um² of lane cells;
the single lane, which serves 16 slots, has 148,013 um² before scan, which gives 460 um (400 um for each of two
lanes).

.. list-table::
   :header-rows: 1

   * - Band
     - Outline (die)
     - Area
     - Lane cells at the floorplan
   * - lane 0
     - (362.88, 1,580.31) to (1,065.71, 2,040.31)
     - 323,302 um²
     - 45.8%

The floorplan report gives each band's density as the lane's cell area over the band, and the placement report adds
the area of the cells that stand in the band. Global placement spreads cells to at most 60% locally. Legalization
keeps every cell that is not a member of a band's region out of the band, so a repeater that global placement put
among a band's cells can land beyond a context macro from its loads. After legalization, a repeater that drives cells
of one band alone and lies on a failing path joins that band, and the cells are legalized again: on the two-lane
chip 13 repeaters of lane 1's reset joined, and the placed slack went from -0.964 to +0.095 ns (review case FR-3); on
the one-lane chip no path fails and none joins.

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

Placement results
~~~~~~~~~~~~~~~~~

``make place`` on the netlist with one lane (43,253 cells) ran from synthesis to the placed timing report in 27 s on
4 threads, of which global placement took 7.5 s. Timing is at the slow corner in the functional mode with ideal
clocks and wires estimated from the placement, before the clock tree and timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, 10 worst paths
     - +0.955 ns (FFT butterfly and power squaring); total negative slack 0
   * - Utilization (cells and macros over the core less the keep-out)
     - 48.6% after placement and electrical repair (440 buffers added)
   * - Lane 0 band
     - 52.1% of the band covered by placed cells; 161,026 um² of the lane's cells inside it, 2,380 um² outside
   * - Scan flops
     - 6,571 flops swapped; 80 register-level gates moved to ``scan_en``
   * - Flops behind a clock gate
     - 6,277 of 6,571 (95.5%)
   * - Always on in idle (``clk``)
     - 188 free-running flops and 8 root gates: 196 clock pins (register file 117 flops, interrupt 17, reset 13,
       sequencer 10, clock control 9, link receiver 9, output buffer 8, transmitter 5)
   * - Always on in idle (``link_clk``)
     - 16 free-running flops and 1 gate: 17 clock pins
   * - ``spi_sclk``
     - 90 flops of the SPI slave, clocked only while a transfer runs
   * - Global route estimate (trial after placement)
     - 172 gcell edges over their adjusted capacity, all with free tracks, at the west mouth of the lane band and
       at the west core edge beside lane 0's context B

The always-on count is above the plan's roughly 150 clock pins, mostly from the 117 register-file flops on the free
clock. The equivalence of the netlist after global placement with the RTL was proved (scan enable held low).

Two-lane chip
~~~~~~~~~~~~~

The two-lane chip (level ``avs_chip_2l``) has the same pad ring, pad order, sides, supply pads, keep-out, channels and
grid as the one-lane chip. Its own outline and the two macros of lane 1 are the differences. The floorplan script finds
the lane count from the netlist (lane 1's context macros) and takes the outline of that count.

The outline follows the rule of Die and core, applied to the two-lane netlist at its first synthesis (40,089 cells).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Two-lane netlist
   * - Macros
     - six 702.83 x 136.97 two-port (lane 0 and lane 1 A and B, FFT banks 0 and 1), four 416.64 x 191.34 and one
       596.48 x 118.78 single-port
     - 967,329 um² (11 macros)
   * - Cells after scan and repair
     - cell area with scan flops (797,197 um²) x 1.15
     - 916,776 um²
   * - Core side for 52%
     - sqrt((916,776 + 967,329) / 0.52 + 300²)
     - 1,926.99 um (63.7 steps of 30.24 um)
   * - Core as built
     - 64 x 30.24 um, the whole step nearest 52% (63 steps would give 53.2%)
     - 1,935.36 x 1,935.36 um, planned utilization 51.5%
   * - Die
     - core + 2 x 362.88
     - 2,661.12 x 2,661.12 um (7,081,560 um²)

The one-lane die area limit (6,149,000 um²) belongs to the one-lane level. The specification's two-lane limits hold
the two-lane die area, ``die_area_um2`` at most 7,081,600 um², as a goal; the 2,661.12 um die (7,081,560 um²) meets it.

The macros stand as in Macros, on the larger core, with lane 1 in the rows marked two lanes only. Core coordinates of
the lower left corners, before the moves onto Metal2 tracks:

.. list-table::
   :header-rows: 1

   * - Macro
     - Core x, y
     - Orientation, pins face
   * - lane 0 context A, B
     - 0, 1,798.39 and 0, 1,291.42 (band 370 um)
     - R0 south, MX north
   * - lane 1 context A, B
     - 340, 0 and 340, 506.97 (band 370 um, 40 um east of the keep-out)
     - MX north, R0 south
   * - FFT bank 0, bank 1
     - 1,798.39, 456.64 and 1,271.42, 456.64 (datapath 390 um)
     - R270 west, R90 east
   * - capture buffer 0, 1
     - 1,744.02, 0 and 1,271.42, 0
     - R270 west, R90 east
   * - power buffer 0, 1
     - 1,518.72, 1,744.02 and 1,062.08, 1,744.02
     - R0 south
   * - track table
     - 0, 340
     - R90 east

Lane 0 serves axes 0 to 7 and lane 1 axes 8 to 15, slot j of lane L holding axis 8L + j. Each lane's band is sized
from its own cells (370 um for about 118,000 um² of lane cells before scan) and holds them by an inclusive region.
Lane 1's band is closed by its context macros to the north and south and by the rowless 40 um channel beside the
keep-out to the west, so its nets enter from the east. The track table stands on the west edge between the two lanes,
whose seed paths it serves. The ``clk`` pad (die x 1,621 to 1,701) stands at the east end of the gap between lane 1 and
capture buffer 1 (1,405.71 to 1,634.30); the root gate cluster is placed at the row point nearest the pad, at
(1,609.1, 362.9), inside that gap.

The known risks of the requirements, on the two-lane layout of run backend-2l-3:

.. list-table::
   :header-rows: 1

   * - Risk
     - Figure
   * - SRAM strips block Metal1 to Metal4
     - Every channel is at least 40 um (keep-out to lane 1 context A and to the track table, capture buffers to FFT
       banks, between the power buffers; the targets check gives 40.00 um as the narrowest). Other gaps: lane 1 to
       capture buffer 1 228.59 um, lane 0 to power buffer 1 359.25 um, the capture load path 281.26 um, the FFT
       datapath 390 um, the free east edge 584.55 um. Lane bands 51.6% (lane 0) and 51.9% (lane 1) covered by placed
       cells. Global route: the tightest area at 114% of what detailed routing can fill, 0.1% of the die above 100%;
       detailed routing ended with no violation.
   * - The keep-out pushes the macros to three sides
     - The south-west corner holds the keep-out, so lane 1 starts 40 um east of it and the track table 40 um north
       of it. All four core edges carry macros: lane 0 and the power buffers on the north, the FFT bank 0 and
       capture buffer 0 on the east, lane 1 and the capture buffers on the south, lane 0 and the track table on the
       west (routed picture ``runs/routed_2l.png``).
   * - Root gate enables from the tick sequencer across the die
     - Each enable flop stands beside its gate in the cluster (20 to 61 um), and the gating checks at the gates
       have +3.03 ns (lane 1) to +4.87 ns. The worst paths into the enable flops of the lanes and the spectral unit:
       lane 0's from the track unit's seed request, 1,456 um away, +4.067 ns of setup slack; lane 1's from its own
       clear state, 893 um away, +4.277 ns; the spectral gate's from the FFT's phase, 943 um away, +3.226 ns (``make
       root-gate-enables``, flow extraction, slow corner).
   * - Grid and signals share Metal5 over uncapped channels
     - Signal guides of global route take at most 12.7% of a channel's Metal5 tracks (capture buffer 1 to FFT bank
       1, the FFT load path) and 2.0% or less elsewhere; the Metal5 straps cover 4.1% to 9.1% of each channel
       (``make channel-metal5``).

First routed layouts and GDS
============================

Four runs took the placed one-lane design through scan stitching, clock trees, repair, routing, the ECO rounds, fill
and the GDS (``make final``, then ``make check-tm2``). Runs backend-2 and backend-4 were judged by the sign-off
command with ``--only slack,electrical`` on the final DEF; the others by the flow's own extraction. The figures are
in the runs table.

Clock trees blocked by the lane band region
-------------------------------------------

The first tree placed registers behind the lane's register-level gates at up to 4.0 ns of latency, against about
2.5 ns for the rest of the core tree. Their leaf buffers stood 190 um below the lane band: the router legalizes a cell
that is not a member of an inclusive region outside it, so no clock buffer could stand beside the lane's registers.
The clock tree stage now removes the placement regions before the tree (the placed cells keep their places) and
moves each register-level gate to the middle of its registers. The core tree then spread from 2.11 to 2.53 ns at
the slow corner on estimated wires, with the largest register clock slew at 112 ps.

Extracted timing read per scene
-------------------------------

After detailed routing, the extraction's own hand-over to the timer gave the slow scene a register clock-to-output
of 0.32 ns where the slow library has 0.63 ns, and a hold miss of 0.38 ns at an SRAM address that met by 0.59 ns once
the same parasitics were written as SPEF and read back. Every stage after routing now writes and reads SPEF.

Global route capacity
---------------------

With 0.65, 0.5 and 0.15 of Metal2, Metal3 and the upper layers held back, 201 gcell edges at the east corner of the
lane band overflowed the adjusted capacity by 434 tracks. With 0.4, 0.3 and 0.05 the same placement overflowed on 2
edges by 3 tracks. On the placement of run backend-4, 179 edges between the west pad row and the track table and
lane macros overflowed the adjusted capacity by 359 tracks, none the full capacity; detailed routing ended with no
marker in every run.

A scan chain that began in the link domain
------------------------------------------

In run backend-3 chain 1 began on an input buffer register of the link tree, so scan_in[1], timed against clk in the
functional mode, reached a link_clk register: a hold miss of 1.28 ns that no repair could cure, and three ECO rounds
that gained nothing. The stitcher now inserts another tree's run only between two core-tree registers, and the ECO
stage stops once a round changes no cell or moves no worst slack.

Output register beside its pad (tried, not kept)
------------------------------------------------

With its register moved next to its pad at the north edge, irq missed by 0.26 ns against 0.14 ns before: the north
edge is the far end of the core tree, so the register's clock came 0.3 ns later. The move was taken out.

What the sign-off command found (run backend-4)
-----------------------------------------------

Setup in the functional mode fails at 8 of 14,273 endpoints, all scan inputs, and hold passes everywhere (worst
0.017 ns). The electrical check fails only at the outside pins of the 23 output pads, which carry the 10 pF board
load.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack, slow corner
     - Cause
   * - First register of each chain, from scan_in
     - -1.52 ns
     - The functional constraints give scan_in 8.0 ns of the 8.51 ns period, which leaves about 0.9 ns after the
       pad at the slow corner. The shift mode's hold at the same register (scan_in changing with clk at the pads,
       the register's clock 1.03 ns later at the fast corner) needs 0.88 ns of delay after the pad at the fast
       corner, and those cells take 2.4 ns at the slow one. Both cannot be met.
   * - The scan input after each lockup latch
     - -5.40 ns
     - In the functional mode the timer checks the scan input of the register after a lockup latch against its own,
       asynchronous clock; the flops' condition on scan enable is not applied.

Both need a change of the functional constraints. The sign-off configuration also needed the flow platform's
technology, cell, pad and bond pad LEF under ``[platform]`` before it could read the DEF; the run used a copy of
the configuration with that table added.

Not checked in these runs: DRC, LVS, antenna by the kit's deck, density windows by the kit's deck, IR drop and the
rest of the sign-off command.

Layout checks of the first whole sign-off
========================================

The first whole sign-off run on the routed chip of run backend-4's scripts passed timing, electrical, clocks, drop,
power, grid, macros, placement, antenna and the netlist checks, and failed the routing top layer, LVS and DRC. Run
backend-5 rebuilt the layout from a fresh synthesis of commit a4b8516 (scan outputs through 16 mA pads) with the
changes below, in its own flow folder; the figures are in the runs table.

Signal ports on TopMetal2
-------------------------

The routing check found 53 signal nets above Metal5, each on TopMetal2 at the middle of its bond pad (clk at
1590, 105 um). No wire was routed there: the nets between a bond pad and its pad cell held no wiring in the DEF. The
bond pad abuts the pad cell's pad pin (Metal2 to TopMetal2, 70 um long and 3 um deep at the pad's outer edge), so the
two join by shape. What the check found were the ports, which the bond pad placer draws on the bond pad's top layer,
TopMetal2; the check counts ports. The floorplan now moves each signal port to the same outline on the bond pad's
Metal5, which is part of the same metal stack in the bond pad's layout (Metal2 to TopMetal2 with the vias between).
Supply ports stay on TopMetal2, where the grid is fed.

Fill over the pad ring
----------------------

The fill script does not read the standard cells' shapes for the layers above Metal1, since those cells draw none.
It treated the I/O fillers and the corner cells, whose names start like the standard cells', the same way, so Metal5,
TopMetal1 and TopMetal2 fill was placed over the pad ring's supply rings, which run through those cells. In the GDS of
the first sign-off, 21,569 Metal5, 3,242 TopMetal1 and 2,471 TopMetal2 fill shapes in the ring touched drawn metal.
That gave the kit's fill spacing markers M5Fil.c (773), TM1Fil.c (948) and TM2Fil.c (1,318), all in the ring. The
extraction joins fill to the metal of its layer, so a fill box that bridges two rings joins their nets; that is the
cause given here for the LVS short of VDD with VSS, which the check reported at the first instance of the DEF
(ANTENNA_1), whose own placement, rows and rails are in order. The script now reads the shapes of the I/O fillers and
corners on every layer, and no fill shape in the ring touches drawn metal.

Window density
--------------

Five 800 um windows were below 25% on Metal2 (lowest 20.7%) and one on Metal3 (24.5%), all around the lane and FFT
macros, which no Metal2 to Metal4 fill enters. Metal2 fill now adds 1.2 um squares at a 1.8 um pitch between routed
wires, after the 4 um squares and the bars between rails; global Metal2 density rose from 36.6% to 38.8% and no Metal2
window is below 25%. One Metal3 window then remained at 24.99%; Metal3 fill now keeps 0.5 um from Metal3, as Metal2
fill does, against the kit's 0.42 um.

Pad exit metal
--------------

The kit's Pad.fR markers (7 um of exit metal from a pad opening) stand where each kit bond pad meets its I/O cell;
the sign-off command notes them and does not count them.

Results of run backend-5
------------------------

The layout was built with ``make final`` from synthesis to GDS in its own flow folder. Routing, LVS, slack and
electrical were judged by the sign-off command (``--only routing,lvs`` and ``--only slack,electrical``) on a copy of
the sign-off configuration whose files name that folder. The kit's back-end and density decks were run by the
commands that the sign-off run used, into a folder of their own. Routing, LVS and the first back-end deck ran on
the GDS with Metal3 fill at 0.6 um; the density deck and a second back-end deck ran on the GDS with Metal3 fill at
0.5 um, which differs only in Metal3 fill shapes, each 0.5 um from any Metal3. LVS was not run again on that GDS. The
front-end, well and extra-rule decks, and the other sign-off checks, were not run on this layout. The flow's own
extraction read the functional slow scene at -0.565 ns of setup slack after the ECO rounds, where the sign-off
command's timing meets every path.

.. list-table::
   :header-rows: 1

   * - Check
     - First whole sign-off
     - Run backend-5
   * - Routing top layer
     - 53 signal nets on TopMetal2 (ports)
     - pass (routing: 6 of 6 items)
   * - LVS
     - 1 short, VDD with VSS
     - pass (26 of 26 items)
   * - Slack and electrical
     - pass
     - pass; worst setup slack +0.546 ns, worst hold slack +0.091 ns
   * - M5Fil.c, TM1Fil.c, TM2Fil.c
     - 773, 948, 1,318
     - 0, 0, 0
   * - M2.b
     - 1 (a 0.01 um notch of a routed wire at 2040.62, 1422.74)
     - 0
   * - M2Fil.h, M3Fil.h (800 um windows)
     - 5, 1
     - 0, 0 (after the Metal3 distance of 0.5 um; with 0.6 um one Metal3 window read 24.99%)
   * - Other rules of the back-end deck
     - none
     - none counted (see below)
   * - Pad.fR, M2 to TopMetal2 (not counted by the sign-off command)
     - 850
     - 862 (12 more on Metal2 from the four scan_out pads, now 16 mA pads)

The kit's back-end deck run on the GDS itself, not on the sign-off command's copy, also gives 2,816
metal1_pin_Offgrid markers. All lie inside the kit's single-port SRAM layouts (512 in each 512 x 32 macro and 768 in
the 256 x 48 macro), whose Metal1 pin shapes stand on a 1 nm grid; the sign-off command takes the kit's SRAMs as black
boxes, and its run on the first layout, with the same macros in the same places, showed none.

Run backend-6
-------------

While run backend-5 was judged, the function-mode constraints changed (commits 8405d2b and d61e4ba), and
``make final`` in the same flow folder rebuilt the layout from synthesis with them and with the fill of commit
47f6adc. On that layout the sign-off command passed slack (worst setup slack +0.641 ns, worst hold slack +0.093 ns),
electrical and routing (6 of 6 items, the top layer included), and no fill shape in the pad ring touches drawn metal.
The flow's own extraction read the functional slow scene at -0.322 ns. The kit's density deck found no marker on
its GDS. Its LVS and the kit's back-end deck were started on this layout and had not ended when this record was
written; their results are not part of it.

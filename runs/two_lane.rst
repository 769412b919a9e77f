Two-lane chip: first full pass
==============================

The two-lane chip (level ``avs_chip_2l``) is release 1.1's RTL with the define ``AVS_TWO_LANES``, which its design
description sets. It was taken from its first synthesis to a sealed, filled GDS and a whole sign-off run in every mode,
in its own build folder (``build/avs_chip_2l``), with ``make ... LEVEL=avs_chip_2l``. The runs are in the runs table
under names that hold ``2l``.

Bench, coverage and mutants on the two-lane RTL
-----------------------------------------------

The locked bench, unchanged, ran all twelve runs on the two-lane RTL at commit 01e228b (bench-2l-1, ``signoff run
signoff/avs_chip_2l.toml --only design,bench``): 17 of 17 items pass, every output bit-exact against the model.

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 234 s
    figures: ... bench_tick_cycles=71

The limit is 72 and the links chapter gives 70 or 71 cycles. Coverage and mutants on the same RTL (verif-2l-1):
lines 97.5% and branches 96.8%; the draw caught 27 of 30 over all modules and 19 of 20 in control logic (bars: 26
and 14). The survivors are release 1.1's (14, 18, 21 and, in control logic, 90); release 1.1's survivor 28 is caught
here. No RTL change was needed beyond the define.

Cells at the first synthesis
----------------------------

40,089 cells with 7,409 registers, 11 macros (synth-2l-1, commit 01e228b), against the planned 31,000 and the
one-lane chip's 33,482 at the same commit. The specification's budget row and planned-size paragraph give them by
unit; the two lanes take 7,699 and 7,797 cells.

Floorplan review and its fixes
------------------------------

The first layout (backend-2l-1) was placed, given its clock trees and routed, and then read by a review of the
floorplan and the lane map (the design review, cases FR-1 to FR-5). Two of its findings changed the flow before the
layout of record.

Lane 1's root gate was not balanced. The clock tree stage found unit root gates by ``u_core.u_clocks.u_gate_*``, and
lane 1's gate stands in a generate block, so it hung behind the always-on group's delay cells:

.. list-table::
   :header-rows: 1

   * - Branch (slow corner, estimated wires)
     - backend-2l-1
     - backend-2l-2
   * - lane 0 root gate, 1,064 pins
     - 2.558 to 2.732 ns, mean 2.678
     - 2.572 to 2.746 ns, mean 2.692
   * - lane 1 root gate, 1,064 pins
     - 3.822 to 4.009 ns, mean 3.920
     - 2.577 to 2.764 ns, mean 2.675

The reset to lane 1 failed recovery after placement. Legalization keeps cells that are not members of a band's region
out of the band, so the reset's repeaters stood above lane 1's context B, 230 um from their loads:

::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core.g_lane1.u_lane1.tail[5]$_DFF_PN0_ (recovery check against rising-edge clock clk)
       0.88    5.18 ^ rebuffer6464/X (sg13g2_buf_1)
       1.18    6.36 ^ rebuffer6472/X (sg13g2_buf_1)
       1.22    7.58 ^ rebuffer6469/X (sg13g2_buf_1)
       1.09    8.68 ^ rebuffer6471/X (sg13g2_buf_1)
      -0.964   slack (VIOLATED)

Detailed placement now lets a repeater that drives cells of one band alone, on a failing path, join that band before
a second legalization: 13 repeaters joined and the placed slack went from -0.964 to +0.095 ns (backend-2l-2). On the
one-lane layout no path fails, so nothing joins.

First whole sign-off: one crossing miss
---------------------------------------

``make signoff LEVEL=avs_chip_2l`` on backend-2l-2 (signoff-2l-1) passed every project check (scan flush, x-check and
its cases, the link-domain synchronizer gate and its cases, the power ratios, the routed targets) and the sign-off
command failed one item:

::

    FAIL  crossings    12 of 13 items passed, 948 s
            fail synchroniser/sync: sync to u_core.u_link_tx.u_sync_sync.stage_q[0]: stage 1 of 2
            (u_core.u_link_tx.u_sync_sync.stage_q[0]) must feed one flip-flop of its own clock and nothing else,
            and feeds scan_lockup_2_1, u_core.u_link_tx.u_sync_sync.stage_q[1]

The scan stitch keeps a synchronizer's stages together by the name ``stage_q[N]``, but the netlist writes them
escaped (``stage_q\[0\]``), so every stage stood alone and chain 2 passed from the link tree to the SPI tree right
after that first stage, whose output then fed the lockup latch. A first stage that would stand before a change of tree
now moves to just before the next unit of its own tree (one move on the two-lane chip, none on the one-lane chip, whose
stitched database is unchanged). The layout was built again from a clean checkout (backend-2l-3) and signed off again
(signoff-2l-2).

Second whole sign-off: one density window
-----------------------------------------

The same ``make signoff`` in a clean checkout of bde98e8 (backend-2l-3, signoff-2l-2) passed every project check and
every sign-off check but one: the kit's density rule M4Fil.h, at least 25% of Metal4 and its fill in any 800 um
window, missed in one window in the middle of the core.

::

    FAIL  drc          3 of 4 items passed, 3148 s
            fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any
            800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1600.00) in avs_chip
    window_bbox_um    : (800.000,1200.000) - (1600.000,2000.000)
    ratio_percent     : 24.869

The window holds the logic between lane 0, lane 1 and the FFT, where Metal4 carries few wires and the fill of the
tiles (3.5 um squares at 5.5 um and 1.2 um squares in the gaps) leaves it near the limit; signoff-2l-1 had passed the
same rule on the layout before it, whose routing differed only around the restitched chain. The lowest windows of the
metals that the rule counts, measured on that GDS: Metal4 24.87% and 25.65%, Metal3 25.21%, Metal2 25.88%; on the
one-lane layout the lowest is Metal3 at 25.81%. The metal fill now adds a finer fill (1.0 um squares at 1.42 um) in
every window of Metal2 to Metal5 that is under 25.5% after the tiles; on the one-lane layout no window is, so its
fill is unchanged. The GDS was made again from the same DEF (backend-2l-4) and signed off once more (signoff-2l-3).

The timing, power and clock figures of signoff-2l-2 are those of the README's table; the verdict lines of both runs
are in ``runs/signoff_excerpts_2l.rst``.

Misses of the whole runs by class
---------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Class
     - Miss
     - Cause
     - Fix
   * - signoff-2l-1
     - crossings
     - first stage of ``u_link_tx.u_sync_sync`` feeds a scan lockup latch
     - the scan stitch's synchronizer pattern missed escaped names
     - scan stitch (bde98e8)
   * - signoff-2l-2
     - DRC (density)
     - M4Fil.h, Metal4 24.87% in one 800 um window
     - sparse Metal4 over the logic in the middle of the core
     - finer fill in windows under 25.5% (549f623)

Third whole sign-off: SIGNOFF PASS
----------------------------------

The GDS was made again from backend-2l-3's DEF with the finer fill (backend-2l-4): the window (800, 1200) to
(1600, 2000) went from 25.21% to 27.23% on Metal3 and from 24.87% to 27.13% on Metal4, and no other window of Metal2 to
Metal5 was under 25.5%. ``make signoff`` in the same checkout at ec31a8e (signoff-2l-3, 66 minutes) passed every
project check and ended SIGNOFF PASS, 29 checks pass and 5 not applicable, with the DRC at no marker and the figures
of signoff-2l-2. The one-lane layout gets no finer fill, and its GDS is unchanged but for its date records
(rebuild-1l-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2l-1 (backend-2l-2)
     - signoff-2l-3 (backend-2l-4)
   * - Verdict
     - SIGNOFF FAIL (crossings)
     - SIGNOFF PASS
   * - Worst setup, func slow
     - +0.067 ns (reset recovery at lane 0)
     - +0.227 ns (``irq`` output); recovery +0.544 ns
   * - Worst hold, func fast
     - +0.087 ns
     - +0.082 ns
   * - Peak-current window
     - 65.69 mW
     - 65.76 mW
   * - Static drop, VDD and VSS
     - 0.49%, 0.29%
     - 0.49%, 0.29%
   * - DRC markers
     - 0
     - 0 (1 in signoff-2l-2, M4Fil.h)

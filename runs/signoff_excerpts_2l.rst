Sign-off report excerpts of the two-lane chip
=============================================

Verdict lines of the whole runs of the two-lane chip (level avs_chip_2l), as the sign-off command printed them,
newest first; the failing items' first lines follow each verdict. release-2l-2 is the run of the release 2.1 commit 1f2d916; signoff-2l-5 and release-2l-1 are the runs of the release 2.0 commit 0455573; signoff-2l-3 was the run of record of the first pass. The timing reports are in each run's folder
(timing/MODE/CORNER/setup.rpt and hold.rpt).

release-2l-2
------------

Release 2.1, the two-lane chip: ``make final LEVEL=avs_chip_2l`` (16 minutes 14 seconds; DEF byte for byte that of backend-2l-4, final netlist that of release-2l-1, GDS equal to backend-2l-4's but for its date records) and ``signoff run signoff/avs_chip_2l.toml --release -j 4`` (66 minutes 1 second, beside the other level's release run and both levels' pattern generation and checks) in a clean checkout of the release commit 1f2d916 with an empty build folder. SIGNOFF PASS with the release bars: 30 checks pass, 4 not applicable, the lock compared (die area within the locked limit), the record check 24 of 24 against runs/signoff.csv.

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  crossings    13 of 13 items passed, 593 s
   PASS  equiv        6 of 6 items passed, 1456 s
   PASS  drc          3 of 3 items passed, 1794 s
   PASS  lvs          26 of 26 items passed, 1816 s
   PASS  grid         11 of 11 items passed, 2771 s
   PASS  routing      6 of 6 items passed, 2810 s
   PASS  parasitics   3 of 3 items passed, 3146 s
   PASS  electrical   28 of 28 items passed, 3146 s
   PASS  corners      15 of 15 items passed, 3147 s
   PASS  slack        57 of 57 items passed, 3147 s
   PASS  coverage     12 of 12 items passed, 3177 s
   PASS  bench        17 of 17 items passed, 3226 s
   PASS  constrained  26 of 26 items passed, 3261 s
   PASS  clocks       21 of 21 items passed, 3261 s
   PASS  sdc          34 of 34 items passed, 3261 s
   PASS  exceptions   3 of 3 items passed, 3261 s
   PASS  macros       15 of 15 items passed, 3270 s
   PASS  power        5 of 5 items passed, 3335 s
   PASS  rtl          7 of 7 items passed, 3490 s
   PASS  ir           2 of 2 items passed, 3562 s
   PASS  gatesim      24 of 24 items passed, 3742 s
   PASS  mutants      2 of 2 items passed, 3956 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS avs_chip_2l: 30 passed; not applicable: frozen, rebuilt, levels, faults


release-2l-1
------------

Release 2.0, the two-lane chip: ``make final LEVEL=avs_chip_2l`` (14 minutes 18 seconds; DEF byte for byte that of backend-2l-4) and ``signoff run signoff/avs_chip_2l.toml --release -j 4`` (55 minutes 53 seconds, beside three other runs) in a clean checkout of the release commit 0455573. SIGNOFF PASS with the release bars: 30 checks pass, 4 not applicable, the lock compared (the two-lane die area now a locked goal, 7,081,560 of at most 7,081,600 um²), the record check 24 of 24 against runs/signoff.csv.

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  placement    3 of 3 items passed, 372 s
   PASS  antenna      1 of 1 items passed, 384 s
   PASS  equiv        6 of 6 items passed, 691 s
   PASS  crossings    13 of 13 items passed, 737 s
   PASS  electrical   28 of 28 items passed, 846 s
   PASS  parasitics   3 of 3 items passed, 847 s
   PASS  corners      15 of 15 items passed, 848 s
   PASS  slack        57 of 57 items passed, 849 s
   PASS  lvs          26 of 26 items passed, 1605 s
   PASS  routing      6 of 6 items passed, 1713 s
   PASS  grid         11 of 11 items passed, 1833 s
   PASS  drc          3 of 3 items passed, 2182 s
   PASS  bench        17 of 17 items passed, 2220 s
   PASS  coverage     12 of 12 items passed, 2246 s
   PASS  constrained  26 of 26 items passed, 2275 s
   PASS  clocks       21 of 21 items passed, 2276 s
   PASS  exceptions   3 of 3 items passed, 2276 s
   PASS  sdc          34 of 34 items passed, 2276 s
   PASS  rtl          7 of 7 items passed, 2490 s
   PASS  power        5 of 5 items passed, 2569 s
   PASS  macros       15 of 15 items passed, 2647 s
   PASS  ir           2 of 2 items passed, 2676 s
   PASS  gatesim      24 of 24 items passed, 3116 s
   PASS  mutants      2 of 2 items passed, 3346 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS avs_chip_2l: 30 passed; not applicable: frozen, rebuilt, levels, faults


signoff-2l-5
------------

Release 2.0, the two-lane chip: ``make -j 2 signoff LEVEL=avs_chip_2l SIGNOFF_FLAGS="-j 5" POWER_RUN=power-2l-5 SIGNOFF_RUN=signoff-2l-5`` in a clean checkout of the release commit 0455573 with an empty build folder (104 minutes in all). It built backend-2l-4's DEF, final netlist and synthesized netlist byte for byte, passed every one of the project's own checks and ended SIGNOFF PASS: 30 checks pass (the record check among them, 24 of 24 against runs/signoff.csv), 4 not applicable, the lock compared (the two-lane die area a locked goal).

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 552 s
   PASS  placement    3 of 3 items passed, 589 s
   PASS  crossings    13 of 13 items passed, 1221 s
   PASS  parasitics   3 of 3 items passed, 1241 s
   PASS  electrical   28 of 28 items passed, 1242 s
   PASS  slack        57 of 57 items passed, 1243 s
   PASS  corners      15 of 15 items passed, 1243 s
   PASS  grid         11 of 11 items passed, 1564 s
   PASS  lvs          26 of 26 items passed, 1571 s
   PASS  bench        17 of 17 items passed, 1609 s
   PASS  routing      6 of 6 items passed, 1774 s
   PASS  coverage     12 of 12 items passed, 1935 s
   PASS  constrained  26 of 26 items passed, 2109 s
   PASS  clocks       21 of 21 items passed, 2109 s
   PASS  exceptions   3 of 3 items passed, 2109 s
   PASS  sdc          34 of 34 items passed, 2109 s
   PASS  rtl          7 of 7 items passed, 2151 s
   PASS  power        5 of 5 items passed, 2500 s
   PASS  macros       15 of 15 items passed, 2704 s
   PASS  ir           2 of 2 items passed, 2742 s
   PASS  gatesim      24 of 24 items passed, 2904 s
   PASS  mutants      2 of 2 items passed, 3151 s
   PASS  drc          3 of 3 items passed, 4355 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS avs_chip_2l: 30 passed; not applicable: frozen, rebuilt, levels, faults


signoff-2l-4
------------

The first start of the same run (``POWER_RUN=power-2l-4 SIGNOFF_RUN=signoff-2l-4``, clean checkout of 0455573, empty build folder), beside three other runs: the project's own checks all passed, and the machine ran out of memory and killed the sign-off command after its structure check (50 minutes in all); no verdict. It was run again as signoff-2l-5 in a new clean checkout.

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 34 s


signoff-2l-3
------------

Third whole run of the two-lane chip, its run of record: ``make -j 3 signoff LEVEL=avs_chip_2l SIGNOFF_FLAGS="-j 7 --record" POWER_RUN=power-2l-3 SIGNOFF_RUN=signoff-2l-3`` in the clean checkout of signoff-2l-2, moved to ec31a8e (the finer metal fill), on backend-2l-4 (backend-2l-3's DEF with the GDS made again), after the project's own checks, which all passed (66 minutes in all). SIGNOFF PASS: 29 checks pass, 5 not applicable; its figures, equal to signoff-2l-2's, are the avs_chip_2l rows of runs/signoff.csv.

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  antenna      1 of 1 items passed, 488 s
   PASS  crossings    13 of 13 items passed, 539 s
   PASS  placement    3 of 3 items passed, 586 s
   PASS  parasitics   3 of 3 items passed, 1156 s
   PASS  electrical   28 of 28 items passed, 1157 s
   PASS  corners      15 of 15 items passed, 1157 s
   PASS  slack        57 of 57 items passed, 1158 s
   PASS  lvs          26 of 26 items passed, 1439 s
   PASS  constrained  26 of 26 items passed, 1572 s
   PASS  clocks       21 of 21 items passed, 1572 s
   PASS  sdc          34 of 34 items passed, 1572 s
   PASS  exceptions   3 of 3 items passed, 1572 s
   PASS  rtl          7 of 7 items passed, 1666 s
   PASS  bench        17 of 17 items passed, 1687 s
   PASS  coverage     12 of 12 items passed, 1751 s
   PASS  routing      6 of 6 items passed, 1799 s
   PASS  grid         11 of 11 items passed, 1951 s
   PASS  power        5 of 5 items passed, 1984 s
   PASS  ir           2 of 2 items passed, 2062 s
   PASS  gatesim      24 of 24 items passed, 2067 s
   PASS  macros       15 of 15 items passed, 2072 s
   PASS  mutants      2 of 2 items passed, 2274 s
   PASS  drc          3 of 3 items passed, 2805 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS avs_chip_2l: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

signoff-2l-2
------------

Second whole run of the two-lane chip: ``make -j 3 signoff LEVEL=avs_chip_2l SIGNOFF_FLAGS="-j 7 --record" POWER_RUN=power-2l-2 SIGNOFF_RUN=signoff-2l-2`` in a clean checkout of bde98e8 with an empty build folder (backend-2l-3), after the project's own checks, which all passed. SIGNOFF FAIL: 28 checks pass and DRC fails one item, the density rule M4Fil.h in one 800 um window (24.869% of Metal4; fixed in the metal fill at 549f623). Its figures are the avs_chip_2l rows of runs/signoff.csv.

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  placement    3 of 3 items passed, 258 s
   PASS  antenna      1 of 1 items passed, 358 s
   PASS  crossings    13 of 13 items passed, 401 s
   PASS  bench        17 of 17 items passed, 763 s
   PASS  equiv        6 of 6 items passed, 1067 s
   PASS  parasitics   3 of 3 items passed, 1123 s
   PASS  electrical   28 of 28 items passed, 1124 s
   PASS  corners      15 of 15 items passed, 1124 s
   PASS  slack        57 of 57 items passed, 1124 s
   PASS  constrained  26 of 26 items passed, 1255 s
   PASS  clocks       21 of 21 items passed, 1255 s
   PASS  exceptions   3 of 3 items passed, 1255 s
   PASS  sdc          34 of 34 items passed, 1255 s
   PASS  power        5 of 5 items passed, 1333 s
   PASS  grid         11 of 11 items passed, 1339 s
   PASS  rtl          7 of 7 items passed, 1426 s
   PASS  lvs          26 of 26 items passed, 1512 s
   PASS  coverage     12 of 12 items passed, 1512 s
   PASS  routing      6 of 6 items passed, 1617 s
   PASS  ir           2 of 2 items passed, 1866 s
   PASS  macros       15 of 15 items passed, 1884 s
   PASS  gatesim      24 of 24 items passed, 1924 s
   PASS  mutants      2 of 2 items passed, 2148 s
   FAIL  drc          3 of 4 items passed, 3148 s
           fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1600.0
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL avs_chip_2l (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record


signoff-2l-1
------------

First whole run of the two-lane chip: ``make -j 3 signoff LEVEL=avs_chip_2l SIGNOFF_FLAGS="-j 7 --record"`` at commit 91b8dbd on the layout of backend-2l-2, after the project's own checks, which all passed. SIGNOFF FAIL: 28 checks pass and crossings fails one item, a lockup latch of scan chain 2 taking the output of the first stage of ``u_link_tx.u_sync_sync`` (fixed in the scan stitch at bde98e8).

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 331 s
   PASS  placement    3 of 3 items passed, 395 s
   PASS  grid         11 of 11 items passed, 900 s
   PASS  parasitics   3 of 3 items passed, 939 s
   PASS  electrical   28 of 28 items passed, 940 s
   PASS  corners      15 of 15 items passed, 940 s
   PASS  slack        57 of 57 items passed, 940 s
   FAIL  crossings    12 of 13 items passed, 948 s
           fail synchroniser/sync: sync to u_core.u_link_tx.u_sync_sync.stage_q[0]: stage 1 of 2 (u_core.u_link_tx.u_sync_sync.stage_q[0]) must feed one flip-flop 
   PASS  equiv        6 of 6 items passed, 1028 s
   PASS  routing      6 of 6 items passed, 1182 s
   PASS  lvs          26 of 26 items passed, 1472 s
   PASS  bench        17 of 17 items passed, 1606 s
   PASS  coverage     12 of 12 items passed, 1832 s
   PASS  power        5 of 5 items passed, 1937 s
   PASS  constrained  26 of 26 items passed, 2011 s
   PASS  clocks       21 of 21 items passed, 2012 s
   PASS  sdc          34 of 34 items passed, 2012 s
   PASS  exceptions   3 of 3 items passed, 2012 s
   PASS  ir           2 of 2 items passed, 2089 s
   PASS  macros       15 of 15 items passed, 2113 s
   PASS  gatesim      24 of 24 items passed, 2145 s
   PASS  rtl          7 of 7 items passed, 2164 s
   PASS  mutants      2 of 2 items passed, 2377 s
   PASS  drc          3 of 3 items passed, 2448 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL avs_chip_2l (not signed off): 28 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults, record


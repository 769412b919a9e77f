Sign-off report excerpts
========================

Verdict lines of the whole runs, as the sign-off command printed them, newest first; the failing items' first lines
follow each verdict. signoff-15 and release-4 are the runs of the one-lane chip at the release 2.0 commit 0455573;
signoff-14 and release-3 are the runs of the release 1.1 commit a619c63; signoff-13, the make
signoff of b09463a (the same layout), recorded the figures that runs/signoff.csv holds; signoff-12 and release-2 were
release 1.1's first sign-off (010c9f1), which the mutants miss kept open; signoff-9 and signoff-8 were those of
release 1.0; signoff-7 judged a metal fill that was taken back. Worst setup and hold, the power of the peak-current
window and the static IR drop are in the README's table; the timing reports are in each run's folder
(timing/MODE/CORNER/setup.rpt and hold.rpt).

release-4
---------

Release 2.0, the one-lane chip: ``make final`` (11 minutes 38 seconds; DEF, final netlist and synthesized netlist byte for byte those of backend-17) and ``signoff run signoff/avs_chip.toml --release -j 4`` (51 minutes 27 seconds, beside three other runs) in a clean checkout of the release commit 0455573. SIGNOFF PASS with the release bars: 30 checks pass, 4 not applicable, the lock compared, the record check 24 of 24 against runs/signoff.csv.

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  placement    3 of 3 items passed, 339 s
   PASS  antenna      1 of 1 items passed, 714 s
   PASS  parasitics   3 of 3 items passed, 939 s
   PASS  electrical   28 of 28 items passed, 939 s
   PASS  corners      15 of 15 items passed, 940 s
   PASS  slack        57 of 57 items passed, 940 s
   PASS  routing      6 of 6 items passed, 1251 s
   PASS  lvs          26 of 26 items passed, 1351 s
   PASS  crossings    13 of 13 items passed, 1473 s
   PASS  equiv        6 of 6 items passed, 1555 s
   PASS  constrained  26 of 26 items passed, 1945 s
   PASS  clocks       21 of 21 items passed, 1945 s
   PASS  exceptions   3 of 3 items passed, 1945 s
   PASS  sdc          34 of 34 items passed, 1945 s
   PASS  drc          3 of 3 items passed, 2030 s
   PASS  grid         11 of 11 items passed, 2186 s
   PASS  coverage     12 of 12 items passed, 2340 s
   PASS  bench        17 of 17 items passed, 2382 s
   PASS  power        5 of 5 items passed, 2421 s
   PASS  macros       15 of 15 items passed, 2464 s
   PASS  ir           2 of 2 items passed, 2535 s
   PASS  rtl          7 of 7 items passed, 2664 s
   PASS  gatesim      24 of 24 items passed, 2856 s
   PASS  mutants      2 of 2 items passed, 3082 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS avs_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults


signoff-15
----------

Release 2.0, the one-lane chip: ``make -j 2 signoff SIGNOFF_FLAGS="-j 5" POWER_RUN=power-13 SIGNOFF_RUN=signoff-15`` in a clean checkout of the release commit 0455573 with an empty build folder (77 minutes in all, beside three other runs; a first start with the power run's name power-12, already taken, was stopped in the clock tree stage after 2 minutes and the folder emptied). It built backend-17's DEF, final netlist and synthesized netlist byte for byte, passed every one of the project's own checks and ended SIGNOFF PASS: 30 checks pass (the record check among them, 24 of 24 against runs/signoff.csv), 4 not applicable, the lock compared.

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  crossings    13 of 13 items passed, 364 s
   PASS  grid         11 of 11 items passed, 482 s
   PASS  lvs          26 of 26 items passed, 1077 s
   PASS  routing      6 of 6 items passed, 1324 s
   PASS  bench        17 of 17 items passed, 1919 s
   PASS  parasitics   3 of 3 items passed, 1948 s
   PASS  electrical   28 of 28 items passed, 1949 s
   PASS  corners      15 of 15 items passed, 1950 s
   PASS  slack        57 of 57 items passed, 1950 s
   PASS  rtl          7 of 7 items passed, 2390 s
   PASS  power        5 of 5 items passed, 2445 s
   PASS  macros       15 of 15 items passed, 2479 s
   PASS  coverage     12 of 12 items passed, 2480 s
   PASS  constrained  26 of 26 items passed, 2538 s
   PASS  clocks       21 of 21 items passed, 2538 s
   PASS  exceptions   3 of 3 items passed, 2538 s
   PASS  sdc          34 of 34 items passed, 2538 s
   PASS  ir           2 of 2 items passed, 2600 s
   PASS  gatesim      24 of 24 items passed, 2766 s
   PASS  drc          3 of 3 items passed, 2869 s
   PASS  mutants      2 of 2 items passed, 2979 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS avs_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults


release-3
---------

Release 1.1, second run: ``make final`` (8 minutes) and ``signoff run signoff/avs_chip.toml --release -j 7`` (28 minutes) in a second clean checkout of the release commit a619c63 with an empty build folder (the same DEF as backend-17), beside signoff-14: SIGNOFF PASS with the release bars, 30 checks pass, 4 not applicable, the lock compared and the record check comparing 24 figures with runs/signoff.csv as committed (from signoff-13).

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  placement    3 of 3 items passed, 262 s
   PASS  antenna      1 of 1 items passed, 375 s
   PASS  crossings    13 of 13 items passed, 391 s
   PASS  routing      6 of 6 items passed, 403 s
   PASS  equiv        6 of 6 items passed, 624 s
   PASS  bench        17 of 17 items passed, 701 s
   PASS  drc          3 of 3 items passed, 911 s
   PASS  parasitics   3 of 3 items passed, 1128 s
   PASS  electrical   28 of 28 items passed, 1128 s
   PASS  corners      15 of 15 items passed, 1129 s
   PASS  slack        57 of 57 items passed, 1129 s
   PASS  grid         11 of 11 items passed, 1161 s
   PASS  coverage     12 of 12 items passed, 1162 s
   PASS  constrained  26 of 26 items passed, 1343 s
   PASS  clocks       21 of 21 items passed, 1343 s
   PASS  sdc          34 of 34 items passed, 1343 s
   PASS  exceptions   3 of 3 items passed, 1343 s
   PASS  power        5 of 5 items passed, 1405 s
   PASS  macros       15 of 15 items passed, 1438 s
   PASS  rtl          7 of 7 items passed, 1445 s
   PASS  ir           2 of 2 items passed, 1478 s
   PASS  gatesim      24 of 24 items passed, 1509 s
   PASS  lvs          26 of 26 items passed, 1520 s
   PASS  mutants      2 of 2 items passed, 1652 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS avs_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults


signoff-14
----------

Release 1.1: ``make -j 3 signoff SIGNOFF_FLAGS="-j 7 --record" POWER_RUN=power-12 SIGNOFF_RUN=signoff-14`` in a clean checkout of the release commit a619c63 with an empty build folder, 61 minutes in all: the layout built from nothing (the same DEF and netlist as backend-17), the project's own checks passed, then the whole sign-off run with ``--record``: SIGNOFF PASS, 29 checks pass, 5 not applicable, the lock compared; it wrote the same 22 figures to runs/signoff.csv as signoff-13 (the file unchanged), and make then wrote the integration timing tables and the link-domain synchronizer gate table from its reports.

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  placement    3 of 3 items passed, 494 s
   PASS  crossings    13 of 13 items passed, 851 s
   PASS  lvs          26 of 26 items passed, 1158 s
   PASS  antenna      1 of 1 items passed, 1168 s
   PASS  bench        17 of 17 items passed, 1326 s
   PASS  equiv        6 of 6 items passed, 1329 s
   PASS  parasitics   3 of 3 items passed, 1364 s
   PASS  electrical   28 of 28 items passed, 1364 s
   PASS  corners      15 of 15 items passed, 1365 s
   PASS  slack        57 of 57 items passed, 1365 s
   PASS  routing      6 of 6 items passed, 1455 s
   PASS  clocks       21 of 21 items passed, 1540 s
   PASS  constrained  26 of 26 items passed, 1540 s
   PASS  sdc          34 of 34 items passed, 1541 s
   PASS  exceptions   3 of 3 items passed, 1541 s
   PASS  grid         11 of 11 items passed, 1774 s
   PASS  coverage     12 of 12 items passed, 1873 s
   PASS  macros       15 of 15 items passed, 1947 s
   PASS  power        5 of 5 items passed, 2008 s
   PASS  gatesim      24 of 24 items passed, 2044 s
   PASS  ir           2 of 2 items passed, 2085 s
   PASS  rtl          7 of 7 items passed, 2112 s
   PASS  drc          3 of 3 items passed, 2191 s
   PASS  mutants      2 of 2 items passed, 2240 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS avs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record


signoff-13
----------

Release 1.1 candidate: ``make -j 3 signoff SIGNOFF_FLAGS="-j 7 --record" POWER_RUN=power-11 SIGNOFF_RUN=signoff-13`` in a clean checkout of b09463a with an empty build folder, 61 minutes in all: the layout built from nothing (the same DEF and netlist as backend-17), the project's own checks passed, then the whole sign-off run with ``--record``: SIGNOFF PASS, 29 checks pass, 5 not applicable, the lock compared. runs/signoff.csv holds its figures.

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  placement    3 of 3 items passed, 307 s
   PASS  antenna      1 of 1 items passed, 327 s
   PASS  routing      6 of 6 items passed, 649 s
   PASS  equiv        6 of 6 items passed, 655 s
   PASS  parasitics   3 of 3 items passed, 998 s
   PASS  electrical   28 of 28 items passed, 999 s
   PASS  corners      15 of 15 items passed, 1000 s
   PASS  slack        57 of 57 items passed, 1000 s
   PASS  grid         11 of 11 items passed, 1008 s
   PASS  bench        17 of 17 items passed, 1043 s
   PASS  crossings    13 of 13 items passed, 1060 s
   PASS  coverage     12 of 12 items passed, 1310 s
   PASS  clocks       21 of 21 items passed, 1313 s
   PASS  constrained  26 of 26 items passed, 1313 s
   PASS  exceptions   3 of 3 items passed, 1314 s
   PASS  sdc          34 of 34 items passed, 1314 s
   PASS  power        5 of 5 items passed, 1361 s
   PASS  lvs          26 of 26 items passed, 1695 s
   PASS  ir           2 of 2 items passed, 1744 s
   PASS  macros       15 of 15 items passed, 1966 s
   PASS  rtl          7 of 7 items passed, 2029 s
   PASS  drc          3 of 3 items passed, 2117 s
   PASS  gatesim      24 of 24 items passed, 2137 s
   PASS  mutants      2 of 2 items passed, 2276 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS avs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record


release-2
---------

Release 1.1, second run: ``make final`` and ``signoff run signoff/avs_chip.toml --release -j 7`` in a second clean checkout of 010c9f1 (the same DEF as backend-15), 32 minutes with the layout: SIGNOFF FAIL with the release bars, which allow no open item: the mutants miss of the pending list fails there; every other check passes, the lock compared and the record check against runs/signoff.csv as committed (from signoff-11) passing.

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  placement    3 of 3 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  antenna      1 of 1 items passed, 288 s
   PASS  crossings    13 of 13 items passed, 335 s
   PASS  bench        16 of 16 items passed, 472 s
   PASS  coverage     12 of 12 items passed, 816 s
   PASS  grid         11 of 11 items passed, 847 s
   PASS  drc          3 of 3 items passed, 890 s
   PASS  parasitics   3 of 3 items passed, 945 s
   PASS  corners      15 of 15 items passed, 946 s
   PASS  electrical   28 of 28 items passed, 946 s
   PASS  slack        57 of 57 items passed, 946 s
   PASS  power        5 of 5 items passed, 1062 s
   PASS  routing      6 of 6 items passed, 1107 s
   PASS  constrained  26 of 26 items passed, 1150 s
   PASS  clocks       21 of 21 items passed, 1150 s
   PASS  sdc          34 of 34 items passed, 1150 s
   PASS  exceptions   3 of 3 items passed, 1150 s
   PASS  ir           2 of 2 items passed, 1208 s
   PASS  lvs          26 of 26 items passed, 1279 s
   PASS  macros       15 of 15 items passed, 1296 s
   PASS  gatesim      22 of 22 items passed, 1309 s
   PASS  rtl          7 of 7 items passed, 1382 s
   FAIL  mutants      1 of 2 items passed, 1441 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see build/signoff/avs_chip/mutants/mutants.csv [op
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL avs_chip (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults


signoff-12
----------

Release 1.1: ``make -j 3 signoff SIGNOFF_FLAGS="-j 7 --record" POWER_RUN=power-9 SIGNOFF_RUN=signoff-12`` in a clean checkout of 010c9f1 with an empty build folder, 52 minutes in all: the layout rebuilt (the same DEF and netlist as backend-15), the project's own checks passed, and the sign-off command ended SIGNOFF OPEN, the mutants miss on the pending list, with the lock compared; the same figures as signoff-11 (the RTL simulation time aside). runs/signoff.csv holds its figures (the same as signoff-11's).

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  antenna      1 of 1 items passed, 41 s
   PASS  placement    3 of 3 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  routing      6 of 6 items passed, 526 s
   PASS  bench        16 of 16 items passed, 810 s
   PASS  crossings    13 of 13 items passed, 815 s
   PASS  parasitics   3 of 3 items passed, 839 s
   PASS  corners      15 of 15 items passed, 840 s
   PASS  electrical   28 of 28 items passed, 840 s
   PASS  slack        57 of 57 items passed, 840 s
   PASS  grid         11 of 11 items passed, 877 s
   PASS  clocks       21 of 21 items passed, 1037 s
   PASS  constrained  26 of 26 items passed, 1037 s
   PASS  sdc          34 of 34 items passed, 1037 s
   PASS  exceptions   3 of 3 items passed, 1037 s
   PASS  coverage     12 of 12 items passed, 1037 s
   PASS  power        5 of 5 items passed, 1358 s
   PASS  lvs          26 of 26 items passed, 1373 s
   PASS  macros       15 of 15 items passed, 1492 s
   PASS  ir           2 of 2 items passed, 1582 s
   PASS  gatesim      22 of 22 items passed, 1587 s
   OPEN  mutants      1 of 2 items passed, 1835 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see build/signoff/avs_chip/mutants/mutants.csv [op
   PASS  rtl          7 of 7 items passed, 1851 s
   PASS  drc          3 of 3 items passed, 1877 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN avs_chip (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record


signoff-11
----------

First make signoff of release 1.1, in a clean checkout of e33ef64 (``make -j 3 signoff SIGNOFF_FLAGS="-j 7 --record" POWER_RUN=power-8 SIGNOFF_RUN=signoff-11``), 55 minutes: the project's own checks passed and the sign-off command ended SIGNOFF OPEN (the mutants miss on the pending list), with the lock compared; make then stopped in its last step, the integration notes' timing tables (exit 2), which commit 010c9f1 fixes. Its recorded figures are those of runs/signoff.csv in 010c9f1.

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 23 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  crossings    13 of 13 items passed, 320 s
   PASS  grid         11 of 11 items passed, 676 s
   PASS  bench        16 of 16 items passed, 691 s
   PASS  equiv        6 of 6 items passed, 700 s
   PASS  parasitics   3 of 3 items passed, 712 s
   PASS  electrical   28 of 28 items passed, 712 s
   PASS  corners      15 of 15 items passed, 713 s
   PASS  slack        57 of 57 items passed, 713 s
   PASS  antenna      1 of 1 items passed, 995 s
   PASS  routing      6 of 6 items passed, 1053 s
   PASS  power        5 of 5 items passed, 1271 s
   PASS  constrained  26 of 26 items passed, 1290 s
   PASS  clocks       21 of 21 items passed, 1290 s
   PASS  sdc          34 of 34 items passed, 1290 s
   PASS  exceptions   3 of 3 items passed, 1290 s
   PASS  coverage     12 of 12 items passed, 1364 s
   PASS  macros       15 of 15 items passed, 1419 s
   PASS  lvs          26 of 26 items passed, 1440 s
   PASS  ir           2 of 2 items passed, 1682 s
   PASS  rtl          7 of 7 items passed, 1704 s
   PASS  gatesim      22 of 22 items passed, 1792 s
   OPEN  mutants      1 of 2 items passed, 1963 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see build/signoff/avs_chip/mutants/mutants.csv [ope
   PASS  drc          3 of 3 items passed, 2002 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN avs_chip (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record


signoff-10
----------

The whole run on the layout of backend-13 (the release 1.1 RTL with release 1.0's stage scripts), ``signoff run signoff/avs_chip.toml -j 8`` at commit 6a5d20c, 37 minutes, without --record: SIGNOFF FAIL on the port skew of ``irq`` (the always-on chain sized on a mean that took the registers behind the group's gates) and on the record check (the figures of release 1.0 recorded); the mutants miss was on the pending list. The stage script was then changed (commit e33ef64).

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  antenna      1 of 1 items passed, 247 s
   PASS  placement    3 of 3 items passed, 252 s
   PASS  grid         11 of 11 items passed, 425 s
   PASS  bench        16 of 16 items passed, 483 s
   PASS  crossings    13 of 13 items passed, 599 s
   PASS  parasitics   3 of 3 items passed, 622 s
   PASS  electrical   28 of 28 items passed, 622 s
   PASS  corners      15 of 15 items passed, 622 s
   PASS  slack        57 of 57 items passed, 622 s
   PASS  power        5 of 5 items passed, 854 s
   PASS  routing      6 of 6 items passed, 978 s
   PASS  rtl          7 of 7 items passed, 1125 s
   PASS  ir           2 of 2 items passed, 1162 s
   PASS  lvs          26 of 26 items passed, 1169 s
   PASS  coverage     12 of 12 items passed, 1196 s
   PASS  constrained  26 of 26 items passed, 1390 s
   FAIL  clocks       20 of 21 items passed, 1390 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.63106 ns (at most 0.5), u_core.u_irq.irq$_DFF_PN0_/CLK at 1.751, mean 2.382; 1 of 5 port registers over
   PASS  sdc          34 of 34 items passed, 1390 s
   PASS  exceptions   3 of 3 items passed, 1390 s
   PASS  macros       15 of 15 items passed, 1440 s
   PASS  gatesim      22 of 22 items passed, 1447 s
   OPEN  mutants      1 of 2 items passed, 1589 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see build/so_full13/mutants/mutants.csv [open: 25 of 30
   PASS  drc          3 of 3 items passed, 2218 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       21 of 24 items passed, 0 s
           fail excepted_endpoints: 1768, recorded as 1754 (within 0.02)
           fail power_mw: 59.032, recorded as 55.99 (within 1.12)
           fail setup_slack_ns: 0.94619, recorded as 0.34733 (within 0.17)
   SIGNOFF FAIL avs_chip (not signed off): 27 passed; failed: clocks, record; open: mutants; not applicable: frozen, rebuilt, levels, faults


release-1
---------

Release 1.0, second run: ``signoff run signoff/avs_chip.toml --release -j 7`` in the same checkout of e54044d (the lock line, not applicable there, left out below) on the layout that signoff-9's ``make`` built, 27 minutes, beside signoff-9: SIGNOFF PASS with the release bars; its record check compared 24 figures with runs/signoff.csv as committed (from signoff-8) and passed.

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  antenna      1 of 1 items passed, 43 s
   PASS  crossings    13 of 13 items passed, 68 s
   PASS  grid         11 of 11 items passed, 308 s
   PASS  equiv        6 of 6 items passed, 483 s
   PASS  parasitics   3 of 3 items passed, 526 s
   PASS  placement    3 of 3 items passed, 526 s
   PASS  electrical   28 of 28 items passed, 526 s
   PASS  corners      15 of 15 items passed, 527 s
   PASS  slack        57 of 57 items passed, 527 s
   PASS  routing      6 of 6 items passed, 885 s
   PASS  constrained  26 of 26 items passed, 933 s
   PASS  clocks       21 of 21 items passed, 934 s
   PASS  sdc          34 of 34 items passed, 934 s
   PASS  exceptions   3 of 3 items passed, 934 s
   PASS  coverage     12 of 12 items passed, 1110 s
   PASS  bench        16 of 16 items passed, 1182 s
   PASS  macros       15 of 15 items passed, 1215 s
   PASS  lvs          26 of 26 items passed, 1217 s
   PASS  power        5 of 5 items passed, 1236 s
   PASS  ir           2 of 2 items passed, 1369 s
   PASS  drc          3 of 3 items passed, 1392 s
   PASS  rtl          7 of 7 items passed, 1396 s
   PASS  gatesim      22 of 22 items passed, 1451 s
   PASS  mutants      2 of 2 items passed, 1606 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS avs_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults


signoff-9
---------

Release 1.0, first run: ``make -j 3 signoff SIGNOFF_FLAGS="-j 7 --record" POWER_RUN=power-6`` in a clean checkout of the release commit e54044d with an empty build folder (the lock line, not applicable there, is left out below), 67 minutes in all: the layout built from nothing (identical DEF and netlist to backend-12), the project's own checks passed (TopMetal2 spacing and its failing case, scan flush, four-state run after reset and its failing case, power ratios of power-6, targets check), then the whole sign-off run with ``--record``: SIGNOFF PASS. The lock check is not applicable in a checkout that stands apart from the locked copy; signoff-8 compared it.

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 610 s
   PASS  parasitics   3 of 3 items passed, 610 s
   PASS  electrical   28 of 28 items passed, 610 s
   PASS  corners      15 of 15 items passed, 612 s
   PASS  slack        57 of 57 items passed, 612 s
   PASS  crossings    13 of 13 items passed, 615 s
   PASS  placement    3 of 3 items passed, 621 s
   PASS  routing      6 of 6 items passed, 941 s
   PASS  bench        16 of 16 items passed, 1196 s
   PASS  grid         11 of 11 items passed, 1229 s
   PASS  constrained  26 of 26 items passed, 1237 s
   PASS  clocks       21 of 21 items passed, 1238 s
   PASS  sdc          34 of 34 items passed, 1238 s
   PASS  exceptions   3 of 3 items passed, 1238 s
   PASS  lvs          26 of 26 items passed, 1369 s
   PASS  rtl          7 of 7 items passed, 1402 s
   PASS  coverage     12 of 12 items passed, 1413 s
   PASS  gatesim      22 of 22 items passed, 1703 s
   PASS  macros       15 of 15 items passed, 1858 s
   PASS  power        5 of 5 items passed, 1993 s
   PASS  ir           2 of 2 items passed, 2058 s
   PASS  mutants      2 of 2 items passed, 2127 s
   PASS  drc          3 of 3 items passed, 2682 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS avs_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record


signoff-8
---------

Whole run at commit 3f80381 on the layout of backend-12 (``make final`` at dafa1a4, the same stage scripts and RTL), with ``--record``, 34 minutes at ``-j 8``: SIGNOFF PASS, 29 checks pass, 5 not applicable.

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 307 s
   PASS  placement    3 of 3 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 355 s
   PASS  crossings    13 of 13 items passed, 360 s
   PASS  grid         11 of 11 items passed, 429 s
   PASS  routing      6 of 6 items passed, 629 s
   PASS  parasitics   3 of 3 items passed, 857 s
   PASS  electrical   28 of 28 items passed, 858 s
   PASS  corners      15 of 15 items passed, 858 s
   PASS  slack        57 of 57 items passed, 858 s
   PASS  bench        16 of 16 items passed, 1059 s
   PASS  lvs          26 of 26 items passed, 1154 s
   PASS  coverage     12 of 12 items passed, 1183 s
   PASS  constrained  26 of 26 items passed, 1219 s
   PASS  clocks       21 of 21 items passed, 1219 s
   PASS  sdc          34 of 34 items passed, 1219 s
   PASS  exceptions   3 of 3 items passed, 1220 s
   PASS  power        5 of 5 items passed, 1285 s
   PASS  macros       15 of 15 items passed, 1361 s
   PASS  gatesim      22 of 22 items passed, 1599 s
   PASS  ir           2 of 2 items passed, 1640 s
   PASS  rtl          7 of 7 items passed, 1649 s
   PASS  mutants      2 of 2 items passed, 1824 s
   PASS  drc          3 of 3 items passed, 2045 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS avs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record


signoff-7
---------

Whole run at commit af8a5d6 on the layout of backend-9 with the GDS rebuilt by the metal fill stage of that commit, which filled routing notches: 27 checks pass; DRC open with the two Metal2 notches still there and four markers of the patches (off-grid, 45 degrees); the notch fill was taken out again (a13a2c1).

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 336 s
   PASS  crossings    13 of 13 items passed, 494 s
   PASS  grid         11 of 11 items passed, 645 s
   PASS  equiv        6 of 6 items passed, 673 s
   PASS  bench        14 of 14 items passed, 676 s
   PASS  placement    3 of 3 items passed, 686 s
   PASS  parasitics   3 of 3 items passed, 711 s
   PASS  electrical   28 of 28 items passed, 712 s
   PASS  slack        57 of 57 items passed, 713 s
   PASS  corners      15 of 15 items passed, 713 s
   PASS  routing      6 of 6 items passed, 826 s
   PASS  constrained  26 of 26 items passed, 1013 s
   PASS  clocks       21 of 21 items passed, 1013 s
   PASS  sdc          34 of 34 items passed, 1014 s
   PASS  exceptions   3 of 3 items passed, 1014 s
   PASS  coverage     12 of 12 items passed, 1061 s
   PASS  rtl          7 of 7 items passed, 1301 s
   PASS  power        5 of 5 items passed, 1592 s
   PASS  lvs          26 of 26 items passed, 1620 s
   PASS  gatesim      18 of 18 items passed, 1724 s
   PASS  macros       15 of 15 items passed, 1725 s
   PASS  ir           2 of 2 items passed, 1743 s
   PASS  mutants      2 of 2 items passed, 2134 s
   OPEN  drc          3 of 6 items passed, 2892 s
           fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1980.20, 1405.01) in avs_chip, (1980.20, 1281.29) in avs_chip [open: 3,046 m
           fail rule/metal2_drw_Angle45: 2 of '3.2 metal2_drw_Angle45: only 0/45/90 degree edges are allowed.' at (1980.17, 1405.08) in avs_chip, (1980.15, 1281.23
           fail rule/metal2_drw_Offgrid: 2 of '3.1 metal2_drw_Offgrid: metal2_drw layer is Offgrid (All features are on a drawing grid of 5 nm)' at (1980.21, 1281.
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_tick_cycles: 135 (at most 72) [open: one lane is built (N_LANES = 1, nearest the planned 31,000 cells at the first synthesis: 43,253 against 
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN avs_chip (not signed off): 27 passed; open: drc, goals; not applicable: frozen, rebuilt, levels, faults, record


signoff-6
---------

Whole run at commit a9692a6 on the layout of backend-9 (make final at ee14143), with --record: 27 checks pass; DRC (two Metal2 notches, filled since by the metal fill stage) and the locked tick goal open.

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 235 s
   PASS  placement    3 of 3 items passed, 246 s
   PASS  equiv        6 of 6 items passed, 414 s
   PASS  crossings    13 of 13 items passed, 608 s
   PASS  bench        14 of 14 items passed, 705 s
   PASS  grid         11 of 11 items passed, 720 s
   PASS  parasitics   3 of 3 items passed, 766 s
   PASS  electrical   28 of 28 items passed, 767 s
   PASS  corners      15 of 15 items passed, 768 s
   PASS  slack        57 of 57 items passed, 768 s
   PASS  routing      6 of 6 items passed, 882 s
   PASS  constrained  26 of 26 items passed, 1038 s
   PASS  clocks       21 of 21 items passed, 1039 s
   PASS  sdc          34 of 34 items passed, 1039 s
   PASS  exceptions   3 of 3 items passed, 1039 s
   PASS  coverage     12 of 12 items passed, 1113 s
   PASS  lvs          26 of 26 items passed, 1358 s
   PASS  gatesim      18 of 18 items passed, 1427 s
   PASS  macros       15 of 15 items passed, 1455 s
   PASS  power        5 of 5 items passed, 1513 s
   PASS  ir           2 of 2 items passed, 1588 s
   PASS  rtl          7 of 7 items passed, 1605 s
   PASS  mutants      2 of 2 items passed, 1799 s
   OPEN  drc          3 of 4 items passed, 2759 s
           fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1980.17, 1405.08) in avs_chip, (1980.15, 1281.23) in avs_chip [open: 3,046 m
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_tick_cycles: 135 (at most 72) [open: one lane is built (N_LANES = 1, nearest the planned 31,000 cells at the first synthesis: 43,253 against 
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN avs_chip (not signed off): 27 passed; open: drc, goals; not applicable: frozen, rebuilt, levels, faults, record


signoff-4
---------

Whole run at commit ac4d023 on the layout of backend-7 (make final at ac4d023): the RTL check could not read the RTL (the buffer words were memories under many gated clocks, mended at ee14143); DRC one Metal2 notch at FFT bank 0.

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  placement    3 of 3 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  antenna      1 of 1 items passed, 304 s
   PASS  crossings    13 of 13 items passed, 332 s
   PASS  routing      6 of 6 items passed, 357 s
   ERROR rtl          0 of 1 items passed, 357 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/fft_butterfly.sv:84: ERROR: 
   PASS  bench        14 of 14 items passed, 437 s
   PASS  coverage     12 of 12 items passed, 445 s
   PASS  grid         11 of 11 items passed, 448 s
   PASS  parasitics   3 of 3 items passed, 640 s
   PASS  electrical   28 of 28 items passed, 641 s
   PASS  corners      15 of 15 items passed, 642 s
   PASS  slack        57 of 57 items passed, 642 s
   PASS  lvs          26 of 26 items passed, 961 s
   PASS  power        5 of 5 items passed, 977 s
   PASS  constrained  26 of 26 items passed, 993 s
   PASS  clocks       21 of 21 items passed, 993 s
   PASS  exceptions   3 of 3 items passed, 993 s
   PASS  sdc          34 of 34 items passed, 994 s
   PASS  ir           2 of 2 items passed, 1110 s
   PASS  macros       15 of 15 items passed, 1123 s
   PASS  gatesim      18 of 18 items passed, 1193 s
   PASS  mutants      2 of 2 items passed, 1281 s
   OPEN  drc          3 of 4 items passed, 1810 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1980.17, 1405.08) in avs_chip [open: 3,046 markers in the last whole run (si
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_tick_cycles: 135 (at most 72) [open: one lane is built (N_LANES = 1, nearest the planned 31,000 cells at the first synthesis: 43,253 against 
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL avs_chip (not signed off): 26 passed; failed: rtl; open: drc, goals; not applicable: frozen, rebuilt, levels, faults, record


signoff-3
---------

Whole run at commit f23b90e on the layout that make final rebuilt from that commit (the layout of check-3): 28 checks pass; DRC 51 markers of M2Fil.b along a fill tile edge (mended at 57e5eaf) and the locked tick goal open.

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  placement    3 of 3 items passed, 420 s
   PASS  crossings    13 of 13 items passed, 449 s
   PASS  equiv        6 of 6 items passed, 498 s
   PASS  antenna      1 of 1 items passed, 531 s
   PASS  parasitics   3 of 3 items passed, 596 s
   PASS  electrical   28 of 28 items passed, 596 s
   PASS  slack        57 of 57 items passed, 597 s
   PASS  corners      15 of 15 items passed, 598 s
   PASS  bench        14 of 14 items passed, 606 s
   PASS  routing      6 of 6 items passed, 895 s
   PASS  constrained  26 of 26 items passed, 1034 s
   PASS  clocks       21 of 21 items passed, 1034 s
   PASS  exceptions   3 of 3 items passed, 1034 s
   PASS  sdc          34 of 34 items passed, 1035 s
   PASS  coverage     12 of 12 items passed, 1200 s
   PASS  grid         11 of 11 items passed, 1253 s
   PASS  gatesim      18 of 18 items passed, 1474 s
   PASS  lvs          26 of 26 items passed, 1476 s
   PASS  macros       15 of 15 items passed, 1550 s
   PASS  power        5 of 5 items passed, 1580 s
   PASS  ir           2 of 2 items passed, 1662 s
   PASS  rtl          7 of 7 items passed, 1712 s
   PASS  mutants      2 of 2 items passed, 1765 s
   OPEN  drc          3 of 4 items passed, 2355 s
           fail rule/M2Fil.b: 51 of 'Min. Metal2:filler space = 0.42' at (888.10, 1599.97) in avs_chip, (866.50, 1599.97) in avs_chip, (782.30, 1599.97) in avs_chi
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_tick_cycles: 135 (at most 72) [open: one lane is built (N_LANES = 1, nearest the planned 31,000 cells at the first synthesis: 43,253 against 
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN avs_chip (not signed off): 28 passed; open: drc, goals; not applicable: frozen, rebuilt, levels, faults


signoff-1
---------

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   FAIL  structure    5 of 6 items passed, 34 s
           fail latch: 4 latches not listed under [[allow]] what = "latch": scan_lockup_1_0, scan_lockup_1_1, scan_lockup_2_0, scan_lockup_2_1
   PASS  antenna      1 of 1 items passed, 193 s
   PASS  placement    3 of 3 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 375 s
   FAIL  crossings    3 of 4 items passed, 416 s
           fail unlisted/func: 3134 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core.u_rst.u_link_release.stage_q[1] (link_clk), rst_n (asynchronous) to u_core.u_spi.u_ret_sync.stage_q[1] (spi_sclk), rst
   ERROR coverage     1 of 2 items passed, 560 s
   PASS  power        5 of 5 items passed, 625 s
   FAIL  bench        13 of 14 items passed, 650 s
           fail run/test=mbist: BENCH FAIL mbist: 6 of 1270 checks failed, first: mbist: frame held over the test: 0 dropped, 1 frames sent, TICK_CYCLES_MAX 5, after: [714329020] CHECK FAILED: mbist: frame held over the tes
   PASS  grid         11 of 11 items passed, 666 s
   PASS  ir           2 of 2 items passed, 853 s
   FAIL  routing      5 of 6 items passed, 898 s
           fail top_layer: 53 nets above Metal5: clk on TopMetal2 at 1590.000 105.000 um, ilink_data[0] on TopMetal2 at 105.000 722.000 um, ilink_data[10] on TopMetal2 at 105.000 1749.000 um, ilink_data[11] on TopMetal2 at 
   ERROR mutants      0 of 1 items passed, 921 s
   PASS  rtl          7 of 7 items passed, 1114 s
   PASS  macros       15 of 15 items passed, 1184 s
   PASS  parasitics   3 of 3 items passed, 1321 s
   PASS  electrical   28 of 28 items passed, 1322 s
   PASS  slack        57 of 57 items passed, 1323 s
   PASS  corners      15 of 15 items passed, 1323 s
   FAIL  lvs          26 of 27 items passed, 1329 s
           fail shorts: 1 shorts: VDD [ANTENNA_1/VDD (727.92, 958.23)] with VSS [ANTENNA_1/VSS (727.92, 958.23)]
   PASS  gatesim      18 of 18 items passed, 1331 s
   PASS  clocks       21 of 21 items passed, 1376 s
   FAIL  constrained  25 of 26 items passed, 1376 s
           fail output_delay/func: 4 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  sdc          34 of 34 items passed, 1376 s
   PASS  exceptions   3 of 3 items passed, 1376 s
   FAIL  drc          3 of 9 items passed, 2620 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (2040.62, 1422.74) in avs_chip
           fail rule/M2Fil.h: 5 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1600.00) in avs_chip, (1200.00, 1200.00) in avs_chip, (1200.00, 16
           fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1600.00) in avs_chip
           fail rule/M5Fil.c: 773 of '5.18. M5Fil.c : Min. Metal5:filler space to Metal5 is 0.42 um' at (1268.10, 200.05) in avs_chip, (1268.10, 174.40) in avs_chip, (2250.29, 2252.55) in avs_chip and 770 more
           fail rule/TM1Fil.c: 948 of '5.23. TM1Fil.c : Min. TopMetal1:filler space to TopMetal1 is 3.0 um' at (2255.00, 2308.25) in avs_chip, (2255.00, 2339.00) in avs_chip, (2252.88, 2250.50) in avs_chip and 945 more
           fail rule/TM2Fil.c: 1318 of '5.26. TM2Fil.c : Min. TopMetal2:filler space to TopMetal2 is 3.0 um' at (2255.00, 2392.00) in avs_chip, (2255.00, 2368.25) in avs_chip, (2255.00, 2308.75) in avs_chip and 1315 more
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_tick_cycles: 135 (at most 72) [open: one lane is built (N_LANES = 1, nearest the planned 31,000 cells at the first synthesis: 43,253 against 51,599 with two lanes); a tick takes 135 cycles, within the 
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL avs_chip (not signed off): 19 passed; failed: bench, coverage, mutants, structure, crossings, routing, drc, lvs, constrained, record; open: goals; not applicable: frozen, rebuilt, levels, faults

signoff-2
---------

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  antenna      1 of 1 items passed, 203 s
   PASS  placement    3 of 3 items passed, 376 s
   PASS  crossings    13 of 13 items passed, 398 s
   PASS  bench        14 of 14 items passed, 452 s
   PASS  grid         11 of 11 items passed, 474 s
   PASS  coverage     12 of 12 items passed, 490 s
   PASS  parasitics   3 of 3 items passed, 512 s
   PASS  electrical   28 of 28 items passed, 512 s
   PASS  corners      15 of 15 items passed, 513 s
   FAIL  slack        56 of 57 items passed, 513 s
           fail output_setup/func/slow_1p08V_125C: -4.415 ns (at least 0), u_core.u_out_buffer.words[1][82]$_DFFE_PP_/Q to scan_out[2]; 4 of 23 endpoints miss, by 17.07 ns in all
   PASS  constrained  26 of 26 items passed, 786 s
   PASS  clocks       21 of 21 items passed, 786 s
   FAIL  exceptions   2 of 3 items passed, 787 s
           fail reasons: 5 of 23 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_max_delay at constraints/avs_chip_func.sdc:94, set_max_delay at constraints/avs_chip_fu
   PASS  sdc          34 of 34 items passed, 787 s
   FAIL  routing      5 of 6 items passed, 1008 s
           fail top_layer: 53 nets above Metal5: clk on TopMetal2 at 1590.000 105.000 um, ilink_data[0] on TopMetal2 at 105.000 722.000 um, ilink_data[10] on TopMetal2 at 105.000 1749.000 um, ilink_data[11] on TopMetal2 at 
   PASS  power        5 of 5 items passed, 1200 s
   FAIL  lvs          26 of 27 items passed, 1325 s
           fail shorts: 1 shorts: VDD [ANTENNA_1/VDD (727.92, 958.23)] with VSS [ANTENNA_1/VSS (727.92, 958.23)]
   PASS  macros       15 of 15 items passed, 1434 s
   PASS  ir           2 of 2 items passed, 1434 s
   PASS  gatesim      18 of 18 items passed, 1482 s
   PASS  rtl          7 of 7 items passed, 1514 s
   PASS  mutants      2 of 2 items passed, 1674 s
   FAIL  drc          3 of 9 items passed, 2477 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (2040.62, 1422.74) in avs_chip
           fail rule/M2Fil.h: 5 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1600.00) in avs_chip, (1200.00, 1200.00) in avs_chip, (1200.00, 16
           fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 1600.00) in avs_chip
           fail rule/M5Fil.c: 773 of '5.18. M5Fil.c : Min. Metal5:filler space to Metal5 is 0.42 um' at (1268.10, 200.05) in avs_chip, (1268.10, 174.40) in avs_chip, (2250.29, 2252.55) in avs_chip and 770 more
           fail rule/TM1Fil.c: 948 of '5.23. TM1Fil.c : Min. TopMetal1:filler space to TopMetal1 is 3.0 um' at (2255.00, 2308.25) in avs_chip, (2255.00, 2339.00) in avs_chip, (2252.88, 2250.50) in avs_chip and 945 more
           fail rule/TM2Fil.c: 1318 of '5.26. TM2Fil.c : Min. TopMetal2:filler space to TopMetal2 is 3.0 um' at (2255.00, 2392.00) in avs_chip, (2255.00, 2368.25) in avs_chip, (2255.00, 2308.75) in avs_chip and 1315 more
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_tick_cycles: 135 (at most 72) [open: one lane is built (N_LANES = 1, nearest the planned 31,000 cells at the first synthesis: 43,253 against 51,599 with two lanes); a tick takes 135 cycles, within the 
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL avs_chip (not signed off): 23 passed; failed: routing, drc, lvs, slack, exceptions; open: goals; not applicable: frozen, rebuilt, levels, faults, record

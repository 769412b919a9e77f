Sign-off verdicts of release 2.3's layouts
==========================================

Excerpts of the sign-off command's output (the verdict lines and any failure under them) of the runs named; taken from
their logs, which are not committed.

One lane, run eco2-signoff-1
----------------------------

The one-lane layout of run eco2-1: ``make eco2-signoff SIGNOFF_FLAGS="--record -j 4"`` at bb40ce0, after the
project's own checks (about 150 minutes with them, beside the two-lane run, both pattern runs and CI).

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  crossings    13 of 13 items passed, 1687 s
   PASS  frozen       7 of 7 items passed, 1741 s
   PASS  equiv        6 of 6 items passed, 2160 s
   PASS  placement    3 of 3 items passed, 2287 s
   PASS  routing      6 of 6 items passed, 2476 s
   PASS  bench        17 of 17 items passed, 2540 s
   PASS  lvs          26 of 26 items passed, 2979 s
   PASS  antenna      1 of 1 items passed, 3122 s
   PASS  grid         11 of 11 items passed, 3128 s
   PASS  power        5 of 5 items passed, 3314 s
   PASS  parasitics   3 of 3 items passed, 4097 s
   PASS  electrical   28 of 28 items passed, 4098 s
   PASS  slack        57 of 57 items passed, 4102 s
   PASS  corners      15 of 15 items passed, 4102 s
   PASS  ir           2 of 2 items passed, 4234 s
   PASS  macros       15 of 15 items passed, 4911 s
   PASS  coverage     12 of 12 items passed, 4982 s
   PASS  clocks       21 of 21 items passed, 5109 s
   PASS  constrained  26 of 26 items passed, 5109 s
   PASS  exceptions   3 of 3 items passed, 5109 s
   PASS  sdc          34 of 34 items passed, 5110 s
   PASS  drc          3 of 3 items passed, 5812 s
   PASS  rtl          7 of 7 items passed, 5937 s
   PASS  gatesim      24 of 24 items passed, 6471 s
   PASS  mutants      2 of 2 items passed, 6852 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS avs_chip_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Two lanes, run eco2-signoff-2l-1
--------------------------------

The two-lane layout of run eco2-2l-1: ``make eco2-signoff LEVEL=avs_chip_2l SIGNOFF_FLAGS="--record -j 4"`` at the
same commit (about 170 minutes with the project's own checks).

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  placement    3 of 3 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 982 s
   PASS  crossings    13 of 13 items passed, 1006 s
   PASS  grid         11 of 11 items passed, 2792 s
   PASS  parasitics   3 of 3 items passed, 3072 s
   PASS  electrical   28 of 28 items passed, 3072 s
   PASS  slack        57 of 57 items passed, 3076 s
   PASS  corners      15 of 15 items passed, 3077 s
   PASS  lvs          26 of 26 items passed, 3266 s
   PASS  bench        17 of 17 items passed, 4529 s
   PASS  frozen       7 of 7 items passed, 4603 s
   PASS  routing      6 of 6 items passed, 5397 s
   PASS  power        5 of 5 items passed, 5580 s
   PASS  rtl          7 of 7 items passed, 5625 s
   PASS  exceptions   3 of 3 items passed, 6376 s
   PASS  constrained  26 of 26 items passed, 6377 s
   PASS  clocks       21 of 21 items passed, 6377 s
   PASS  sdc          34 of 34 items passed, 6378 s
   PASS  ir           2 of 2 items passed, 6748 s
   PASS  coverage     12 of 12 items passed, 6779 s
   PASS  drc          3 of 3 items passed, 6931 s
   PASS  macros       15 of 15 items passed, 7054 s
   PASS  gatesim      24 of 24 items passed, 7593 s
   PASS  mutants      2 of 2 items passed, 7973 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS avs_chip_2l_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

One lane, run release-7 (the release bars)
------------------------------------------

In a clean checkout with an empty build folder: make final, make eco and make eco2 at bb40ce0 (sums as in the
release table), make eco2-checks, then the checkout moved to 562a4ea, whose changes after bb40ce0 touch no flow input
(make eco2 found nothing to rebuild), and ``signoff run signoff/avs_chip_eco2.toml --release -j 6`` (57 minutes).

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 99 s
   PASS  crossings    13 of 13 items passed, 148 s
   PASS  frozen       7 of 7 items passed, 247 s
   PASS  equiv        6 of 6 items passed, 1099 s
   PASS  parasitics   3 of 3 items passed, 1405 s
   PASS  electrical   28 of 28 items passed, 1406 s
   PASS  slack        57 of 57 items passed, 1410 s
   PASS  corners      15 of 15 items passed, 1415 s
   PASS  exceptions   3 of 3 items passed, 1843 s
   PASS  constrained  26 of 26 items passed, 1843 s
   PASS  clocks       21 of 21 items passed, 1843 s
   PASS  sdc          34 of 34 items passed, 1844 s
   PASS  coverage     12 of 12 items passed, 1878 s
   PASS  bench        17 of 17 items passed, 2006 s
   PASS  grid         11 of 11 items passed, 2009 s
   PASS  power        5 of 5 items passed, 2021 s
   PASS  lvs          26 of 26 items passed, 2546 s
   PASS  drc          3 of 3 items passed, 2547 s
   PASS  routing      6 of 6 items passed, 2616 s
   PASS  macros       15 of 15 items passed, 2658 s
   PASS  ir           2 of 2 items passed, 2808 s
   PASS  rtl          7 of 7 items passed, 3061 s
   PASS  gatesim      24 of 24 items passed, 3172 s
   PASS  mutants      2 of 2 items passed, 3408 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS avs_chip_eco2: 31 passed; not applicable: rebuilt, levels, faults

Two lanes, run release-2l-4 (the release bars)
----------------------------------------------

The same steps with ``LEVEL=avs_chip_2l`` in a second clean checkout (61 minutes for the sign-off).

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  placement    3 of 3 items passed, 118 s
   PASS  frozen       7 of 7 items passed, 289 s
   PASS  parasitics   3 of 3 items passed, 1148 s
   PASS  electrical   28 of 28 items passed, 1148 s
   PASS  slack        57 of 57 items passed, 1153 s
   PASS  corners      15 of 15 items passed, 1155 s
   PASS  crossings    13 of 13 items passed, 1687 s
   PASS  antenna      1 of 1 items passed, 1724 s
   PASS  grid         11 of 11 items passed, 1803 s
   PASS  equiv        6 of 6 items passed, 1886 s
   PASS  routing      6 of 6 items passed, 1980 s
   PASS  exceptions   3 of 3 items passed, 2087 s
   PASS  constrained  26 of 26 items passed, 2088 s
   PASS  clocks       21 of 21 items passed, 2088 s
   PASS  sdc          34 of 34 items passed, 2088 s
   PASS  macros       15 of 15 items passed, 2251 s
   PASS  drc          3 of 3 items passed, 2464 s
   PASS  bench        17 of 17 items passed, 2772 s
   PASS  coverage     12 of 12 items passed, 2825 s
   PASS  power        5 of 5 items passed, 3092 s
   PASS  lvs          26 of 26 items passed, 3115 s
   PASS  rtl          7 of 7 items passed, 3234 s
   PASS  ir           2 of 2 items passed, 3308 s
   PASS  gatesim      24 of 24 items passed, 3392 s
   PASS  mutants      2 of 2 items passed, 3638 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS avs_chip_2l_eco2: 31 passed; not applicable: rebuilt, levels, faults


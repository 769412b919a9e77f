Sign-off verdicts of release 2.2's ECO'd layouts
=================================================

Excerpts of the sign-off command's output (the verdict lines and any failure under them) of the runs named; written by hand from their logs, which are not committed.

One lane, run eco1-signoff-1
----------------------------

The one-lane ECO'd layout of run eco1-1: ``make eco-signoff SIGNOFF_FLAGS="--record -j 4"`` with the ECO scripts and sign-off configuration of d869012, after the project's own checks (101 minutes with them, beside the two-lane run and both levels' pattern runs).

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  placement    3 of 3 items passed, 61 s
   PASS  frozen       7 of 7 items passed, 233 s
   PASS  antenna      1 of 1 items passed, 568 s
   PASS  crossings    13 of 13 items passed, 823 s
   PASS  routing      6 of 6 items passed, 1132 s
   PASS  lvs          26 of 26 items passed, 1862 s
   PASS  grid         11 of 11 items passed, 2010 s
   PASS  equiv        6 of 6 items passed, 2890 s
   PASS  bench        17 of 17 items passed, 2967 s
   PASS  coverage     12 of 12 items passed, 3015 s
   PASS  parasitics   3 of 3 items passed, 3032 s
   PASS  electrical   28 of 28 items passed, 3032 s
   PASS  slack        57 of 57 items passed, 3034 s
   PASS  corners      15 of 15 items passed, 3035 s
   PASS  macros       15 of 15 items passed, 3148 s
   PASS  rtl          7 of 7 items passed, 3429 s
   PASS  power        5 of 5 items passed, 3790 s
   PASS  clocks       21 of 21 items passed, 3802 s
   PASS  constrained  26 of 26 items passed, 3802 s
   PASS  sdc          34 of 34 items passed, 3802 s
   PASS  exceptions   3 of 3 items passed, 3802 s
   PASS  ir           2 of 2 items passed, 3865 s
   PASS  drc          3 of 3 items passed, 3950 s
   PASS  gatesim      24 of 24 items passed, 4009 s
   PASS  mutants      2 of 2 items passed, 4242 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS avs_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Two lanes, run eco1-signoff-2l-1
--------------------------------

The two-lane ECO'd layout of run eco1-2l-1: ``make eco-signoff LEVEL=avs_chip_2l SIGNOFF_FLAGS="--record -j 4"`` at the same scripts (111 minutes with the project's own checks).

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  frozen       7 of 7 items passed, 172 s
   PASS  crossings    13 of 13 items passed, 1456 s
   PASS  equiv        6 of 6 items passed, 1732 s
   PASS  grid         11 of 11 items passed, 2232 s
   PASS  lvs          26 of 26 items passed, 2856 s
   PASS  coverage     12 of 12 items passed, 3198 s
   PASS  power        5 of 5 items passed, 3225 s
   PASS  parasitics   3 of 3 items passed, 3235 s
   PASS  electrical   28 of 28 items passed, 3236 s
   PASS  slack        57 of 57 items passed, 3237 s
   PASS  corners      15 of 15 items passed, 3237 s
   PASS  bench        17 of 17 items passed, 3472 s
   PASS  antenna      1 of 1 items passed, 3540 s
   PASS  routing      6 of 6 items passed, 3612 s
   PASS  ir           2 of 2 items passed, 3700 s
   PASS  drc          3 of 3 items passed, 3872 s
   PASS  clocks       21 of 21 items passed, 3980 s
   PASS  constrained  26 of 26 items passed, 3980 s
   PASS  sdc          34 of 34 items passed, 3980 s
   PASS  exceptions   3 of 3 items passed, 3980 s
   PASS  macros       15 of 15 items passed, 4148 s
   PASS  rtl          7 of 7 items passed, 4148 s
   PASS  gatesim      24 of 24 items passed, 4467 s
   PASS  mutants      2 of 2 items passed, 4678 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS avs_chip_2l_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

One lane, release run release-6
-------------------------------

``signoff run signoff/avs_chip_eco1.toml --release -j 4`` in the clean checkout of the release commit a86b4ea, on the layout that its ``make final`` and ``make eco`` built (the ECO twice, with equal sums), after ``make eco-checks`` there passed; 47 minutes 23 seconds. The first release sign-off in that checkout stopped when the machine's disk filled, and this one was run after old build folders were removed.

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  routing      6 of 6 items passed, 655 s
   PASS  antenna      1 of 1 items passed, 674 s
   PASS  placement    3 of 3 items passed, 1160 s
   PASS  frozen       7 of 7 items passed, 1238 s
   PASS  lvs          26 of 26 items passed, 1420 s
   PASS  equiv        6 of 6 items passed, 1650 s
   PASS  bench        17 of 17 items passed, 1741 s
   PASS  parasitics   3 of 3 items passed, 1774 s
   PASS  electrical   28 of 28 items passed, 1775 s
   PASS  corners      15 of 15 items passed, 1776 s
   PASS  slack        57 of 57 items passed, 1776 s
   PASS  crossings    13 of 13 items passed, 1788 s
   PASS  grid         11 of 11 items passed, 1797 s
   PASS  drc          3 of 3 items passed, 1875 s
   PASS  power        5 of 5 items passed, 2079 s
   PASS  constrained  26 of 26 items passed, 2167 s
   PASS  clocks       21 of 21 items passed, 2168 s
   PASS  exceptions   3 of 3 items passed, 2168 s
   PASS  sdc          34 of 34 items passed, 2168 s
   PASS  ir           2 of 2 items passed, 2192 s
   PASS  coverage     12 of 12 items passed, 2203 s
   PASS  rtl          7 of 7 items passed, 2384 s
   PASS  macros       15 of 15 items passed, 2410 s
   PASS  gatesim      24 of 24 items passed, 2553 s
   PASS  mutants      2 of 2 items passed, 2836 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS avs_chip_eco1: 31 passed; not applicable: rebuilt, levels, faults

Two lanes, release run release-2l-3
-----------------------------------

``signoff run signoff/avs_chip_2l_eco1.toml --release -j 4`` in the clean checkout of a86b4ea, on the layout that its ``make final LEVEL=avs_chip_2l`` and ``make eco LEVEL=avs_chip_2l`` built (the ECO twice, with equal sums), after ``make eco-checks`` there passed; 51 minutes 15 seconds. The first release sign-off stopped when the machine's disk filled, as on one lane.

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  frozen       7 of 7 items passed, 378 s
   PASS  equiv        6 of 6 items passed, 1401 s
   PASS  placement    3 of 3 items passed, 1478 s
   PASS  crossings    13 of 13 items passed, 1509 s
   PASS  antenna      1 of 1 items passed, 1533 s
   PASS  drc          3 of 3 items passed, 1938 s
   PASS  bench        17 of 17 items passed, 1997 s
   PASS  parasitics   3 of 3 items passed, 2041 s
   PASS  electrical   28 of 28 items passed, 2042 s
   PASS  corners      15 of 15 items passed, 2043 s
   PASS  slack        57 of 57 items passed, 2043 s
   PASS  lvs          26 of 26 items passed, 2065 s
   PASS  coverage     12 of 12 items passed, 2142 s
   PASS  grid         11 of 11 items passed, 2159 s
   PASS  routing      6 of 6 items passed, 2240 s
   PASS  constrained  26 of 26 items passed, 2244 s
   PASS  clocks       21 of 21 items passed, 2244 s
   PASS  sdc          34 of 34 items passed, 2244 s
   PASS  exceptions   3 of 3 items passed, 2244 s
   PASS  rtl          7 of 7 items passed, 2475 s
   PASS  macros       15 of 15 items passed, 2493 s
   PASS  power        5 of 5 items passed, 2503 s
   PASS  ir           2 of 2 items passed, 2652 s
   PASS  gatesim      24 of 24 items passed, 2807 s
   PASS  mutants      2 of 2 items passed, 3067 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS avs_chip_2l_eco1: 31 passed; not applicable: rebuilt, levels, faults


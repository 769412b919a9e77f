Sign-off verdicts of the earlier releases' configurations
=========================================================

Excerpts of the sign-off command's output (the checks that did not pass, the items that failed under them, and the
verdict line) of the runs named; taken from their logs, which are not committed. Every other check of each run
passed or was not applicable, as its verdict line counts. The failing items are the rows of the pending list.

One lane, release 2.1's configuration, run signoff-16
-----------------------------------------------------

``make signoff SIGNOFF_FLAGS="-j 4"`` in a clean checkout of acab060 whose routed layouts ``make eco`` had built there
(release 2.1's DEF ee4a9fcf..., final netlist 85f1c1b5..., as released) and whose filled GDS this make built; the
project's own checks before the sign-off command passed, and make ended with exit 0.

.. code-block:: none

   OPEN  bench        16 of 17 items passed, 2916 s
           fail run/test=mbist_busy: BENCH FAIL mbist_busy: 3 of 1327 checks failed, first: mbist_busy: an axis enabled between ticks, no tick since: MBI ...
   OPEN  coverage     1 of 2 items passed, 2968 s
           error run: run test=mbist_busy of avs_tb does not pass: BENCH FAIL mbist_busy: 3 of 1327 checks failed, first: mbist_busy: an axis enabled bet ...
   OPEN  mutants      0 of 1 items passed, 3030 s
           error run: with no mutant on, run test=mbist_busy of avs_tb does not pass on the RTL as Yosys reads it: BENCH FAIL mbist_busy: 3 of 1327 check ...
   OPEN  gatesim      22 of 24 items passed, 3269 s
           fail synth/test=mbist_busy: fails from seed1, seed2, seed3, ones: BENCH FAIL mbist_busy: 3 of 1327 checks failed, first: mbist_busy: an axis e ...
           fail final/test=mbist_busy: fails from seed1, seed2, seed3, ones: BENCH FAIL mbist_busy: 3 of 1327 checks failed, first: mbist_busy: an axis e ...
   SIGNOFF OPEN avs_chip (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

Two lanes, release 2.1's configuration, run signoff-2l-6
--------------------------------------------------------

``make signoff LEVEL=avs_chip_2l SIGNOFF_FLAGS="-j 4"`` in a second clean checkout of acab060 (DEF 2f0c6192..., final
netlist 12c50361..., as released); the own checks passed, make exit 0.

.. code-block:: none

   OPEN  bench        16 of 17 items passed, 2824 s
           fail run/test=mbist_busy: BENCH FAIL mbist_busy: 3 of 1523 checks failed, first: mbist_busy: an axis enabled between ticks, no tick since: MBI ...
   OPEN  coverage     1 of 2 items passed, 2989 s
           error run: run test=mbist_busy of avs_tb does not pass: BENCH FAIL mbist_busy: 3 of 1523 checks failed, first: mbist_busy: an axis enabled bet ...
   OPEN  mutants      0 of 1 items passed, 3139 s
           error run: with no mutant on, run test=mbist_busy of avs_tb does not pass on the RTL as Yosys reads it: BENCH FAIL mbist_busy: 3 of 1523 check ...
   OPEN  gatesim      22 of 24 items passed, 3521 s
           fail synth/test=mbist_busy: fails from seed1, seed2, seed3, ones: BENCH FAIL mbist_busy: 3 of 1523 checks failed, first: mbist_busy: an axis e ...
           fail final/test=mbist_busy: fails from seed1, seed2, seed3, ones: BENCH FAIL mbist_busy: 3 of 1523 checks failed, first: mbist_busy: an axis e ...
   SIGNOFF OPEN avs_chip_2l (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

One lane, release 2.2's configuration, run eco1-signoff-2
---------------------------------------------------------

``make eco-signoff SIGNOFF_FLAGS="-j 4"`` in a third clean checkout of acab060 with a copy of the first one's build
folder (release 2.2's DEF 0af934a3..., final netlist fa7b7632..., as released); the own checks passed, make exit 0.

.. code-block:: none

   OPEN  coverage     1 of 2 items passed, 1808 s
           error run: run test=mbist_busy of avs_tb does not pass: BENCH FAIL mbist_busy: 3 of 1327 checks failed, first: mbist_busy: an axis enabled bet ...
   OPEN  bench        16 of 17 items passed, 2595 s
           fail run/test=mbist_busy: BENCH FAIL mbist_busy: 3 of 1327 checks failed, first: mbist_busy: an axis enabled between ticks, no tick since: MBI ...
   OPEN  mutants      0 of 1 items passed, 2858 s
           error run: with no mutant on, run test=mbist_busy of avs_tb does not pass on the RTL as Yosys reads it: BENCH FAIL mbist_busy: 3 of 1327 check ...
   OPEN  gatesim      22 of 24 items passed, 2945 s
           fail synth/test=mbist_busy: fails from seed1, seed2, seed3, ones: BENCH FAIL mbist_busy: 3 of 1327 checks failed, first: mbist_busy: an axis e ...
           fail final/test=mbist_busy: fails from seed1, seed2, seed3, ones: BENCH FAIL mbist_busy: 3 of 1327 checks failed, first: mbist_busy: an axis e ...
   SIGNOFF OPEN avs_chip_eco1 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

Two lanes, release 2.2's configuration, run eco1-signoff-2l-2
-------------------------------------------------------------

``signoff run signoff/avs_chip_2l_eco1.toml -j 4`` in a fourth clean checkout of acab060 with a copy of the second
one's build folder (DEF 693a2f88..., final netlist 0201364d..., as released), after ``make eco-checks`` had passed
there within a first ``make eco-signoff LEVEL=avs_chip_2l``, whose sign-off command the kernel's out-of-memory
killer stopped while the other three runs and CI ran beside it; the command then ran again beside the two runs still
going, exit 0.

.. code-block:: none

   OPEN  bench        16 of 17 items passed, 2636 s
           fail run/test=mbist_busy: BENCH FAIL mbist_busy: 3 of 1523 checks failed, first: mbist_busy: an axis enabled between ticks, no tick since: MBI ...
   OPEN  coverage     1 of 2 items passed, 2687 s
           error run: run test=mbist_busy of avs_tb does not pass: BENCH FAIL mbist_busy: 3 of 1523 checks failed, first: mbist_busy: an axis enabled bet ...
   OPEN  mutants      0 of 1 items passed, 3009 s
           error run: with no mutant on, run test=mbist_busy of avs_tb does not pass on the RTL as Yosys reads it: BENCH FAIL mbist_busy: 3 of 1523 check ...
   OPEN  gatesim      22 of 24 items passed, 3334 s
           fail synth/test=mbist_busy: fails from seed1, seed2, seed3, ones: BENCH FAIL mbist_busy: 3 of 1523 checks failed, first: mbist_busy: an axis e ...
           fail final/test=mbist_busy: fails from seed1, seed2, seed3, ones: BENCH FAIL mbist_busy: 3 of 1523 checks failed, first: mbist_busy: an axis e ...
   SIGNOFF OPEN avs_chip_2l_eco1 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

Hand-off views
==============

``make handoff`` writes the views of the final layout into ``build/handoff/`` (never committed), from the layout that
the flow of the same checkout makes. From release 2.3 that is the layout of both functional ECOs
(``build/eco2/8_fill.odb``, ``build/eco2/final/avs_chip.def``, ``avs_chip.v`` and ``avs_chip.gds``, made by ``make
eco2``), and the read-back compares with that layout's sign-off run (``build/signoff/avs_chip_eco2``);
``HANDOFF_LAYOUT=eco1`` makes the views of release 2.2's layout (``build/eco1/``) and ``HANDOFF_LAYOUT=release`` those
of release 2.1's (``build/flow/``), each against its own sign-off run. If the layout is out of date, make rebuilds it
first by the flow's own rules. Release 2.3 hands off the chips after the second ECO: runs handoff-eco2-1 and
handoff-eco2-2l-1 (``make -k handoff handoff-check`` and ``make -k handoff-check-cases`` in the working checkout,
against the sign-off runs eco2-signoff-1 and eco2-signoff-2l-1) passed 10 of 10 checks at each level, and the eight
broken inputs failed their checks. Release 2.2 handed off the ECO'd chips of that release: runs handoff-8 and
handoff-2l-3 (``make -k handoff handoff-check`` and ``make -k handoff-check-cases``, with ``LEVEL=avs_chip_2l`` for the
second, in the clean checkouts of the release after their sign-off runs release-6 and release-2l-3) passed 10 of 10
checks at each level, and the eight broken inputs failed their checks; runs handoff-eco1-1 and handoff-eco1-2l-1 gave
the same in the working checkout against the ECO's first sign-off runs.
Each view kind has its own script in ``flow/``, and each corner and each mode runs in a layout-tool session of its
own (``LAYOUT`` in ``tools/flow.mk``). ``make handoff-check`` reads every view back; ``make handoff-check-cases``
shows that the checks fail on broken views. The figures below are from run **handoff-2**: ``make handoff
handoff-check FLOW=build/int2 THREADS=3`` at the commit that brought the SPEF and views of this page, on the layout of
run backend-12; run **handoff-1** (commit ad93803, layout of backend-9) is described where it differs. Run **handoff-3**, ``make -k
handoff handoff-check handoff-check-cases`` in the clean checkout of release 1.0 (commit e54044d) on the layout that its
``make signoff`` built, gave the same results, and both broken cases failed their checks. Run **handoff-4** is the layout of release 1.1 (commit e33ef64; ``make -k handoff
handoff-check handoff-check-cases FLOW=build/flow14 THREADS=4`` on the layout of backend-15, whose DEF and netlist the
release checkout's ``make signoff`` rebuilt byte for byte); its figures follow under "Read-back in handoff-4". Run
**handoff-5** is the same layout read back after the flat check was corrected (commit 72803ef; ``make -k handoff
handoff-check handoff-check-cases FLOW=build/flow14 THREADS=4`` with ``SIGNOFF_DIR`` naming the run folder of
signoff-12); its figures and the cause of the ``irq`` difference follow under "Read-back in handoff-5". Run
**handoff-6** is the release layout with the scan output holds (backend-17, which the release's ``make signoff`` runs
rebuilt byte for byte): ``make -k handoff handoff-check handoff-check-cases THREADS=2`` at commit a619c63 with
``SIGNOFF_DIR`` naming the run folder of signoff-13; its figures follow under "Read-back in handoff-6". Release 2.0
hands off both chips: runs **handoff-7** (the one-lane chip) and **handoff-2l-2** (the two-lane chip), ``make -k
handoff handoff-check handoff-check-cases THREADS=4`` (with ``LEVEL=avs_chip_2l`` for the second) in the clean
checkouts of the release commit whose ``make signoff`` built the layout and made the sign-off run that the read-back
compares with; the models' causes and their figures follow under "Release 2.0: the models at their cause".

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/handoff/``
     - Made by
   * - GDS of the chip with seal ring and metal fill
     - ``avs_chip.gds``
     - ``cp`` of ``build/flow/final/avs_chip.gds``
   * - LEF abstract: outline, pins at the bond pads, obstructions
     - ``avs_chip.lef``
     - ``flow/handoff_lef.tcl`` (``write_abstract_lef -bloat_occupied_layers``)
   * - Netlist without supply pins
     - ``avs_chip.v``
     - ``flow/handoff_netlist.tcl`` (``write_verilog``)
   * - Netlist with supply pins
     - ``avs_chip_pg.v``
     - ``flow/handoff_netlist.tcl`` (``write_verilog -include_pwr_gnd``)
   * - SPEF, one per corner
     - ``avs_chip_slow_1p08V_125C.spef``, ``avs_chip_typ_1p20V_25C.spef``, ``avs_chip_fast_1p32V_m40C.spef``
       (and ``avs_chip_nominal.spef``)
     - ``flow/extract.tcl`` (OpenROAD's ``extract_parasitics``, as the flow's routed stages extract), then
       ``flow/handoff_spef_corner.py`` for each corner
   * - Liberty model of the chip's ports, one corner a session
     - ``avs_chip_slow_1p08V_125C.lib``, ``avs_chip_typ_1p20V_25C.lib``, ``avs_chip_fast_1p32V_m40C.lib``
     - ``flow/handoff_liberty.tcl`` with ``HANDOFF_CORNER`` (``write_timing_model``)
   * - SDC of each mode with propagated clocks
     - ``avs_chip_func.sdc``, ``avs_chip_shift.sdc``, ``avs_chip_capture.sdc``
     - ``flow/handoff_sdc.tcl`` with ``HANDOFF_MODE`` (``write_sdc``)
   * - Checksums of all of the above
     - ``SHA256SUMS``
     - ``make handoff``

What each view holds
--------------------

GDS
  The final GDS, byte for byte (the read-back compares checksums). It is the GDS that the metal fill stage of this
  checkout writes; signoff-6 recorded a different SHA-256 for the GDS it read. GDS files carry the date they were
  written, and that GDS was not kept, so whether the two differ in more than the date was not checked.

LEF
  One macro, ``avs_chip``, of class BLOCK, 2,479.68 um square. 57 pins with 71 rectangles, each the 70 x 70 um outline
  of a bond pad: the 53 signal ports on Metal5 and the four supplies (VDD and VSS on five pads each, IOVDD and IOVSS on
  four) on TopMetal2, where the floorplan puts them. Every routing layer, Metal1 to TopMetal2, is blocked over the
  whole die: the GDS has seal ring and metal fill on each of them up to the seal ring's edge, which the database does
  not hold, so the script adds an obstruction of the die on each routing layer in its session before it writes the
  abstract. The pins carry the tool's antenna areas.

Netlists
  Both leave out the 117,046 cells without logic, found by the kind of their master: bond pads (cover cells), the pad
  ring's corners and fillers, and the rows' fill cells. The netlist without supply pins is byte for byte the flow's
  final netlist ``build/flow/final/avs_chip.v``.

SPEF
  The final DEF extracted as the flow's routed stages and the sign-off command extract it: OpenROAD's extraction with
  the technology LEF's via resistances and the flow platform's one rules file, which holds one model and names no
  corner. Each corner's SPEF is that extraction with its capacitance unit times the corner's factor, 1.12 at slow, 1.0
  at typical and 0.88 at fast, the factors that sign-off's own SPEF of each corner gives (run signoff-6); resistance
  stays nominal, as in sign-off. The 53 port nets between a bond pad and its pad cell have no wire (the two abut), so
  the SPEF leaves them to their pins' capacitance, as sign-off does. In handoff-1 the SPEF came from the router's own
  extraction, which gave each of those nets 1.62 pF and read the ``irq`` output 1.2 ns worse than sign-off.

Liberty models
  Cell ``avs_chip`` in library ``avs_chip_CORNER``, of the functional mode. Each is written in a session that reads
  only that corner's views: the standard cells and SRAMs from the flow platform's Liberty where it has the view (as the
flow's timing and sign-off read them), the pad library that the sign-off configuration names for the
  corner (``sg13g2_io_slow_1p08V_3p0V_125C``, ``sg13g2_io_typ_1p2V_3p3V_25C``, ``sg13g2_io_fast_1p32V_3p6V_m40C``) and
  the SRAMs' views (the kit has the SRAMs' fast view at -55 C only: ``fast_1p32V_m55C`` stands in at the fast corner,
  as in the flow's scenes). The session reads the corner's hand-off SPEF and the functional constraints without their
  one ``set_driving_cell`` command, propagates the clocks and writes the model. Worst slack in those sessions
  (handoff-2): setup -0.004, +3.117 and +3.888 ns, hold +0.184, +0.126 and +0.051 ns at slow, typical and fast,
  without the board's driver. The tool warns that the
  model leaves out path exceptions with ``-through`` or ``-to``. Since release 2.0 the session times the inputs of a
  gate one by one, as sign-off does (``set_joint_inputs 0``), and sets a false path from the asynchronous inputs
  ``rst_n`` and ``sync`` (``HANDOFF_ASYNC_INPUTS`` in ``flow/handoff.mk``), so the model has pins for them with no
  timing group: an asynchronous input with no clock check, as the chip makes none. What the board must hold at these
  pins is in the integration notes (``rst_n`` low for at least 60 ns; ``sync`` high and low for at least 40 ns).

SDC
  Each mode's constraints as the flow's scenes read them on the final layout: after the tree (``clock_tree_built``),
  clocks propagated, every query resolved to the objects that it found in the final netlist (169, 162 and 161
  ``set_`` commands for func, shift and capture). They keep the board driver ``set_driving_cell -lib_cell
  sg13g2_buf_8`` on every input. Since handoff-5 the flat read-back times the netlist on the functional SDC view.

Read-back in handoff-2
----------------------

``make handoff-check`` runs ten checks, each with its log in ``build/handoff/work/logs/check_NAME.log``. Seven pass and
three fail, so the target fails.

Layout (``flow/handoff_check_layout.py`` in KLayout's Python): passes, 19 of 19 findings: the LEF's one macro has the
DEF's die as outline and the DEF's 57 ports as pins, on their layers and bond pads, with the netlist's directions; the
GDS has the final GDS's SHA-256, one top cell whose extent is the die, the seal ring, fill on every metal layer inside
the LEF's obstructions, and each pin's name as a text inside its rectangles.

SDC (``flow/handoff_check_sdc.tcl``): passes for all three modes; the hand-off SDC and the project's constraints give
the same worst slack on the final database.

Netlist and SPEF (``flow/handoff_check_timing.tcl`` in OpenSTA, ``HANDOFF_CHECK=flat``): passes at all three
corners. The netlist links with the corner's views, every driver of the SPEF is annotated but the 53 port nets between
a bond pad and its pad cell (an input port, or the pad pin of an output pad; any other would fail the check), and on
the model's constraints, which leave out the board's driver (see "Read-back in handoff-5"; this sentence said "with the
board's driver" until then), the flat netlist times at setup +0.347, +3.368 and +3.960 ns and hold
+0.215, +0.162 and +0.092 ns at slow, typical and fast. Worst setup at slow (+0.347 ns) and hold at fast (+0.092 ns)
are the sign-off command's figures for this layout (run check-12).

Liberty models (``HANDOFF_CHECK=model``): **fail** at all three corners. Each model reads, and a board netlist of one
``avs_chip`` links to its 53 pins. Its 86 port slacks were compared with the flat netlist's, with a tolerance of
0.020 ns. All 19 timed outputs and all inputs but three agree within it (in handoff-1 the outputs differed by 0.04 to
0.10 ns, from the bond pads' capacitance that the flat read dropped). The misses:

- ``rst_n`` and ``sync`` setup differ by 8 to 12 ns (``rst_n`` at slow: model -7.308 ns, flat +0.690 ns). The
  constraints bound these asynchronous inputs by ``set_max_delay -ignore_clock_latency``; the model holds them as
  setup arcs against a clock, which does not carry that bound. A user of the model must keep their bound by hand.
- ``spi_csn`` hold at slow: model +3.380 ns, flat +3.402 ns (22 ps apart).

Checks seen to fail on bad input (``make handoff-check-cases``, ``tests/cases/handoff_cases.py``; the broken SDC and sign-off reports of the comparison with sign-off come from ``tests/cases/handoff_signoff_cases.py``): the LEF without
the PIN block of ``irq`` makes the layout check exit 1 with "missing from the LEF: irq"; the slow model cut off after
1,454 of its 2,908 lines makes OpenSTA stop with a syntax error at line 1455. The target expects both failures and
passed in handoff-1.

Read-back in handoff-4
----------------------

The same ten checks, seven pass and three fail, as in handoff-2. The flat netlist on the model's constraints times at
setup +0.531, +3.496 and +3.912 ns and hold +0.234, +0.153 and +0.091 ns at slow, typical and fast. Hold at fast is
the sign-off command's figure for this layout (+0.091 ns, check-15); setup at slow is not: the flat read's worst is
the ``irq`` output at +0.531 ns, which the sign-off command reads at +0.366 ns, with 4.495 ns of delay in the output
pad into the 10 pF board load (sign-off holds the load of the pad pins that face the board to the range of their delay
tables). The same difference stood at the ``irq`` output in release 1.0, where it was not the worst path: the flat
read of handoff-3 gave +0.674 ns against sign-off's +0.508 ns (signoff-8 and signoff-9). The cause is the clock
input's board driver, which the flat read left out: see "Read-back in handoff-5". The model misses are those of
handoff-2: ``rst_n`` and ``sync`` setup 8 to 12 ns apart (``rst_n`` at slow: model -7.342 ns, flat +0.694 ns), and
``spi_csn`` hold 41 ps apart at slow (model +3.637, flat +3.678 ns) and 25 ps at typical (tolerance 20 ps). Both
broken cases failed their checks.

Read-back in handoff-5
----------------------

The views of handoff-5 are those of handoff-4, byte for byte but for the date line of the SPEFs. Before the
correction, the flat check of this checkout (commit f8f192b) read them as handoff-4 did: setup +0.531, +3.496 and
+3.912 ns, ``irq`` setup +0.531, +3.496 and +4.978 ns and hold +6.722, +3.931 and +2.594 ns at slow, typical and fast.

The irq path side by side
~~~~~~~~~~~~~~~~~~~~~~~~~

The tables put the flat read-back before the correction ("flat") beside sign-off run signoff-12 ("sign-off") on the
worst ``irq`` path, from the launch register ``u_core.u_irq.irq$_DFF_PN0_`` through six inverters
(``rebuffer7969`` to ``rebuffer7974``) and the 16 mA output pad ``u_pad_irq``. Both are OpenSTA reports
(``report_checks -format full_clock_expanded`` with input pins, slew and capacitance). The sign-off figures come
from a session that read the design as the sign-off run's timing script reads it (its cell, pad and SRAM views, its
database and SPEF, the project's functional constraints, propagated clocks, on-chip variation), with the input pins
listed, which the sign-off reports leave out. At each corner that session gave the 20 lines of the ``irq`` path in
the sign-off setup report, times and slews, and the ``irq`` slack and the worst setup and hold slack of the sign-off
timing report, to the last digit. The sign-off hold report lists only the five worst hold paths, which do not include
``irq``, so the hold figures of sign-off are that session's alone. Times in ns, groups of elements summed from the
reports' rounded delays, so a column may not add up in its last digit; the slew at the named pin is in brackets.

Setup (late clock and data, derate 1.05 on every cell and net delay in both reads, the board driver's included):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Element
     - slow, sign-off
     - slow, flat
     - typical, sign-off
     - typical, flat
     - fast, sign-off
     - fast, flat
   * - clock ``clk``: rise at 0, source latency 0, propagated
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - board driver ``sg13g2_buf_8`` on port ``clk``: delay (slew at the port)
     - 0.1520 (0.2056)
     - none: 0 (0)
     - 0.0967 (0.1319)
     - none: 0 (0)
     - 0.0623 (0.0851)
     - none: 0 (0)
   * - clock pad ``u_pad_clk``, pad to p2c (slew at its pad pin)
     - 0.1436 (0.2741)
     - 0.1390 (0)
     - 0.0898 (0.1759)
     - 0.0897 (0)
     - 0.0556 (0.1134)
     - 0.0554 (0)
   * - clock tree, p2c to the register's CLK: eight cells and their nets
     - 2.1885
     - 2.1795
     - 1.3618
     - 1.3600
     - 0.9091
     - 0.9083
   * - launch register clock arrival at CLK
     - 2.4841
     - 2.3185
     - 1.5484
     - 1.4497
     - 1.0270
     - 0.9637
   * - register CLK to Q
     - 0.4090
     - 0.4090
     - 0.2553
     - 0.2553
     - 0.1664
     - 0.1664
   * - six inverters and seven nets, Q to the pad's c2p
     - 0.5144
     - 0.5144
     - 0.3317
     - 0.3317
     - 0.2312
     - 0.2312
   * - output pad ``u_pad_irq``, c2p to pad (slew at ``irq``), into the board load of 10 pF
     - 4.4810 (3.7482)
     - 4.4810 (3.7482)
     - 2.7216 (2.4459)
     - 2.7216 (2.4459)
     - 1.9141 (1.7304)
     - 1.9141 (1.7304)
   * - arrival at ``irq``
     - 7.8884
     - 7.7228
     - 4.8571
     - 4.7584
     - 3.3388
     - 3.2755
   * - required: period 8.51, capture clock at the port 0, uncertainty -0.256, output delay 0
     - 8.2540
     - 8.2540
     - 8.2540
     - 8.2540
     - 8.2540
     - 8.2540
   * - slack
     - +0.3656
     - +0.5312
     - +3.3969
     - +3.4956
     - +4.9152
     - +4.9785

Hold (early clock and data, derate 0.95 on every cell and net delay in both reads):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Element
     - slow, sign-off
     - slow, flat
     - typical, sign-off
     - typical, flat
     - fast, sign-off
     - fast, flat
   * - board driver ``sg13g2_buf_8`` on port ``clk``: delay (slew at the port)
     - 0.1119 (0.1674)
     - none: 0 (0)
     - 0.0720 (0.1085)
     - none: 0 (0)
     - 0.0471 (0.0709)
     - none: 0 (0)
   * - clock pad ``u_pad_clk``, pad to p2c (slew at its pad pin)
     - 0.1296 (0.2232)
     - 0.1258 (0)
     - 0.0813 (0.1447)
     - 0.0811 (0)
     - 0.0503 (0.0945)
     - 0.0502 (0)
   * - clock tree, p2c to the register's CLK
     - 1.9793
     - 1.9719
     - 1.2318
     - 1.2304
     - 0.8225
     - 0.8219
   * - launch register clock arrival at CLK
     - 2.2207
     - 2.0977
     - 1.3851
     - 1.3117
     - 0.9197
     - 0.8720
   * - register CLK to Q
     - 0.3738
     - 0.3738
     - 0.2347
     - 0.2347
     - 0.1518
     - 0.1518
   * - six inverters and seven nets, Q to the pad's c2p
     - 0.4551
     - 0.4551
     - 0.2933
     - 0.2933
     - 0.2060
     - 0.2060
   * - output pad ``u_pad_irq``, c2p to pad (slew at ``irq``), into 10 pF
     - 3.8453 (3.5451)
     - 3.8453 (3.5451)
     - 2.1415 (2.2645)
     - 2.1415 (2.2645)
     - 1.4145 (1.6136)
     - 1.4145 (1.6136)
   * - arrival at ``irq``
     - 6.8950
     - 6.7720
     - 4.0545
     - 3.9811
     - 2.6921
     - 2.6443
   * - required: capture clock at the port 0, uncertainty +0.050, output delay 0
     - 0.0500
     - 0.0500
     - 0.0500
     - 0.0500
     - 0.0500
     - 0.0500
   * - slack
     - +6.8450
     - +6.7220
     - +4.0045
     - +3.9311
     - +2.6421
     - +2.5943

Every element from the register's clock pin onwards is the same in both reads, cell by cell and net by net, with
the same derate, capacitance and slew: the register, the inverters, the pad's load of 10 pF (10,000 fF in both), its
slew and its delay, the output delay, the uncertainty and the required time. The SPEF of each corner and the cell,
pad and SRAM views are the same files in both. The capacitance on the ``clk`` port net is the same (244.0 fF at slow
for setup); the sign-off database also counts the bond pad cell on that net, which the hand-off netlist leaves out,
so its fanout reads 2 against 1.

The element that differs is the clock source: the board driver on the clock input ``clk``. The project's constraints
put ``set_driving_cell -lib_cell sg13g2_buf_8`` on every input, and sign-off times it: at slow 0.152 ns into the clk
pad, with a slew of 0.21 ns at the port. The flat read left it out, so the clock arrived at the pad in zero time with
zero slew; the slower slew in sign-off also adds 5 ps in the clock pad and 9 ps in the first clock buffers. The launch
clock of ``irq`` therefore arrived 0.166 ns earlier at slow (0.1656 ns; the 0.165 ns of handoff-4 is the difference of
the rounded slacks), 0.099 ns at typical and 0.063 ns at fast, and since an output's required time has no clock tree
on the capture side, the whole of it went into the slack. On a path between two registers on the same clock edge the
driver lies on both clock branches and cancels. It does not cancel in full from a rising to a falling edge, where the
driver's and the pad's rise and fall delays differ: at fast the worst setup path, from
``u_core.u_track.u_table.dout_q[1]$_DFFE_PP_`` into the scan lockup latch ``scan_lockup_0_0`` on the falling edge,
read +3.912 ns flat against +3.943 ns in sign-off. The ports moved most: every output's setup slack read 0.159 to
0.166 ns high at slow and its hold 0.117 to 0.123 ns low. The inputs lost their own data driver too: their setup slack
read 0.06 to 0.07 ns high and their hold 0.01 to 0.04 ns high at slow, and that of ``rst_n`` and ``sync``, whose bound
ignores the clock latency, 0.16 and 0.18 ns high.

Why the flat read had no driver: the Liberty model's session leaves out ``set_driving_cell``, since the model must
leave the board's driver to its user, and the flat check read that session's constraints so that the model and the
flat netlist were timed alike. Both were then timed without the driver, agreed with each other, and the check
compared them with each other only, never with sign-off. It stood so since the first read-back (handoff-1).

The correction (flow/handoff_check_timing.tcl, flow/handoff.mk): the flat check reads the functional hand-off SDC,
the view that keeps the board drivers, and the board netlist of the Liberty model is timed with the same drivers on
its pins. A new step compares the flat netlist's setup and hold slack at every output that the functional mode times
(``irq``, ``olink_frame``, ``olink_data[15:0]``, ``spi_miso``) with the slack that the sign-off run reported for it:
the per-end lines of the timing report of the functional mode at each corner, in the run folder ``SIGNOFF_DIR``. A
difference of more than the tolerance (20 ps) fails, and so do a missing report, a report without its end line and an
output without its line on either side.

Figures of handoff-5 (after the correction), against signoff-12:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (ns)
     - slow
     - typical
     - fast
   * - ``irq`` setup: flat before, flat after, sign-off
     - +0.531, +0.366, +0.366
     - +3.496, +3.397, +3.397
     - +4.978, +4.915, +4.915
   * - ``irq`` hold: flat before, flat after, sign-off
     - +6.722, +6.845, +6.845
     - +3.931, +4.005, +4.005
     - +2.594, +2.642, +2.642
   * - worst setup and hold of the flat netlist after
     - +0.366, +0.234
     - +3.397, +0.153
     - +3.943, +0.091

The worst setup and hold of the flat netlist are now sign-off's at every corner, and each of the 38 comparisons of
each corner (19 outputs, setup and hold) differs from sign-off by less than 0.5 ps. The flat checks pass at all three
corners (42 findings each). The model checks still fail on the misses of handoff-4, with the board's driver on both
sides now: ``rst_n`` and ``sync`` setup 8 to 12 ns apart (``rst_n`` at slow: model -7.388 ns, flat +0.530 ns), and
``spi_csn`` hold 37 ps apart at slow (model +3.628, flat +3.665 ns) and 26 ps at typical (tolerance 20 ps). Every
other port of the models, ``irq`` among them, agrees with the flat netlist within 20 ps at every corner, so a user who
gives the model the board's driver gets sign-off's figure at ``irq``; without a driver the model gives the optimistic
figure as the old flat read did. ``make handoff-check`` fails on the three model checks and passes the other seven.

Checks seen to fail on bad input in handoff-5 (``make handoff-check-cases``, which passed): the two cases of
handoff-2, and four cases of the flat check at the slow corner. On the functional hand-off SDC without its 30
``set_driving_cell`` commands, the constraints that the flat check read up to handoff-4, it fails with "irq setup:
flat netlist 0.531 ns, sign-off 0.366 ns, difference +0.166 ns" (and the same at the other outputs, and the count of
drivers); on a sign-off report that is missing, cut off after half of its lines, or without its two lines at ``irq``,
it fails with that reason. The same check on the hand-off SDC and the whole report passes.

Read-back in handoff-6
----------------------

The flat netlist on the hand-off SPEF and SDC gives sign-off's worst setup and hold at each corner: +0.410 / +0.232 ns
at slow, +3.429 / +0.142 ns at typical, +3.935 / +0.090 ns at fast, and at every one of the 38 timed output checks it
equals signoff-13's slack to the picosecond (``irq`` setup +0.410, +3.429 and +4.939 ns, hold +6.827, +3.989 and
+2.627 ns at slow, typical and fast). The layout, SDC and flat checks pass (7 of 10 checks). The Liberty models miss
as in handoff-4 and handoff-5: ``rst_n`` and ``sync`` setup 8 to 12 ns apart from the flat netlist, and ``spi_csn``
hold 35 ps apart at slow (model +1.922 ns, flat +1.957 ns) and 24 ps at typical (+1.153 against +1.177 ns), against
the tolerance of 20 ps. The six broken inputs of ``make handoff-check-cases`` fail their checks. In the functional
mode the scan outputs are held low, so the flat read and sign-off time no path to them.

Release 2.0: the models at their cause
--------------------------------------

The three misses that every read-back from handoff-2 to handoff-6 showed were traced to their causes and fixed in the
model's generator (``flow/handoff_liberty.tcl``); the tolerance stays 20 ps and every port stays in the comparison.

- ``spi_csn`` hold (35 ps at slow, 24 ps at typical on release 1.1's layout). The hold check at ``spi_csn`` is the
  removal check of the SPI output shift register's reset, whose path passes the SPI reset gates (``nor2b``,
  ``a21oi``, ``nand2b``) with the same signal on two inputs. The model's session timed a gate's inputs as switching
  together, the layout tool's default, where the flow's timing and sign-off time them one by one (the timing
  agreement record gives the same cause for the flow). With the same input slews (0.12 ns at ``spi_csn`` and at
  ``spi_sclk``), the model's session read the removal path 38 ps faster than the flat netlist in OpenSTA: the
  ``nand2b`` output 40 ps against 67 ps, its slew 0.028 against 0.062 ns, and the buffer after it. The session now
  sets ``set_joint_inputs 0``. A second suspect was ruled out on the way: the pads measure slew from 10% to 90% and the
  model states 20% to 80%, but the model's tables take the port's slew in the model's own thresholds, as the board
  driver gives it, and OpenSTA converts it at the pad in both reads; a model restated in the pads' thresholds put
  every input setup at slow 31 to 33 ps off, so that change was not kept.
- ``rst_n`` and ``sync`` setup (8 to 12 ns apart). The constraints bound each asynchronous input's wire to its first
  synchronizer stage by ``set_max_delay -ignore_clock_latency`` and set no hold check; a Liberty model can only hold
  such a bound as a setup arc against a clock, with the clock latency in it, which is a check that the chip does not
  make. The model now has no timing group at these pins. The read-back checks, at each corner, that the model has
  none (in the Liberty text and on the board netlist, where no path from the pin is timed) and that the flat netlist
  meets the bound (the worst late path from the pin is the ``set_max_delay`` bound, slack at least 0). A model with a
  setup check at ``rst_n`` fails it (``make handoff-check-cases``: the slow model with a copy of another input's
  setup group against ``clk`` at ``rst_n``).
- The read-back did not confirm that the sign-off run that it compares with is of the same layout. The flat check now
  reads the run's ``report.json``, which records the sum of every input that the run read, and requires the sum of
  the final DEF to be the sum of the DEF that the hand-off views come from (``flow/handoff_check_run.py``). A report
  of another layout fails it: the run's report with the sum of the final DEF whose first placed component is moved by
  one site (``make handoff-check-cases``), and the small written cases of ``make handoff-check-run-cases``, which CI
  runs.

Figures of the release runs (handoff-7 on the one-lane chip against signoff-15; handoff-2l-2 on the two-lane chip
against signoff-2l-5; the development runs handoff-pre-1 and handoff-2l-pre-1 before the release commit gave the
same). All ten checks pass at each level; the flat check confirmed each sign-off run as of the same final DEF
(ee4a9fcf... and 2f0c6192...).

.. list-table::
   :header-rows: 1

   * - Figure
     - One lane (handoff-7)
     - Two lanes (handoff-2l-2)
   * - Flat netlist on the hand-off SDC, worst setup / hold, slow
     - +0.410 / +0.232 ns
     - +0.227 / +0.205 ns
   * - the same, typical
     - +3.429 / +0.142 ns
     - +3.273 / +0.150 ns
   * - the same, fast
     - +3.935 / +0.090 ns
     - +3.796 / +0.082 ns
   * - Largest difference, model against flat netlist, over 84 port slacks: slow / typical / fast
     - +0.010 / +0.004 / +0.001 ns
     - +0.015 / +0.012 / +0.007 ns (the largest at slow is ``spi_csn`` setup)
   * - ``rst_n`` bound met by, slow / typical / fast (flat netlist)
     - 0.680 / 3.661 / 5.346 ns
     - 0.544 / 3.579 / 5.256 ns
   * - ``sync`` bound met by, slow / typical / fast
     - 3.268 / 5.219 / 6.334 ns
     - 3.005 / 5.058 / 6.227 ns
   * - Timing groups at ``rst_n`` and ``sync`` in each model; timed paths from them on the board
     - 0; 0
     - 0; 0
   * - ``make handoff-check-cases``: broken inputs that failed their check
     - 8 of 8, and the flat check passed on the run's own reports
     - 8 of 8, likewise

``make handoff-check-cases`` at the release commit found no sign-off report unless ``SIGNOFF_DIR`` was given on the
command line: the cases' report path was set when ``flow/handoff.mk`` was read, before ``SIGNOFF_DIR`` was defined.
In handoff-7 and handoff-2l-2 it was given (``SIGNOFF_DIR=build/signoff/NAME``); the commit after the release sets the
path when it is used.

Not made or not checked
-----------------------

- No SPEF of a slow or fast extraction model: the flow has one rules file with one model; the corners' SPEFs scale its
  capacitance by sign-off's factors (see SPEF above).
- The Liberty models are of the functional mode only; shift and capture have SDC views but no models.
- The Liberty models give ``rst_n`` and ``sync`` no clock check and do not carry their bound (one core period from
  the pad to the first synchronizer stage, clock latency left out); the read-back checks the bound on the flat
  netlist, and the board requirements at these pins are in the integration notes.
- The Liberty models are written without the board's driver; a user must give the driver of each input, as the
  project's constraints do, or the model times the ports as the flat read did before handoff-5.
- The comparison with sign-off reads the run folder that ``SIGNOFF_DIR`` names (``make signoff``'s folder unless
  given). Up to handoff-6 it did not check that the sign-off run timed the same layout as the hand-off views; since
  release 2.0 it does, by the final DEF's sum.
- The comparison covers the outputs only: the sign-off report keeps a line for each path end, and the paths from an
  input end at registers, so an input's own slack is not in it. The inputs moved by the same cause (see above).

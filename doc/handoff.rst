Hand-off views
==============

``make handoff`` writes the views of the final layout into ``build/handoff/`` (never committed), from the layout
that the flow of the same checkout makes: ``build/flow/8_fill.odb``, ``build/flow/final/avs_chip.def``,
``avs_chip.v`` and ``avs_chip.gds``. If that layout is out of date, make rebuilds it first by the flow's own rules.
Each view kind has its own script in ``flow/``, and each corner and each mode runs in a layout-tool session of its
own (``LAYOUT`` in ``tools/flow.mk``). ``make handoff-check`` reads every view back; ``make handoff-check-cases``
shows that the checks fail on broken views. The figures below are from run **handoff-2**: ``make handoff
handoff-check FLOW=build/int2 THREADS=3`` at the commit that brought the SPEF and views of this page, on the layout of
run backend-12; run **handoff-1** (commit ad93803, layout of backend-9) is described where it differs. Run **handoff-3**, ``make -k
handoff handoff-check handoff-check-cases`` in the clean checkout of release 1.0 (commit e54044d) on the layout that its
``make signoff`` built, gave the same results, and both broken cases failed their checks. Run **handoff-4** is the layout of release 1.1 (commit e33ef64; ``make -k handoff
handoff-check handoff-check-cases FLOW=build/flow14 THREADS=4`` on the layout of backend-15, whose DEF and netlist the
release checkout's ``make signoff`` rebuilt byte for byte); its figures follow under "Read-back in handoff-4".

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
  model leaves out path exceptions with ``-through`` or ``-to``.

SDC
  Each mode's constraints as the flow's scenes read them on the final layout: after the tree (``clock_tree_built``),
  clocks propagated, every query resolved to the objects that it found in the final netlist (169, 162 and 161
  ``set_`` commands for func, shift and capture). They keep the board driver ``set_driving_cell -lib_cell
  sg13g2_buf_8``.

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
the model's constraints, with the board's driver, the flat netlist times at setup +0.347, +3.368 and +3.960 ns and hold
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

Checks seen to fail on bad input (``make handoff-check-cases``, ``tests/cases/handoff_cases.py``): the LEF without
the PIN block of ``irq`` makes the layout check exit 1 with "missing from the LEF: irq"; the slow model cut off after
1,454 of its 2,908 lines makes OpenSTA stop with a syntax error at line 1455. The target expects both failures and
passed in handoff-1.

Read-back in handoff-4
----------------------

The same ten checks, seven pass and three fail, as in handoff-2. The flat netlist on the model's constraints times at
setup +0.531, +3.496 and +3.912 ns and hold +0.234, +0.153 and +0.091 ns at slow, typical and fast. Hold at fast is
the sign-off command's figure for this layout (+0.091 ns, check-15); setup at slow is not: the flat read's worst is the
``irq`` output at +0.531 ns, which the sign-off command reads at +0.366 ns, with 4.495 ns of delay in the output pad
into the 10 pF board load (sign-off holds the load of the pad pins that face the board to the range of their delay
tables). The same difference stood at the ``irq`` output in release 1.0, where it was not the worst path: the flat read of
handoff-3 gave +0.674 ns against sign-off's +0.508 ns (signoff-8 and signoff-9). The cause of the 0.165 ns was not
worked out; the flat read-back's check compares the models with the flat netlist, not the flat netlist with
sign-off. The model misses are those of handoff-2: ``rst_n`` and ``sync`` setup 8 to 12 ns apart (``rst_n`` at
slow: model -7.342 ns, flat +0.694 ns), and ``spi_csn`` hold 41 ps apart at slow (model +3.637, flat +3.678 ns) and
25 ps at typical (tolerance 20 ps). Both broken cases failed their checks.

Not made or not checked
-----------------------

- No SPEF of a slow or fast extraction model: the flow has one rules file with one model; the corners' SPEFs scale its
  capacitance by sign-off's factors (see SPEF above).
- The Liberty models are of the functional mode only; shift and capture have SDC views but no models.
- The Liberty models do not carry the bound of ``rst_n`` and ``sync`` (see Read-back).

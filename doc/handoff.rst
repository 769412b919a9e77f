Hand-off views
==============

``make handoff`` writes the views of the final layout into ``build/handoff/`` (never committed), from the layout
that the flow of the same checkout makes: ``build/flow/8_fill.odb``, ``build/flow/final/avs_chip.def``,
``avs_chip.v`` and ``avs_chip.gds``. If that layout is out of date, make rebuilds it first by the flow's own rules.
Each view kind has its own script in ``flow/``, and each corner and each mode runs in a layout-tool session of its
own (``LAYOUT`` in ``tools/flow.mk``). ``make handoff-check`` reads every view back; ``make handoff-check-cases``
shows that the checks fail on broken views. All figures below are from run **handoff-1**: ``make handoff
handoff-check handoff-check-cases THREADS=3`` at commit ad93803, on the layout of run backend-9 (the layout that
signoff-6 judged; its DEF has the SHA-256 that signoff-6 recorded).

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
   * - SPEF, one extraction per corner
     - ``avs_chip_slow_1p08V_125C.spef``, ``avs_chip_typ_1p20V_25C.spef``, ``avs_chip_fast_1p32V_m40C.spef``
     - ``flow/handoff_spef.tcl`` with ``HANDOFF_CORNER`` (``extract_parasitics``, ``write_spef``)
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
  The flow platform has one rules file for extraction (the one that the flow's own extraction uses), and it holds one
  model and names no corner or temperature. Each corner's SPEF comes from an extraction of its own with that one model,
  so **none of the three is a slow or a fast extraction: all three describe the same nominal wires**. In handoff-1 the
  three files give every one of the 43,961 nets the same total capacitance (compared net by net; this comparison is
  not part of ``handoff-check``), and differ only in the last digits of 150 of 2.28 million lines, as two extractions
  of the same layout do. The sign-off command's own timing, by its help text, takes max RC at slow and min RC at fast,
  about 11% from nominal; the hand-off SPEFs and the models made from them do not.

  The extraction session reads the corner's Liberty views first, as the flow's extraction does. Without them the
  same extraction gave each bond pad's net 0.39 pF in place of 1.62 pF; the flow's SPEF of the routed layout
  (``7_3_eco.spef``) has the 1.62 pF, and the hand-off SPEF agrees with it (41 nets differ, by at most 0.1 fF).

  The SPEF names each bond pad as a node of its port's net. The netlists leave the bond pads out, so a timer that
  reads the SPEF with the netlist warns about 53 instances it cannot find and drops those nodes' capacitance (0.31 pF
  on an input's net, 0.49 pF on an output's).

Liberty models
  Cell ``avs_chip`` in library ``avs_chip_CORNER``, of the functional mode. Each is written in a session that reads
  only that corner's views: the kit's standard cells, the pad library that the sign-off configuration names for the
  corner (``sg13g2_io_slow_1p08V_3p0V_125C``, ``sg13g2_io_typ_1p2V_3p3V_25C``, ``sg13g2_io_fast_1p32V_3p6V_m40C``) and
  the SRAMs' views (the kit has the SRAMs' fast view at -55 C only: ``fast_1p32V_m55C`` stands in at the fast corner,
  as in the flow's scenes). The session reads the corner's hand-off SPEF and the functional constraints without their
  one ``set_driving_cell`` command, propagates the clocks and writes the model. Worst slack in those sessions: setup
  +0.091, +3.171 and +3.773 ns, hold +0.204, +0.153 and +0.088 ns at slow, typical and fast. The tool warns that the
  model leaves out path exceptions with ``-through`` or ``-to``.

SDC
  Each mode's constraints as the flow's scenes read them on the final layout: after the tree (``clock_tree_built``),
  clocks propagated, every query resolved to the objects that it found in the final netlist (169, 162 and 161
  ``set_`` commands for func, shift and capture). They keep the board driver ``set_driving_cell -lib_cell
  sg13g2_buf_8``.

Read-back in handoff-1
----------------------

``make handoff-check`` runs ten checks, each with its log in ``build/handoff/work/logs/check_NAME.log``. Seven pass and
three fail, so the target fails.

Layout (``flow/handoff_check_layout.py`` in KLayout's Python): passes, 19 of 19 findings. KLayout's LEF reader reads
one macro, ``avs_chip``, whose outline is the DEF's die; its 57 pins are the DEF's 57 ports with the same layer and
rectangle, each on a bond pad of the DEF; the 53 netlist ports and the four supplies of the supply netlist are all
pins, with the netlist's directions. The GDS has the final GDS's SHA-256, one top cell ``avs_chip`` whose extent is
the die, a seal ring at 32.2 um inside the die edge, fill on every metal layer (97,853 shapes on Metal1 to 268,543 on
Metal5), all of each metal layer inside the LEF's obstruction of that layer, and a text of each pin's name on its
layer inside each of the 71 pin rectangles.

SDC (``flow/handoff_check_sdc.tcl`` in the layout tool, on the final database with the slow SPEF): passes for all
three modes. The hand-off SDC and the project's constraints, read as the flow reads them, give the same worst slack:
func setup -1.010 ns and hold +0.204 ns, shift and capture setup +16.657 ns and hold +0.303 ns. The func setup figure
counts the board driver into the 1.62 pF bond pad nets of this extraction; signoff-6, with its own extraction, gave
+0.169 ns for func at slow. That difference was not traced further here.

Netlist and SPEF (``flow/handoff_check_timing.tcl`` in OpenSTA, ``HANDOFF_CHECK=flat``): passes at all three
corners. The netlist links with the corner's views (43,542 cells, 53 ports), the SPEF leaves no driver unannotated
or partly annotated, and OpenSTA warns only about the 53 bond pads that the netlist lacks. On the model's
constraints the flat netlist times at setup +0.180, +3.229 and +3.816 ns and hold +0.204, +0.153 and +0.088 ns at
slow, typical and fast.

Liberty models (``HANDOFF_CHECK=model``): **fail** at all three corners. Each model reads, and a board netlist of one
``avs_chip`` links to its 53 pins. Its 86 port slacks (setup and hold of every timed input and output) were compared
with the flat netlist's, with a tolerance of 0.020 ns:

- the link, SPI and scan inputs agree within 0.020 ns, but for ``spi_csn`` hold at slow (model +4.019 ns, flat
  +4.048 ns);
- all 19 timed outputs (``olink_frame``, ``olink_data``, ``spi_miso``, ``irq``) differ by 0.04 to 0.10 ns, the model
  being tighter on setup and looser on hold at each (``irq`` setup at slow: model +0.083 ns, flat +0.180 ns). The
  sign and size fit the 0.49 pF of each output's bond pad that the flat read of the SPEF drops (see SPEF above);
  that cause was not confirmed by a separate run;
- ``rst_n`` and ``sync`` setup differ by 8 to 12 ns (``rst_n`` at slow: model -7.683 ns, flat +0.634 ns). The
  constraints bound these asynchronous inputs by ``set_max_delay -ignore_clock_latency``; the model holds them as
  setup arcs against a clock, which does not carry that bound.

These are listed misses of the hand-off views, not of the layout. A user of the models should time ``rst_n`` and
``sync`` from the netlist, not from the model.

Checks seen to fail on bad input (``make handoff-check-cases``, ``tests/cases/handoff_cases.py``): the LEF without
the PIN block of ``irq`` makes the layout check exit 1 with "missing from the LEF: irq"; the slow model cut off after
1,454 of its 2,908 lines makes OpenSTA stop with a syntax error at line 1455. The target expects both failures and
passed in handoff-1.

Not made or not checked
-----------------------

- No SPEF for a slow or fast wire corner: the flow has one rules file with one model (see SPEF above).
- The Liberty models are of the functional mode only; shift and capture have SDC views but no models.
- The three SPEFs' equality was measured once, outside ``handoff-check``.
- The SPEF names the bond pads, which the netlists leave out (see SPEF above); no SPEF without them is written.

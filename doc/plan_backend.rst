Back end
--------

The stages after detailed placement stitch the scan chains, build the clock trees, repair timing in every mode and
corner, route, repair again on extracted wires, fill the rows and write the final DEF and the chip's GDS with seal
ring and density fill. Each stage is one script with its own checkpoint under the flow's build folder, run by make
(``make final``); the GDS steps run in KLayout's Python.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Checkpoint
   * - Scan chains
     - ``flow/scan_stitch.tcl``
     - ``6_1_scan.odb``, chain record and shift order in ``reports/``
   * - Clock trees
     - ``flow/cts.tcl``
     - ``6_2_cts.odb``, latency record in ``reports/clock_tree.txt``
   * - Repair behind the trees
     - ``flow/cts_repair.tcl``
     - ``6_3_cts_repair.odb``
   * - Global route and antenna diodes
     - ``flow/global_route.tcl``
     - ``7_1_global_route.odb``, congestion reports
   * - Detailed route
     - ``flow/detail_route.tcl``
     - ``7_2_detail_route.odb`` and its SPEF
   * - ECO rounds
     - ``flow/eco.tcl``
     - ``7_3_eco.odb`` and its SPEF
   * - Filler cells, final DEF and netlist
     - ``flow/fill_cells.tcl``
     - ``8_fill.odb``, ``final/avs_chip.def``, ``final/avs_chip.v``
   * - GDS merge, seal ring, density fill
     - ``flow/gds.py``, ``flow/seal_ring.py``, ``flow/metal_fill.py``
     - ``9_1_merged.gds``, ``9_2_seal.gds``, ``final/avs_chip.gds``

Timing is read in one scene for each mode (functional, shift, capture) and each of the slow and fast corners, with
the constraints of every mode read again once the trees stand and every clock propagated. After routing the
extracted parasitics are written as SPEF and read back, so each scene times them with its own corner's views. Timing
uses the views that sign-off reads (the flow platform's Liberty of cells and macros, the kit's of the pads), and the
routed stages extract as sign-off does (``flow/extract.tcl``: OpenROAD's extraction of the DEF with the technology's
via resistance, pad nets left to their pin capacitance, each corner's capacitance factor at ``read_spef -corner``), so
the ECO stage repairs on the figures that sign-off judges: on backend-12 the flow's ECO stage and sign-off both read
+0.347 ns of worst setup (runs/timing_agreement.rst for the end-by-end comparison).

Scan chains
~~~~~~~~~~~

The 6,577 scan flops form four chains from ``scan_in[i]`` to ``scan_out[i]``, each within one flop of the same
length. The die is cut into four strips of equal flop count from west to east, in the order of the scan_in pads.
Within a strip a chain runs up and down columns of about 60 um, an even number of them, so it starts and ends at the
south edge where the scan pads stand. The stages of each synchronizer stay together in their own order, so a first
stage feeds only its second stage, scan input included, and no chain ends on a first stage. The netlist writes the
stages' names escaped (``stage_q\[0\]``), which the grouping's pattern does not take, so each stage stands as a unit of
its own and a chain may run from a first stage to a flop of the same tree. A first stage that would stand just before
a change of tree, where the lockup latch would take its output, moves to just before the next unit of its own tree
in the chain: one move on the two-lane chip (``u_link_tx.u_sync_sync``, run signoff-2l-1), none on the one-lane
chip.

The link and SPI trees are small, and each goes whole into the strip that holds its median register, as one run of
the chain. Where the chain passes between trees, a lockup latch (``sg13g2_dllrq_1``, RESET_B tied high) clocked by
the launching register's clock holds the bit through the next rising edge. A run of another tree is never first or
last in a chain, because the scan pads are timed against clk. Each ``scan_out`` pad passes its chain only in test
mode and is held low otherwise, so that it does not follow the chain's last flop into its 10 pF board load in the
functional mode. The RTL writes this as ``scan_out = scan_chain_end & {4{test_mode}}`` in ``avs_core``, with the chain
ends low until the layout, so synthesis leaves the outputs tied low; the stitch places the gate itself, one
``sg13g2_and2_1`` a chain (``scan_out_hold_i``, at the point of the core nearest to its pad), on the chain's last flop
and the ``test_mode`` pad's net, and drives the pad from it. The tie that held the pads low is then removed. The scan enable reaches its 6,666 pins through its own tree of buffers and
inverters with a fanout of at most 8.

.. list-table:: Chains of run backend-4
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Wire (Manhattan estimate)
   * - 0
     - 1,645
     - 0
     - 46.8 mm
   * - 1
     - 1,644
     - 2 (link tree)
     - 72.5 mm
   * - 2
     - 1,644
     - 2 (SPI tree)
     - 43.5 mm
   * - 3
     - 1,644
     - 0
     - 48.5 mm

Clock trees
~~~~~~~~~~~

The core tree starts at the clk pad. The root gates of the clock control unit and the cells of their enables, back
to the enable flops, are placed in one cluster at the row point nearest the pad, together with the always-on group:
every register (and every register-level gate) that the clk pad clocks without a root gate. The cluster is held in
place while the trees are built. The link clock's test mux, root gate and always-on link registers stand at the
link_clk pad on the west side, the SPI test mux at the spi_sclk pad on the north side. Each register-level gate that
synthesis inferred is placed in the middle of its registers. The lane band regions are removed before the tree,
because the router keeps cells that are not members out of them, which kept clock buffers away from the lane's
registers. The tree builder clusters at most 8 sinks under each leaf buffer (the kit's fanout limit) within 60 um.

Balanced as one tree, the part of the core tree that runs on every edge would hold about 40 buffers: the tree
builder delays the always-on registers and the early root gates to the latency of the gated trees with chains of
buffers up to ``sg13g2_buf_16``. After the tree is built, that part is rebuilt:

- the root gates hang on buffers of at most 8 gates each at the pad;
- each root gate's former delay is rebuilt behind the gate, as one ``sg13g2_buf_8`` that takes the gate's load and
  ``sg13g2_buf_2`` cells between the gate and it, until the registers behind the gate are within 0.05 ns of the
  latency that the builder balanced, so the gated trees keep their balance and their delay runs only with their unit;
- the always-on group takes a tree of its own: its pins, taken from west to east, in at most 8 groups of at most 8,
  each behind one ``sg13g2_buf_2`` at the middle of its pins, under one root buffer, and a chain of delay cells at
  that root (``sg13g2_dlygate4sd3_1``, then ``sg13g2_buf_1``) that brings the group's own registers (those on its
  leaf buffers, ``irq`` among them) to 0.25 ns before the mean latency of the gated registers: sign-off holds
  registers at ports within 0.5 ns of that mean in the functional mode, and the ``irq`` output and the reset release
  paths that the group launches lose setup as the group comes later. The registers behind the group's own
  register-level gates are left out of that measure, since their branches come later by the gate and its tree; with
  the link-domain synchronizers behind such a gate, a measure over both left ``irq`` 0.63 ns before the mean in the
  sign-off check of backend-13, and a chain to the mean itself left the ``irq`` output +0.199 ns (backend-14).

The synchronizers behind a gate of their own on the free clock (a gate whose registers are all stages of the
``sync_2ff`` wrapper) stand in the cluster at the pad with the always-on group, as they did on the free clock, so that
their branch stays short.

.. list-table:: Clock latency, slow corner, functional mode, estimated wires (run backend-9)
   :header-rows: 1

   * - Branch
     - Clock pins
     - Latency (ns)
   * - Core tree behind the unit root gates
     - 5,837
     - 2.51 to 2.85
   * - Always-on group of clk
     - 57
     - 2.65 to 2.70
   * - Register-level gates of the always-on group (reset and interrupt units)
     - 16
     - 3.12 to 3.48
   * - Link tree
     - 584
     - 1.83 to 2.06
   * - SPI tree
     - 91
     - 1.07 to 1.22

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

``make clock-tree-report CLOCK_RUN=NAME`` reports the trees of the routed, extracted layout. For each mode and each
corner, one session of the layout tool (``flow/clock_tree_report.tcl``) reads the final database, that corner's
Liberty views of cells, pads and SRAMs (the views that the flow's timing reads), the mode's constraints with every
clock propagated, and the corner's hand-off SPEF, which is extracted as sign-off extracts. Only one corner is loaded
in a session, since with several corners loaded a generated clock's latency mixes them. The script finds each
clock's network by query, from the clock's source forward through every cell at whose output the same clock arrives,
so each mode gives the tree that its timing sees: in the functional mode the test clock gate is shut and the link and
SPI trees hang on their own pads; in the shift and capture modes clk reaches them through the test clock gate and the
test clock muxes. A sink is an input pin whose Liberty port is a register clock: flops, lockup latches and SRAM clock
pins. The sinks of each clock are taken by branch: the always-on group (no gate on the path), the register-level gates
of the always-on group (a first gate that is not one of the clock control unit's root gates), each unit root gate with
everything behind it, and the register-level gates behind the unit root gates; a tree behind a test clock mux is given
apart. For each branch the session writes:

- the insertion delay: the arrival of the rising transition at each sink pin, in late timing with the mode's derates,
  counted from the clock edge at the clock's port (the board net and the pad included), as the earliest, the latest
  and the mean over the branch's sinks;
- the skew: the latest insertion delay less the earliest over the branch's sinks, a spread of arrivals and not the
  skew of a timed path, also given over the flops and latches alone where the branch holds SRAM clock pins;
- the largest slew on the network from the pad's output to the branch's sinks, and the largest at the sinks;
- the buffers, inverters, delay cells and clock gates that serve the branch alone, by type.

``flow/clock_tree_table.py`` reads the nine reports and writes them as the run record "Clock trees of the routed
layout". The session fails, and writes no report, where a register clock pin of the layout is reached by no clock of
the mode, a sink is reached by more than one clock or path, a clock reaches no sink, a clock net with routed wires has
no parasitics in the SPEF or only a part of them, or a cell on a clock network has outputs and no timing view. The
table script fails where a mode, corner or clock of the sign-off configuration is missing, a report names another
mode or corner than its file, a report is cut short, lacks a record or holds a figure that does not parse, or the
branches, their sink counts or their cells differ between the corners of one mode.

``make clock-tree-report-cases`` requires each of these to fail with its reason on a broken input made from the good
one. From the good reports it makes nine broken sets (a corner missing, a clock missing, a figure that reads 'n/a', a
report cut halfway, a record taken out, a report that names another corner, five register clock pins that no clock
reaches, a branch with one sink fewer and one with one cell more at another corner) and requires the table script to
pass the good set. From the layout it makes a copy whose clock is cut at the output of the first unit root gate by
name (``u_gate_capture``, 212 register clock pins), a SPEF without the parasitics of the net that the cut takes, the
functional constraints with a second clock on the clk port and with a clock on the sync port, and the corner's views
without the SRAMs'. On the reports and the layout of run clock-1 every case failed with its reason. The first try of
the cut layout ended in a Tcl error on a pin that no net connects, not in the reason; the case target failed on it,
and the script now takes such a pin as unconnected. A copy of the table script that accepted a report without its end
record made the case target fail as well: the report cut halfway still failed, on a missing check record, but not
with its reason. The guards against a
sink without an arrival or with a clock other than the one traced, against a parasitic annotation report whose lists
and counts disagree, and against constraints without a clock or a clock without a source were given no broken input.

Run clock-2 is the layout of release 1.1 (commit e33ef64, the same DEF as backend-15): 6,606 register clock pins in the
functional mode, 5,930 of them on clk, 585 on link_clk and 91 on spi_sclk. The figures below are quoted from the run
record runs/clock_trees.rst, which gives every branch, the shift and capture modes and the cells by type. The same
report of release 1.0's layout (run clock-1) had the always-on group at 2.251 to 2.338 ns and its register-level
gates' registers at 2.513 to 3.086 ns (slow corner).

.. list-table:: Insertion delay and skew (ns), functional mode, late timing with the mode's derates (run clock-2)
   :header-rows: 1

   * - Clock and branch
     - Sinks
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - clk, every sink
     - 5,930
     - 2.100 to 3.327, skew 1.228 (0.881 without SRAM pins)
     - 1.305 to 2.076, skew 0.771 (0.529)
     - 0.864 to 1.369, skew 0.505 (0.343)
   * - clk, always-on group
     - 11
     - 2.483 to 2.515, skew 0.033
     - 1.547 to 1.570, skew 0.024
     - 1.025 to 1.042, skew 0.017
   * - clk, register-level gates of the always-on group (the 28 flops of the link-domain synchronizers among them, at 3.029 to
       3.041 ns)
     - 65
     - 2.743 to 3.327, skew 0.584
     - 1.710 to 2.076, skew 0.366
     - 1.128 to 1.369, skew 0.240
   * - clk, behind the unit root gates
     - 5,854
     - 2.100 to 2.886, skew 0.787 (0.440 without SRAM pins)
     - 1.305 to 1.798, skew 0.493 (0.235)
     - 0.864 to 1.187, skew 0.324 (0.136)
   * - link_clk, every sink
     - 585
     - 1.648 to 1.818, skew 0.169
     - 1.039 to 1.144, skew 0.105
     - 0.690 to 0.760, skew 0.071
   * - spi_sclk, every sink
     - 91
     - 0.968 to 1.130, skew 0.162
     - 0.631 to 0.724, skew 0.093
     - 0.437 to 0.493, skew 0.055

The largest slew on clk's network is 0.215 ns at the slow corner, 0.135 ns at the typical and 0.089 ns at the fast; at
a sink it is 0.173, 0.113 and 0.075 ns, in the always-on group.

What the trees of run clock-1 (release 1.0) showed, the layout left as it was; release 1.1 (clock-2) sets the always-on
group 0.25 ns before the gated mean on purpose and measures it on the group's own registers, which answers the
second point:

- The register-level gates of the always-on group put their 37 registers after every other register of clk: 2.513 to
  3.086 ns at the slow corner, up to 0.48 ns after the latest register behind the unit root gates (2.602 ns) and
  0.75 ns after the latest register of the always-on group itself (2.338 ns). The latest are the event counters behind
  ``u_core.u_regs.u_event_gate`` (3.026 to 3.086 ns) and the interrupt unit's registers behind its two inferred gates
  (3.016 and 3.072 ns); the enable flops of the root gates, behind ``u_core.u_clocks.u_enable_gate``, are at 2.88 ns.
- The always-on group arrives before the gated registers: its mean is 2.288 ns at the slow corner against 2.432 ns
  behind the unit root gates (0.14 ns; 0.12 ns at the typical corner, 0.10 ns at the fast). The tree stage's own
  latency record of the same build (run signoff-9), on estimated wires, had it at 2.466 ns against 2.446 ns.
- The 13 SRAM clock pins arrive at 1.845 to 2.008 ns at the slow corner, 0.30 to 0.50 ns before the earliest flop of
  their branch, which widens the spread over all of clk's sinks from 0.835 ns to 1.241 ns.
- The largest slew on the network is on the always-on group's root net: the last cell of its delay chain, an
  ``sg13g2_buf_1``, drives the group's six leaf buffers.
- One clock buffer, ``clkbuf_leaf_0__0819_`` (``sg13g2_buf_4``), drives only the BIST clock pin of the track table's
  SRAM. The 13 SRAM BIST clock pins on clk's network have no register check in the SRAM views, so no path is timed
  at them.
- In the shift and capture modes the link tree's registers arrive at 2.462 to 2.660 ns and the SPI tree's at 2.378 to
  2.494 ns at the slow corner, within the spread of the core tree's registers.

A reading by OpenSTA 3.1 of the final netlist with the same views, SPEF and constraints (functional mode, slow
corner), run by hand and not part of the target, gave the same arrivals within 1 ps at five clk pins, and 4 and 9 ps
later at an spi_sclk and a link_clk pin; the link difference appears at the output of the link root gate. The report
is not part of ``make ci``, which builds no routed layout. Both runs are in the run table.

Repair
~~~~~~

Behind the trees the repair fixes slew, capacitance and fanout, then setup with 0.1 ns in hand and hold at the fast
corner of every mode, shift included, with 0.1 ns in hand, since routing and extraction take part of it. The same repair
runs again on the global routes, and the ECO stage repairs on extracted wires in rounds of incremental routing, with
0.05 ns in hand. A round whose repairs change no cell, or after which no worst slack moved, ends the stage.

Routing
~~~~~~~

Signals and clocks use Metal2 to Metal5; TopMetal1 and TopMetal2 carry the grid alone. Global routing holds back 40%
of Metal2, 30% of Metal3 and 5% of Metal4 and Metal5 for the detailed router. Antenna diodes are added on the global
routes with 30% kept below each ratio, and after detailed routing a net that still breaks a ratio gets a diode and is
routed again.

Fill and GDS
~~~~~~~~~~~~

The rows are closed with plain fill cells; the kit's decap cells break the Metal1 spacing rule next to routed wires.
The GDS merges the kit's cell, pad, bond pad and SRAM layouts under the DEF, and the kit's seal ring generator draws
the ring round the die. Density fill is added in 400 um tiles inside the seal ring with the kit's fill layers and
distances. Activ and GatPoly fill stay out of every cell, Metal1 fill out of every cell but the filler cells, where a
bar fits between the rails, and Metal2 to Metal4 fill out of the SRAMs and pads. Fill above Metal4 enters the I/O
fillers and corners only where it keeps its distance from the pad ring's supply rings, which run through them on
Metal3 to TopMetal2: the extraction joins fill to the metal of its layer, so fill that touched two rings would join
their supplies. Besides the large squares, Metal2 to Metal5 fill adds 1.2 um squares between routed wires, and Metal2
and Metal3 fill keeps 0.5 um from its own layer; in run backend-5 every 800 um window then held at least the kit's 25%
on those layers, the macros' surroundings included. Each fill pattern of a tile keeps 0.6 um from the fill already
placed within 10 um of the tile, that of the neighbouring tiles included, since small boxes of two tiles once met
0.13 um apart across a tile edge (M2Fil.b). No fill below TopMetal1 enters the keep-out. TopMetal2 fill keeps
5 um from TopMetal2. After the tiles, every window of the density rules on Metal2 to Metal5 (800 um squares stepped by
400 um, the last row and column flush with the die's top and right edges) that holds under 25.5% gets a finer fill
of 1.0 um squares at 1.42 um, 0.42 um from the layer's shapes and other fill, where it has room. On the two-lane chip
the logic in the middle of the core left Metal4 at 24.87% in one window (the DRC miss of run signoff-2l-2); the finer
fill takes its Metal3 and Metal4 to 27.2% and 27.1% (backend-2l-4). No window of the one-lane chip is under 25.5%.

.. list-table:: Global density with fill, over the seal ring's area (run backend-5, measured by ``flow/metal_fill.py``)
   :header-rows: 1

   * - Layer
     - Density (%)
     - Kit's global range (%)
   * - Activ
     - 37.2
     - 35 to 55
   * - GatPoly
     - 19.3
     - at least 15
   * - Metal1
     - 40.6
     - 35 to 60
   * - Metal2
     - 38.8
     - 35 to 60
   * - Metal3, Metal4, Metal5
     - 46.4, 47.2, 48.6
     - 35 to 60
   * - TopMetal1, TopMetal2
     - 45.3, 41.7
     - 25 to 70

The kit's density deck, with its 800 um window rules, found no marker on the final GDS of run backend-5 (run record
"Layout checks of the first whole sign-off").

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

``make check-tm2`` holds the final GDS to the kit's TM2.bR: two TopMetal2 shapes stand at least 5 um apart where one
is wider than 5 um and they run side by side over more than 50 um, supply straps, rings and fill included. The check
exits non-zero where the rule is broken. ``make check-tm2-cases`` writes two small layouts with
``tests/cases/tm2_cases.py`` and requires the check to fail the one that breaks the rule (twice: a narrow line and a
second wide line) and to pass the one with the cases just inside it. Run backend-4 found no such place among 29,508
TopMetal2 polygons.

Clock-path slew
~~~~~~~~~~~~~~~

The constraints set no slew limit on clock paths (``set_max_transition -clock_path``), so the project has no clock
slew check of its own; the sign-off command's limit of 150 ps at register clock pins at the typical corner applies.

The functional ECO of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 adds the test-mode path of the SRAM wrappers (Production test: Release 2.2) to each level's released
routed layout, which ``make final`` still rebuilds byte for byte from the frozen RTL and scripts. ``make eco``
(``flow/eco1.mk``) applies the patch ``eco/eco1.patch`` to a copy of the RTL, synthesizes the copy with the release's
synthesis script, and writes the edits with ``flow/functional_eco_cones.py``: for every register that the patch changes (the
read-data registers, by name) the fan-in cone of its ``D`` pin and of its register clock gate's enable is copied from
the synthesized netlist. A cone ends at a net that both netlists share by a pin: a macro's input pin (so that a tap
sits after the hold delay cells), a register's output, the ``test_mode`` pad's output, and the register's present
``D`` net where the macro's output reaches it through the buffers that the release's repairs added. Buffers of the
synthesized netlist are passed through and every other gate is copied once for each wrapper that uses it, so that
two macros that synthesis feeds from one bus each get taps at their own pins. A register that synthesis clocks from its
unit's root gate carries its load condition in its ``D`` cone, and keeps the register clock gate it has in the layout.

``flow/functional_eco.tcl`` carries the edits out on ``8_fill.odb``: the filler cells are taken out, each new cell starts at the
place of the register or clock gate it serves, and detailed placement legalizes the new cells with every released cell
locked. The released cells are also held against resizing and removal through the repairs, so repair can only add
buffers and size the new cells. A released buffer left without a load is removed. Every net whose pins changed loses
its wires and is routed again with the new nets, and the antenna checks and one repair round on the extracted wires
follow, as in the release's stages. The release's fill stage and GDS scripts then write the final DEF, netlist and
GDS under ``eco1/final``. The change report is ``eco1/reports/eco1_changes.txt``.

.. list-table::
   :header-rows: 1

   * - ECO of release 2.2 (make eco)
     - one lane
     - two lanes
   * - read-data registers changed
     - 432
     - 560
   * - register clock gates given the new enable
     - 80
     - 104
   * - cells copied from synthesis
     - 976
     - 1,262
   * - cells added, with repair's buffers and diodes
     - 1,156
     - 1,489
   * - released cells removed (buffers left without a load)
     - 6
     - 8
   * - released cells moved or resized
     - 0
     - 0
   * - nets routed again
     - 2,043
     - 2,590
   * - flow timing after the ECO, func setup at slow / hold at fast
     - +0.405 / +0.091 ns
     - +0.226 / +0.086 ns
   * - the same on the released layout
     - +0.410 / +0.090 ns
     - +0.226 / +0.083 ns

The functional ECO of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 mends two faults at the ports in each level's layout of release 2.2, which ``make eco`` still rebuilds
byte for byte: the staged lane settings are applied also while no tick runs and every lane is idle (``tick_seq``,
``reg_file``), and a ``sync`` that is high at the release of the link domain is no rising edge (``link_tx``,
``clock_ctrl``). ``make eco2`` (``flow/eco2.mk``) applies ``eco/eco1.patch`` and then ``eco/eco2.patch`` to a copy of
the RTL, synthesizes it with the release's synthesis script, and writes the edits with
``flow/functional_eco_cones.py`` as release 2.2 did, against release 2.2's final netlist: the registers in effect of
the lane settings and their pending flag, and the last ``sync`` level, get the cones of their ``D`` pins and of their
register clock gates' enables; the two stages of the ``sync`` synchronizer get the cone of their reset pins, a tie cell
beside them. The registers in effect sit behind 38 register clock gates, which take the new enable. The pending flag
is clocked from the register file's root gate, which also clocks registers outside the change, so that gate keeps its
enable and the flag holds its value in its ``D`` cone; the last ``sync`` level is on the free link clock and takes its
``D`` cone alone. ``flow/functional_eco.tcl`` carries
the edits out on release 2.2's ``eco1/8_fill.odb`` as in release 2.2, and the release's fill stage and GDS scripts
write the final DEF, netlist and GDS under ``eco2/final``. The change report is ``eco2/reports/eco2_changes.txt``. The
ECO adds no flip-flop and no clock gate, so the scan chains and clock trees are release 2.1's.

``make eco2-equivalence`` proves the final netlist equal to the patched RTL with ``scan_en`` held at 0 and the scan
outputs taken off both sides (the RTL holds them at 0, and the stitched chains drive them in test mode), with the
equivalence checker and the settings of the flow's own check of its netlist; ``make eco2-equivalence-bad`` gives the
same check release 2.2's final netlist, which lacks the mends, and passes only on a difference found.

.. list-table::
   :header-rows: 1

   * - ECO of release 2.3 (make eco2)
     - one lane
     - two lanes
   * - registers changed (lane settings in effect and their pending flag; last ``sync`` level)
     - 226
     - 226
   * - registers given a new reset pin (the ``sync`` synchronizer)
     - 2
     - 2
   * - register clock gates given a new enable
     - 38
     - 38
   * - cells copied from synthesis
     - 45
     - 48
   * - cells added, with repair's buffers
     - 56
     - 62
   * - released cells removed (the old logic of the changed pins and its buffers)
     - 17
     - 13
   * - released cells moved or resized
     - 0
     - 0
   * - nets routed again
     - 122
     - 132
   * - flow timing after the ECO, func setup at slow / hold at fast
     - +0.405 / +0.091 ns
     - +0.225 / +0.086 ns
   * - the same on release 2.2's layout
     - +0.405 / +0.091 ns
     - +0.226 / +0.086 ns

The figures are those of the builds eco2-1 and eco2-2l-1 (the run table).

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run backend-4, sign-off slack)
     - Reason
   * - Functional setup from scan_in to the first register of each chain
     - -1.52 ns
     - The functional input delay of 8.0 ns and the shift mode's hold delay at the same register cannot both be met.
   * - Functional setup at the scan input behind each lockup latch
     - -5.40 ns
     - The timer checks these scan inputs against their own, asynchronous clock although scan enable is held low;
       the functional constraints need a bound for them.
   * - Output pad pins over their slew and capacitance limits
     - 23 pins
     - The 10 pF board load lies above the pads' Liberty limits; the pins need to be listed as macro pins.
   * - irq output in the flow's own extraction
     - -0.41 ns
     - The flow's extraction put 1.9 pF on the clk port net; the sign-off command's timing met the path. Closed:
       the flow now extracts as sign-off does (runs/timing_agreement.rst).

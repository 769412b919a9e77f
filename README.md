# Monsoon-AVS

Monsoon-AVS is a 16-axis adaptive vibration suppression controller for servo drives, built in IHP SG13G2 for a
117.5 MHz core clock. On every sample tick (up to 100 kHz) an input link delivers one velocity error per axis; each
axis passes eight cascaded adaptive notch sections, and the filtered commands leave on an output link at the drive's
sample strobe. A spectral unit (1,024-point FFT, power averaging, peak search with parabolic interpolation and track
association) places and retires the notches. Configuration uses SPI. The chip is one flat layout with a pad ring of
71 pads, the core logic (one notch lane) and its 9 SRAM macros, a seal ring and metal fill.

<img src="runs/routed.png" alt="routed chip" width="360">

The routed chip of release 1.1 (run backend-15, `make routed-picture`): the pad ring, the 9 SRAM macros, the lane band
at the north-west and the keep-out at the south-west core corner.

**State: release 1.1 at commit 010c9f1, SIGNOFF OPEN with one open item; release 1.0 (commit e54044d) stays the
signed-off release.** From a clean checkout of 010c9f1 with an empty build folder, `make -j 3 signoff
SIGNOFF_FLAGS="-j 7 --record" POWER_RUN=power-9 SIGNOFF_RUN=signoff-12` rebuilt the layout (the same DEF and netlist
as run backend-15), passed every one of the project's own checks and ended **SIGNOFF OPEN** (run signoff-12, 52
minutes in all; its figures in [runs/signoff.csv](runs/signoff.csv)): 28 checks pass, 5 are not applicable, and the one
that fails is on the pending list: the mutant draw over all modules catches 25 of 30 against the 26 needed (below).
`make final` and `signoff run signoff/avs_chip.toml --release -j 7` in a second clean checkout of 010c9f1 ended
**SIGNOFF FAIL** (run release-2, 32 minutes with the layout), since the release bars allow nothing open: there the open mutants row fails, and every other check passes. Release 1.1 is
therefore not signed off. Release 1.0 (runs signoff-9 and release-1, both SIGNOFF PASS) still rebuilds from its
commit. A first `make signoff` of release 1.1 at commit e33ef64 (run signoff-11) gave the same sign-off result and
figures, then stopped in its last step, the integration notes' timing tables, on a pin without a slack line of its own;
commit 010c9f1 fixes that script and holds the figures that signoff-11 recorded.

Release 1.1 recovers power on the partial-load and idle workloads ([runs/power_recovery.rst](runs/power_recovery.rst)):
with at most 8 of its 16 slots enabled, the lane issues them in a compact order of 8-cycle rounds (same results, half
the clock), and the 14 synchronizers (28 flops) of link-domain inputs run behind a clock gate that a synchronized copy of the link
gate's state opens (the crossing argument in [doc/plan_link.rst](doc/plan_link.rst), its test at the frame edges in
`make link-sync-gate`). Partial load fell from 44.2% to 33.3% of full load, idle from 16.8% to 13.2%, and full load
itself from 2.905 to 2.810 mW of standard cells.

The new RTL redrew the mutants, and the bench, a locked file set for this release, has no run that catches the new
survivor (slot 13's term of the compact order's next-slot search; only `test=partial` runs the compact order, with axes
0, 5, 10 and 15). The bench change that would catch it is a compact-order case with axis 13 enabled; it is not made,
since the bench may not change in this release. The miss is the pending list's only row.

The specification is [doc/plan.rst](doc/plan.rst) with its chapters; the ports and registers are in
[doc/interface.rst](doc/interface.rst); the verification plan is [doc/verification.rst](doc/verification.rst); the
review findings are in [doc/review.rst](doc/review.rst) and [doc/design_review.rst](doc/design_review.rst); the notes
for bringing the chip up on a board are in [doc/integration.rst](doc/integration.rst); the hand-off views are in
[doc/handoff.rst](doc/handoff.rst).

**RTL freeze** is declared at commit a4b8516: after it, an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. The changes since then: the power reports of the routed layouts (commits
bb7f9d4 and 2f092a1: clock gates per buffer word, the lane's forward line as entries, one gate for the pass flags, the
gated test clock, the interrupt status enable; commit 44591e6: the register groups on the free clock that change only
at rare events behind gates of their own; commit fe596b1, release 1.1: the compact lane order and the gate of the
link-domain synchronizers, both named after the partial and idle windows of run power-6), the whole sign-off run's RTL
check (commit ee14143: the buffer words as registers of their own) and review case SR-5 (commit 7e46425: the memory
test starts only while the tick sequencer is idle, and no tick wakes while the test runs).

## Release 1.0 and release 1.1

Every figure that moved, each with its run (runs in [runs/runs.csv](runs/runs.csv)). Release 1.0: layout backend-12
(rebuilt unchanged at e54044d), runs signoff-9, power-6, handoff-3. Release 1.1: layout backend-15 (rebuilt unchanged
at 010c9f1), runs signoff-12, power-9, release-2, handoff-4, clock-2.

| Figure | Release 1.0 | Release 1.1 | Limit or target |
|---|---|---|---|
| Sign-off verdict of `make signoff` | SIGNOFF PASS (signoff-9) | SIGNOFF OPEN: mutants over all modules 25 of 30 on the pending list (signoff-12) | SIGNOFF PASS |
| `signoff run --release` | SIGNOFF PASS (release-1) | SIGNOFF FAIL (release-2) | SIGNOFF PASS |
| Partial-load core power, SRAMs included, to full load (power check) | 44.2% (1.311 of 2.968 mW) | 33.3% (0.955 of 2.873 mW) | specification at most 45%; this release's target at most 42% |
| Idle standard-cell power to full load | 16.8% (0.488 of 2.905 mW) | 13.2% (0.371 of 2.810 mW) | specification at most 20%; this release's target at most 15% |
| Full load, standard cells, frame average | 2.905 mW | 2.810 mW (-3.3%) | at most 2.963 mW (release 1.0 plus 2%) |
| Idle standard cells a tick | 4.88 nJ | 3.71 nJ | 5.62 nJ (20% of full load's 28.10 nJ) |
| Partial load with the SRAMs priced by access (project's estimate) | 37.9% | 30.5% | |
| Workload power, pads included (typical corner) | full 3.84, partial 2.31, idle 1.53 mW | full 3.75, partial 1.95, idle 1.41 mW | measured |
| Peak-current window (DR-10) | 55.99 mW | 59.06 mW (pads 6.38 mW, of which the `scan_out[2]` pad 6.31 mW) | measured |
| Worst setup, func slow / typical / fast | +0.347 / +3.368 / +3.991 ns | +0.366 / +3.397 / +3.943 ns | at least +0.25 ns at slow in every mode (this release) |
| Worst setup, shift and capture, slow | +17.155 ns | +17.111 ns | as above |
| Worst hold, func fast / typical / slow | +0.092 / +0.162 / +0.215 ns | +0.091 / +0.153 / +0.234 ns | at least +0.05 ns at fast (this release) |
| Worst hold, shift and capture, fast | +0.101 ns | +0.105 ns | as above |
| Worst setup path | the track seed's multiplier, +0.347 ns; irq port +0.508 ns | the irq port, +0.366 ns | |
| Static IR drop, peak window | VDD 0.41%, VSS 0.27% | VDD 0.41% (4.94 mV), VSS 0.27% (3.25 mV) | 1.6% per rail |
| `bench_tick_cycles` | 135 | 135 | at most 136 (locked), 135 kept |
| Cells (synthesized netlist by unit) | 33,258 | 33,482 (lane 8,936, spectral chain 17,168, SPI and registers 2,195, MBIST 305, the rest 4,878) | about 31,000 (the chip as built) |
| Utilization, routed (targets check) | 51.5% | 51.7% | 52% |
| Flops behind clock gates | 97.8% | 98.2% (6,471 of 6,589, placed netlist of backend-15) | at least 85% |
| Scan chains | 1,646 / 1,645 / 1,645 / 1,645 flops | 1,648 / 1,647 / 1,647 / 1,647 flops, 4 lockup latches | four, balanced |
| Coverage, lines / branches | 97.5% / 96.9% | lines 97.6%, branches 97.0% | 90% |
| Mutants, all modules / control logic | 26 of 30 / 19 of 20 | 25 of 30 (miss, pending) / 19 of 20 | 26 of 30 / 14 of 20 |
| Clock trees, func slow (clock-1 and clock-2) | always-on group 2.251 to 2.338 ns, gated registers 1.845 to 2.602 ns | always-on group 2.483 to 2.515 ns, gated registers 2.100 to 2.886 ns | port skew at most 0.5 ns (sign-off) |
| Hand-off read-back | 7 of 10 checks; rst_n, sync, spi_csn hold at slow (22 ps) | 7 of 10 checks; rst_n, sync, spi_csn hold at slow (41 ps) and typical (25 ps) | listed |

The partial and idle figures at most 42% and 15% are this release's own targets; the specification's limits (45%,
20%) stay what `make power-ratios` checks.

## Targets and measured results

Every figure names its run; the runs are recorded in [runs/runs.csv](runs/runs.csv). The runs of record for release
1.1: **backend-15** (the layout: `make final` at commit e33ef64, rebuilt unchanged by signoff-12 at 010c9f1), **signoff-12** (the
whole sign-off run of `make signoff` in a clean checkout of 010c9f1, with `--record`; excerpts in
[runs/signoff_excerpts.rst](runs/signoff_excerpts.rst)), **release-2** (the release run on the same checkout),
**power-9** (the power ratios within signoff-12, [runs/power.rst](runs/power.rst)), **power-6** and **power-7** (before
and after the RTL change, [runs/power_recovery.rst](runs/power_recovery.rst) and
[runs/power_breakdown.rst](runs/power_breakdown.rst)), **clock-2** (the clock trees of the routed, extracted layout,
[runs/clock_trees.rst](runs/clock_trees.rst)), **handoff-4** (the hand-off views), **so_mut-2** (coverage and mutants
of the new RTL), and earlier runs named where a figure comes from them.

| Target (requirements, plan) | Measured | Run | State |
|---|---|---|---|
| Core clock 117.5 MHz, setup at slow with 5% OCV | worst setup +0.366 ns func slow, +3.397 typ, +3.943 fast; shift and capture +17.111 slow, +17.740 typ, +18.112 fast | signoff-12 | met |
| Hold at fast, 50 ps uncertainty | worst hold +0.091 ns func fast, +0.153 typ, +0.234 slow; shift and capture +0.105 fast, +0.178 typ, +0.291 slow | signoff-12 | met |
| Placed timing within 5% of the period (WNS >= -0.43 ns) | +0.692 ns func slow after placement with ideal clocks (`make place` report of backend-15's netlist) | backend-15 | met |
| 10 worst setup paths, func slow | the irq port +0.366; rst_n recovery bounds into the track unit +0.530 and +0.635 (four); then the FFT butterfly and the track seed, +1.112 to +1.161; no SRAM read path or clock-gate enable among them | signoff-12 | read |
| The flow's timing agrees with sign-off | the ECO stage read +0.365 ns and hold +0.091 ns, sign-off +0.366 and +0.091 ns (check-15 on the same layout); the end-by-end comparison of [runs/timing_agreement.rst](runs/timing_agreement.rst) was not run again | backend-15, check-15 | met |
| Tick: 128 updates within 136 cycles (one lane) | `FIGURE tick_cycles 135` (full load, the full issue order); in partial load the compact order ends the lane in at most 71 cycles | signoff-12 | met |
| Die area at most 6,149,000 um² | 2,479.68 um square, 6,148,813 um² (fixed at RTL freeze); core 1,753.92 um square; 300 um keep-out at the south-west core corner | signoff-12 | met |
| About 31,000 cells; `N_LANES` nearest | 51,599 cells with two lanes, 43,253 with one at the first synthesis: `N_LANES` = 1; 33,482 as built (release 1.0: 33,258), which the specification gives as the size with its budget by unit | synth-1, backend-15 | set |
| Cells by unit | lane 8,936, spectral chain 17,168, SPI and registers 2,195, MBIST 305, the rest 4,878 (first budget 4,500, 9,000, 4,000, 2,000 and 6,000) | backend-15 | as built |
| 52% utilization (cells and macros over core less keep-out) | 51.7% routed (cells 770,206 um², macros 774,796 um², core less keep-out 2,986,235 um², `flow/check_targets.py --stage routed`) | signoff-12 (`make signoff`) | met |
| Lane band density (DR-11) | lane 0 band 430 um deep: 51.5% covered by placed cells, 50.7% by the lane's own | backend-15 | met |
| At least 85% of flops behind clock gates | 98.2% (6,471 of 6,589 flops) | backend-15 | met |
| Idle standard-cell power at most 20% of full load | 13.2% (0.371 of 2.810 mW, frame averages); 16.8% in release 1.0 | power-9 | met |
| Partial-load core power at most 45% of full load | 33.3% by the power check's figures (0.955 of 2.873 mW, SRAMs included); 30.5% with the SRAM macros priced by access; 44.2% in release 1.0 | power-9 | met |
| Always-on energy within the budget (20% of full load's standard-cell energy a tick, held to 19%) | 3.71 nJ of standard cells per idle tick against 5.62 nJ (20%) and 5.34 nJ (19%) | power-9 | met |
| Workload power (frame average, typical corner) | full 3.75 mW (cells 2.810, macros 0.063, pads 0.875), partial 1.95 mW, idle 1.41 mW, pads included | power-9 | measured |
| Peak-current window power (DR-10) | 59.06 mW over the 1.17 us lane burst that overlaps an FFT stage | signoff-12 | measured |
| Static IR drop 1.6% per rail at the peak-current window | VDD 0.41% (4.94 mV), VSS 0.27% (3.25 mV), fed at the supply pads | signoff-12 | met |
| Signals on Metal1 to Metal5 | signal nets on Metal2 to Metal5, none above; no opens, shorts or rule misses (6 of 6 items; 44,119 signal nets) | signoff-12 | met |
| DRC (kit deck, no waiver) | 0 markers with every deck (863 rules and density); the 862 markers where a bond pad meets its pad cell lie inside the kit's black boxes and are not counted by the command | signoff-12 | met |
| LVS | passes (26 of 26 items; 159,976 instances, 44,123 nets, 57 ports compared) | signoff-12 | met |
| TopMetal2 wide-line spacing (TM2.bR), own check | 0 places on the final GDS; the check finds both breaks in its failing case | `make signoff` (signoff-12) | met |
| Full scan, four chains | 1,648, 1,647, 1,647 and 1,647 flops, 4 lockup latches; `make scan-flush` shifts all four chains of the final netlist without a mismatch | `make signoff` (signoff-12) | met |
| Four-state run: no control output unknown after reset | `make x-check` and its failing case `make x-check-cases` pass | `make signoff` (signoff-12) | met |
| Gate of the link-domain synchronizers | `make link-sync-gate`: 14 gated synchronizers against free-running ones at every clk edge, 21,530 changes after an open link edge with no lag, 3,330 at an opening with a lag of 1 or 2 edges; fails at a 7 ns and a 17 ns link period (`make link-sync-gate-cases`) | `make signoff`, `make ci` | met |
| MBIST on all 9 macros over SPI, final netlist | `test=mbist` and `test=mbist_busy` pass on the synthesized and final netlists, as do the other 9 bench runs (22 of 22 items, from four start states each) | signoff-12 (gatesim) | met |
| Testbench: at most 12 runs under 40 s | 11 runs, all pass (about 18 s of RTL simulation for all) | signoff-12 | met |
| Coverage: lines and branches 90% | lines 97.6%, branches 97.0% | signoff-12 | met |
| Mutants: 85% of 30, 70% of 20 control | 25 of 30 (83.3%) over all modules, at least 26 needed: **missed**, on the pending list; 19 of 20 control (95%). Survivor 9 is new (slot 13's term of the compact order's next-slot search, which no bench run enables); the other five survivors are release 1.0's, each shown by reasoning to be invisible at the ports | signoff-12 | **missed (pending)** |
| Equivalence of the netlists with the RTL | final netlist proved equal to the synthesized one (6,594 registers, 19 outputs, 2,074 macro inputs); the RTL check passes (7 of 7 items) | signoff-12 | met |
| Hand-off views | GDS, LEF, netlists, SPEF and SDC read back as expected; the flat netlist on the hand-off views, board drivers included, gives sign-off's setup +0.366 ns and hold +0.091 ns, and sign-off's slack at every timed output at every corner (handoff-4 gave +0.531 ns at `irq`, without the clock input's driver); the Liberty models agree on every output but miss at rst_n, sync (8 to 12 ns) and spi_csn hold (37 and 26 ps) | handoff-5 | open (listed) |


## Clock trees of release 1.1

`make clock-tree-report CLOCK_RUN=NAME` times the routed layout with the hand-off SPEF, one corner and one mode a
session, and writes [runs/clock_trees.rst](runs/clock_trees.rst) (every branch, mode, corner and the cells by type;
the method is in [doc/plan_backend.rst](doc/plan_backend.rst), Clock trees as built); `make clock-tree-report-cases`
shows it failing with its reason on fourteen broken inputs. Run clock-2, functional mode, insertion delay from the
clock port (late timing with the mode's derates), the skew as the spread over the branch's sinks:

| Clock and branch | Sinks | slow_1p08V_125C | typ_1p20V_25C | fast_1p32V_m40C |
|---|---|---|---|---|
| clk, every sink | 5,930 | 2.100 to 3.327 ns, skew 1.228 (0.881 without SRAM pins) | 1.305 to 2.076, skew 0.771 | 0.864 to 1.369, skew 0.505 |
| clk, always-on group | 11 | 2.483 to 2.515, skew 0.033 | 1.547 to 1.570, skew 0.024 | 1.025 to 1.042, skew 0.017 |
| clk, register-level gates of the always-on group | 65 | 2.743 to 3.327, skew 0.584 | 1.710 to 2.076, skew 0.366 | 1.128 to 1.369, skew 0.240 |
| clk, behind the unit root gates | 5,854 | 2.100 to 2.886, skew 0.787 (0.440 without SRAM pins) | 1.305 to 1.798, skew 0.493 | 0.864 to 1.187, skew 0.324 |
| link_clk | 585 | 1.648 to 1.818, skew 0.169 | 1.039 to 1.144, skew 0.105 | 0.690 to 0.760, skew 0.071 |
| spi_sclk | 91 | 0.968 to 1.130, skew 0.162 | 0.631 to 0.724, skew 0.093 | 0.437 to 0.493, skew 0.055 |

The largest clock slew is 0.215 ns at the slow corner (0.173 ns at a sink). The record gives the buffers and gates of
each branch by type, and the shift and capture modes.

## Closed and open

Closed in release 1.1: the partial-load margin (33.3% against 45%, was 44.2%), the two power savings that release 1.0
found and did not make (the link-domain synchronizers now stop between frames; the always-on delay chain was not
halved, since after the gate the group holds 21 clock pins and its chain 6 cells, and the part that a gated branch for
`irq` could still save is about 0.01 mW: [runs/power_recovery.rst](runs/power_recovery.rst)), the integration notes'
pin timing tables (now generated from the sign-off run's reports by `make integration-timing`, which `make signoff`
runs: [doc/integration_timing.rst](doc/integration_timing.rst), run signoff-12), the clock tree record (clock-2), and
the tool names (the simulators and the Liberty model writer are make variables of [tools/flow.mk](tools/flow.mk), and
the timing agreement record speaks of the router's extraction without naming its tool).

Open, each listed with its reason:

- **Mutants over all modules: 25 of 30 (at least 26).** The pending list's one row. The release 1.1 RTL redrew the
  mutants; survivor 9 holds slot 13's term of the compact order's next-slot search at 0, which only a compact tick with
  axis 13 enabled can show, and the locked bench has none. With the whole condition held at 0 the bench fails
  (`test=partial`, 41 of its 198 checks), so the compact order itself is run. The other four survivors are release
  1.0's, each shown by reasoning to be invisible at the ports ([doc/verification.rst](doc/verification.rst)).
- **Hand-off Liberty models.** `make handoff-check` fails at three of its ten checks: the port models hold `rst_n` and
  `sync`, which the constraints bound by `set_max_delay -ignore_clock_latency`, as setup arcs against a clock (8 to
  12 ns apart from the flat netlist), and `spi_csn` hold differs by 41 ps at slow and 25 ps at typical (tolerance
  20 ps); in handoff-5, with the board's driver on both sides, 37 and 26 ps. The flat read-back's worst setup in
  handoff-4 (+0.531 ns at the `irq` output) was 0.165 ns above sign-off's, as at `irq` in release 1.0 (+0.674 against
  +0.508 ns): the flat read left out the board driver of the clock input `clk`, whose delay sign-off counts in the
  launch clock. Since handoff-5 it reads the hand-off SDC with the drivers, gives sign-off's slack at every timed
  output, and fails where it differs from the sign-off run's report by more than 20 ps
  ([doc/handoff.rst](doc/handoff.rst)).
- **Pad power of `scan_out`.** In the functional mode each `scan_out` pad follows the last flop of its chain; in the
  peak-current window of power-9 the `scan_out[2]` pad took 6.31 mW (3.13 mW in power-6; why it doubled was not
  examined). Noticed, not changed.
- **Found by verification, left as they are.** The FFT engine's clear branches are reached by no input; `SPI_READ_LATE`
  cannot occur at the specified SPI clock; the lane's saturation branches and track retiring over frames are not
  reached by the bench. The link-domain synchronizers' gate is argued for the functional mode only; in the test modes,
  where the link domain runs on `clk`, its timing was not worked out. The integration notes list what no run measured
  (silicon, supply sequencing, dynamic drop, I/O supply current, power at slow and fast).
- **Specification decision.** The power unit averages the logarithmic power level of each bin, not the linear power.

## Hand-off views

`make handoff` builds every view from the final layout of the same checkout into `build/handoff/`, and `make
handoff-check` reads each one back ([doc/handoff.rst](doc/handoff.rst) gives the files, the scripts and the
results).

| View | File in `build/handoff/` | Made by |
|---|---|---|
| GDS with seal ring and metal fill (the one sign-off judges) | `avs_chip.gds` | copy of `build/flow/final/avs_chip.gds` |
| LEF abstract: outline, pins at the bond pads, obstructions | `avs_chip.lef` | `flow/handoff_lef.tcl` |
| Netlist without and with supply pins | `avs_chip.v`, `avs_chip_supplies.v` | `flow/handoff_netlist.tcl` |
| Liberty models of the ports at slow, typical and fast | `avs_chip_CORNER.lib` | `flow/handoff_liberty.tcl`, one session a corner |
| SPEF at each corner | `avs_chip_CORNER.spef` | `flow/handoff_spef.tcl` |
| SDC for func, shift and capture, with propagated clocks | `avs_chip_MODE.sdc` | `flow/handoff_sdc.tcl` |

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the models' own tests (pytest), the sign-off command on the sources and the testbench with coverage and
mutants (`signoff run signoff/avs_chip.toml --only lock,design,bench,coverage,mutants`), the flow through global
placement with the equivalence of its netlist to the RTL, detailed placement, the early sign-off of the constraints on
the placed layout (`signoff run ... --early`), the project's floorplan and scan target check with its broken cases,
the written cases of the timing agreement check and of the power ratio verdict, and the case of the link-domain
synchronizers' gate at the frame edges with its failing cases (`make link-sync-gate`, `make link-sync-gate-cases`).
Its last line counts the steps that passed and failed. In a clean checkout with an empty HOME, `.ci/run` took
9 minutes 47 seconds at commit a3478de (11 steps passed); the mutants check is open there, on the pending list.

The whole sign-off from a clean checkout is:

    make signoff SIGNOFF_FLAGS="-j 8 --record" POWER_RUN=NAME

It builds the layout (`make final`: synthesis, floorplan, placement, scan chains, clock trees, routing, ECO rounds,
fill cells, GDS with seal ring and metal fill), runs the project's own checks of it (the TopMetal2 spacing check
`make check-tm2` and its failing case, the scan flush `make scan-flush`, the four-state run after reset `make x-check`
and its failing case, the gate of the link-domain synchronizers `make link-sync-gate` and its failing cases, the
workload power ratios `make power-ratios`, which also writes [runs/power.rst](runs/power.rst), and the floorplan and
scan targets check), then the sign-off command's whole run, and last writes the integration notes' timing tables from
that run's reports (`make integration-timing`, [doc/integration_timing.rst](doc/integration_timing.rst)); any of them
failing fails `make signoff`. `SIGNOFF_RUN=NAME` names the run in those tables. Other targets: `make synth`, `make floorplan`, `make place`, `make
early`, `make ci-flow`, `make final`, `make routed-picture`, `make slack`, `make timing-agreement` (the flow's slack
against a sign-off run's, end by end), `make handoff`, `make handoff-check`, `make power-reports POWER_RUN=NAME`,
`make clock-tree-report CLOCK_RUN=NAME` (after `make handoff`) and `make clock-tree-report-cases`, `make
integration-timing SIGNOFF_RUN=NAME` and `make integration-timing-cases`; `tools/power_breakdown.py` writes the power
tables by unit, kind and clock branch of power runs ([runs/power_breakdown.rst](runs/power_breakdown.rst)). The
flow runs at six threads (`THREADS`, pinned in the Makefile); a layout repeats exactly at a fixed thread count. Build
outputs go to `build/`, which is never committed (a link to a cache folder is convenient).

Tools the project needs, all installed on the build machine: the `signoff` command, which is the project's sign-off
(only its verdict SIGNOFF PASS is sign-off), Verilator, Python 3 with pytest and NumPy, KLayout's Python
(`$PYTHON_EXE`), OpenROAD and OpenSTA, and the synthesis, place-and-route, four-state simulation and equivalence tools
named with their versions and roles in [tools/README.rst](tools/README.rst). `.ci/run` installs the Python packages
that the tests import.

## Repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `avs_chip` is the top |
| `tb/` | the self-checking chip testbench (`avs_tb`); `tb/unit/` unit benches |
| `model/` | bit-exact Python models of the datapath and their tests |
| `tests/` | the project's own checks' tests; `tests/cases/` generated stimulus, expected results and broken inputs, with their generators |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`) |
| `flow/` | one Tcl script per layout stage, the hand-off scripts, and the analysis and check scripts |
| `tools/` | the synthesis script, the workload power script and everything that names a particular tool |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, verification, reviews, integration notes, hand-off views |
| `runs/` | run records, pictures and report excerpts |

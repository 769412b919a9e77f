# Monsoon-AVS

Monsoon-AVS is a 16-axis adaptive vibration suppression controller for servo drives, built in IHP SG13G2 for a
117.5 MHz core clock. On every sample tick (up to 100 kHz) an input link delivers one velocity error per axis; each
axis passes eight cascaded adaptive notch sections, and the filtered commands leave on an output link at the drive's
sample strobe. A spectral unit (1,024-point FFT, power averaging, peak search with parabolic interpolation and track
association) places and retires the notches. Configuration uses SPI. The chip is one flat layout with a pad ring of
71 pads, the core logic and its SRAM macros.

<img src="runs/routed.png" alt="routed chip" width="360">

The picture is the routed chip (pad ring, 9 SRAM macros, the lane band at the north-west, the keep-out at the
south-west corner), from `make final` at commit ee14143 (run backend-9, `make routed-picture`); the placed chip of an
earlier netlist is in [runs/placed.png](runs/placed.png).

The specification is [doc/plan.rst](doc/plan.rst) with its chapters; the ports and registers are in
[doc/interface.rst](doc/interface.rst); the verification plan is [doc/verification.rst](doc/verification.rst); the
review findings and their states are in [doc/review.rst](doc/review.rst) and [doc/design_review.rst](doc/design_review.rst).

**State: not signed off.** `make final` builds the chip from the RTL to a routed, filled GDS with seal ring, and
`make signoff` runs the project's own layout checks and then the whole sign-off. The whole run of record, signoff-6, on the
layout of run backend-9 that the committed scripts build, ends open: 27 checks pass; DRC (two Metal2 notches at a macro pin) and the locked tick goal are open. The idle and partial-load power ratios miss their limits by the sign-off
command's power figures (20.2% against 20%, 46.5% against 45%); with the SRAM macros priced by access, which the
command's power check does not do, partial load is at 39.7%. Every miss is listed below and in `signoff/pending`.

**RTL freeze** is declared at commit a4b8516: after it, an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. The changes since then are of that kind: the power reports of the routed
layouts (commits bb7f9d4 and 2f092a1: clock gates per buffer word, the lane's forward line as entries, one gate for
the pass flags, the gated test clock, the interrupt status enable) and the whole sign-off run's RTL check (commit
ee14143: the buffer words as registers of their own).

## Targets and measured results

Figures come from these runs (all recorded in [runs/runs.csv](runs/runs.csv)): **synth-1** (`make synth` at commit
311980d, first synthesis, both lane counts, see [runs/lane_count.rst](runs/lane_count.rst)); **place-1** (`make
place` at commit 1702346, the netlist of the first synthesis); **backend-9** (`make final` at commit ee14143, the
present layout; the flow's reports in `build/flow/reports`); **signoff-6** (`make signoff SIGNOFF_FLAGS="-j 8
--record"` at commit a9692a6 on the layout of backend-9, 46 minutes, [runs/signoff.csv](runs/signoff.csv),
excerpts in [runs/signoff_excerpts.rst](runs/signoff_excerpts.rst)); **power-3** (`python3 tools/workload_power.py
--out build/power_runs --report runs/power.rst` on the layout of backend-9: the sign-off command's power check on each
workload window, [runs/power.rst](runs/power.rst)); **power-2** (the same on the layout of backend-8, commit b9ed255);
**signoff-7** (the whole run at commit af8a5d6, whose metal fill stage patched routing notches: the patches broke the
grid and did not close the notches, so the stage was taken back to the state that signoff-6 judged, commit a13a2c1).

| Target (requirements, plan) | Measured | Run | State |
|---|---|---|---|
| Core clock 117.5 MHz, setup at slow with 5% OCV | worst setup +0.169 ns func slow, +3.264 typ, +3.866 fast; shift and capture +17.315 slow, +17.823 typ, +18.138 fast | signoff-6 | met |
| Hold at fast, 50 ps uncertainty | worst hold +0.086 ns func fast, +0.166 typ, +0.238 slow; shift and capture +0.111 fast, +0.196 typ, +0.327 slow | signoff-6 | met |
| Placed timing within 5% of the period (WNS >= -0.43 ns) | -0.567 ns func slow after placement with ideal clocks (`make place` report on backend-9): the worst paths are rst_n's assertion bound into the lane's reset pins before the reset tree is buffered; +1.007 ns on the first netlist (place-1); repair closes them (+0.383 ns at sign-off) | backend-9, place-1 | not met at placement on the present netlist |
| 10 worst setup paths, func slow | irq port +0.169 ns (port); five rst_n assertion bounds into reset pins +0.383 to +0.784 (crossing bound); FFT multiplier +0.942; two reset-release paths into the SPI request synchronizer +1.017 and +1.048 (reset); lane multiplier and adder +1.085 (multiplier); no SRAM read path or clock-gate enable among them | signoff-6 | read |
| Tick: 128 updates within 72 cycles (two lanes) or 136 (one lane) | `FIGURE tick_cycles 135` with one lane | signoff-6 | 136 met; locked goal of 72 open |
| About 31,000 cells; `N_LANES` nearest | 51,599 cells with two lanes, 43,253 with one at the first synthesis: `N_LANES` = 1; 33,255 with the register-level clock gates inferred (backend-9) | synth-1, backend-9 | set; 7% above plan |
| Cells by unit against the plan's budget | lane 8,717 (4,500), spectral chain 17,134 (9,000), SPI and registers 2,187 (4,000), MBIST 305 (2,000), rest 4,832 (6,000) | backend-9 | over in lane and spectral |
| 52% utilization (cells and macros over core less keep-out) | 51.6% routed (cells 766,958 um², macros 774,796 um², core less keep-out 2,986,235 um², `flow/check_targets.py --stage routed`) | backend-9 | met (band 50.3% to 53.7%) |
| Die and core | die 2,479.68 um square (6.15 mm²), core 1,753.92 um square, 300 um keep-out at the south-west core corner | backend-9 | met |
| Lane band density (DR-11) | lane 0 band 430 um deep (302,217 um²): 52.3% covered by placed cells, 51.3% by the lane's own | backend-9 | met |
| Always-on part (DR-9): about 150 clock pins | 70 clock pins in idle on clk (57 free-running flops, 13 gates: 9 root gates and 4 register-level gates of the always-on group), 17 on link_clk | backend-9 | met |
| At least 85% of flops behind clock gates | 97.5% (6,418 of 6,581 flops behind a root or register-level gate; 5,786 behind register-level gates) | backend-9 | met |
| Always-on energy per tick, about 4 nJ (DR-9) | 6.2 nJ of standard cells per idle tick (0.617 mW over 10 us) | power-3 | not met |
| Idle standard-cell power at most 20% of full load | 20.2% (0.617 of 3.053 mW, frame averages); 19.5% on the layout of backend-8 (power-2) | power-3 | not met |
| Partial-load core power at most 45% of full load | 46.5% by the power check's figures (1.450 of 3.116 mW, SRAMs included); 39.7% with the SRAM macros priced by access (1.804 of 4.546 mW), see the open items; 44.8% on the layout of backend-8 (power-2) | power-3 | not met by the check's figures |
| Workload power (frame average, typical corner) | full 4.10 mW (cells 3.05, macros 0.06, pads 0.98), partial 2.45 mW, idle 1.66 mW, pads included; full with the macros priced by access 5.53 mW | power-3 | measured |
| Which units dominate | full: lane 1.32 mW, clock trees 0.86, capture 0.33 (the FFT 2.85 and trees 1.49 in the spectral window); partial: lane 0.49, trees 0.43, output buffers 0.08; idle: the always-on registers (synchronizers, root-gate enables, interrupt and reset registers) 0.30, trees 0.18 | power-3 | measured |
| Peak-current window power (DR-10) | 53.1 mW over the 1.17 us lane burst that overlaps an FFT stage (lane 22.6, FFT 22.6, clock trees 5.1) | power-3 | measured |
| Static IR drop 1.6% per rail at the peak-current window | VDD 0.41% (4.95 mV), VSS 0.28% (3.30 mV), at the peak window's 53.1 mW, fed at the supply pads | signoff-6 | met |
| Signals on Metal1 to Metal5 | signal nets on Metal2 to Metal5, none above; no opens, shorts or rule misses in the routing check (6 of 6 items) | signoff-6 | met |
| DRC (kit deck, no waiver) | 2 markers of M2.b at the west pin edge of FFT bank 0 | signoff-6 | open |
| LVS | passes (26 of 26 items: no opens, shorts or device mismatches) | signoff-6 | met |
| TopMetal2 wide-line spacing (TM2.bR), own check | 0 places on the final GDS (27,329 TopMetal2 polygons, 681 wide parts); the check finds both breaks in its generated failing case | `make signoff` before signoff-6 | met |
| Full scan, four chains | 1,646, 1,645, 1,645 and 1,645 flops, 4 lockup latches; `make scan-flush` shifts all four chains of the final netlist without a mismatch | backend-9, `make signoff` before signoff-6 | met |
| MBIST on all macros, final netlist | the 9 macros of the one-lane chip pass March C- (`test=mbist`) on the synthesized and the final netlists, as do the other 8 bench runs, from four start states each | signoff-6 (gatesim) | met |
| Testbench: at most 12 runs under 40 s | 9 runs, all pass (17.3 s of RTL simulation for all 9 runs) | signoff-6 | met |
| Coverage: lines and branches 90% | lines 97.5%, branches 96.4% | signoff-6 | met |
| Mutants: 85% of 30, 70% of 20 control | 27 of 30 (90%), 18 of 20 control (90%) | signoff-6 | met |
| Equivalence of the netlists with the RTL | final netlist proved equal to the synthesized one (6,586 registers' next states, 19 outputs, 2,074 macro inputs); the placed netlist proved equal to the RTL by `make ci-flow`; the RTL check passes (7 of 7 items) | signoff-6, `make ci-flow` | met |

## Open items

Each item names its reason; the sign-off command's own misses stand in `signoff/pending`.

- **Tick latency of two lanes.** One lane was built because it is nearest the planned size (the plan's rule at the
  first synthesis), so a tick takes 135 cycles: within the 136 that the requirements accept for one lane, above the
  locked 72 (`goals:bench_tick_cycles`).
- **Size.** 33,255 cells against about 31,000 (7% above): the lane (8,717 against 4,500) and the spectral chain
  (17,134 against 9,000) are about twice their budget; the rest is under it.
- **Idle power ratio and always-on energy.** Idle is 20.2% of full load in standard cells (20% allowed) on the layout
  of backend-9, and was 19.5% on backend-8, which had the same back-end scripts and an earlier RTL: the figure moves by
  about half a point between layouts. The always-on energy is 6.2 nJ per idle tick against about 4 nJ: the always-on
  registers (61 clock pins: synchronizers, root-gate enables, interrupt and reset registers) take 0.30 mW, the kit's
  scan flop costing about 5 uW on a free 117.5 MHz clock, and the trees 0.18 mW.
- **Partial-load power ratio (tool).** By the sign-off command's power figures partial load is 46.5% of full (45%
  allowed). The power check prices an SRAM macro by the average activity of its pins over the window, so the same
  accesses give very different energies: the lane macros' 256 accesses of a tick give 7.25 nJ in the 136-cycle burst
  window and 0.27 nJ in a 10 us window that holds the same burst, and the macros then appear as 0.06 mW of a 4.1 mW
  full load. The project's own estimate stands in: `tools/workload_power.py` counts each macro's accesses (the duty of
  its memory enables in the activity that the check used, times the window's cycles) and prices them at the check's
  own energy per access in the peak window, 28.6 pJ for the two-port macros (the requirements give 26 to 33 pJ). With
  it, partial load is 39.7% of full (1.804 of 4.546 mW). The pending row's reason starts with `tool:`.
- **DRC.** Two markers of M2.b (Metal2 space or notch) at the west pin edge of FFT bank 0, where the router ends a
  wire 10 nm beside a macro pin's edge; the router's own check passes them. A fill of each notch in the metal fill
  stage (signoff-7) laid the quadrilateral between the notch's two edges, which was off-grid and slanted and left the
  notch; the stage was taken back. The next step is a patch over the overlap of the two edges' projections. Listed in
  `signoff/pending`.
- **The flow's timing and sign-off's.** The ECO stage's own extraction reads the worst setup at the irq port about
  1.2 ns worse than the sign-off command (-1.010 ns against +0.169 ns on backend-9), so the stage ends with a negative
  figure that sign-off does not confirm; the flow's figures are not used for the targets.
- **Always-on clock.** Registers at ports are held near their clock's mean arrival (sign-off's port skew), so the
  always-on group cannot run early; a chain of delay cells at the root of its tree brings it to the gated registers'
  latency. Clocked early (run backend-7 before that chain) it failed the port skew of irq and of the registers that
  rst_n resets in capture mode.
- **Scan flush.** `make scan-flush` shifts every chain of the final netlist in simulation (no cell delays); it passed
  on the backend-9 netlist and fails on copies with a broken chain. CI does not run it, since it needs the routed
  netlist; `make signoff` runs it first.
- **Surviving mutants.** Of the drawn mutants, these survive the bench: the test enable of one buffer word's clock
  gate stuck at 0 (the bench never shifts the scan chains; `make scan-flush` does, on the final netlist only, so this
  weakness of the bench stands), an SPI bit counter compare, the peak divider's start condition, the reset of the
  MBIST done flag, and an SRAM read enable held in test mode.
- **Found by verification, left as they are.** The FFT engine's clear branches are reached by no input (the FFT is
  idle at every clear); `SPI_READ_LATE` cannot occur at the specified SPI clock; the lane's saturation branches and
  track retiring over frames are not reached by the bench.
- **Specification decision.** The power unit averages the logarithmic power level of each bin, not the linear power;
  the spectral chapter states it.
- **Clock-path slew.** The constraints set no `set_max_transition -clock_path`, so no clock slew script of the
  project's own is needed; sign-off's clock-pin slew limit at the typical corner (150 ps) holds, 108.3 ps.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the models' own tests (pytest), the sign-off command on the sources and the testbench
with coverage and mutants (`signoff run signoff/avs_chip.toml --only lock,design,bench,coverage,mutants`), the flow through global placement with the
equivalence of its netlist to the RTL, detailed placement, the early sign-off of the constraints on the placed layout
(`signoff run ... --early`), and the project's floorplan and scan target check together with its broken cases. Its
last line counts the steps that passed and failed.

Other targets: `make synth`, `make floorplan`, `make place` (the default), `make early`, `make ci-flow`, `make final`
(scan chains, clock trees, routing, ECO rounds, fill, seal ring and GDS), `make routed-picture`, `make check-tm2`,
`make scan-flush` and `make signoff` (the project's own layout checks, then the whole sign-off run; `SIGNOFF_FLAGS`
passes options such as `--record` or `-j 8`). The layout of backend-9 was built with `make final THREADS=6`; the
workload power report is `python3 tools/workload_power.py --out build/power_runs --report runs/power.rst`. In a clean
checkout with an empty HOME, `make ci` took 11 minutes 38 seconds (at commit a9692a6). Build outputs go to `build/`, which is never committed (a
link to a cache folder is convenient).

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), Verilator,
Python 3 with pytest and NumPy, OpenROAD (pictures), and the synthesis, place-and-route, simulation and equivalence tools
named with their versions and roles in [tools/README.rst](tools/README.rst). `.ci/run` installs the Python packages.

## Repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `avs_chip` is the top |
| `tb/` | the self-checking chip testbench (`avs_tb`); `tb/unit/` unit benches |
| `model/` | bit-exact Python models of the datapath and their tests |
| `tests/cases/` | generated stimulus and expected results, with their generators |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`) |
| `flow/` | one Tcl script per layout stage, and the analysis scripts |
| `tools/` | the synthesis script, the workload power script and everything that names a particular tool |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface, verification, reviews |
| `runs/` | run records, pictures and report excerpts |

# Monsoon-AVS

Monsoon-AVS is a 16-axis adaptive vibration suppression controller for servo drives, built in IHP SG13G2 for a
117.5 MHz core clock. On every sample tick (up to 100 kHz) an input link delivers one velocity error per axis; each
axis passes eight cascaded adaptive notch sections, and the filtered commands leave on an output link at the drive's
sample strobe. A spectral unit (1,024-point FFT, power averaging, peak search with parabolic interpolation and track
association) places and retires the notches. Configuration uses SPI. The chip is one flat layout with a pad ring of
71 pads, the core logic and its SRAM macros.

<img src="runs/routed.png" alt="routed chip" width="360">

The picture is the routed chip (pad ring, 9 SRAM macros, the lane band at the north-west, the keep-out at the
south-west corner), from `make final` at commit fa693cb (`make routed-picture`); the placed chip is in
[runs/placed.png](runs/placed.png).

The specification is [doc/plan.rst](doc/plan.rst) with its chapters; the ports and registers are in
[doc/interface.rst](doc/interface.rst); the verification plan is [doc/verification.rst](doc/verification.rst); the
review findings and their states are in [doc/review.rst](doc/review.rst) and [doc/design_review.rst](doc/design_review.rst).

**State: not signed off.** `make final` builds the chip from the RTL to a routed, filled GDS with seal ring. Two
whole sign-off runs were made on the first routed layout (signoff-1 and signoff-2): timing, electrical, clocks,
equivalence, RTL match, gate simulation, crossings, structure, power grid, IR drop, coverage and mutants pass; DRC,
LVS and the top routing layer failed there, and were corrected in the layout since. The later layout (check-3) passes routing, LVS, slack in every mode
and corner, electrical, structure, constraints, power and IR drop; its DRC was checked only by the project with the kit's decks,
not yet by the sign-off command. The power ratios are not met. Every miss is listed below and in `signoff/pending`.

**RTL freeze** is declared at commit a4b8516: after it, an RTL change needs a reason from a report, a review or a
failing test, named in its commit message.

## Targets and measured results

Figures come from these runs: **synth-1** (`make synth` at commit 311980d, first synthesis, both lane counts, see
[runs/lane_count.rst](runs/lane_count.rst)); **place-1** (`make place` at commit 1702346, one lane);
**signoff-1** (the whole `signoff run signoff/avs_chip.toml`, checks at commit 00577a4 on the layout that `make final`
built at commit fa693cb, 44 minutes, verdict FAIL); **signoff-2** (the same layout, whole run with `--record` from
commit fe3572b, verdict FAIL, [runs/signoff.csv](runs/signoff.csv)); **check-3** (`signoff run ... --only
routing,lvs,slack,electrical,exceptions,constrained,structure,placement,power,ir --record` at commit 4dbc51a on the
layout of run backend-6 in [runs/runs.csv](runs/runs.csv), which carries the fixes of
[runs/backend_layout_checks.rst](runs/backend_layout_checks.rst)); **verif-1** (`signoff run ... --only design,bench,coverage,mutants`
at commit a4b8516); **power-1** (`signoff run ... --only power -D ...` on the signoff-1 layout, one run per window).

| Target (requirements, plan) | Measured | Run | State |
|---|---|---|---|
| Core clock 117.5 MHz, setup at slow with 5% OCV | worst setup +0.684 ns func slow, +3.586 typ, +3.927 fast; shift and capture +17.2 ns (signoff-1); every mode and corner met on the later layout, +0.641 ns func slow (check-3) | signoff-1, check-3 | met |
| Hold at fast, 50 ps uncertainty | worst hold +0.091 ns func fast, +0.119 shift and capture fast; +0.235 func slow (signoff-1); +0.093 ns on the later layout (check-3) | signoff-1, check-3 | met |
| Placed timing within 5% of the period (WNS >= -0.43 ns) | +1.007 ns func slow after placement, scan flops and clock gates in, ideal clocks | place-1 | met |
| Tick: 128 updates within 72 cycles (two lanes) or 136 (one lane) | `FIGURE tick_cycles 135` with one lane | verif-1 | 136 met; locked goal of 72 open |
| About 31,000 cells; `N_LANES` nearest | 51,599 cells with two lanes, 43,253 with one: `N_LANES` = 1 | synth-1 | set; 40% above plan |
| Cells by unit against the plan's budget | lane 10,437 (4,500), spectral chain 21,220 (9,000), SPI and registers 3,626 (4,000), MBIST 324 (2,000), rest 7,658 (6,000) | place-1 | over in lane and spectral |
| 52% utilization (cells and macros over core less keep-out) | 48.7% placed, 48.65% final (sign-off's figure) | place-1, signoff-1 | within the flow's band |
| Die and core | die 2,540.16 um square, core 1,814.40 um square, 300 um keep-out at the south-west core corner | signoff-1 | met |
| Lane band density (DR-11) | lane 0 band 460 um deep: 52.1% covered by placed cells | place-1 | met |
| Always-on part (DR-9): about 150 clock pins | 81 clock pins on the free clk (73 flops, 8 root gates), 17 on the free link clock | place-1 | met |
| At least 85% of flops behind clock gates | 97.3% (6,398 of 6,577) | place-1 | met |
| Always-on energy per tick, about 4 nJ (DR-9) | 14.1 nJ of standard cells per idle tick (1.414 mW over 10 us), of which the clock tree and buffers 7.6 nJ | power-1 | not met |
| Static IR drop 1.6% per rail at the peak-current window | 0.45% (5.38 mV) at 62.0 mW (signoff-2); 0.44% (5.27 mV) at 61.3 mW on the later layout (check-3); fed at the supply pads | signoff-2, check-3 | met |
| Peak-current window power (DR-10) | 62.0 mW over the 1.17 us lane burst that overlaps an FFT stage (lane 24.4, FFT 23.0, clock tree 8.5) | power-1 | measured |
| 10 worst setup endpoints, func slow | irq port +0.684 ns; six lane reset pins reached by the rst_n assertion bound +0.794; peak divider +0.939; FFT multiplier +1.036; lane multiplier +1.040; no SRAM read path among them | signoff-1 | met |
| Idle standard-cell power at most 20% of full load | 27.2% (1.414 of 5.198 mW, frame averages) | power-1 | not met |
| Partial-load core power at most 45% of full load | 65.3% (3.433 of 5.261 mW, SRAMs included; SRAM figures are estimates, see the record) | power-1 | not met |
| Workload power (frame average, typical corner) | full 6.23 mW, partial 4.43 mW, idle 2.45 mW, pads included | power-1 | measured |
| Signals on Metal1 to Metal5 | signal nets on Metal2 to Metal5; the signal ports now on the bond pads' Metal5 (they were on TopMetal2 in signoff-1) | check-3 | met |
| DRC (kit deck, no waiver) | 3,046 markers in signoff-2: fill over the pad ring's rails, Metal2 and Metal3 fill density in 800 um windows, one Metal2 notch. On the later layouts the kit's back-end and density decks, run by the project as the sign-off command runs them, find none; the sign-off command has not judged those layouts | signoff-2 | open |
| LVS | passes (26 of 26 items); signoff-1 had found one VDD-VSS short, from fill laid over the pad ring's rails | check-3 | met |
| TopMetal2 wide-line spacing (TM2.bR), own check | 0 places | `make check-tm2` on the signoff-1 GDS | met |
| Full scan, four chains | 1,645, 1,644, 1,644 and 1,644 flops, 4 lockup latches | `make final` at fa693cb | met |
| MBIST on all macros, final netlist | 9 macros of the one-lane chip pass March C- in the bench on RTL, synthesized and final netlists | signoff-1 (gatesim) | met |
| Testbench: at most 12 runs under 40 s | 9 runs, all pass, 19.4 ms simulated in 13.3 s | verif-1 | met |
| Coverage: lines and branches 90% | lines 97.5%, branches 96.5% | verif-1 | met |
| Mutants: 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 | verif-1 | met |
| Equivalence of the placed netlist with the RTL | proved, 30 s | `make ci-flow` | met |

## Open items

Each item names its reason; the sign-off command's own misses stand in `signoff/pending`.

- **Tick latency of two lanes.** One lane was built because it is nearest the planned size (the plan's rule at the
  first synthesis), so a tick takes 135 cycles: within the 136 that the requirements accept for one lane, above the
  locked 72 (`goals:bench_tick_cycles`).
- **Size.** 43,265 cells against about 31,000: the lane and the FFT engine are about twice their budget.
- **Power ratios and the always-on energy.** Idle is 27% of full load (20% allowed) and partial load 65% (45%
  allowed). In idle the free-running clock trunk and link tree and the output buffers' write side dominate; at partial
  load the lane's gated clock runs for every issue slot. The SRAM energy of the long windows is an estimate that is too
  low (see [runs/power.rst](runs/power.rst)), which makes the partial ratio look better than it is.
- **DRC.** 3,046 markers in signoff-2, all from the fill over the pad ring, the fill density in two 800 um windows
  and one Metal2 notch. The fill was corrected; the kit's back-end and density decks find nothing on the later layout,
  but the sign-off command's DRC has not been run on it, nor the front-end, well and extra decks.
- **Run record.** `runs/signoff.csv` holds signoff-2's figures, with the checks of check-3 renewed by its `--record`.
- **Scan flush.** `make scan-flush` shifts every chain of the final netlist in simulation (no cell delays); it
  passed on the signoff-1 layout's netlist and failed on copies with a broken chain. CI does not run it, since it needs
  the routed netlist.
- **Found by verification, left as they are.** The FFT engine's clear branches are reached by no input (the FFT is
  idle at every clear); `SPI_READ_LATE` cannot occur at the specified SPI clock; four surviving mutants change nothing
  at the ports (an SPI bit counter stop, a divider reload, the reset of a one-cycle MBIST pulse, an SRAM read enable in
  test mode); the lane's saturation branches and track retiring over frames are not reached by the bench.
- **Specification decision.** The power unit averages the logarithmic power level of each bin, not the linear power;
  the spectral chapter states it.
- **Clock-path slew.** The constraints set no `set_max_transition -clock_path`, so no clock slew script of the
  project's own is needed; sign-off's clock-pin slew is 61.6 ps at the typical corner.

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
`make scan-flush` and `make signoff` (the whole sign-off run after the project's own checks). In a clean checkout
with an empty HOME, `make ci` took 9 minutes 46 seconds. Build outputs
go to `build/`, which is never committed (a link to a cache folder is convenient).

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), Verilator,
Python 3 with pytest and NumPy, OpenROAD (pictures), and the synthesis, place-and-route, simulation and equivalence tools
named with their versions and roles in [tools/README.rst](tools/README.rst). `.ci/run` installs the Python packages.

## Repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `avs_chip` is the top |
| `tb/` | the self-checking chip testbench (`avs_tb`) and its pending list; `tb/unit/` unit benches |
| `model/` | bit-exact Python models of the datapath and their tests |
| `tests/cases/` | generated stimulus and expected results, with their generators |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`) |
| `flow/` | one Tcl script per layout stage, and the analysis scripts |
| `tools/` | the synthesis script and everything that names a particular tool |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, verification, reviews |
| `runs/` | run records, pictures and report excerpts |

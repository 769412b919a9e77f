# Monsoon-AVS

Monsoon-AVS is a 16-axis adaptive vibration suppression controller for servo drives, built in IHP SG13G2 for a
117.5 MHz core clock. On every sample tick (up to 100 kHz) an input link delivers one velocity error per axis; each
axis passes eight cascaded adaptive notch sections, and the filtered commands leave on an output link at the drive's
sample strobe. A spectral unit (1,024-point FFT, power averaging, peak search with parabolic interpolation and track
association) places and retires the notches. Configuration uses SPI. The chip is one flat layout with a pad ring of
71 pads, the core logic (one notch lane) and its 9 SRAM macros, a seal ring and metal fill.

<img src="runs/routed.png" alt="routed chip" width="360">

The routed chip of run backend-12 (`make routed-picture`): the pad ring, the 9 SRAM macros, the lane band at the
north-west and the keep-out at the south-west core corner.

**State: signed off; release 1.0 at commit e54044d.** The whole sign-off run signoff-8 (the `signoff` command on the
layout that the committed scripts build, run from commit 3f80381) ends **SIGNOFF PASS**: 29 checks pass, 5 are not
applicable, and the pending list is empty. The project's own checks pass on the same layout: the TopMetal2 spacing
check, the scan flush, the four-state run after reset, the floorplan and scan targets check, and the workload power
ratios (idle 16.8%, partial load 44.2%, run power-5). The figures below come from the layout built at commit dafa1a4
(backend-12), which the release commit e54044d rebuilds unchanged.

**Release 1.0** is commit e54044d. From a clean checkout of it with an empty build folder, `make -j 3 signoff
SIGNOFF_FLAGS="-j 7 --record" POWER_RUN=power-6` rebuilt the layout (the same DEF and netlist as backend-12), passed
the project's own checks and ended **SIGNOFF PASS** (run signoff-9, 67 minutes in all, its figures in
[runs/signoff.csv](runs/signoff.csv)); `signoff run signoff/avs_chip.toml --release -j 7` on the same checkout ended
**SIGNOFF PASS** with the release bars (run release-1, 27 minutes). The lock check is not applicable in a checkout
that stands apart from the locked copy; signoff-8 compared the locked limits and passed. The hand-off views of the
release layout were built and read back (run handoff-3), with the three listed misses of the Liberty models.

The specification is [doc/plan.rst](doc/plan.rst) with its chapters; the ports and registers are in
[doc/interface.rst](doc/interface.rst); the verification plan is [doc/verification.rst](doc/verification.rst); the
review findings are in [doc/review.rst](doc/review.rst) and [doc/design_review.rst](doc/design_review.rst); the notes
for bringing the chip up on a board are in [doc/integration.rst](doc/integration.rst); the hand-off views are in
[doc/handoff.rst](doc/handoff.rst).

**RTL freeze** is declared at commit a4b8516: after it, an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. The changes since then: the power reports of the routed layouts (commits
bb7f9d4 and 2f092a1: clock gates per buffer word, the lane's forward line as entries, one gate for the pass flags, the
gated test clock, the interrupt status enable; commit 44591e6: the register groups on the free clock that change only
at rare events behind gates of their own), the whole sign-off run's RTL check (commit ee14143: the buffer words as
registers of their own) and review case SR-5 (commit 7e46425: the memory test starts only while the tick sequencer is
idle, and no tick wakes while the test runs).

## Targets and measured results

Every figure names its run; the runs are recorded in [runs/runs.csv](runs/runs.csv). The runs of record:
**backend-12** (`make final` at commit dafa1a4, the present layout; the stage scripts and RTL are unchanged since),
**check-12** (`signoff run ... --only slack,electrical,clocks` on it), **signoff-8** (the whole run on it with
`--record`, 34 minutes, [runs/signoff.csv](runs/signoff.csv), excerpts in
[runs/signoff_excerpts.rst](runs/signoff_excerpts.rst)), **power-5** (`tools/workload_power.py` on it: the sign-off
command's power check on each workload window, [runs/power_closure.rst](runs/power_closure.rst); the same figures as
power-6 in runs/power.rst, which `make signoff` regenerates), **signoff-9** and **release-1** (the two runs of release
1.0, below), **power-6** (the power ratios within signoff-9, [runs/power.rst](runs/power.rst)), **so_fn-1** (bench,
coverage and mutants at commit dafa1a4), **check-10** (the sign-off command's DRC with every deck on the first layout
with the macros' pins on tracks), **handoff-2** (the hand-off views and their read-back), **synth-1** and **place-1**
(the first synthesis and placement, [runs/lane_count.rst](runs/lane_count.rst)), and earlier runs named where a figure
comes from them (backend-9 and signoff-6, the first full pass).

| Target (requirements, plan) | Measured | Run | State |
|---|---|---|---|
| Core clock 117.5 MHz, setup at slow with 5% OCV | worst setup +0.347 ns func slow, +3.368 typ, +3.991 fast; shift and capture +17.155 slow, +17.736 typ, +18.080 fast | check-12, signoff-8 | met |
| Hold at fast, 50 ps uncertainty | worst hold +0.092 ns func fast, +0.162 typ, +0.215 slow; shift and capture +0.101 fast, +0.185 typ, +0.312 slow | check-12, signoff-8 | met |
| Placed timing within 5% of the period (WNS >= -0.43 ns) | +0.944 ns func slow after placement with ideal clocks (`make place` report of the present netlist) | backend-12 | met |
| 10 worst setup paths, func slow | the track seed's multiplier operands from its state register +0.347 and +0.388 (then +0.541, +0.589); irq port +0.508; five rst_n recovery bounds into the lane's reset pins +0.525 to +0.528; no SRAM read path or clock-gate enable among them | signoff-8 | read |
| The flow's timing agrees with sign-off | the ECO stage and sign-off both read +0.347 ns; ten worst port and ten worst register paths within 4 ps and 1 ps ([runs/timing_agreement.rst](runs/timing_agreement.rst)) | backend-12, timing-5/6 | met |
| Tick: 128 updates within 136 cycles (one lane) | `FIGURE tick_cycles 135` | signoff-8 | met |
| Die area at most 6,149,000 um² | 2,479.68 um square, 6,148,813 um² (fixed at RTL freeze); core 1,753.92 um square; 300 um keep-out at the south-west core corner | signoff-8 | met |
| About 31,000 cells; `N_LANES` nearest | 51,599 cells with two lanes, 43,253 with one at the first synthesis: `N_LANES` = 1; 33,258 as built, which the specification now gives as the size with its budget by unit | synth-1, backend-12 | set |
| Cells by unit | lane 8,732, spectral chain 17,096, SPI and registers 2,232, MBIST 309, the rest 4,809 (first budget 4,500, 9,000, 4,000, 2,000 and 6,000) | backend-12 | as built |
| 52% utilization (cells and macros over core less keep-out) | 51.5% routed (cells 763,414 um², macros 774,796 um², core less keep-out 2,986,235 um², `flow/check_targets.py --stage routed`) | backend-12 | met |
| Lane band density (DR-11) | lane 0 band 430 um deep: 52.1% covered by placed cells, 51.3% by the lane's own | backend-12 | met |
| At least 85% of flops behind clock gates | 97.8% (6,439 of 6,581 flops) | backend-12 | met |
| Idle standard-cell power at most 20% of full load | 16.8% (0.488 of 2.905 mW, frame averages); 20.2% on backend-9 before the power closure | power-5 | met |
| Partial-load core power at most 45% of full load | 44.2% by the power check's figures (1.311 of 2.968 mW, SRAMs included); 37.9% with the SRAM macros priced by access | power-5 | met |
| Always-on energy within the budget (20% of full load's standard-cell energy a tick, held to 19%) | 4.88 nJ of standard cells per idle tick against 5.81 nJ (20%) and 5.52 nJ (19%) | power-5 | met |
| Workload power (frame average, typical corner) | full 3.84 mW (cells 2.905, macros 0.063, pads 0.872), partial 2.31 mW, idle 1.53 mW, pads included | power-5 | measured |
| Peak-current window power (DR-10) | 55.99 mW over the 1.17 us lane burst that overlaps an FFT stage | signoff-8 | measured |
| Static IR drop 1.6% per rail at the peak-current window | VDD 0.41% (4.88 mV), VSS 0.27% (3.20 mV), fed at the supply pads | signoff-8 | met |
| Signals on Metal1 to Metal5 | signal nets on Metal2 to Metal5, none above; no opens, shorts or rule misses (6 of 6 items) | signoff-8 | met |
| DRC (kit deck, no waiver) | 0 markers with every deck (front-end, well, back-end, density, extra); 862 markers where a bond pad meets its pad cell, inside the kit's black boxes, not counted by the command | signoff-8, check-10 | met |
| LVS | passes (26 of 26 items; 160,395 instances, 43,561 nets, 57 ports compared) | signoff-8 | met |
| TopMetal2 wide-line spacing (TM2.bR), own check | 0 places on the final GDS; the check finds both breaks in its failing case | `make signoff` own checks on backend-12 | met |
| Full scan, four chains | 1,646, 1,645, 1,645 and 1,645 flops, 4 lockup latches; `make scan-flush` shifts all four chains of the final netlist without a mismatch | backend-12 | met |
| Four-state run: no control output unknown after reset | irq, olink_frame, spi_miso and olink_data known 2 us after rst_n at its 60 ns minimum (`make x-check`); 18 bits unknown without the reset (`make x-check-cases`) | backend-12 | met |
| MBIST on all 9 macros over SPI, final netlist | `test=mbist` and `test=mbist_busy` pass on the synthesized and final netlists, as do the other 9 bench runs, from four start states each | signoff-8 (gatesim) | met |
| Testbench: at most 12 runs under 40 s | 11 runs, all pass (about 20 s of RTL simulation for all) | signoff-8 | met |
| Coverage: lines and branches 90% | lines 97.5%, branches 96.9% | signoff-8 | met |
| Mutants: 85% of 30, 70% of 20 control | 26 of 30 (86.7%), 19 of 20 control (95%); the verification chapter gives for each of the five survivors why no port tells it apart | signoff-8 | met |
| Equivalence of the netlists with the RTL | final netlist proved equal to the synthesized one (6,586 registers, 19 outputs, 2,074 macro inputs); the RTL check passes (7 of 7 items) | signoff-8 | met |
| Hand-off views | GDS, LEF, netlists, SPEF and SDC read back as expected; the flat netlist on the hand-off views times as sign-off (+0.347 / +0.092 ns); the Liberty models agree on every output but miss at rst_n, sync (8 to 12 ns) and spi_csn hold (22 ps) | handoff-2 | open (listed) |

## Closed and open

Closed since the first full pass (signoff-6): the two DRC markers at FFT bank 0 (each macro's pin line now lies on a
Metal2 track, so the router's wire stays inside the pins; [doc/plan_floorplan.rst](doc/plan_floorplan.rst), Macros),
the idle and partial-load power ratios and the always-on energy ([runs/power_closure.rst](runs/power_closure.rst)), the
flow's timing against sign-off's ([runs/timing_agreement.rst](runs/timing_agreement.rst)), review cases SR-4 to SR-6
(SR-5 found an RTL fault, fixed: [doc/design_review.rst](doc/design_review.rst)), the surviving mutants (two killed by
the new test mode run, the rest shown by reasoning to be invisible at the ports), the planned size (the specification
gives the chip as built), and the locked tick limit of 136 cycles for one lane.

Open, each listed with its reason:

- **Hand-off Liberty models.** `make handoff-check` fails at three of its ten checks: a port model holds `rst_n` and
  `sync`, which the constraints bound by `set_max_delay -ignore_clock_latency`, as setup arcs against a clock, so their
  slack differs by 8 to 12 ns from the flat netlist's, and `spi_csn` hold at slow differs by 22 ps (tolerance 20 ps).
  The other views pass ([doc/handoff.rst](doc/handoff.rst)). A user of the models must keep those two inputs' bound
  by hand.
- **Partial-load margin.** 44.2% against 45% by the power check is 0.8 points; the power check prices the SRAM macros
  by the average activity of their pins over a window (the same lane burst gives 14.6 nJ in the 1.17 us peak window and
  0.6 nJ in a 10 us tick), so by the project's estimate with accesses priced the ratio is 37.9%.
- **Always-on clock.** A delay chain at the root of the always-on tree keeps the port registers at their clock's mean
  arrival (sign-off's port skew); it costs about 29 uW in idle. Two further savings were found and not made: the
  link-domain synchronizers could stop between frames, and the chain could be halved with a gated branch for `irq`
  ([runs/power_closure.rst](runs/power_closure.rst)).
- **Found by verification, left as they are.** The FFT engine's clear branches are reached by no input; `SPI_READ_LATE`
  cannot occur at the specified SPI clock; the lane's saturation branches and track retiring over frames are not
  reached by the bench. The integration notes list what no run measured (silicon, supply sequencing, dynamic drop,
  I/O supply current, power at slow and fast).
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
and the written cases of the timing agreement check and of the power ratio verdict. Its last line counts the steps
that passed and failed. In a clean checkout with an empty HOME, `.ci/run` took 11 minutes 7 seconds at commit
77ba5ec (9 steps passed).

The whole sign-off from a clean checkout is:

    make signoff SIGNOFF_FLAGS="-j 8 --record" POWER_RUN=NAME

It builds the layout (`make final`: synthesis, floorplan, placement, scan chains, clock trees, routing, ECO rounds,
fill cells, GDS with seal ring and metal fill), runs the project's own checks of it (the TopMetal2 spacing check
`make check-tm2` and its failing case, the scan flush `make scan-flush`, the four-state run after reset `make x-check`
and its failing case, the workload power ratios `make power-ratios`, which also writes
[runs/power.rst](runs/power.rst), and the floorplan and scan targets check), and then the sign-off command's whole
run; any of them failing fails `make signoff`. Other targets: `make synth`, `make floorplan`, `make place`, `make
early`, `make ci-flow`, `make final`, `make routed-picture`, `make slack`, `make timing-agreement` (the flow's slack
against a sign-off run's, end by end), `make handoff`, `make handoff-check`, `make power-reports POWER_RUN=NAME`. The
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

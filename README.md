# Monsoon-AVS

Monsoon-AVS is a 16-axis adaptive vibration suppression controller for servo drives, built in IHP SG13G2 for a
117.5 MHz core clock. On every sample tick (up to 100 kHz) an input link delivers one velocity error per axis; each
axis passes eight cascaded adaptive notch sections, and the filtered commands leave on an output link at the drive's
sample strobe. A spectral unit (1,024-point FFT, power averaging, peak search with parabolic interpolation and track
association) places and retires the notches. Configuration uses SPI. Each chip is one flat layout with a pad ring of
71 pads, the core logic and its SRAM macros, a seal ring and metal fill.

**Release 2.2, commit @@COMMIT@@, brings the logic around the SRAM macros of both chips under scan test by a
functional ECO.** In test mode, when a scan pattern loads a wrapper's memory test flag, each SRAM wrapper's read-data
registers take the macro's address and write-data pins in place of its outputs. The change is a patch in `eco/`
applied to a copy of the frozen RTL, and `make eco` copies its synthesized cones into each level's released routed
layout with every released cell in place. Release 2.1's layouts remain the ECO's start: `make final` still rebuilds them
byte for byte, and the ECO'd layouts are the released ones from 2.2. The two chips are levels of one RTL, each with its
own sign-off configurations, design descriptions, outline and build folder (`make TARGET LEVEL=NAME`):

- **`avs_chip_2l`, the two-lane chip** (the planned configuration): two notch lanes of eight axes, 11 SRAM macros, a
  tick in at most 72 cycles, die 2,661.12 um square.
- **`avs_chip`, the one-lane chip** (the default level): one lane serving all 16 axes, 9 SRAM macros, a tick in at
  most 136 cycles, die 2,479.68 um square.

<img src="runs/routed_eco1_2l.png" alt="two-lane chip after the ECO" width="320">

The two-lane chip after the ECO (`make eco-picture LEVEL=avs_chip_2l`): the pad ring in violet, the SRAM macros in
green, the released cells in grey and the ECO's 1,489 cells in red along the macros' pin edges; the keep-out is the
empty square at the south-west core corner. The one-lane picture is [runs/routed_eco1.png](runs/routed_eco1.png), and
the routed pictures of release 2.1 are [runs/routed_2l.png](runs/routed_2l.png) and [runs/routed.png](runs/routed.png).

## Release 2.2

At the release commit @@COMMIT@@, for each level, in a clean checkout with an empty build folder:

| Run | Command | `avs_chip` | `avs_chip_2l` |
|---|---|---|---|
| release 2.1's layout rebuilt | `make final [LEVEL=avs_chip_2l]` | DEF ee4a9fcf..., final netlist 85f1c1b5..., synthesized netlist 0f5a8a14... (backend-17's, byte for byte) | DEF 2f0c6192..., final netlist 12c50361... (backend-2l-4's, byte for byte) |
| ECO, built twice | `make eco [LEVEL=avs_chip_2l]` | DEF 0af934a3..., final netlist fa7b7632... in both builds; GDS equal but for its date records; 1,156 cells added, 6 buffers removed, none moved (eco1-1) | DEF 693a2f88..., final netlist 0201364d... in both builds; 1,489 added, 8 removed (eco1-2l-1) |
| release bars, record check against [runs/signoff.csv](runs/signoff.csv) | `make eco-signoff SIGNOFF_FLAGS="--release -j 4"` | @@REL1@@ | @@REL2@@ |
| patterns and STIL view | `make atpg` | test coverage 98.05%, 3,127 patterns (@@ATPG1@@) | test coverage 97.88%, 3,321 patterns (@@ATPG2@@) |
| checks of the patterns | `make atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases` | @@CHK1@@ | @@CHK2@@ |
| hand-off views and read-back | `make handoff handoff-check` | @@HO1@@ | @@HO2@@ |

The figures below come from these runs and the runs named. Excerpts of the verdicts are in
[runs/signoff_excerpts_eco1.rst](runs/signoff_excerpts_eco1.rst), and of the STIL views in
[runs/atpg_stil_excerpt.stil](runs/atpg_stil_excerpt.stil) and
[runs/atpg_stil_excerpt_2l.stil](runs/atpg_stil_excerpt_2l.stil); the history of releases 1.0 to 2.1 is in
[runs/release_notes.md](runs/release_notes.md).

## Targets and measured results

Each figure names its run (recorded in [runs/runs.csv](runs/runs.csv)); the limits are the specification's.

| Target | `avs_chip_2l` (two lanes) | `avs_chip` (one lane) | Limit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS (signoff-2l-5, release-2l-1) | SIGNOFF PASS (signoff-15, release-4) | SIGNOFF PASS |
| Worst setup, func slow / typ / fast | +0.227 (`irq` output) / +3.273 / +3.796 ns; register to register +0.798 ns (signoff-2l-5) | +0.410 (`irq`) / +3.429 / +3.935 ns (signoff-15) | at least 0 |
| Worst setup, shift and capture, slow | +16.511 ns | +17.094 ns | at least 0 |
| Worst hold, func fast / typ / slow | +0.082 / +0.150 / +0.205 ns | +0.090 / +0.142 / +0.232 ns | at least 0 |
| Worst hold, shift and capture, fast | +0.101 ns | +0.099 ns | at least 0 |
| Tick length, `bench_tick_cycles` | 71 (signoff-2l-5) | 135 (signoff-15) | at most 72 / 136 |
| Die area | 7,081,560 um² (2,661.12 um square) | 6,148,813 um² (2,479.68 um square) | at most 7,081,600 / 6,149,000 um² |
| Utilization, routed (targets check) | 50.7% | 51.7% | 52% |
| Cells by sign-off's count | 40,142 (signoff-2l-5) | 33,535 (signoff-15) | at most 62,000; about 31,000 planned |
| Partial load to full load, core with SRAMs | 40.7% (power-2l-5) | 33.4% (power-13) | at most 45% |
| Idle to full load, standard cells | 14.6% | 13.3% | at most 20% |
| Full load, frame average | cells 2.749, with SRAMs 2.795, with pads 3.654 mW | cells 2.808, with SRAMs 2.870, with pads 3.740 mW | measured |
| Peak-current window | 65.76 mW over the 0.62 us two-lane burst | 52.74 mW over the 1.17 us lane burst | measured |
| Static IR drop at the peak window, VDD / VSS | 0.49% / 0.29% (signoff-2l-5) | 0.41% / 0.27% (signoff-15) | 1.6% per rail |
| Flops behind clock gates | 98.4% (7,291 of 7,409) | 98.2% (6,471 of 6,589) | at least 85% |
| Scan chains (flushed on the final netlist) | 1,853 / 1,852 / 1,852 / 1,852 | 1,648 / 1,647 / 1,647 / 1,647 | four, balanced |
| DRC (kit decks) and LVS | 0 markers; LVS passes (signoff-2l-5) | 0 markers; LVS passes (signoff-15) | clean |
| MBIST over SPI, final netlist | 11 macros, 24 of 24 gate-level items (signoff-2l-5) | 9 macros, 24 of 24 (signoff-15) | every macro |
| Coverage, lines / branches | 97.5% / 96.8% | 97.6% / 97.0% | 90% |
| Mutants, all / control | 27 of 30 / 19 of 20 | 26 of 30 / 19 of 20 | 26 of 30 / 14 of 20 |
| Hand-off read-back | 10 of 10 checks; models within 15 ps of the flat netlist (handoff-2l-2) | 10 of 10; within 10 ps (handoff-7) | within 20 ps |
| Stuck-at test coverage (fault coverage) | 97.34% (94.40%) of 359,120 faults (atpg-2l-1) | 97.28% (94.33%) of 306,282 faults (atpg-1) | test coverage at least 98% |
| Held below it by the memory shadow | 7,241 faults (2.02%); 99.42% if counted | 6,659 faults (2.17%); 99.53% if counted | named with the design change |
| Scan patterns, tester time at 25 MHz | 3,335, 1,854 shift cycles each, 247.7 ms | 3,107, 1,649 shift cycles each, 205.3 ms | measured |
| Memory test length, a failing macro's bit | 28,253 cycles, the documented figure; each of 11 macros its bit alone (mbist-cases-2l-1, RTL) | 23,116 cycles; each of 9 macros its bit alone (mbist-cases-1, RTL) | every macro |
| `TICK_CYCLES_LAST` with only axes 0 to 7 enabled | 51 or 52, each in 6 of 12 ticks over the phase of `clk` (tick-last-2l-1, RTL) | 75 in each of 12 ticks, compact order (the one-lane RTL, a bad input of tick-last-2l-1) | at most 72 / 136 |

The power figures are the sign-off command's power check at the typical corner (runs/power_2l.rst,
runs/power.rst); the clock trees of each layout are in [runs/clock_trees_2l.rst](runs/clock_trees_2l.rst) and
[runs/clock_trees.rst](runs/clock_trees.rst).

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the models' tests, the sign-off command on the sources and the locked testbench with coverage (and mutants at
the one-lane level), the flow through detailed placement with the equivalence of the netlist to the RTL, the early
sign-off of the placed layout and the floorplan and scan targets check, at both levels, the written cases of the
project's own checks and of the pattern generator, the memory test cases at both levels, and at the two-lane level the
tick length with only axes 0 to 7 enabled (`make tick-last tick-last-bad LEVEL=avs_chip_2l`). Its last line counts the
steps. In a clean clone of the release commit 1f2d916 with an empty HOME, `.ci/run` passed all 23 steps in 25 minutes
43 seconds (run ci-23, beside both levels' release runs; release 2.0's 18 steps took 19 minutes 41 seconds alone,
ci-22); at 653536f, the records' commit, in 19 minutes 38 seconds (ci-24); and at 274ab91, the merge of the pattern
checks' fix, in 18 minutes 55 seconds (ci-25). The commits after 1f2d916 add records and documents, and that fix; the
commits after 274ab91 change only documents and records, but for 9be10c0, which adds the two-lane tick-length bench,
its make targets and its two CI steps (no CI run recorded with them).

The whole sign-off of a level from a clean checkout, and the release run:

    make signoff [LEVEL=avs_chip_2l] SIGNOFF_FLAGS="-j 8" POWER_RUN=NAME SIGNOFF_RUN=NAME
    make final [LEVEL=avs_chip_2l] && signoff run signoff/avs_chip[_2l].toml --release

The production test patterns of a level, their STIL view and their checks:

    make atpg [LEVEL=avs_chip_2l]
    make atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases [LEVEL=avs_chip_2l]

`make signoff` builds the layout (`make final`: synthesis, floorplan, scan, clock trees, routing, ECO, fill, GDS with
seal ring and metal fill), runs the project's own checks of it (TopMetal2 spacing, scan flush, four-state run after
reset, the link-domain synchronizer gate, workload power ratios, floorplan and scan targets), then the sign-off
command, and writes the integration notes' timing tables from that run. `make handoff`, `make handoff-check` and `make
handoff-check-cases` build and read back the hand-off views. Every target takes `LEVEL=avs_chip_2l`, with its build in
`build/avs_chip_2l` and its records in files ending in `_2l`. The flow runs at six threads (`THREADS`), and a layout
repeats exactly at that count. `build/` is never committed.

Tools the project needs, installed on the build machine: the `signoff` command, which is the project's sign-off (only
its verdict SIGNOFF PASS is sign-off); Verilator; Python 3 with pytest and NumPy; KLayout's Python (`$PYTHON_EXE`);
OpenROAD and OpenSTA; and the synthesis, place-and-route, simulation and equivalence tools named with their versions
in [tools/README.rst](tools/README.rst). `.ci/run` installs the Python packages that the tests import.

Documents: the specification [doc/plan.rst](doc/plan.rst) with its chapters; ports and registers
[doc/interface.rst](doc/interface.rst) (its section "One lane and two lanes" lists every difference seen at the pins);
verification [doc/verification.rst](doc/verification.rst); reviews [doc/review.rst](doc/review.rst) and
[doc/design_review.rst](doc/design_review.rst); integration notes for the one-lane chip
[doc/integration.rst](doc/integration.rst) and the two-lane chip [doc/integration_2l.rst](doc/integration_2l.rst);
hand-off views [doc/handoff.rst](doc/handoff.rst).

## Closed and open

Closed in release 2.1:

- **Production test program of both chips.** The project's own generator (`tools/atpg`) models the test mode's
  capture and shift frames from the final netlist and the kit's Liberty, puts every stuck-at fault at every cell pin
  and port into one class (detected by the chain test or a capture, untestable only by a completed search, memory
  shadow, not decided), and writes the patterns and their STIL view. Its model was reviewed before it was written
  (cases TR-1 to TR-9 in [doc/design_review.rst](doc/design_review.rst)); written cases with hand-derived classes run
  in CI. Independent checks run the patterns on the final netlists serially from X with the kit's models, all by
  parallel load, and a fault sample by injection; each was seen to fail on a broken input. The test chapter is in the
  specification ([doc/plan_test.rst](doc/plan_test.rst)); the tester program and figures are in both integration notes.
- **Memory test cases** at both levels: a stuck bit in each macro's model sets that macro's `MBIST_RESULT` bit alone,
  and the test's length in cycles equals the integration notes' figure.

Open, each with its reason:

- **Test coverage below the 98% target** at both levels (97.28% and 97.34%): the memory shadow, 6,659 and 7,241
  faults on the nets into the SRAM macros and on the read-data registers that the macros drive, holds it there; with
  them it would be 99.53% and 99.42%. The design change that would raise it, a test-mode path in each SRAM wrapper, is
  a later release (the test chapter, Results). 1,403 and 2,025 faults are not decided, each with its reason.
- **Not measured or not timed.** The change of `scan_en` between shift and capture is not timed (each capture has a
  cycle without a pulse on each side, 72 ns). No transition faults, no silicon. The memory test cases run on the RTL
  only. On two lanes with only axes 0 to 7 enabled, `TICK_CYCLES_LAST` was measured 51 or 52 on the RTL only, by the
  bench `tick_last_2l_tb` beside the locked bench (tick-last-2l-1); the output latency bound of 482.5 ns that follows
  is derived, not checked.
- **Noticed, not changed.** Partial load takes 40.7% of full load on two lanes against 33.4% on one, since the compact
  issue order applies to the 16-slot lane only. The `clk` pad stands mostly in front of capture buffer 1 (review case
  FR-4). The scan stitch's grouping of a synchronizer's stages does not read the netlist's escaped names on either
  chip. Below a stuck clock net the generator takes a lockup latch as shut, which is pessimistic.
- **Found by verification, left as they are** (unchanged since release 1.1): the FFT engine's clear branches are
  reached by no input; `SPI_READ_LATE` cannot occur at the specified SPI clock; the surviving mutants are each argued
  invisible at the ports ([doc/verification.rst](doc/verification.rst)). The power unit averages the logarithmic power
  level of each bin, not the linear power (a specification decision).

## Repository

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `avs_chip` is the top of both levels |
| `tb/` | the self-checking chip testbench (`avs_tb`); `tb/unit/` unit benches |
| `model/` | bit-exact Python models of the datapath and their tests |
| `tests/` | the project's own checks' tests; `tests/cases/` stimulus, expected results and broken inputs, with their generators |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`) |
| `flow/` | one Tcl script per layout stage, the hand-off scripts, and the analysis and check scripts |
| `tools/` | everything that names a particular tool (synthesis script, make include, versions), the power and pad table scripts |
| `signoff/` | each level's sign-off configuration, the specification's locked limits and the pending list |
| `designs/` | the two-lane level's design description (the one-lane level's is `design.json`) |
| `doc/` | specification, interface, verification, reviews, integration notes, hand-off views |
| `runs/` | run records, release notes, pictures and report excerpts |

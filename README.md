# Monsoon-AVS

Monsoon-AVS is a 16-axis adaptive vibration suppression controller for servo drives, built in IHP SG13G2 for a
117.5 MHz core clock. On every sample tick (up to 100 kHz) an input link delivers one velocity error per axis; each
axis passes eight cascaded adaptive notch sections, and the filtered commands leave on an output link at the drive's
sample strobe. A spectral unit (1,024-point FFT, power averaging, peak search with parabolic interpolation and track
association) places and retires the notches. Configuration uses SPI. Each chip is one flat layout with a pad ring of
71 pads, the core logic and its SRAM macros, a seal ring and metal fill.

**Release 2.2, commit a86b4ea, brings the logic around the SRAM macros of both chips under scan test by a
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

At the release commit a86b4ea, for each level, in a clean checkout with an empty build folder:

| Run | Command | `avs_chip` | `avs_chip_2l` |
|---|---|---|---|
| release 2.1's layout rebuilt | `make final [LEVEL=avs_chip_2l]` | DEF ee4a9fcf..., final netlist 85f1c1b5..., synthesized netlist 0f5a8a14... (backend-17's, byte for byte) | DEF 2f0c6192..., final netlist 12c50361... (backend-2l-4's, byte for byte) |
| ECO, built twice | `make eco [LEVEL=avs_chip_2l]` | DEF 0af934a3..., final netlist fa7b7632... in both builds, as eco1-1's; GDS equal to it but for its date records; 1,156 cells added, 6 buffers removed, none moved (release-6) | DEF 693a2f88..., final netlist 0201364d... in both builds, as eco1-2l-1's; 1,489 added, 8 removed (release-2l-3) |
| the ECO's own checks, then the release bars with the record check against [runs/signoff.csv](runs/signoff.csv) | `make eco-checks`, then `signoff run signoff/NAME_eco1.toml --release -j 4` | own checks pass; SIGNOFF PASS, 31 checks pass, record 24 of 24, `[frozen]` 7 of 7 (release-6, 47 minutes) | own checks pass; SIGNOFF PASS, 31 checks, record 24 of 24, `[frozen]` 7 of 7 (release-2l-3, 51 minutes) |
| patterns and STIL view | `make atpg` | test coverage 98.05%, 3,127 patterns (atpg-eco1-2; patterns c68c9cb9..., faults 3bd8fc77..., STIL 32124424..., equal to atpg-eco1-1's) | test coverage 97.88%, 3,321 patterns (atpg-eco1-2l-2; patterns 37bbd471..., faults f2ff01d5..., STIL 810127c4..., equal to atpg-eco1-2l-1's) |
| checks of the patterns | `make atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases` | all pass: serial 33 patterns, 28 of 30 clock patterns using a macro's test path; parallel 3,127, no macro written or read; fault sample 200 of 200; the broken copies fail (atpg-checks-eco1-2) | all pass: serial 33 patterns, 29 of 30 using a macro's test path; parallel 3,321, no macro written or read; fault sample 200 of 200; the broken copies fail (atpg-checks-eco1-2l-2) |
| hand-off views of the ECO'd chip and read-back | `make handoff handoff-check handoff-check-cases` | 10 of 10 checks against release-6; the eight broken inputs fail (handoff-8) | 10 of 10 against release-2l-3; the broken inputs fail (handoff-2l-3) |

The figures below come from these runs and the runs named. Excerpts of the verdicts are in
[runs/signoff_excerpts_eco1.rst](runs/signoff_excerpts_eco1.rst), and of the STIL views in
[runs/atpg_stil_excerpt.stil](runs/atpg_stil_excerpt.stil) and
[runs/atpg_stil_excerpt_2l.stil](runs/atpg_stil_excerpt_2l.stil); the history of releases 1.0 to 2.1 is in
[runs/release_notes.md](runs/release_notes.md).

## Targets and measured results

Each figure names its run (recorded in [runs/runs.csv](runs/runs.csv)); the limits are the specification's. The
layouts are the ECO'd ones of release 2.2; release 2.1's figures are in [runs/release_notes.md](runs/release_notes.md).

| Target | `avs_chip_2l` (two lanes) | `avs_chip` (one lane) | Limit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS (eco1-signoff-2l-1; with the release bars, release-2l-3) | SIGNOFF PASS (eco1-signoff-1; release-6) | SIGNOFF PASS |
| ECO against release 2.1's layout (`[frozen]`) | ports, pins, pin order, outline, placement and clock tree kept; 1,489 cells added, 8 buffers removed (eco1-2l-1) | kept; 1,156 added, 6 removed (eco1-1) | every change listed |
| Function with `test_mode` at 0 | equal to release 2.1's final netlist (`make eco-equivalence`, eco-equivalence-2l-1) | equal (eco-equivalence-1) | unchanged |
| Worst setup, func slow / typ / fast | +0.227 (`irq` output) / +3.273 / +3.795 ns; register to register +0.798 ns | +0.405 (`irq`) / +3.426 / +3.934 ns | at least 0 |
| Read path into the read-data registers, setup at slow | +1.375 ns (release 2.1: +1.683 ns) | +1.226 ns (+1.610 ns) | at least 0 |
| Worst setup, shift and capture, slow | +16.509 ns | +17.092 ns | at least 0 |
| Worst hold, func fast / typ / slow | +0.086 / +0.151 / +0.256 ns | +0.091 / +0.165 / +0.275 ns | at least 0 |
| Worst hold, shift and capture, fast | +0.104 ns | +0.098 ns | at least 0 |
| `scan_en` at its last pin after the change (TR-8) | 12.429 ns, margin +60.298 ns (scan-en-arrival-eco1-2l-1) | 9.086 ns, +63.437 ns (scan-en-arrival-eco1-1) | 72 ns to the next edge |
| Tick length, `bench_tick_cycles` | 71 | 135 | at most 72 / 136 |
| Die area | 7,081,560 um² (2,661.12 um square) | 6,148,813 um² (2,479.68 um square) | at most 7,081,600 / 6,149,000 um² |
| Cells by sign-off's count | 41,414 | 34,581 | at most 62,000; about 31,000 planned |
| Partial load to full load, core with SRAMs | 40.7% | 33.4% | at most 45% |
| Idle to full load, standard cells | 14.5% | 13.2% | at most 20% |
| Full load, frame average | cells 2.762, with SRAMs 2.808 mW | cells 2.822, with SRAMs 2.885 mW | measured |
| Peak-current window | 66.04 mW over the 0.62 us two-lane burst | 52.97 mW over the 1.17 us lane burst | measured |
| Static IR drop at the peak window, VDD / VSS | 0.49% / 0.29% | 0.41% / 0.27% | 1.6% per rail |
| DRC (kit decks) and LVS | 0 markers; LVS passes | 0 markers; LVS passes | clean |
| MBIST over SPI, final netlist | 11 macros, 24 of 24 gate-level items | 9 macros, 24 of 24 | every macro |
| Coverage of the patched RTL, lines / branches | 97.5% / 96.5% | 97.6% / 96.7% | 90% |
| Mutants of the patched RTL, all / control | 27 of 30 / 19 of 20 | 26 of 30 / 19 of 20 | 26 of 30 / 14 of 20 |
| Stuck-at test coverage (fault coverage) | **97.88%** (94.96%) of 368,542 faults (atpg-eco1-2l-1): below the target by 438 faults | **98.05%** (95.11%) of 313,622 faults (atpg-eco1-1) | test coverage at least 98% |
| Class holding it below, after the change | memory shadow, 5,962 faults (next change: the memory test's address and data in the test word) | memory shadow, 4,766 faults | named with the next change |
| Scan patterns, tester time at 25 MHz | 3,321, 1,854 shift cycles each, 246.6 ms | 3,127, 1,649 shift cycles each, 206.6 ms | measured |
| `TICK_CYCLES_LAST` with only axes 0 to 7 enabled | 51 or 52, each in 6 of 12 ticks over the phase of `clk` (tick-last-2l-1, RTL) | 75 (the one-lane RTL, a bad input of tick-last-2l-1) | 51 or 52 on two lanes |

Unless another run is named, the figures of a column are from that level's ECO sign-off run and its own checks
(eco1-signoff-2l-1, eco1-signoff-1; power in [runs/power_eco1_2l.rst](runs/power_eco1_2l.rst) and
[runs/power_eco1.rst](runs/power_eco1.rst)). The scan chains, clock trees and flops behind clock gates are release
2.1's, since the ECO adds no flop and no clock gate (release notes).

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the models' tests, the sign-off command on the sources and the locked testbench with coverage (and mutants at
the one-lane level), the flow through detailed placement with the equivalence of the netlist to the RTL, the early
sign-off of the placed layout and the floorplan and scan targets check, at both levels, the written cases of the
project's own checks and of the pattern generator, the memory test cases at both levels, at the two-lane level the tick
length with only axes 0 to 7 enabled, and at the one-lane level the bench of the test-mode path on the patched RTL and
on the release RTL (`make test-path test-path-bad`). Its last line counts the steps. In a clean clone of the release
commit a86b4ea with an empty HOME, `.ci/run` passed all 27 steps in 21 minutes 16 seconds (run ci-28, beside both
levels' release sign-off runs and a pattern check), and at 01a68fe, the README's records, in 24 minutes 1 second alone
(ci-29); the commits after a86b4ea change only documents and records.

Release 2.2's ECO of a level, its own checks and its whole sign-off from a clean checkout (each builds what it needs,
from synthesis on), and the release run:

    make eco [LEVEL=avs_chip_2l]
    make eco-checks [LEVEL=avs_chip_2l] POWER_RUN=NAME
    make eco-signoff [LEVEL=avs_chip_2l] SIGNOFF_FLAGS="--release -j 4" POWER_RUN=NAME
    make eco-equivalence eco-equivalence-bad [LEVEL=avs_chip_2l]

`make eco` rebuilds release 2.1's layout (`make final`: synthesis, floorplan, scan, clock trees, routing, repair, fill,
GDS with seal ring and metal fill) if it is missing, applies `eco/eco1.patch` to a copy of the RTL, synthesizes it, and
carries the changed cones into the routed layout (`flow/eco1.mk`). `make eco-checks` runs the project's own checks of
the ECO'd layout (floorplan and scan targets, TopMetal2 spacing, scan flush, four-state run after reset, workload power
ratios), `make eco-signoff` then the sign-off command with the ECO's configuration (`signoff/NAME_eco1.toml`), and
`make eco-equivalence` proves the ECO'd final netlist equal to the released one with `test_mode` at 0. `make signoff`
still signs off release 2.1's layout with its own configuration.

The production test patterns of a level, their STIL view and their checks, on the ECO'd final netlist:

    make atpg [LEVEL=avs_chip_2l]
    make atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases [LEVEL=avs_chip_2l]

`make handoff`, `make handoff-check` and `make handoff-check-cases` build and read back the hand-off views of the
ECO'd layout (`HANDOFF_LAYOUT=release` for release 2.1's). Every target takes `LEVEL=avs_chip_2l`, with its build in
`build/avs_chip_2l` and its records in files ending in `_2l`. The flow and the ECO run at six threads (`THREADS`), and
a layout repeats exactly at that count. `build/` is never committed.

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

Closed in release 2.2:

- **The logic around the SRAM macros under scan test**, by a functional ECO on both released layouts. The two designs
  of the test chapter were compared by a count on release 2.1's fault lists before the RTL was written; the test-mode
  path was chosen, reviewed (cases TR-10 to TR-23 in [doc/design_review.rst](doc/design_review.rst)) and changed once
  by the review's finding that the chip testbench's test-mode run failed on it (TR-23). The patched RTL passes the
  locked testbench unchanged; the ECO'd layouts are signed off with `[frozen]` against release 2.1's, and their
  function with `test_mode` at 0 is proven equal to it. The ECO repeats byte for byte.
- **The generator's last fault simulation** of every fault not detected against every pattern (295 and 355 faults
  counted by it on the ECO'd netlists).
- **Review case TR-8**, the change of `scan_en` between shift and capture, measured on both ECO'd layouts.
- **`TICK_CYCLES_LAST` with only axes 0 to 7** on two lanes, measured 51 or 52 on the RTL by a bench case in CI.

Open, each with its reason:

- **Test coverage of the two-lane chip below the 98% target**: 97.88%, 438 faults short. The memory shadow holds it
  there, 5,962 faults: the macro-output side of the new select gates, the buffers and delay cells on the memory test's
  pins, the tie cells at macro pins. The next change, the memory test's address and data flops in the test word, would
  reach 888 of them by a structural count; it is a later release. The one-lane chip meets the target by 0.05 points.
- **Not run or not measured.** No transition faults,
  no silicon; the memory test cases run on the RTL only; the pattern checks run 33 patterns serially and all by
  parallel load, with no delays. The test-mode path bench reaches inside the design, so it cannot serve the sign-off
  command's mutant check, and stays a project check (the drawn mutants that fell in the changed logic were caught by
  the locked testbench). On two lanes two pin bits are tapped in front of a buffer that the ECO's repair put before the
  macro pin (TR-14).
- **Noticed, not changed.** Partial load takes 40.7% of full load on two lanes against 33.4% on one, since the compact
  issue order applies to the 16-slot lane only. The `clk` pad stands mostly in front of capture buffer 1 (review case
  FR-4). The scan stitch's grouping of a synchronizer's stages does not read the netlist's escaped names on either
  chip. Below a stuck clock net the generator takes a lockup latch as shut, which is pessimistic. The fault sample
  found one fault that the generator leaves not decided and the chain test detects from an unknown start
  ([doc/verification.rst](doc/verification.rst)).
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
| `signoff/` | each level's sign-off configurations (release and ECO), the specification's locked limits and the pending list |
| `designs/` | the two-lane level's design description (the one-lane level's is `design.json`) and the ECO's, which list the patched RTL |
| `eco/` | the ECO's RTL patch, which make applies to a copy of `rtl/` |
| `doc/` | specification, interface, verification, reviews, integration notes, hand-off views |
| `runs/` | run records, release notes, pictures and report excerpts |

# Monsoon-AVS

Monsoon-AVS is a 16-axis adaptive vibration suppression controller for servo drives, built in IHP SG13G2 for a
117.5 MHz core clock. On every sample tick (up to 100 kHz) an input link delivers one velocity error per axis; each
axis passes eight cascaded adaptive notch sections, and the filtered commands leave on an output link at the drive's
sample strobe. A spectral unit (1,024-point FFT, power averaging, peak search with parabolic interpolation and track
association) places and retires the notches. Configuration uses SPI. Each chip is one flat layout with a pad ring of
71 pads, the core logic and its SRAM macros, a seal ring and metal fill.

**Release 2.3, commit 562a4ea, mends two faults at the ports of both chips by a second functional ECO.** A lane
setting (`AXIS_ENABLE`, `ADAPT_ENABLE`, `AXIS_CFG`) written while no tick runs now takes effect within a few cycles,
so a memory test start is judged against it; and a `sync` that is high at the release of the link domain is no longer
taken as a rising edge (no false stale event after `rst_n` or a soft reset). The change is the patch
`eco/eco2.patch`, applied after release 2.2's `eco/eco1.patch` to a copy of the frozen RTL, and `make eco2` copies its
synthesized cones into each level's layout of release 2.2 with every released cell in place. The earlier layouts remain
the ECOs' starts and are rebuilt byte for byte: release 2.1's by `make final`, release 2.2's by `make eco`. The two
chips are levels of one RTL, each with its own sign-off configurations, design descriptions, outline and build folder
(`make TARGET LEVEL=NAME`):

- **`avs_chip_2l`, the two-lane chip** (the planned configuration): two notch lanes of eight axes, 11 SRAM macros, a
  tick in at most 72 cycles, die 2,661.12 um square.
- **`avs_chip`, the one-lane chip** (the default level): one lane serving all 16 axes, 9 SRAM macros, a tick in at
  most 136 cycles, die 2,479.68 um square.

<img src="runs/routed_eco2_2l.png" alt="two-lane chip after the second ECO" width="320">

The two-lane chip after the second ECO (`make eco2-picture LEVEL=avs_chip_2l`): the pad ring in violet, the SRAM macros
in green, the cells of release 2.2 in grey and the ECO's 62 cells in red, most of them beside the register file's
settings registers and a few beside the `sync` synchronizer at the core's west edge; the keep-out is the empty square at
the south-west core corner. The one-lane picture is [runs/routed_eco2.png](runs/routed_eco2.png); the pictures of
release 2.2's ECO are [runs/routed_eco1_2l.png](runs/routed_eco1_2l.png) and
[runs/routed_eco1.png](runs/routed_eco1.png), and the routed pictures of release 2.1
[runs/routed_2l.png](runs/routed_2l.png) and [runs/routed.png](runs/routed.png).

## Release 2.3

At the release commit 562a4ea, for each level, in a clean checkout with an empty build folder (release-7,
release-2l-4: the layouts built and the project's checks run at bb40ce0, whose flow inputs are those of 562a4ea), and in
the working checkout for the runs named:

| Run | Command | `avs_chip` | `avs_chip_2l` |
|---|---|---|---|
| the earlier layouts rebuilt | `make final`, `make eco` | release 2.1's DEF ee4a9fcf..., final netlist 85f1c1b5...; release 2.2's DEF 0af934a3..., final netlist fa7b7632... (their released sums, byte for byte) | release 2.1's DEF 2f0c6192..., final netlist 12c50361...; release 2.2's DEF 693a2f88..., final netlist 0201364d... |
| the ECO | `make eco2` | DEF 94f34e68..., final netlist 02b258bb... in the release checkout and in both builds of the working checkout (eco2-1); 56 cells added, 17 removed, none moved or resized | DEF f5dcb312..., final netlist a37068c5... in all three builds (eco2-2l-1); 62 added, 13 removed |
| equivalence of the final netlist with the patched RTL | `make eco2-equivalence eco2-equivalence-bad` | equivalent; release 2.2's netlist found different (eco2-equivalence-1) | equivalent; release 2.2's different (eco2-equivalence-2l-1) |
| the project's own checks, then the whole sign-off with the record written to [runs/signoff.csv](runs/signoff.csv) | `make eco2-signoff SIGNOFF_FLAGS="--record -j 4"` | own checks pass; SIGNOFF PASS, 30 checks pass, `[frozen]` 7 of 7 (eco2-signoff-1) | own checks pass; SIGNOFF PASS, 30 checks pass, `[frozen]` 7 of 7 (eco2-signoff-2l-1) |
| the release bars with the record check | `make eco2-checks`, then `signoff run signoff/NAME_eco2.toml --release -j 4` | own checks pass; SIGNOFF PASS, 31 checks pass, record 24 of 24, `[frozen]` 7 of 7 (release-7, 57 minutes) | own checks pass; SIGNOFF PASS, 31 checks, record 24 of 24, `[frozen]` 7 of 7 (release-2l-4, 61 minutes) |
| patterns and STIL view | `make atpg` | test coverage 98.034%, 3,166 patterns (atpg-eco2-1; patterns 71203d84..., faults 01cb714d..., STIL 952f317e...) | test coverage 97.895%, 3,349 patterns (atpg-eco2-2l-1; patterns 8981cd9a..., faults 8d99124e..., STIL 5fa76884...) |
| checks of the patterns | `make atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases` | all pass: serial 33 patterns, 29 of 30 clock patterns using a macro's test path; parallel 3,166, no macro written or read; fault sample 200 of 200; the broken copies fail (atpg-checks-eco2-1) | all pass: serial 33 patterns, 28 of 30 using a macro's test path; parallel 3,349, no macro written or read; fault sample 200 of 200; the broken copies fail (atpg-checks-eco2-2l-1) |
| hand-off views and read-back | `make handoff handoff-check handoff-check-cases` | 10 of 10 checks against eco2-signoff-1; the eight broken inputs fail (handoff-eco2-1) | 10 of 10 against eco2-signoff-2l-1; the broken inputs fail (handoff-eco2-2l-1) |
| the RTL cases and benches on the patched RTL | `make sync-reset sync-reset-bad mbist-cases mbist-cases-bad test-path test-path-bad`, `tick-last tick-last-bad` at two lanes | all pass (sync-reset-1, rtl-cases-eco2-1) | all pass (sync-reset-2l-1, rtl-cases-eco2-1) |

The figures below come from these runs and the runs named. Excerpts of the verdicts are in
[runs/signoff_excerpts_eco2.rst](runs/signoff_excerpts_eco2.rst), and of the STIL views in
[runs/atpg_stil_excerpt.stil](runs/atpg_stil_excerpt.stil) and
[runs/atpg_stil_excerpt_2l.stil](runs/atpg_stil_excerpt_2l.stil); the history of releases 1.0 to 2.2 is in
[runs/release_notes.md](runs/release_notes.md).

## Targets and measured results

Each figure names its run (recorded in [runs/runs.csv](runs/runs.csv)); the limits are the specification's. The
layouts are those of release 2.3; the figures of earlier releases are in [runs/release_notes.md](runs/release_notes.md).

| Target | `avs_chip_2l` (two lanes) | `avs_chip` (one lane) | Limit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS (eco2-signoff-2l-1; the release bars: release-2l-4) | SIGNOFF PASS (eco2-signoff-1; the release bars: release-7) | SIGNOFF PASS |
| ECO against release 2.2's layout (`[frozen]`) | ports, pins, pin order, outline, placement and clock tree kept; 62 cells added, 13 removed (eco2-2l-1) | kept; 56 added, 17 removed (eco2-1) | every change listed |
| Function of the final netlist | equal to the patched RTL with `scan_en` at 0 (`make eco2-equivalence`, eco2-equivalence-2l-1) | equal (eco2-equivalence-1) | the RTL |
| Worst setup, func slow / typ / fast | +0.226 (`irq` output) / +3.273 / +3.795 ns; register to register +0.631 ns | +0.405 (`irq`) / +3.426 / +3.934 ns; register to register +0.776 ns | at least 0 |
| Read path into the read-data registers, setup at slow | +1.375 ns on release 2.2's layout (eco1-signoff-2l-1; release 2.1: +1.683 ns) | +1.226 ns (eco1-signoff-1; +1.610 ns) | at least 0 |
| Worst setup, shift and capture, slow | +16.524 ns | +17.097 ns | at least 0 |
| Worst hold, func fast / typ / slow | +0.086 / +0.157 / +0.259 ns | +0.091 / +0.165 / +0.275 ns | at least 0 |
| Worst hold, shift and capture, fast | +0.104 ns | +0.098 ns | at least 0 |
| `scan_en` at its last pin after the change (TR-8) | 12.429 ns, margin +60.298 ns on release 2.2's layout (scan-en-arrival-eco1-2l-1) | 9.086 ns, +63.437 ns (scan-en-arrival-eco1-1) | 72 ns to the next edge |
| Tick length, `bench_tick_cycles` | 71 | 135 | at most 72 / 136 |
| Die area | 7,081,560 um² (2,661.12 um square) | 6,148,813 um² (2,479.68 um square) | at most 7,081,600 / 6,149,000 um² |
| Cells by sign-off's count | 41,303 | 34,463 | at most 62,000; about 31,000 planned |
| Partial load to full load, core with SRAMs | 40.7% | 33.4% | at most 45% |
| Idle to full load, standard cells | 14.5% | 13.2% | at most 20% |
| Full load, frame average | cells 2.762, with SRAMs 2.808 mW | cells 2.822, with SRAMs 2.885 mW | measured |
| Peak-current window | 66.05 mW over the 0.62 us two-lane burst | 52.97 mW over the 1.17 us lane burst | measured |
| Static IR drop at the peak window, VDD / VSS | 0.49% / 0.29% | 0.41% / 0.27% | 1.6% per rail |
| DRC (kit decks) and LVS | 0 markers; LVS passes | 0 markers; LVS passes | clean |
| MBIST over SPI, final netlist | 11 macros, 24 of 24 gate-level items | 9 macros, 24 of 24 | every macro |
| Coverage of the patched RTL, lines / branches | 97.5% / 96.5% | 97.6% / 96.7% | 90% |
| Mutants of the patched RTL, all / control | 27 of 30 / 19 of 20 | 26 of 30 / 19 of 20 | 26 of 30 / 14 of 20 |
| Stuck-at test coverage (fault coverage) | **97.895%** (94.977%) of 368,824 faults (atpg-eco2-2l-1): below the target by 376 faults | **98.034%** (95.101%) of 313,856 faults (atpg-eco2-1) | test coverage at least 98% |
| Class holding it below | memory shadow, 5,978 faults (next change: the memory test's address and data in the test word) | memory shadow, 4,766 faults | named with the next change |
| Scan patterns, tester time at 25 MHz | 3,349, 1,854 shift cycles each, 248.7 ms | 3,166, 1,649 shift cycles each, 209.1 ms | measured |
| `TICK_CYCLES_LAST` with only axes 0 to 7 enabled | 51 or 52, each in 6 of 12 ticks over the phase of `clk` (tick-last-2l-1, RTL) | 75 (the one-lane RTL, a bad input of tick-last-2l-1) | 51 or 52 on two lanes |

Unless another run is named, the figures of a column are from that level's ECO sign-off run and its own checks
(eco1-signoff-2l-1, eco1-signoff-1; power in [runs/power_eco1_2l.rst](runs/power_eco1_2l.rst) and
[runs/power_eco1.rst](runs/power_eco1.rst)). The scan chains, clock trees and flops behind clock gates are release
2.1's, since the ECO adds no flop and no clock gate (release notes).

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the models' tests, the sign-off command on the sources and the locked testbench with coverage (and mutants at
the one-lane level) on the patched RTL of release 2.3, the flow through detailed placement with the equivalence of the
netlist to the RTL, the early sign-off of the placed layout and the floorplan and scan targets check, at both levels,
the written cases of the project's own checks and of the pattern generator, the memory test cases and the bench of
`sync` at the release of the link domain at both levels (`make sync-reset sync-reset-bad`), at the two-lane level the
tick length with only axes 0 to 7 enabled, and at the one-lane level the bench of the test-mode path on the patched RTL
and on the release RTL (`make test-path test-path-bad`). The RTL cases run on the patched RTL (`make eco2-rtl`, which
needs no layout); the flow runs on the frozen RTL, whose layout the ECOs start from. Its last line counts the steps.
In a clean clone of aa49c30 with an empty HOME, `.ci/run` passed all 31 steps in 23 minutes 34 seconds (run ci-33),
and at acab060 in 29 minutes 56 seconds (ci-32, beside four whole sign-off runs); the commits after aa49c30 change only
records.

Release 2.3's ECO of a level, its own checks, its whole sign-off from a clean checkout (each builds what it needs, from
synthesis on) and the equivalence of its final netlist with the patched RTL:

    make eco2 [LEVEL=avs_chip_2l]
    make eco2-checks [LEVEL=avs_chip_2l] POWER_RUN=NAME
    make eco2-signoff [LEVEL=avs_chip_2l] SIGNOFF_FLAGS="--release -j 4" POWER_RUN=NAME
    make eco2-equivalence eco2-equivalence-bad [LEVEL=avs_chip_2l]

`make eco2` rebuilds release 2.1's layout (`make final`: synthesis, floorplan, scan, clock trees, routing, repair,
fill, GDS with seal ring and metal fill) and release 2.2's (`make eco`) if they are missing, applies `eco/eco1.patch`
and `eco/eco2.patch` to a copy of the RTL, synthesizes it, and carries the changed cones into release 2.2's routed
layout (`flow/eco2.mk`, with the scripts `flow/functional_eco_cones.py` and `flow/functional_eco.tcl` that both ECOs
use). `make eco2-checks` runs the project's own checks of the layout (floorplan and scan targets, TopMetal2 spacing,
scan flush, four-state run after reset, workload power ratios), `make eco2-signoff` then the sign-off command with the
configuration `signoff/NAME_eco2.toml`, and `make eco2-equivalence` proves the final netlist equal to the patched RTL
with `scan_en` at 0 and the scan outputs taken off both sides; `eco2-equivalence-bad` gives the same check release
2.2's final netlist, where it must find a difference. The targets of release 2.2 (`make eco`, `eco-checks`,
`eco-signoff`, `eco-equivalence`) and of release 2.1 (`make final`, `make signoff`) build and judge those layouts.
Their RTL fails the locked testbench's memory test run, and with it the coverage runs, the mutant check's run with no
mutant on and the runs on both netlists; each of these items is a row of the pending list (`signoff/pending`) with its
figure, so `make signoff` and `make eco-signoff` end in SIGNOFF OPEN at both levels, not SIGNOFF PASS (see the open
items below). Release 2.3 is signed off by `make eco2-signoff`.

The production test patterns of a level, their STIL view and their checks, on the final netlist of release 2.3:

    make atpg [LEVEL=avs_chip_2l]
    make atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases [LEVEL=avs_chip_2l]

`make handoff`, `make handoff-check` and `make handoff-check-cases` build and read back the hand-off views of the
layout of release 2.3 (`HANDOFF_LAYOUT=eco1` for release 2.2's, `release` for release 2.1's). Every target takes
`LEVEL=avs_chip_2l`, with its build in `build/avs_chip_2l` and its records in files ending in `_2l`. The flow and the
ECOs run at six threads (`THREADS`), and a layout repeats exactly at that count. `build/` is never committed.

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

Closed in release 2.3:

- **A lane setting written while no tick runs takes effect within a few cycles** (Registers, Requests that meet), so
  a memory test start is refused after an axis is enabled between ticks and runs after `AXIS_ENABLE` = 0 is written
  after traffic. The locked testbench's memory test run, now checking this, fails on the RTL of releases 2.1 and 2.2
  and passes on the patched RTL of release 2.3; an assertion in each lane checks that the settings in effect hold
  still while the lane runs.
- **A `sync` that is high at the release of the link domain is no rising edge** (link chapter, Resets), after
  `rst_n`, a core soft reset or a link soft reset; one that rises after the release edge still counts. The bench
  `tb/sync_reset_tb.sv` (in CI at both levels) fails on release 2.2's RTL and on three one-line mutants of the mend,
  and passes on the patched RTL. The other edge detectors of the link domain were read: the input link's frame start
  follows its own rule (a frame high at the first edge after the release is not taken), and the toggle crossings reset
  both ends together.
- **Both layouts changed by a second functional ECO** with every released cell in place (`[frozen]` against release
  2.2's layouts), their final netlists proven equal to the patched RTL, and eight behaviours at the ports stated in
  the specification where a reader looks.

Open, each with its reason:

- **The sign-off configurations of releases 2.1 and 2.2 end in SIGNOFF OPEN, not SIGNOFF PASS** (`make signoff`,
  `make eco-signoff`; runs signoff-16, signoff-2l-6, eco1-signoff-2 and eco1-signoff-2l-2 at acab060 in clean
  checkouts, excerpts in [runs/signoff_excerpts_earlier.rst](runs/signoff_excerpts_earlier.rst)). Their RTL applies a
  lane setting written while no tick runs only at the next tick's opening, so the locked memory test run
  `test=mbist_busy` fails 3 of 1,327 checks at one lane and 3 of 1,523 at two, on the RTL and on the synthesized and
  final netlists from each of the four starts; the coverage runs and the mutant check's run with no mutant on stop at
  it, so these configurations measure no coverage and judge no mutant. These five items of each configuration are the
  rows of the pending list; every other check passes (26 at release 2.1, 27 at release 2.2, with record 24 of 24 and
  timing as in those releases' own runs: +0.410 / +0.090 ns and +0.227 / +0.082 ns at release 2.1, +0.405 / +0.091
  ns and +0.227 / +0.086 ns at release 2.2). The RTL and layouts stay as released, since release 2.3's ECO starts from
  them; release 2.3's configurations pass the same items.
- **Test coverage of the two-lane chip below the 98% target**: 97.895%, 376 faults short. The memory shadow holds it there, 5,978
  faults: the macro-output side of the test-mode path's select gates, the buffers and delay cells on the memory test's
  pins, the tie cells at macro pins. The next change, the memory test's address and data flops in the test word, would
  reach 888 of them by a structural count on release 2.2's fault list (not counted again); it is a later release. The
  one-lane chip meets the target with 98.03%.
- **One cycle of the memory test start, found by reading and not run**: an `AXIS_ENABLE` written while a tick runs is
  applied in the first cycle after the tick in which every lane is idle and no word is held, which is also the first
  cycle in which a start can be accepted; a start judged in exactly that cycle sees the value before the write, so the
  test runs where the rule would refuse it. No tick opens during the test, so the lanes see no effect (design review
  SR-5).
- **Not run or not measured.** No transition faults, no silicon; the memory test cases and the benches of the
  test-mode path and of `sync` run on the RTL only; the pattern checks run 33 patterns serially and all by parallel
  load, with no delays. The test-mode path bench reaches inside the design, so it cannot serve the sign-off command's
  mutant check, and stays a project check. On two lanes two pin bits are tapped in front of a buffer that release
  2.2's repair put before the macro pin (TR-14). The change of `scan_en` between shift and capture (TR-8) was measured
  on release 2.2's layouts; release 2.3 changes no cell of the scan enable's tree, and it was not measured again.
- **Noticed, not changed.** Partial load takes 40.7% of full load on two lanes against 33.4% on one, since the compact
  issue order applies to the 16-slot lane only. The `clk` pad stands mostly in front of capture buffer 1 (review case
  FR-4). The scan stitch's grouping of a synchronizer's stages does not read the netlist's escaped names on either
  chip. Below a stuck clock net the generator takes a lockup latch as shut, which is pessimistic. The fault sample of
  release 2.2 found one fault that the generator leaves not decided and the chain test detects from an unknown start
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
| `designs/` | the two-lane level's design description (the one-lane level's is `design.json`) and the ECOs', which list the patched RTL of each release |
| `eco/` | the ECOs' RTL patches (`eco1.patch` of release 2.2, `eco2.patch` of release 2.3), which make applies in turn to a copy of `rtl/` |
| `doc/` | specification, interface, verification, reviews, integration notes, hand-off views |
| `runs/` | run records, release notes, pictures and report excerpts |

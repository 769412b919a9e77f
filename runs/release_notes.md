# Monsoon-AVS release notes

The history of the releases and of the two-lane chip's first pass, moved here from the README at each release. Each
section keeps the text it had when it was written; a figure names the run that made it, and the runs are in
[runs.csv](runs.csv). Paths in the text are from the repository's root. The README carries the present state.

## Release 2.3

Release 2.3 (commit 562a4ea, with documents and records after it) mends two faults at the ports of both chips by a
second functional ECO on release 2.2's layouts, which `make eco` still rebuilds byte for byte: a lane setting written
while no tick runs now takes effect within a few cycles, and a `sync` that is high at the release of the link domain is
no rising edge. The ECO copies 45 and 48 cells from the patched RTL's synthesis and adds 56 and 62 cells with repair's
buffers, removing 17 and 13 cells of the old logic, with no released cell moved or resized (eco2-1, eco2-2l-1); both
layouts pass the sign-off command (eco2-signoff-1, eco2-signoff-2l-1) and their final netlists are proven equal to the
patched RTL. The locked chip testbench's memory test run, which the specification's lock changed to check the first
fault, passes on the patched RTL; a new bench checks the second at both levels. The patterns were made again: 98.034%
test coverage on one lane and 97.895% on two (atpg-eco2-1, atpg-eco2-2l-1). The README carries the figures and what
stays open.

After the release, at commit acab060, the pending list names every item that the locked memory test run fails on the
sign-off configurations of releases 2.1 and 2.2 (the bench run, the coverage runs, the mutant check's run with no
mutant on and the runs on both netlists), so that `make signoff` and `make eco-signoff` end in SIGNOFF OPEN at both
levels (signoff-16, signoff-2l-6, eco1-signoff-2, eco1-signoff-2l-2); no design, flow or test file changed.

## Release 2.2

Release 2.2 (commit a86b4ea) brings the logic around the SRAM macros of both chips under scan test by a functional ECO
on release 2.1's routed layouts, which `make final` still rebuilds byte for byte. Of the test chapter's two designs
the test-mode path was chosen by a structural count on release 2.1's fault lists; the path is taken when `test_mode`
and the wrapper's memory test flag are both 1, after the first form (on `test_mode` alone) failed the chip testbench's
test-mode run (review case TR-23). The ECO copies 976 and 1,262 cells from the patched RTL's synthesis into the
layouts and adds 1,156 and 1,489 cells with repair's buffers and diodes, with no released cell moved or resized
(eco1-1, eco1-2l-1); both ECO'd layouts pass the sign-off command (eco1-signoff-1, eco1-signoff-2l-1). The pattern
generator, now with a last fault simulation, reaches 98.05% test coverage on one lane and 97.88% on two
(atpg-eco1-1, atpg-eco1-2l-1); the two-lane chip stays 438 faults short, held by the memory shadow. Review case TR-8
was measured on both layouts, and `TICK_CYCLES_LAST` with only axes 0 to 7 on the two-lane RTL (51 or 52). The README
carries the figures and what stays open.

The README's table of release 2.2, as it stood until release 2.3:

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

## Release 2.1

Release 2.1 (commit 1f2d916) adds the production test program of both chips and the memory-test cases, and changes no
RTL, constraint, layout script or sign-off configuration: both layouts rebuilt byte for byte and passed the release
bars again (release-5, release-2l-2). The project's stuck-at pattern generator reaches 97.28% and 97.34% test coverage
(atpg-1, atpg-2l-1), below the specification's target of 98% because of the memory shadow; the test
chapter of the specification gives the figures, the checks and what stays open.

The README's table of release 2.1, as it stood until release 2.2:

At the release commit 1f2d916, for each level, in a clean checkout with an empty build folder:

| Run | Command | `avs_chip` | `avs_chip_2l` |
|---|---|---|---|
| layout rebuilt | `make final [LEVEL=avs_chip_2l]` | DEF ee4a9fcf..., final netlist 85f1c1b5..., synthesized netlist 0f5a8a14... (backend-17's, byte for byte; GDS equal to release-4's but for its date records, a64bda6b...; 12 minutes 49 seconds) | DEF 2f0c6192... (backend-2l-4's, byte for byte), final netlist 12c50361... (GDS dbde080f... without dates, as release-2l-1; 16 minutes 14 seconds) |
| patterns and STIL view | `make atpg` | test coverage 97.28%, 3,107 patterns; patterns 041d14fa..., faults a8b231dd..., STIL 853d67de... (atpg-1, 23 minutes) | test coverage 97.34%, 3,335 patterns; patterns 757c5485..., faults a5a11db2..., STIL 1d12048f... (atpg-2l-1, 35 minutes) |
| checks of the patterns | `make atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases` | all pass: serial 33 patterns, parallel 3,107, fault sample 200 of 200 detected ones detected; the broken copies fail (atpg-checks-1; again with the checks' fix of 274ab91, atpg-checks-2) | all pass: serial 33 patterns, parallel 3,335, fault sample 200 of 200; the broken copies fail (atpg-checks-2l-1, atpg-checks-2l-2) |
| release bars, record check against [runs/signoff.csv](runs/signoff.csv) | `signoff run signoff/NAME.toml --release -j 4` | SIGNOFF PASS, 30 checks pass, record 24 of 24 (release-5, 61 minutes) | SIGNOFF PASS, 30 checks pass, record 24 of 24 (release-2l-2, 66 minutes) |
| memory test cases | `make mbist-cases mbist-cases-bad` | passed in ci-23 at 1f2d916; recorded at 64fcf5c: 10 cases pass, 8 bad inputs fail (mbist-cases-1) | passed in ci-23; recorded: 12 pass, 7 fail (mbist-cases-2l-1) |

The README's figures of release 2.1 came from these runs and from release 2.0's (signoff-15, signoff-2l-5 and the runs named); the
commits after 1f2d916 add documents and records, a fix of the pattern checks' fault injection (274ab91), with which
the checks were run again on the release files, and the two-lane tick-length bench with its make targets (9be10c0, run
tick-last-2l-1). Excerpts of the verdicts are in [runs/signoff_excerpts.rst](runs/signoff_excerpts.rst) and
[runs/signoff_excerpts_2l.rst](runs/signoff_excerpts_2l.rst), and of the STIL views in
[runs/atpg_stil_excerpt.stil](runs/atpg_stil_excerpt.stil) and
[runs/atpg_stil_excerpt_2l.stil](runs/atpg_stil_excerpt_2l.stil); the history of releases 1.0 to 2.0 is in
[runs/release_notes.md](runs/release_notes.md).


## Targets and measured results of release 2.1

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

The power figures are the sign-off command's power check at the typical corner (runs/power_2l.rst,
runs/power.rst); the clock trees of each layout are in [runs/clock_trees_2l.rst](runs/clock_trees_2l.rst) and
[runs/clock_trees.rst](runs/clock_trees.rst).

## Release 2.0

Release 2.0 (commit 0455573) releases both chips from one RTL: the two-lane chip `avs_chip_2l`, the planned
configuration, for the first time, and the one-lane chip `avs_chip`, whose layout is release 1.1's byte for byte. The
README gives its runs, figures and open items; this section says what changed from release 1.1.

- **Two-lane chip released.** After its first full pass (below), the release commit's own runs passed at this level:
  `make signoff` and `signoff run --release` from clean checkouts, the hand-off views built and read back (ten of ten
  checks), the integration notes of its own ([../doc/integration_2l.rst](../doc/integration_2l.rst)) with bond pad
  tables generated from its final DEF (`tools/pad_table.py`), and the interface chapter's list of every difference
  between one lane and two at the pins and registers.
- **Two-lane die area in the specification's limits.** The locked two-lane limits now hold `die_area_um2` at most
  7,081,600 um², and the level's configuration no longer holds a goal of its own.
- **Hand-off Liberty models corrected at their cause, both levels.** The model's session timed a gate's inputs as
  switching together (the layout tool's default), where sign-off and the flat read-back time them one by one: on
  release 1.1's layout that made the SPI reset path 38 ps fast and the model's `spi_csn` hold 35 ps short at slow.
  `rst_n` and `sync`, asynchronous inputs that the constraints bound by `set_max_delay -ignore_clock_latency`, have no
  clock check in the model. The read-back checks both, and confirms by the final DEF's sum that the sign-off run it
  compares with is of the same layout; each has a failing case. From handoff-2 to handoff-6 three of the ten checks
  failed; in handoff-7 and handoff-2l-2 all ten pass, with every port within 10 ps and 15 ps of the flat netlist.
  ([../doc/handoff.rst](../doc/handoff.rst), Release 2.0: the models at their cause.)
- **Measured peak windows in the plan** in place of the first estimate of 40 to 60 mW: 52.74 mW on one lane, 65.76 mW
  on two.
- **Found while documenting.** The one-lane integration notes put every bond pad centre 105 um from the die edge; the
  generated table shows 105.68 um on the east and north sides (the text is corrected). On two lanes with only axes 0
  to 7 enabled, lane 0 starts eight link words before lane 1, so `TICK_CYCLES_LAST` reads 51 or 52, not 70 or 71; the
  link chapter now derives it, and no run has measured it.

The RTL is unchanged since the two-lane RTL freeze (01e228b); the flow scripts since ec31a8e; the commits up to the
release commit change the hand-off scripts and their checks, the locked limits and the two-lane configuration.

### Release 2.0 runs (the README at release 2.0)

At the release commit 0455573, for each level, from clean checkouts with empty build folders:

| Run | Command | `avs_chip` | `avs_chip_2l` |
|---|---|---|---|
| whole sign-off with the project's own checks | `make -j 2 signoff [LEVEL=avs_chip_2l] SIGNOFF_FLAGS="-j 5"` | SIGNOFF PASS, 30 checks pass (signoff-15, 77 minutes) | SIGNOFF PASS, 30 checks pass (signoff-2l-5, 104 minutes) |
| release bars, record check against [signoff.csv](signoff.csv) | `make final`, then `signoff run signoff/NAME.toml --release -j 4` | SIGNOFF PASS, 30 checks pass, record 24 of 24 (release-4) | SIGNOFF PASS, 30 checks pass, record 24 of 24 (release-2l-1) |
| hand-off views and their read-back | `make -k handoff handoff-check handoff-check-cases` | 10 of 10 checks; the 8 broken inputs fail (handoff-7) | 10 of 10 checks; the 8 broken inputs fail (handoff-2l-2) |

The first two-lane `make signoff` (signoff-2l-4) was killed by the machine running out of memory, with four runs side
by side, after the project's own checks had passed; it was run again from a new clean checkout. `make
handoff-check-cases` was given `SIGNOFF_DIR` on the command line, for a fault of the make file's include order that
commit 61bbe69 fixes. Both levels rebuilt their layouts of record byte for byte: `avs_chip` backend-17 (DEF sha256 ee4a9fcf..., final
netlist 85f1c1b5..., synthesized netlist 0f5a8a14...), `avs_chip_2l` backend-2l-4 (DEF 2f0c6192...). The figures
below come from these runs, at commit 0455573; the commits after it add documents, records, the bond pad table
generator with its CI step and the fix of the hand-off cases' make variable, and change no RTL, constraint, layout
script or sign-off configuration. Excerpts of the verdicts are in
[runs/signoff_excerpts.rst](signoff_excerpts.rst) and [runs/signoff_excerpts_2l.rst](signoff_excerpts_2l.rst);
the history of releases 1.0 and 1.1 and of the two-lane chip's first pass is in
[runs/release_notes.md](release_notes.md).

## Release 1.1 (commit a619c63) and release 1.0 (commit e54044d)

**Release 1.1: signed off at commit a619c63 (SIGNOFF PASS).** Release 1.0 (commit e54044d, SIGNOFF PASS in signoff-9 and
release-1) is the previous release and still rebuilds from its commit.

From a clean checkout of a619c63 with an empty build folder, `make -j 3 signoff SIGNOFF_FLAGS="-j 7 --record"
POWER_RUN=power-12 SIGNOFF_RUN=signoff-14` built the layout (backend-17, byte for byte), passed every one of the
project's own checks and ended **SIGNOFF PASS** (run signoff-14, 61 minutes in all: 29 checks pass, 5 not applicable,
the lock compared). In a second clean checkout of a619c63, `make final` and `signoff run signoff/avs_chip.toml
--release -j 7` ended **SIGNOFF PASS** with the release bars (run release-3, 8 and 28 minutes: 30 checks pass, the
lock compared, the record check comparing 24 figures with [runs/signoff.csv](signoff.csv)). That file holds the
figures of signoff-13, the same `make signoff` at commit b09463a (SIGNOFF PASS, 61 minutes), which differs from a619c63
only in the records; signoff-14 wrote the same figures (the `avs_chip` rows; the `avs_chip_2l` rows are the two-lane
chip's). Excerpts of the three runs are in [runs/signoff_excerpts.rst](signoff_excerpts.rst). The release 1.1
figures below are from these runs. The commits after a619c63 add the two-lane level; the one-lane level still builds
release 1.1's layout from them, byte for byte (see the next section).

Release 1.1 recovers power on the partial-load and idle workloads ([runs/power_recovery.rst](power_recovery.rst)):
with at most 8 of its 16 slots enabled, the lane issues them in a compact order of 8-cycle rounds (same results, half
the clock), and the 14 synchronizers (28 flops) of link-domain inputs run behind a clock gate that a synchronized copy
of the link gate's state opens (the crossing argument in [doc/plan_link.rst](../doc/plan_link.rst), its test at the frame
edges in `make link-sync-gate`). Partial load fell from 44.2% to 33.4% of full load, idle from 16.8% to 13.3%, and
full load itself from 2.905 to 2.808 mW of standard cells (power-11). Its first sign-off (commit 010c9f1, signoff-12
and release-2) was not signed off: the new RTL's mutant draw caught 25 of 30, 26 needed. Since then:

- the bench has a twelfth run, `test=compact`, for the compact order (eight scattered axes, one axis in slot 15, and
  `AXIS_ENABLE` changed during ticks across 8 and 9 enabled axes both ways and from none to eight), every output
  bit-exact against the model and every tick's `TICK_CYCLES_LAST` against its bound; it catches the survivor, and the
  draw catches 26 of 30 and 19 of 20 (signoff-13). The release 1.0 bench keeps every line: `git diff e54044d -- tb
  tests/cases` shows only added lines and files (27 files, 1,417 insertions, no deletion);
- the scan outputs are held low outside test mode: in power-9's peak window the `scan_out[2]` pad took 6.31 mW
  following its chain's last flop; the peak window is now 52.74 mW, pads 0.02 mW
  ([runs/scan_out_power.rst](scan_out_power.rst));
- the hand-off read-back's `irq` difference (+0.531 against sign-off's +0.366 ns) is named and corrected: the flat read
  left out the board driver of the clock input `clk`. It now gives sign-off's slack at every timed output at every
  corner and fails on a difference over 20 ps ([doc/handoff.rst](../doc/handoff.rst)).

**RTL freeze** is declared at commit a4b8516: after it, an RTL change needs a reason from a report, a review or a
failing test, named in its commit message. The changes since then: the power reports of the routed layouts (commits
bb7f9d4 and 2f092a1: clock gates per buffer word, the lane's forward line as entries, one gate for the pass flags, the
gated test clock, the interrupt status enable; commit 44591e6: the register groups on the free clock that change only
at rare events behind gates of their own; commit fe596b1, release 1.1: the compact lane order and the gate of the
link-domain synchronizers, both named after the partial and idle windows of run power-6; commits 0a2a7f3 and f54d81f,
release 1.1: the scan output hold, for the `scan_out[2]` pad in the peak window of power-9, a reason that the power
record and commit 87374a9 give and the messages of those two commits do not name), the whole
sign-off run's RTL check (commit ee14143: the buffer words as registers of their own) and review case SR-5 (commit
7e46425: the memory test starts only while the tick sequencer is idle, and no tick wakes while the test runs). After
release 1.1, commit 01e228b adds the define `AVS_TWO_LANES`, by which the two-lane level's design description selects
two lanes; the one-lane synthesized netlist is unchanged.

## Two-lane chip: the first full pass (before release 2.0)


The two-lane chip, level `avs_chip_2l`, is release 1.1's RTL with the define `AVS_TWO_LANES` set by its design
description ([designs/avs_chip_2l.json](../designs/avs_chip_2l.json)), its own sign-off configuration
([signoff/avs_chip_2l.toml](../signoff/avs_chip_2l.toml), which includes the specification's locked limits of the
level), its own outline and its own build folder (`build/avs_chip_2l`). Every make target takes it as `make TARGET
LEVEL=avs_chip_2l`; `avs_chip`, the default, stays one lane.

**Stage: first full pass, SIGNOFF PASS (signoff-2l-3); not released.** The layout of record is backend-2l-4: `make final LEVEL=avs_chip_2l` in a
clean checkout (bde98e8 for the layout, ec31a8e for its metal fill), routed, filled and sealed into a GDS. Its whole
sign-off run, **signoff-2l-3** (`make -j 3 signoff LEVEL=avs_chip_2l SIGNOFF_FLAGS="-j 7 --record"
POWER_RUN=power-2l-3 SIGNOFF_RUN=signoff-2l-3` in that checkout, 66 minutes in all), passed every one of the
project's own checks at this level (the targets check, the scan flush of all four chains of the final netlist, the
four-state run after reset and its failing cases, the link-domain synchronizer gate and its failing cases, the power
ratios, the TopMetal2 spacing check) and ended **SIGNOFF PASS** (29 checks pass, 5 not applicable), in every mode (func, shift, capture) at the slow,
typical and fast corners. The two runs before it each failed one item, and each cause was fixed in the flow:

| Run | Layout | Verdict | Miss by class | Cause | Fix |
|---|---|---|---|---|---|
| signoff-2l-1 | backend-2l-2 | SIGNOFF FAIL, 28 checks pass | crossings: the first stage of `u_link_tx.u_sync_sync` fed a scan lockup latch | the scan stitch's synchronizer pattern missed the netlist's escaped names | scan stitch, bde98e8 |
| signoff-2l-2 | backend-2l-3 | SIGNOFF FAIL, 28 checks pass | DRC: M4Fil.h, 24.87% of Metal4 in one 800 um window in the middle of the core | sparse Metal4 over the logic between the lanes and the FFT | finer fill in windows under 25.5%, 549f623 and ec31a8e |
| signoff-2l-3 | backend-2l-4 | SIGNOFF PASS, 29 checks pass | none | | |

The run record is [runs/two_lane.rst](two_lane.rst), the verdict lines are in
[runs/signoff_excerpts_2l.rst](signoff_excerpts_2l.rst), and the figures are the `avs_chip_2l` rows of
[runs/signoff.csv](signoff.csv). backend-2l-4 keeps backend-2l-3's DEF and netlist (only the metal fill of the
GDS changed), so signoff-2l-3 and power-2l-3 gave signoff-2l-2's and power-2l-2's figures; the clock trees were
reported on that DEF (clock-2l-2). The release run (`signoff run ... --release`) and the hand-off views of the
two-lane chip are not done.

**RTL freeze of the two-lane chip** is declared at commit 01e228b: the first pass called for no RTL change beyond the
define that selects the lane count. The one-lane chip's RTL is the same.

The one-lane level still gives release 1.1's layout. In a clean checkout of ec31a8e, the last commit that changes a
source or a flow script, `make final` (run rebuild-1l-2) gave the DEF, the final netlist and the synthesized netlist of
backend-17 byte for byte (sha256 ee4a9fcf..., 85f1c1b5... and 0f5a8a14...), and a GDS that equals release-3's but
for its date records; the commits after ec31a8e change only documents and records. An earlier rebuild at 8c5bca7
(rebuild-1l-1) gave the same.

Lane 0 serves axes 0 to 7 and lane 1 axes 8 to 15. At partial load (axes 0, 5, 10 and 15) each lane has two enabled
slots and opens its root gate for its burst: lane 0's gate passes 77.8 and lane 1's 96.5 of the 1,175 `clk` edges a
tick. In idle neither lane has an enabled slot, and both gates pass none (power-2l-2,
[runs/root_gates_2l.rst](root_gates_2l.rst)). The floorplan's derivation, the macro places and the known risks
with their figures are in the floorplan chapter ([doc/plan_floorplan.rst](../doc/plan_floorplan.rst), Two-lane chip),
the review of the floorplan and lane map in [doc/design_review.rst](../doc/design_review.rst) (FR-1 to FR-5), the cells
by unit in [doc/plan.rst](../doc/plan.rst) (Budgets), and the clock trees in
[runs/clock_trees_2l.rst](clock_trees_2l.rst).

Release 1.1 against the two-lane chip, each figure with its run:

| Figure | Release 1.1 (`avs_chip`) | Two-lane chip (`avs_chip_2l`) | Limit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS (signoff-13, signoff-14, release-3) | SIGNOFF PASS (signoff-2l-3); SIGNOFF FAIL in signoff-2l-1 and signoff-2l-2, one item each, fixed | SIGNOFF PASS |
| Lanes, axes a lane | 1, 16 | 2, 8 (lane 0 axes 0 to 7, lane 1 axes 8 to 15) | |
| Cells, synthesized netlist | 33,482 by unit (backend-17); 33,535 by sign-off's count (signoff-13) | 40,089 by unit at the first synthesis (synth-2l-1); 40,142 by sign-off's count (signoff-2l-2, signoff-2l-3) | about 31,000 planned; at most 62,000 |
| Macros | 9 | 11 | |
| Die | 2,479.68 um square, 6,148,813 um² | 2,661.12 um square, 7,081,560 um² | one lane 6,149,000 um²; two lanes none in the limits, 7,081,600 um² in the level's configuration |
| Utilization, routed (targets check) | 51.7% (signoff-13) | 50.7% (signoff-2l-2, signoff-2l-3) | 52% |
| `bench_tick_cycles` | 135 (signoff-13) | 71 (bench-2l-1, signoff-2l-1 to -3) | at most 136 and at most 72 |
| Placed timing, func slow | +0.692 ns (backend-17) | +0.095 ns (backend-2l-3) | within 5% of the period |
| Worst setup, func slow / typ / fast | +0.410 / +3.429 / +3.935 ns | +0.227 (the `irq` output) / +3.273 / +3.796 ns; register to register +0.798 ns at slow (signoff-2l-2, signoff-2l-3) | at least 0 |
| Worst setup, shift and capture, slow | +17.094 ns | +16.511 ns | at least 0 |
| Worst hold, func fast / typ / slow | +0.090 / +0.142 / +0.232 ns | +0.082 / +0.150 / +0.205 ns | at least 0 |
| Worst hold, shift and capture, fast | +0.099 ns | +0.101 ns | at least 0 |
| Full load, frame average | standard cells 2.808 mW, core with SRAMs 2.870 mW, with pads 3.74 mW (power-11) | standard cells 2.749 mW, core with SRAMs 2.795 mW, with pads 3.65 mW (power-2l-2, power-2l-3) | measured |
| Partial load to full load (power check) | 33.4% | 40.7% (1.138 of 2.795 mW) | at most 45% |
| Idle to full load, standard cells | 13.3% | 14.6% (0.401 of 2.749 mW) | at most 20% |
| Peak-current window | 52.74 mW over the 1.17 us lane burst | 65.76 mW over the 0.62 us two-lane burst (cells 35.41, macros 30.33, pads 0.02 mW) | measured |
| Static IR drop at the peak window (1.25 times full load in the limit) | VDD 0.41%, VSS 0.27% | VDD 0.49% (5.90 mV), VSS 0.29% (3.50 mV) (signoff-2l-2, signoff-2l-3) | 1.6% per rail |
| Flops behind clock gates | 98.2% (6,471 of 6,589) | 98.4% (7,291 of 7,409) | at least 85% |
| Scan chains | 1,648 / 1,647 / 1,647 / 1,647, 4 lockup latches | 1,853 / 1,852 / 1,852 / 1,852, 4 lockup latches; flushed on the final netlist | four, balanced |
| `clk` insertion delay at slow, every sink (clock trees) | 1.970 to 3.279 ns, skew 1.309 (0.913 without SRAM pins) (clock-3) | 1.890 to 3.455 ns, skew 1.565 (0.886 without SRAM pins) (clock-2l-2) | measured |
| `clk` behind the unit root gates, slow | 1.970 to 2.745 ns, skew 0.774 (0.378 without SRAM pins) | 1.890 to 2.958 ns, skew 1.068 (0.389 without SRAM pins); lane 0 mean 2.783, lane 1 mean 2.768 ns | measured |
| `link_clk`, `spi_sclk` at slow | 1.589 to 1.797 ns; 0.962 to 1.114 ns | 1.698 to 1.937 ns; 0.932 to 1.076 ns | measured |
| Coverage, lines / branches | 97.6% / 97.0% (signoff-13) | 97.5% / 96.8% (verif-2l-1, signoff-2l-2, signoff-2l-3) | 90% |
| Mutants, all / control | 26 of 30 / 19 of 20 | 27 of 30 / 19 of 20 (verif-2l-1, signoff-2l-2, signoff-2l-3) | 26 of 30 / 14 of 20 |
| MBIST over SPI on the final netlist | 9 macros (signoff-13 gatesim) | 11 macros (gatesim of signoff-2l-2 and signoff-2l-3, 24 of 24 items) | every macro |

## Release 1.0 and release 1.1

Every figure that moved, each with its run (runs in [runs/runs.csv](runs.csv)). Release 1.0: layout backend-12
(rebuilt unchanged at e54044d), runs signoff-9, power-6, handoff-3, clock-1. Release 1.1: layout backend-17 (rebuilt
byte for byte at b09463a and a619c63), runs signoff-13 (its figures in runs/signoff.csv), signoff-14, release-3,
power-11, power-12, handoff-6, clock-3.

| Figure | Release 1.0 | Release 1.1 | Limit or target |
|---|---|---|---|
| Sign-off verdict of `make signoff` | SIGNOFF PASS (signoff-9) | SIGNOFF PASS (signoff-14); SIGNOFF PASS (signoff-13 at b09463a) | SIGNOFF PASS |
| `signoff run --release` | SIGNOFF PASS (release-1) | SIGNOFF PASS (release-3) | SIGNOFF PASS |
| Partial-load core power, SRAMs included, to full load (power check) | 44.2% (1.311 of 2.968 mW) | 33.4% (0.959 of 2.870 mW) | specification at most 45%; this release's target at most 42% |
| Idle standard-cell power to full load | 16.8% (0.488 of 2.905 mW) | 13.3% (0.373 of 2.808 mW) | specification at most 20%; this release's target at most 15% |
| Full load, standard cells, frame average | 2.905 mW | 2.808 mW (-3.3%) | at most 2.963 mW (release 1.0 plus 2%) |
| Idle standard cells a tick | 4.88 nJ | 3.73 nJ | 5.62 nJ (20% of full load's 28.08 nJ) |
| Partial load with the SRAMs priced by access (project's estimate) | 37.9% | 30.6% | |
| Workload power, pads included (typical corner) | full 3.84, partial 2.31, idle 1.53 mW | full 3.74, partial 1.95, idle 1.41 mW | measured |
| Peak-current window (DR-10) | 55.99 mW | 52.74 mW (pads 0.02 mW; 59.06 mW with 6.38 mW of pads in release 1.1's first layout) | measured |
| Worst setup, func slow / typical / fast | +0.347 / +3.368 / +3.991 ns | +0.410 / +3.429 / +3.935 ns | at least +0.25 ns at slow in every mode (this release) |
| Worst setup, shift and capture, slow | +17.155 ns | +17.094 ns | as above |
| Worst hold, func fast / typical / slow | +0.092 / +0.162 / +0.215 ns | +0.090 / +0.142 / +0.232 ns | at least +0.05 ns at fast (this release) |
| Worst hold, shift and capture, fast | +0.101 ns | +0.099 ns | as above |
| Worst setup path | the track seed's multiplier, +0.347 ns; irq port +0.508 ns | the irq port, +0.410 ns | |
| Static IR drop, peak window | VDD 0.41%, VSS 0.27% | VDD 0.41% (4.92 mV), VSS 0.27% (3.25 mV) | 1.6% per rail |
| `bench_tick_cycles` | 135 | 135 | at most 136 (locked), 135 kept |
| Bench runs | 11 | 12 (`test=compact` added); TICK_CYCLES_LAST 67 + n in every compact tick | at most 12, under 40 s |
| Cells (synthesized netlist by unit) | 33,258 | 33,482 (lane 8,936, spectral chain 17,168, SPI and registers 2,195, MBIST 305, the rest 4,878) | about 31,000 (the chip as built) |
| Utilization, routed (targets check) | 51.5% | 51.7% | 52% |
| Flops behind clock gates | 97.8% | 98.2% (6,471 of 6,589) | at least 85% |
| Scan chains | 1,646 / 1,645 / 1,645 / 1,645 flops | 1,648 / 1,647 / 1,647 / 1,647 flops, 4 lockup latches, each `scan_out` behind its hold gate | four, balanced |
| Coverage, lines / branches | 97.5% / 96.9% | 97.6% / 97.0% | 90% |
| Mutants, all modules / control logic | 26 of 30 / 19 of 20 | 26 of 30 / 19 of 20 | 26 of 30 / 14 of 20 |
| Hand-off read-back | 7 of 10 checks; rst_n, sync, spi_csn hold at slow (22 ps) | 7 of 10 checks; the flat read equals sign-off at every timed output (irq +0.410 ns at slow); rst_n, sync, spi_csn hold at slow (35 ps) and typical (24 ps) of the models (handoff-6) | listed |

The partial and idle figures at most 42% and 15% are this release's own targets; the specification's limits (45%,
20%) stay what `make power-ratios` checks.

## Targets and measured results of release 1.1

Every figure names its run; the runs are recorded in [runs/runs.csv](runs.csv). The runs of record for release
1.1: **backend-17** (the layout: `make final` at commit f54d81f, rebuilt byte for byte by signoff-13 and signoff-14),
**signoff-13** (`make signoff` in a clean checkout of b09463a, with `--record`: its figures are those of
[runs/signoff.csv](signoff.csv)), **signoff-14** (`make signoff` in a clean checkout of the release commit
a619c63), **release-3** (`signoff run --release` in a second clean checkout of a619c63; excerpts of all three in
[runs/signoff_excerpts.rst](signoff_excerpts.rst)), **power-11** (the power ratios within signoff-13,
[runs/power.rst](power.rst)), **power-6** and **power-7** (before and after the compact order and the
synchronizer gate, [runs/power_recovery.rst](power_recovery.rst) and
[runs/power_breakdown.rst](power_breakdown.rst)), **power-9** against **power-11** (the scan output pads,
[runs/scan_out_power.rst](scan_out_power.rst)), **clock-3** (the clock trees of the routed, extracted layout,
[runs/clock_trees.rst](clock_trees.rst)), **handoff-6** (the hand-off views), **so_mut-6** and **gatesim-17**
(the bench with `test=compact` on the RTL and the netlists), and earlier runs named where a figure comes from them.

| Target (requirements, plan) | Measured | Run | State |
|---|---|---|---|
| Core clock 117.5 MHz, setup at slow with 5% OCV | worst setup +0.410 ns func slow, +3.429 typ, +3.935 fast; shift and capture +17.094 slow, +17.748 typ, +18.130 fast | signoff-13 | met |
| Hold at fast, 50 ps uncertainty | worst hold +0.090 ns func fast, +0.142 typ, +0.232 slow; shift and capture +0.099 fast, +0.179 typ, +0.301 slow | signoff-13 | met |
| Placed timing within 5% of the period (WNS >= -0.43 ns) | +0.692 ns func slow after placement with ideal clocks (`make place` report of backend-17's netlist) | backend-17 | met |
| The flow's timing agrees with sign-off | the ECO stage read +0.410 ns and hold +0.090 ns, sign-off +0.410 and +0.090 ns (check-17 on the same layout); the end-by-end comparison of [runs/timing_agreement.rst](timing_agreement.rst) was not run again | backend-17, check-17 | met |
| Tick: 128 updates within 136 cycles (one lane) | `FIGURE tick_cycles 135` (full load, the full issue order); `test=compact` reads `TICK_CYCLES_LAST` = 67 + n in every compact tick (68 to 75), 134 or 135 in full-order ticks | signoff-13 | met |
| Die area at most 6,149,000 um² | 2,479.68 um square, 6,148,813 um² (fixed at RTL freeze); core 1,753.92 um square; 300 um keep-out at the south-west core corner | signoff-13 | met |
| About 31,000 cells; `N_LANES` nearest | 51,599 cells with two lanes, 43,253 with one at the first synthesis: `N_LANES` = 1; 33,482 as built (release 1.0: 33,258), which the specification gives as the size with its budget by unit | synth-1, backend-17 | set |
| Cells by unit | lane 8,936, spectral chain 17,168, SPI and registers 2,195, MBIST 305, the rest 4,878 (first budget 4,500, 9,000, 4,000, 2,000 and 6,000) | backend-17 | as built |
| 52% utilization (cells and macros over core less keep-out) | 51.7% routed (cells 770,001 um², macros 774,796 um², core less keep-out 2,986,235 um², `flow/check_targets.py --stage routed`) | signoff-13 (`make signoff`) | met |
| At least 85% of flops behind clock gates | 98.2% (6,471 of 6,589 flops) | backend-17 | met |
| Idle standard-cell power at most 20% of full load | 13.3% (0.373 of 2.808 mW, frame averages); 16.8% in release 1.0 | power-11 | met |
| Partial-load core power at most 45% of full load | 33.4% by the power check's figures (0.959 of 2.870 mW, SRAMs included); 30.6% with the SRAM macros priced by access; 44.2% in release 1.0 | power-11 | met |
| Always-on energy within the budget (20% of full load's standard-cell energy a tick, held to 19%) | 3.73 nJ of standard cells per idle tick against 5.62 nJ (20%) and 5.34 nJ (19%) | power-11 | met |
| Workload power (frame average, typical corner) | full 3.74 mW (cells 2.808, macros 0.063, pads 0.869), partial 1.95 mW, idle 1.41 mW, pads included | power-11 | measured |
| Peak-current window power (DR-10) | 52.74 mW over the 1.17 us lane burst that overlaps an FFT stage (cells 27.50, macros 25.22, pads 0.02 mW) | signoff-13 | measured |
| Static IR drop 1.6% per rail at the peak-current window | VDD 0.41% (4.92 mV), VSS 0.27% (3.25 mV), fed at the supply pads | signoff-13 | met |
| Signals on Metal1 to Metal5 | signal nets on Metal2 to Metal5, none above; no opens, shorts or rule misses (6 of 6 items) | signoff-13 | met |
| DRC (kit deck, no waiver) | 0 markers with every deck (3 of 3 items) | signoff-13 | met |
| LVS | passes (26 of 26 items) | signoff-13 | met |
| TopMetal2 wide-line spacing (TM2.bR), own check | 0 places on the final GDS; the check finds both breaks in its failing case | `make signoff` (signoff-13) | met |
| Full scan, four chains | 1,648, 1,647, 1,647 and 1,647 flops, 4 lockup latches; each `scan_out` pad behind its hold gate (targets check); `make scan-flush` shifts all four chains of the final netlist without a mismatch | `make signoff` (signoff-13) | met |
| Scan outputs constant in the functional mode | `make x-check`: `scan_out` low at every `clk` edge of the four-state run of the final netlist; fails with `test_mode` held high (`make x-check-cases`, 254 of 254 edges) | `make signoff` (signoff-13) | met |
| Four-state run: no control output unknown after reset | `make x-check` and its failing cases `make x-check-cases` pass | `make signoff` (signoff-13) | met |
| Gate of the link-domain synchronizers | `make link-sync-gate`: 14 gated synchronizers against free-running ones at every clk edge; fails at a 7 ns and a 17 ns link period (`make link-sync-gate-cases`); in the test modes, the sign-off run's tables ([doc/link_sync_gate_modes.rst](../doc/link_sync_gate_modes.rst)) | `make signoff` (signoff-13), `make ci` | met |
| MBIST on all 9 macros over SPI, final netlist | `test=mbist` and `test=mbist_busy` pass on the synthesized and final netlists, as do the other 10 bench runs (24 of 24 items, from four start states each) | signoff-13 (gatesim) | met |
| Testbench: at most 12 runs under 40 s | 12 runs, all pass (19.2 s of RTL simulation for all) | signoff-13 | met |
| Coverage: lines and branches 90% | lines 97.6%, branches 97.0% | signoff-13 | met |
| Mutants: 85% of 30, 70% of 20 control | 26 of 30 (86.7%) over all modules, 19 of 20 (95%) in control logic; the four survivors over all modules and the one in control logic are release 1.0's, each shown by reasoning to be invisible at the ports ([doc/verification.rst](../doc/verification.rst)); the pending list is empty | signoff-13 | met |
| Equivalence of the netlists with the RTL | the RTL check and the equivalence of the final netlist with the synthesized one pass (7 of 7 and 6 of 6 items) | signoff-13 | met |
| Hand-off views | GDS, LEF, netlists, SPEF and SDC read back as expected; the flat netlist on the hand-off views, board drivers included, gives sign-off's setup +0.410 ns and hold +0.090 ns, and signoff-13's slack at every timed output at every corner (handoff-4 gave +0.531 ns at `irq` against +0.366, without the clock input's driver); the Liberty models agree on every output but miss at rst_n, sync (8 to 12 ns) and spi_csn hold (35 and 24 ps) | handoff-6 | open (listed) |

## Clock trees of release 1.1

`make clock-tree-report CLOCK_RUN=NAME` times the routed layout with the hand-off SPEF, one corner and one mode a
session, and writes [runs/clock_trees.rst](clock_trees.rst) (every branch, mode, corner and the cells by type;
the method is in [doc/plan_backend.rst](../doc/plan_backend.rst), Clock trees as built); `make clock-tree-report-cases`
shows it failing with its reason on fourteen broken inputs. Run clock-3 (the release layout), functional mode,
insertion delay from the clock port (late timing with the mode's derates), the skew as the spread over the branch's
sinks:

| Clock and branch | Sinks | slow_1p08V_125C | typ_1p20V_25C | fast_1p32V_m40C |
|---|---|---|---|---|
| clk, every sink | 5,930 | 1.970 to 3.279 ns, skew 1.309 (0.913 without SRAM pins) | 1.275 to 2.024, skew 0.749 | 0.848 to 1.316, skew 0.468 |
| clk, always-on group | 11 | 2.427 to 2.465, skew 0.039 | 1.503 to 1.528, skew 0.025 | 0.988 to 1.005, skew 0.017 |
| clk, register-level gates of the always-on group | 65 | 2.844 to 3.279, skew 0.435 | 1.758 to 2.024, skew 0.267 | 1.147 to 1.316, skew 0.169 |
| clk, behind the link-domain synchronizer gate | 28 | 3.025 to 3.075, skew 0.050 | 1.874 to 1.902, skew 0.028 | 1.227 to 1.243, skew 0.016 |
| clk, behind the unit root gates | 5,854 | 1.970 to 2.745, skew 0.774 (0.378 without SRAM pins) | 1.275 to 1.738, skew 0.462 | 0.848 to 1.159, skew 0.310 |
| link_clk | 585 | 1.589 to 1.797, skew 0.209 | 1.004 to 1.130, skew 0.126 | 0.671 to 0.754, skew 0.084 |
| spi_sclk | 91 | 0.962 to 1.114, skew 0.152 | 0.627 to 0.716, skew 0.088 | 0.434 to 0.489, skew 0.054 |

The largest clock slew is 0.223 ns at the slow corner (0.175 ns at a sink). The record gives the buffers and gates of
each branch by type, and the shift and capture modes.


## Closed and open after the two-lane chip's first pass (before release 2.0)


The two-lane chip, closed in its first pass:

- The level `avs_chip_2l` with its design description, configuration, outline and build folder; its first synthesis
  by unit; the locked bench's twelve runs, coverage and mutants on its RTL (`test=compact` with its two-lane cases
  among them, which release 1.1 had not run); the floorplan review's five cases, each with its fix or reason; the
  layout to GDS with seal ring and fill; whole sign-off runs in every mode with the project's own checks; the power of
  the three workloads and the peak window; MBIST on all 11 macros on the final netlist; its clock trees; CI steps of
  its own. Release 1.1's one-lane layout rebuilds byte for byte.

The two-lane chip, open:

- **Release.** The whole sign-off passes (signoff-2l-3), but no `signoff run signoff/avs_chip_2l.toml --release` has
  been run, and no commit has been made a release of the two-lane chip.
- **Not done at this level.** The hand-off views other than the SPEF that the clock tree report reads were not built
  or read back (`make handoff LEVEL=avs_chip_2l`); the integration notes
  describe release 1.1, and only their generated timing tables exist for the two-lane chip
  ([doc/integration_timing_2l.rst](../doc/integration_timing_2l.rst),
  [doc/link_sync_gate_modes_2l.rst](../doc/link_sync_gate_modes_2l.rst)).
- **The die area** of the two-lane outline (7,081,560 um²) stands as a goal in the level's configuration; the
  specification's locked limits give the two-lane level none yet.
- **Noticed, not changed.** The partial load takes 40.7% of full load on two lanes against 33.4% on one: the compact
  order, which halves a lane's clock with at most eight enabled slots, applies to the 16-slot lane only. The peak
  window (65.76 mW over the two-lane burst) is above the plan's estimate of 40 to 60 mW; the static drop in that
  window is within the 1.6% limit. The `clk` pad stands mostly in front of capture buffer 1, not in the gap beside it
  (review case FR-4). The worst hold at fast, +0.082 ns, is on a capture buffer's address pin. The scan stitch's
  grouping of a synchronizer's stages does not take the netlist's escaped names on either chip; the fix of
  signoff-2l-1 moves a first stage only where a change of tree follows it, so that release 1.1's chains stay as
  released.

Closed in release 1.1 (after its first sign-off at 010c9f1):

- **The compact lane order has its bench runs.** `test=compact` (the twelfth run; [tb/run_compact.svh](../tb/run_compact.svh))
  runs eight scattered axes with axis 13 after a lower slot and slot 15 enabled, one axis alone in slot 15, and the
  staged `AXIS_ENABLE` crossing 8 and 9 enabled axes both ways and from no axis to eight, every output bit-exact
  against the model and every tick's `TICK_CYCLES_LAST` against its bound (67 + n in the compact order, 134 or 135 in
  the full order). It catches the mutant that survived in release 1.1's first draw (slot 13's term of the next-slot
  search), and the pending list is empty. The bench files of release 1.0 are unchanged: `git diff e54044d -- tb
  tests/cases` shows added lines and added files only (stat in [doc/verification.rst](../doc/verification.rst)).
- **Scan outputs are held low outside test mode.** Each `scan_out` pad followed its chain's last flop in the
  functional mode (6.31 mW in the `scan_out[2]` pad in power-9's peak window). The RTL now gives each scan output its
  chain's end only while `test_mode` is high, and the scan stitch places one `sg13g2_and2_1` a chain between the
  last flop and the pad; the targets check, the four-state run (which now requires `scan_out` low at every `clk` edge
  in the functional mode, with a failing case), the scan flush and the shift-mode timing cover it
  ([runs/power_recovery.rst](power_recovery.rst), [runs/scan_out_power.rst](scan_out_power.rst)).
- **The `irq` difference in the hand-off read-back is named and corrected.** The flat read left out the board driver
  of the clock input `clk`, which sign-off counts in the launch clock; it now reads the hand-off SDC with the drivers,
  gives sign-off's slack at every timed output at every corner, and fails on a difference of more than 20 ps against
  the sign-off run's own report, with four failing cases ([doc/handoff.rst](../doc/handoff.rst)).
- **The link-domain synchronizers' gate in the test modes** is stated from the sign-off run's shift and capture
  timing tables and the scan flush ([doc/plan_link.rst](../doc/plan_link.rst), table generated by `make
  link-sync-gate-modes`).
- **The capture root gate at full load**: its cause is in the power record (the unit's clock request holds the gate
  open while `SPEC_RUN` is set with an axis enabled, and while a frame is captured); no change was asked.

Open, each listed with its reason:

- **Hand-off Liberty models.** `make handoff-check` fails at three of its ten checks (handoff-6, as in handoff-4 and
  handoff-5): the port models hold `rst_n` and `sync`, which the constraints bound by `set_max_delay
  -ignore_clock_latency`, as setup arcs against a clock (8 to 12 ns apart from the flat netlist), and `spi_csn` hold
  differs from the flat netlist by more than the 20 ps tolerance at slow and typical. The flat read-back itself agrees
  with sign-off at every timed output. It compares outputs only, since the sign-off report has no per-end slack lines
  at inputs, and it does not confirm that the sign-off run it reads is of the same layout
  ([doc/handoff.rst](../doc/handoff.rst)).
- **Not run.** No test patterns have been generated and no fault coverage measured; the capture mode passes an edge to the 28 gated synchronizer flops only when the loaded enable
  flops open their gate ([doc/plan_link.rst](../doc/plan_link.rst)).
- **Noticed, not changed.** The capture unit's root gate passes every `clk` edge at full load (1,175 edges a tick; its
  branch took about 0.66 mW in power-7's full_ticks window): its clock request is high while
  `SPEC_RUN` is set with an axis enabled, and while a frame is captured, which at full load is always; a request tied
  to the pending sample would let it shut between samples ([runs/power_recovery.rst](power_recovery.rst)). The
  first form of the scan output hold, a kit gate in the RTL with a tied input, held logic that no RTL input can
  exercise (its draw, so_mut-4, had a survivor on it); the hold is now an RTL expression and the stitch places the
  gate ([doc/verification.rst](../doc/verification.rst)).
- **Found by verification, left as they are.** The FFT engine's clear branches are reached by no input; `SPI_READ_LATE`
  cannot occur at the specified SPI clock; the lane's saturation branches and track retiring over frames are not
  reached by the bench; the four surviving mutants over all modules and the one in control logic are each argued
  invisible at the ports. The integration notes list what no run measured (silicon, supply sequencing, dynamic drop,
  I/O supply current, power at slow and fast).
- **Specification decision.** The power unit averages the logarithmic power level of each bin, not the linear power.


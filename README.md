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

@@STATE@@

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

Every figure names its run; the runs are recorded in [runs/runs.csv](runs/runs.csv). @@RUNS@@

| Target (requirements, plan) | Measured | Run | State |
|---|---|---|---|
@@TABLE@@

## Closed and open

@@CLOSED@@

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
that passed and failed. @@CI@@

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

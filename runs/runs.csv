run,back-end scripts,stage reached,timing by,setup WNS func slow (ns),setup TNS func slow (ns),setup WNS off scan inputs (ns),worst hold (ns),global route overflow,router DRC markers,utilization (%),standard cells,record
backend-1,first versions (before 264a1d2),GDS,flow extraction,-6.016,-24.02,+0.013,+0.089,3 tracks over adjusted capacity on 2 edges,0,48.6 (placed),,backend_route.rst
backend-2,b179197,GDS,sign-off slack,-5.277,,met (the 8 failing endpoints are scan inputs),+0.041,3 tracks over adjusted capacity on 2 edges,0,,,backend_route.rst
backend-3,b179197 with the ECO stop rule,GDS,flow extraction,-9.167,-25.55,-0.123,-1.284,,0,49.9,,backend_route.rst
backend-4,d9776e9,GDS,sign-off slack,-5.400,,met (the 8 failing endpoints are scan inputs; the flow's own extraction reads irq at -0.414),+0.017,359 tracks over adjusted capacity on 179 edges (none over full capacity),0,50.1,51797,backend_route.rst
backend-5,0ce2ea4 and bf75fee (synthesis of a4b8516); fill of 47f6adc for the density deck,GDS,sign-off slack,+0.546 (worst setup slack of every mode and corner),,met,+0.091,3 tracks over adjusted capacity on 3 edges,0,49.8,51225,backend_layout_checks.rst
backend-6,47f6adc with the constraints of d61e4ba,GDS,sign-off slack,+0.641 (worst setup slack of every mode and corner),,met,+0.093,6 tracks over adjusted capacity on 5 edges,0,49.6,50967,backend_layout_checks.rst
signoff-1,layout of fa693cb checked at 00577a4,GDS,whole sign-off run,+0.684 (func slow),0,met,+0.091,,0 (kit deck: 3046 markers),48.65 (sign-off's),51775,README (signoff-1)
signoff-2,layout of fa693cb checked from fe3572b with --record,GDS,whole sign-off run,-4.415 (scan_out in func; the layout predates its exception),,+0.684,+0.091,,0 (kit deck: 3046 markers),48.65 (sign-off's),51775,runs/signoff.csv
signoff-3,layout of f23b90e (make final rebuilt from that commit) checked at f23b90e,GDS,whole sign-off run,+0.641 (func slow),,met,+0.093,,0 (kit deck: 51 markers of M2Fil.b along a fill tile edge),48.25 (sign-off's),50967,runs/signoff_excerpts.rst
backend-7,ac4d023 (register-level clock gates inferred; root gates at the clk pad; the trunk's waits behind the gates),GDS,sign-off slack (--only clocks slack electrical),+0.286 (worst setup slack of every mode and corner),,met,+0.083,1 track over adjusted capacity on 1 edge,0,51.8,,README (signoff-4)
signoff-4,layout of backend-7 checked at ac4d023 with --record (record not written: the run failed),GDS,whole sign-off run,,,,,,0 (kit deck: 1 marker of M2.b at the west pin edge of FFT bank 0),,,runs/signoff_excerpts.rst
backend-8,b9ed255 (the always-on group's tree as 8 leaf buffers),GDS,sign-off slack (--only clocks slack electrical),+0.193 (worst setup slack of every mode and corner),,met,+0.088,,0,,,runs/power.rst (power-2 in the README)
backend-9,ee14143 (buffer words as registers of their own),GDS,sign-off slack (--only clocks slack electrical),+0.169 (worst setup slack of every mode and corner),,met,+0.086,1 track over adjusted capacity on 1 edge,0,51.6,,runs/power.rst (power-3)
signoff-5,layout of backend-9 checked at ee14143 with --record,GDS,whole sign-off run stopped after its crossings check failed (the crossing entries named the words as before),,,,,,,,,README (signoff-5)
signoff-6,layout of backend-9 checked at a9692a6 with --record,GDS,whole sign-off run (46 minutes),+0.169 (func slow; every mode and corner met),,met,+0.086,,0 (kit deck: 2 markers of M2.b at the west pin edge of FFT bank 0),50.12 (sign-off's),43462,runs/signoff_excerpts.rst
signoff-7,layout of backend-9 with the GDS of af8a5d6 (routing notches patched) checked at af8a5d6 with --record (record not kept: the patch was taken out at a13a2c1),GDS,whole sign-off run (49 minutes),+0.169 (func slow),,met,+0.086,,0 (kit deck: 2 markers of M2.b and 4 of the patches: off-grid and 45 degrees),,,runs/signoff_excerpts.rst
backend-10,53c8ea5 (each macro's pin line on a Metal2 track),GDS,sign-off slack (--only slack electrical clocks),+0.185 (irq port; every mode and corner met),,met,+0.089,4 tracks over adjusted capacity on 4 edges,0,51.7,,README (check-10)
check-10,layout of backend-10 checked at 53c8ea5 (--only drc; --only slack electrical clocks),GDS,"sign-off DRC (34 minutes: front-end, well, back-end, density and extra decks) and timing",+0.185,,met,+0.089,,"0 (kit deck: no marker; 862 pad-to-bond-pad markers inside the kit's black boxes not counted)",,,README (check-10)
backend-11,"10964d6 (backend-10 with the flow's timing agreeing with sign-off: platform Liberty, OpenROAD extraction with corner factors)",GDS,sign-off slack (--only slack electrical clocks: check-11),+0.289,,met,+0.094,,0,,,runs/timing_agreement.rst
so_fn-1,RTL and bench at dafa1a4 (SR-5 fix and the power closure's register gates),RTL,sign-off bench coverage mutants (-j 8),,,,,,,,,doc/verification.rst (11 runs pass; lines 97.5%; branches 96.9%; mutants 26 of 30 and 19 of 20)
backend-12,dafa1a4 (RTL with the SR-5 fix and the power closure's register gates; scripts of backend-11),GDS,sign-off slack (--only slack electrical clocks: check-12),+0.347 (the flow's ECO stage read +0.347),,met,+0.092,,0,,,README (check-12; power-5)
power-5,layout of backend-12; tools/workload_power.py at 072b4fa,GDS,sign-off power check on each workload window,,,,,,,,,runs/power_closure.rst (idle 16.8%; partial 44.2%; 4.88 nJ an idle tick)
signoff-8,layout of backend-12 checked at 3f80381 with --record,GDS,whole sign-off run (34 minutes at -j 8): SIGNOFF PASS,+0.347 (func slow; every mode and corner met),,met,+0.092,,0 (kit deck: no marker),51.5 (project's targets check),33258,runs/signoff_excerpts.rst
handoff-2,layout of backend-12; hand-off scripts at 77ba5ec,hand-off views,make handoff handoff-check handoff-check-cases,+0.347 (flat netlist on the hand-off views),,,+0.092,,,,,doc/handoff.rst (7 of 10 read-back checks pass; the Liberty models miss at rst_n and sync and spi_csn hold)
signoff-9,release 1.0: make -j 3 signoff SIGNOFF_FLAGS="-j 7 --record" POWER_RUN=power-6 in a clean checkout of e54044d (layout built from nothing; same DEF and netlist as backend-12),GDS,whole sign-off run after the project's own checks (67 minutes in all): SIGNOFF PASS,+0.347,,met,+0.092,,0 (kit deck: no marker),51.5,33258,runs/signoff_excerpts.rst
release-1,release 1.0: signoff run signoff/avs_chip.toml --release -j 7 in the same checkout of e54044d,GDS,whole sign-off run with the release bars (27 minutes): SIGNOFF PASS,+0.347,,met,+0.092,,0,,,runs/signoff_excerpts.rst
power-6,release 1.0: make power-ratios within signoff-9 (tools/workload_power.py at e54044d),GDS,sign-off power check on each workload window,,,,,,,,,runs/power.rst (idle 16.8%; partial 44.2%; the same figures as power-5)
handoff-3,release 1.0: make -k handoff handoff-check handoff-check-cases in the checkout of e54044d,hand-off views,read-back,,,,,,,,,doc/handoff.rst (the same results as handoff-2: 7 of 10 checks pass; both broken cases fail)
backend-13,RTL of fe596b1 (compact lane order; gate of the link-domain synchronizers); stage scripts of release 1.0; make final (six threads),GDS,flow extraction as sign-off extracts,+0.946,0.000,met,+0.091,,0,,,runs/power_recovery.rst
power-7,layout of backend-13; make power-reports POWER_RUN=power-7 at 1e9bb8b,GDS,sign-off power check on each workload window,,,,,,,,,runs/power_recovery.rst (idle 13.1%; partial 33.4%; full load 2.782 mW of standard cells)
so_mut-2,RTL of fe596b1: signoff run --only lock coverage mutants -j 4,RTL,bench coverage and mutants,,,,,,,,,doc/verification.rst (coverage passes; mutants 25 of 30 and 19 of 20; the crossings check of that run read an older netlist and is not counted)
signoff-10,layout of backend-13 checked at 6a5d20c (whole run -j 8),GDS,whole sign-off run: SIGNOFF FAIL (clocks: port skew of irq 0.631 ns early against 0.5; mutants open on the pending list),+0.946,,met,+0.091,,,,,runs/signoff_excerpts.rst
backend-14,cts.tcl: the always-on chain sized on the group's own registers to the gated mean (scratch; not committed as such); make final from the clock tree stage,GDS,flow extraction as sign-off extracts,+0.199,0.000,met,+0.087,,0,,,runs/power_recovery.rst
check-14,layout of backend-14: signoff run --only clocks slack electrical,GDS,sign-off slack and clocks,+0.199 (irq output),,met,+0.087,,,,,clocks pass; setup below the 0.25 ns wanted
backend-15,cts.tcl of e33ef64: the chain 0.25 ns before the gated mean and the link-domain synchronizers clustered at the clk pad; make final from the clock tree stage,GDS,flow extraction as sign-off extracts,+0.365,0.000,met,+0.091,,0,,,
check-15,layout of backend-15: signoff run --only clocks slack electrical,GDS,sign-off slack and clocks,+0.366 (irq output),,met,+0.091,,,,,clocks slack and electrical pass
clock-1,layout of release 1.0 (e54044d): make clock-tree-report CLOCK_RUN=clock-1 with the release build's hand-off SPEF,GDS,clock tree report (one session a mode and corner),,,,,,,,,doc/plan_backend.rst (Clock trees as built)
handoff-4,layout of backend-15 (the release 1.1 layout: same DEF and netlist): make -k handoff handoff-check handoff-check-cases FLOW=build/flow14 at e33ef64,hand-off views,read-back,+0.531 (flat netlist on the model's constraints without board drivers),,,+0.091,,,,,doc/handoff.rst (7 of 10 checks pass; rst_n and sync and spi_csn hold at slow and typical miss; both broken cases fail)
handoff-5,layout of backend-15 (release 1.1): make -k handoff handoff-check handoff-check-cases FLOW=build/flow14 with SIGNOFF_DIR at the run folder of signoff-12 at 72803ef,hand-off views,read-back,+0.366 (flat netlist on the hand-off SDC with board drivers; sign-off's figure at every output),,,+0.091,,,,,"doc/handoff.rst (7 of 10 checks pass; irq setup +0.366/+3.397/+4.915 ns as signoff-12, against +0.531/+3.496/+4.978 before; rst_n and sync and spi_csn hold at slow and typical miss; all six broken cases fail)"
clock-2,layout of backend-15 (release 1.1): make clock-tree-report CLOCK_RUN=clock-2 on the SPEF of handoff-4,GDS,clock tree report (one session a mode and corner),,,,,,,,,runs/clock_trees.rst; make clock-tree-report-cases passes
signoff-11,"first make signoff of release 1.1: make -j 3 signoff SIGNOFF_FLAGS=""-j 7 --record"" POWER_RUN=power-8 SIGNOFF_RUN=signoff-11 in a clean checkout of e33ef64 (layout built from nothing; same DEF and netlist as backend-15)",GDS,"whole sign-off run after the project's own checks (55 minutes): SIGNOFF OPEN (mutants on the pending list; lock compared); make then stopped at the integration timing tables (exit 2), fixed in 010c9f1",+0.366,,met,+0.091,,0 (kit deck: no marker),51.7,33482,runs/signoff_excerpts.rst
power-8,release 1.1 first attempt: make power-ratios within signoff-11 (e33ef64),GDS,sign-off power check on each workload window,,,,,,,,,runs/power.rst (idle 13.2%; partial 33.3%)
signoff-12,"release 1.1: make -j 3 signoff SIGNOFF_FLAGS=""-j 7 --record"" POWER_RUN=power-9 SIGNOFF_RUN=signoff-12 in a clean checkout of 010c9f1 (same DEF and netlist as backend-15)",GDS,"whole sign-off run after the project's own checks (52 minutes in all, make exit 0): SIGNOFF OPEN (mutants 25 of 30 on the pending list; lock compared)",+0.366,,met,+0.091,,0 (kit deck: no marker),51.7,33482,runs/signoff_excerpts.rst; runs/signoff.csv
power-9,release 1.1: make power-ratios within signoff-12 (010c9f1),GDS,sign-off power check on each workload window,,,,,,,,,runs/power.rst (the same figures as power-8: idle 13.2%; partial 33.3%; full load 2.810 mW of standard cells)
release-2,release 1.1: make final and signoff run signoff/avs_chip.toml --release -j 7 in a second clean checkout of 010c9f1,GDS,"whole sign-off run with the release bars (32 minutes with the layout): SIGNOFF FAIL (the open mutants row fails under the release bars; 29 checks pass, the record check among them)",+0.366,,met,+0.091,,0,,,runs/signoff_excerpts.rst
ci-12,"clean clone of a3478de, .ci/run with an empty HOME",placement,make ci (11 steps),,,,,,,,,"README (9 minutes 47 seconds; 11 passed, 0 failed; the mutants check open on the pending list)"
backend-16,scripts of 0a2a7f3 (scan output holds found by the stitch): make final THREADS=6 from synthesis,GDS,flow extraction as sign-off extracts,+0.297,0.000,met,+0.093,,0,,,
check-16,layout of backend-16: signoff run --only clocks slack electrical -j 4,GDS,sign-off slack and clocks,+0.297 (irq output),,met,+0.093,,,,,"clocks, slack and electrical pass; x-check and its two failing cases, scan flush and the routed targets check pass on the same layout"
power-10,layout of backend-16: make power-reports POWER_RUN=power-10 POWER_JOBS=3 at 0a2a7f3,GDS,sign-off power check on each workload window,,,,,,,,,"runs/power.rst (idle 13.3%; partial 33.1%; full load 2.792 mW of standard cells; peak window 52.599 mW with pads 0.017 mW); runs/scan_out_power.rst against power-9"
so_mut-4,RTL of 87374a9 (the scan output hold as a kit and2 in the RTL with its chain input tied low): signoff run --only lock design bench coverage mutants -j 5,RTL,bench coverage and mutants,,,,,,,,,"mutants 24 of 30 over all modules and 19 of 20 on control logic with the bench of release 1.0; new survivor 26, the hold gate's test_mode pin stuck at 1, which no input shows since the gate's other input is tied low in the RTL (verification chapter)"
backend-17,scripts of f54d81f (the RTL writes the scan output hold and the stitch places the gates): make final THREADS=6 from synthesis,GDS,flow extraction as sign-off extracts,+0.410,0.000,met,+0.090,,0,,,
check-17,layout of backend-17: signoff run --only clocks slack electrical -j 4,GDS,sign-off slack and clocks,+0.410 (irq output),,met,+0.090,,,,,"clocks, slack and electrical pass; x-check and its two failing cases, scan flush, equivalence of the placed netlist and the routed targets check (scan output holds 4 of 4) pass on the same layout"
so_bench-1,f8f192b (before test=compact): signoff run --only design bench -j 6,RTL,sign-off bench,,,,,,,,,doc/verification.rst (11 runs pass; 16.6 s of simulation wall time together)
so_mut-3,RTL of fe596b1 with the bench and cases of 29cb9b8 (test=compact added): signoff run --only lock design bench coverage mutants -j 6,RTL,bench coverage and mutants,,,,,,,,,doc/verification.rst (12 runs pass; lines 97.6%; branches 97.0%; mutants 26 of 30 and 19 of 20; mutant 9 caught by test=compact; SIGNOFF FAIL only on the pending mutants row: nothing fails under it any more)
so_bench-2,29cb9b8: signoff run --only design bench -j 6,RTL,sign-off bench,,,,,,,,,doc/verification.rst (12 runs pass; 19.5 s of simulation wall time together; test=compact 1.08 s)
so_mut-6,RTL of f54d81f (scan output hold written in the RTL) with the bench of 6663555 (test=compact): signoff run --only lock design bench coverage mutants -j 10,RTL,"lock, design, bench, coverage and mutants",,,,,,,,,"all five pass: mutants 26 of 30 over all modules and 19 of 20 on control logic, the survivors of so_mut-3 (14, 18, 21, 28; 90); signoff/pending emptied (verification chapter)"
gatesim-17,layout of backend-17 with the bench of 6663555: signoff run --only gatesim -j 6,GDS,"sign-off gate-level runs of the synthesized and final netlists",,,,,,,,,"24 of 24 items pass, test=compact among them"
ci-13,"clean clone of b09463a, .ci/run with an empty HOME",placement,make ci (11 steps),,,,,,,,,"11 passed, 0 failed; 12 minutes 9 seconds, beside signoff-13 on the same machine"
signoff-13,"release 1.1 candidate: make -j 3 signoff SIGNOFF_FLAGS=""-j 7 --record"" POWER_RUN=power-11 SIGNOFF_RUN=signoff-13 in a clean checkout of b09463a (layout built from nothing)",GDS,"whole sign-off run after the project's own checks (61 minutes in all, make exit 0): SIGNOFF PASS, 29 checks pass, 5 not applicable, lock compared; its figures recorded in runs/signoff.csv",+0.410,,met,+0.090,,0 (kit deck: no marker),51.7,33535,runs/signoff_excerpts.rst
power-11,release 1.1 candidate: make power-ratios within signoff-13 (b09463a),GDS,sign-off power check on each workload window,,,,,,,,,"runs/power.rst (idle 13.3%; partial 33.4%; full load 2.808 mW of standard cells; peak window 52.741 mW, pads 0.017 mW)"
handoff-6,layout of backend-17 (the release 1.1 layout): make -k handoff handoff-check handoff-check-cases THREADS=2 at a619c63 with SIGNOFF_DIR at the run folder of signoff-13,hand-off views,read-back,+0.410 (flat netlist on the hand-off SDC with the board drivers),,,+0.090,,,,,"doc/handoff.rst (7 of 10 checks pass; the flat read equals signoff-13 at all 38 timed output checks at each corner; rst_n and sync setup and spi_csn hold of the models miss; all six broken inputs fail)"
clock-3,layout of backend-17 (release 1.1): make clock-tree-report clock-tree-report-cases CLOCK_RUN=clock-3 THREADS=2 on the SPEF of handoff-6,GDS,clock tree report (one session a mode and corner),,,,,,,,,runs/clock_trees.rst; make clock-tree-report-cases passes
signoff-14,"release 1.1: make -j 3 signoff SIGNOFF_FLAGS=""-j 7 --record"" POWER_RUN=power-12 SIGNOFF_RUN=signoff-14 in a clean checkout of a619c63 (same DEF and netlist as backend-17)",GDS,"whole sign-off run after the project's own checks (61 minutes in all, make exit 0): SIGNOFF PASS, 29 checks pass, 5 not applicable, lock compared; the same 22 figures written to runs/signoff.csv as signoff-13",+0.410,,met,+0.090,,0 (kit deck: no marker),51.7,33535,runs/signoff_excerpts.rst
power-12,release 1.1: make power-ratios within signoff-14 (a619c63),GDS,sign-off power check on each workload window,,,,,,,,,runs/power.rst (the same figures as power-11)
release-3,release 1.1: make final and signoff run signoff/avs_chip.toml --release -j 7 in a second clean checkout of a619c63,GDS,"whole sign-off run with the release bars (8 minutes of layout, 28 of sign-off): SIGNOFF PASS, 30 checks pass, 4 not applicable, lock compared, record 24 of 24 against runs/signoff.csv",+0.410,,met,+0.090,,0,,,runs/signoff_excerpts.rst
ci-14,"clean clone of a42c3b8, .ci/run with an empty HOME",placement,make ci (11 steps),,,,,,,,,"11 passed, 0 failed; 12 minutes 13 seconds"
synth-2l-1,two-lane level at 01e228b: make synth LEVEL=avs_chip_2l,synthesis,,,,,,,,,40089,"first synthesis of the two-lane RTL (the design description's define AVS_TWO_LANES): 40,089 cells, 7,409 registers, 11 macros; the one-lane netlist at the same commit is unchanged byte for byte (33,482 cells)"
bench-2l-1,two-lane RTL at 01e228b: signoff run signoff/avs_chip_2l.toml --only design bench -j 4,RTL,sign-off bench,,,,,,,,,"the locked bench, all twelve runs: 17 of 17 items pass; bench_tick_cycles 71 (at most 72)"
verif-2l-1,two-lane RTL at 01e228b: signoff run signoff/avs_chip_2l.toml --only coverage mutants -j 4,RTL,sign-off coverage and mutants,,,,,,,,,"lines 97.5%, branches 96.8%; mutants 27 of 30 and 19 of 20 (survivors 14, 18, 21 and 90)"
backend-2l-1,two-lane level: scripts of 01e228b; make final LEVEL=avs_chip_2l THREADS=6,detailed route (stopped in the ECO stage),flow extraction as sign-off extracts,+0.208,0.000,met,+0.056,"tightest area 112% of what detailed routing can fill, 0.1% of the die above 100%",0,49.3 (placed),,"read by the floorplan review (design review FR-1 to FR-5): placed slack -0.964 ns (reset recovery at lane 1); lane 1's root gate behind the always-on delay cells (3.920 against 2.678 ns mean insertion); stopped after the review"
backend-2l-2,two-lane level: scripts of fa1644e (lane 1's root gate balanced; band repeaters on failing paths join the band),GDS,flow extraction as sign-off extracts,+0.065,0.000,met,+0.087,"tightest area 112%, 0.1% of the die above 100%",0,50.7,,"placed slack +0.095 ns with 13 repeaters joined; runs/two_lane.rst"
rebuild-1l-1,one-lane level in a clean checkout of 8c5bca7: make final THREADS=6,GDS,,,,,,,,,,"DEF sha256 ee4a9fcf..., final netlist 85f1c1b5..., synthesized netlist 0f5a8a14...: those of backend-17; the GDS differs from release-3's only in its date records"
signoff-2l-1,"two-lane level: make -j 3 signoff LEVEL=avs_chip_2l SIGNOFF_FLAGS=""-j 7 --record"" POWER_RUN=power-2l-1 SIGNOFF_RUN=signoff-2l-1 at 91b8dbd (layout of backend-2l-2)",GDS,"whole sign-off run after the project's own checks, which all passed: SIGNOFF FAIL, 28 checks pass, crossings fails one item (a lockup latch after the first stage of u_link_tx.u_sync_sync)",+0.067 (reset recovery),,met,+0.087,,0 (kit deck: no marker),50.7,40142,runs/two_lane.rst; runs/signoff_excerpts_2l.rst
power-2l-1,two-lane level: make power-ratios within signoff-2l-1,GDS,sign-off power check on each workload window,,,,,,,,,"idle 14.4%, partial 40.6% of full load; full load 2.755 mW of standard cells; peak window 65.692 mW"
clock-2l-1,two-lane layout of backend-2l-2: make clock-tree-report LEVEL=avs_chip_2l CLOCK_RUN=clock-2l-1 THREADS=2,GDS,clock tree report (one session a mode and corner),,,,,,,,,superseded by clock-2l-2
backend-2l-3,two-lane level in a clean checkout of bde98e8 (no lockup latch after a synchronizer's first stage): make final LEVEL=avs_chip_2l THREADS=6,GDS,flow extraction as sign-off extracts,+0.226,0.000,met,+0.083,"tightest area 114%, 0.1% of the die above 100%",0,50.7,,"DEF sha256 2f0c6192..., final netlist 12c50361...; chains 1,853/1,852/1,852/1,852, 4 lockup latches"
clock-2l-2,two-lane layout of backend-2l-3: make clock-tree-report LEVEL=avs_chip_2l CLOCK_RUN=clock-2l-2 THREADS=2 on its own hand-off SPEF,GDS,clock tree report (one session a mode and corner),,,,,,,,,runs/clock_trees_2l.rst
ci-18,"clean clone of bde98e8, .ci/run with an empty HOME",placement,make ci (16 steps: 11 of the one-lane level and 5 of the two-lane level),,,,,,,,,"16 passed, 0 failed; 19 minutes 2 seconds, beside a whole sign-off run on the same machine"
signoff-2l-2,"two-lane level: make -j 3 signoff LEVEL=avs_chip_2l SIGNOFF_FLAGS=""-j 7 --record"" POWER_RUN=power-2l-2 SIGNOFF_RUN=signoff-2l-2 in a clean checkout of bde98e8 (layout of backend-2l-3)",GDS,"whole sign-off run after the project's own checks, which all passed (70 minutes in all): SIGNOFF FAIL, 28 checks pass, DRC fails one item (M4Fil.h, 24.869% of Metal4 in the 800 um window (800, 1200) to (1600, 2000)); figures written to runs/signoff.csv",+0.227 (irq output),,met,+0.082,,1 (M4Fil.h),50.7,40142,runs/two_lane.rst; runs/signoff_excerpts_2l.rst
power-2l-2,two-lane level: make power-ratios within signoff-2l-2,GDS,sign-off power check on each workload window,,,,,,,,,"runs/power_2l.rst (idle 14.6%; partial 40.7%; full load 2.749 mW of standard cells; peak window 65.759 mW, pads 0.018 mW); runs/root_gates_2l.rst"
rebuild-1l-2,one-lane level in a clean checkout of ec31a8e (every flow change of the two-lane work): make final THREADS=6,GDS,,,,,,,,,,"DEF sha256 ee4a9fcf..., final netlist 85f1c1b5..., synthesized netlist 0f5a8a14...: those of backend-17; the GDS equals release-3's but for its date records (sha256 over the records with the dates of BGNLIB and BGNSTR cleared: a64bda6b... for both)"
ci-19,"clean clone of 150658f, .ci/run with an empty HOME",placement,make ci (16 steps: 11 of the one-lane level and 5 of the two-lane level),,,,,,,,,"16 passed, 0 failed; 18 minutes 39 seconds, beside a whole sign-off run on the same machine"
backend-2l-4,two-lane level in the checkout of backend-2l-3 moved to ec31a8e (the finer fill of density windows under 25.5%): make final LEVEL=avs_chip_2l,GDS,,,,,,,0,50.7,,"only the GDS steps ran again (the DEF and netlists of backend-2l-3); the finer fill took the window (800, 1200) on Metal3 from 25.21% to 27.23% and on Metal4 from 24.87% to 27.13%"
signoff-2l-3,"two-lane level: make -j 3 signoff LEVEL=avs_chip_2l SIGNOFF_FLAGS=""-j 7 --record"" POWER_RUN=power-2l-3 SIGNOFF_RUN=signoff-2l-3 in that checkout at ec31a8e (layout of backend-2l-4)",GDS,"whole sign-off run after the project's own checks, which all passed (66 minutes in all, make exit 0): SIGNOFF PASS, 29 checks pass, 5 not applicable; the same figures as signoff-2l-2 written to runs/signoff.csv",+0.227 (irq output),,met,+0.082,,0 (kit deck: no marker),50.7,40142,runs/two_lane.rst; runs/signoff_excerpts_2l.rst
power-2l-3,two-lane level: make power-ratios within signoff-2l-3,GDS,sign-off power check on each workload window,,,,,,,,,"runs/power_2l.rst and runs/root_gates_2l.rst (the same figures as power-2l-2: idle 14.6%, partial 40.7%, full load 2.749 mW of standard cells, peak window 65.759 mW)"
ci-20,"clean clone of b830ec1, .ci/run with an empty HOME",placement,make ci (16 steps: 11 of the one-lane level and 5 of the two-lane level),,,,,,,,,"16 passed, 0 failed; 18 minutes 56 seconds, alone on the machine"
handoff-pre-1,one-lane layout of backend-17 (a scratch build of the same DEF): make handoff-check and make handoff-check-cases at 95c50e1 and 0455573 with SIGNOFF_DIR at the run folder of release-3,hand-off views,read-back,+0.410 (flat netlist on the hand-off SDC with the board drivers),,,+0.090,,,,,"the hand-off model fixes before the release commit: 10 of 10 checks pass; the models within 10 ps of the flat netlist at every port (slow, 4 ps typical, 1 ps fast); rst_n and sync without clock check, their bound met by 0.680 ns at slow; the eight broken inputs fail. Before the fix, with the joint-input timing kept and the models restated in the pads' 10%/90% slew thresholds, every input setup at slow was 31 to 33 ps off: that restatement was dropped"
handoff-2l-pre-1,"two-lane layout of backend-2l-4: make handoff handoff-check handoff-check-cases LEVEL=avs_chip_2l at 95c50e1 in the checkout of signoff-2l-3, SIGNOFF_DIR at its run folder",hand-off views,read-back,+0.227,,,+0.082,,,,,"10 of 10 checks pass; the models within 15 ps of the flat netlist (spi_csn setup at slow), 12 ps typical, 7 ps fast; rst_n and sync bounds met by 0.544 and 3.005 ns at slow; the eight broken inputs fail"
signoff-15,"release 2.0, one lane: make -j 2 signoff SIGNOFF_FLAGS=""-j 5"" POWER_RUN=power-13 SIGNOFF_RUN=signoff-15 in a clean checkout of 0455573 with an empty build folder (a first start named power-12, a name already taken, was stopped after 2 minutes and the folder emptied)",GDS,"whole sign-off run after the project's own checks, which all passed (77 minutes in all beside three other runs, make exit 0): SIGNOFF PASS, 30 checks pass (record 24 of 24), 4 not applicable, lock compared; DEF, final netlist and synthesized netlist those of backend-17 byte for byte",+0.410,,met,+0.090,,0 (kit deck: no marker),51.7,33535,runs/signoff_excerpts.rst
power-13,"release 2.0, one lane: make power-ratios within signoff-15 (0455573)",GDS,sign-off power check on each workload window,,,,,,,,,"runs/power.rst (the same figures as power-11: idle 13.3%, partial 33.4%, full load 2.808 mW of standard cells, peak window 52.74 mW)"
release-4,"release 2.0, one lane: make final and signoff run signoff/avs_chip.toml --release -j 4 in a second clean checkout of 0455573",GDS,"whole sign-off run with the release bars (make final 11 minutes 38 seconds, sign-off 51 minutes 27 seconds beside three other runs): SIGNOFF PASS, 30 checks pass, 4 not applicable, lock compared, record 24 of 24 against runs/signoff.csv; DEF, final netlist and synthesized netlist those of backend-17 byte for byte, GDS equal to release-3's but for its date records (a64bda6b...)",+0.410,,met,+0.090,,0,,33535,runs/signoff_excerpts.rst
signoff-2l-4,"release 2.0, two lanes: make -j 2 signoff LEVEL=avs_chip_2l SIGNOFF_FLAGS=""-j 5"" POWER_RUN=power-2l-4 SIGNOFF_RUN=signoff-2l-4 in a clean checkout of 0455573 with an empty build folder",GDS,"stopped: the project's own checks all passed and the layout was backend-2l-4's DEF byte for byte, but the machine ran out of memory with four runs side by side and killed the sign-off command after its structure check (50 minutes); run again as signoff-2l-5 in a new clean checkout",,,,,,,,,
power-2l-4,"release 2.0, two lanes: make power-ratios within signoff-2l-4",GDS,sign-off power check on each workload window,,,,,,,,,"the same figures as power-2l-3; superseded by power-2l-5, since its sign-off run was stopped"
handoff-2l-1,"release 2.0, two lanes: make -k handoff handoff-check handoff-check-cases LEVEL=avs_chip_2l THREADS=4 after signoff-2l-4 in its checkout",hand-off views,read-back,,,,,,,,,"views built; the flat checks and the cases failed, as they must, because the stopped sign-off run had written no report.json: 'the sign-off report ... cannot be read'. Run again as handoff-2l-2"
release-2l-1,"release 2.0, two lanes: make final LEVEL=avs_chip_2l and signoff run signoff/avs_chip_2l.toml --release -j 4 in a second clean checkout of 0455573",GDS,"whole sign-off run with the release bars (make final 14 minutes 18 seconds, sign-off 55 minutes 53 seconds beside three other runs): SIGNOFF PASS, 30 checks pass, 4 not applicable, lock compared (die area 7,081,560 um2 within the locked 7,081,600), record 24 of 24 against runs/signoff.csv; DEF that of backend-2l-4 byte for byte, GDS equal to backend-2l-4's but for its date records (dbde080f...)",+0.227 (irq output),,met,+0.082,,0,50.7,40142,runs/signoff_excerpts_2l.rst
handoff-7,"release 2.0, one lane: make -k handoff handoff-check handoff-check-cases THREADS=4 after signoff-15 in its checkout (0455573); handoff-check-cases again with SIGNOFF_DIR=build/signoff/avs_chip given",hand-off views,read-back,+0.410 (flat netlist on the hand-off SDC with the board drivers),,,+0.090,,,,,"doc/handoff.rst (10 of 10 checks pass; signoff-15 confirmed as of the same DEF; models within 10 ps of the flat netlist; rst_n and sync without clock check, bounds met; the cases target first stopped for want of SIGNOFF_DIR (a make ordering fault, fixed in 61bbe69), then 8 of 8 broken inputs failed their checks)"
ci-21,"clean clone of 93a5202, .ci/run with an empty HOME",placement,"make ci (18 steps: 13 of the one-lane level and the project's written cases, 5 of the two-lane level)",,,,,,,,,"18 passed, 0 failed; 19 minutes 5 seconds, beside the sign-off run signoff-2l-5"
signoff-2l-5,"release 2.0, two lanes: make -j 2 signoff LEVEL=avs_chip_2l SIGNOFF_FLAGS=""-j 5"" POWER_RUN=power-2l-5 SIGNOFF_RUN=signoff-2l-5 in a new clean checkout of 0455573 with an empty build folder",GDS,"whole sign-off run after the project's own checks, which all passed (104 minutes in all, make exit 0): SIGNOFF PASS, 30 checks pass (record 24 of 24), 4 not applicable, lock compared with the two-lane die area as a locked goal; DEF, final netlist and synthesized netlist those of backend-2l-4 byte for byte (2f0c6192..., 12c50361..., 5668e2f2...)",+0.227 (irq output),,met,+0.082,,0 (kit deck: no marker),50.7,40142,runs/signoff_excerpts_2l.rst
power-2l-5,"release 2.0, two lanes: make power-ratios within signoff-2l-5 (0455573)",GDS,sign-off power check on each workload window,,,,,,,,,"runs/power_2l.rst (the same figures as power-2l-3: idle 14.6%, partial 40.7%, full load 2.749 mW of standard cells, peak window 65.759 mW)"
handoff-2l-2,"release 2.0, two lanes: make -k handoff handoff-check handoff-check-cases LEVEL=avs_chip_2l THREADS=4 after signoff-2l-5 in its checkout (0455573); handoff-check-cases again with SIGNOFF_DIR=build/signoff/avs_chip_2l given",hand-off views,read-back,+0.227 (flat netlist on the hand-off SDC with the board drivers),,,+0.082,,,,,"doc/handoff.rst (10 of 10 checks pass; signoff-2l-5 confirmed as of the same DEF; models within 15 ps of the flat netlist, spi_csn setup at slow the largest; rst_n and sync without clock check, bounds met by 0.544 and 3.005 ns at slow; the cases target first stopped for want of SIGNOFF_DIR, then 8 of 8 broken inputs failed their checks)"
ci-22,"clean clone of 9cab36a, .ci/run with an empty HOME",placement,make ci (18 steps),,,,,,,,,"18 passed, 0 failed; 19 minutes 41 seconds, alone on the machine"
mbist-cases-1,"memory test cases, one lane: make mbist-cases mbist-cases-bad at 64fcf5c",RTL,"four-state simulation of the RTL with the kit's cell, pad and SRAM models",,,,,,,,,"doc/verification.rst, Memory test cases (10 of 10 cases pass: clean run MBIST_RESULT 0x0000, each of the 9 macros with a stuck bit its bit alone; length 23,116 clk cycles in every run, the documented figure; 8 of 8 bad inputs failed at their check; 5.3 s)"
mbist-cases-2l-1,"memory test cases, two lanes: make LEVEL=avs_chip_2l mbist-cases mbist-cases-bad at 64fcf5c",RTL,"four-state simulation of the RTL with the kit's cell, pad and SRAM models",,,,,,,,,"doc/verification.rst, Memory test cases (12 of 12 cases pass: clean run MBIST_RESULT 0x0000, each of the 11 macros with a stuck bit its bit alone; length 28,253 clk cycles in every run, the documented figure; 7 of 7 bad inputs failed at their check; 7.4 s)"
atpg-1,"release 2.1, one lane: make atpg ATPG_THREADS=5 at 1f2d916 in a clean checkout with an empty build folder, after make final",final netlist,the project's pattern generator (seed 1),,,,,,,,,"doc/integration.rst, Production test program (306,282 faults, 203,877 collapsed; test coverage 97.28%, fault coverage 94.33%; detected 77,899 by the chain test and 211,013 by capture, untestable 9,308, memory shadow 6,659, not decided 1,403; 3,107 patterns of 1,649 shift cycles, 205.3 ms at 25 MHz; 23 minutes beside the release runs; patterns.txt sha256 041d14fa..., faults.txt a8b231dd..., STIL view 853d67de...; faults.txt and, but for the netlist's path, patterns.txt equal to a development run's at 7 threads)"
atpg-checks-1,"release 2.1, one lane: make atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases THREADS=3 on the files of atpg-1",final netlist,"four-state simulation from X with the kit's models (serial); two-state simulation with Liberty-derived models (parallel, fault sample)",,,,,,,,,"doc/integration.rst, Production test program (serial: 33 patterns, 214,111 strobes and 549,460 cell states, no mismatch; parallel: 3,107 patterns with the SRAM outputs at 0 and at 1, 40,274,796 bits, no mismatch; fault sample of 300 by seed: 200 of 200 detected ones detected, 4 of 100 others detected and 4 possibly; every broken copy failed its check and the inverted chain passed; 1, 5, 19 and 28 minutes)"
release-5,"release 2.1, one lane: make final and signoff run signoff/avs_chip.toml --release -j 4 in a clean checkout of 1f2d916",GDS,"whole sign-off run with the release bars (make final 12 minutes 49 seconds, sign-off 61 minutes 12 seconds beside the other level's release run and both levels' pattern runs): SIGNOFF PASS, 30 checks pass, 4 not applicable, lock compared, record 24 of 24 against runs/signoff.csv; DEF, final netlist and synthesized netlist those of backend-17 byte for byte (ee4a9fcf..., 85f1c1b5..., 0f5a8a14...), GDS equal to release-4's but for its date records (a64bda6b...)",+0.410,,met,+0.090,,0,,33535,runs/signoff_excerpts.rst
atpg-2l-1,"release 2.1, two lanes: make atpg LEVEL=avs_chip_2l ATPG_THREADS=5 at 1f2d916 in a clean checkout with an empty build folder, after make final",final netlist,the project's pattern generator (seed 1),,,,,,,,,"doc/integration_2l.rst, Production test program (359,120 faults, 240,000 collapsed; test coverage 97.34%, fault coverage 94.40%; detected 87,069 by the chain test and 251,942 by capture, untestable 10,843, memory shadow 7,241, not decided 2,025; 3,335 patterns of 1,854 shift cycles, 247.7 ms at 25 MHz; 35 minutes beside the release runs; patterns.txt sha256 757c5485..., faults.txt a5a11db2..., STIL view 1d12048f...; faults.txt and, but for the netlist's path, patterns.txt equal to a development run's at 7 threads)"
atpg-checks-2l-1,"release 2.1, two lanes: make atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases LEVEL=avs_chip_2l THREADS=3 on the files of atpg-2l-1",final netlist,"four-state simulation from X with the kit's models (serial); two-state simulation with Liberty-derived models (parallel, fault sample)",,,,,,,,,"doc/integration_2l.rst, Production test program (serial: 33 patterns, 239,827 strobes and 616,996 cell states, no mismatch; parallel: 3,335 patterns with the SRAM outputs at 0 and at 1, 48,486,696 bits, no mismatch; fault sample of 300 by seed: 200 of 200 detected ones detected, 5 of 100 others detected and 2 possibly; every broken copy failed its check and the inverted chain passed; 2, 7, 22 and 33 minutes)"
release-2l-2,"release 2.1, two lanes: make final LEVEL=avs_chip_2l and signoff run signoff/avs_chip_2l.toml --release -j 4 in a clean checkout of 1f2d916",GDS,"whole sign-off run with the release bars (make final 16 minutes 14 seconds, sign-off 66 minutes 1 second beside the other level's release run and both levels' pattern runs): SIGNOFF PASS, 30 checks pass, 4 not applicable, lock compared (die area 7,081,560 um2 within the locked 7,081,600), record 24 of 24 against runs/signoff.csv; DEF that of backend-2l-4 byte for byte (2f0c6192...), final netlist 12c50361... as release-2l-1, GDS equal to backend-2l-4's but for its date records (dbde080f...)",+0.227 (irq output),,met,+0.082,,0,,40142,runs/signoff_excerpts_2l.rst
ci-23,"clean clone of 1f2d916, .ci/run with an empty HOME",placement,make ci (23 steps),,,,,,,,,"23 passed, 0 failed; 25 minutes 43 seconds, beside both levels' release runs"
atpg-checks-2,"release 2.1, one lane: make atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases THREADS=3 at 274ab91 (the checks' fault injection fixed) on the files of atpg-1",final netlist,"four-state simulation from X with the kit's models (serial); two-state simulation with Liberty-derived models (parallel, fault sample)",,,,,,,,,"doc/integration.rst, Production test program (serial and parallel as atpg-checks-1, no mismatch; fault sample: 200 of 200 detected ones detected, 2 of 100 others detected by parallel load and serially, 6 possibly; every broken copy failed its check, patterns of another netlist refused, the inverted chain passed; 1, 3, 10 and 7 minutes)"
ci-24,"clean clone of 653536f, .ci/run with an empty HOME",placement,make ci (23 steps),,,,,,,,,"23 passed, 0 failed; 19 minutes 38 seconds, beside the pattern checks' second runs"
atpg-checks-2l-2,"release 2.1, two lanes: make atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases LEVEL=avs_chip_2l THREADS=3 at 274ab91 (the checks' fault injection fixed) on the files of atpg-2l-1",final netlist,"four-state simulation from X with the kit's models (serial); two-state simulation with Liberty-derived models (parallel, fault sample)",,,,,,,,,"doc/integration_2l.rst, Production test program (serial and parallel as atpg-checks-2l-1, no mismatch; fault sample: 200 of 200 detected ones detected, 2 of 100 others detected, 5 possibly; every broken copy failed its check, patterns of another netlist refused, the inverted chain passed; 1, 4, 13 and 11 minutes)"
ci-25,"clean clone of 274ab91, .ci/run with an empty HOME",placement,make ci (23 steps),,,,,,,,,"23 passed, 0 failed; 18 minutes 55 seconds, beside the pattern checks' second runs"
tick-last-2l-1,"tick length with axes 0 to 7 only, two lanes: make LEVEL=avs_chip_2l tick-last tick-last-bad at 9be10c0 in a clean clone; make tick-last again with TICK_LAST_SEED=2, 3 and 7",RTL,"four-state simulation of the RTL with the kit's cell, pad and SRAM models",,,,,,,,,"doc/verification.rst, Tick length with axes 0 to 7 (TICK_CYCLES_LAST over 12 phases of clk against word 15's capture: axes 0 to 7 read 52 in 6 ticks and 51 in 6 at each seed; all 16 axes 71 in 4 and 70 in 8 ticks, 71 in 3 at seed 3; 186 checks passed at each seed; 6 of 6 bad inputs failed at their check; both targets 3.8 s)"
eco1-review-1,"release 2.2 review of the test-mode path: the changed RTL synthesized by tools/synth.tcl with THREADS=2 (the rtl/ of 6781150 with the RTL change applied, which is not committed); the cases of tests/cases/eco1_review on that synthesis and on the release 2.1 final netlists of atpg-1 and atpg-2l-1",synthesis and final netlist,netlist reading and Yosys temporal induction,,,,,,,,,"doc/design_review.rst, Test-mode path of release 2.2 (macro_pin_taps: FAIL, 16 two-port enable pin bits, a listed miss, and FAIL on the release netlist, 443; memory_test_pin_cells: 227 cells and 972 pin faults with 1,013 tie cells on one lane, 253, 1,090 and 1,341 on two; folded_pairs: PASS on both levels, FAIL on shared_pair.v; function_mode_equivalence: PASS on the three wrappers, every wrapper differs with test_mode free, two mutants fail)"
test-path-1,"release 2.2 patched RTL, one lane: make eco-rtl, make test-path test-path-bad THREADS=3 at d1ae122",RTL,four-state simulation with the kit's models; Verilator with Liberty-derived models,,,,,,,,,"doc/verification.rst, Test-mode path of the SRAM wrappers (release 2.2) (patched RTL: 658 register checks, 297 captures, no mismatch in both simulators; release RTL: 520 mismatches in the four-state run, Verilator stopped at the first; 95 s)"
test-path-2l-1,"release 2.2 patched RTL, two lanes: make eco-rtl, make test-path test-path-bad LEVEL=avs_chip_2l THREADS=3 at d1ae122",RTL,four-state simulation with the kit's models; Verilator with Liberty-derived models,,,,,,,,,"doc/verification.rst, Test-mode path of the SRAM wrappers (release 2.2) (patched RTL: 862 register checks, 363 captures, no mismatch in both simulators; release RTL: 680 mismatches in the four-state run, Verilator stopped at the first; 112 s)"
test-path-mutants-1,"release 2.2 patched RTL, one lane: make test-path-mutants THREADS=3 at d1ae122",RTL,four-state simulation with the kit's models; Verilator with Liberty-derived models,,,,,,,,,"doc/verification.rst, Test-mode path of the SRAM wrappers (release 2.2) (clean copy passed in both simulators; 12 of 12 hand mutations failed a register check in both; 530 s)"
test-path-so-1,"release 2.2 patched RTL, one lane: signoff run --only coverage -j 3 on the one-lane configuration with the patched RTL as design files and test_path_tb as [[extra_bench]], made outside the repository; bench as in d1ae122 but for comments",RTL,sign-off command (Verilator),,,,,,,,,"doc/verification.rst, Test-mode path of the SRAM wrappers (release 2.2) (failed: the chip bench's test=test_mode run fails on the patched RTL, 2 of 102 checks; 356 s)"
test-path-so-2,the same configuration with test=test_mode left out of the chip bench's runs: signoff run --only mutants -j 3,RTL,sign-off command (Verilator),,,,,,,,,"doc/verification.rst, Test-mode path of the SRAM wrappers (release 2.2) (failed: test_path_tb does not build on the flattened mutant netlist, 'dut.u_core' not found; 272 s)"
atpg-eco1-dev-1,"release 2.2 development, one lane: python3 tools/atpg/atpg.py as tools/atpg.mk runs it, with --threads 4 and seed 1, at 4a15488 on the ECO's final netlist of the first RTL change (the path taken on test_mode alone; sha256 98646d50...), which the revised RTL change replaced",final netlist (ECO),the project's pattern generator (seed 1),,,,,,,,,"doc/verification.rst, Scan pattern generator and its checks, Release 2.2 (313,650 faults; test coverage 98.817%, fault coverage 95.02%; memory shadow 2,762, not decided 806; 3,118 patterns: 2 chain, 3,108 clock, 8 reset; 1,297 s beside other runs; patterns for development of the checks, not for release)"
atpg-checks-eco1-dev-1,"release 2.2 development, one lane: make atpg-serial atpg-parallel atpg-check-cases atpg-fault-sample THREADS=4 with ATPG_CHECK_DIR and ATPG_NETLIST naming the files of atpg-eco1-dev-1, with the checks of this change",final netlist (ECO),"four-state simulation from X with the kit's models (serial); two-state simulation with Liberty-derived models and SRAM models that count writes and reads (parallel, fault sample)",,,,,,,,,"doc/verification.rst, Scan pattern generator and its checks, Release 2.2 (serial: 33 patterns, 218,127 strobes and 553,476 cell states, no mismatch, 30 of 30 clock patterns use a macro, 9 of 9 wrappers reached; parallel: 3,118 patterns, 41,231,972 bits, no mismatch, the runs agree, no macro written or read; fault sample: 200 of 200 detected ones detected, 0 of 100 others detected and 5 possibly; every broken copy failed its check, among them the tied test-mode select (serial: 768 mismatches, none known; parallel: 53,152 differing bits) and the tied macro enables (1,661 writes and reads); 48 s, 119 s, 712 s and 445 s)"
atpg-checks-eco1-1,"release 2.2, one lane: make atpg-serial atpg-parallel atpg-check-cases atpg-fault-sample THREADS=4 with the checks of this change, ATPG_CHECK_DIR and ATPG_NETLIST naming the ECO pattern folder and ECO final netlist of the release build (netlist sha256 fa7b7632..., patterns.txt c68c9cb9..., faults.txt 3bd8fc77...), ATPG_STIL and ATPG_CHECK_OUT a folder of the run's own",final netlist (ECO),"four-state simulation from X with the kit's models (serial); two-state simulation with Liberty-derived models and SRAM models that count writes and reads (parallel, fault sample)",,,,,,,,,"doc/verification.rst, Scan pattern generator and its checks, Release 2.2 (serial: 33 patterns, 215,727 strobes and 551,076 cell states, no mismatch, 28 of 30 clock patterns use a macro, 9 of 9 wrappers reached; parallel: 3,127 patterns, 40,951,820 bits, no mismatch, the runs agree, no macro written or read; fault sample: 200 of 200 detected ones detected, 1 of 100 others detected (a not decided fault that the chain test detects from X) and 6 possibly; every broken copy failed its check, among them the tied test-mode select (serial: 576 mismatches, none known; parallel: 27,168 differing bits in 849 patterns) and the tied macro enables (1,647 writes and reads); 64 s, 113 s, 701 s and 467 s)"
atpg-checks-eco1-2l-1,"release 2.2, two lanes: make atpg-serial atpg-parallel atpg-check-cases LEVEL=avs_chip_2l THREADS=4 with the checks of this change, ATPG_CHECK_DIR and ATPG_NETLIST naming the two-lane ECO pattern folder and ECO final netlist of the release build (netlist sha256 0201364d..., patterns.txt 37bbd471..., faults.txt f2ff01d5...), ATPG_STIL and ATPG_CHECK_OUT a folder of the run's own; atpg-check-cases stopped before its last case (macro access), atpg-fault-sample not run",final netlist (ECO),four-state simulation from X with the kit's models (serial); two-state simulation with Liberty-derived models and SRAM models that count writes and reads (parallel),,,,,,,,,"doc/verification.rst, Scan pattern generator and its checks, Release 2.2 (serial: 33 patterns, 243,091 strobes and 620,260 cell states, no mismatch, 29 of 30 clock patterns use a macro, 11 of 11 wrappers reached; parallel: 3,321 patterns, 48,814,152 bits, no mismatch, the runs agree, no macro written or read; bad inputs: every case run failed its check, the tied test-mode select of u_core.g_lane1.u_lane1.u_ctx_a with 1,280 serial mismatches, none known, and 62,976 differing bits in 984 patterns; the macro-access case and the fault sample not run; 95 s and 198 s)"

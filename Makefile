# level: the one-lane chip avs_chip (release 1.x, the default) or the two-lane chip avs_chip_2l; each has its own
# sign-off configuration, design description and build folder, and its design description's defines select the
# lane count
LEVEL ?= avs_chip
CONFIG := signoff/$(LEVEL).toml
DESIGN := $(shell sed -n 's/^design = "\(.*\)"$$/\1/p' $(CONFIG))
RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(DESIGN))
N_LANES := $(if $(filter AVS_TWO_LANES,$(RTL_DEFINES)),2,1)
BUILD := $(if $(filter avs_chip,$(LEVEL)),build,build/$(LEVEL))
RECORD_SUFFIX := $(if $(filter avs_chip,$(LEVEL)),,_2l)
THREADS ?= 6
FLOW := $(BUILD)/flow
export N_LANES THREADS

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

empty :=
space := $(empty) $(empty)
comma := ,

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
           $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/avs_chip_func.sdc
LAYOUT_COMMON := flow/libraries.tcl flow/layout_queries.tcl

include tools/flow.mk
-include flow/backend.mk
-include flow/eco1.mk
-include flow/eco2.mk
include tools/pad_table.mk
-include flow/handoff.mk
-include flow/power.mk
include tools/integration_timing.mk
include tests/link_sync_gate.mk
include tests/mbist_cases.mk
include tests/tick_last.mk
include tests/test_path.mk
include tests/sync_reset.mk
include tools/atpg.mk
include tests/atpg_checks.mk
include tests/scan_en_arrival.mk
include tests/eco_equivalence.mk
-include flow/clock_tree.mk

.PHONY: synth floorplan place early ci-flow equivalence flow-clean ci model-test function early-ci check-targets check-targets-cases FORCE

synth: $(FLOW)/avs_chip.v $(FLOW)/reports/cells_by_unit.txt
floorplan: $(FLOW)/1_floorplan.odb $(FLOW)/floorplan.png
place: $(FLOW)/reports/cells_by_unit.txt $(FLOW)/reports/place.txt runs/placed$(RECORD_SUFFIX).png

# the flow that CI runs: through global placement, then equivalence of that netlist with the RTL
ci-flow: $(FLOW)/4_global_place.odb
	$(MAKE) equivalence

equivalence: $(FLOW)/4_global_place.v
	$(call equivalence_check,$(FLOW)/4_global_place.v)

# constraints and placement against the specification's limits, before routing
early: $(FLOW)/5_place.def
	signoff run $(CONFIG) --early $(FLOW)/5_place.def

# the checks of every landing: the models' own tests, the sign-off command on the sources and the bench, the flow
# through placement with the equivalence of its netlist, and the early sign-off of the constraints on the placed
# layout, and at one lane the test-mode path bench of release 2.2 on the patched RTL and on the release RTL, where it
# must fail (make eco-rtl needs no layout); the last line counts the steps for the CI log
# The sources, the bench and the RTL cases run on the design as it is now: the frozen RTL with the patches of both
# ECOs (make eco2-rtl, which needs no layout; designs/LEVEL_eco2.json and signoff/LEVEL_eco2.toml). The flow through
# placement runs on the frozen RTL, whose layout the ECOs start from.
CI_OUT := $(BUILD)/ci
CURRENT_CONFIG := signoff/$(LEVEL)_eco2.toml
CURRENT_DESIGN := designs/$(LEVEL)_eco2.json
FUNCTION_CHECKS_avs_chip := lock,design,bench,coverage,mutants
FUNCTION_CHECKS_avs_chip_2l := lock,design,bench,coverage
FUNCTION_CHECKS := $(FUNCTION_CHECKS_$(LEVEL))
FUNCTION_JOBS ?= 8

model-test:
	python3 -m pytest -q model

function: $(ECO2)/rtl/stamp
	signoff run $(CURRENT_CONFIG) --only $(FUNCTION_CHECKS) -j $(FUNCTION_JOBS) --out $(CI_OUT)/function

# the memory test cases and the tick length on the design as it is now
mbist-cases mbist-cases-bad tick-last tick-last-bad: DESIGN = $(CURRENT_DESIGN)
mbist-cases mbist-cases-bad tick-last tick-last-bad: $(ECO2)/rtl/stamp

early-ci: $(FLOW)/5_place.def
	signoff run $(CONFIG) --early $(FLOW)/5_place.def --out $(CI_OUT)/early

# floorplan and scan targets of the placed layout, and the same check seen to fail on broken copies of it
check-targets: $(FLOW)/5_place.def
	python3 flow/check_targets.py $(FLOW)/5_place.def --stage placed

check-targets-cases: $(FLOW)/5_place.def
	python3 -m pytest -q tests/test_check_targets.py

CI_STEPS := model-test function link-sync-gate link-sync-gate-cases ci-flow place early-ci check-targets check-targets-cases \
    timing-agreement-cases power-verdict-cases handoff-check-run-cases pad-table-cases atpg-cases mbist-cases \
    mbist-cases-bad test-path test-path-bad sync-reset sync-reset-bad
# the two-lane level: its sources, bench and coverage, its flow through placement with the equivalence of its
# netlist, its early sign-off and its targets, the memory test cases and the tick length with axes 0 to 7 only
CI_STEPS_2L := function ci-flow place early-ci check-targets mbist-cases mbist-cases-bad tick-last tick-last-bad \
    sync-reset sync-reset-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) LEVEL=avs_chip $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	for step in $(CI_STEPS_2L); do \
	    if $(MAKE) LEVEL=avs_chip_2l $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step (avs_chip_2l) failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

flow-clean:
	rm -rf $(FLOW)

# content stamps
# A stage reruns when the text of its scripts or settings changes, not when a file is only touched. Each stamp holds
# the sums of a stage's inputs and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(FLOW)/stamps/synth: FORCE
	$(call content_stamp,$(RTL) tools/synth.tcl $(FUNC_SDC),$(RTL_DEFINES))
$(FLOW)/stamps/floorplan: FORCE
	$(call content_stamp,flow/floorplan.tcl $(LAYOUT_COMMON),N_LANES=$(N_LANES))
$(FLOW)/stamps/scan: FORCE
	$(call content_stamp,flow/scan_swap.tcl $(LAYOUT_COMMON))
$(FLOW)/stamps/pdn: FORCE
	$(call content_stamp,flow/pdn.tcl $(LAYOUT_COMMON))
$(FLOW)/stamps/global_place: FORCE
	$(call content_stamp,flow/global_place.tcl $(LAYOUT_COMMON) $(FUNC_SDC))
$(FLOW)/stamps/detail_place: FORCE
	$(call content_stamp,flow/detail_place.tcl $(LAYOUT_COMMON) $(FUNC_SDC))
$(FLOW)/stamps/report: FORCE
	$(call content_stamp,flow/report_timing.tcl $(LAYOUT_COMMON) $(FUNC_SDC))
$(FLOW)/stamps/picture: FORCE
	$(call content_stamp,flow/picture.tcl)

# synthesis
# The netlist that layout reads is replaced only when synthesis writes a different one.
$(FLOW)/synth/avs_chip.v: $(FLOW)/stamps/synth
	@mkdir -p $(@D) $(FLOW)/logs
	SYNTH_TOP=avs_chip SYNTH_OUT=$(@D) SYNTH_SDC=$(FUNC_SDC) SYNTH_DEFINES="$(RTL_DEFINES)" RTL_FILES="$(RTL)" \
	    $(SYNTHESIS) > $(FLOW)/logs/0_synth.log 2>&1 || { tail -20 $(FLOW)/logs/0_synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(FLOW)/logs/0_synth.log

$(FLOW)/avs_chip.v: $(FLOW)/synth/avs_chip.v
	cmp -s $< $@ || cp $< $@

$(FLOW)/reports/cells_by_unit.txt: $(FLOW)/avs_chip.v flow/cell_report.py
	@mkdir -p $(@D)
	python3 flow/cell_report.py $< $(foreach lib,$(LIBERTY),--liberty $(lib)) --output $@

# layout stages, one script and one checkpoint each
$(FLOW)/1_floorplan.odb: $(FLOW)/avs_chip.v $(FLOW)/stamps/floorplan
	@mkdir -p $(FLOW)/logs
	FLOW_NETLIST=$< FLOW_OUT=$(FLOW) $(LAYOUT) flow/floorplan.tcl > $(FLOW)/logs/1_floorplan.log 2>&1 \
	    || { tail -20 $(FLOW)/logs/1_floorplan.log; exit 1; }
	grep -E "^(sizing|die|core|keep-out|cells|utilization|band) " $(FLOW)/logs/1_floorplan.log

$(FLOW)/2_scan.odb: $(FLOW)/1_floorplan.odb $(FLOW)/stamps/scan
	FLOW_IN=$< FLOW_OUT=$(FLOW) $(LAYOUT) flow/scan_swap.tcl > $(FLOW)/logs/2_scan.log 2>&1 \
	    || { tail -20 $(FLOW)/logs/2_scan.log; exit 1; }
	grep -E "^scan flops" $(FLOW)/logs/2_scan.log

$(FLOW)/3_pdn.odb: $(FLOW)/2_scan.odb $(FLOW)/stamps/pdn
	FLOW_IN=$< FLOW_OUT=$(FLOW) $(LAYOUT) flow/pdn.tcl > $(FLOW)/logs/3_pdn.log 2>&1 \
	    || { tail -20 $(FLOW)/logs/3_pdn.log; exit 1; }

$(FLOW)/4_global_place.odb $(FLOW)/4_global_place.v &: $(FLOW)/3_pdn.odb $(FLOW)/stamps/global_place
	FLOW_IN=$< FLOW_OUT=$(FLOW) FLOW_SDC=$(FUNC_SDC) $(LAYOUT) flow/global_place.tcl \
	    > $(FLOW)/logs/4_global_place.log 2>&1 || { tail -20 $(FLOW)/logs/4_global_place.log; exit 1; }

$(FLOW)/5_place.odb $(FLOW)/5_place.def $(FLOW)/5_place.v &: $(FLOW)/4_global_place.odb $(FLOW)/stamps/detail_place
	FLOW_IN=$< FLOW_OUT=$(FLOW) FLOW_SDC=$(FUNC_SDC) $(LAYOUT) flow/detail_place.tcl \
	    > $(FLOW)/logs/5_place.log 2>&1 || { tail -20 $(FLOW)/logs/5_place.log; exit 1; }

$(FLOW)/reports/place.txt: $(FLOW)/5_place.odb $(FLOW)/stamps/report
	@mkdir -p $(@D)
	FLOW_IN=$< FLOW_SDC=$(FUNC_SDC) $(LAYOUT) flow/report_timing.tcl > $(FLOW)/logs/report_place.log 2>&1 \
	    || { tail -20 $(FLOW)/logs/report_place.log; exit 1; }
	grep -v -E "^read |^\[INFO|generated-by" $(FLOW)/logs/report_place.log > $@
	grep -E "^(worst|total|die|core|utilization|band|always|flops behind)" $@

# pictures
$(FLOW)/floorplan.png: $(FLOW)/1_floorplan.odb $(FLOW)/stamps/picture
	PICTURE_DEF=$(FLOW)/1_floorplan.def PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(FLOW)/logs/floorplan_picture.log 2>&1

$(FLOW)/placed.png: $(FLOW)/5_place.def $(FLOW)/stamps/picture
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(FLOW)/logs/placed_picture.log 2>&1

runs/placed$(RECORD_SUFFIX).png: $(FLOW)/placed.png
	cp $< $@

# four-state run of the final netlist with the kit's cell, pad and SRAM models: every output but scan_out must be
# known after rst_n at its minimum length; the case without reset must fail with unknown outputs (exit 1 and the
# FAIL line, not a failure to run)
X_CHECK_OUT := $(BUILD)/x_check
X_CHECK_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)
X_CHECK_RUN = $(FOUR_STATE_SIMULATION) $(X_CHECK_MODELS) $(FINAL)/avs_chip.v tests/x_after_reset_tb.sv -nospecify \
    --top x_after_reset_tb --threads $(THREADS)

.PHONY: x-check x-check-cases
x-check: $(FINAL)/avs_chip.v
	@mkdir -p $(X_CHECK_OUT)
	$(X_CHECK_RUN) > $(X_CHECK_OUT)/reset.log 2>&1 || { tail -20 $(X_CHECK_OUT)/reset.log; exit 1; }
	grep -E "^x after reset: (irq|PASS)" $(X_CHECK_OUT)/reset.log

x-check-cases: $(FINAL)/avs_chip.v
	@mkdir -p $(X_CHECK_OUT)
	status=0; $(X_CHECK_RUN) +skip_reset > $(X_CHECK_OUT)/no_reset.log 2>&1 || status=$$?; test $$status -eq 1
	grep -E "x after reset: FAIL, [0-9]+ output bits unknown" $(X_CHECK_OUT)/no_reset.log
	status=0; $(X_CHECK_RUN) +test_mode_high > $(X_CHECK_OUT)/test_mode_high.log 2>&1 || status=$$?; test $$status -eq 1
	grep -E "x after reset: FAIL, scan_out not held low at [1-9][0-9]* of [0-9]+ clk edges" $(X_CHECK_OUT)/test_mode_high.log

# scan chains of the final netlist, flushed in simulation against the chain record
.PHONY: scan-flush
scan-flush: $(FINAL)/avs_chip.v $(FLOW)/reports/scan_chains.txt
	python3 tests/scan_flush.py --netlist $(FINAL)/avs_chip.v --report $(FLOW)/reports/scan_chains.txt \
	    --out $(BUILD)/flush --jobs $(THREADS) --simulator "$(TWO_STATE_SIMULATION)" --liberty-reader "$(LIBERTY_MODELS)"

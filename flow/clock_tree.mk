# clock tree report of the routed, extracted layout
# One session of the layout tool for each mode and corner (flow/clock_tree_report.tcl) reads the final database, the
# corner's Liberty views (the flow's, as flow/libraries.tcl and the hand-off views choose them), the mode's
# constraints with every clock propagated, and the corner's extracted SPEF (the hand-off SPEF, extracted as sign-off
# extracts), and writes the raw figures as a TSV. The table script checks that every mode, corner and clock of the
# sign-off configuration is there and writes the table. The report reads the layout and the SPEF as they stand and
# runs no stage of the flow: make final and handoff build them. A missing input fails the session.
#
#   make clock-tree-report CLOCK_RUN=NAME [CLOCK_COMMIT=COMMIT] [FLOW=...] [CLOCK_SPEF_DIR=...]
#
# CLOCK_RUN names the run in the table; CLOCK_COMMIT is the commit that the layout was made from (by default the
# checkout's, for a layout built in it).

CLOCK_DB ?= $(FLOW)/8_fill.odb
CLOCK_SPEF_DIR ?= $(HANDOFF)
CLOCK_OUT ?= $(BUILD)/clock_trees
CLOCK_TABLE ?= runs/clock_trees$(RECORD_SUFFIX).rst
CLOCK_CONFIG := $(CONFIG)
CLOCK_CORNERS := $(HANDOFF_CORNERS)
CLOCK_MODES := $(HANDOFF_MODES)
# the clock control unit's gates, as flow/cts.tcl finds the unit root gates
CLOCK_ROOT_GATES := u_core.u_clocks.*u_gate_*
CLOCK_COMMIT ?= $(shell git rev-parse --short HEAD)
CLOCK_RUN ?=
CLOCK_REPORTS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_OUT)/$(mode)_$(corner).tsv))

# mode and corner of a report's stem MODE_CORNER
clock_mode = $(word 1,$(subst _, ,$(1)))
clock_corner = $(patsubst $(call clock_mode,$(1))_%,%,$(1))

# one session: stem, database, output, log, and settings that replace the usual ones (for the cases)
define clock_tree_session
	CLOCK_DB=$(2) CLOCK_SPEF=$(CLOCK_SPEF_DIR)/avs_chip_$(call clock_corner,$(1)).spef \
	    CLOCK_LIBERTY="$(call handoff_liberty,$(call clock_corner,$(1)))" CLOCK_MODE=$(call clock_mode,$(1)) \
	    CLOCK_SDC=constraints/avs_chip_$(call clock_mode,$(1)).sdc CLOCK_CORNER=$(call clock_corner,$(1)) \
	    CLOCK_ROOT_GATES='$(CLOCK_ROOT_GATES)' CLOCK_TSV=$(3) THREADS=$(THREADS) $(5) \
	    $(LAYOUT) flow/clock_tree_report.tcl > $(4) 2>&1
endef

# a session on a broken input that must fail with its reason: name, database, settings, reason (an extended regular
# expression); it must write no report
define clock_tree_case
	status=0; $(call clock_tree_session,$(CLOCK_CASE_STEM),$(2),$(CLOCK_CASES)/$(1).tsv,\
	    $(CLOCK_CASES)/$(1)_report.log,$(3)) || status=$$?; \
	    grep -E "^clock tree report" $(CLOCK_CASES)/$(1)_report.log; test $$status -eq 1
	grep -q -E "$(4)" $(CLOCK_CASES)/$(1)_report.log
	test ! -e $(CLOCK_CASES)/$(1).tsv
endef

.PHONY: clock-tree-report clock-tree-report-cases

ifneq ($(filter clock-tree-report,$(MAKECMDGOALS)),)
ifeq ($(strip $(CLOCK_RUN)),)
$(error clock-tree-report: name the run with CLOCK_RUN=NAME)
endif
endif

clock-tree-report: $(CLOCK_REPORTS)
	python3 flow/clock_tree_table.py --config $(CLOCK_CONFIG) --reports $(CLOCK_OUT) --run $(CLOCK_RUN) \
	    --commit $(CLOCK_COMMIT) --output $(CLOCK_TABLE) --command "make clock-tree-report"

# every session runs again at each call: the inputs lie outside make's view when FLOW names another build
$(CLOCK_OUT)/%.tsv: flow/clock_tree_report.tcl FORCE
	@mkdir -p $(CLOCK_OUT)/logs
	rm -f $@
	$(call clock_tree_session,$*,$(CLOCK_DB),$@,$(CLOCK_OUT)/logs/$*.log) \
	    || { tail -20 $(CLOCK_OUT)/logs/$*.log; exit 1; }
	grep -E "^clock tree report" $(CLOCK_OUT)/logs/$*.log

# the checks on broken inputs made from the good reports and the good layout: the table script must pass the good set
# and fail each broken one with its reason; the report session must fail, each with its reason and without writing a
# report, on a copy of the layout whose clock is cut behind one unit root gate, on a copy of the SPEF without the
# parasitics of the net that the cut takes, on the functional constraints with a second clock on the clk port and
# with a clock on the sync port, which clocks no register, and without the SRAMs' Liberty views
CLOCK_CASES := $(CLOCK_OUT)/cases
CLOCK_CASE_CORNER := $(firstword $(CLOCK_CORNERS))
CLOCK_CASE_STEM := func_$(CLOCK_CASE_CORNER)
# the corner's views less those of the SRAMs
CLOCK_CASE_NO_SRAMS = $(filter-out %_bm_bist_$(HANDOFF_SRAM_$(CLOCK_CASE_CORNER)).lib,\
    $(call handoff_liberty,$(CLOCK_CASE_CORNER)))

clock-tree-report-cases: $(CLOCK_REPORTS)
	rm -rf $(CLOCK_CASES)
	python3 tests/cases/clock_tree_cases.py --reports $(CLOCK_OUT) --corners $(CLOCK_CORNERS) --out $(CLOCK_CASES)
	python3 flow/clock_tree_table.py --config $(CLOCK_CONFIG) --reports $(CLOCK_CASES)/good --run cases \
	    --commit cases --output $(CLOCK_CASES)/good.rst
	@failed=0; while read -r name reason; do \
	    status=0; python3 flow/clock_tree_table.py --config $(CLOCK_CONFIG) --reports $(CLOCK_CASES)/$$name \
	        --run cases --commit cases --output $(CLOCK_CASES)/$$name.rst > $(CLOCK_CASES)/$$name.log 2>&1 \
	        || status=$$?; \
	    cat $(CLOCK_CASES)/$$name.log; \
	    if [ $$status -ne 1 ] || ! grep -q -F -- "$$reason" $(CLOCK_CASES)/$$name.log; then \
	        echo "clock-tree-report-cases: $$name did not fail with '$$reason' (exit $$status)"; failed=1; fi; \
	done < $(CLOCK_CASES)/expected.txt; test $$failed -eq 0
	FLOW_IN=$(CLOCK_DB) CASE_DB=$(CLOCK_CASES)/cut.odb CLOCK_ROOT_GATES='$(CLOCK_ROOT_GATES)' \
	    $(LAYOUT) tests/cases/clock_tree_cut.tcl > $(CLOCK_CASES)/cut.log 2>&1 \
	    || { tail -20 $(CLOCK_CASES)/cut.log; exit 1; }
	grep -E "^clock tree case" $(CLOCK_CASES)/cut.log
	$(call clock_tree_case,cut,$(CLOCK_CASES)/cut.odb,,\
	    FAIL [0-9]+ of [0-9]+ register clock pins are reached by no clock of mode func)
	net=$$(sed -n 's/^clock tree case: .* cut from net \([^ ]*\) .*/\1/p' $(CLOCK_CASES)/cut.log); test -n "$$net"; \
	    python3 tests/cases/clock_tree_spef_case.py --spef $(CLOCK_SPEF_DIR)/avs_chip_$(CLOCK_CASE_CORNER).spef \
	    --net $$net --out $(CLOCK_CASES)/no_clock_net.spef
	$(call clock_tree_case,spef,$(CLOCK_DB),CLOCK_SPEF=$(CLOCK_CASES)/no_clock_net.spef,\
	    FAIL 1 clock nets with routed wires have no parasitics)
	{ cat constraints/avs_chip_func.sdc; echo "create_clock -name clk_copy -period 8.51 -add [get_ports clk]"; } \
	    > $(CLOCK_CASES)/two_clocks.sdc
	$(call clock_tree_case,two_clocks,$(CLOCK_DB),CLOCK_SDC=$(CLOCK_CASES)/two_clocks.sdc,\
	    FAIL [0-9]+ sinks are reached by more than one clock or path)
	{ cat constraints/avs_chip_func.sdc; echo "create_clock -name clk_idle -period 8.51 [get_ports sync]"; } \
	    > $(CLOCK_CASES)/idle_clock.sdc
	$(call clock_tree_case,idle_clock,$(CLOCK_DB),CLOCK_SDC=$(CLOCK_CASES)/idle_clock.sdc,\
	    FAIL clock clk_idle reaches no sink)
	$(call clock_tree_case,no_sram_views,$(CLOCK_DB),CLOCK_LIBERTY="$(CLOCK_CASE_NO_SRAMS)",\
	    FAIL u_core.[^ ]*u_sram \(RM_IHPSG13_[^ ]*\) on the network of clk has outputs and no Liberty cell)
	@echo "clock-tree-report-cases: the good reports pass; every broken set of reports and every broken input of the\
	 report session fail with their reason"

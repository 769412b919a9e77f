# timing tables of the integration notes, generated from the reports of a sign-off run; included by the Makefile
# tools/integration_timing.py reads the run folder SIGNOFF_DIR (report.json and timing/MODE/CORNER/sta.tsv and
# audit.tsv) and writes doc/integration_timing$(RECORD_SUFFIX).rst: the mean clock arrival at the port registers, the worst slack at
# each group of pins in each mode, and the worst slack of each mode, every figure with its corner. SIGNOFF_RUN names
# the run in the tables, as the run table gives it. The script fails, and writes nothing, where a report, section,
# port, corner or line that it needs is missing or does not parse.
SIGNOFF_DIR ?= build/signoff/$(LEVEL)
SIGNOFF_RUN ?=
INTEGRATION_TIMING := doc/integration_timing$(RECORD_SUFFIX).rst
INTEGRATION_TIMING_CASES := $(BUILD)/integration_timing_cases
INTEGRATION_TIMING_RUN = python3 tools/integration_timing.py

.PHONY: integration-timing integration-timing-cases

integration-timing:
	@test -n "$(SIGNOFF_RUN)" || { echo "integration-timing: name the run, such as SIGNOFF_RUN=signoff-9"; exit 1; }
	$(INTEGRATION_TIMING_RUN) $(SIGNOFF_DIR) --run $(SIGNOFF_RUN) --output $(INTEGRATION_TIMING)

# one broken case: folder, expected reason (an extended regular expression); the script must exit 1 with that reason
# and write no table
define integration_timing_case
	status=0; $(INTEGRATION_TIMING_RUN) $(1) --run case --output $(INTEGRATION_TIMING_CASES)/$(notdir $(1)).rst \
	    > $(INTEGRATION_TIMING_CASES)/$(notdir $(1)).log 2>&1 || status=$$?; \
	    cat $(INTEGRATION_TIMING_CASES)/$(notdir $(1)).log; test $$status -eq 1
	grep -q -E -- "$(2)" $(INTEGRATION_TIMING_CASES)/$(notdir $(1)).log
	test ! -e $(INTEGRATION_TIMING_CASES)/$(notdir $(1)).rst

endef

# the script on copies of the run folder SIGNOFF_DIR: the whole copy must give the tables, and each broken copy
# (tests/cases/integration_timing_cases.py) and the written report without its clocks check must fail with its reason
INTEGRATION_TIMING_BROKEN := truncated no_corner no_port bad_line no_after_lines no_arrival
INTEGRATION_TIMING_REASON_truncated := timing/func/typ_1p20V_25C/sta.tsv: cut off, it ends without its end line
INTEGRATION_TIMING_REASON_no_corner := timing/func/fast_1p32V_m40C/sta.tsv: missing
INTEGRATION_TIMING_REASON_no_port := timing/func/slow_1p08V_125C/sta.tsv: no port irq of the row 'Interrupt'
INTEGRATION_TIMING_REASON_bad_line := timing/func/slow_1p08V_125C/sta.tsv line [0-9]+: 'n/a' is not a number
INTEGRATION_TIMING_REASON_no_after_lines := timing/func/slow_1p08V_125C/audit.tsv: no after-port lines
INTEGRATION_TIMING_REASON_no_arrival := report.json: no figure clock_arrival_link_clk_func_typ_1p20V_25C_ns
INTEGRATION_TIMING_WRITTEN := tests/cases/integration_timing/no_clocks_check
INTEGRATION_TIMING_REASON_no_clocks_check := report.json: no clocks check with items

integration-timing-cases:
	python3 tests/cases/integration_timing_cases.py --run $(SIGNOFF_DIR) --out $(INTEGRATION_TIMING_CASES)
	$(INTEGRATION_TIMING_RUN) $(INTEGRATION_TIMING_CASES)/whole --run case \
	    --output $(INTEGRATION_TIMING_CASES)/whole.rst
	grep -q -F ".. end test modes" $(INTEGRATION_TIMING_CASES)/whole.rst
	$(foreach case,$(INTEGRATION_TIMING_BROKEN),\
	    $(call integration_timing_case,$(INTEGRATION_TIMING_CASES)/$(case),$(INTEGRATION_TIMING_REASON_$(case))))
	$(call integration_timing_case,$(INTEGRATION_TIMING_WRITTEN),$(INTEGRATION_TIMING_REASON_no_clocks_check))
	@echo "integration-timing-cases: the whole copy gave the tables; 7 broken inputs failed with their reasons"

# what the sign-off run in SIGNOFF_DIR shows for the gate of the link-domain synchronizers in each mode (the links
# chapter of the design plan includes the table): tools/link_sync_gate_modes.py reads the final netlist, the scan
# chain order and the run's timing tables, and writes nothing where one is missing or does not parse
LINK_SYNC_GATE_MODES := doc/link_sync_gate_modes$(RECORD_SUFFIX).rst

.PHONY: link-sync-gate-modes

link-sync-gate-modes:
	@test -n "$(SIGNOFF_RUN)" || { echo "link-sync-gate-modes: name the run, such as SIGNOFF_RUN=signoff-13"; exit 1; }
	python3 tools/link_sync_gate_modes.py --run $(SIGNOFF_RUN) --netlist $(FINAL)/avs_chip.v \
	    --timing $(SIGNOFF_DIR)/timing --chains $(FLOW)/reports/scan_chain_order.txt > $(LINK_SYNC_GATE_MODES).new \
	    || { rm -f $(LINK_SYNC_GATE_MODES).new; exit 1; }
	mv $(LINK_SYNC_GATE_MODES).new $(LINK_SYNC_GATE_MODES)

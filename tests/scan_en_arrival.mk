# arrival of scan_en at every pin that it reaches on a routed layout, against the window that the tester protocol
# gives from its change to the next rising edge of clk (Production test: scan patterns and fault coverage, Tester
# protocol: 72 ns). The layout's DEF is extracted as sign-off extracts it (flow/extract.tcl) and the router times it
# at the slow corner with the test modes' constraints, scan_en timed as a tester input (flow/scan_en_arrival.tcl).
# SCAN_EN_LAYOUT names the layout: release, the level's routed layout in $(FLOW)/final (the default), eco1, the
# layout of the first functional ECO in $(BUILD)/eco1/final, or eco2, the layout of both in $(BUILD)/eco2/final;
# SCAN_EN_LAYOUT_DIR points at any other folder that holds an avs_chip.def. make scan-en-arrival passes on exit 0 and the PASS line; it fails on a negative margin or a pin that
# cannot be timed (exit 1) and when the run cannot be made (exit 2).
# make scan-en-arrival-cases runs the same measurement on broken inputs and passes only if each ends with exit 1 and
# its FAIL line: a window of SCAN_EN_SHORT_WINDOW_NS, shorter than the delay of the tree, and the added constraints
# of tests/cases/scan_en_arrival_no_check.sdc, which take the scan enable check off one scan flop.
SCAN_EN_LAYOUT ?= release
SCAN_EN_LAYOUT_DIR_release := $(FLOW)/final
SCAN_EN_LAYOUT_DIR_eco1 := $(BUILD)/eco1/final
SCAN_EN_LAYOUT_DIR_eco2 := $(BUILD)/eco2/final
SCAN_EN_LAYOUT_DIR ?= $(SCAN_EN_LAYOUT_DIR_$(SCAN_EN_LAYOUT))
SCAN_EN_OUT ?= $(BUILD)/scan_en_arrival/$(SCAN_EN_LAYOUT)
SCAN_EN_WINDOW_NS ?= 72
SCAN_EN_SHORT_WINDOW_NS ?= 5
SCAN_EN_MODES := capture constraints/avs_chip_capture.sdc shift constraints/avs_chip_shift.sdc

# one measurement: work folder, window in ns, added constraints (or nothing); the extraction runs each time, so that
# the parasitics are those of the DEF in the layout folder now
define scan_en_arrival_run
	@mkdir -p $(1)
	@test -f $(SCAN_EN_LAYOUT_DIR)/avs_chip.def \
	    || { echo "scan-en-arrival: no layout $(SCAN_EN_LAYOUT_DIR)/avs_chip.def"; exit 2; }
	EXTRACT_DEF=$(SCAN_EN_LAYOUT_DIR)/avs_chip.def EXTRACT_SPEF=$(1)/nominal.spef $(EXTRACTION) flow/extract.tcl \
	    > $(1)/extract.log 2>&1 || { tail -20 $(1)/extract.log; exit 2; }
	SCAN_EN_DEF=$(SCAN_EN_LAYOUT_DIR)/avs_chip.def SCAN_EN_SPEF=$(1)/nominal.spef SCAN_EN_EXTRACT_LOG=$(1)/extract.log \
	    SCAN_EN_MODES="$(SCAN_EN_MODES)" SCAN_EN_WINDOW_NS=$(2) SCAN_EN_EXTRA_SDC=$(3) SCAN_EN_WORK=$(1) \
	    SCAN_EN_REPORT=$(1)/scan_en_arrival.tsv $(LAYOUT) flow/scan_en_arrival.tcl > $(1)/scan_en_arrival.log 2>&1 \
	    || echo $$? > $(1)/status
endef

.PHONY: scan-en-arrival scan-en-arrival-cases
scan-en-arrival:
	@rm -f $(SCAN_EN_OUT)/status
	$(call scan_en_arrival_run,$(SCAN_EN_OUT),$(SCAN_EN_WINDOW_NS),)
	grep -E "^scan_en arrival" $(SCAN_EN_OUT)/scan_en_arrival.log || tail -20 $(SCAN_EN_OUT)/scan_en_arrival.log
	test ! -f $(SCAN_EN_OUT)/status
	grep -q -E "^scan_en arrival: PASS: " $(SCAN_EN_OUT)/scan_en_arrival.log

scan-en-arrival-cases:
	@rm -f $(SCAN_EN_OUT)/cases/short_window/status $(SCAN_EN_OUT)/cases/no_check/status
	$(call scan_en_arrival_run,$(SCAN_EN_OUT)/cases/short_window,$(SCAN_EN_SHORT_WINDOW_NS),)
	grep -E "^scan_en arrival: (worst margin|FAIL)" $(SCAN_EN_OUT)/cases/short_window/scan_en_arrival.log || true
	test "$$(cat $(SCAN_EN_OUT)/cases/short_window/status)" = 1
	grep -q -E "^scan_en arrival: FAIL: negative margin$$" $(SCAN_EN_OUT)/cases/short_window/scan_en_arrival.log
	$(call scan_en_arrival_run,$(SCAN_EN_OUT)/cases/no_check,$(SCAN_EN_WINDOW_NS),tests/cases/scan_en_arrival_no_check.sdc)
	grep -E "^scan_en arrival: FAIL" $(SCAN_EN_OUT)/cases/no_check/scan_en_arrival.log || true
	test "$$(cat $(SCAN_EN_OUT)/cases/no_check/status)" = 1
	grep -q -E "^scan_en arrival: FAIL: 4 checks of pins that scan_en reaches cannot be timed" \
	    $(SCAN_EN_OUT)/cases/no_check/scan_en_arrival.log

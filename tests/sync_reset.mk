# sync at the release of the link domain reset (release 2.3), at the chip's pins
# The bench sync_reset_tb runs in the four-state simulator on the level's patched RTL of release 2.3, the copy that
# make eco2-rtl writes to $(ECO2)/rtl, with the files and defines of the level's description of that RTL
# (designs/$(LEVEL)_eco2.json), the kit's cell, pad and SRAM models, timing off, and takes the chip testbench's
# package, link, SPI, traffic and register access files as they are. It resets the link domain by rst_n, CONTROL =
# 0x0001 (CORE_RESET) and CONTROL = 0x0002 (LINK_RESET) with sync placed against the reset (cases a to f of the bench's
# header), runs no tick, and reads CNT_STALE, STATUS and IRQ_STATUS over SPI after each reset: a sync that is high at
# the release edge must count no stale event, and one that rises after the release exactly one (the link chapter,
# Resets: sync).
# make sync-reset must pass on the patched RTL: exit 0, the PASS line and every case with no failed trial.
# make sync-reset-bad gives the bench its bad inputs and passes only if each run ends with exit 1, the FAIL line's
# count of failed checks and the expected first failure, and the cases' lines as listed:
# - release 2.2's RTL ($(BUILD)/eco1/rtl, make eco-rtl), which takes a sync that is high at the release as a rising
#   edge: every trial of cases a, b, c, d and f fails its three stale checks, case e passes, first CNT_STALE of case a;
# - the patched RTL with every expectation inverted (+expect_inverted): every stale check of every case fails;
# - three copies of the patched RTL, each with one part of the mend taken back (one line changed): the synchronizer
#   reset with the link domain again (cases a, b, c, d and f fail), sync_last_q loading the synchronizer without the
#   first-edge hold (case f alone fails), and the hold lasting two edges (the trials of case e with sync rising in the
#   first link period after the release fail: trials 0, 3 and 6);
# - no trial (+trials=0) and a deadline of 30 us: the settings check and the watchdog.
# Each run takes two threads (the simulator's and its build's), one run at a time. Both targets work at the levels
# that have a description of the patched RTL (avs_chip and avs_chip_2l); at another level they fail at once.
SYNC_RESET_OUT := $(BUILD)/sync_reset
SYNC_RESET_SEED ?= 1
SYNC_RESET_TRIALS := 8
SYNC_RESET_DESIGN := designs/$(LEVEL)_eco2.json
SYNC_RESET_ECO1_RTL := $(BUILD)/eco1/rtl
SYNC_RESET_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)
SYNC_RESET_BENCH := tb/avs_tb_pkg.sv tb/link_source.sv tb/link_monitor.sv tb/spi_master.sv tb/sync_reset_tb.sv
# the description's files (each in $(ECO2)/rtl) and defines, read only when a target runs
SYNC_RESET_FILES = $(if $(wildcard $(SYNC_RESET_DESIGN)),$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SYNC_RESET_DESIGN)))
SYNC_RESET_DEFINES = $(if $(wildcard $(SYNC_RESET_DESIGN)),$(shell python3 -c \
    'import json, sys; print(" ".join("-D" + name for name in json.load(open(sys.argv[1])).get("defines") or []))' \
    $(SYNC_RESET_DESIGN)))
# the same files in another copy of the RTL: $(1) the copy's folder
sync_reset_files_in = $(patsubst $(ECO2)/rtl/%,$(1)/%,$(SYNC_RESET_FILES))
# the simulator on the files $(1), with the plusargs that every run takes
sync_reset_run = $(FOUR_STATE_SIMULATION) $(SYNC_RESET_MODELS) $(1) $(SYNC_RESET_BENCH) -Itb -DFUNCTIONAL \
    $(SYNC_RESET_DEFINES) -nospecify --top sync_reset_tb --threads 1 --build-threads 1 --seed $(SYNC_RESET_SEED) \
    +seed=$(SYNC_RESET_SEED)
SYNC_RESET_RUN = $(call sync_reset_run,$(SYNC_RESET_FILES)) +trials=$(SYNC_RESET_TRIALS)

# the level must have a description of the patched RTL whose files all lie in $(ECO2)/rtl
define sync_reset_level
	@if [ ! -f $(SYNC_RESET_DESIGN) ]; then echo "sync-reset: LEVEL=$(LEVEL) has no $(SYNC_RESET_DESIGN)"; exit 1; fi
	@outside="$(filter-out $(ECO2)/rtl/%,$(SYNC_RESET_FILES))"; \
	    if [ -n "$$outside" ] || [ -z "$(strip $(SYNC_RESET_FILES))" ]; then \
	    echo "sync-reset: $(SYNC_RESET_DESIGN) lists files outside $(ECO2)/rtl or none: $$outside"; exit 1; fi
	@mkdir -p $(SYNC_RESET_OUT)
endef

# a copy of the patched RTL with one text replaced: (1) its name, (2) the file, (3) the text, (4) its replacement;
# the text must occur exactly once
define sync_reset_mutant
	rm -rf $(SYNC_RESET_OUT)/$(1)
	mkdir -p $(SYNC_RESET_OUT)/$(1)
	cp $(ECO2)/rtl/*.sv $(SYNC_RESET_OUT)/$(1)/
	python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); count = text.count(old); \
	    sys.exit(f"{path}: {count} occurrences of {old!r}, not 1") if count != 1 else open(path, "w").write( \
	    text.replace(old, new))' $(SYNC_RESET_OUT)/$(1)/$(2) "$(3)" "$(4)"
	test "$$(diff $(ECO2)/rtl/$(2) $(SYNC_RESET_OUT)/$(1)/$(2) | grep -c '^>')" = 1
endef

# a bad input: (1) its name, (2) the run with its plusargs, (3) the pattern of the FAIL line that it must end with,
# (4) the cases' lines that it must print, separated by spaces, each with _ for its spaces
define sync_reset_bad_case
	status=0; $(2) > $(SYNC_RESET_OUT)/bad_$(1).log 2>&1 || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "sync-reset-bad: $(1): exit $$status, not 1: the bad input was not seen"; \
	    tail -5 $(SYNC_RESET_OUT)/bad_$(1).log; exit 1; fi; \
	    grep -E '$(3)' $(SYNC_RESET_OUT)/bad_$(1).log \
	    || { echo "sync-reset-bad: $(1): exit 1, but not at the check it targets:"; \
	    grep -E '^sync reset: FAIL' $(SYNC_RESET_OUT)/bad_$(1).log; exit 1; }; \
	    for line in $(4); do grep -q -x -E "sync reset: case $${line//_/ }" $(SYNC_RESET_OUT)/bad_$(1).log \
	    || { echo "sync-reset-bad: $(1): no line 'case $${line//_/ }'"; \
	    grep -E '^sync reset: case .:' $(SYNC_RESET_OUT)/bad_$(1).log; exit 1; }; done
endef

# the cases' lines: every trial of the named cases failed, or none
sync_reset_all_failed = $(foreach name,$(1),$(name):_$(SYNC_RESET_TRIALS)_trials$(comma)_$(SYNC_RESET_TRIALS)_failed)
sync_reset_none_failed = $(foreach name,$(1),$(name):_$(SYNC_RESET_TRIALS)_trials$(comma)_0_failed)
# the FAIL line: (1) the count of failed checks, (2) the first failure
sync_reset_fail_line = ^sync reset: FAIL$(comma) $(1) of [0-9]+ checks failed$(comma) first: $(2)$$
# three stale checks a trial; case e takes sync in the first link period after the release in trials 0, 3, 6 and so on
SYNC_RESET_FAILED_5_CASES := $(shell echo $$((15 * $(SYNC_RESET_TRIALS))))
SYNC_RESET_FAILED_6_CASES := $(shell echo $$((18 * $(SYNC_RESET_TRIALS))))
SYNC_RESET_FAILED_1_CASE := $(shell echo $$((3 * $(SYNC_RESET_TRIALS))))
SYNC_RESET_FIRST_PERIOD_TRIALS := $(shell echo $$(( ($(SYNC_RESET_TRIALS) + 2) / 3 )))
SYNC_RESET_FAILED_FIRST_PERIOD := $(shell echo $$((3 * $(SYNC_RESET_FIRST_PERIOD_TRIALS))))
# the first failures: a false edge in case a or f, a lost edge in case e, every expectation inverted
SYNC_RESET_FALSE_EDGE_A := case a$(comma) trial 0: CNT_STALE 1$(comma) expected 0
SYNC_RESET_FALSE_EDGE_F := case f$(comma) trial 0: CNT_STALE 1$(comma) expected 0
SYNC_RESET_LOST_EDGE_E := case e$(comma) trial 0: CNT_STALE 0$(comma) expected 1
SYNC_RESET_INVERTED_A := case a$(comma) trial 0: CNT_STALE 0$(comma) expected 1
# the run on another copy of the RTL: (1) its folder
sync_reset_run_in = $(call sync_reset_run,$(call sync_reset_files_in,$(1))) +trials=$(SYNC_RESET_TRIALS)

.PHONY: sync-reset sync-reset-bad
sync-reset: $(ECO2)/rtl/stamp
	$(sync_reset_level)
	status=0; $(SYNC_RESET_RUN) > $(SYNC_RESET_OUT)/sync_reset.log 2>&1 || status=$$?; \
	    grep -E '^sync reset: (seed|case .:|PASS|FAIL)' $(SYNC_RESET_OUT)/sync_reset.log || true; \
	    if [ $$status -ne 0 ]; then echo "sync-reset: exit $$status"; tail -20 $(SYNC_RESET_OUT)/sync_reset.log; exit 1; fi
	grep -q -E '^sync reset: PASS, [0-9]+ checks passed$$' $(SYNC_RESET_OUT)/sync_reset.log
	for name in a b c d e f; do \
	    grep -q -x "sync reset: case $$name: $(SYNC_RESET_TRIALS) trials, 0 failed" $(SYNC_RESET_OUT)/sync_reset.log \
	    || { echo "sync-reset: case $$name: not $(SYNC_RESET_TRIALS) trials without a failure"; exit 1; }; done
	@echo "sync-reset ($(LEVEL), patched RTL): PASS"

sync-reset-bad: $(ECO2)/rtl/stamp $(SYNC_RESET_ECO1_RTL)/stamp
	$(sync_reset_level)
	$(call sync_reset_bad_case,release_2_2_rtl,$(call sync_reset_run_in,$(SYNC_RESET_ECO1_RTL)),$(call \
	    sync_reset_fail_line,$(SYNC_RESET_FAILED_5_CASES),$(SYNC_RESET_FALSE_EDGE_A)),$(call \
	    sync_reset_all_failed,a b c d f) $(call sync_reset_none_failed,e))
	$(call sync_reset_bad_case,expect_inverted,$(SYNC_RESET_RUN) +expect_inverted,$(call \
	    sync_reset_fail_line,$(SYNC_RESET_FAILED_6_CASES),$(SYNC_RESET_INVERTED_A)),$(call \
	    sync_reset_all_failed,a b c d e f))
	$(call sync_reset_mutant,synchronizer_reset,link_tx.sv,.rst_n (1'b1),.rst_n (rst_link_n))
	$(call sync_reset_bad_case,synchronizer_reset,$(call sync_reset_run_in,$(SYNC_RESET_OUT)/synchronizer_reset),$(call \
	    sync_reset_fail_line,$(SYNC_RESET_FAILED_5_CASES),$(SYNC_RESET_FALSE_EDGE_A)),$(call \
	    sync_reset_all_failed,a b c d f) $(call sync_reset_none_failed,e))
	$(call sync_reset_mutant,no_first_edge_hold,link_tx.sv,sync_last_q <= sync_level | link_first_edge;,sync_last_q \
	    <= sync_level;)
	$(call sync_reset_bad_case,no_first_edge_hold,$(call sync_reset_run_in,$(SYNC_RESET_OUT)/no_first_edge_hold),$(call \
	    sync_reset_fail_line,$(SYNC_RESET_FAILED_1_CASE),$(SYNC_RESET_FALSE_EDGE_F)),$(call \
	    sync_reset_none_failed,a b c d e) $(call sync_reset_all_failed,f))
	$(call sync_reset_mutant,hold_two_edges,clock_ctrl.sv,assign link_first_edge = reset_wake_q[0];,assign \
	    link_first_edge = reset_wake_q[1];)
	$(call sync_reset_bad_case,hold_two_edges,$(call sync_reset_run_in,$(SYNC_RESET_OUT)/hold_two_edges),$(call \
	    sync_reset_fail_line,$(SYNC_RESET_FAILED_FIRST_PERIOD),$(SYNC_RESET_LOST_EDGE_E)),$(call \
	    sync_reset_none_failed,a b c d f) e:_$(SYNC_RESET_TRIALS)_trials$(comma)_$(SYNC_RESET_FIRST_PERIOD_TRIALS)_failed)
	$(call sync_reset_bad_case,trials_zero,$(call sync_reset_run,$(SYNC_RESET_FILES)) +trials=0,$(call \
	    sync_reset_fail_line,1,\+trials=0 lies outside 1 to 64),)
	$(call sync_reset_bad_case,deadline_short,$(SYNC_RESET_RUN) +deadline_us=30,$(call \
	    sync_reset_fail_line,1,watchdog: still running at [0-9]+),)
	@echo "sync-reset-bad ($(LEVEL)): 7 of 7 bad inputs failed at their check"

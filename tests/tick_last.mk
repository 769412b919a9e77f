# TICK_CYCLES_LAST of the two-lane chip with only axes 0 to 7 enabled, and with all 16 axes
# The bench tick_last_2l_tb runs in the four-state simulator on the two-lane level's RTL (its design description's
# files and defines) with the kit's cell, pad and SRAM models, timing off, and takes the chip testbench's package,
# link, SPI, traffic and register access files as they are. It sweeps the phase of clk against the link_clk edge
# that captures word 15 over TICK_LAST_PHASES bins in each of two series, all 16 axes and axes 0 to 7, and reads
# TICK_CYCLES_LAST over SPI after each tick. make tick-last LEVEL=avs_chip_2l must pass with the documented ranges;
# make tick-last-bad LEVEL=avs_chip_2l gives each check of the bench a bad input (a range two above the documented
# one for axes 0 to 7; the range of axes 0 to 7 for all 16 axes; the same RTL without AVS_TWO_LANES, the one-lane
# chip, against the two-lane ranges; no range given; no tick per series; a deadline before the end) and passes only
# if each of those runs ends with exit 1, the FAIL line's count of failed checks and that check as the first failure.
# Each run takes two threads (the simulator's and its build's), one run at a time. At another level both targets
# fail.
#
# The documented ranges: 51 or 52 with only axes 0 to 7 enabled and 70 or 71 with an axis of 8 to 15 enabled (the
# link chapter, Tick sequence).
TICK_LAST_OUT := $(BUILD)/tick_last
TICK_LAST_PHASES := 12
TICK_LAST_SEED ?= 1
TICK_LAST_LOW_8 := 51
TICK_LAST_HIGH_8 := 52
TICK_LAST_LOW_16 := 70
TICK_LAST_HIGH_16 := 71
TICK_LAST_EXPECT_8 := +expect_low_8=$(TICK_LAST_LOW_8) +expect_high_8=$(TICK_LAST_HIGH_8)
TICK_LAST_EXPECT_16 := +expect_low_16=$(TICK_LAST_LOW_16) +expect_high_16=$(TICK_LAST_HIGH_16)
TICK_LAST_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)
TICK_LAST_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
TICK_LAST_BENCH := tb/avs_tb_pkg.sv tb/link_source.sv tb/link_monitor.sv tb/spi_master.sv tb/tick_last_2l_tb.sv
# the simulator on the level's RTL files without its defines, and with them
TICK_LAST_SIM = $(FOUR_STATE_SIMULATION) $(TICK_LAST_MODELS) $(TICK_LAST_RTL) $(TICK_LAST_BENCH) -Itb -DFUNCTIONAL \
    -nospecify --top tick_last_2l_tb --threads 1 --build-threads 1 --seed $(TICK_LAST_SEED) +phases=$(TICK_LAST_PHASES)
TICK_LAST_RUN = $(TICK_LAST_SIM) $(foreach name,$(RTL_DEFINES),-D$(name))

# the bench is for the two-lane chip; at another level the target fails
define tick_last_level
	@if [ "$(N_LANES)" != 2 ]; then echo "tick-last: LEVEL=$(LEVEL) has $(N_LANES) lane; the case is for the two-lane chip (LEVEL=avs_chip_2l)"; exit 1; fi
	@mkdir -p $(TICK_LAST_OUT)
endef

# a bad input: (1) its name, (2) the run with its plusargs, (3) the pattern of the FAIL line that it must end with
define tick_last_bad_case
	status=0; $(2) > $(TICK_LAST_OUT)/bad_$(1).log 2>&1 || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "tick-last-bad: $(1): exit $$status, not 1: the bad input was not seen"; exit 1; fi; \
	    grep -E '$(3)' $(TICK_LAST_OUT)/bad_$(1).log \
	    || { echo "tick-last-bad: $(1): exit 1, but not at the check it targets:"; grep -E '^tick last: FAIL' $(TICK_LAST_OUT)/bad_$(1).log; exit 1; }
endef

.PHONY: tick-last tick-last-bad
tick-last:
	$(tick_last_level)
	status=0; $(TICK_LAST_RUN) $(TICK_LAST_EXPECT_8) $(TICK_LAST_EXPECT_16) > $(TICK_LAST_OUT)/tick_last.log 2>&1 \
	    || status=$$?; \
	    grep -E '^tick last: (documented|axes 0 to (7|15): ([0-9]+ ticks|TICK_CYCLES_LAST by tick)|PASS|FAIL)' \
	        $(TICK_LAST_OUT)/tick_last.log || true; \
	    if [ $$status -ne 0 ]; then echo "tick-last: exit $$status"; tail -20 $(TICK_LAST_OUT)/tick_last.log; exit 1; fi
	grep -q -E '^tick last: PASS, [0-9]+ checks passed$$' $(TICK_LAST_OUT)/tick_last.log
	grep -q -E '^tick last: axes 0 to 7: $(TICK_LAST_PHASES) ticks, [0-9]+ read $(TICK_LAST_LOW_8), [0-9]+ read $(TICK_LAST_HIGH_8), 0 outside $(TICK_LAST_LOW_8) to $(TICK_LAST_HIGH_8);' \
	    $(TICK_LAST_OUT)/tick_last.log
	grep -q -E '^tick last: axes 0 to 15: $(TICK_LAST_PHASES) ticks, [0-9]+ read $(TICK_LAST_LOW_16), [0-9]+ read $(TICK_LAST_HIGH_16), 0 outside $(TICK_LAST_LOW_16) to $(TICK_LAST_HIGH_16);' \
	    $(TICK_LAST_OUT)/tick_last.log

tick-last-bad:
	$(tick_last_level)
	$(call tick_last_bad_case,lane0_range_up,$(TICK_LAST_RUN) +expect_low_8=53 +expect_high_8=54 $(TICK_LAST_EXPECT_16),^tick last: FAIL$(comma) $(TICK_LAST_PHASES) of [0-9]+ checks failed$(comma) first: axes 0 to 7$(comma) tick 0: TICK_CYCLES_LAST 5[12]$(comma) expected 53 to 54$$)
	$(call tick_last_bad_case,all_axes_lane0_range,$(TICK_LAST_RUN) $(TICK_LAST_EXPECT_8) +expect_low_16=$(TICK_LAST_LOW_8) +expect_high_16=$(TICK_LAST_HIGH_8),^tick last: FAIL$(comma) $(TICK_LAST_PHASES) of [0-9]+ checks failed$(comma) first: axes 0 to 15$(comma) tick 0: TICK_CYCLES_LAST 7[01]$(comma) expected $(TICK_LAST_LOW_8) to $(TICK_LAST_HIGH_8)$$)
	$(call tick_last_bad_case,one_lane_rtl,$(TICK_LAST_SIM) $(TICK_LAST_EXPECT_8) $(TICK_LAST_EXPECT_16),^tick last: FAIL$(comma) $(shell echo $$((2 * $(TICK_LAST_PHASES) + 1))) of [0-9]+ checks failed$(comma) first: the lane probe found 1 lanes; this bench is for the two-lane chip$$)
	$(call tick_last_bad_case,no_range,$(TICK_LAST_RUN),^tick last: FAIL$(comma) 2 of 2 checks failed$(comma) first: no \+expect_low_8 or \+expect_high_8)
	$(call tick_last_bad_case,phases_zero,$(subst +phases=$(TICK_LAST_PHASES),+phases=0,$(TICK_LAST_RUN)) $(TICK_LAST_EXPECT_8) $(TICK_LAST_EXPECT_16),^tick last: FAIL$(comma) 1 of 1 checks failed$(comma) first: \+phases=0 lies outside 1 to 64$$)
	$(call tick_last_bad_case,deadline_short,$(TICK_LAST_RUN) $(TICK_LAST_EXPECT_8) $(TICK_LAST_EXPECT_16) +deadline_us=100,^tick last: FAIL$(comma) 1 of [0-9]+ checks failed$(comma) first: watchdog: still running at [0-9]+$$)
	@echo "tick-last-bad: 6 of 6 bad inputs failed at their check"

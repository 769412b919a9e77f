# memory test cases at the chip's pins, with a stuck bit in one macro's simulation model
# The bench mbist_cases_tb runs in the four-state simulator on the level's RTL (its design description's files and
# defines) with the kit's cell, pad and SRAM models, timing off. make mbist-cases runs a clean run, which must end with
# MBIST_RESULT = 0, and one run per macro of the level with one bit of one word of that macro's memory array held
# stuck, which must end with MBIST_RESULT equal to that macro's bit alone; every run measures the test's length in clk
# cycles from the accepted start to MBIST_DONE and must give the documented figure. make mbist-cases-bad gives each
# check a bad input (an expected bit one off, a length one off, a stuck bit against the clean expectation, a macro
# named with no bit held, no length, an absent macro), and passes only if each of those runs fails at that check.
# make mbist-cases-levels runs both targets at both levels. Each run takes two threads (the simulator's and its
# build's), and MBIST_CASES_JOBS runs go side by side.
#
# The documented lengths: 23,116 cycles with lane 1's group skipped (Monsoon-AVS integration notes: Memory test,
# step 5), and 28,253 cycles on the two-lane chip (Monsoon-AVS integration notes: the two-lane chip: Memory test).
MBIST_CASES_OUT := $(BUILD)/mbist_cases
MBIST_CASES_JOBS ?= 2
MBIST_CYCLES_avs_chip := 23116
MBIST_CYCLES_avs_chip_2l := 28253
MBIST_CASES_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)
MBIST_CASES_BENCH := tb/avs_tb_pkg.sv tb/spi_master.sv tb/mbist_cases_tb.sv
MBIST_CASES_RUN = python3 tests/mbist_cases.py --level $(LEVEL) --design $(DESIGN) --models $(MBIST_CASES_MODELS) \
    --bench $(MBIST_CASES_BENCH) --cases tests/cases/mbist_stuck_bits.csv \
    --expect-cycles $(MBIST_CYCLES_$(LEVEL)) --simulator "$(FOUR_STATE_SIMULATION)" --out $(MBIST_CASES_OUT) \
    --jobs $(MBIST_CASES_JOBS)

.PHONY: mbist-cases mbist-cases-bad mbist-cases-levels
mbist-cases:
	$(MBIST_CASES_RUN)

mbist-cases-bad:
	$(MBIST_CASES_RUN) --bad

mbist-cases-levels:
	$(MAKE) LEVEL=avs_chip mbist-cases mbist-cases-bad
	$(MAKE) LEVEL=avs_chip_2l mbist-cases mbist-cases-bad

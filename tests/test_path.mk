# test-mode path of the SRAM wrappers (release 2.2), on the whole chip at the level's lane count
# The bench test_path_tb (tb/test_path_tb.sv with its probes tb/test_path_probe_1p.sv and tb/test_path_probe_2p.sv)
# runs on the patched RTL of release 2.3, the copy that make eco2-rtl writes to $(BUILD)/eco2/rtl (the wrappers as
# release 2.2's patch makes them), with the files and defines of the level's design description, in two simulators:
# - the four-state simulator with the kit's cell, pad and SRAM models, timing off;
# - Verilator, as the sign-off command builds benches (--binary --timing, unique initial values), with cell and pad
#   models read from the kit's Liberty, the clock gate cell's model tests/scan_flush_clock_gate.sv and the kit's SRAM
#   models.
# make test-path passes only if both runs exit 0 with BENCH PASS as their last line. make test-path-bad runs the same
# bench on the release RTL (rtl/), whose wrappers have no test-mode path, and passes only if both runs fail at a
# register check (exit 1 and a mismatch of a read-data register, not a failure to build or a time-out).
# make test-path-mutants (tests/test_path_mutants.py) runs the bench on hand mutations of the patched wrappers, one
# line of one wrapper changed each (tests/cases/test_path_mutants.csv), in both simulators, after a clean copy that
# must pass; it passes only if every mutation fails a register check in both. TEST_PATH_JOBS runs go side by side,
# each on one thread.
# make test-path-levels runs the first two targets at both levels.
TEST_PATH_OUT := $(BUILD)/test_path
TEST_PATH_ECO_RTL := $(ECO2)/rtl
TEST_PATH_DESIGN_FILES := $(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
TEST_PATH_BENCH := tb/test_path_probe_1p.sv tb/test_path_probe_2p.sv tb/test_path_tb.sv
TEST_PATH_SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)
TEST_PATH_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_io/verilog/sg13g2_io.v $(TEST_PATH_SRAM_MODELS)
TEST_PATH_DEFINES := -DFUNCTIONAL $(foreach name,$(RTL_DEFINES),-D$(name))
TEST_PATH_SUMMARY := "^test path: [0-9]+ register checks, [0-9]+ captures checked, 0 mismatches$$"
TEST_PATH_MISMATCH := "(dout_q|a_dout_q|b_dout_q) 0x[0-9a-fx]+, expected 0x"
# the Verilator options of the sign-off command's bench build
TEST_PATH_VERILATOR_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DUNIT_DELAY= --x-initial unique --x-assign unique

# $(1): release or eco; $(2): the RTL files
define test_path_four_state
	@mkdir -p $(TEST_PATH_OUT)/$(1)
	status=0; $(FOUR_STATE_SIMULATION) $(TEST_PATH_MODELS) $(2) $(TEST_PATH_BENCH) $(TEST_PATH_DEFINES) -nospecify \
	    --top test_path_tb --threads 1 --build-threads 1 --seed 1 > $(TEST_PATH_OUT)/$(1)/four_state.log 2>&1 \
	    || status=$$?; echo "four-state run on the $(1) RTL: exit $$status"; \
	    grep -E "^test path: [0-9]+ register checks" $(TEST_PATH_OUT)/$(1)/four_state.log || true; \
	    echo $$status > $(TEST_PATH_OUT)/$(1)/four_state.status
endef

define test_path_verilator
	@mkdir -p $(TEST_PATH_OUT)/$(1)
	rm -rf $(TEST_PATH_OUT)/$(1)/obj
	$(TWO_STATE_SIMULATION) $(TEST_PATH_VERILATOR_OPTIONS) $(TEST_PATH_DEFINES) -j $(THREADS) \
	    --Mdir $(TEST_PATH_OUT)/$(1)/obj -o bench --top-module test_path_tb $(TEST_PATH_OUT)/cells.v \
	    tests/scan_flush_clock_gate.sv $(TEST_PATH_SRAM_MODELS) $(2) $(TEST_PATH_BENCH) \
	    > $(TEST_PATH_OUT)/$(1)/verilator_build.log 2>&1 || { tail -20 $(TEST_PATH_OUT)/$(1)/verilator_build.log; exit 1; }
	status=0; $(TEST_PATH_OUT)/$(1)/obj/bench +verilator+seed+1 +period_ns=8.51 \
	    > $(TEST_PATH_OUT)/$(1)/verilator.log 2>&1 \
	    || status=$$?; echo "Verilator run on the $(1) RTL: exit $$status"; \
	    grep -E "^test path: [0-9]+ register checks" $(TEST_PATH_OUT)/$(1)/verilator.log || true; \
	    echo $$status > $(TEST_PATH_OUT)/$(1)/verilator.status
endef

.PHONY: test-path test-path-bad test-path-mutants test-path-levels
TEST_PATH_JOBS ?= 3

# cell and pad models for Verilator from the kit's Liberty; the clock gate cell has no function there
$(TEST_PATH_OUT)/cells.v: $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
	@mkdir -p $(@D)
	$(LIBERTY_MODELS) -q -p "read_liberty -ignore_miss_func $(word 1,$^); read_liberty -ignore_miss_func $(word 2,$^); \
	    write_verilog -noattr $@.new" > $(TEST_PATH_OUT)/cells.log 2>&1 || { tail -20 $(TEST_PATH_OUT)/cells.log; exit 1; }
	mv -f $@.new $@

test-path: $(TEST_PATH_ECO_RTL)/stamp $(TEST_PATH_OUT)/cells.v
	$(call test_path_four_state,eco,$(patsubst rtl/%,$(TEST_PATH_ECO_RTL)/%,$(TEST_PATH_DESIGN_FILES)))
	$(call test_path_verilator,eco,$(patsubst rtl/%,$(TEST_PATH_ECO_RTL)/%,$(TEST_PATH_DESIGN_FILES)))
	test "$$(cat $(TEST_PATH_OUT)/eco/four_state.status)" -eq 0
	test "$$(tail -1 $(TEST_PATH_OUT)/eco/four_state.log)" = "BENCH PASS"
	grep -E $(TEST_PATH_SUMMARY) $(TEST_PATH_OUT)/eco/four_state.log
	test "$$(cat $(TEST_PATH_OUT)/eco/verilator.status)" -eq 0
	grep -A1 -E $(TEST_PATH_SUMMARY) $(TEST_PATH_OUT)/eco/verilator.log | grep -q -x "BENCH PASS"
	@echo "test path ($(LEVEL), patched RTL): PASS in both simulators"

test-path-bad: $(TEST_PATH_OUT)/cells.v
	$(call test_path_four_state,release,$(TEST_PATH_DESIGN_FILES))
	$(call test_path_verilator,release,$(TEST_PATH_DESIGN_FILES))
	test "$$(cat $(TEST_PATH_OUT)/release/four_state.status)" -eq 1
	grep -q -E $(TEST_PATH_MISMATCH) $(TEST_PATH_OUT)/release/four_state.log
	grep -E "^test path: [0-9]+ register checks, [0-9]+ captures checked, [1-9][0-9]* mismatches$$" \
	    $(TEST_PATH_OUT)/release/four_state.log
	! grep -q -x "BENCH PASS" $(TEST_PATH_OUT)/release/four_state.log
	test "$$(cat $(TEST_PATH_OUT)/release/verilator.status)" -ne 0
	grep -m 1 -E $(TEST_PATH_MISMATCH) $(TEST_PATH_OUT)/release/verilator.log
	! grep -q -x "BENCH PASS" $(TEST_PATH_OUT)/release/verilator.log
	@echo "test path ($(LEVEL), release RTL): fails at a register check in both simulators, as it must"

test-path-mutants: $(TEST_PATH_ECO_RTL)/stamp $(TEST_PATH_OUT)/cells.v
	python3 tests/test_path_mutants.py --level $(LEVEL) --design $(DESIGN) --rtl $(TEST_PATH_ECO_RTL) \
	    --cases tests/cases/test_path_mutants.csv --bench $(TEST_PATH_BENCH) --models $(TEST_PATH_MODELS) \
	    --four-state "$(FOUR_STATE_SIMULATION)" --verilator "$(TWO_STATE_SIMULATION) $(TEST_PATH_VERILATOR_OPTIONS)" \
	    --verilator-models $(TEST_PATH_OUT)/cells.v tests/scan_flush_clock_gate.sv $(TEST_PATH_SRAM_MODELS) \
	    --out $(TEST_PATH_OUT)/mutants --jobs $(TEST_PATH_JOBS)

test-path-levels:
	$(MAKE) LEVEL=avs_chip test-path test-path-bad
	$(MAKE) LEVEL=avs_chip_2l test-path test-path-bad

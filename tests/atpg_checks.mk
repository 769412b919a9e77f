# STIL view of the stuck-at patterns and the independent checks of the pattern generator's files; included by the
# Makefile. The generator writes patterns.txt and faults.txt into a pattern folder; these targets read only those
# files, the STIL view written from them, the netlist that the patterns were made for and the kit's files.
#
#   atpg-stil          the STIL view (IEEE 1450-1999) of patterns.txt, and its excerpt for the documents
#   atpg-serial        the first 16 patterns and 16 drawn by a fixed seed, through the tester's cycles of the STIL
#                      view, on the netlist from X in the four-state simulator with the kit's models; at least 16 of
#                      them must use a macro (a read-data register of an SRAM wrapper loaded in the capture and
#                      known in the unload, tests/atpg_serial.py)
#   atpg-parallel      every pattern by parallel load in the two-state simulator with the Liberty-derived models and
#                      SRAM models that keep what a pattern writes; no pattern may write or read a macro, and the
#                      runs with the SRAM outputs at 0 and at 1 must agree
#   atpg-fault-sample  200 faults of a detected class and 100 others of faults.txt, injected and simulated
#   atpg-check-cases   the tests of tests/test_atpg_checks.py on small written inputs; broken copies on which each
#                      check must fail, and the inverted-chain copy on which the serial check must pass; the serial
#                      and parallel checks refuse patterns made for another netlist
#
# Which netlist and patterns: those of the generator, $(ATPG_NETLIST) and $(ATPG) of tools/atpg.mk, which
# ATPG_LAYOUT selects (eco2, the default from release 2.3: the final netlist of both functional ECOs and its pattern
# folder $(ECO2)/atpg; eco1: release 2.2's, $(ECO1)/atpg; release: release 2.1's final netlist and $(BUILD)/atpg). ATPG_NETLIST, ATPG_CHECK_DIR, ATPG_PATTERNS,
# ATPG_FAULTS and ATPG_STIL may name other files; ATPG_CHECK_OUT is the folder that the checks write their runs and
# broken copies into (by default the pattern folder).

ATPG_CHECK_DIR ?= $(ATPG)
ATPG_NETLIST ?= $(FINAL)/avs_chip.v
ATPG_PATTERNS ?= $(ATPG_CHECK_DIR)/patterns.txt
ATPG_FAULTS ?= $(ATPG_CHECK_DIR)/faults.txt
ATPG_STIL ?= $(ATPG_CHECK_DIR)/patterns.stil
ATPG_STIL_EXCERPT ?= $(patsubst %.stil,%_excerpt.stil,$(ATPG_STIL))
ATPG_CHECK_OUT ?= $(ATPG_CHECK_DIR)
ATPG_CASES = $(ATPG_CHECK_OUT)/cases

ATPG_SERIAL_RUN = python3 tests/atpg_serial.py --netlist $(ATPG_NETLIST) --simulator "$(FOUR_STATE_SIMULATION)" \
    --threads $(THREADS)
ATPG_PARALLEL_RUN = python3 tests/atpg_parallel.py --netlist $(ATPG_NETLIST) --simulator "$(TWO_STATE_SIMULATION)" \
    --liberty-reader "$(LIBERTY_MODELS)" --jobs $(THREADS)
ATPG_FAULT_RUN = python3 tests/atpg_fault_sample.py --netlist $(ATPG_NETLIST) --two-state "$(TWO_STATE_SIMULATION)" \
    --four-state "$(FOUR_STATE_SIMULATION)" --liberty-reader "$(LIBERTY_MODELS)" --jobs $(THREADS)

.PHONY: atpg-stil atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases

atpg-stil: $(ATPG_STIL)

$(ATPG_STIL) $(ATPG_STIL_EXCERPT) &: $(ATPG_PATTERNS) $(ATPG_FAULTS) tools/atpg_stil.py
	@mkdir -p $(@D)
	python3 tools/atpg_stil.py --patterns $(ATPG_PATTERNS) --faults $(ATPG_FAULTS) --output $(ATPG_STIL) \
	    --excerpt $(ATPG_STIL_EXCERPT)

# the STIL view of the generator's own folder, for make atpg, where the checks read another
ifneq ($(abspath $(ATPG)/patterns.stil),$(abspath $(ATPG_STIL)))
$(ATPG)/patterns.stil $(ATPG)/patterns_excerpt.stil &: $(ATPG)/patterns.txt $(ATPG)/faults.txt tools/atpg_stil.py
	python3 tools/atpg_stil.py --patterns $(ATPG)/patterns.txt --faults $(ATPG)/faults.txt \
	    --output $(ATPG)/patterns.stil --excerpt $(ATPG)/patterns_excerpt.stil
endif

atpg-serial: $(ATPG_STIL) $(ATPG_NETLIST)
	$(ATPG_SERIAL_RUN) --stil $(ATPG_STIL) --out $(ATPG_CHECK_OUT)/serial

atpg-parallel: $(ATPG_PATTERNS) $(ATPG_NETLIST)
	$(ATPG_PARALLEL_RUN) --patterns $(ATPG_PATTERNS) --out $(ATPG_CHECK_OUT)/parallel

atpg-fault-sample: $(ATPG_FAULTS) $(ATPG_PATTERNS) $(ATPG_STIL) $(ATPG_NETLIST)
	$(ATPG_FAULT_RUN) --faults $(ATPG_FAULTS) --patterns $(ATPG_PATTERNS) --stil $(ATPG_STIL) \
	    --out $(ATPG_CHECK_OUT)/fault_sample

# a check that must fail on a broken copy: the command, its log, and the line (an extended regular expression, with
# $(comma) for a comma) that must name the failure; any other exit than 1, or no such line, fails the case
define atpg_bad_case
	status=0; $(1) > $(2) 2>&1 || status=$$?; grep -m 5 -E "FAIL|mismatch|miss:" $(2); test $$status -eq 1
	grep -q -E "$(3)" $(2)

endef

atpg-check-cases: $(ATPG_STIL) $(ATPG_PATTERNS) $(ATPG_FAULTS) $(ATPG_NETLIST)
	@mkdir -p $(ATPG_CASES)
	python3 -m pytest -q -p no:cacheprovider tests/test_atpg_checks.py
	python3 tests/cases/atpg_cases.py stil-bit --source $(ATPG_STIL) --target $(ATPG_CASES)/stil_bit.stil
	$(call atpg_bad_case,$(ATPG_SERIAL_RUN) --stil $(ATPG_CASES)/stil_bit.stil --out $(ATPG_CASES)/stil_bit,\
	    $(ATPG_CASES)/stil_bit.log,^atpg serial: FAIL$(comma) 2 mismatches)
	grep -q -E "^atpg serial: mismatch in .*Call 1, .*shift cycle [0-9]+\): scan_out\[0\] observed" $(ATPG_CASES)/stil_bit.log
	python3 tests/cases/atpg_cases.py swap-chains --source $(ATPG_STIL) --target $(ATPG_CASES)/swap_chains.stil
	$(call atpg_bad_case,$(ATPG_SERIAL_RUN) --stil $(ATPG_CASES)/swap_chains.stil --out $(ATPG_CASES)/swap_chains,\
	    $(ATPG_CASES)/swap_chains.log,^atpg serial: mismatch in .*: chain[0-9]+ cell)
	python3 tests/cases/atpg_cases.py pattern-bit --source $(ATPG_PATTERNS) --target $(ATPG_CASES)/pattern_bit.txt
	$(call atpg_bad_case,$(ATPG_PARALLEL_RUN) --patterns $(ATPG_CASES)/pattern_bit.txt --out $(ATPG_CASES)/pattern_bit,\
	    $(ATPG_CASES)/pattern_bit.log,^atpg parallel: SRAM outputs at 1: .* 1 mismatches in 1 patterns)
	grep -q -E "^atpg parallel: SRAM outputs at 0: .* 1 mismatches in 1 patterns" $(ATPG_CASES)/pattern_bit.log
	python3 tests/cases/atpg_cases.py false-detected --source $(ATPG_FAULTS) --patterns $(ATPG_PATTERNS) \
	    --netlist $(ATPG_NETLIST) --target $(ATPG_CASES)/false_detected.txt > $(ATPG_CASES)/false_detected_case.log
	cat $(ATPG_CASES)/false_detected_case.log
	$(call atpg_bad_case,$(ATPG_FAULT_RUN) --faults $(ATPG_CASES)/false_detected.txt --patterns $(ATPG_PATTERNS) \
	    --stil $(ATPG_STIL) --out $(ATPG_CASES)/false_detected --detected-sample 0 --other-sample 0 \
	    --include $$(sed -n 's/^fault \([0-9]*\)$$/\1/p' $(ATPG_CASES)/false_detected_case.log),\
	    $(ATPG_CASES)/false_detected.log,^atpg fault sample: FAIL$(comma) 1 faults called detected are not detected)
	python3 tests/cases/atpg_cases.py short-load --source $(ATPG_PATTERNS) --target $(ATPG_CASES)/short_load.txt
	$(call atpg_bad_case,python3 tools/atpg_stil.py --patterns $(ATPG_CASES)/short_load.txt \
	    --output $(ATPG_CASES)/short_load.stil --excerpt $(ATPG_CASES)/short_load_excerpt.stil,\
	    $(ATPG_CASES)/short_load.log,^atpg stil: FAIL$(comma) .*load has)
	test ! -e $(ATPG_CASES)/short_load.stil
	python3 tests/cases/atpg_cases.py inverted-chain --source $(ATPG_PATTERNS) --target $(ATPG_CASES)/inverted.txt \
	    --netlist $(ATPG_NETLIST) --netlist-target $(ATPG_CASES)/avs_chip_inverted.v \
	    --original-target $(ATPG_CASES)/inverted_original.txt
	python3 tools/atpg_stil.py --patterns $(ATPG_CASES)/inverted.txt --output $(ATPG_CASES)/inverted.stil \
	    --excerpt $(ATPG_CASES)/inverted_excerpt.stil
	python3 tools/atpg_stil.py --patterns $(ATPG_CASES)/inverted_original.txt \
	    --output $(ATPG_CASES)/inverted_original.stil --excerpt $(ATPG_CASES)/inverted_original_excerpt.stil
	grep -q -E "^ +! \"" $(ATPG_CASES)/inverted.stil
	grep -q "ScanInversion 1;" $(ATPG_CASES)/inverted.stil
	python3 tests/atpg_serial.py --netlist $(ATPG_CASES)/avs_chip_inverted.v --simulator "$(FOUR_STATE_SIMULATION)" \
	    --threads $(THREADS) --stil $(ATPG_CASES)/inverted.stil --out $(ATPG_CASES)/inverted_pass --min-macro-patterns 0 \
	    > $(ATPG_CASES)/inverted_pass.log 2>&1 || { tail -5 $(ATPG_CASES)/inverted_pass.log; exit 1; }
	grep -E "^atpg serial: PASS" $(ATPG_CASES)/inverted_pass.log
	$(call atpg_bad_case,python3 tests/atpg_serial.py --netlist $(ATPG_CASES)/avs_chip_inverted.v \
	    --simulator "$(FOUR_STATE_SIMULATION)" --threads $(THREADS) --stil $(ATPG_CASES)/inverted.stil \
	    --out $(ATPG_CASES)/inverted_no_macro,\
	    $(ATPG_CASES)/inverted_no_macro.log,^atpg serial: FAIL$(comma) 0 patterns use a macro$(comma) fewer than 16)
	$(call atpg_bad_case,$(ATPG_SERIAL_RUN) --stil $(ATPG_CASES)/inverted.stil --out $(ATPG_CASES)/inverted_other,\
	    $(ATPG_CASES)/inverted_other.log,^atpg serial: FAIL$(comma) .* is not the netlist of the patterns)
	$(call atpg_bad_case,$(ATPG_SERIAL_RUN) --stil $(ATPG_CASES)/inverted_original.stil \
	    --out $(ATPG_CASES)/inverted_fail,$(ATPG_CASES)/inverted_fail.log,^atpg serial: FAIL$(comma) [1-9][0-9]* mismatches)
	$(call atpg_bad_case,$(ATPG_PARALLEL_RUN) --patterns $(ATPG_CASES)/inverted.txt --out $(ATPG_CASES)/inverted_parallel,\
	    $(ATPG_CASES)/inverted_parallel.log,^atpg parallel: FAIL$(comma) .* is not the netlist of the patterns)
	python3 tests/cases/atpg_cases.py tied-select --source $(ATPG_PATTERNS) --target $(ATPG_CASES)/tied_select.txt \
	    --netlist $(ATPG_NETLIST) --netlist-target $(ATPG_CASES)/avs_chip_tied_select.v
	python3 tools/atpg_stil.py --patterns $(ATPG_CASES)/tied_select.txt --output $(ATPG_CASES)/tied_select.stil \
	    --excerpt $(ATPG_CASES)/tied_select_excerpt.stil
	$(call atpg_bad_case,python3 tests/atpg_serial.py --netlist $(ATPG_CASES)/avs_chip_tied_select.v \
	    --simulator "$(FOUR_STATE_SIMULATION)" --threads $(THREADS) --stil $(ATPG_CASES)/tied_select.stil \
	    --out $(ATPG_CASES)/tied_select_serial,\
	    $(ATPG_CASES)/tied_select_serial.log,^atpg serial: FAIL$(comma) [1-9][0-9]* mismatches)
	grep -q -E "^atpg serial: mismatch in .*observed x$(comma) expected [01]" $(ATPG_CASES)/tied_select_serial.log
	$(call atpg_bad_case,python3 tests/atpg_parallel.py --netlist $(ATPG_CASES)/avs_chip_tied_select.v \
	    --simulator "$(TWO_STATE_SIMULATION)" --liberty-reader "$(LIBERTY_MODELS)" --jobs $(THREADS) \
	    --patterns $(ATPG_CASES)/tied_select.txt --out $(ATPG_CASES)/tied_select_parallel,\
	    $(ATPG_CASES)/tied_select_parallel.log,^atpg parallel: the runs with the SRAM outputs .* differ at [1-9])
	python3 tests/cases/atpg_cases.py macro-access --source $(ATPG_PATTERNS) --target $(ATPG_CASES)/macro_access.txt \
	    --netlist $(ATPG_NETLIST) --netlist-target $(ATPG_CASES)/avs_chip_macro_access.v
	$(call atpg_bad_case,python3 tests/atpg_parallel.py --netlist $(ATPG_CASES)/avs_chip_macro_access.v \
	    --simulator "$(TWO_STATE_SIMULATION)" --liberty-reader "$(LIBERTY_MODELS)" --jobs $(THREADS) \
	    --patterns $(ATPG_CASES)/macro_access.txt --out $(ATPG_CASES)/macro_access_parallel,\
	    $(ATPG_CASES)/macro_access_parallel.log,^atpg parallel: SRAM outputs at 0: [1-9][0-9]* macro writes and [1-9])
	grep -q -E "^atpg parallel: SRAM outputs at 1: [1-9][0-9]* macro writes and [1-9][0-9]* macro reads" \
	    $(ATPG_CASES)/macro_access_parallel.log
	@echo "atpg check cases: the broken copies failed their checks and the inverted chain passed"

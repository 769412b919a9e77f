# STIL view of the stuck-at patterns and the independent checks of the pattern generator's files; included by the
# Makefile. The generator writes patterns.txt and faults.txt into the level's pattern folder, $(ATPG); these
# targets read only those files, the STIL view written from them, the final netlist and the kit's files.
#
#   atpg-stil          the STIL view (IEEE 1450-1999) of patterns.txt, and its excerpt for the documents
#   atpg-serial        the first 16 patterns and 16 drawn by a fixed seed, through the tester's cycles of the STIL
#                      view, on the final netlist from X in the four-state simulator with the kit's models
#   atpg-parallel      every pattern by parallel load in the two-state simulator with the Liberty-derived models
#   atpg-fault-sample  200 faults of a detected class and 100 others of faults.txt, injected and simulated
#   atpg-check-cases   the tests of tests/test_atpg_checks.py on small written inputs; broken copies on which each
#                      check must fail, and the inverted-chain copy on which the serial check must pass; the serial
#                      and parallel checks refuse patterns made for another netlist
#
# ATPG_NETLIST, ATPG_PATTERNS and ATPG_FAULTS may name other files, for example a released netlist.

ATPG_CHECK_DIR = $(ATPG)
ATPG_NETLIST ?= $(FINAL)/avs_chip.v
ATPG_PATTERNS ?= $(ATPG_CHECK_DIR)/patterns.txt
ATPG_FAULTS ?= $(ATPG_CHECK_DIR)/faults.txt
ATPG_STIL = $(ATPG_CHECK_DIR)/patterns.stil
ATPG_STIL_EXCERPT = $(ATPG_CHECK_DIR)/patterns_excerpt.stil
ATPG_CASES = $(ATPG_CHECK_DIR)/cases

ATPG_SERIAL_RUN = python3 tests/atpg_serial.py --netlist $(ATPG_NETLIST) --simulator "$(FOUR_STATE_SIMULATION)" \
    --threads $(THREADS)
ATPG_PARALLEL_RUN = python3 tests/atpg_parallel.py --netlist $(ATPG_NETLIST) --simulator "$(TWO_STATE_SIMULATION)" \
    --liberty-reader "$(LIBERTY_MODELS)" --jobs $(THREADS)
ATPG_FAULT_RUN = python3 tests/atpg_fault_sample.py --netlist $(ATPG_NETLIST) --two-state "$(TWO_STATE_SIMULATION)" \
    --four-state "$(FOUR_STATE_SIMULATION)" --liberty-reader "$(LIBERTY_MODELS)" --jobs $(THREADS)

.PHONY: atpg-stil atpg-serial atpg-parallel atpg-fault-sample atpg-check-cases

atpg-stil: $(ATPG_STIL)

$(ATPG_STIL) $(ATPG_STIL_EXCERPT) &: $(ATPG_PATTERNS) $(ATPG_FAULTS) tools/atpg_stil.py
	@mkdir -p $(ATPG_CHECK_DIR)
	python3 tools/atpg_stil.py --patterns $(ATPG_PATTERNS) --faults $(ATPG_FAULTS) --output $(ATPG_STIL) \
	    --excerpt $(ATPG_STIL_EXCERPT)

atpg-serial: $(ATPG_STIL) $(ATPG_NETLIST)
	$(ATPG_SERIAL_RUN) --stil $(ATPG_STIL) --out $(ATPG_CHECK_DIR)/serial

atpg-parallel: $(ATPG_PATTERNS) $(ATPG_NETLIST)
	$(ATPG_PARALLEL_RUN) --patterns $(ATPG_PATTERNS) --out $(ATPG_CHECK_DIR)/parallel

atpg-fault-sample: $(ATPG_FAULTS) $(ATPG_PATTERNS) $(ATPG_STIL) $(ATPG_NETLIST)
	$(ATPG_FAULT_RUN) --faults $(ATPG_FAULTS) --patterns $(ATPG_PATTERNS) --stil $(ATPG_STIL) \
	    --out $(ATPG_CHECK_DIR)/fault_sample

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
	    --threads $(THREADS) --stil $(ATPG_CASES)/inverted.stil --out $(ATPG_CASES)/inverted_pass \
	    > $(ATPG_CASES)/inverted_pass.log 2>&1 || { tail -5 $(ATPG_CASES)/inverted_pass.log; exit 1; }
	grep -E "^atpg serial: PASS" $(ATPG_CASES)/inverted_pass.log
	$(call atpg_bad_case,$(ATPG_SERIAL_RUN) --stil $(ATPG_CASES)/inverted.stil --out $(ATPG_CASES)/inverted_other,\
	    $(ATPG_CASES)/inverted_other.log,^atpg serial: FAIL$(comma) .* is not the netlist of the patterns)
	$(call atpg_bad_case,$(ATPG_SERIAL_RUN) --stil $(ATPG_CASES)/inverted_original.stil \
	    --out $(ATPG_CASES)/inverted_fail,$(ATPG_CASES)/inverted_fail.log,^atpg serial: FAIL$(comma) [1-9][0-9]* mismatches)
	$(call atpg_bad_case,$(ATPG_PARALLEL_RUN) --patterns $(ATPG_CASES)/inverted.txt --out $(ATPG_CASES)/inverted_parallel,\
	    $(ATPG_CASES)/inverted_parallel.log,^atpg parallel: FAIL$(comma) .* is not the netlist of the patterns)
	@echo "atpg check cases: the broken copies failed their checks and the inverted chain passed"

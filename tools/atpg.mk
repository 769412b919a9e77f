# stuck-at patterns of the final netlist with the project's generator (the test chapter of the specification):
# patterns, every fault with its class, and the figures, in $(ATPG); the STIL view and the checks of the patterns are
# in tests/atpg_checks.mk. A run repeats exactly for a given seed, whatever the thread count.
# ATPG_LAYOUT names the final netlist: eco2 (the default from release 2.3), the layout of both ECOs (flow/eco2.mk);
# eco1, release 2.2's layout (flow/eco1.mk); release, release 2.1's, as that release did. Each has its own folder.
ATPG_LAYOUT ?= eco2
ATPG_DIR_eco2 := $(ECO2)/atpg
ATPG_DIR_eco1 := $(ECO1)/atpg
ATPG_DIR_release := $(BUILD)/atpg
ATPG_NETLIST_eco2 := $(ECO2_FINAL)/avs_chip.v
ATPG_NETLIST_eco1 := $(ECO1_FINAL)/avs_chip.v
ATPG_NETLIST_release := $(FINAL)/avs_chip.v
ATPG := $(ATPG_DIR_$(ATPG_LAYOUT))
ATPG_NETLIST := $(ATPG_NETLIST_$(ATPG_LAYOUT))
ATPG_SEED ?= 1
ATPG_THREADS ?= 8
ATPG_SOURCES := tools/atpg/atpg.py tools/atpg/model.py tools/atpg/netlist.py tools/atpg/liberty.py tools/atpg/engine.c

.PHONY: atpg-patterns atpg-cases

$(ATPG)/patterns.txt $(ATPG)/faults.txt $(ATPG)/summary.json &: $(ATPG_NETLIST) $(FLOW)/reports/scan_chains.txt \
        $(ATPG_SOURCES)
	python3 tools/atpg/atpg.py --netlist $(ATPG_NETLIST) --chain-order $(FLOW)/reports/scan_chain_order.txt \
	    --out $(ATPG) --design $(LEVEL) --seed $(ATPG_SEED) --threads $(ATPG_THREADS)

atpg-patterns: $(ATPG)/summary.json

# the generator's written cases: small netlists with hand-derived classes, one run against a wrong expectation
atpg-cases:
	python3 -m pytest -q tests/test_atpg.py

# the patterns and their STIL view (the rule of the STIL view is in tests/atpg_checks.mk)
.PHONY: atpg
atpg: $(ATPG)/summary.json $(ATPG)/patterns.stil
	@python3 -c 'import json, sys; s = json.load(open(sys.argv[1])); print("atpg:", s["design"], "test coverage", \
	    s["test_coverage_percent"], "%, fault coverage", s["fault_coverage_percent"], "%,", s["patterns"], "patterns")' \
	    $(ATPG)/summary.json
	@sha256sum $(ATPG)/patterns.txt $(ATPG)/faults.txt $(ATPG)/patterns.stil

# the STIL view is a hand-off view too
handoff: $(HANDOFF)/avs_chip.stil

$(HANDOFF)/avs_chip.stil: $(ATPG)/patterns.stil
	@mkdir -p $(@D)
	cp $< $@

# bond pad tables of the integration notes, generated from the final layout; included by the Makefile after
# flow/backend.mk, which defines FINAL
# tools/pad_table.py reads the final DEF $(FINAL)/avs_chip.def and the pad, bond pad and standard cell LEF of the flow
# platform, and writes doc/integration_pads$(RECORD_SUFFIX).rst: die, core, pad ring, the bond pad pitch per side and a
# table of the bond pad centres per side. PAD_TABLE_RUN names the layout in the tables, as the run table gives it. The
# script fails, and writes nothing, where the DEF or a LEF is missing, a statement that it reads does not parse, or
# the bond pads, pad cells and ports do not add up.
FINAL ?= $(FLOW)/final
PAD_TABLE_RUN ?= make-final
PAD_TABLE := doc/integration_pads$(RECORD_SUFFIX).rst

.PHONY: pad-table pad-table-cases

pad-table: $(FINAL)/avs_chip.def
	python3 tools/pad_table.py $(FINAL)/avs_chip.def --run $(PAD_TABLE_RUN) --output $(PAD_TABLE)

# the script on the small written chip of tests/cases/pad_table: the whole case must give the figures worked out by
# hand, and each broken copy of it must fail with its reason and write nothing
pad-table-cases:
	python3 -m pytest -q tests/test_pad_table.py

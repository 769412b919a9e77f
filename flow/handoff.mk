# hand-off views of the final layout
# Every view is made from the final layout of this checkout ($(FLOW)/8_fill.odb, its DEF, netlist and GDS) into
# $(HANDOFF); the layout itself is made by the flow's own rules above. Each view kind has its own script in flow/, and
# each timing corner and each mode runs in a session of its own. doc/handoff.rst lists every view and its command.

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
# the layout that the views are made of: from release 2.3 the layout of both functional ECOs (flow/eco2.mk, the
# default), with HANDOFF_LAYOUT=eco1 release 2.2's (flow/eco1.mk), or with HANDOFF_LAYOUT=release the layout of make
# final; each with the folder of its own sign-off run
HANDOFF_LAYOUT ?= eco2
HANDOFF_FINAL_eco2 := $(ECO2_FINAL)
HANDOFF_FINAL_eco1 := $(ECO1_FINAL)
HANDOFF_FINAL_release := $(FINAL)
HANDOFF_DB_eco2 := $(ECO2)/8_fill.odb
HANDOFF_DB_eco1 := $(ECO1)/8_fill.odb
HANDOFF_DB_release := $(FLOW)/8_fill.odb
HANDOFF_SIGNOFF_DIR_eco2 = build/signoff/$(LEVEL)_eco2
HANDOFF_SIGNOFF_DIR_eco1 = build/signoff/$(LEVEL)_eco1
HANDOFF_SIGNOFF_DIR_release = $(SIGNOFF_DIR)
HANDOFF_FINAL := $(HANDOFF_FINAL_$(HANDOFF_LAYOUT))
HANDOFF_DB := $(HANDOFF_DB_$(HANDOFF_LAYOUT))
HANDOFF_SIGNOFF_DIR = $(HANDOFF_SIGNOFF_DIR_$(HANDOFF_LAYOUT))
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift capture
HANDOFF_MODEL_MODE := func

# the views of each corner: cells, pads and SRAMs
# The pad library of each corner is the one that the sign-off configuration names for it. The kit has its SRAMs'
# fast view at -55 C only, and the flow's scenes take that one for the fast corner too.
HANDOFF_PADS_slow_1p08V_125C := sg13g2_io_slow_1p08V_3p0V_125C
HANDOFF_PADS_typ_1p20V_25C := sg13g2_io_typ_1p2V_3p3V_25C
HANDOFF_PADS_fast_1p32V_m40C := sg13g2_io_fast_1p32V_3p6V_m40C
HANDOFF_SRAM_slow_1p08V_125C := slow_1p08V_125C
HANDOFF_SRAM_typ_1p20V_25C := typ_1p20V_25C
HANDOFF_SRAM_fast_1p32V_m40C := fast_1p32V_m55C
# As in the flow's timing (flow/libraries.tcl) and sign-off, cells and macros take the flow platform's Liberty where it
# has the view, else the kit's; the pads take the kit's.
HANDOFF_PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
handoff_view = $(if $(wildcard $(HANDOFF_PLATFORM_LIB)/$(2).lib),$(HANDOFF_PLATFORM_LIB)/$(2).lib,$(KIT)/$(1)/lib/$(2).lib)
handoff_liberty = $(call handoff_view,sg13g2_stdcell,sg13g2_stdcell_$(1)) \
                  $(KIT)/sg13g2_io/lib/$(HANDOFF_PADS_$(1)).lib \
                  $(foreach sram,$(SRAMS),$(call handoff_view,sg13g2_sram,$(sram)_$(HANDOFF_SRAM_$(1))))

# extraction
# The flow platform has one rules file, with one model, and names no corner for it: the layout is extracted once at
# that model and each corner's SPEF scales its capacitance by the corner's factor, as sign-off does.

HANDOFF_GDS := $(HANDOFF)/avs_chip.gds
HANDOFF_LEF := $(HANDOFF)/avs_chip.lef
HANDOFF_NETLIST := $(HANDOFF)/avs_chip.v
HANDOFF_NETLIST_PG := $(HANDOFF)/avs_chip_pg.v
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/avs_chip_$(corner).spef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/avs_chip_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/avs_chip_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_NETLIST_PG) $(HANDOFF_SPEFS) \
                 $(HANDOFF_MODELS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-check handoff-check-cases handoff-clean handoff-check-layout handoff-check-run-cases

handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS
	@ls -l $(HANDOFF_VIEWS)

handoff-clean:
	rm -rf $(HANDOFF)

# a session of the layout tool on a hand-off script: script, log name, settings
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_DB=$(HANDOFF_DB) THREADS=$(THREADS) $(3) $(LAYOUT) $(1) > $(HANDOFF_WORK)/logs/$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/logs/$(2).log; exit 1; }
	grep -E "^handoff " $(HANDOFF_WORK)/logs/$(2).log
endef

# GDS: the chip with seal ring and fill, as the flow's last step wrote it and sign-off reads it
$(HANDOFF_GDS): $(HANDOFF_FINAL)/avs_chip.gds
	@mkdir -p $(@D)
	cp $< $@

# LEF abstract: outline, the ports at the bond pads, obstructions
$(HANDOFF_LEF): $(HANDOFF_DB) flow/handoff_lef.tcl
	$(call handoff_session,flow/handoff_lef.tcl,lef,HANDOFF_LEF=$@)

# netlists without and with supply pins, from the same session
$(HANDOFF_NETLIST) $(HANDOFF_NETLIST_PG) &: $(HANDOFF_DB) flow/handoff_netlist.tcl
	$(call handoff_session,flow/handoff_netlist.tcl,netlist,HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	    HANDOFF_NETLIST_PG=$(HANDOFF_NETLIST_PG))

# SPEF: the routed layout extracted as sign-off extracts it (flow/extract.tcl: OpenROAD's extraction of the final
# DEF, pad nets left to their pins), once at the nominal corner of the kit's one rules file, then one copy a corner
# with that corner's capacitance factor
$(HANDOFF)/avs_chip_nominal.spef: $(HANDOFF_FINAL)/avs_chip.def flow/extract.tcl flow/libraries.tcl
	@mkdir -p $(HANDOFF_WORK)/logs
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACTION) flow/extract.tcl > $(HANDOFF_WORK)/logs/spef_nominal.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/logs/spef_nominal.log; exit 1; }

$(HANDOFF)/avs_chip_%.spef: $(HANDOFF)/avs_chip_nominal.spef flow/handoff_spef_corner.py
	python3 flow/handoff_spef_corner.py $* $< $@

# the asynchronous inputs: each enters a synchronizer, and the functional constraints bound its wire to the first
# stage with set_max_delay -ignore_clock_latency in place of a clock check (Timing constraints chapter). The model
# gives them no clock check, and the read-back checks their bound on the flat netlist.
HANDOFF_ASYNC_INPUTS := rst_n sync

# Liberty model of the chip's ports at one corner, in a session that reads that corner's views alone, the corner's
# SPEF, and the functional constraints without their board driver
$(HANDOFF)/avs_chip_%.lib: $(HANDOFF_DB) $(HANDOFF)/avs_chip_%.spef constraints/avs_chip_$(HANDOFF_MODEL_MODE).sdc \
        flow/handoff_liberty.tcl
	$(call handoff_session,flow/handoff_liberty.tcl,liberty_$*,HANDOFF_CORNER=$* \
	    HANDOFF_LIBERTY="$(call handoff_liberty,$*)" HANDOFF_SPEF=$(HANDOFF)/avs_chip_$*.spef \
	    HANDOFF_ASYNC_INPUTS="$(HANDOFF_ASYNC_INPUTS)" \
	    HANDOFF_MODE_SDC=constraints/avs_chip_$(HANDOFF_MODEL_MODE).sdc HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_MODEL=$@)

# SDC of each mode as the timing of the final layout reads it: after the tree, with propagated clocks
$(HANDOFF)/avs_chip_%.sdc: $(HANDOFF_DB) constraints/avs_chip_%.sdc flow/handoff_sdc.tcl
	$(call handoff_session,flow/handoff_sdc.tcl,sdc_$*,HANDOFF_MODE=$* \
	    HANDOFF_LIBERTY="$(call handoff_liberty,slow_1p08V_125C)" HANDOFF_MODE_SDC=constraints/avs_chip_$*.sdc \
	    HANDOFF_SDC=$@)

# read-back of every view
# The layout views in KLayout against the final DEF and the netlist; each mode's SDC in the layout tool against the
# project's constraints; at each corner the netlist with the cell views, the SPEF and the hand-off SDC of the model's
# mode in OpenSTA, its slack at the ports of HANDOFF_SIGNOFF_PORTS against the slack in the timing report of the
# sign-off run in HANDOFF_SIGNOFF_DIR (the folder of the layout's own sign-off run; for release 2.1's layout the
# SIGNOFF_DIR of tools/integration_timing.mk), and the Liberty model in a board netlist against the flat netlist, port
# by port. Every check runs; the target fails if any of them fails,
# and the flat check fails where the sign-off report or its line at a port is missing.
HANDOFF_TOLERANCE_NS ?= 0.02
# the functional mode's timed outputs: irq, the output link and spi_miso (scan_out has no requirement in this mode)
HANDOFF_SIGNOFF_PORTS ?= irq olink_frame spi_miso \
    $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,olink_data[$(bit)])
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_CHECKS := layout $(addprefix sdc_,$(HANDOFF_MODES)) $(addprefix flat_,$(HANDOFF_CORNERS)) \
                  $(addprefix model_,$(HANDOFF_CORNERS))
HANDOFF_LAYOUT_CHECK = $(PYTHON_EXE) flow/handoff_check_layout.py --def $(HANDOFF_FINAL)/avs_chip.def \
    --netlist $(HANDOFF_NETLIST) --netlist-pg $(HANDOFF_NETLIST_PG) --map $(HANDOFF_PLATFORM)/sg13g2.map \
    --tech-lef $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef --final-gds $(HANDOFF_FINAL)/avs_chip.gds
STA = sta -no_init -exit

# a timing check: flat or model, corner, Liberty model, SDC, work folder, the sign-off timing report where it is not
# the one of HANDOFF_SIGNOFF_DIR, and the sign-off run's report.json where it is not the one of HANDOFF_SIGNOFF_DIR
define handoff_timing_check
	HANDOFF_CHECK=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY="$(call handoff_liberty,$(2))" THREADS=$(THREADS) \
	    HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF)/avs_chip_$(2).spef HANDOFF_SDC=$(strip $(4)) \
	    HANDOFF_SIGNOFF_REPORT=$(or $(strip $(6)),$(HANDOFF_SIGNOFF_DIR)/timing/$(HANDOFF_MODEL_MODE)/$(2)/sta.tsv) \
	    HANDOFF_SIGNOFF_RUN=$(or $(strip $(7)),$(HANDOFF_SIGNOFF_DIR)/report.json) \
	    HANDOFF_DEF=$(HANDOFF_FINAL)/avs_chip.def \
	    HANDOFF_ASYNC_INPUTS="$(HANDOFF_ASYNC_INPUTS)" \
	    HANDOFF_SIGNOFF_PORTS="$(HANDOFF_SIGNOFF_PORTS)" \
	    HANDOFF_MODEL=$(strip $(3)) HANDOFF_WORK=$(strip $(5)) HANDOFF_TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) \
	    $(STA) flow/handoff_check_timing.tcl
endef
HANDOFF_MODEL_SDC := $(HANDOFF)/avs_chip_$(HANDOFF_MODEL_MODE).sdc

handoff-check-layout: $(HANDOFF_VIEWS)
	$(HANDOFF_LAYOUT_CHECK) --lef $(HANDOFF_LEF) --gds $(HANDOFF_GDS)

handoff-check-sdc_%: $(HANDOFF_VIEWS)
	HANDOFF_DB=$(HANDOFF_DB) THREADS=$(THREADS) HANDOFF_MODE=$* HANDOFF_SDC=$(HANDOFF)/avs_chip_$*.sdc \
	    HANDOFF_LIBERTY="$(call handoff_liberty,slow_1p08V_125C)" HANDOFF_MODE_SDC=constraints/avs_chip_$*.sdc \
	    HANDOFF_SPEF=$(HANDOFF)/avs_chip_slow_1p08V_125C.spef $(LAYOUT) flow/handoff_check_sdc.tcl

handoff-check-flat_%: $(HANDOFF_VIEWS)
	$(call handoff_timing_check,flat,$*,$(HANDOFF)/avs_chip_$*.lib,$(HANDOFF_MODEL_SDC),$(HANDOFF_WORK))

handoff-check-model_%: $(HANDOFF_VIEWS) handoff-check-flat_%
	$(call handoff_timing_check,model,$*,$(HANDOFF)/avs_chip_$*.lib,$(HANDOFF_MODEL_SDC),$(HANDOFF_WORK))

# each check's output goes to a log of its own; its findings and the count close the target's output
handoff-check: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_WORK)/logs
	@passed=0; failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory handoff-check-$$check > $(HANDOFF_WORK)/logs/check_$$check.log 2>&1; then \
	        passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "handoff-check: $$check failed"; fi; \
	    grep -E "^handoff check" $(HANDOFF_WORK)/logs/check_$$check.log | grep -v -E "^handoff check pass" || true; \
	    echo "$$check: $$(grep -c '^handoff check pass' $(HANDOFF_WORK)/logs/check_$$check.log) findings passed,\
	 $$(grep -c 'FAIL' $(HANDOFF_WORK)/logs/check_$$check.log) failed"; \
	done; \
	echo "handoff-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the checks on broken views: a LEF without the pin irq and a Liberty model cut off halfway must each fail, and so
# must a Liberty model with a setup check of rst_n against clk. The flat check at the slow corner must fail on the irq
# setup slack against sign-off with the functional hand-off SDC less its board drivers (the constraints that it read
# up to run handoff-4), and fail where the sign-off report is missing, has no line at irq or is cut off, and where
# the sign-off run's report.json records the sum of another layout's DEF; the same check on the hand-off SDC and the
# sign-off run's own reports must pass. The model cases read the flat check's port slacks, which handoff-check writes.
HANDOFF_CASE_CORNER := slow_1p08V_125C
# set when used: SIGNOFF_DIR is defined in tools/integration_timing.mk, which the Makefile includes after this file,
# and HANDOFF_SIGNOFF_DIR reads it
HANDOFF_CASE_SIGNOFF = $(HANDOFF_SIGNOFF_DIR)/timing/$(HANDOFF_MODEL_MODE)/$(HANDOFF_CASE_CORNER)/sta.tsv
HANDOFF_CASE_FLAT = $(call handoff_timing_check,flat,$(HANDOFF_CASE_CORNER),\
    $(HANDOFF)/avs_chip_$(HANDOFF_CASE_CORNER).lib,$(1),$(HANDOFF)/cases/work_$(2),$(3),$(4)) \
    > $(HANDOFF)/cases/$(2).log 2>&1

# a flat check on one broken input: SDC, case name, sign-off report, the finding that must fail (an extended regular
# expression after "handoff check FAIL CORNER: "), and the sign-off run's report.json where it is not the run's own
define handoff_flat_case
	@mkdir -p $(HANDOFF)/cases/work_$(2)
	status=0; $(call HANDOFF_CASE_FLAT,$(1),$(2),$(3),$(5)) || status=$$?; \
	    grep -E "^Error|^handoff check (FAIL|pass) $(HANDOFF_CASE_CORNER): (irq|sign-off|hand-off SDC)" \
	    $(HANDOFF)/cases/$(2).log; \
	    test $$status -ne 0
	grep -q -E "^handoff check FAIL $(HANDOFF_CASE_CORNER): $(strip $(4))" $(HANDOFF)/cases/$(2).log

endef

# the confirmation that a sign-off run is of the same layout, on small written inputs (it needs no layout)
handoff-check-run-cases:
	python3 -m pytest -q tests/test_handoff_check_run.py

handoff-check-cases: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF)/cases/work_signoff
	python3 tests/cases/handoff_cases.py --lef $(HANDOFF_LEF) --liberty $(HANDOFF)/avs_chip_slow_1p08V_125C.lib \
	    --out $(HANDOFF)/cases
	python3 tests/cases/handoff_signoff_cases.py --sdc $(HANDOFF_MODEL_SDC) --signoff-report $(HANDOFF_CASE_SIGNOFF) \
	    --run-report $(HANDOFF_SIGNOFF_DIR)/report.json --def-file $(HANDOFF_FINAL)/avs_chip.def --out $(HANDOFF)/cases
	status=0; $(HANDOFF_LAYOUT_CHECK) --skip-gds --lef $(HANDOFF)/cases/avs_chip_no_irq.lef --gds $(HANDOFF_GDS) \
	    > $(HANDOFF)/cases/lef.log 2>&1 || status=$$?; cat $(HANDOFF)/cases/lef.log; test $$status -eq 1
	grep -q "missing from the LEF: irq;" $(HANDOFF)/cases/lef.log
	status=0; $(call handoff_timing_check,model,slow_1p08V_125C,$(HANDOFF)/cases/avs_chip_slow_truncated.lib,\
	    $(HANDOFF_MODEL_SDC),$(HANDOFF_WORK)) > $(HANDOFF)/cases/liberty.log 2>&1 || status=$$?; \
	    grep -E "^Error|^handoff" $(HANDOFF)/cases/liberty.log; test $$status -ne 0
	grep -q "avs_chip_slow_truncated.lib" $(HANDOFF)/cases/liberty.log
	status=0; $(call handoff_timing_check,model,slow_1p08V_125C,$(HANDOFF)/cases/avs_chip_slow_rst_n_check.lib,\
	    $(HANDOFF_MODEL_SDC),$(HANDOFF_WORK)) > $(HANDOFF)/cases/rst_n_check.log 2>&1 || status=$$?; \
	    grep -E "^Error|^handoff check (FAIL|pass) slow_1p08V_125C: (rst_n|sync|[0-9]+ port slacks)" \
	    $(HANDOFF)/cases/rst_n_check.log; test $$status -ne 0
	grep -q -E "^handoff check FAIL slow_1p08V_125C: rst_n: asynchronous input: pin in the model, [1-9]" \
	    $(HANDOFF)/cases/rst_n_check.log
	$(call handoff_flat_case,$(HANDOFF)/cases/avs_chip_func_no_driver.sdc,no_driver,$(HANDOFF_CASE_SIGNOFF),\
	    irq setup: flat netlist)
	$(call handoff_flat_case,$(HANDOFF_MODEL_SDC),no_signoff_report,$(HANDOFF)/cases/no_such_report.tsv,\
	    sign-off report .*no_such_report.tsv: missing)
	$(call handoff_flat_case,$(HANDOFF_MODEL_SDC),no_irq_line,$(HANDOFF)/cases/signoff_no_irq.tsv,\
	    irq setup: the sign-off report .* has no line)
	$(call handoff_flat_case,$(HANDOFF_MODEL_SDC),cut_signoff_report,$(HANDOFF)/cases/signoff_cut.tsv,\
	    sign-off report .*signoff_cut.tsv: cut off)
	$(call handoff_flat_case,$(HANDOFF_MODEL_SDC),other_layout,$(HANDOFF_CASE_SIGNOFF),\
	    sign-off run .*: other layout: ,$(HANDOFF)/cases/other_layout.json)
	$(call HANDOFF_CASE_FLAT,$(HANDOFF_MODEL_SDC),signoff,$(HANDOFF_CASE_SIGNOFF)) \
	    || { grep -E "^Error|^handoff check" $(HANDOFF)/cases/signoff.log; exit 1; }
	grep -E "^handoff check pass $(HANDOFF_CASE_CORNER): irq" $(HANDOFF)/cases/signoff.log
	grep -E "^handoff check pass $(HANDOFF_CASE_CORNER): sign-off run .*: same layout" $(HANDOFF)/cases/signoff.log
	@echo "handoff-check-cases: the eight broken inputs failed their check, and the flat check passed on the hand-off\
	 SDC against the sign-off run's reports"

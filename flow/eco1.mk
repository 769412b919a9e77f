# Release 2.2: a functional ECO on the released routed layout of each level (the specification's ECO rule)
# The release RTL and scripts stay frozen. The RTL change is the patch eco/eco1.patch, applied to a copy of rtl/ in
# $(ECO1)/rtl; the copy is synthesized by the release's synthesis script, and the cones that changed are copied into
# the released routed database ($(FLOW)/8_fill.odb), placed, routed, filled and streamed with the rest unchanged.
ECO1 := $(BUILD)/eco1
ECO1_PATCH := eco/eco1.patch
ECO1_RTL := $(patsubst rtl/%,$(ECO1)/rtl/%,$(RTL))
ECO1_FINAL := $(ECO1)/final

.PHONY: eco eco-rtl eco-synth

eco-rtl: $(ECO1)/rtl/stamp
eco-synth: $(ECO1)/synth/avs_chip.v

# the patched copy of the RTL
$(ECO1)/rtl/stamp: $(RTL) $(ECO1_PATCH)
	rm -rf $(ECO1)/rtl
	mkdir -p $(ECO1)/rtl
	cp $(RTL) $(ECO1)/rtl/
	cd $(ECO1) && patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$(ECO1_PATCH)
	sha256sum $(ECO1_RTL) > $@

# content stamps of the ECO's stages: a stage reruns when the text of its inputs changes, not their dates
$(ECO1)/stamps/synth: $(ECO1)/rtl/stamp FORCE
	$(call content_stamp,$(ECO1_RTL) tools/synth.tcl $(FUNC_SDC),$(RTL_DEFINES))
$(ECO1)/stamps/edits: FORCE
	$(call content_stamp,flow/functional_eco_cones.py)
$(ECO1)/stamps/eco1: FORCE
	$(call content_stamp,flow/functional_eco.tcl flow/extract.tcl $(BACKEND_COMMON))
$(ECO1)/stamps/fill: FORCE
	$(call content_stamp,flow/fill_cells.tcl $(LAYOUT_COMMON))
$(ECO1)/stamps/gds: FORCE
	$(call content_stamp,flow/gds.py flow/seal_ring.py flow/metal_fill.py)

# the patched RTL, synthesized as the release was
$(ECO1)/synth/avs_chip.v: $(ECO1)/stamps/synth
	@mkdir -p $(@D) $(ECO1)/logs
	SYNTH_TOP=avs_chip SYNTH_OUT=$(@D) SYNTH_SDC=$(FUNC_SDC) SYNTH_DEFINES="$(RTL_DEFINES)" RTL_FILES="$(ECO1_RTL)" \
	    $(SYNTHESIS) > $(ECO1)/logs/0_synth.log 2>&1 || { tail -20 $(ECO1)/logs/0_synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(ECO1)/logs/0_synth.log

# the netlist that the edits read is replaced only when synthesis writes a different one
$(ECO1)/avs_chip.v: $(ECO1)/synth/avs_chip.v
	cmp -s $< $@ || cp $< $@

# the edits: the changed registers' cones, from the patched synthesis and the released final netlist
ECO1_REGISTERS := *.dout_q[[]* *.a_dout_q[[]* *.b_dout_q[[]*
$(ECO1)/eco1_edits.tcl $(ECO1)/reports/eco1_cones.txt &: $(ECO1)/avs_chip.v $(FINAL)/avs_chip.v $(ECO1)/stamps/edits
	@mkdir -p $(ECO1)/reports
	python3 flow/functional_eco_cones.py --prefix eco1 --synth $(ECO1)/avs_chip.v --final $(FINAL)/avs_chip.v \
	    $(foreach lib,$(LIBERTY),--liberty $(lib)) $(foreach pattern,$(ECO1_REGISTERS),--registers '$(pattern)') \
	    --tcl $(ECO1)/eco1_edits.tcl --report $(ECO1)/reports/eco1_cones.txt

# the edits carried out on the released routed database, placed, routed and repaired
ECO1_ENV = FLOW_OUT=$(ECO1) FLOW_MODES="$(MODES)" FLOW_EXTRACT="$(EXTRACTION)"
$(ECO1)/7_eco1.odb $(ECO1)/7_eco1.spef &: $(FLOW)/8_fill.odb $(FLOW)/7_3_eco.spef $(ECO1)/eco1_edits.tcl \
        $(ECO1)/stamps/eco1
	@mkdir -p $(ECO1)/logs
	FLOW_IN=$(FLOW)/8_fill.odb FLOW_SPEF=$(FLOW)/7_3_eco.spef ECO_NAME=eco1 ECO_EDITS=$(ECO1)/eco1_edits.tcl $(ECO1_ENV) \
	    $(LAYOUT) flow/functional_eco.tcl > $(ECO1)/logs/7_eco1.log 2>&1 || { tail -20 $(ECO1)/logs/7_eco1.log; exit 1; }
	grep -E "^(eco1|timing|antenna check)" $(ECO1)/logs/7_eco1.log

# filler cells and the final database, DEF and netlist, by the release's fill stage
$(ECO1)/8_fill.odb $(ECO1_FINAL)/avs_chip.def $(ECO1_FINAL)/avs_chip.v &: $(ECO1)/7_eco1.odb $(ECO1)/stamps/fill
	@mkdir -p $(ECO1_FINAL)
	FLOW_IN=$(ECO1)/7_eco1.odb FLOW_OUT=$(ECO1) FLOW_FINAL=$(ECO1_FINAL) $(LAYOUT) flow/fill_cells.tcl \
	    > $(ECO1)/logs/8_fill.log 2>&1 || { tail -20 $(ECO1)/logs/8_fill.log; exit 1; }
	grep -E "^(fill|route check)" $(ECO1)/logs/8_fill.log

# GDS, by the release's scripts
$(ECO1)/9_1_merged.gds: $(ECO1_FINAL)/avs_chip.def $(ECO1)/stamps/gds
	$(GDS_PYTHON) flow/gds.py --def $< --output $@ > $(ECO1)/logs/9_1_merged.log 2>&1 \
	    || { tail -20 $(ECO1)/logs/9_1_merged.log; exit 1; }
	tail -3 $(ECO1)/logs/9_1_merged.log

$(ECO1)/9_2_seal.gds: $(ECO1)/9_1_merged.gds $(ECO1)/stamps/gds
	$(GDS_PYTHON) flow/seal_ring.py --def $(ECO1_FINAL)/avs_chip.def --input $< --output $@ \
	    > $(ECO1)/logs/9_2_seal.log 2>&1 || { tail -20 $(ECO1)/logs/9_2_seal.log; exit 1; }
	tail -3 $(ECO1)/logs/9_2_seal.log

$(ECO1_FINAL)/avs_chip.gds: $(ECO1)/9_2_seal.gds $(ECO1)/stamps/gds
	$(GDS_PYTHON) flow/metal_fill.py --def $(ECO1_FINAL)/avs_chip.def --input $< --output $@ \
	    > $(ECO1)/logs/9_3_fill.log 2>&1 || { tail -20 $(ECO1)/logs/9_3_fill.log; exit 1; }
	tail -12 $(ECO1)/logs/9_3_fill.log

# the ECO'd layout of the level, with the sums of its DEF and netlists
eco: $(ECO1_FINAL)/avs_chip.def $(ECO1_FINAL)/avs_chip.gds
	@sha256sum $(ECO1_FINAL)/avs_chip.def $(ECO1_FINAL)/avs_chip.v $(ECO1)/synth/avs_chip.v

# the project's own checks of the ECO'd layout, as make signoff runs them on the release's: the layout targets, the
# TopMetal2 spacing, the scan flush, the four-state run after reset with its bad inputs, and the workload power with
# its ratios against the specification's limits (runs/power_eco1*.rst, under the run name POWER_RUN)
ECO1_CONFIG := signoff/$(LEVEL)_eco1.toml
ECO1_X_CHECK_RUN = $(FOUR_STATE_SIMULATION) $(X_CHECK_MODELS) $(ECO1_FINAL)/avs_chip.v tests/x_after_reset_tb.sv \
    -nospecify --top x_after_reset_tb --threads $(THREADS)

.PHONY: eco-checks eco-signoff
eco-checks: $(ECO1_FINAL)/avs_chip.def $(ECO1_FINAL)/avs_chip.gds check-tm2-cases
	python3 flow/check_targets.py $(ECO1_FINAL)/avs_chip.def --stage routed
	$(GDS_PYTHON) flow/check_tm2.py $(ECO1_FINAL)/avs_chip.gds --report $(ECO1)/reports/tm2.txt
	python3 tests/scan_flush.py --netlist $(ECO1_FINAL)/avs_chip.v --report $(FLOW)/reports/scan_chains.txt \
	    --out $(ECO1)/flush --jobs $(THREADS) --simulator "$(TWO_STATE_SIMULATION)" --liberty-reader "$(LIBERTY_MODELS)"
	@mkdir -p $(ECO1)/x_check
	$(ECO1_X_CHECK_RUN) > $(ECO1)/x_check/reset.log 2>&1 || { tail -20 $(ECO1)/x_check/reset.log; exit 1; }
	grep -E "^x after reset: (irq|PASS)" $(ECO1)/x_check/reset.log
	status=0; $(ECO1_X_CHECK_RUN) +skip_reset > $(ECO1)/x_check/no_reset.log 2>&1 || status=$$?; test $$status -eq 1
	grep -E "x after reset: FAIL, [0-9]+ output bits unknown" $(ECO1)/x_check/no_reset.log
	status=0; $(ECO1_X_CHECK_RUN) +test_mode_high > $(ECO1)/x_check/test_mode_high.log 2>&1 || status=$$?; \
	    test $$status -eq 1
	grep -E "x after reset: FAIL, scan_out not held low at [1-9][0-9]* of [0-9]+ clk edges" \
	    $(ECO1)/x_check/test_mode_high.log
	rm -rf $(ECO1)/power_runs
	python3 tools/workload_power.py --config $(ECO1_CONFIG) --out $(ECO1)/power_runs \
	    --report runs/power_eco1$(RECORD_SUFFIX).rst --run $(or $(POWER_RUN),make-eco-checks) --jobs $(POWER_JOBS)

# the ECO'd layout's whole sign-off, after the project's own checks; SIGNOFF_FLAGS passes --record or --release
eco-signoff: eco-checks
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS)

# picture of the ECO'd layout, the ECO's cells in red beside the released cells in grey
ECO1_PICTURE_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
    $(foreach sram,$(SRAMS),$(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(sram).lef) \
        $(KIT)/sg13g2_sram/lef/$(sram).lef))
.PHONY: eco-picture
eco-picture: runs/routed_eco1$(RECORD_SUFFIX).png

runs/routed_eco1$(RECORD_SUFFIX).png: $(ECO1_FINAL)/avs_chip.def $(FINAL)/avs_chip.def flow/eco1_picture.py
	$(PYTHON_EXE) flow/eco1_picture.py --def $(ECO1_FINAL)/avs_chip.def --released $(FINAL)/avs_chip.def \
	    $(foreach lef,$(ECO1_PICTURE_LEF),--lef $(lef)) --output $@

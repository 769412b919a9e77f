# Release 2.3: a second functional ECO, on release 2.2's routed layout of each level (the specification's ECO rule)
# The RTL change is the patch eco/eco2.patch, applied after eco/eco1.patch to a copy of the frozen RTL in
# $(ECO2)/rtl. It mends two faults at the ports: the staged lane settings are applied also while no tick runs and
# every lane is idle (tick_seq, reg_file), and a sync that is high at the release of the link domain is no rising edge
# (link_tx, clock_ctrl). The copy is synthesized by the release's synthesis script, and the cones that changed are
# copied into release 2.2's routed database ($(ECO1)/8_fill.odb) by the script of the first ECO, then placed, routed,
# filled and streamed with the rest unchanged.
ECO2 := $(BUILD)/eco2
ECO2_PATCHES := eco/eco1.patch eco/eco2.patch
ECO2_RTL := $(patsubst rtl/%,$(ECO2)/rtl/%,$(RTL))
ECO2_FINAL := $(ECO2)/final

.PHONY: eco2 eco2-rtl eco2-synth

eco2-rtl: $(ECO2)/rtl/stamp
eco2-synth: $(ECO2)/synth/avs_chip.v

# the patched copy of the RTL: release 2.2's patch, then this one
$(ECO2)/rtl/stamp: $(RTL) $(ECO2_PATCHES)
	rm -rf $(ECO2)/rtl
	mkdir -p $(ECO2)/rtl
	cp $(RTL) $(ECO2)/rtl/
	cd $(ECO2) && for patch in $(ECO2_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch --quiet < $(CURDIR)/$$patch || exit 1; done
	sha256sum $(ECO2_RTL) > $@

# content stamps of the ECO's stages: a stage reruns when the text of its inputs changes, not their dates
$(ECO2)/stamps/synth: $(ECO2)/rtl/stamp FORCE
	$(call content_stamp,$(ECO2_RTL) tools/synth.tcl $(FUNC_SDC),$(RTL_DEFINES))
$(ECO2)/stamps/edits: FORCE
	$(call content_stamp,flow/functional_eco_cones.py,$(ECO2_REGISTERS) $(ECO2_RESET_REGISTERS))
$(ECO2)/stamps/eco2: FORCE
	$(call content_stamp,flow/functional_eco.tcl flow/extract.tcl $(BACKEND_COMMON))
$(ECO2)/stamps/fill: FORCE
	$(call content_stamp,flow/fill_cells.tcl $(LAYOUT_COMMON))
$(ECO2)/stamps/gds: FORCE
	$(call content_stamp,flow/gds.py flow/seal_ring.py flow/metal_fill.py)

# the patched RTL, synthesized as the release was
$(ECO2)/synth/avs_chip.v: $(ECO2)/stamps/synth
	@mkdir -p $(@D) $(ECO2)/logs
	SYNTH_TOP=avs_chip SYNTH_OUT=$(@D) SYNTH_SDC=$(FUNC_SDC) SYNTH_DEFINES="$(RTL_DEFINES)" RTL_FILES="$(ECO2_RTL)" \
	    $(SYNTHESIS) > $(ECO2)/logs/0_synth.log 2>&1 || { tail -20 $(ECO2)/logs/0_synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(ECO2)/logs/0_synth.log

# the netlist that the edits read is replaced only when synthesis writes a different one
$(ECO2)/avs_chip.v: $(ECO2)/synth/avs_chip.v
	cmp -s $< $@ || cp $< $@

# the edits: the changed registers' cones, from the patched synthesis and release 2.2's final netlist
# The registers in effect of the lane settings and their pending flag take the new apply strobe; the last sync level
# takes the first-edge flag; the sync synchronizer's two stages take a reset pin tied inactive.
ECO2_REGISTERS := u_core.u_regs.axis_enable[[]* u_core.u_regs.adapt_enable[[]* u_core.u_regs.axis_cfg_shadow[[]* \
    u_core.u_regs.shadow_pending_q* u_core.u_link_tx.sync_last_q*
ECO2_RESET_REGISTERS := u_core.u_link_tx.u_sync_sync.stage_q[[]*
$(ECO2)/eco2_edits.tcl $(ECO2)/reports/eco2_cones.txt &: $(ECO2)/avs_chip.v $(ECO1_FINAL)/avs_chip.v \
        $(ECO2)/stamps/edits
	@mkdir -p $(ECO2)/reports
	python3 flow/functional_eco_cones.py --prefix eco2 --synth $(ECO2)/avs_chip.v --final $(ECO1_FINAL)/avs_chip.v \
	    $(foreach lib,$(LIBERTY),--liberty $(lib)) $(foreach pattern,$(ECO2_REGISTERS),--registers '$(pattern)') \
	    $(foreach pattern,$(ECO2_RESET_REGISTERS),--reset-registers '$(pattern)') \
	    --tcl $(ECO2)/eco2_edits.tcl --report $(ECO2)/reports/eco2_cones.txt

# the edits carried out on release 2.2's routed database, placed, routed and repaired
ECO2_ENV = FLOW_OUT=$(ECO2) FLOW_MODES="$(MODES)" FLOW_EXTRACT="$(EXTRACTION)"
$(ECO2)/7_eco2.odb $(ECO2)/7_eco2.spef &: $(ECO1)/8_fill.odb $(ECO1)/7_eco1.spef $(ECO2)/eco2_edits.tcl \
        $(ECO2)/stamps/eco2
	@mkdir -p $(ECO2)/logs
	FLOW_IN=$(ECO1)/8_fill.odb FLOW_SPEF=$(ECO1)/7_eco1.spef ECO_NAME=eco2 ECO_EDITS=$(ECO2)/eco2_edits.tcl \
	    $(ECO2_ENV) $(LAYOUT) flow/functional_eco.tcl > $(ECO2)/logs/7_eco2.log 2>&1 \
	    || { tail -20 $(ECO2)/logs/7_eco2.log; exit 1; }
	grep -E "^(eco2|timing|antenna check)" $(ECO2)/logs/7_eco2.log

# filler cells and the final database, DEF and netlist, by the release's fill stage
$(ECO2)/8_fill.odb $(ECO2_FINAL)/avs_chip.def $(ECO2_FINAL)/avs_chip.v &: $(ECO2)/7_eco2.odb $(ECO2)/stamps/fill
	@mkdir -p $(ECO2_FINAL)
	FLOW_IN=$(ECO2)/7_eco2.odb FLOW_OUT=$(ECO2) FLOW_FINAL=$(ECO2_FINAL) $(LAYOUT) flow/fill_cells.tcl \
	    > $(ECO2)/logs/8_fill.log 2>&1 || { tail -20 $(ECO2)/logs/8_fill.log; exit 1; }
	grep -E "^(fill|route check)" $(ECO2)/logs/8_fill.log

# GDS, by the release's scripts
$(ECO2)/9_1_merged.gds: $(ECO2_FINAL)/avs_chip.def $(ECO2)/stamps/gds
	$(GDS_PYTHON) flow/gds.py --def $< --output $@ > $(ECO2)/logs/9_1_merged.log 2>&1 \
	    || { tail -20 $(ECO2)/logs/9_1_merged.log; exit 1; }
	tail -3 $(ECO2)/logs/9_1_merged.log

$(ECO2)/9_2_seal.gds: $(ECO2)/9_1_merged.gds $(ECO2)/stamps/gds
	$(GDS_PYTHON) flow/seal_ring.py --def $(ECO2_FINAL)/avs_chip.def --input $< --output $@ \
	    > $(ECO2)/logs/9_2_seal.log 2>&1 || { tail -20 $(ECO2)/logs/9_2_seal.log; exit 1; }
	tail -3 $(ECO2)/logs/9_2_seal.log

$(ECO2_FINAL)/avs_chip.gds: $(ECO2)/9_2_seal.gds $(ECO2)/stamps/gds
	$(GDS_PYTHON) flow/metal_fill.py --def $(ECO2_FINAL)/avs_chip.def --input $< --output $@ \
	    > $(ECO2)/logs/9_3_fill.log 2>&1 || { tail -20 $(ECO2)/logs/9_3_fill.log; exit 1; }
	tail -12 $(ECO2)/logs/9_3_fill.log

# the layout of the level after both ECOs, with the sums of its DEF and netlists
eco2: $(ECO2_FINAL)/avs_chip.def $(ECO2_FINAL)/avs_chip.gds
	@sha256sum $(ECO2_FINAL)/avs_chip.def $(ECO2_FINAL)/avs_chip.v $(ECO2)/synth/avs_chip.v

# the project's own checks of the layout, as for release 2.2's: the layout targets, the TopMetal2 spacing, the scan
# flush, the four-state run after reset with its bad inputs, and the workload power with its ratios against the
# specification's limits (runs/power_eco2*.rst, under the run name POWER_RUN)
ECO2_CONFIG := signoff/$(LEVEL)_eco2.toml
ECO2_X_CHECK_RUN = $(FOUR_STATE_SIMULATION) $(X_CHECK_MODELS) $(ECO2_FINAL)/avs_chip.v tests/x_after_reset_tb.sv \
    -nospecify --top x_after_reset_tb --threads $(THREADS)

.PHONY: eco2-checks eco2-signoff
eco2-checks: $(ECO2_FINAL)/avs_chip.def $(ECO2_FINAL)/avs_chip.gds check-tm2-cases
	python3 flow/check_targets.py $(ECO2_FINAL)/avs_chip.def --stage routed
	$(GDS_PYTHON) flow/check_tm2.py $(ECO2_FINAL)/avs_chip.gds --report $(ECO2)/reports/tm2.txt
	python3 tests/scan_flush.py --netlist $(ECO2_FINAL)/avs_chip.v --report $(FLOW)/reports/scan_chains.txt \
	    --out $(ECO2)/flush --jobs $(THREADS) --simulator "$(TWO_STATE_SIMULATION)" --liberty-reader "$(LIBERTY_MODELS)"
	@mkdir -p $(ECO2)/x_check
	$(ECO2_X_CHECK_RUN) > $(ECO2)/x_check/reset.log 2>&1 || { tail -20 $(ECO2)/x_check/reset.log; exit 1; }
	grep -E "^x after reset: (irq|PASS)" $(ECO2)/x_check/reset.log
	status=0; $(ECO2_X_CHECK_RUN) +skip_reset > $(ECO2)/x_check/no_reset.log 2>&1 || status=$$?; test $$status -eq 1
	grep -E "x after reset: FAIL, [0-9]+ output bits unknown" $(ECO2)/x_check/no_reset.log
	status=0; $(ECO2_X_CHECK_RUN) +test_mode_high > $(ECO2)/x_check/test_mode_high.log 2>&1 || status=$$?; \
	    test $$status -eq 1
	grep -E "x after reset: FAIL, scan_out not held low at [1-9][0-9]* of [0-9]+ clk edges" \
	    $(ECO2)/x_check/test_mode_high.log
	rm -rf $(ECO2)/power_runs
	python3 tools/workload_power.py --config $(ECO2_CONFIG) --out $(ECO2)/power_runs \
	    --report runs/power_eco2$(RECORD_SUFFIX).rst --run $(or $(POWER_RUN),make-eco2-checks) --jobs $(POWER_JOBS)

# the layout's whole sign-off, after the project's own checks; SIGNOFF_FLAGS passes --record or --release
eco2-signoff: eco2-checks
	signoff run $(ECO2_CONFIG) $(SIGNOFF_FLAGS)

# picture of the layout, the second ECO's cells in red beside the cells of release 2.2 in grey
.PHONY: eco2-picture
eco2-picture: runs/routed_eco2$(RECORD_SUFFIX).png

runs/routed_eco2$(RECORD_SUFFIX).png: $(ECO2_FINAL)/avs_chip.def $(ECO1_FINAL)/avs_chip.def flow/eco1_picture.py
	$(PYTHON_EXE) flow/eco1_picture.py --def $(ECO2_FINAL)/avs_chip.def --released $(ECO1_FINAL)/avs_chip.def \
	    $(foreach lef,$(ECO1_PICTURE_LEF),--lef $(lef)) --output $@

# equivalence of the layout's final netlist with the patched RTL, as the flow proves its placed netlist against the
# RTL (equivalence_check_of in tools/flow.mk: scan_en held at 0, the clock gates read as enables, the hints of the
# patched RTL's synthesis); the final netlist has its scan chains stitched, so the scan outputs are taken off both
# sides (the scan flush and the pattern checks test the chains). make eco2-equivalence-bad gives the same check release
# 2.2's final netlist, which lacks the mends, and passes only if the checker finds a difference (exit 1).
.PHONY: eco2-equivalence eco2-equivalence-bad
ECO2_HINTS := $(ECO2)/synth/hints
eco2-equivalence: $(ECO2_FINAL)/avs_chip.v $(ECO2)/synth/avs_chip.v
	$(call equivalence_check_of,$(ECO2_FINAL)/avs_chip.v,$(ECO2)/equivalence,$(ECO2_RTL),$(ECO2_HINTS),0,scan_out)

eco2-equivalence-bad: $(ECO1_FINAL)/avs_chip.v $(ECO2)/synth/avs_chip.v
	$(call equivalence_check_of,$(ECO1_FINAL)/avs_chip.v,$(ECO2)/equivalence_bad,$(ECO2_RTL),$(ECO2_HINTS),1,scan_out)

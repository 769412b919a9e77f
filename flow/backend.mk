# back end: scan chains, clock trees, routing, repair, fill and the chip's GDS
# Each stage reads the checkpoint of the one before and writes its own under $(FLOW); the GDS steps run in
# KLayout's Python, which $(PYTHON_EXE) provides.

SHIFT_SDC := constraints/avs_chip_shift.sdc
CAPTURE_SDC := constraints/avs_chip_capture.sdc
MODES := func $(FUNC_SDC) shift $(SHIFT_SDC) capture $(CAPTURE_SDC)
BACKEND_COMMON := $(LAYOUT_COMMON) flow/scenes.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
FINAL := $(FLOW)/final
GDS_PYTHON ?= $(PYTHON_EXE)
STAGE_ENV = FLOW_OUT=$(FLOW) FLOW_MODES="$(MODES)" FLOW_EXTRACT="$(EXTRACTION)"

.PHONY: scan cts route final gds check-tm2 check-tm2-cases clock-slew slack signoff

scan: $(FLOW)/6_1_scan.odb
cts: $(FLOW)/6_3_cts_repair.odb
route: $(FLOW)/7_3_eco.odb
final: $(FINAL)/avs_chip.def $(FINAL)/avs_chip.gds
gds: $(FINAL)/avs_chip.gds

# a layout stage: script, input database, log name, settings of its own
define layout_stage
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	FLOW_IN=$(2) $(STAGE_ENV) $(4) $(LAYOUT) $(1) > $(FLOW)/logs/$(3).log 2>&1 \
	    || { tail -20 $(FLOW)/logs/$(3).log; exit 1; }
	grep -E "^(timing|antenna check)" $(FLOW)/logs/$(3).log || true
endef

# content stamps of the back-end stages
$(FLOW)/stamps/scan_stitch: FORCE
	$(call content_stamp,flow/scan_stitch.tcl $(LAYOUT_COMMON))
$(FLOW)/stamps/cts: FORCE
	$(call content_stamp,flow/cts.tcl $(LAYOUT_COMMON) $(FUNC_SDC))
$(FLOW)/stamps/cts_repair: FORCE
	$(call content_stamp,flow/cts_repair.tcl $(BACKEND_COMMON))
$(FLOW)/stamps/global_route: FORCE
	$(call content_stamp,flow/global_route.tcl $(BACKEND_COMMON))
$(FLOW)/stamps/detail_route: FORCE
	$(call content_stamp,flow/detail_route.tcl flow/extract.tcl $(BACKEND_COMMON))
$(FLOW)/stamps/eco: FORCE
	$(call content_stamp,flow/eco.tcl flow/extract.tcl $(BACKEND_COMMON))
$(FLOW)/stamps/fill_cells: FORCE
	$(call content_stamp,flow/fill_cells.tcl $(LAYOUT_COMMON))
$(FLOW)/stamps/gds: FORCE
	$(call content_stamp,flow/gds.py flow/seal_ring.py flow/metal_fill.py)

# scan chains, stitched by location on the placed database
$(FLOW)/6_1_scan.odb $(FLOW)/reports/scan_chains.txt &: $(FLOW)/5_place.odb $(FLOW)/stamps/scan_stitch
	$(call layout_stage,flow/scan_stitch.tcl,$<,6_1_scan)
	grep -E "^(chain|scan enable)" $(FLOW)/reports/scan_chains.txt

# clock trees, then repair with the constraints of every mode read again behind the tree
$(FLOW)/6_2_cts.odb $(FLOW)/reports/clock_tree.txt &: $(FLOW)/6_1_scan.odb $(FLOW)/stamps/cts
	$(call layout_stage,flow/cts.tcl,$<,6_2_cts,FLOW_SDC=$(FUNC_SDC))
	grep -E "^(cluster|clock buffers)" $(FLOW)/reports/clock_tree.txt

$(FLOW)/6_3_cts_repair.odb: $(FLOW)/6_2_cts.odb $(FLOW)/stamps/cts_repair
	$(call layout_stage,flow/cts_repair.tcl,$<,6_3_cts_repair)

# routing
$(FLOW)/7_1_global_route.odb: $(FLOW)/6_3_cts_repair.odb $(FLOW)/stamps/global_route
	$(call layout_stage,flow/global_route.tcl,$<,7_1_global_route)
	grep -E "GRT-901[01]" $(FLOW)/logs/7_1_global_route.log

$(FLOW)/7_2_detail_route.odb $(FLOW)/7_2_detail_route.spef &: $(FLOW)/7_1_global_route.odb $(FLOW)/stamps/detail_route
	$(call layout_stage,flow/detail_route.tcl,$<,7_2_detail_route)
	grep -E "DRT-0199" $(FLOW)/logs/7_2_detail_route.log | tail -1

$(FLOW)/7_3_eco.odb $(FLOW)/7_3_eco.spef &: $(FLOW)/7_2_detail_route.odb $(FLOW)/7_2_detail_route.spef $(FLOW)/stamps/eco
	$(call layout_stage,flow/eco.tcl,$<,7_3_eco,FLOW_SPEF=$(FLOW)/7_2_detail_route.spef)
	grep -E "DRT-0199" $(FLOW)/logs/7_3_eco.log | tail -1

# filler cells and the final database, DEF and netlist
$(FLOW)/8_fill.odb $(FINAL)/avs_chip.def $(FINAL)/avs_chip.v &: $(FLOW)/7_3_eco.odb $(FLOW)/stamps/fill_cells
	@mkdir -p $(FINAL)
	$(call layout_stage,flow/fill_cells.tcl,$<,8_fill,FLOW_FINAL=$(FINAL))
	grep -E "^(fill|route check)" $(FLOW)/logs/8_fill.log

# GDS: cell layouts merged under the DEF, then the seal ring, then metal fill
$(FLOW)/9_1_merged.gds: $(FINAL)/avs_chip.def $(FLOW)/stamps/gds
	$(GDS_PYTHON) flow/gds.py --def $< --output $@ > $(FLOW)/logs/9_1_merged.log 2>&1 \
	    || { tail -20 $(FLOW)/logs/9_1_merged.log; exit 1; }
	tail -3 $(FLOW)/logs/9_1_merged.log

$(FLOW)/9_2_seal.gds: $(FLOW)/9_1_merged.gds $(FLOW)/stamps/gds
	$(GDS_PYTHON) flow/seal_ring.py --def $(FINAL)/avs_chip.def --input $< --output $@ > $(FLOW)/logs/9_2_seal.log 2>&1 \
	    || { tail -20 $(FLOW)/logs/9_2_seal.log; exit 1; }
	tail -3 $(FLOW)/logs/9_2_seal.log

$(FINAL)/avs_chip.gds: $(FLOW)/9_2_seal.gds $(FLOW)/stamps/gds
	$(GDS_PYTHON) flow/metal_fill.py --def $(FINAL)/avs_chip.def --input $< --output $@ > $(FLOW)/logs/9_3_fill.log 2>&1 \
	    || { tail -20 $(FLOW)/logs/9_3_fill.log; exit 1; }
	tail -12 $(FLOW)/logs/9_3_fill.log

# TopMetal2 spacing of wide lines, on the final GDS
check-tm2: $(FINAL)/avs_chip.gds
	$(GDS_PYTHON) flow/check_tm2.py $< --report $(FLOW)/reports/tm2.txt

# the check on generated cases: it must find both breaks in the one layout (exit 1, not a failure to run) and pass
# the other
check-tm2-cases:
	@mkdir -p $(FLOW)/tm2_cases
	$(GDS_PYTHON) tests/cases/tm2_cases.py $(FLOW)/tm2_cases
	status=0; $(GDS_PYTHON) flow/check_tm2.py $(FLOW)/tm2_cases/tm2_bad.gds --report $(FLOW)/tm2_cases/tm2_bad.txt \
	    || status=$$?; test $$status -eq 1
	grep -q "over 50.0 um: 2$$" $(FLOW)/tm2_cases/tm2_bad.txt
	$(GDS_PYTHON) flow/check_tm2.py $(FLOW)/tm2_cases/tm2_good.gds --report $(FLOW)/tm2_cases/tm2_good.txt

# timing of the routed layout by the sign-off command alone, between layouts
slack: $(FINAL)/avs_chip.def $(FINAL)/avs_chip.gds
	signoff run $(CONFIG) --only slack,electrical --out $(BUILD)/backend/so_slack

# agreement of the flow's timing with sign-off's on the routed layout: the flow's slack at every end, read as the
# ECO stage reads it, against the per-end slack of a sign-off run of the same layout (its timing folder, by default
# that of 'make slack'), for setup at the slow corner and hold at the fast one
SIGNOFF_TIMING ?= $(BUILD)/backend/so_slack/timing
AGREEMENT_LIMIT_PS ?= 50

.PHONY: timing-agreement timing-agreement-cases
timing-agreement: $(FLOW)/7_3_eco.odb $(FLOW)/7_3_eco.spef
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	FLOW_IN=$(FLOW)/7_3_eco.odb FLOW_SPEF=$(FLOW)/7_3_eco.spef SLACK_DUMP=$(FLOW)/reports/flow_slack.tsv $(STAGE_ENV) \
	    $(LAYOUT) flow/slack_dump.tcl > $(FLOW)/logs/slack_dump.log 2>&1 || { tail -20 $(FLOW)/logs/slack_dump.log; exit 1; }
	python3 flow/timing_agreement.py $(SIGNOFF_TIMING)/func/slow_1p08V_125C/sta.tsv $(FLOW)/reports/flow_slack.tsv \
	    --side max --limit-ps $(AGREEMENT_LIMIT_PS)
	python3 flow/timing_agreement.py $(SIGNOFF_TIMING)/func/fast_1p32V_m40C/sta.tsv $(FLOW)/reports/flow_slack.tsv \
	    --side min --limit-ps $(AGREEMENT_LIMIT_PS)

# the agreement check on written cases: it must pass close figures and fail figures apart, a missing end and inputs
# that it cannot read
timing-agreement-cases:
	python3 -m pytest -q tests/test_timing_agreement.py

# the whole sign-off from a clean checkout, after the project's own checks of the layout and of the link-domain
# synchronizers' gate; SIGNOFF_FLAGS passes options such as --record or -j to the sign-off command. After the run the
# integration notes' timing tables are written again from its reports (doc/integration_timing.rst), under the run
# name SIGNOFF_RUN (make-signoff unless given).
SIGNOFF_FLAGS ?=

signoff: $(FINAL)/avs_chip.def $(FINAL)/avs_chip.gds check-tm2-cases check-tm2 scan-flush x-check-cases x-check \
    link-sync-gate-cases link-sync-gate power-ratios
	python3 flow/check_targets.py $(FINAL)/avs_chip.def --stage routed
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) integration-timing SIGNOFF_RUN=$(or $(SIGNOFF_RUN),make-signoff)
	$(MAKE) link-sync-gate-modes SIGNOFF_RUN=$(or $(SIGNOFF_RUN),make-signoff)

# picture of the routed chip
.PHONY: routed-picture
routed-picture: runs/routed$(RECORD_SUFFIX).png

$(FLOW)/routed.png: $(FINAL)/avs_chip.def $(FLOW)/stamps/picture
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(FLOW)/logs/routed_picture.log 2>&1

runs/routed$(RECORD_SUFFIX).png: $(FLOW)/routed.png
	cp $< $@

# the enables of the unit root gates on the routed layout: each gate's enable flop, its distance from the gate, and
# the worst setup path into it at the slow corner with the distance from its start
.PHONY: root-gate-enables
root-gate-enables: $(FLOW)/8_fill.odb $(FLOW)/7_3_eco.spef
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	FLOW_IN=$(FLOW)/8_fill.odb FLOW_SPEF=$(FLOW)/7_3_eco.spef ROOT_GATE_REPORT=$(FLOW)/reports/root_gate_enables.tsv \
	    $(STAGE_ENV) $(LAYOUT) flow/root_gate_enables.tcl > $(FLOW)/logs/root_gate_enables.log 2>&1 \
	    || { tail -20 $(FLOW)/logs/root_gate_enables.log; exit 1; }
	column -t -s $$'\t' $(FLOW)/reports/root_gate_enables.tsv

# Metal5 in the channels between macros from global route: signal guides against the tracks, and the straps' cover
.PHONY: channel-metal5
channel-metal5: $(FLOW)/7_1_global_route.odb
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	FLOW_IN=$< CHANNEL_REPORT=$(FLOW)/reports/channel_metal5.tsv $(LAYOUT) flow/channel_metal5.tcl \
	    > $(FLOW)/logs/channel_metal5.log 2>&1 || { tail -20 $(FLOW)/logs/channel_metal5.log; exit 1; }
	grep "^channel metal5" $(FLOW)/logs/channel_metal5.log
	column -t -s $$'\t' $(FLOW)/reports/channel_metal5.tsv

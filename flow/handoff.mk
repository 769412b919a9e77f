# hand-off views of the final layout
# Every view is made from the final layout of this checkout ($(FLOW)/8_fill.odb, its DEF, netlist and GDS) into
# $(HANDOFF); the layout itself is made by the flow's own rules above. Each view kind has its own script in flow/, and
# each timing corner and each mode runs in a session of its own. doc/handoff.rst lists every view and its command.

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_DB := $(FLOW)/8_fill.odb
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
handoff_liberty = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
                  $(KIT)/sg13g2_io/lib/$(HANDOFF_PADS_$(1)).lib \
                  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_$(HANDOFF_SRAM_$(1)).lib)

# extraction rules
# The flow platform has one rules file, with one model, and names no corner for it: every corner's SPEF is extracted
# with model 0 of that file, so the three hold the same wires (doc/handoff.rst says so).
HANDOFF_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
HANDOFF_RC_MODEL := 0

HANDOFF_GDS := $(HANDOFF)/avs_chip.gds
HANDOFF_LEF := $(HANDOFF)/avs_chip.lef
HANDOFF_NETLIST := $(HANDOFF)/avs_chip.v
HANDOFF_NETLIST_PG := $(HANDOFF)/avs_chip_pg.v
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/avs_chip_$(corner).spef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/avs_chip_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/avs_chip_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_NETLIST_PG) $(HANDOFF_SPEFS) \
                 $(HANDOFF_MODELS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-check handoff-check-cases handoff-clean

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
$(HANDOFF_GDS): $(FINAL)/avs_chip.gds
	@mkdir -p $(@D)
	cp $< $@

# LEF abstract: outline, the ports at the bond pads, obstructions
$(HANDOFF_LEF): $(HANDOFF_DB) flow/handoff_lef.tcl
	$(call handoff_session,flow/handoff_lef.tcl,lef,HANDOFF_LEF=$@)

# netlists without and with supply pins, from the same session
$(HANDOFF_NETLIST) $(HANDOFF_NETLIST_PG) &: $(HANDOFF_DB) flow/handoff_netlist.tcl
	$(call handoff_session,flow/handoff_netlist.tcl,netlist,HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	    HANDOFF_NETLIST_PG=$(HANDOFF_NETLIST_PG))

# SPEF: one extraction in a session of its own for each corner
$(HANDOFF)/avs_chip_%.spef: $(HANDOFF_DB) flow/handoff_spef.tcl
	$(call handoff_session,flow/handoff_spef.tcl,spef_$*,HANDOFF_CORNER=$* HANDOFF_RULES=$(HANDOFF_RULES) \
	    HANDOFF_RC_MODEL=$(HANDOFF_RC_MODEL) HANDOFF_LIBERTY="$(call handoff_liberty,$*)" HANDOFF_SPEF=$@)

# Liberty model of the chip's ports at one corner, in a session that reads that corner's views alone, the corner's
# SPEF, and the functional constraints without their board driver
$(HANDOFF)/avs_chip_%.lib: $(HANDOFF_DB) $(HANDOFF)/avs_chip_%.spef constraints/avs_chip_$(HANDOFF_MODEL_MODE).sdc \
        flow/handoff_liberty.tcl
	$(call handoff_session,flow/handoff_liberty.tcl,liberty_$*,HANDOFF_CORNER=$* \
	    HANDOFF_LIBERTY="$(call handoff_liberty,$*)" HANDOFF_SPEF=$(HANDOFF)/avs_chip_$*.spef \
	    HANDOFF_MODE_SDC=constraints/avs_chip_$(HANDOFF_MODEL_MODE).sdc HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_MODEL=$@)

# SDC of each mode as the timing of the final layout reads it: after the tree, with propagated clocks
$(HANDOFF)/avs_chip_%.sdc: $(HANDOFF_DB) constraints/avs_chip_%.sdc flow/handoff_sdc.tcl
	$(call handoff_session,flow/handoff_sdc.tcl,sdc_$*,HANDOFF_MODE=$* \
	    HANDOFF_LIBERTY="$(call handoff_liberty,slow_1p08V_125C)" HANDOFF_MODE_SDC=constraints/avs_chip_$*.sdc \
	    HANDOFF_SDC=$@)

# synthesis, from tools/synth.tcl
SYNTHESIS = gatesyn tools/synth.tcl

# layout: the router runs each stage's script in flow/, which keeps to OpenROAD's commands
LAYOUT = laypnr -exit

# extraction of a routed layout, as sign-off extracts it: OpenROAD's extractor on the layout's DEF, run from the
# stages that time extracted wires with the script flow/extract.tcl
EXTRACTION = openroad -exit -no_init -no_splash

# pictures of a DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# simulation of the final netlist: the four-state simulator (the run after reset, make x-check), the two-state
# simulator (the scan flush, make scan-flush) and the reader that writes the cells' models from their Liberty for it
FOUR_STATE_SIMULATION = poppy sim
TWO_STATE_SIMULATION = verilator
LIBERTY_MODELS = yosys

# equivalence checker: the flow's netlist against the RTL (equivalence_check below) and two final netlists against
# each other (netlist_equivalence_job below, for tests/eco_equivalence.mk)
EQUIVALENCE = eqcheck

# equivalence of the last netlist of the flow with the RTL
# The checker refuses inputs reached through a link and inputs in its working folder, so it runs in the real path
# of the build folder with its inputs one folder below. Every pad stays in the reference, as synthesis keeps them
# all. Scan enable is held low: the scan flops then act as the plain flops of the RTL. The three clocks are
# asynchronous, so the pulse rule is off. The checker takes a cell marked pad_cell for a box, whose output is free, so
# scan_en held low at the pin would not reach the scan flops behind its pad: it reads a run-time copy of the pad
# library with that mark cleared, and each pad is checked by its Liberty function. An x in the reference is
# its own free value (golden_x: free), so the netlist must match the RTL wherever the RTL is defined.
EQUIVALENCE_DIR = $(FLOW)/equivalence
EQUIVALENCE_BUDGET_S ?= 1800
EQUIVALENCE_LIBERTY = $(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(LIBERTY)) inputs/pads_as_logic.lib

# $(1): the netlist; $(2): the folder of the check; $(3): the RTL files; $(4): the hints of the synthesis of that RTL;
# $(5): the exit the check must end with, 0 (a proof, the default) or 1 (a difference found, for a bad input);
# $(6): outputs taken off both sides (the scan outputs of a stitched netlist, which the RTL holds at 0 and the netlist
# drives from the chains in test mode): off the reference by --remove-port, off a copy of the netlist by
# flow/netlist_drop_outputs.py
define equivalence_check_of
	rm -rf $(2)
	mkdir -p $(2)/inputs
	gatesyn ref --top avs_chip $(foreach name,$(RTL_DEFINES),-D $(name)) --all-boxes $(foreach lib,$(LIBERTY),--lib $(lib)) \
	    $(foreach port,$(6),--remove-port $(port)) --findings $(2)/findings.txt -o $(2)/inputs/reference.v $(3) \
	    > $(2)/reference.log 2>&1
	grep -v -E "^(wire|module|file|memory|warning) " $(2)/findings.txt || true
	$(if $(strip $(6)),python3 flow/netlist_drop_outputs.py $(1) $(2)/inputs/candidate.v --top avs_chip \
	    $(foreach port,$(6),--port $(port)),cp $(1) $(2)/inputs/candidate.v)
	cp -r $(4) $(2)/inputs/hints
	sed 's/^\( *\)pad_cell : true;/\1pad_cell : false;/' $(filter %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(LIBERTY)) \
	    > $(2)/inputs/pads_as_logic.lib
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/candidate.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'avs_chip'"; \
	  echo "verilog_design2_top: 'avs_chip'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, link_clk, spi_sclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['inputs/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET_S)"; \
	  echo "report_json: report.json"; } > $(2)/job.yaml
	cd $$(realpath $(2)) && status=0 && { $(EQUIVALENCE) --config job.yaml > check.log 2>&1 || status=$$?; } \
	    && tail -5 check.log && if [ $$status -ne $(or $(5),0) ]; then \
	    echo "equivalence: exit $$status, not $(or $(5),0): no pass"; exit 1; fi
endef

# the flow's netlist $(1) against the frozen RTL
define equivalence_check
	$(call equivalence_check_of,$(1),$(EQUIVALENCE_DIR),$(RTL),$(FLOW)/synth/hints)
endef

# equivalence of two final netlists
# $(1): the job folder; $(2): the reference netlist; $(3): the candidate netlist; $(4): the inputs held, as the
# body of a map ("test_mode: 0"), or empty for none; $(5): how the clock gates are read, as_cells or as_enables. Both
# netlists are read as they are, with the Liberty of the cells, the SRAM macros and the pads (the same run-time copy
# of the pad library as above, with pad_cell cleared, so that a held input reaches the logic behind its pad); no
# reference is written from them. The registers are paired by name and compared one to one from the first tick
# (mode strict): every pin of each pair, data, scan data, scan enable, clock and reset, must have the same function
# in both, over every state of the registers and every value of the inputs not held. With as_cells the clock gates
# are registers like the flip-flops and lockup latches, and each of their pins is compared too. With as_enables a
# clock gate is read as the enable of the flip-flops that it clocks (its enable or its scan enable loads them, else
# they hold), so that a flip-flop is compared by what it loads: its D pin may differ where its clock gate is closed
# and it never takes that value. The macros, and cells with no function (antenna diodes), are compared at their
# pins; cells with no pins (supply pads) are dropped. The three clocks are asynchronous, so the pulse rule is off.
# The job writes the verdict's exit code to exit_status and never fails by itself: the caller reads exit_status and
# report.json.
define netlist_equivalence_job
	rm -rf $(1)
	mkdir -p $(1)/inputs
	cp $(2) $(1)/inputs/reference.v
	cp $(3) $(1)/inputs/candidate.v
	sed 's/^\( *\)pad_cell : true;/\1pad_cell : false;/' $(filter %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(LIBERTY)) \
	    > $(1)/inputs/pads_as_logic.lib
	{ echo "input_paths: ['inputs/reference.v', 'inputs/candidate.v']"; \
	  echo "verilog_design1_top: 'avs_chip'"; \
	  echo "verilog_design2_top: 'avs_chip'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBERTY)))]"; \
	  echo "mode: strict"; \
	  echo "registers: paired"; \
	  echo "clock: [clk, link_clk, spi_sclk]"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: $(strip $(5))"; \
	  $(if $(strip $(4)),echo "constants: {$(strip $(4))}";) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET_S)"; \
	  echo "report_json: report.json"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && SECONDS=0 && status=0 && { $(EQUIVALENCE) --config job.yaml > check.log 2>&1 || status=$$?; } \
	    && echo $$status > exit_status && echo $$SECONDS > wall_seconds && tail -1 check.log \
	    && echo "$(1): exit $$status after $$SECONDS s"
endef

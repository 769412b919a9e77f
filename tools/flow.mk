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

define equivalence_check
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	gatesyn ref --top avs_chip $(foreach name,$(RTL_DEFINES),-D $(name)) --all-boxes $(foreach lib,$(LIBERTY),--lib $(lib)) \
	    --findings $(EQUIVALENCE_DIR)/findings.txt -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL) \
	    > $(EQUIVALENCE_DIR)/reference.log 2>&1
	grep -v -E "^(wire|module|file|memory|warning) " $(EQUIVALENCE_DIR)/findings.txt || true
	cp $(1) $(EQUIVALENCE_DIR)/inputs/candidate.v
	cp -r $(FLOW)/synth/hints $(EQUIVALENCE_DIR)/inputs/hints
	sed 's/^\( *\)pad_cell : true;/\1pad_cell : false;/' $(filter %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(LIBERTY)) \
	    > $(EQUIVALENCE_DIR)/inputs/pads_as_logic.lib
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
	  echo "report_json: report.json"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && status=0 && { eqcheck --config job.yaml > check.log 2>&1 || status=$$?; } \
	    && tail -5 check.log && if [ $$status -ne 0 ]; then echo "equivalence: no pass (exit $$status)"; exit 1; fi
endef

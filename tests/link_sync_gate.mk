# gate of the synchronizers from the link domain, at the frame edges
# The RTL of clock_ctrl, link_rx, link_tx and out_buffer runs in the four-state simulator with the kit's models of the
# clock gate and clock multiplexer cells, timing off, and each of the 14 gated synchronizers is checked at every clk
# edge against a free-running one that samples the same source (the bench link_sync_gate_tb: 40 clk phases against a
# 20 ns link_clk). make link-sync-gate passes only on exit 0 and the PASS line. make link-sync-gate-cases runs the
# bench on link periods that the argument of the gate excludes, and passes only if each run ends with exit 1 and its
# expected FAIL line. At 7 ns, shorter than one clk period, an opening of the link gate for a single link edge can fall
# between two clk edges, so the clk side never opens clk_link_sync for it. At 17 ns, just under two clk periods
# (17.02 ns), a source that changes at the second link edge of an opening of the link gate can be due at a clk edge
# that clk_link_sync does not pass yet.
LINK_SYNC_GATE_OUT := $(BUILD)/link_sync_gate
LINK_SYNC_GATE_THREADS ?= 1
LINK_SYNC_GATE_FILES := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    rtl/avs_pkg.sv rtl/cg_cell.sv rtl/clk_mux.sv rtl/sync_2ff.sv rtl/clock_ctrl.sv rtl/link_rx.sv rtl/link_tx.sv \
    rtl/out_buffer.sv tests/link_sync_gate_tb.sv
LINK_SYNC_GATE_RUN = $(FOUR_STATE_SIMULATION) $(LINK_SYNC_GATE_FILES) -nospecify --top link_sync_gate_tb \
    --threads $(LINK_SYNC_GATE_THREADS) --seed 1
LINK_SYNC_GATE_SUMMARY := "^link sync gate: ([0-9]+ clk edges|source changes|lag of|largest lag|[0-9]+ stopped)"
LINK_SYNC_GATE_FAIL_7NS := "^link sync gate: FAIL: [1-9][0-9]* link gate openings that no clk edge saw, [1-9][0-9]* \
    stopped-stage checks failed"
LINK_SYNC_GATE_FAIL_17NS := "^link sync gate: FAIL: 0 link gate openings that no clk edge saw, \
    [1-9][0-9]* stopped-stage checks failed, [1-9][0-9]* output checks failed"

.PHONY: link-sync-gate link-sync-gate-cases
link-sync-gate:
	@mkdir -p $(LINK_SYNC_GATE_OUT)
	$(LINK_SYNC_GATE_RUN) > $(LINK_SYNC_GATE_OUT)/nominal.log 2>&1 \
	    || { tail -20 $(LINK_SYNC_GATE_OUT)/nominal.log; exit 1; }
	grep -E $(LINK_SYNC_GATE_SUMMARY) $(LINK_SYNC_GATE_OUT)/nominal.log
	grep -E "^link sync gate: PASS: " $(LINK_SYNC_GATE_OUT)/nominal.log

link-sync-gate-cases:
	@mkdir -p $(LINK_SYNC_GATE_OUT)
	status=0; $(LINK_SYNC_GATE_RUN) +link_period_ns=7 > $(LINK_SYNC_GATE_OUT)/link_period_7ns.log 2>&1 \
	    || status=$$?; test $$status -eq 1
	grep -E $(LINK_SYNC_GATE_FAIL_7NS) $(LINK_SYNC_GATE_OUT)/link_period_7ns.log
	status=0; $(LINK_SYNC_GATE_RUN) +link_period_ns=17 > $(LINK_SYNC_GATE_OUT)/link_period_17ns.log 2>&1 \
	    || status=$$?; test $$status -eq 1
	grep -E $(LINK_SYNC_GATE_FAIL_17NS) $(LINK_SYNC_GATE_OUT)/link_period_17ns.log

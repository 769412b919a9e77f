# equivalence of the ECO'd final netlist with the released final netlist, with test_mode held at 0
# The ECO of release 2.2 (the SRAM wrappers' test word, which the read-data registers load in test mode) must leave
# the function unchanged with test_mode = 0. make eco-equivalence proves the candidate netlist (the ECO'd layout's
# final netlist, with scan chains and lockup latches) equal to the reference (the released layout's final netlist)
# with test_mode held at 0 and every other input free, scan_en, the scan inputs, the clocks and the reset among
# them: each register, lockup latch and clock gate is paired with the one of the same name, and each of its pins
# (data, scan data, scan enable, clock, reset) must have the same function in both netlists, as must each output,
# the scan outputs among them, and each pin of each SRAM macro. The job is netlist_equivalence_job in tools/flow.mk.
# It passes only on exit 0 with the report read by tests/eco_equivalence_report.py: verdict equivalent, every
# register paired, nothing one-sided, every compare point compared, and no assumption but test_mode = 0, the pulse
# rule off, the boxes compared at their pins and the supply pads dropped. No answer (exit 2), a time-out of the
# budget (EQUIVALENCE_BUDGET_S) or any other exit is a failure.
#
# make eco-equivalence-bad gives the check two copies of the candidate, each changed by a fixed rule, and passes only
# if the check answers "not equivalent" (exit 1) with a difference reported on each: one gate changed (the first AND2
# of the peak search, off the test nets, made an OR2; tests/eco_netlist_edit.py swap-gate), and the scan data nets of
# two scan flops of the peak search swapped (swap-scan), a change that only a check with scan_en free can see. make
# eco-equivalence-mux gives it a copy of the candidate with a multiplexer in front of one SRAM read-data register's D
# pin, selected by test_mode (the shape of the ECO on one bit; tests/eco_netlist_edit.py test-mode-mux), and passes
# only if the check proves that copy equal with test_mode held at 0 and finds a difference with test_mode free.
#
# ECO_EQUIVALENCE_REFERENCE and ECO_EQUIVALENCE_CANDIDATE name the two netlists.
ECO_EQUIVALENCE_REFERENCE ?= $(FLOW)/final/avs_chip.v
ECO_EQUIVALENCE_CANDIDATE ?= $(BUILD)/eco1/final/avs_chip.v
ECO_EQUIVALENCE_OUT := $(BUILD)/eco_equivalence
ECO_EQUIVALENCE_READ = python3 tests/eco_equivalence_report.py

.PHONY: eco-equivalence eco-equivalence-bad eco-equivalence-mux
eco-equivalence:
	$(call netlist_equivalence_job,$(ECO_EQUIVALENCE_OUT)/check,$(ECO_EQUIVALENCE_REFERENCE),$(ECO_EQUIVALENCE_CANDIDATE),test_mode: 0)
	$(ECO_EQUIVALENCE_READ) $(ECO_EQUIVALENCE_OUT)/check --expect equivalent --held test_mode=0

eco-equivalence-bad:
	mkdir -p $(ECO_EQUIVALENCE_OUT)
	python3 tests/eco_netlist_edit.py swap-gate $(ECO_EQUIVALENCE_CANDIDATE) $(ECO_EQUIVALENCE_OUT)/swapped_gate.v
	$(call netlist_equivalence_job,$(ECO_EQUIVALENCE_OUT)/bad,$(ECO_EQUIVALENCE_REFERENCE),$(ECO_EQUIVALENCE_OUT)/swapped_gate.v,test_mode: 0)
	$(ECO_EQUIVALENCE_READ) $(ECO_EQUIVALENCE_OUT)/bad --expect different --held test_mode=0
	python3 tests/eco_netlist_edit.py swap-scan $(ECO_EQUIVALENCE_CANDIDATE) $(ECO_EQUIVALENCE_OUT)/swapped_scan.v
	$(call netlist_equivalence_job,$(ECO_EQUIVALENCE_OUT)/bad_scan,$(ECO_EQUIVALENCE_REFERENCE),$(ECO_EQUIVALENCE_OUT)/swapped_scan.v,test_mode: 0)
	$(ECO_EQUIVALENCE_READ) $(ECO_EQUIVALENCE_OUT)/bad_scan --expect different --held test_mode=0

eco-equivalence-mux:
	mkdir -p $(ECO_EQUIVALENCE_OUT)
	python3 tests/eco_netlist_edit.py test-mode-mux $(ECO_EQUIVALENCE_CANDIDATE) $(ECO_EQUIVALENCE_OUT)/test_mode_mux.v
	$(call netlist_equivalence_job,$(ECO_EQUIVALENCE_OUT)/mux_held,$(ECO_EQUIVALENCE_REFERENCE),$(ECO_EQUIVALENCE_OUT)/test_mode_mux.v,test_mode: 0)
	$(ECO_EQUIVALENCE_READ) $(ECO_EQUIVALENCE_OUT)/mux_held --expect equivalent --held test_mode=0
	$(call netlist_equivalence_job,$(ECO_EQUIVALENCE_OUT)/mux_free,$(ECO_EQUIVALENCE_REFERENCE),$(ECO_EQUIVALENCE_OUT)/test_mode_mux.v,)
	$(ECO_EQUIVALENCE_READ) $(ECO_EQUIVALENCE_OUT)/mux_free --expect different

# equivalence of the ECO'd final netlist with the released final netlist, with test_mode held at 0
# The ECO of release 2.2 (the SRAM wrappers' test word, which the read-data registers load in test mode) must leave
# the function unchanged with test_mode = 0. make eco-equivalence proves the candidate netlist (the ECO'd layout's
# final netlist, with scan chains and lockup latches) equal to the reference (the released layout's final netlist)
# with test_mode held at 0 and every other input free, scan_en, the scan inputs, the clocks and the reset among
# them: each flip-flop and lockup latch is paired with the one of the same name, and each of its pins (data, scan
# data, scan enable, clock, reset) must have the same function in both netlists, as must each output, the scan
# outputs among them, and each pin of each SRAM macro. Two jobs run (netlist_equivalence_job in tools/flow.mk): one
# with the clock gates compared as cells, pin by pin, and one with each clock gate read as the enable of the
# flip-flops behind it, which compares a flip-flop by what it loads and lets its D pin differ while its clock gate is
# closed. The ECO's cones for the read-data bits whose test word bit is a macro enable (held low in test mode) hold
# Q in the D logic, where the released cones take the macro output and leave the hold to the clock gate; compared
# as cells those D pins differ, read as enables they are equal. tests/eco_equivalence_report.py reads both jobs: the
# check passes if the first is a full proof, or else the second, and its last line says which, with the points that
# differed as cells. A full proof is exit 0 with the report read: verdict equivalent, the same flip-flops, latches
# and clock gates by name in both, all paired but the clock gates read as enables, nothing else one-sided, every
# compare point compared, and no assumption but test_mode = 0, the pulse rule off, the clock gates as enables (in the
# second job), the boxes compared at their pins and the supply pads dropped. No answer (exit 2), a time-out of the
# budget (EQUIVALENCE_BUDGET_S) or any other exit is a failure.
#
# make eco-equivalence-bad gives the check two copies of the candidate, each changed by a fixed rule, and passes only
# if the job with the clock gates as cells finds a difference (exit 1) and neither job gives a proof: one gate
# changed (the first AND2 of the peak search, off the test nets, made an OR2; tests/eco_netlist_edit.py swap-gate),
# and the scan data nets of two scan flops of the peak search swapped (swap-scan), a change that only a check with
# scan_en free can see. With the clock gates read as enables the checker ends these two with no answer (exit 2),
# which is no pass. make eco-equivalence-mux gives it a copy of the candidate with a multiplexer in front of one SRAM
# read-data register's D pin, selected by test_mode (the shape of the ECO on one bit; tests/eco_netlist_edit.py
# test-mode-mux), and passes only if the check proves that copy equal with test_mode held at 0 and finds a
# difference with test_mode free.
#
# ECO_EQUIVALENCE_REFERENCE and ECO_EQUIVALENCE_CANDIDATE name the two netlists.
ECO_EQUIVALENCE_REFERENCE ?= $(FLOW)/final/avs_chip.v
ECO_EQUIVALENCE_CANDIDATE ?= $(BUILD)/eco1/final/avs_chip.v
ECO_EQUIVALENCE_OUT := $(BUILD)/eco_equivalence

# $(1): the folder stem of the two jobs; $(2): the candidate netlist; $(3): the inputs held, as a map body; $(4): the
# reader's arguments
define eco_equivalence_jobs
	$(call netlist_equivalence_job,$(1)_cells,$(ECO_EQUIVALENCE_REFERENCE),$(2),$(3),as_cells)
	$(call netlist_equivalence_job,$(1)_enables,$(ECO_EQUIVALENCE_REFERENCE),$(2),$(3),as_enables)
	python3 tests/eco_equivalence_report.py $(1)_cells $(1)_enables $(4)
endef

.PHONY: eco-equivalence eco-equivalence-bad eco-equivalence-mux
eco-equivalence:
	$(call eco_equivalence_jobs,$(ECO_EQUIVALENCE_OUT)/check,$(ECO_EQUIVALENCE_CANDIDATE),test_mode: 0,--expect equivalent --held test_mode=0)

eco-equivalence-bad:
	mkdir -p $(ECO_EQUIVALENCE_OUT)
	python3 tests/eco_netlist_edit.py swap-gate $(ECO_EQUIVALENCE_CANDIDATE) $(ECO_EQUIVALENCE_OUT)/swapped_gate.v
	$(call eco_equivalence_jobs,$(ECO_EQUIVALENCE_OUT)/bad_gate,$(ECO_EQUIVALENCE_OUT)/swapped_gate.v,test_mode: 0,--expect different --held test_mode=0)
	python3 tests/eco_netlist_edit.py swap-scan $(ECO_EQUIVALENCE_CANDIDATE) $(ECO_EQUIVALENCE_OUT)/swapped_scan.v
	$(call eco_equivalence_jobs,$(ECO_EQUIVALENCE_OUT)/bad_scan,$(ECO_EQUIVALENCE_OUT)/swapped_scan.v,test_mode: 0,--expect different --held test_mode=0)

eco-equivalence-mux:
	mkdir -p $(ECO_EQUIVALENCE_OUT)
	python3 tests/eco_netlist_edit.py test-mode-mux $(ECO_EQUIVALENCE_CANDIDATE) $(ECO_EQUIVALENCE_OUT)/test_mode_mux.v
	$(call eco_equivalence_jobs,$(ECO_EQUIVALENCE_OUT)/mux_held,$(ECO_EQUIVALENCE_OUT)/test_mode_mux.v,test_mode: 0,--expect equivalent --held test_mode=0)
	$(call eco_equivalence_jobs,$(ECO_EQUIVALENCE_OUT)/mux_free,$(ECO_EQUIVALENCE_OUT)/test_mode_mux.v,,--expect different)

# workload power of the final layout of this checkout, included by the Makefile
# tools/workload_power.py runs the sign-off command's power check on each workload window (full load's ticks and
# spectral chain, partial load, idle, the peak-current window, and one full-load tick for the SRAM pricing) and
# writes runs/power.rst: the windows, the frame averages by unit with standard cells, macros and pads apart, the
# peak-current window and the ratios against the specification's limits, with the figures that rest on the project's
# pricing of SRAM accesses marked as estimates. POWER_RUN names the run in the report, as the run table gives it.
POWER_OUT ?= $(BUILD)/power_runs
POWER_JOBS ?= 4
POWER_RUN ?=

.PHONY: power-reports

power-reports: $(FINAL)/avs_chip.def $(FINAL)/avs_chip.gds
	@test -n "$(POWER_RUN)" || { echo "power-reports: name the run, such as POWER_RUN=power-5"; exit 1; }
	rm -rf $(POWER_OUT)
	python3 tools/workload_power.py --config $(CONFIG) --out $(POWER_OUT) --report runs/power$(RECORD_SUFFIX).rst --run $(POWER_RUN) --jobs $(POWER_JOBS)

# the ratios against the specification's limits, as make signoff runs them: the report of the run named by POWER_RUN
# (make-signoff unless given); the script exits 1 where a ratio is over its limit. It waits for the final layout, so
# that under make -j the inner make finds it built and builds nothing itself.
.PHONY: power-ratios power-verdict-cases
power-ratios: $(FINAL)/avs_chip.def $(FINAL)/avs_chip.gds
	$(MAKE) power-reports POWER_RUN=$(or $(POWER_RUN),make-signoff)

# the verdict on written ratios: within, over either limit, at the limits
power-verdict-cases:
	python3 -m pytest -q tests/test_power_verdict.py

# root clock gates by workload from the activity of the power runs in POWER_OUT (make power-reports first)
.PHONY: root-gate-activity
root-gate-activity:
	@test -n "$(POWER_RUN)" || { echo "root-gate-activity: name the power run, such as POWER_RUN=power-5"; exit 1; }
	python3 flow/root_gate_activity.py --power-runs $(POWER_OUT) --run $(POWER_RUN) \
	    --output runs/root_gates$(RECORD_SUFFIX).rst

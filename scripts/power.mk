# the including makefile keeps its own default goal
power_goal := $(.DEFAULT_GOAL)

FINAL_RESULTS ?= build/pnr/results/asap7/sra/base
POWER_CHECKS := build/checks/power
POWER_CELLS := build/checks/cells/asap7_cells.v
CHECK_THREADS ?= 4

POWER_LOADS = SIM="$(SIM)" SIM_ACTIVITY="$(SIM_ACTIVITY)" PNR="$(PNR)" python3 scripts/power_loads.py --results $(FINAL_RESULTS) \
	--cells $(POWER_CELLS) --threads $(CHECK_THREADS)

.PHONY: check-power check-power-test

# standard-cell power at idle, quarter and full load, from the routed netlist
check-power: $(POWER_CELLS)
	@for file in 6_final.v 6_final.spef 6_final.sdc; do \
		test -f $(FINAL_RESULTS)/$$file || { echo "missing input $(FINAL_RESULTS)/$$file"; exit 2; }; done
	@$(POWER_LOADS) --out $(POWER_CHECKS)

# the check must fail when the idle window carries the full-load activity
check-power-test: $(POWER_CELLS)
	@mkdir -p $(POWER_CHECKS)
	$(POWER_LOADS) --out $(POWER_CHECKS)/swapped --idle-from full > $(POWER_CHECKS)/swapped.txt; test $$? -eq 1
	cat $(POWER_CHECKS)/swapped.txt
	grep -q "^power_loads: FAIL idle 100.0% of full load, above 15%" $(POWER_CHECKS)/swapped.txt
	grep -q "macros enabled or clocked at idle" $(POWER_CHECKS)/swapped.txt
	@echo "check-power-test: the full-load activity at idle was caught"

.DEFAULT_GOAL := $(power_goal)

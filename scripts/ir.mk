# the including makefile keeps its own default goal
ir_goal := $(.DEFAULT_GOAL)

FINAL_RESULTS ?= build/pnr/results/asap7/sra/base
INSTANCE_POWER ?= build/checks/power/peak_instances.tsv
IR_THREADS ?= 4
IR_DIR := build/checks/ir
IR_CHECK = python3 scripts/ir_check.py --def $(FINAL_RESULTS)/6_final.def --power $(INSTANCE_POWER) \
	--sources flow/power_sources.toml --threads $(IR_THREADS)

.PHONY: check-ir check-ir-test

# static drop at 1.25 times the peak load, with a map of each rail
check-ir:
	@$(IR_CHECK) --out $(IR_DIR)

# the same grid fed from a single bump per rail must fail on both rails
check-ir-test:
	@mkdir -p $(IR_DIR)/one_bump
	$(IR_CHECK) --bumps 1 --out $(IR_DIR)/one_bump > $(IR_DIR)/one_bump/result.txt; test $$? -eq 1
	cat $(IR_DIR)/one_bump/result.txt
	grep -q "^ir_check: VDD worst .*: FAIL$$" $(IR_DIR)/one_bump/result.txt
	grep -q "^ir_check: VSS worst .*: FAIL$$" $(IR_DIR)/one_bump/result.txt
	grep -q "^ir_check: FAIL VDD .* first 1 bumps per rail" $(IR_DIR)/one_bump/result.txt
	@echo "check-ir-test: the single bump per rail was caught"

.DEFAULT_GOAL := $(ir_goal)

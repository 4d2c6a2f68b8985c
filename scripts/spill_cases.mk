# the including makefile keeps its own default goal
spill_cases_goal := $(.DEFAULT_GOAL)

SPILL_CASES := $(CHECKS)/spill_cases
SPILL_CASES_THREADS ?= 2
SPILL_CASES_SUMMARY := "^spill_cases: (PASS|FAIL,)"

# the spill manager and its macro wrapper from one RTL folder
spill_case_files = $(CELL_MODELS) tb/models/sram_fault.sv tb/models/fakeram_256x128.sv \
	$(1)/clock_gate.sv $(1)/sram_256x128.sv $(1)/spill_manager.sv tests/spill_cases_tb.sv

.PHONY: check-spill-cases check-spill-cases-test

# directed cases of the landing cache, compaction and drain, each with its own sums
check-spill-cases: $(CELL_MODELS)
	@$(RUN_SIM) --threads $(SPILL_CASES_THREADS) --top spill_cases_tb --log $(SPILL_CASES)/rtl.log \
		--prefix spill_cases: --summary $(SPILL_CASES_SUMMARY) --files $(call spill_case_files,rtl)

# the bench must reject a compaction that takes its words at the reads and writes back over those of its start
check-spill-cases-test: $(CELL_MODELS)
	rm -rf $(SPILL_CASES)/word_set_at_read
	python3 scripts/faulty_copies.py word-set-at-read --out $(SPILL_CASES)/word_set_at_read
	$(RUN_SIM) --threads $(SPILL_CASES_THREADS) --top spill_cases_tb --log $(SPILL_CASES)/word_set_at_read.log \
		--prefix spill_cases: --summary $(SPILL_CASES_SUMMARY) \
		--files $(call spill_case_files,$(SPILL_CASES)/word_set_at_read); test $$? -eq 1
	grep -q "^spill_cases: FAIL at cycle [0-9]*: community [0-9a-f]* drained with sum" $(SPILL_CASES)/word_set_at_read.log
	@echo "check-spill-cases-test: the words taken at the reads were caught"

.DEFAULT_GOAL := $(spill_cases_goal)

# the including makefile keeps its own default goal
checks_goal := $(.DEFAULT_GOAL)

CHECKS := build/checks
CHECK_NETLIST ?= $(or $(NETLIST),build/synth/sra.v)
PLACED_ODB ?= $(or $(RESULTS),build/pnr/results/asap7/sra/base)/3_place.odb
PLACED_DEF ?= $(or $(RESULTS),build/pnr/results/asap7/sra/base)/3_place.def
SCAN_RECORD ?= $(or $(REPORTS),build/pnr/reports/asap7/sra/base)/scan_chains.txt
SORTER_LATENCY_LIMIT ?= 11
CHECK_THREADS ?= 4

CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
MACRO_MODELS := tb/models/sram_fault.sv tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv
SORTER_FILES := rtl/clock_gate.sv rtl/key_compare.sv rtl/compare_swap.sv rtl/sort_rank.sv rtl/bitonic_sorter.sv
RUN_SIM = SIM="$(SIM)" python3 scripts/run_sim.py --threads $(CHECK_THREADS)

.PHONY: checks checks-test check-reset-x check-reset-x-test check-scan-shift check-scan-shift-test \
	check-sorter-latency check-sorter-latency-test check-shares check-shares-test \
	check-bist-netlist check-bist-netlist-test

checks: check-reset-x check-scan-shift check-sorter-latency check-shares check-bist-netlist check-spill-cases
checks-test: check-reset-x-test check-scan-shift-test check-sorter-latency-test check-shares-test \
	check-bist-netlist-test check-spill-cases-test

# the kit models RVT cells only
$(CELL_MODELS): scripts/asap7_cells.py
	@mkdir -p $(@D)
	python3 scripts/asap7_cells.py --out $@

# inputs made by other rules are not rebuilt here, so a check never starts synthesis or layout
require_inputs = for file in $(1); do test -f $$file || { echo "missing input $$file"; exit 2; }; done

# reset: RTL, then the synthesized netlist
check-reset-x: $(CELL_MODELS)
	@$(call require_inputs,$(CHECK_NETLIST) design.json); \
	status=0; \
	$(RUN_SIM) --top reset_x_tb --log $(CHECKS)/reset_x/rtl.log --prefix reset_x: --summary "^reset_x: [0-9]+ cycles checked" \
		--rtl design.json --files $(CELL_MODELS) $(MACRO_MODELS) tests/reset_x_tb.sv || status=1; \
	$(RUN_SIM) --top reset_x_tb --log $(CHECKS)/reset_x/netlist.log --prefix reset_x: --summary "^reset_x: [0-9]+ cycles checked" \
		--files $(CHECK_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) tests/reset_x_tb.sv || status=1; \
	exit $$status

# the check must reject RTL whose mbist_done flop has lost its reset value
check-reset-x-test: $(CELL_MODELS)
	rm -rf $(CHECKS)/reset_x/no_reset
	python3 scripts/faulty_copies.py reset-removed --out $(CHECKS)/reset_x/no_reset
	$(RUN_SIM) --top reset_x_tb --log $(CHECKS)/reset_x/no_reset.log --prefix reset_x: \
		--summary "^reset_x: [0-9]+ cycles checked" --rtl design.json --rtl-from $(CHECKS)/reset_x/no_reset \
		--files $(CELL_MODELS) $(MACRO_MODELS) tests/reset_x_tb.sv; test $$? -eq 1
	grep -q "unknown output mbist_done" $(CHECKS)/reset_x/no_reset.log
	@echo "check-reset-x-test: the missing reset was caught"

# scan shift on the netlist of the placed database
$(CHECKS)/scan/sra_placed.v: $(PLACED_ODB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set: tools/tools.mk is missing"; exit 2; }
	ODB_FILE=$< VERILOG_FILE=$@ $(PNR) -threads $(CHECK_THREADS) scripts/write_netlist.tcl > $(CHECKS)/scan/write_netlist.log 2>&1 \
		|| { tail $(CHECKS)/scan/write_netlist.log; rm -f $@; exit 2; }
	test -s $@

scan_shift = $(call require_inputs,$(1) $(SCAN_RECORD)); \
	trace=0; shifted=0; rm -f $(2).hex; \
	python3 scripts/scan_chains.py --netlist $(1) --record $(SCAN_RECORD) --expect $(2).hex --lef $(CHECK_LEFS) \
		|| trace=$$?; \
	test -s $(2).hex || exit 2; \
	$(RUN_SIM) --top scan_shift_tb --log $(2).log --prefix scan_shift: --summary "^scan_shift: [0-9]+ chains of" \
		--plusargs +chains=$(2).hex --files $(1) $(CELL_MODELS) $(MACRO_MODELS) tests/scan_shift_tb.sv || shifted=$$?; \
	test $$trace -eq 2 -o $$shifted -eq 2 && exit 2; \
	test $$trace -eq 0 -a $$shifted -eq 0

check-scan-shift: $(CHECKS)/scan/sra_placed.v $(CELL_MODELS)
	@$(call scan_shift,$(CHECKS)/scan/sra_placed.v,$(CHECKS)/scan/chains)

# the check must reject a netlist with one chain link cut and one with two links swapped
check-scan-shift-test: $(CHECKS)/scan/sra_placed.v $(CELL_MODELS)
	python3 scripts/faulty_copies.py scan-link --kind cut --netlist $< --record $(SCAN_RECORD) --out $(CHECKS)/scan/cut.v
	python3 scripts/faulty_copies.py scan-link --kind swap --netlist $< --record $(SCAN_RECORD) --out $(CHECKS)/scan/swap.v
	($(call scan_shift,$(CHECKS)/scan/cut.v,$(CHECKS)/scan/cut)) > $(CHECKS)/scan/cut.txt; test $$? -eq 1
	($(call scan_shift,$(CHECKS)/scan/swap.v,$(CHECKS)/scan/swap)) > $(CHECKS)/scan/swap.txt; test $$? -eq 1
	cat $(CHECKS)/scan/cut.txt $(CHECKS)/scan/swap.txt
	grep -q "scan_chains: FAIL chain 0: after" $(CHECKS)/scan/cut.txt
	grep -q "run_sim: FAIL scan_shift_tb" $(CHECKS)/scan/cut.txt
	grep -q "scan_chains: FAIL chain 0 ends at scan_out\[1\]" $(CHECKS)/scan/swap.txt
	grep -q "run_sim: FAIL scan_shift_tb" $(CHECKS)/scan/swap.txt
	@echo "check-scan-shift-test: the cut and the swapped link were caught"

# sorter latency, input register to output register
check-sorter-latency: $(CELL_MODELS)
	@$(RUN_SIM) --top sorter_latency_tb --log $(CHECKS)/sorter/latency.log --prefix sorter_latency: \
		--summary "^sorter_latency: [0-9]+ chunks" --plusargs +limit=$(SORTER_LATENCY_LIMIT) \
		--files $(CELL_MODELS) $(SORTER_FILES) tests/sorter_latency_tb.sv

# the check must fail with a limit below the ten ranks
check-sorter-latency-test: $(CELL_MODELS)
	$(RUN_SIM) --top sorter_latency_tb --log $(CHECKS)/sorter/latency_low.log --prefix sorter_latency: \
		--summary "^sorter_latency: [0-9]+ chunks" --plusargs +limit=9 \
		--files $(CELL_MODELS) $(SORTER_FILES) tests/sorter_latency_tb.sv; test $$? -eq 1
	grep -q "is above the limit of 9" $(CHECKS)/sorter/latency_low.log
	@echo "check-sorter-latency-test: the low limit was caught"

# threshold, clock gating and macro enables of the placed design
check-shares:
	@$(call require_inputs,$(PLACED_DEF)); \
	python3 scripts/placed_shares.py --def $(PLACED_DEF) --lef $(CHECK_LEFS)

# the check must reject a copy with SLVT inverters, flops moved past their gates and a tied enable
check-shares-test:
	@mkdir -p $(CHECKS)/shares
	python3 scripts/faulty_copies.py shares --def $(PLACED_DEF) --out $(CHECKS)/shares/faulty.def
	python3 scripts/placed_shares.py --def $(CHECKS)/shares/faulty.def --lef $(CHECK_LEFS) \
		> $(CHECKS)/shares/faulty.txt; test $$? -eq 1
	cat $(CHECKS)/shares/faulty.txt
	grep -q "FAIL SLVT share" $(CHECKS)/shares/faulty.txt
	grep -q "FAIL clock-gated share" $(CHECKS)/shares/faulty.txt
	grep -q "FAIL 1 macros have a ce_in" $(CHECKS)/shares/faulty.txt
	@echo "check-shares-test: the three faults were caught"

# memory BIST on the synthesized netlist, fault free and with one stuck bit
$(CHECKS)/bist/stuck_fakeram7_128x64.sv: tb/models/fakeram7_128x64.sv scripts/faulty_copies.py
	@mkdir -p $(@D)
	python3 scripts/faulty_copies.py stuck-macro --model $< --out $@

BIST_FILES = tb/models/sram_fault.sv tests/bist_netlist_tb.sv $(CHECK_NETLIST) $(CELL_MODELS) tb/models/fakeram_256x128.sv

check-bist-netlist: $(CELL_MODELS) $(CHECKS)/bist/stuck_fakeram7_128x64.sv
	@$(call require_inputs,$(CHECK_NETLIST)); \
	status=0; \
	$(RUN_SIM) --top bist_netlist_tb --log $(CHECKS)/bist/clean.log --prefix bist: --summary "^bist: [0-9]+ macros" \
		--files $(BIST_FILES) tb/models/fakeram7_128x64.sv || status=1; \
	$(RUN_SIM) --top bist_netlist_tb --log $(CHECKS)/bist/stuck.log --prefix bist: --summary "^bist: [0-9]+ macros" \
		--plusargs +expect_fail --files $(BIST_FILES) $(CHECKS)/bist/stuck_fakeram7_128x64.sv || status=1; \
	exit $$status

# the check must fail when the stuck bit is present in a run that expects none
check-bist-netlist-test: $(CELL_MODELS) $(CHECKS)/bist/stuck_fakeram7_128x64.sv
	$(RUN_SIM) --top bist_netlist_tb --log $(CHECKS)/bist/unexpected.log --prefix bist: --summary "^bist: [0-9]+ macros" \
		--files $(BIST_FILES) $(CHECKS)/bist/stuck_fakeram7_128x64.sv; test $$? -eq 1
	grep -q "mbist_fail is 1, 0 expected" $(CHECKS)/bist/unexpected.log
	@echo "check-bist-netlist-test: the stuck bit was caught"

# the same checks on the routed netlist
FINAL_NETLIST ?= $(or $(RESULTS),build/pnr/results/asap7/sra/base)/6_final.v
FINAL_CHECKS := $(CHECKS)/final

FINAL_DEF ?= $(or $(RESULTS),build/pnr/results/asap7/sra/base)/6_final.def

.PHONY: checks-final check-reset-x-final check-scan-shift-final check-bist-final check-shares-final
checks-final: check-reset-x-final check-scan-shift-final check-bist-final

# a shift through the routed netlist took 12 minutes
check-reset-x-final check-scan-shift-final check-bist-final: RUN_SIM += --timeout 3600

check-reset-x-final: $(CELL_MODELS)
	@$(call require_inputs,$(FINAL_NETLIST)); \
	$(RUN_SIM) --top reset_x_tb --log $(FINAL_CHECKS)/reset_x.log --prefix reset_x: --summary "^reset_x: [0-9]+ cycles checked" \
		--files $(FINAL_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) tests/reset_x_tb.sv

check-shares-final:
	@$(call require_inputs,$(FINAL_DEF)); \
	python3 scripts/placed_shares.py --def $(FINAL_DEF) --lef $(CHECK_LEFS)

check-scan-shift-final: $(CELL_MODELS)
	@mkdir -p $(FINAL_CHECKS)
	@$(call scan_shift,$(FINAL_NETLIST),$(FINAL_CHECKS)/chains)

check-bist-final: $(CELL_MODELS) $(CHECKS)/bist/stuck_fakeram7_128x64.sv
	@$(call require_inputs,$(FINAL_NETLIST)); \
	status=0; \
	$(RUN_SIM) --top bist_netlist_tb --log $(FINAL_CHECKS)/bist_clean.log --prefix bist: --summary "^bist: [0-9]+ macros" \
		--files $(subst $(CHECK_NETLIST),$(FINAL_NETLIST),$(BIST_FILES)) tb/models/fakeram7_128x64.sv || status=1; \
	$(RUN_SIM) --top bist_netlist_tb --log $(FINAL_CHECKS)/bist_stuck.log --prefix bist: --summary "^bist: [0-9]+ macros" \
		--plusargs +expect_fail --files $(subst $(CHECK_NETLIST),$(FINAL_NETLIST),$(BIST_FILES)) \
		$(CHECKS)/bist/stuck_fakeram7_128x64.sv || status=1; \
	exit $$status

.DEFAULT_GOAL := $(checks_goal)

# continuous integration: every landing runs `make ci`

SIGNOFF_OUT = build/signoff
PLACED_DEF = $(RESULTS)/3_place.def

.PHONY: ci ci-model ci-function ci-flow ci-early route-gate
ci: ci-model ci-function ci-flow ci-early

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/

# lock, design description, testbench, coverage and mutants, pending items keeping the verdict open,
# then the directed cases of the spill manager
ci-function:
	signoff run signoff/sra.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function
	$(MAKE) --no-print-directory check-spill-cases check-spill-cases-test

# full-size flow to GDS, its gates on the pending list, the floorplan check, the hand-off views held
# to the layout, and the proofs of the synthesized and the routed netlist
ci-flow: final
	python3 scripts/flow_gate.py $(REPORTS)/3_place_timing.rpt --stage place
	python3 scripts/flow_gate.py $(REPORTS)/6_final_timing.rpt --stage route
	$(MAKE) --no-print-directory check check-test
	$(MAKE) --no-print-directory check-views check-views-test
	$(MAKE) --no-print-directory equiv equiv-final

ci-early: place
	signoff run signoff/sra.toml --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# gate of a run to GDS (make final), outside CI
route-gate: final
	python3 scripts/flow_gate.py $(REPORTS)/6_final_timing.rpt --stage route

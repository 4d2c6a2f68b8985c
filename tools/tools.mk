# the including makefile keeps its own default goal
tools_goal := $(.DEFAULT_GOAL)

SYNTH := gatesyn
PNR_EXE := /usr/local/bin/laypnr
PNR := $(PNR_EXE) -exit
SIM := poppy sim
# activity of one scope from a start time in ps, for the power check
SIM_ACTIVITY := --activity {file} --activity-scope {scope} --activity-from {start}
EQ := eqcheck

# clock tree: laypnr's own bound on skew, the tree's and a reserve for routing
PNR_CTS_ARGS := -max_skew 40

# repair settings of every stage that repairs timing, a hook of the placement and clock-tree scripts
PNR_REPAIR_SETTINGS := $(abspath tools/repair_settings.tcl)

# repair after detailed routing, a hook of the route stage
PNR_ROUTE_REPAIR := $(abspath tools/route_repair.tcl)

# synthesis
SYNTH_NETLIST := build/synth/sra.v

SYNTH_INPUTS := tools/synth.tcl constraints/sra_func.sdc $(sort $(wildcard rtl/*.sv))

# redone when the inputs' content changes, not their dates
build/synth/inputs.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): build/synth/inputs.sum
	$(SYNTH) tools/synth.tcl

# equivalence of the netlist and the RTL
# eqcheck refuses paths through the build link and inputs in its own folder
EQ_DIR = $(or $(realpath build),$(error the build folder is missing))/synth/eq

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp -r $(SYNTH_NETLIST) build/synth/sra.ref.v build/synth/sra.ref.v.boxes build/synth/stages $(EQ_DIR)/in/
	sed "s|@LIBERTY@|$$(paste -sd, build/synth/sra.liberty.txt)|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ) --config job.yaml

# equivalence of the routed netlist and the RTL: the scan outputs, which the RTL ties low, leave both
# sides, and scan_en is held low
EQ_FINAL_DIR = $(or $(realpath build),$(error the build folder is missing))/synth/eq_final
EQ_FINAL_NETLIST ?= $(or $(RESULTS),build/pnr/results/asap7/sra/base)/6_final.v

.PHONY: equiv-final
equiv-final: $(SYNTH_NETLIST)
	@test -f $(EQ_FINAL_NETLIST) || { echo "missing input $(EQ_FINAL_NETLIST)"; exit 2; }
	rm -rf $(EQ_FINAL_DIR)
	mkdir -p $(EQ_FINAL_DIR)/in
	$(SYNTH) ref --top sra $(addprefix --lib ,$(shell cat build/synth/sra.liberty.txt)) --remove-port scan_out \
		-o $(EQ_FINAL_DIR)/in/sra.ref.v --findings $(EQ_FINAL_DIR)/findings.txt $(sort $(wildcard rtl/*.sv)) \
		> $(EQ_FINAL_DIR)/ref.log 2>&1 || { tail $(EQ_FINAL_DIR)/ref.log; exit 2; }
	python3 scripts/drop_output.py $(EQ_FINAL_NETLIST) --port scan_out --out $(EQ_FINAL_DIR)/in/sra.v
	cp -r build/synth/stages $(EQ_FINAL_DIR)/in/
	sed "s|@LIBERTY@|$$(paste -sd, build/synth/sra.liberty.txt)|" tools/eqcheck.yaml > $(EQ_FINAL_DIR)/job.yaml
	cd $(EQ_FINAL_DIR) && $(EQ) --config job.yaml

# the proof must fail on a copy of the routed netlist with one AND gate made an OR gate
.PHONY: equiv-final-test
equiv-final-test: equiv-final
	rm -rf $(EQ_FINAL_DIR)_faulty
	cp -r $(EQ_FINAL_DIR) $(EQ_FINAL_DIR)_faulty
	sed -i '0,/^ *AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /' $(EQ_FINAL_DIR)_faulty/in/sra.v
	! cmp -s $(EQ_FINAL_DIR)/in/sra.v $(EQ_FINAL_DIR)_faulty/in/sra.v
	cd $(EQ_FINAL_DIR)_faulty && $(EQ) --config job.yaml > faulty.log 2>&1; test $$? -ne 0
	grep -q "Verdict: NOT-EQUIVALENT" $(EQ_FINAL_DIR)_faulty/eqcheck.log
	@echo "equiv-final-test: the changed gate was caught"

# laypnr's timing-view writer against flat timing on a 48-cell cut of the routed netlist, with
# scan_en low and high: fails while the view's hold of rec_tvalid differs from flat by over 1 ps
VIEW_CASE_DIR := build/views/writer_case
.PHONY: view-writer-case view-writer-cut
view-writer-case:
	@mkdir -p $(VIEW_CASE_DIR)
	for enable in 0 1; do \
		VIEW_LIBS='$(call view_libs,SS)' NETLIST=tools/view_writer_case.v SCAN_ENABLE=$$enable \
			VIEW_FILE=$(VIEW_CASE_DIR)/case_$$enable.lib $(PNR) -threads 1 tools/view_writer_case.tcl \
			> $(VIEW_CASE_DIR)/case_$$enable.log 2>&1 || exit 2; \
	done
	python3 -c 'import re, sys; \
	rows = []; \
	[rows.append((float(re.search(r"^flat rec_tvalid hold (\S+)", open(f"$(VIEW_CASE_DIR)/case_{e}.log").read(), re.M).group(1)), \
	  float(re.search(r"pin\(\"rec_tvalid\"\).*?hold_rising.*?values\(\"([-0-9.]+)", open(f"$(VIEW_CASE_DIR)/case_{e}.lib").read(), re.S).group(1)))) for e in (0, 1)]; \
	[print(f"view-writer-case: scan_en {e}: flat hold slack {f:.2f} ps, view hold {v:.2f} ps") for e, (f, v) in enumerate(rows)]; \
	sys.exit(2 if any(abs(f) == float("inf") for f, v in rows) else 1 if any(abs(f + v) > 1 for f, v in rows) else 0)'

view-writer-cut: build/handoff/sra.v
	python3 tools/view_writer_cut.py $< $(call view_libs,SS) > tools/view_writer_case.v

.DEFAULT_GOAL := $(tools_goal)

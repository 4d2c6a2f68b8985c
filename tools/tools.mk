# the including makefile keeps its own default goal
tools_goal := $(.DEFAULT_GOAL)

SYNTH := gatesyn
PNR_EXE := /usr/local/bin/laypnr
PNR := $(PNR_EXE) -exit
SIM := poppy sim
EQ := eqcheck

# clock tree: laypnr's own bound on skew, the tree's and a reserve for routing
PNR_CTS_ARGS := -max_skew 40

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

.DEFAULT_GOAL := $(tools_goal)

SHELL := /bin/bash
.DELETE_ON_ERROR:

-include tools/tools.mk

NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/sra.v)
SDC ?= constraints/sra_func.sdc
PNR ?= $(PNR_EXE) -exit
UTILIZATION ?= 56
UTILIZATION_MIN ?= 54
UTILIZATION_MAX ?= 66
# the outline: 1,015 rows, the first that starts the cells within the 56% target
OUTLINE_ROWS ?= 1015
THREADS := 4

FLOW ?= build/flow
WORK ?= build/pnr
RESULTS := $(WORK)/results/asap7/sra/base
REPORTS := $(WORK)/reports/asap7/sra/base
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

# The platform sets DONT_USE_CELLS itself, so only make's command line can change it. Scan flops
# stay free for sizing, and DFFHQx4 is barred since it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# The global router was still clearing its last one or two gcell edges when the stock 30 rounds ran
# out. On a copy of the clock-tree database 100 rounds cleared them, though in the flow one edge
# stayed a track over.
GLOBAL_ROUTE_ARGS := -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(WORK) \
	OUTLINE_MK=$(CURDIR)/$(FLOW)/outline.mk \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	SDC_FILE=$(abspath $(SDC)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)' \
	PNR_CTS_ARGS='$(PNR_CTS_ARGS)' \
	PNR_ROUTE_REPAIR=$(PNR_ROUTE_REPAIR) \
	PNR_REPAIR_SETTINGS=$(PNR_REPAIR_SETTINGS) \
	GLOBAL_ROUTE_ARGS='$(GLOBAL_ROUTE_ARGS)'

FLOORPLAN_INPUTS := $(NETLIST) $(SDC) flow/config.mk flow/outline.py flow/outline.tcl \
	flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS := $(FLOW)/floorplan.sum flow/scan_stitch.tcl flow/place_repair.tcl flow/report_place.tcl \
	$(PNR_REPAIR_SETTINGS)
CTS_INPUTS := $(FLOW)/place.sum flow/cts_prepare.tcl flow/scan_enable_tree.tcl flow/cts_repair.tcl \
	flow/stage_report.tcl $(PNR_REPAIR_SETTINGS)
ROUTE_INPUTS := $(FLOW)/cts.sum flow/route_prepare.tcl flow/route_check.tcl flow/shift_mode.tcl \
	constraints/sra_shift.sdc $(PNR_ROUTE_REPAIR) $(PNR_REPAIR_SETTINGS)
FINAL_INPUTS := $(FLOW)/route.sum flow/final_prepare.tcl flow/final_report.tcl flow/final_integrity.tcl \
	flow/shift_mode.tcl

.PHONY: all synth floorplan place cts route final check check-test picture power-sources clean FORCE
all: check picture power-sources

synth: $(NETLIST)

# A stage is redone when the content of its inputs changes: its sum file is rewritten only then.
$(FLOW)/%.sum: FORCE
	@mkdir -p $(@D)
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set: tools/tools.mk is missing"; exit 1; }
	@for file in $(filter-out FORCE,$^); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	@{ sha256sum $(filter-out FORCE,$^); echo "$(strip $(PNR_EXE) $(UTILIZATION) $(OUTLINE_ROWS) $(DONT_USE) $(SUM_EXTRA))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/floorplan.sum: $(FLOORPLAN_INPUTS)
$(FLOW)/place.sum: $(PLACE_INPUTS)
$(FLOW)/cts.sum: $(CTS_INPUTS)
$(FLOW)/cts.sum: private SUM_EXTRA = $(PNR_CTS_ARGS)
$(FLOW)/route.sum: $(ROUTE_INPUTS)
$(FLOW)/route.sum: private SUM_EXTRA = $(GLOBAL_ROUTE_ARGS)
$(FLOW)/final.sum: $(FINAL_INPUTS)

floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.def

$(RESULTS)/2_floorplan.def: $(FLOW)/floorplan.sum
	python3 flow/outline.py --netlist $(NETLIST) --utilization $(UTILIZATION) --rows $(OUTLINE_ROWS) \
		--lef $(CHECK_LEFS) --make $(FLOW)/outline.mk --json $(FLOW)/outline.json
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/[23]_*
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$@ $(PNR) -threads $(THREADS) flow/write_def.tcl

$(RESULTS)/3_place.def: $(FLOW)/place.sum $(RESULTS)/2_floorplan.def
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$@ $(PNR) -threads $(THREADS) flow/write_def.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing CORNERS=slow \
		SDC_FILE=$(abspath $(SDC))

cts: $(RESULTS)/4_cts.def
route: $(RESULTS)/5_route.def
final: $(RESULTS)/6_final.gds

$(RESULTS)/4_cts.def: $(FLOW)/cts.sum $(RESULTS)/3_place.def
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts
	ODB_FILE=$(RESULTS)/4_cts.odb DEF_FILE=$@ $(PNR) -threads $(THREADS) flow/write_def.tcl

# global and detailed routing, each saved with its DEF
$(RESULTS)/5_route.def: $(FLOW)/route.sum $(RESULTS)/4_cts.def
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide
	$(ORFS) do-5_1_grt
	ODB_FILE=$(RESULTS)/5_1_grt.odb DEF_FILE=$(RESULTS)/5_1_grt.def $(PNR) -threads $(THREADS) flow/write_def.tcl
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB_FILE=$(RESULTS)/5_route.odb DEF_FILE=$@ $(PNR) -threads $(THREADS) flow/write_def.tcl

# the final report writes 6_final.odb and its DEF, and the GDS is merged from that DEF
$(RESULTS)/6_final.gds: $(FLOW)/final.sum $(RESULTS)/5_route.def
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds

# the sign-off configuration reads the final layout from fixed names
SIGNOFF_FILES := $(WORK)/final.def $(WORK)/final.gds

$(WORK)/final.def: $(RESULTS)/6_final.gds
	cp $(RESULTS)/6_final.def $@

$(WORK)/final.gds: $(RESULTS)/6_final.gds
	cp $< $@

CHECK_LEFS = $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(PLATFORM_LEF)/fakeram7_128x64.lef $(PLATFORM_LEF)/fakeram_256x128.lef

# the committed supply bumps must be those of this floorplan, since sign-off reads them
check: $(RESULTS)/3_place.def
	python3 flow/bumps.py --def $(RESULTS)/2_floorplan.def --toml $(FLOW)/power_sources.toml
	cmp -s flow/power_sources.toml $(FLOW)/power_sources.toml || \
		{ echo "check: flow/power_sources.toml was written for another floorplan (make power-sources)"; exit 1; }
	python3 scripts/floorplan_check.py --def $< --outline $(FLOW)/outline.json --config flow/config.mk \
		--lef $(CHECK_LEFS) --utilization $(UTILIZATION) \
		--utilization-min $(UTILIZATION_MIN) --utilization-max $(UTILIZATION_MAX) --chains 32 --pending signoff/pending

# the check must reject a layout with one vertex-table macro turned by 90 degrees
check-test: $(RESULTS)/3_place.def
	sed -E '0,/fakeram7_128x64 \+ FIXED \( ([0-9]+) ([0-9]+) \) (N|FN)/s//fakeram7_128x64 + FIXED ( \1 \2 ) E/' \
		$< > $(FLOW)/turned_macro.def
	! cmp -s $< $(FLOW)/turned_macro.def
	python3 scripts/floorplan_check.py --def $(FLOW)/turned_macro.def --outline $(FLOW)/outline.json \
		--config flow/config.mk --lef $(CHECK_LEFS) --utilization $(UTILIZATION) \
		--utilization-min $(UTILIZATION_MIN) --utilization-max $(UTILIZATION_MAX) --chains 32 --pending signoff/pending \
		> $(FLOW)/turned_macro.log; test $$? -eq 1
	grep -q "is turned (E)" $(FLOW)/turned_macro.log
	@echo "check-test: the turned macro was caught"

power-sources: flow/power_sources.toml

flow/power_sources.toml: $(RESULTS)/2_floorplan.def flow/bumps.py
	python3 flow/bumps.py --def $< --toml $@

picture: runs/sra_routed.png

runs/sra_routed.png: $(RESULTS)/6_final.gds flow/picture.tcl flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS)/6_final.def IMAGE_FILE=$(WORK)/6_final_full.png \
		PLATFORM_LEF=$(PLATFORM_LEF) openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl
	IMAGE_FILE=$(WORK)/6_final_full.png PICTURE_FILE=$@ klayout -b -r flow/shrink_picture.py
	test $$(stat -c %s $@) -lt 300000

runs/sra_placed.png: $(RESULTS)/3_place.def flow/picture.tcl flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$(WORK)/3_place_full.png PLATFORM_LEF=$(PLATFORM_LEF) \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl
	IMAGE_FILE=$(WORK)/3_place_full.png PICTURE_FILE=$@ klayout -b -r flow/shrink_picture.py
	test $$(stat -c %s $@) -lt 300000

clean:
	rm -rf $(WORK) $(FLOW)/*.sum $(FLOW)/outline.* $(FLOW)/turned_macro.def

include ci.mk
include scripts/checks.mk
include scripts/spill_cases.mk
include scripts/power.mk
include scripts/ir.mk
include flow/handoff.mk
include signoff.mk

# Hand-off views of the routed block, in build/handoff/: GDS, LEF abstract, Liberty views of both
# modes at SS, TT and FF, netlist with and without supply connections, SPEF, the constraints of both
# modes, and a list of their checksums. `make check-views` holds them to the layout.
handoff_goal := $(.DEFAULT_GOAL)

HANDOFF := build/handoff
VIEWS := build/views
VIEW_THREADS := 4
VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff
VIEW_PERIOD_func := 714
VIEW_PERIOD_shift := 10000
# largest difference of a port's slack between the view and the flat layout, in ps
VIEW_TOLERANCE := 2

FINAL := $(RESULTS)/6_final
VIEW_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# a corner's Liberty files: the five cell families in the three Vt flavours, of the releases that the
# layout flow reads, then the macros' views, which are typical only
VIEW_LIB_FAMILIES := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz \
	SEQ_%_220123.lib
view_libs = $(wildcard $(foreach family,$(VIEW_LIB_FAMILIES),$(foreach vt,L R SL,\
	$(VIEW_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)VT_$(1)_nldm,$(family))))) \
	$(VIEW_LIB_DIR)/fakeram7_128x64.lib $(VIEW_LIB_DIR)/fakeram_256x128.lib

VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/sra_$(mode)_$(corner).lib))
HANDOFF_FILES := $(HANDOFF)/sra.gds $(HANDOFF)/sra.lef $(HANDOFF)/sra.v $(HANDOFF)/sra.pg.v $(HANDOFF)/sra.spef \
	$(HANDOFF)/sra_func.sdc $(HANDOFF)/sra_shift.sdc $(VIEW_LIBS)

.PHONY: handoff check-views check-views-test
handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > MANIFEST

$(HANDOFF)/sra.gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/sra.v: $(FINAL).gds
	@mkdir -p $(@D)
	cp $(FINAL).v $@

$(HANDOFF)/sra.spef: $(FINAL).gds
	@mkdir -p $(@D)
	cp $(FINAL).spef $@

$(HANDOFF)/sra_%.sdc: constraints/sra_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# the abstract as the layout tool writes it, the netlist with supply connections, and a top with one
# instance of the block for the view check
$(VIEWS)/sra.raw.lef $(HANDOFF)/sra.pg.v $(VIEWS)/sra_view.v &: $(FINAL).gds flow/abstract.tcl
	@mkdir -p $(VIEWS) $(HANDOFF)
	ODB_FILE=$(FINAL).odb LEF_FILE=$(VIEWS)/sra.raw.lef PG_NETLIST_FILE=$(HANDOFF)/sra.pg.v \
		WRAPPER_FILE=$(VIEWS)/sra_view.v $(PNR) -threads $(VIEW_THREADS) flow/abstract.tcl \
		> $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }

$(HANDOFF)/sra.lef: $(VIEWS)/sra.raw.lef flow/lef_outline.py
	python3 flow/lef_outline.py --lef $< --def $(FINAL).def --out $@

# a mode's constraints for its views: clocks, case analysis and derates, without the drivers, loads,
# uncertainty and port budgets that the chip gives
$(VIEWS)/sra_%_view.sdc: constraints/sra_%.sdc
	@mkdir -p $(@D)
	grep -v -E '^(set_driving_cell|set_load|set_clock_uncertainty|set_input_delay|set_output_delay) ' $< > $@
	! grep -q -E '^[[:space:]]*(set_driving_cell|set_load|set_clock_uncertainty|set_input_delay|set_output_delay)' $@

# one session for each mode and corner
define view_rule
$(HANDOFF)/sra_$(1)_$(2).lib $(VIEWS)/sra_$(1)_$(2).flat.txt &: $(FINAL).gds $(VIEWS)/sra_$(1)_view.sdc \
		flow/views.tcl flow/view_slack.tcl
	@mkdir -p $(HANDOFF) $(VIEWS)
	@test $$(words $$(call view_libs,$(3))) -eq 17 || { echo "the $(3) corner has not 17 Liberty files"; exit 1; }
	VIEW_LIBS='$$(call view_libs,$(3))' ODB_FILE=$(FINAL).odb SPEF_FILE=$(FINAL).spef \
		VIEW_SDC=$(VIEWS)/sra_$(1)_view.sdc VIEW_NAME=sra_$(1)_$(2) LIB_FILE=$(HANDOFF)/sra_$(1)_$(2).lib \
		SLACK_FILE=$(VIEWS)/sra_$(1)_$(2).flat.txt $(PNR) -threads $(VIEW_THREADS) flow/views.tcl \
		> $(VIEWS)/views_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS)/views_$(1)_$(2).log; exit 1; }

$(VIEWS)/sra_$(1)_$(2).view.txt: $(HANDOFF)/sra_$(1)_$(2).lib $(VIEWS)/sra_view.v flow/view_top.tcl flow/view_slack.tcl
	LIB_FILE=$(HANDOFF)/sra_$(1)_$(2).lib WRAPPER_FILE=$(VIEWS)/sra_view.v CLOCK_PERIOD=$(VIEW_PERIOD_$(1)) \
		SLACK_FILE=$$@ $(PNR) -threads $(VIEW_THREADS) flow/view_top.tcl \
		> $(VIEWS)/view_top_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS)/view_top_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call view_rule,$(mode),$(corner),$(shell echo $(corner) | tr a-z A-Z)))))

VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	--case $(mode)_$(corner) $(VIEWS)/sra_$(mode)_$(corner).flat.txt $(VIEWS)/sra_$(mode)_$(corner).view.txt))
VIEW_SLACKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sra_$(mode)_$(corner).view.txt))

check-views: $(HANDOFF)/MANIFEST $(VIEW_SLACKS)
	python3 scripts/view_check.py --tolerance $(VIEW_TOLERANCE) --skip-port clk $(VIEW_CASES) \
		--pending signoff/pending --lef $(HANDOFF)/sra.lef --def $(FINAL).def --netlist $(HANDOFF)/sra.v $(addprefix --lib ,$(VIEW_LIBS))

# The check must fail on a fast view that carries the slow corner's delays, the fault of a view
# written with several corners loaded, on the abstract as written, whose obstructions cover the
# notch and every pin, on every view difference when no pending row names it or its row's bound is
# too small, and on a pending view row that names no difference.
check-views-test: $(HANDOFF)/MANIFEST $(VIEW_SLACKS)
	python3 scripts/view_check.py --tolerance $(VIEW_TOLERANCE) --skip-port clk \
		--case func_ff $(VIEWS)/sra_func_ff.flat.txt $(VIEWS)/sra_func_ss.view.txt > $(VIEWS)/slow_in_fast.log; \
		test $$? -eq 1
	grep -q "^FAIL func_ff: .* differs by" $(VIEWS)/slow_in_fast.log
	python3 scripts/view_check.py --tolerance $(VIEW_TOLERANCE) --lef $(VIEWS)/sra.raw.lef --def $(FINAL).def \
		--netlist $(HANDOFF)/sra.v > $(VIEWS)/raw_lef.log; test $$? -eq 1
	grep -q "reaches outside the die outline" $(VIEWS)/raw_lef.log
	grep -q "is covered by an obstruction on its layer" $(VIEWS)/raw_lef.log
	python3 scripts/view_check.py --tolerance $(VIEW_TOLERANCE) --skip-port clk $(VIEW_CASES) \
		> $(VIEWS)/no_pending.log; test $$? -eq 1
	! grep -q "^PENDING" $(VIEWS)/no_pending.log
	sed -E 's/by at most [0-9.]+ ps/by at most 0.5 ps/' signoff/pending > $(VIEWS)/tight.pending
	grep -q "^view_" $(VIEWS)/tight.pending
	python3 scripts/view_check.py --tolerance $(VIEW_TOLERANCE) --skip-port clk $(VIEW_CASES) \
		--pending $(VIEWS)/tight.pending > $(VIEWS)/tight_pending.log; test $$? -eq 1
	! grep -q "^PENDING" $(VIEWS)/tight_pending.log
	echo "view_func_res_tvalid_setup a row of no difference, by at most 1 ps" > $(VIEWS)/stale.pending
	python3 scripts/view_check.py --tolerance $(VIEW_TOLERANCE) --skip-port clk $(VIEW_CASES) \
		--pending $(VIEWS)/stale.pending > $(VIEWS)/stale_pending.log; test $$? -eq 1
	grep -q "^FAIL pending row view_func_res_tvalid_setup matches no difference" $(VIEWS)/stale_pending.log
	@echo "check-views-test: slow view at the fast corner, obstructed notch, covered pins, unlisted and over-bound differences and a stale row caught"

# nothing of the block may lie in the notch, which the LEF cannot draw
NOTCH = $$(python3 -c "import json; o = json.load(open('$(FLOW)/outline.json')); print(o['notch_x'], o['notch_y'], o['width'], o['height'])")
NOTCH_CHECK = python3 scripts/notch_check.py --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(CHECK_LEFS) --notch $(NOTCH)

.PHONY: check-notch check-notch-test
check-notch: $(FINAL).gds
	$(NOTCH_CHECK) --def $(FINAL).def

# one filler cell moved into the middle of the notch must be found
check-notch-test: $(FINAL).gds
	@mkdir -p $(VIEWS)
	awk -v x=$$(python3 -c "import json; o = json.load(open('$(FLOW)/outline.json')); print(round(500 * (o['notch_x'] + o['width'])))") \
		-v y=$$(python3 -c "import json; o = json.load(open('$(FLOW)/outline.json')); print(round(500 * (o['notch_y'] + o['height'])))") \
		'!moved && / FILLER.* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( " x " " y " )"); moved = 1 } { print }' \
		$(FINAL).def > $(VIEWS)/filler_in_notch.def
	! cmp -s $(FINAL).def $(VIEWS)/filler_in_notch.def
	$(NOTCH_CHECK) --def $(VIEWS)/filler_in_notch.def > $(VIEWS)/filler_in_notch.log; test $$? -eq 1
	grep -q "^notch_check: FAIL" $(VIEWS)/filler_in_notch.log
	@echo "check-notch-test: the filler cell in the notch was caught"

.DEFAULT_GOAL := $(handoff_goal)

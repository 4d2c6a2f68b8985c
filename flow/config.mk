export DESIGN_NAME = sra
export DESIGN_NICKNAME = sra
export PLATFORM = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# netlist and constraints come from the top-level Makefile
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# libraries and corners
export NUM_CORES ?= 4
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# floorplan: the outline comes from outline.py, sized on the netlist
include $(OUTLINE_MK)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62

# routing: M8 and M9 carry only the power mesh
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# no double spacing on the tree: it crowded the inner corner of the L past capacity
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL -apply_ndr none $(PNR_CTS_ARGS)
export HOLD_SLACK_MARGIN = 10
# the hooks of later stages see neither SDC_FILE nor HOLD_SLACK_MARGIN
export SRA_SDC_FILE = $(SDC_FILE)
export SRA_SHIFT_SDC_FILE = $(abspath $(FLOW_DIR)../constraints/sra_shift.sdc)
export SRA_SHIFT_MODE_TCL = $(FLOW_DIR)shift_mode.tcl
# Sign-off's extraction read the fast corner's hold 1.5 ps below the flow's on the routed layout, so
# the route repair aims 2 ps higher to keep about 10 ps at sign-off.
export SRA_HOLD_MARGIN = 12

# global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)route_check.tcl
# Timing is repaired after detailed routing, on extracted parasitics, and not on the global routes:
# the repairs there left gcell edges over capacity.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(PNR_ROUTE_REPAIR)
# settings of the timing repair, read by each stage's repair script
export SRA_REPAIR_SETTINGS = $(PNR_REPAIR_SETTINGS)

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)final_report.tcl

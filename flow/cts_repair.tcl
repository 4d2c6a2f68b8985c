# Port delays count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again. SDC_FILE is not passed to this stage, so the path comes as SRA_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(SRA_SDC_FILE)
source $::env(SRA_REPAIR_SETTINGS)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
sra_stage_report 4_cts

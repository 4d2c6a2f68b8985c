source $::env(SRA_SHIFT_MODE_TCL)

# The extracted parasitics go to each corner by name, since a single read left the fast corner's
# hold a few ps off.
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] stage_report.tcl]
sra_stage_report 6_final

# check_placement stops the run on a fault and prints nothing otherwise
set report $::env(REPORTS_DIR)/6_final_timing.rpt
check_placement -verbose
tee -file $report -append {puts "check_placement: no faults"}

# router markers left at the end of detailed routing
set drc $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file exists $drc] } {
  utl::error FLW 86 "the router wrote no violation report $drc"
}
set stream [open $drc]
set markers [regexp -all -line {^violation type:} [read $stream]]
close $stream
tee -file $report -append [list puts "router violations $markers"]

source [file join [file dirname [info script]] final_integrity.tcl]

# slow corner alone, as sign-off times it, with the constraints as written
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
file delete $report
foreach command {
  {report_tns -digits 3}
  {report_wns -digits 3}
  {report_worst_slack -max -digits 3}
  {report_worst_slack -min -digits 3}
  {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout}
  {report_design_area}
  {puts "begin constraint check"}
  {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
  {puts "end constraint check"}
} {
  tee -file $report -append $command
}

set cells 0
set flops 0
set gates 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match TAPCELL* $name] || [[$inst getMaster] getType] eq "BLOCK" } {
    continue
  }
  incr cells
  if { [string match SDFH* $name] } {
    incr flops
  }
  if { [string match ICG* $name] } {
    incr gates
  }
  if { [string match *_SL $name] } {
    incr fast
  }
}
set summary "cells $cells, scan flops $flops, clock gates $gates, SLVT [format %.1f [expr { 100.0 * $fast / $cells }]]%"
tee -file $report -append [list puts $summary]

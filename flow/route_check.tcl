# Detailed routing starts only from a global route without overflow. The last route of the stage
# writes its report only where gcell edges are over capacity, one entry for each.
if { ![grt::have_routes] } {
  utl::error FLW 81 "global routing left no routes"
}
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set overflow 0
if { [file exists $congestion] } {
  set stream [open $congestion]
  set overflow [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if { $overflow == 0 } {
    utl::error FLW 82 "$congestion holds no entry that can be read"
  }
}
if { $overflow > 0 } {
  utl::error FLW 83 "global routing left $overflow gcell edges over capacity, see $congestion"
}
utl::info FLW 84 "global routing left no gcell edge over capacity"

source [file join [file dirname [info script]] stage_report.tcl]
sra_stage_report 5_1_grt

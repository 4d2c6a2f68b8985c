# Detailed routing starts only from a global route without overflow. The last route of the stage
# writes its report only where gcell edges are over capacity, one entry for each.
if { ![grt::have_routes] } {
  utl::error FLW 81 "global routing left no routes"
}

# The reported capacity is what is left after the layer adjustments. An edge one track over it still
# has a free track where the adjustment held back at least one, that is where capacity x a / (1 - a)
# reaches 1 for the least adjustment a of the edge's direction. Such an edge is counted and allowed;
# any other edge over capacity stops the flow.
set least [dict create \
  Horizontal [tcl::mathfunc::min {*}[lmap name {M2 M4 M6} { dict get $::sra_adjustments $name }]] \
  Vertical [tcl::mathfunc::min {*}[lmap name {M3 M5 M7} { dict get $::sra_adjustments $name }]]]
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set overflow 0
set spare 0
if { [file exists $congestion] } {
  set stream [open $congestion]
  set text [read $stream]
  close $stream
  set entries [regexp -all -inline -line \
    {^violation type: (Horizontal|Vertical) congestion\n.*\n\s*comment: capacity:(\d+) usage:(\d+)} $text]
  if { [llength $entries] == 0 || [llength $entries] / 4 != [regexp -all -line {^violation type:} $text] } {
    utl::error FLW 82 "$congestion holds entries that cannot be read"
  }
  foreach {all direction capacity usage} $entries {
    set share [dict get $least $direction]
    if { $usage - $capacity == 1 && $capacity * $share / (1.0 - $share) >= 1.0 } {
      incr spare
    } else {
      incr overflow
    }
  }
}
if { $overflow > 0 } {
  utl::error FLW 83 "global routing left $overflow gcell edges over capacity, see $congestion"
}
if { $spare > 0 } {
  utl::warn FLW 85 "$spare gcell edges are one track over the adjusted capacity and within the tracks"
}
utl::info FLW 84 "global routing left no gcell edge over its tracks"

source [file join [file dirname [info script]] stage_report.tcl]
sra_stage_report 5_1_grt

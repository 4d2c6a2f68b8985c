# Worst setup and hold slack at every port, in ps, one line a port; "none" where no path is timed.
proc sra_port_slack { file } {
  set lines {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set line [list [get_full_name $port]]
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
        lappend line none
      } else {
        lappend line [format %.2f $slack]
      }
    }
    lappend lines [join $line " "]
  }
  set stream [open $file w]
  puts $stream "port setup_ps hold_ps"
  puts $stream [join [lsort -dictionary $lines] "\n"]
  close $stream
}

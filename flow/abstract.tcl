# LEF abstract of the routed block, its netlist with supply connections, and the netlist of a top that
# holds one instance of the block, for the view check.
# From the environment: ODB_FILE, LEF_FILE, PG_NETLIST_FILE, WRAPPER_FILE.
read_db $::env(ODB_FILE)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
write_verilog -include_pwr_gnd $::env(PG_NETLIST_FILE)

# ports by bus: name -> {direction low high}, or {direction} for a single bit
set buses [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set direction [string tolower [$bterm getIoType]]
  set name [$bterm getName]
  if { [regexp {^(.+)\[([0-9]+)\]$} $name -> base index] } {
    if { [dict exists $buses $base] } {
      lassign [dict get $buses $base] direction low high
      set low [expr { min($low, $index) }]
      set high [expr { max($high, $index) }]
      dict set buses $base [list $direction $low $high]
    } else {
      dict set buses $base [list $direction $index $index]
    }
  } else {
    dict set buses $name [list $direction]
  }
}
set names [lsort -dictionary [dict keys $buses]]
set stream [open $::env(WRAPPER_FILE) w]
puts $stream "// written by flow/abstract.tcl: a top with one instance of the block, for the view check"
puts $stream "module sra_view ([join $names {, }]);"
foreach name $names {
  set entry [dict get $buses $name]
  if { [llength $entry] == 3 } {
    puts $stream "  [lindex $entry 0] \[[lindex $entry 2]:[lindex $entry 1]\] $name;"
  } else {
    puts $stream "  [lindex $entry 0] $name;"
  }
}
puts $stream "  sra u_sra ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $stream "endmodule"
close $stream

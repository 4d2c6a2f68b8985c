# supplies, wiring and macros of the routed block, one count a line for the route gate
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/6_final_timing.rpt

# supply nets in one piece, each reaching every supply pin
set unconnected 0
foreach supply {VDD VSS} {
  if { [catch { check_power_grid -net $supply } result] || !$result } {
    utl::warn FLW 87 "supply net $supply has pins or wires not joined to the grid"
    incr unconnected
  }
}
tee -file $report -append [list puts "unconnected supplies $unconnected"]

# signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { $pins >= 2 && [$net getWire] eq "NULL" } {
    incr unrouted
    if { $unrouted <= 10 } {
      utl::warn FLW 88 "net [$net getName] has $pins pins and no wire"
    }
  }
}
tee -file $report -append [list puts "unrouted nets $unrouted"]

# macros inside the core, fixed, and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set fault ""
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    set fault "is not fixed"
  } elseif { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
             [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    set fault "lies outside the core"
  } else {
    foreach other $macros {
      if { $other eq $inst } {
        continue
      }
      set near [$other getBBox]
      if { [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
           [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax] } {
        set fault "overlaps [$other getName]"
        break
      }
    }
  }
  if { $fault ne "" } {
    utl::warn FLW 89 "macro [$inst getName] $fault"
    incr illegal
  }
}
tee -file $report -append [list puts "macros [llength $macros], illegal $illegal"]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# The platform prices clock wires at 51 ohm/um. The tree's trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# Clock gates go to the middle of the pins they drive, the lowest gates first. Placement had left
# the root gates and their stage gates in a cluster by the descriptor ingress, which drives their
# enables, up to 199 um from the registers they clock.
proc sra_gate_loads { gate } {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc sra_gate_depth { gate } {
  set depth 0
  foreach iterm [sra_gate_loads $gate] {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set depth [expr { max($depth, [sra_gate_depth $inst] + 1) }]
    }
  }
  return $depth
}

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [llength [sra_gate_loads $inst]] > 0 } {
    lappend gates [list [sra_gate_depth $inst] $inst]
  }
}
set moved 0
set distance 0.0
foreach item [lsort -integer -index 0 $gates] {
  set gate [lindex $item 1]
  set xs {}
  set ys {}
  foreach iterm [sra_gate_loads $gate] {
    set box [$iterm getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set box [$gate getBBox]
  set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$box dx] / 2.0) }]
  set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$box dy] / 2.0) }]
  set step [expr { (abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu) }]
  set distance [expr { max($distance, $step) }]
  $gate setLocation $x $y
  incr moved
}
utl::info FLW 73 "moved $moved clock gates to the middle of their loads, the farthest by [format %.1f $distance] um"

source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Every SRAM is clocked through the wrapper's own clock gate, and the tree builder balances each
# macro pin behind its gate with the registers: the pins came within 12 ps of the registers' mean
# latency. Taken off the tree and put back on their gates after it, they came a gate delay late
# (60 ps). The gate is sized up, because an ICGx2 took 100 ps and 200 ps of slew to drive the
# 25 fF clock pin of an SRAM.
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    set net [[$inst findITerm clk] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        [$iterm getInst] swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
      }
    }
  }
}

detailed_placement
check_placement

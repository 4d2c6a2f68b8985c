# scan_en gets a buffer tree of its own, built by splitting its loads by location. The placer's
# repairs had grown one of 20 levels out of buffers and inverter pairs, with slews up to 370 ps
# and 1.7 ns of spread. Case analysis holds scan_en in both modes, so no repair ever saw it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_port [[$block findBTerm scan_en] getNet]
set input_buffer [[lindex [$scan_port getITerms] 0] getInst]
if { [llength [$scan_port getITerms]] != 1 || ![string match BUF* [[$input_buffer getMaster] getName]] } {
  utl::error FLW 69 "scan_en has no input buffer of its own"
}
set scan_source [[$input_buffer findITerm Y] getNet]

proc sra_is_repeater { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match INV* $name] }]
}

# loads of scan_en with their polarity; an inverted load would be a fault in the netlist
set loads {}
set repeaters {}
set queue [list [list $scan_source 0]]
while { [llength $queue] > 0 } {
  set queue [lassign $queue item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [sra_is_repeater $inst] } {
      lappend repeaters $inst
      set flip [string match INV* [[$inst getMaster] getName]]
      lappend queue [list [[$inst findITerm Y] getNet] [expr { $inverted ^ $flip }]]
    } elseif { $inverted } {
      utl::error FLW 70 "scan_en reaches [$inst getName] inverted"
    } else {
      lappend loads $iterm
    }
  }
}

# the old tree goes, and every load hangs on the input buffer until the new tree is built
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_source
}
set old_nets [lmap inst $repeaters { [$inst findITerm Y] getNet }]
foreach inst $repeaters {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 71 "scan_en: removed [llength $repeaters] repeaters, [llength $loads] loads"

proc sra_pin_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# splits {x y iterm} items into groups of about size, halving along the longer side
proc sra_groups { items size } {
  set count [llength $items]
  set parts [expr { ($count + $size - 1) / $size }]
  if { $parts <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set tall [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $wide >= $tall ? 0 : 1 }] $items]
  set cut [expr { round($count * double($parts / 2) / $parts) }]
  return [concat [sra_groups [lrange $sorted 0 $cut-1] $size] [sra_groups [lrange $sorted $cut end] $size]]
}

# One buffer per group at the group's centre, level by level up to the input buffer. The loads in
# the north-west arm and those below it are grouped apart, so that no net of the tree takes the
# crowded inner corner of the L.
source [file join [file dirname [info script]] outline.tcl]
set arm_bottom [expr { round([dict get [sra_outline] notch_y] * $dbu) }]
set items [lmap iterm $loads { concat [sra_pin_location $iterm] [list $iterm] }]
set level 0
set made {}
while { [llength $items] > 4 } {
  set master [[ord::get_db] findMaster [expr { $level == 0 ? "BUFx4f_ASAP7_75t_R" : "BUFx6f_ASAP7_75t_R" }]]
  set size [expr { $level == 0 ? 32 : 4 }]
  set arm {}
  set base {}
  foreach item $items {
    if { [lindex $item 1] > $arm_bottom } {
      lappend arm $item
    } else {
      lappend base $item
    }
  }
  set next {}
  set index 0
  foreach group [concat [sra_groups $arm $size] [sra_groups $base $size]] {
    if { [llength $group] == 0 } {
      continue
    }
    set name "scan_en_tree_${level}_$index"
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set x [expr { round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group])) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $scan_source
    lappend next [list $x $y [$inst findITerm A]]
    lappend made $name
    incr index
  }
  set items $next
  incr level
}
global_connect
utl::info FLW 72 "scan_en: [llength $made] buffers in $level levels"

# Slew and load are repaired with the case analysis lifted, since the repairs skip constant nets.
# The tree is then kept from later repairs.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
set_dont_touch [get_cells [concat [$input_buffer getName] $made]]

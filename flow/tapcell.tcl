# Rows are cut around the macros by their halo, and row pieces narrower than a pin channel are
# dropped, which keeps the channels free of cells. Short rows beside macros can come out of
# tapcell without a tap, so every row is then checked against the tap distance, counting the
# rows above and below, and a tap is added where the nearest one is too far.
set distance 25
set site 0.054
tapcell \
  -distance $distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 6.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set reach [expr { round($distance * $dbu) }]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax]]
}
set rows [lsort -integer -index 2 $rows]

set taps {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $tap_master } {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
}

# a point is covered when a tap centre in its row or a neighbouring one is within reach
proc sra_first_gap { x0 x1 centres reach } {
  set covered $x0
  foreach centre [lsort -integer $centres] {
    if { $centre - $reach > $covered } {
      return $covered
    }
    set covered [expr { max($covered, $centre + $reach) }]
  }
  return [expr { $covered < $x1 ? $covered : "" }]
}

set pitch [expr { round(0.27 * $dbu) }]
set step [expr { round($site * $dbu) }]
set width [$tap_master getWidth]
set added 0
foreach item $rows {
  lassign $item row x0 y x1
  while { 1 } {
    set centres {}
    foreach dy [list [expr { -$pitch }] 0 $pitch] {
      if { [dict exists $taps [expr { $y + $dy }]] } {
        lappend centres {*}[dict get $taps [expr { $y + $dy }]]
      }
    }
    set gap [sra_first_gap $x0 $x1 $centres $reach]
    if { $gap eq "" } {
      break
    }
    set x [expr { min($gap + $reach, $x1) - $width / 2 }]
    set x [expr { $x0 + (($x - $x0) / $step) * $step }]
    set x [expr { min(max($x, $x0), $x1 - $width) }]
    set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    dict lappend taps $y [expr { $x + $width / 2 }]
  }
}
utl::info FLW 50 "added $added taps where rows had none within $distance um"

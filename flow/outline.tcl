proc sra_outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  if { [lindex $points 0] eq [lindex $points end] } {
    set points [lrange $points 0 end-1]
  }
  if { [llength $points] != 6 } {
    utl::error FLW 1 "die outline has [llength $points] corners, the L needs 6"
  }
  set die [$block getDieArea]
  foreach point $points {
    lassign $point x y
    if { $x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] } {
      set inner $point
    }
  }
  if { ![info exists inner] } {
    utl::error FLW 2 "die outline has no inner corner"
  }
  lassign $inner notch_x notch_y
  set core [$block getCoreArea]
  return [dict create \
    width [expr { [$die dx] / double($dbu) }] \
    height [expr { [$die dy] / double($dbu) }] \
    notch_x [expr { $notch_x / double($dbu) }] \
    notch_y [expr { $notch_y / double($dbu) }] \
    margin [expr { ([$core xMin] - [$die xMin]) / double($dbu) }]]
}

proc sra_snap { value grid { mode round } } {
  set ratio [expr { double($value) / $grid }]
  set nudge [dict get {round 0 floor 1e-6 ceil -1e-6} $mode]
  set steps [expr [format {%s(%.9f)} $mode [expr { $ratio + $nudge }]]]
  return [format %.4f [expr { $steps * $grid }]]
}

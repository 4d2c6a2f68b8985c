source [file join [file dirname [info script]] outline.tcl]

# Each macro pair is a mirrored couple, MY on the left and R0 on the right, whose pins face
# each other across one channel; backs face backs. y is kept on a multiple of 2.16 um, which
# puts every M4 pin on a track and every edge on a row boundary.
set channel 6.0

# macros stand 3 um apart back to back: abutting, their M4 supply stripes and obstructions end 20 nm
# apart, which the router flags as M4 spacing at every joint, and a 1 um gap overflowed global routing
set back_gap 3.0
set halo $::env(MACRO_ROWS_HALO_X)
# reach of the soft blockage at each open end of a pin channel
set mouth 6.0
set site 0.054
set pitch_y 2.16

set outline [sra_outline]
dict with outline {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sra_macros { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# the arrangement needs every signal pin on the master's west edge
proc sra_pins_west { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [[$mterm getBBox] xMin] != 0 } {
      return 0
    }
  }
  return 1
}

# Macros whose pins meet the most cells in common, such as the read multiplexers of one bank, make
# a pair. Nets to many macros, such as the write data shared by the whole table, are left out.
proc sra_neighbours { inst } {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 8 } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] ne $inst } {
        lappend cells [[$other getInst] getName]
      }
    }
  }
  return [lsort -unique $cells]
}

proc sra_pairs { insts } {
  set neighbours {}
  foreach inst $insts {
    dict set neighbours $inst [sra_neighbours $inst]
  }
  set candidates {}
  foreach a $insts {
    foreach b [lrange $insts [expr { [lsearch -exact $insts $a] + 1 }] end] {
      set shared 0
      foreach name [dict get $neighbours $a] {
        if { $name in [dict get $neighbours $b] } {
          incr shared
        }
      }
      lappend candidates [list $a $b $shared]
    }
  }
  set pairs {}
  set taken {}
  foreach candidate [lsort -integer -decreasing -index 2 $candidates] {
    lassign $candidate a b
    if { $a ni $taken && $b ni $taken } {
      lappend pairs [list [lsearch -exact $insts $a] $a $b]
      lappend taken $a $b
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lappend ordered [lrange $pair 1 2]
  }
  return $ordered
}

proc sra_place { inst orient x y halo } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if { abs([$box xMin] - round($x * $dbu)) > 0 || abs([$box yMin] - round($y * $dbu)) > 0 } {
    utl::error FLW 40 "[$inst getName] landed at [$box xMin] [$box yMin], not $x $y"
  }
  set keep [expr { round($halo * $dbu) }]
  odb::dbBox_create $inst $keep $keep $keep $keep
}

# soft blockage at an open end of a pin channel, so that placement leaves room for its wires
proc sra_mouth { x1 y1 x2 y2 } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]]
  $blockage setSoft
}

foreach master_name {fakeram7_128x64 fakeram_256x128} {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" || ![sra_pins_west $master] } {
    utl::error FLW 41 "$master_name is missing or has signal pins off its west edge"
  }
}

# vertex table: the north-west arm, two rows of four pairs, top row flush with the north edge
set vertex [sra_pairs [sra_macros fakeram7_128x64]]
if { [llength $vertex] != 8 } {
  utl::error FLW 42 "expected 16 vertex-table macros, found [expr { 2 * [llength $vertex] }]"
}
set master [[ord::get_db] findMaster fakeram7_128x64]
set w [expr { [$master getWidth] / double($dbu) }]
set h [expr { [$master getHeight] / double($dbu) }]
set top [sra_snap [expr { $height - $margin - $h }] $pitch_y floor]
set bottom [sra_snap [expr { $notch_y - $margin }] $pitch_y ceil]
if { $bottom + $h + 2 * $halo > $top } {
  utl::error FLW 43 "the arm is too low for two rows of vertex-table macros"
}
foreach row {0 1} y [list $top $bottom] {
  set x $margin
  foreach pair [lrange $vertex [expr { 4 * $row }] [expr { 4 * $row + 3 }]] {
    lassign $pair left right
    set left_x [sra_snap $x $site ceil]
    set right_x [sra_snap [expr { $left_x + $w + $channel }] $site ceil]
    sra_place $left MY $left_x $y $halo
    sra_place $right R0 $right_x $y $halo
    set x [expr { $right_x + $w + $back_gap }]
    sra_mouth [expr { $left_x + $w }] [expr { $y - $mouth }] $right_x $y
    if { $row == 1 } {
      sra_mouth [expr { $left_x + $w }] [expr { $y + $h }] $right_x [expr { $y + $h + $mouth }]
    }
  }
  if { $x > $notch_x - $margin } {
    utl::error FLW 44 "vertex-table row ends at $x um, past the arm's edge at [expr { $notch_x - $margin }] um"
  }
}

# spill buffer: two pairs flush with the east and south edges, channels open to the north
set spill [sra_pairs [sra_macros fakeram_256x128]]
if { [llength $spill] != 2 } {
  utl::error FLW 45 "expected 4 spill-buffer macros, found [expr { 2 * [llength $spill] }]"
}
set master [[ord::get_db] findMaster fakeram_256x128]
set w [expr { [$master getWidth] / double($dbu) }]
set h [expr { [$master getHeight] / double($dbu) }]
set y [sra_snap $margin $pitch_y ceil]
if { $y + $h + 2 * $halo > $notch_y - $margin } {
  utl::error FLW 46 "the spill buffer does not fit below the notch"
}
set edge [expr { $width - $margin }]
foreach pair $spill {
  lassign $pair left right
  set right_x [sra_snap [expr { $edge - $w }] $site floor]
  set left_x [sra_snap [expr { $right_x - $channel - $w }] $site floor]
  sra_place $right R0 $right_x $y $halo
  sra_place $left MY $left_x $y $halo
  sra_mouth [expr { $left_x + $w }] [expr { $y + $h }] $right_x [expr { $y + $h + $mouth }]
  set edge [expr { $left_x - $back_gap }]
}

# Both input buses turn at the notch's inner corner, and global routing overflowed there by a track
# or two on two netlists (the route reports' congestion at about x 216, y 150). A placement blockage
# around the corner leaves its routing to the wires that pass. It is soft, since the row ends and
# taps of the corner lie under it.
set corner 10.0
sra_mouth [expr { $notch_x - $margin - $corner }] [expr { $notch_y - $margin - $corner }] \
  [expr { $notch_x + $corner }] [expr { $notch_y + $corner }]

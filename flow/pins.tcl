source [file join [file dirname [info script]] outline.tcl]

# Pins are placed one by one on routing tracks, because place_pins cannot hold a group to an
# inner edge of the notch. The shapes lie inside the die with one side on its edge, or set back
# from it by setback um.
proc sra_place_row { names layer_name edge fixed from to { setback 0.0 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [$block findTrackGrid $layer]
  set width [expr { [$layer getWidth] / double($dbu) }]
  set depth [expr { 3.5 * $width }]
  if { $edge in {south north} } {
    set grid [$tracks getGridX]
  } else {
    set grid [$tracks getGridY]
  }
  set count [llength $names]
  set step [expr { ($to - $from) / double($count) }]
  set last -2
  set index 0
  foreach name $names {
    set target [expr { round(($from + ($index + 0.5) * $step) * $dbu) }]
    set track [lsearch -sorted -integer -bisect $grid $target]
    if { $track < $last + 2 } {
      set track [expr { $last + 2 }]
    }
    set last $track
    set along [expr { [lindex $grid $track] / double($dbu) }]
    set inset [expr { $depth / 2 + $setback }]
    switch $edge {
      south { set location [list $along [expr { $fixed + $inset }]] }
      north { set location [list $along [expr { $fixed - $inset }]] }
      west { set location [list [expr { $fixed + $inset }] $along] }
      east { set location [list [expr { $fixed - $inset }] $along] }
    }
    if { $edge in {south north} } {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index
  }
  if { [lindex $grid $last] > round($to * $dbu) } {
    utl::error FLW 10 "[llength $names] pins do not fit on the $edge edge from $from to $to um"
  }
}

proc sra_bus { name } {
  set bits {}
  foreach port [get_ports -quiet $name] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

set outline [sra_outline]
dict with outline {}
set clearance [expr { 2 * $margin }]

# The router takes the notch for an obstruction and flags a short and an end-of-line fault at
# every pin drawn on a notch edge. Pins set back 0.1 um routed clean.
set notch_setback 0.1

# records, on the notch's horizontal inner edge: handshake at the inner corner, then lane by lane
set records [concat [sra_bus rec_tvalid] [sra_bus rec_tready] [sra_bus rec_tlast] [sra_bus rec_tuser*]]
set lane_bits [expr { [llength [sra_bus rec_tdata*]] / 8 }]
set keep_bits [expr { [llength [sra_bus rec_tkeep*]] / 8 }]
for { set lane 0 } { $lane < 8 } { incr lane } {
  for { set bit 0 } { $bit < $lane_bits } { incr bit } {
    lappend records "rec_tdata\[[expr { $lane * $lane_bits + $bit }]\]"
  }
  for { set bit 0 } { $bit < $keep_bits } { incr bit } {
    lappend records "rec_tkeep\[[expr { $lane * $keep_bits + $bit }]\]"
  }
}
sra_place_row $records M5 north $notch_y [expr { $notch_x + $clearance }] [expr { $width - $clearance }] \
  $notch_setback

# descriptors, on the notch's vertical inner edge: handshake nearest the inner corner
set descriptors [concat [sra_bus desc_tvalid] [sra_bus desc_tready] [sra_bus desc_tlast] \
  [sra_bus desc_tuser*] [sra_bus desc_tdata*]]
sra_place_row $descriptors M4 east $notch_x [expr { $notch_y + $clearance }] [expr { $height - $clearance }] \
  $notch_setback

# clock, resets, scan and BIST on the west edge, each chain's ports side by side
set west {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west mbist_start mbist_done mbist_fail scan_en csr_clk_en clk rst_n csr_rst_n
for { set chain 16 } { $chain < 32 } { incr chain } {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
sra_place_row $west M4 west 0 $clearance [expr { $height - $clearance }]

# results and the register interface on the south edge, ordered by the pin placer and kept
# clear of the spill buffer in the south-east corner
set spill [[ord::get_db] findMaster fakeram_256x128]
set spill_width [expr { 4 * [$spill getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) + 2 * 6.0 }]
set south [concat [sra_bus res_*] [sra_bus csr_a*] [sra_bus csr_w*] [sra_bus csr_b*] \
  [sra_bus csr_rdata*] [sra_bus csr_rresp*] [sra_bus csr_rvalid] [sra_bus csr_rready] [sra_bus csr_irq]]
set_io_pin_constraint -pin_names $south -region "bottom:$clearance-[expr { $width - $margin - $spill_width - $clearance }]"
place_pins -hor_layers M4 -ver_layers M5

# every port must now have a shape
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 11 "ports without a pin: [lrange $unplaced 0 9]"
}

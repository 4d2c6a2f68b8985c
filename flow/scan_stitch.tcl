# A first placement gives the flops their places, and the chains are then stitched by
# location. The chains are counted in exactly equal shares of flops, one horizontal band
# each: a chain runs east along the lower half of its band and back west along the upper
# half, so that it starts and ends near its ports on the west edge. SDFH has only QN, so
# each flop inverts the shifted data.
if { ![all_pins_placed] } {
  utl::error FLW 30 "scan stitching needs every pin placed"
}
log_cmd global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set chains 32

proc sra_port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 31 "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc sra_pin_y { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# The first stage of a register chain at an input port, such as a reset synchronizer's, must not
# end a chain: its D comes from an input port and its QN goes to the D of another flop, each
# directly or through one buffer or inverter.
proc sra_through_buffer { net direction } {
  set reached [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    if { ($direction eq "back" && [$iterm isOutputSignal]) || ($direction eq "ahead" && [$iterm isInputSignal]) } {
      foreach other [$inst getITerms] {
        if { [$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}
             && [$other isOutputSignal] == ($direction eq "ahead") } {
          lappend reached [$other getNet]
        }
      }
    }
  }
  return $reached
}

proc sra_first_stage { inst } {
  set d [[$inst findITerm D] getNet]
  set qn [[$inst findITerm QN] getNet]
  if { $d eq "NULL" || $qn eq "NULL" } {
    return 0
  }
  set from_port 0
  foreach net [sra_through_buffer $d back] {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set from_port 1
      }
    }
  }
  if { !$from_port } {
    return 0
  }
  foreach net [sra_through_buffer $qn ahead] {
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        return 1
      }
    }
  }
  return 0
}

# the tie and buffers that drove a scan output go once they drive nothing
proc sra_prune { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB|TIE)} [[$driver getMaster] getName]] } {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if { $total < $chains } {
  utl::error FLW 32 "$total scan flops for $chains chains"
}

set order {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  lappend order [list $chain [expr { [sra_pin_y "scan_in\[$chain\]"] + [sra_pin_y "scan_out\[$chain\]"] }]]
}
set order [lsort -real -index 1 $order]

set flops [lsort -integer -index 2 $flops]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set first 0
for { set band 0 } { $band < $chains } { incr band } {
  set chain [lindex $order $band 0]
  set length [expr { $total / $chains + ($band < $total % $chains) }]
  set members [lrange $flops $first [expr { $first + $length - 1 }]]
  incr first $length

  set half [expr { $length / 2 }]
  set east [lsort -integer -index 1 [lrange $members 0 [expr { $half - 1 }]]]
  set west [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set path {}
  foreach item [concat $east $west] {
    lappend path [lindex $item 0]
  }

  for { set last [expr { $length - 1 }] } { $last >= 0 } { incr last -1 } {
    if { ![sra_first_stage [lindex $path $last]] } {
      break
    }
  }
  if { $last < 0 } {
    utl::error FLW 33 "chain $chain holds only first stages of port registers"
  }
  set path [concat [lreplace $path $last $last] [list [lindex $path $last]]]

  set source [sra_port_net "scan_in\[$chain\]"]
  foreach inst $path {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if { $source eq "NULL" } {
      set source [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $source
    }
  }

  # scan_out is tied low before stitching: the last flop takes it over
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if { $old ne "NULL" } {
    $bterm disconnect
    sra_prune $old
  }
  $bterm connect $source

  puts $report "chain $chain length $length [expr { $length % 2 ? {inverts} : {keeps polarity} }]"
  foreach inst $path {
    puts $report "  [$inst getName]"
  }
}
close $report
utl::info FLW 34 "stitched $total scan flops into $chains chains of [expr { $total / $chains }] to [expr { ($total + $chains - 1) / $chains }]"

# buffer_ports skips scan_en, which case analysis holds in both modes, so it gets its own input
# buffer by the pin; dont_touch keeps it through the placer's buffer removal
set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set location [list [expr { [$box xMax] / double($dbu) + 5.0 }] [expr { [$box yMin] / double($dbu) }]]
set buffer [insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_en_input -net_name scan_en_buffered -location $location]
set_dont_touch $buffer


# the route's congestion reports are written only where it overflows, so old ones must go
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]

# Global routing capacity by layer. M2 loses most to pin access and the rails. The upper layers
# carry the long nets across the SRAM rows, where the macros block M1 to M4. With the stock 0.25 on
# every layer 119 gcell edges overflowed, 89 of them on M7 over the vertex table.
set ::sra_adjustments {M2 0.35 M3 0.25 M4 0.1 M5 0.15 M6 0.1 M7 0.05}
dict for {name share} $::sra_adjustments {
  set_global_routing_layer_adjustment $name $share
}

# The gcells along the notch's horizontal edge hold only a sliver of die below a 0.57 um gcell
# (0.21 um on this outline), and the global router filled the few horizontal tracks of that sliver
# past capacity at the inner corner. The sliver lies outside the core, so it is closed to the
# horizontal layers. The record pins on M5 still reach down through it.
set gcell 0.57
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] outline.tcl]
set outline [sra_outline]
set notch_y [dict get $outline notch_y]
set sliver_bottom [expr { floor($notch_y / $gcell) * $gcell }]
foreach name {M2 M4 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
    [expr { round([dict get $outline notch_x] * $dbu) }] [expr { round($sliver_bottom * $dbu) }] \
    [[$block getDieArea] xMax] [expr { round($notch_y * $dbu) }]
}


# Eight port tiles around the spine

# Each port's column, row and orientation. Every orientation turns the tile's network pins,
# which sit at the east end of its own bottom edge, towards the spine and mid-strip.
set tile_slots {
  0 {0 north R0}
  1 {1 north R0}
  2 {2 north MY}
  3 {3 north MY}
  4 {0 south MX}
  5 {1 south MX}
  6 {2 south R180}
  7 {3 south R180}
}

set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "port_tile"} {
    continue
  }
  if {![regexp {g_port\\?\[(\d+)\\?\]} [$inst getName] -> port]} {
    error "tiles: [$inst getName] has no port number"
  }
  dict set tiles $port $inst
}
if {[dict size $tiles] != 8} {
  error "tiles: found [dict size $tiles] port tiles, expected 8"
}

foreach port [lsort -integer [dict keys $tiles]] {
  set inst [dict get $tiles $port]
  lassign [dict get $tile_slots $port] column row orientation
  set x [expr {$tile_x0 + $column * $tile_step}]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "tile %d  %-22s %-5s at (%.3f, %.3f)" $port [$inst getName] $orientation $x $y]
}

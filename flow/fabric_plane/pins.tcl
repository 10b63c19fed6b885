# Top ports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stream ports on the outer edge, each right over its tile pin
foreach port [lsort -integer [dict keys $tiles]] {
  set inst [dict get $tiles $port]
  set edge_y [expr {[lindex [dict get $tile_slots $port] 1] eq "north" ? $die_height : 0.0}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(ingress|egress)_(.*)$} $pin -> stream rest]} {
      continue
    }
    set name "${stream}${port}_$rest"
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: no top port $name for [$inst getName]/$pin"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer M3 -location [list $x $edge_y] -pin_size {0.018 0.4} \
      -force_to_die_boundary
  }
}

# West edge: the clock at the spine band's middle, so that its trunk runs along the spine,
# reset and scan around it, and the AHB port spread over the rest of the edge
set west_ports {}
foreach pattern {ahb_* rst_n scan_*} {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend west_ports [$bterm getName]
    }
  }
}
set west_ports [lsort -dictionary $west_ports]
set spine_middle [expr {($spine_y0 + $spine_y1) / 2.0}]
place_pin -pin_name clk -layer M4 -location [list 0 $spine_middle] -pin_size {0.4 0.024} \
  -force_to_die_boundary

set count [llength $west_ports]
set pitch [expr {($die_height - 2.0 * $edge_band) / ($count + 1)}]
set y [expr {$edge_band + $pitch}]
foreach name $west_ports {
  if {abs($y - $spine_middle) < $pitch} {
    set y [expr {$y + $pitch}]
  }
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.4 0.024} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports left unplaced, such as [lindex $unplaced 0]"
}

# Placement guides: the network at mid-strip, each port's stations halfway between its tile's
# network pins and the network, and the AHB slave with the reset synchronizer in the west band

proc guide {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "guide %-12s %5d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $insts] {*}$box]
}

proc cells_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Flops are counted at the size of their scan twins, which replace them before placement
proc cell_area {insts} {
  set db [ord::get_db]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[123]_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
      set master [$db findMaster SDFH$suffix]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Network: as wide as the spine band needs for 50% density at mid-strip. The last config
# request station drives all eight tiles, so it sits with the network at mid-strip.
set request_last 0
foreach inst [cells_matching "g_request_station*"] {
  regexp {g_request_station\\?\[(\d+)} [$inst getName] -> index
  set request_last [expr {max($request_last, $index)}]
}
set network [concat [cells_matching "u_network*"] [cells_matching "g_request_station?$request_last?*"]]
set network_width [expr {max(20.0, [cell_area $network] / (0.5 * ($spine_y1 - $spine_y0)))}]
guide network [list [expr {$mid_x - $network_width / 2}] $spine_y0 [expr {$mid_x + $network_width / 2}] $spine_y1] $network

# Stations of each port, on its own tile's side of the band. Those of the inner tiles fall
# inside the network's guide and are left to the placer there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set station_width 24.0
set spine_middle [expr {($spine_y0 + $spine_y1) / 2.0}]
foreach port [lsort -integer [dict keys $tiles]] {
  set box [[[dict get $tiles $port] findITerm reserve_valid] getBBox]
  set pins_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set x [expr {($pins_x + $mid_x) / 2.0}]
  if {[lindex [dict get $tile_slots $port] 1] eq "north"} {
    set rows [list $spine_middle $spine_y1]
  } else {
    set rows [list $spine_y0 $spine_middle]
  }
  if {abs($x - $mid_x) < ($network_width + $station_width) / 2} {
    continue
  }
  set stations [cells_matching "g_port?$port?.g_*_station*"]
  guide station_$port [list [expr {$x - $station_width / 2}] [lindex $rows 0] [expr {$x + $station_width / 2}] [lindex $rows 1]] $stations
}

# Earlier config request stations evenly between the west band and mid-strip
for {set index 0} {$index < $request_last} {incr index} {
  set x [expr {$tile_x0 + ($mid_x - $network_width / 2 - $tile_x0) * ($index + 1) / ($request_last + 1)}]
  guide request_$index [list [expr {$x - $station_width / 2}] $spine_y0 [expr {$x + $station_width / 2}] $spine_y1] \
    [cells_matching "g_request_station?$index?*"]
}

# AHB slave and reset synchronizer in the west band
set west [concat [cells_matching "u_ahb_slave*"] [cells_matching "u_reset_synchronizer*"]]
guide west [list 0 $south_y $tile_x0 [expr {$north_y + $tile_height}]] $west

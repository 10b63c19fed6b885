# Fabric plane placement

source flow/fabric_plane/setup.tcl

read_db $build/floorplan.odb
read_sdc_checked $::env(FABRIC_PLANE_SDC)
source flow/common/wire_rc.tcl
source $build/floorplan_geometry.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
check_endpoints

# Scan flops
source flow/fabric_plane/tiles.tcl
source flow/fabric_plane/scan.tcl
swap_scan_flops

# First placement, to find where the flops sit, then the chains by location
global_placement -density 0.6 -pad_left 1 -pad_right 1

# Spare islands
# Two staggered rows along the spine band, closer at mid-strip, three up the west band and a
# small island beside each stream port's buffer group in the edge bands. The rows keep 5 um
# from the band's edges and clear of the middle line, where the clock structure stands, and
# an island that would fall in a station's guide moves past its end.
source flow/common/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set network_box [lindex [[$block findRegion network] getBoundaries] 0]
set network_x0 [expr {[$network_box xMin] / double($dbu)}]
set network_x1 [expr {[$network_box xMax] / double($dbu)}]
set station_spans {}
foreach region [$block getRegions] {
  if {![regexp {^(station|request)_} [$region getName]]} continue
  set box [lindex [$region getBoundaries] 0]
  lappend station_spans [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
proc clear_of_stations {x y spans} {
  foreach span $spans {
    lassign $span x0 y0 x1 y1
    if {$y > $y0 && $y < $y1 && $x > $x0 - 4.0 && $x < $x1 + 4.0} {
      return [expr {$x - $x0 < $x1 - $x ? $x0 - 4.0 : $x1 + 4.0}]
    }
  }
  return $x
}
set islands {}
set spine_end $die_width
foreach {row y shift} [list south [expr {$spine_y0 + 5.0}] 0.25 north [expr {$spine_y1 - 5.0}] 0.75] {
  foreach {x0 x1 pitch} [list $tile_x0 $network_x0 $spare_pitch $network_x0 $network_x1 $spare_network_pitch \
                             $network_x1 $spine_end $spare_pitch] {
    set count [expr {max(1, int(round(($x1 - $x0) / $pitch)))}]
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$x0 + ($index + $shift) * ($x1 - $x0) / $count}]
      if {abs($x - $mid_x) < 6.0} {
        set x [expr {$mid_x + ($x < $mid_x ? -6.0 : 6.0)}]
      }
      lappend islands [list [clear_of_stations $x $y $station_spans] $y]
    }
  }
}
foreach y {35.0 72.5 130.0} {
  lappend islands [list [expr {$tile_x0 / 2}] $y]
}
set plan {}
foreach place [lsort -real -index 0 $islands] {
  lappend plan [format i%02d [expr {[llength $plan] / 4}]] island {*}$place
}
foreach port [lsort -integer [dict keys $tiles]] {
  set y [expr {[lindex [dict get $tile_slots $port] 1] eq "north" ? $die_height - $south_y / 2 : $south_y / 2}]
  foreach stream {ingress egress} suffix {in out} {
    set xs [lmap bterm [$block getBTerms] {
      if {![string match "${stream}${port}_*" [$bterm getName]]} continue
      lindex [$bterm getFirstPinLocation] 1
    }]
    lappend plan e$port$suffix edge [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] $y
  }
}
insert_spares $plan clk scan_en $build/spare_plan.csv

stitch_scan_chains $tiles $tile_slots
check_endpoints

# Placement again with the chains, timing and routability, then port buffers and electrical
# repair. Without the routability pass, global routing overflowed by a track in the columns
# of the band's M5 straps and at the network guide's edges.
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1 -incremental
estimate_parasitics -placement
buffer_ports

# Slew and load keep a margin here, because repair_design is not run again on the routes
repair_design -slew_margin 20 -cap_margin 10
repair_tie_fanout -separation 1 $tie_low
repair_tie_fanout -separation 1 $tie_high

# Long buses: the tile-to-network wires are the worst, so setup is repaired here already
repair_timing -setup -setup_margin 0
release_strays
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies
check_endpoints

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v

# Reports: slack, the ten worst paths and the density at mid-strip
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(g_port\[\d+\])} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return port
}

proc pin_xy {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [sta::sta_to_db_port [$pin port]]
    lassign [$bterm getFirstPinLocation] found x y
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

source flow/common/reports.tcl
report_placed_timing $reports place

# The ten worst ends with their depth, wire length and unit
set summary [open $reports/place_paths.txt w]
puts $summary [format "failing ends %d" [sta::endpoint_violation_count max]]
puts $summary [format "%-8s %-44s %-44s %5s %8s %-12s %-12s" slack_ps start end depth wire_um start_unit end_unit]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set pins [lreverse [[$path_end path] pins]]
  set launch [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name [get_property $path_end startpoint]]]
  set pins [lrange $pins [expr {max(0, $launch)}] end]
  set start [lindex $pins 0]
  set end [lindex $pins end]
  set depth 0
  set wire 0.0
  set previous ""
  foreach pin $pins {
    if {$previous ne "" && [$pin is_driver] == 0 && [$previous is_driver]} {
      lassign [pin_xy $previous] x0 y0
      lassign [pin_xy $pin] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      incr depth
    }
    set previous $pin
  }
  puts $summary [format "%-8.1f %-44s %-44s %5d %8.1f %-12s %-12s" [sta::time_sta_ui [$path_end slack]] \
    [get_full_name $start] [get_full_name $end] [expr {$depth - 1}] $wire \
    [unit_of [get_full_name $start]] [unit_of [get_full_name $end]]]
}

set network_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] eq "network"} {
    set master [$inst getMaster]
    set network_area [expr {$network_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set region [[ord::get_db_block] findRegion network]
set box [lindex [$region getBoundaries] 0]
set box_area [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
puts $summary [format "mid-strip density %.1f%% (network cells %.0f um2 in %.0f um2)" \
  [expr {100.0 * $network_area / $box_area}] $network_area $box_area]
close $summary

report_failing_paths -format tsv -max_count 40 -file $reports/place_failing.tsv

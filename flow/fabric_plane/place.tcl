# Fabric plane placement

source flow/fabric_plane/setup.tcl

read_db $build/floorplan.odb
read_sdc_checked $::env(FABRIC_PLANE_SDC)
source $::env(KIT_RC)
source $build/floorplan_geometry.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
check_endpoints

# Scan flops
source flow/fabric_plane/tiles.tcl
source flow/fabric_plane/scan.tcl
swap_scan_flops

# First placement, to find where the flops sit, then the chains by location
global_placement -density 0.6 -pad_left 1 -pad_right 1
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

# Fabric plane: global route, repair on the routes, antennas and detailed route

source flow/common/checks.tcl
set build $::env(FABRIC_PLANE_DIR)
set reports $build/reports
file mkdir $reports

define_corners slow fast
foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(SRAM_LIBS) $::env(FABRIC_PLANE_TILE_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(KIT_FAST_LIBS) $::env(SRAM_LIBS) $::env(FABRIC_PLANE_TILE_FAST_LIB)] {
  read_liberty -corner fast $lib
}
read_db $build/cts.odb
set_dont_use $::env(FABRIC_PLANE_DONT_USE)
set ::clock_tree_built 1
read_sdc_checked $::env(FABRIC_PLANE_SDC)
set_propagated_clock [all_clocks]
source flow/common/wire_rc.tcl
source $build/floorplan_geometry.tcl
source flow/fabric_plane/tiles.tcl
source flow/common/reports.tcl

# Layers
# Signals stay on M2 to M7 and leave M8 and M9 to the power mesh. Over the tiles only M6 and
# M7 are free, which carry the long buses.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set estimate_settings {source flow/common/wire_rc.tcl; set_wire_rc -clock -layer M5}
set_global_routing_layer_adjustment M2-M7 0.2

# Global route
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose
estimate_global_routes $build $estimate_settings
read_sdc_checked $::env(FABRIC_PLANE_SDC)
report_placed_timing $reports groute_before_repair

# Structure trims
unset_dont_touch [get_cells -quiet {clock_branch_* clock_stem_*}]
global_route -start_incremental
tune_clock_structure
detailed_placement
global_route -end_incremental
estimate_global_routes $build $estimate_settings
set_dont_touch [get_cells -quiet {clock_branch_* clock_stem_*}]

# Padding again
# The routed wires move the clusters by up to 20 ps against the placement's estimate, so
# the tree is evened out once more on the global routes.
report_clock_balance $reports/groute_balance_before_padding.rpt
unset_dont_touch [get_cells -quiet {clkbuf_* clock_pad* clock_trunk_*}]
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  pad_clock_round
  group_clock_buffers
  detailed_placement
  global_route -end_incremental
  estimate_global_routes $build $estimate_settings
}
set_dont_touch [get_cells -quiet {clkbuf_* clock_pad* clock_trunk_*}]

# Structure trims again
# Sizes alone cannot always bring a region to its aim before padding: the east stem's
# BUFx4 was its slowest size at its light load, and its region stood 7.3 ps early. The
# padding then left it 4 ps late, which the ECO trimmed on the routed wires by a whole size
# (6 ps at FF, 11 ps at SS), after global routing. The structure is trimmed once more on
# the padded tree, as the ECO does.
unset_dont_touch [get_cells -quiet {clock_branch_* clock_stem_*}]
global_route -start_incremental
tune_clock_structure
detailed_placement
global_route -end_incremental
estimate_global_routes $build $estimate_settings
set_dont_touch [get_cells -quiet {clock_branch_* clock_stem_*}]
read_sdc_checked $::env(FABRIC_PLANE_SDC)

# Repair on the global routes, setup at SS and hold at SS and FF
# No repair_design here: on global routes it buffered some 15,000 nets over the tiles for
# sharper edges that no limit asks for, and doubled the clock latency.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_last_gasp
repair_timing -hold -hold_margin 8
release_strays
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt
estimate_global_routes $build $estimate_settings
report_placed_timing $reports groute
report_clock_balance $reports/groute_balance.rpt
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -digits 1 > $reports/groute_$corner.rpt
}

# Antennas
set antenna_faults [check_antennas]
if {$antenna_faults > 0} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_antennas
}
write_db $build/groute.odb

# Structure spacing
# The extraction rules give M6 and M7 wires no coupling beyond 0.288 um. At the least spacing
# the structure's 116 um runs took 0 to 16 fF of coupling from long buses and from each
# other, which set the tile pins up to 12 ps apart at FF and which the estimate on the global
# routes cannot foresee. The detailed route keeps every other net 0.32 um (ten times the
# layer's spacing) from them, twice what global routing reserves (clock.tcl).
set block [ord::get_db_block]
foreach rule_name {clock_trunk clock_branch} {
  set widened {}
  foreach layer_rule [[$block findNonDefaultRule $rule_name] getLayerRules] {
    set layer [$layer_rule getLayer]
    if {[$layer getName] in {M6 M7}} {
      $layer_rule setSpacing [expr {10 * [$layer getSpacing]}]
      lappend widened [$layer getName]
    }
  }
  if {[llength $widened] == 0} {
    error "structure spacing: the rule $rule_name has no M6 or M7 layer rule"
  }
}

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antenna_faults [check_antennas]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna faults after detailed routing"
}

# Fill
# Plain fillers only: decaps placed after routing could break spacing to the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_built_endpoints
check_trunk_line

write_db $build/route.odb
write_def $build/route.def

# Timing on extracted wires
extract_wires $build/route.spef
read_sdc_checked $::env(FABRIC_PLANE_SDC)
report_placed_timing $reports route
report_clock_balance $reports/route_balance.rpt
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -digits 1 > $reports/route_$corner.rpt
}
report_clock_skew -digits 1 > $reports/route_skew.rpt

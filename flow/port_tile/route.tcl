# Port tile: global route, repair on the routes, detailed route and fill

source flow/port_tile/setup.tcl

define_corners slow fast
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(SRAM_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(KIT_FAST_LIBS) $::env(SRAM_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
file mkdir $build_dir/reports

# Layers
# Signals use M2 to M5, with M1 only inside the cells' pins. The clock
# stays on M4 and M5, where the tree's estimate put it.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_wire_rc -clock -layer M5
set estimate_settings {source flow/common/wire_rc.tcl; set_wire_rc -clock -layer M5}
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Global route
global_route -congestion_report_file $build_dir/reports/congestion.rpt -congestion_iterations 100 -verbose
estimate_global_routes $build_dir $estimate_settings
source flow/common/reports.tcl
report_placed_timing $build_dir/reports groute_before_repair

# Repair on the global routes
set setup_margin 5
set hold_margin 8
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_after_repair.rpt
estimate_global_routes $build_dir $estimate_settings
report_placed_timing $build_dir/reports groute
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -digits 1 > $build_dir/reports/groute_$corner.rpt
}

# Antennas
# The kit's LEF carries no antenna rules, so this normally finds nothing.
set antenna_faults [check_antennas]
if {$antenna_faults > 0} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_antennas
}
write_db $build_dir/groute.odb

# Detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set antenna_faults [check_antennas]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna faults after detailed routing"
}

# Fill
# Plain fillers only: decaps placed after routing could break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $build_dir/route.odb
write_def $build_dir/route.def

# Timing on extracted wires
extract_wires $build_dir/route.spef
report_placed_timing $build_dir/reports route
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -digits 1 > $build_dir/reports/route_$corner.rpt
}
report_clock_skew -digits 1 > $build_dir/reports/route_skew.rpt
report_clock_latency -digits 1 >> $build_dir/reports/route_skew.rpt

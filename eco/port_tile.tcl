# Port tile: functional ECO on release 1.0's routed tile

source flow/port_tile/setup.tcl
source flow/port_tile/scan.tcl
source eco/apply_patch.tcl
set eco_dir $::env(ECO_DIR)
set start_dir $build_dir
file mkdir $eco_dir/reports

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
read_db $start_dir/final.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
source flow/common/reports.tcl

# Patch, repair and route, held to the release's own repair margins
# (flow/port_tile/route.tcl: setup 5 ps, hold 8 ps)
eco_run $start_dir $eco_dir 5.0 8 $min_routing_layer $max_routing_layer
eco_write_gds $design $eco_dir [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(SRAM_LEFS)] {}

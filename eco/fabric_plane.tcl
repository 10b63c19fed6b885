# Fabric plane: functional ECO on release 1.0's routed top

source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/fabric_plane/scan.tcl
source eco/apply_patch.tcl
set start_dir $::env(FABRIC_PLANE_DIR)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports

define_corners slow fast
foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(SRAM_LIBS) $::env(ECO_TILE_SLOW_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(KIT_FAST_LIBS) $::env(SRAM_LIBS) $::env(ECO_TILE_FAST_LIB)] {
  read_liberty -corner fast $lib
}
read_db $start_dir/final.odb
set_dont_use $::env(FABRIC_PLANE_DONT_USE)
set ::clock_tree_built 1
read_sdc_checked $::env(FABRIC_PLANE_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_RC)
source $start_dir/floorplan_geometry.tcl
source flow/fabric_plane/tiles.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Patch, repair and route, held to the release's own ECO targets
# (flow/fabric_plane/eco.tcl: setup 12 ps, hold 10 ps)
eco_run $start_dir $eco_dir 12.0 10 M2 M7
eco_write_gds fabric_plane $eco_dir [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(FABRIC_PLANE_TILE_LEF)] \
  [list $::env(ECO_TILE_GDS)]

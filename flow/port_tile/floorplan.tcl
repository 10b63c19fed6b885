# Port tile: outline, macros, power, pins and scan flops

source flow/port_tile/setup.tcl
load_kit
read_verilog $build_dir/synth/synth.v
link_design $design
load_constraints
check_endpoints

# Outline
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

source flow/port_tile/macros.tcl
source flow/port_tile/power.tcl
source flow/port_tile/pins.tcl

source flow/port_tile/scan.tcl
swap_scan_flops

check_macros
check_supplies -floorplanning

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def

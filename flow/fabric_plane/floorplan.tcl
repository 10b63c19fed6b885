# Fabric plane floorplan

source flow/fabric_plane/setup.tcl

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(FABRIC_PLANE_TILE_LEF)

read_verilog $build/synth/synth.v
link_design fabric_plane
read_sdc_checked $::env(FABRIC_PLANE_SDC)
source flow/common/wire_rc.tcl

# Grids: x on the site and M5 track pitch together, y on the row height
set x_grid 0.432
set y_grid 0.27
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Outline from the tile's own size
set tile_master [[ord::get_db] findMaster port_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

set tile_x0 [snap_up $west_band $x_grid]
set tile_step [snap_up [expr {$tile_width + [snap_down $channel $x_grid]}] $x_grid]
if {$tile_step - $tile_width > $channel} {
  set tile_step [snap_down [expr {$tile_width + $channel}] $x_grid]
}
set die_width [snap_up [expr {$tile_x0 + 3 * $tile_step + $tile_width + $edge_band}] $x_grid]

set south_y [snap_up $edge_band $y_grid]
set spine_y0 [snap_up [expr {$south_y + $tile_height}] $y_grid]
set north_y [snap_up [expr {$spine_y0 + $spine_band}] $y_grid]
set spine_y1 $north_y
set die_height [snap_up [expr {$north_y + $tile_height + $edge_band}] $y_grid]
set mid_x [expr {$tile_x0 + 2 * $tile_step - ($tile_step - $tile_width) / 2.0}]

puts [format "die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, spine band %.3f to %.3f um" \
  $die_width $die_height $tile_width $tile_height [expr {$tile_step - $tile_width}] $spine_y0 $spine_y1]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/fabric_plane/tiles.tcl

# Taps, with rows cut around the tiles
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.0 -halo_width_y 0.54

source flow/fabric_plane/pins.tcl
source flow/fabric_plane/power.tcl
source flow/fabric_plane/stations.tcl

# Geometry for the later stages
set geometry [open $build/floorplan_geometry.tcl w]
foreach name {die_width die_height tile_width tile_height tile_x0 tile_step south_y north_y spine_y0 spine_y1 mid_x} {
  puts $geometry [list set $name [set $name]]
}
close $geometry

check_macros
check_supplies
report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def

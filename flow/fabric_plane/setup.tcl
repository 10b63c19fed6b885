# Fabric plane: views and settings shared by every stage

source flow/common/checks.tcl

set build $::env(FABRIC_PLANE_DIR)
set reports $build/reports
file mkdir $reports

# Timing views, slow corner
foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(SRAM_LIBS) $::env(FABRIC_PLANE_TILE_LIB)] {
  read_liberty $lib
}
set_dont_use $::env(FABRIC_PLANE_DONT_USE)

# Tap, tie and buffer cells
# The tiles' own tap, since the well check counts only tap masters placed at this level
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_L/H
set tie_low TIELOx1_ASAP7_75t_L/L

# Layers: the tiles own M1 to M5, the top routes signals up to M7 and keeps M8 and M9 for power
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan bands around the tiles, in microns
set west_band 12.0
set edge_band 3.0
# About 1,400 nets cross mid-strip east and west. With a 26 um spine band, global routing
# overflowed there by up to a fifth of the horizontal tracks, so the band is 30 um deep.
set spine_band 30.0
set channel 10.0

# Spare islands along the spine band, in microns apart; 40 um of reach needs 72 or less
set spare_pitch 72.0
set spare_network_pitch 48.0

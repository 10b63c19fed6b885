# Port tile: taps and power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Taps. Row pieces beside a macro that are too short for a tap are removed,
# so no cell can land out of a tap's reach.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_min_channel
global_connect

# M1 and M2 rails and M5 straps, which are the tile's supply pins. The rails
# stop at the SRAMs' halos, so a row piece beside an SRAM is fed from one side
# only; with straps 5.4 um apart its last cells hung on up to 5 um of M1 rail,
# and a leaf clock buffer there set the worst drop. M2 rails over the M1 rails
# and straps 2.7 um apart cut that path by more than half.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset 0.3 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $supply_pin_layer]

# The straps cross the SRAMs and land on their M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid sram -layers [list M4 $supply_pin_layer]

pdngen

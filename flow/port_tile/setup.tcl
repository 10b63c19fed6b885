# Port tile: settings and design load for every layout step

set design port_tile
set build_dir build/port_tile
set flow_sdc constraints/port_tile.sdc

# Outline (um): the frozen netlist's cells, SRAMs and taps fill 53% of the
# core (219.258 x 62.1 um, 230 rows), in a die of 221.418 x 64.26 um. Half
# the die width lies on an M3 track (0.009 + n x 0.036 um), so the clock pin
# sits on a track at the middle of the bottom edge. See the specification,
# Tile outline.
set die_width 221.418
set die_height 64.26
set core_margin 1.08
set utilization_target 53
set utilization_tolerance 0.5

# Macros, each found by instance pattern and placed flush with the core top.
# Each entry is: pattern, west edge of the macro (um from the core's west
# edge, "east" for flush east), orientation. SRAM pins sit on the macro's
# west edge in R0, so MY turns them east.
set macro_halo 1.0
set macros {
  {*input_queue*bank*0* 0.0 MY}
  {*input_queue*bank*1* 36.72 R0}
  {*group_table* 53.44 MY}
  {*output_queue*bank*0* 92.478 MY}
  {*output_queue*bank*1* 139.164 R0}
  {*output_queue*bank*2* 155.884 MY}
  {*output_queue*bank*3* east R0}
}
set macro_orientations {R0 MY}
set macro_min_channel 14.0

# Pins: stream ports on the top edge, network, config, reset and scan on the bottom
set pin_layer M3
set ingress_pins {ingress_*}
set egress_pins {egress_*}
set network_pins {slot_start reserve_* acknowledge_* uplink_data* lane_data* lane_ready*}
set config_pins {config_*}
set control_pins {rst_n scan_*}
set ingress_span {0.0 55.0}
set egress_span {92.5 221.418}
set network_span {140.2 219.8}
set control_span {113.4 133.4}

# Layers and power
set min_routing_layer M2
set max_routing_layer M5
set supply_pin_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
set tap_distance 20
set tap_cell TAPCELL_ASAP7_75t_R

# Scan
set scan_chains 2
set scan_enable scan_en

# Spares: islands about 27 um apart; a macro channel narrower than 8 um gets none
set spare_pitch 27.4
set spare_channel_min 8.0

# Placement
set place_density 0.60
set hold_room_per_input 5

# Kit and design load, used by every step
source flow/common/checks.tcl

proc load_kit {} {
  read_lef $::env(KIT_TECH_LEF)
  foreach lef [concat $::env(KIT_CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(KIT_SLOW_LIBS) $::env(SRAM_LIBS)] {
    read_liberty $lib
  }
}

proc load_constraints {} {
  read_sdc_checked $::flow_sdc
  source flow/common/wire_rc.tcl
  set_dont_use $::env(KIT_DONT_USE)
}

# Port tile: pin sides and spans

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_property $port name]
    }
  }
  return $names
}

# Stream pins sit over the channels between the SRAMs they feed, never over
# a macro, so their wires can drop straight into the logic.
set top_exclusions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend top_exclusions -exclude top:[expr {[$box xMin] / double($dbu) - 1.0}]-[expr {[$box xMax] / double($dbu) + 1.0}]
  }
}
set_io_pin_constraint -pin_names [port_names $ingress_pins] -region top:[join $ingress_span -]
set_io_pin_constraint -pin_names [port_names $egress_pins] -region top:[join $egress_span -]
set_io_pin_constraint -pin_names [port_names [concat $network_pins $config_pins]] -region bottom:[join $network_span -]
set_io_pin_constraint -pin_names [port_names $control_pins] -region bottom:[join $control_span -]

# The clock pin stays at the middle of the bottom edge, so mirroring the
# tile about its vertical axis leaves it in place.
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers $pin_layer {*}$top_exclusions

rtl/fabric_pkg.sv
rtl/clock_gate.sv
tb/models/icg_model.sv
rtl/bus_station.sv
rtl/slot_timer.sv
rtl/expansion_element.sv
rtl/switch_element.sv
rtl/switch_network.sv
tests/unit/tile/gated_register_check.sv
tests/unit/spine/gated_links_tb.sv

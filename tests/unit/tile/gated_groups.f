rtl/fabric_pkg.sv
tb/models/icg_model.sv
models/fakeram_256x64.v
models/fakeram7_64x21.v
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sram_64x21.sv
rtl/ingress_port.sv
rtl/input_queue.sv
rtl/head_of_line.sv
rtl/uplink_serializer.sv
rtl/group_table.sv
rtl/config_target.sv
rtl/port_counters.sv
rtl/lane_receiver.sv
rtl/output_queue.sv
rtl/egress_port.sv
rtl/port_tile.sv
tests/unit/tile/gated_register_check.sv
tests/unit/tile/gated_groups_tb.sv

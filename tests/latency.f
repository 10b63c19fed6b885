+incdir+.
+incdir+rtl
rtl/fabric_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sram_64x21.sv
rtl/ingress_port.sv
rtl/input_queue.sv
rtl/group_table.sv
rtl/head_of_line.sv
rtl/uplink_serializer.sv
rtl/lane_receiver.sv
rtl/output_queue.sv
rtl/egress_port.sv
rtl/port_counters.sv
rtl/config_target.sv
rtl/port_tile.sv
rtl/reset_synchronizer.sv
rtl/bus_station.sv
rtl/slot_timer.sv
rtl/expansion_element.sv
rtl/switch_element.sv
rtl/switch_network.sv
rtl/ahb_slave.sv
rtl/fabric_plane.sv
models/fakeram_256x64.v
models/fakeram7_64x21.v
tb/models/icg_model.sv
tb/models/reset_flop_model.sv
model/fabric_model_pkg.sv
tb/fabric_bench_pkg.sv
tb/latency_tb.sv

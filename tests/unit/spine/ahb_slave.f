rtl/fabric_pkg.sv
tb/models/reset_flop_model.sv
rtl/reset_synchronizer.sv
rtl/bus_station.sv
rtl/ahb_slave.sv
tests/unit/spine/ahb_slave_tb.sv

model/fabric_model_pkg.sv
model/network_check.sv

`verilator_config
// The package serves both levels, so each level uses only some of its sizes
lint_off -rule UNUSEDPARAM -file "*fabric_pkg.sv"
lint_off -rule WIDTHEXPAND -file "*fabric_pkg.sv" -match "*COUNTER_BASE*"
// The library cell model keeps the cell's own name
lint_off -rule DECLFILENAME -file "*icg_model.sv"
// Stimulus tasks drive the pins with nonblocking assignments after a clock edge
lint_off -rule INITIALDLY -file "*port_tile_tb.sv"

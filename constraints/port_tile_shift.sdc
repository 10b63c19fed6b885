# Port tile, scan shift mode
# Times in ps and loads in fF, the units of the ASAP7 libraries.

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have one typical view only, so their arcs carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x21]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x21]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set stream_outputs [get_ports {ingress_ready ingress_reset egress_valid egress_data[*] egress_label[*] egress_reset}]
set network_outputs [get_ports {reserve_* uplink_data[*] lane_ready[*] config_read_*}]
set_load 4 [concat $stream_outputs [get_ports scan_out[*]]]
set_load 6 $network_outputs

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports: the top's 2 ns at the west edge plus 1 ns to cross the die
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Functional ports keep their functional budgets, which the slow clock covers easily
set stream_inputs [get_ports {ingress_valid ingress_data[*] ingress_group[*] egress_ready}]
set_input_delay {*}$outside -max 450 $stream_inputs
set_input_delay {*}$outside -min -45 $stream_inputs
set_output_delay {*}$outside -max 385 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
set network_inputs [get_ports {slot_start acknowledge_* lane_data[*] config_valid config_write config_address[*] config_write_data[*]}]
set_input_delay {*}$outside -max 430 $network_inputs
set_input_delay {*}$outside -min 0 $network_inputs
set_output_delay {*}$outside -max 430 $network_outputs
set_output_delay {*}$outside -min 0 $network_outputs
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

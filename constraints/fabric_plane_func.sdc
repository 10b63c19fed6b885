# Fabric plane, functional mode

set_units -time ps -capacitance fF

# Clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views inside the tiles are typical only, so their cells carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Scan shift is off in this mode. The enable is held low by case analysis.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress streams
set ingress_in [get_ports {ingress*_valid ingress*_data[*] ingress*_group[*]}]
set ingress_out [get_ports {ingress*_ready ingress*_reset}]
set_input_delay {*}$outside -max 355 $ingress_in
set_input_delay {*}$outside -min 0 $ingress_in
set_output_delay {*}$outside -max 355 $ingress_out
set_output_delay {*}$outside -min 0 $ingress_out

# Egress streams
set egress_in [get_ports {egress*_ready}]
set egress_out [get_ports {egress*_valid egress*_data[*] egress*_label[*] egress*_reset}]
set_input_delay {*}$outside -max 355 $egress_in
set_input_delay {*}$outside -min 0 $egress_in
set_output_delay {*}$outside -max 355 $egress_out
set_output_delay {*}$outside -min 0 $egress_out

# AHB-Lite slave
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$outside -max 490 $ahb_in
set_input_delay {*}$outside -min 0 $ahb_in
set_output_delay {*}$outside -max 490 $ahb_out
set_output_delay {*}$outside -min 0 $ahb_out

# Scan ports
set_input_delay {*}$outside -max 178 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 178 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The chain ports carry data only while scan_en is high, which this mode holds low. The scan
# flops then ignore their SI pins, and the tester never samples scan_out.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous and only enters the synchronizer's two flops beside its pin at the
# west edge, so it keeps a setup bound to them and no hold check. The register behind them
# drives every load of the reset, on paths timed in clk.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 500
set_false_path -hold -from [get_ports rst_n]

# Fabric plane, implementation constraints

set_units -time ps -capacitance fF

# Clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views inside the tiles are typical only, so their cells carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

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
# scan_en is left free here, so that the flow buffers it across the die and repairs hold on
# the shift paths. The sign-off modes hold it low in func and time it at 10 ns in shift.
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 178 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 178 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The scan ports only carry data in shift, at 10 ns, where scan_en and the chain ends cross
# the die. Eight functional cycles (7.1 ns) still hold them tighter than the shift mode does.
set_multicycle_path -setup 8 -from $scan_in
set_multicycle_path -hold 7 -from $scan_in
set_multicycle_path -setup 8 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 7 -to [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous and only enters the synchronizer's two flops beside its pin at the
# west edge, so it keeps a setup bound to them and no hold check. The register behind them
# drives every load of the reset, on paths timed in clk.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 500
set_false_path -hold -from [get_ports rst_n]

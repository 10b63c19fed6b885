name,figure,value
port_tile,bench_ingress_gbps,16.016
port_tile,cell_area_um2,4143.94
port_tile,core_area_um2,15244
port_tile,die_area_um2,15893.2
port_tile,excepted_endpoints,0
port_tile,exceptions,1
port_tile,hold_slack_ns,0.009523
port_tile,period_ns,0.888
port_tile,power_mw,26.2271
port_tile,setup_slack_ns,0.050815
port_tile,synth_cells,23853
port_tile,timed_endpoints,32647
port_tile,wire_length_um,158006

name,figure,value
port_tile,bench_ingress_gbps,16.016
port_tile,cell_area_um2,4174.36
port_tile,core_area_um2,15244
port_tile,die_area_um2,15893.2
port_tile,excepted_endpoints,0
port_tile,exceptions,1
port_tile,hold_slack_ns,0.002094
port_tile,period_ns,0.888
port_tile,power_mw,26.1787
port_tile,setup_slack_ns,0.025158
port_tile,synth_cells,24122
port_tile,timed_endpoints,33027
port_tile,wire_length_um,150525

name,figure,value
fabric_plane,bench_ingress_gbps,16.016
fabric_plane,cell_area_um2,4956.11
fabric_plane,core_area_um2,153689
fabric_plane,die_area_um2,153689
fabric_plane,excepted_endpoints,40
fabric_plane,exceptions,7
fabric_plane,hold_slack_ns,0.010076
fabric_plane,max_delays_ns,0.5
fabric_plane,period_ns,0.888
fabric_plane,power_mw,171.119
fabric_plane,setup_slack_ns,0.012687
fabric_plane,synth_cells,20205
fabric_plane,timed_endpoints,33018
fabric_plane,wire_length_um,483382
port_tile,bench_ingress_gbps,16.016
port_tile,cell_area_um2,3923.96
port_tile,core_area_um2,13614.8
port_tile,die_area_um2,14228.3
port_tile,excepted_endpoints,0
port_tile,exceptions,1
port_tile,hold_slack_ns,0.015394
port_tile,period_ns,0.888
port_tile,power_mw,19.7067
port_tile,setup_slack_ns,0.031761
port_tile,synth_cells,16986
port_tile,timed_endpoints,34033
port_tile,wire_length_um,149125

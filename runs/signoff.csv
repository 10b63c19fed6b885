name,figure,value
fabric_plane,bench_ingress_gbps,16.016
fabric_plane,cell_area_um2,5135.19
fabric_plane,core_area_um2,163724
fabric_plane,die_area_um2,163724
fabric_plane,excepted_endpoints,40
fabric_plane,exceptions,7
fabric_plane,hold_slack_ns,0.010026
fabric_plane,max_delays_ns,0.5
fabric_plane,period_ns,0.888
fabric_plane,power_mw,227.594
fabric_plane,setup_slack_ns,0.012927
fabric_plane,synth_cells,19413
fabric_plane,timed_endpoints,32325
fabric_plane,wire_length_um,507086
fabric_plane_eco,bench_ingress_gbps,16.016
fabric_plane_eco,cell_area_um2,5137.02
fabric_plane_eco,core_area_um2,163724
fabric_plane_eco,die_area_um2,163724
fabric_plane_eco,excepted_endpoints,40
fabric_plane_eco,exceptions,7
fabric_plane_eco,hold_slack_ns,0.010026
fabric_plane_eco,max_delays_ns,0.5
fabric_plane_eco,period_ns,0.888
fabric_plane_eco,power_mw,227.488
fabric_plane_eco,setup_slack_ns,0.012961
fabric_plane_eco,synth_cells,19368
fabric_plane_eco,timed_endpoints,32325
fabric_plane_eco,wire_length_um,507361
port_tile,bench_ingress_gbps,16.016
port_tile,cell_area_um2,4201.72
port_tile,core_area_um2,14672.1
port_tile,die_area_um2,15308.3
port_tile,excepted_endpoints,0
port_tile,exceptions,1
port_tile,hold_slack_ns,0.010513
port_tile,period_ns,0.888
port_tile,power_mw,26.2792
port_tile,setup_slack_ns,0.020953
port_tile,synth_cells,24122
port_tile,timed_endpoints,33027
port_tile,wire_length_um,151952
port_tile_eco,bench_ingress_gbps,16.016
port_tile_eco,cell_area_um2,4206.83
port_tile_eco,core_area_um2,14672.1
port_tile_eco,die_area_um2,15308.3
port_tile_eco,excepted_endpoints,0
port_tile_eco,exceptions,1
port_tile_eco,hold_slack_ns,0.010513
port_tile_eco,period_ns,0.888
port_tile_eco,power_mw,26.2678
port_tile_eco,setup_slack_ns,0.02456
port_tile_eco,synth_cells,24118
port_tile_eco,timed_endpoints,33032
port_tile_eco,wire_length_um,153568

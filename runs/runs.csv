run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,note
port_tile_place_1a,2026-12-21,port_tile,detailed placement,0.0429,0.0,-0.0087,0.0985,not routed,3985.1,RTL of 23800 cells; ideal clocks at SS; hold not repaired
port_tile_place_1b,2026-12-21,port_tile,detailed placement,0.0462,0.0,-0.0057,0.0990,not routed,4015.8,RTL of 23860 cells; ideal clocks at SS; hold not repaired
fabric_plane_first_place/1,2026-12-21,fabric_plane,detailed placement,-0.5094,-7.8624,0.0154,,not routed,4473.0,stand-in tile view; scan ports timed at 888 ps in the flow; config station placed at the west end
fabric_plane_first_place/2,2026-12-21,fabric_plane,detailed placement,-0.0532,-0.5531,0.0136,,not routed,4518.0,scan multicycle in the flow SDC; config station at mid-strip; the rest is setup behind the stand-in tile pins

# Bad case for the tile's floorplan check: release 1.1's outline (228.618 x
# 66.96 um die), which the gated netlist fills to about 49%, with the present
# settings otherwise. The check-port_tile target moves the placed tile's die
# edge to this outline and expects the utilization line to fail.
source flow/port_tile/setup.tcl
set die_width 228.618
set die_height 66.96

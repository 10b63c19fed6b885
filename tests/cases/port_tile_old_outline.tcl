# Bad case for the tile's floorplan check: the outline before the resize to
# 53% (233.586 x 68.04 um die), with the present settings otherwise. The
# check-port_tile target moves the placed tile's die edge to this outline
# and expects the utilization line to fail (about 51%).
source flow/port_tile/setup.tcl
set die_width 233.586
set die_height 68.04

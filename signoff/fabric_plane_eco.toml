include = ["signoff/fabric_plane.limits.toml", "signoff/fabric_plane.common.toml"]
design = "designs/fabric_plane_eco.json"
patience = 3

[vars]
tile = "build/port_tile_eco/views"

[files]
synth = "build/fabric_plane_eco/synth/synth.v"
def = "build/fabric_plane_eco/final.def"
gds = "build/fabric_plane_eco/final.gds"

# The port tile after its own ECO, placed where release 1.0 placed it
[[macro]]
name = "port_tile"
lef = "$tile/port_tile.lef"
gds = "build/port_tile_eco/final.gds"
lib = { slow = "$tile/port_tile_slow.lib", typical = "$tile/port_tile_typical.lib", fast = "$tile/port_tile_fast.lib" }

[frozen]
start = "build/fabric_plane/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates of the replaced cones, with their hold and repair buffers, that the
# ECO swept once nothing read them (eco/apply_patch.tcl, eco_sweep), as the
# ECO's run record lists them
except = [
  "u_ahb_slave._235_", "hold22087", "u_ahb_slave._239_", "u_ahb_slave._232_", "u_ahb_slave._234_",
  "u_ahb_slave._236_", "u_ahb_slave._230_", "u_ahb_slave._231_", "u_ahb_slave._227_",
  "u_ahb_slave._200_", "rebuffer12687", "rebuffer3867", "u_ahb_slave._226_", "u_ahb_slave._199_",
  "rebuffer10233", "u_ahb_slave._225_", "rebuffer10238", "u_ahb_slave._223_", "u_ahb_slave._224_",
  "rebuffer10237", "u_ahb_slave._222_", "u_ahb_slave._198_", "rebuffer10236", "rebuffer10235",
  "rebuffer10234", "rebuffer10232"
]
reason = "release 1.1 is an ECO on release 1.0's routed database; only the swept gates of the replaced cones leave it, and fill is taken out and put back around the new cells"

# Targets of the ECO: the patch's gates and their repair buffers, and no start cell moved
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 60

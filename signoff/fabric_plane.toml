include = ["signoff/fabric_plane.limits.toml", "signoff/fabric_plane.common.toml"]
design = "designs/fabric_plane.json"
patience = 3

[vars]
tile = "build/port_tile/views"

# Release 1.2: workload power, each tile copy at its own run's figure, at most
# 85% of release 1.1's 227.49 mW
[[goal]]
figure = "power_mw"
max = 193.4

[files]
# The synthesized netlist with the spare islands that the placement adds
synth = "build/fabric_plane/synth_spares.v"
def = "build/fabric_plane/final.def"
gds = "build/fabric_plane/final.gds"

# The port tile, hardened once and placed eight times
[[macro]]
name = "port_tile"
lef = "$tile/port_tile.lef"
gds = "build/port_tile/final.gds"
lib = { slow = "$tile/port_tile_slow.lib", typical = "$tile/port_tile_typical.lib", fast = "$tile/port_tile_fast.lib" }

include = ["signoff/port_tile.limits.toml", "signoff/port_tile.common.toml"]
design = "designs/port_tile_eco.json"

[files]
synth = "build/port_tile_eco/synth/synth.v"
def = "build/port_tile_eco/final.def"
gds = "build/port_tile_eco/final.gds"

[frozen]
start = "build/port_tile/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
# The gates of the replaced cones, with their hold and repair buffers, that the
# ECO swept once nothing read them (eco/apply_patch.tcl, eco_sweep), as the
# ECO's run record lists them
except = [
  "_3455_", "u_config_target._175_", "hold1193", "hold1392", "hold1398", "rebuffer1038",
  "u_config_target._174_", "hold1192", "hold1391", "hold1397", "u_config_target._173_", "hold1191",
  "hold1390", "hold1396", "u_ingress_port._094_", "hold1389", "u_ingress_port._124_",
  "u_ingress_port._123_", "u_ingress_port._119_", "u_ingress_port._121_", "u_ingress_port._122_",
  "u_ingress_port._118_", "u_ingress_port._120_", "u_ingress_port._086_", "u_ingress_port._068_",
  "u_ingress_port._085_", "u_ingress_port._076_", "u_ingress_port._078_", "u_ingress_port._080_",
  "u_ingress_port._082_", "u_ingress_port._084_", "u_ingress_port._070_", "u_ingress_port._072_",
  "u_ingress_port._074_", "u_ingress_port._075_"
]
reason = "release 1.1 is an ECO on release 1.0's routed database; only the swept gates of the replaced cones leave it, and fill is taken out and put back around the new cells"

# Targets of the ECO: the patch's gates and their repair buffers, and no start cell moved
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

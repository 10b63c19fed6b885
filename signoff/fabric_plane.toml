include = "signoff/fabric_plane.limits.toml"
design = "designs/fabric_plane.json"
patience = 3

[vars]
tile = "build/port_tile/views"

[files]
synth = "build/fabric_plane/synth/synth.v"
def = "build/fabric_plane/final.def"
gds = "build/fabric_plane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fabric_plane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fabric_plane_shift.sdc"]

# The port tile, hardened once and placed eight times
[[macro]]
name = "port_tile"
lef = "$tile/port_tile.lef"
gds = "build/port_tile/final.gds"
lib = { slow = "$tile/port_tile_slow.lib", typical = "$tile/port_tile_typical.lib", fast = "$tile/port_tile_fast.lib" }

# The SRAMs inside the tiles, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.v"]

# Port budgets in the modes that the specification's entries leave out. The SDCs keep the
# functional budgets in shift and give the chain ports 20% of the period in func.
[[timing.port]]
name = "ingress*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "egress*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.178]
output_ns = [0.0, 0.178]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan segments are stitched after placement, ahead of each tile's own chain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset pin, taken in by the two-flop synchronizer at the west edge"

# Bumps on the M9 straps, each net every 43.2 um along four staggered rows. They follow the
# floorplan's die and strap pitch and must be written again when the tile outline changes.
[power]
mode = "func"
sources.VDD = [
  ["M9", 1.8, 20.9], ["M9", 45.0, 20.9], ["M9", 88.2, 20.9], ["M9", 131.4, 20.9], ["M9", 174.6, 20.9], ["M9", 217.8, 20.9],
  ["M9", 261.0, 20.9], ["M9", 304.2, 20.9], ["M9", 347.4, 20.9], ["M9", 390.6, 20.9], ["M9", 433.8, 20.9], ["M9", 477.0, 20.9],
  ["M9", 520.2, 20.9], ["M9", 563.4, 20.9], ["M9", 606.6, 20.9], ["M9", 649.8, 20.9], ["M9", 693.0, 20.9], ["M9", 736.2, 20.9],
  ["M9", 779.4, 20.9], ["M9", 822.6, 20.9], ["M9", 865.8, 20.9], ["M9", 909.0, 20.9], ["M9", 952.2, 20.9], ["M9", 12.6, 62.7],
  ["M9", 55.8, 62.7], ["M9", 99.0, 62.7], ["M9", 142.2, 62.7], ["M9", 185.4, 62.7], ["M9", 228.6, 62.7], ["M9", 271.8, 62.7],
  ["M9", 315.0, 62.7], ["M9", 358.2, 62.7], ["M9", 401.4, 62.7], ["M9", 444.6, 62.7], ["M9", 487.8, 62.7], ["M9", 531.0, 62.7],
  ["M9", 574.2, 62.7], ["M9", 617.4, 62.7], ["M9", 660.6, 62.7], ["M9", 703.8, 62.7], ["M9", 747.0, 62.7], ["M9", 790.2, 62.7],
  ["M9", 833.4, 62.7], ["M9", 876.6, 62.7], ["M9", 919.8, 62.7], ["M9", 963.0, 62.7], ["M9", 1.8, 104.5], ["M9", 45.0, 104.5],
  ["M9", 88.2, 104.5], ["M9", 131.4, 104.5], ["M9", 174.6, 104.5], ["M9", 217.8, 104.5], ["M9", 261.0, 104.5], ["M9", 304.2, 104.5],
  ["M9", 347.4, 104.5], ["M9", 390.6, 104.5], ["M9", 433.8, 104.5], ["M9", 477.0, 104.5], ["M9", 520.2, 104.5], ["M9", 563.4, 104.5],
  ["M9", 606.6, 104.5], ["M9", 649.8, 104.5], ["M9", 693.0, 104.5], ["M9", 736.2, 104.5], ["M9", 779.4, 104.5], ["M9", 822.6, 104.5],
  ["M9", 865.8, 104.5], ["M9", 909.0, 104.5], ["M9", 952.2, 104.5], ["M9", 12.6, 146.2], ["M9", 55.8, 146.2], ["M9", 99.0, 146.2],
  ["M9", 142.2, 146.2], ["M9", 185.4, 146.2], ["M9", 228.6, 146.2], ["M9", 271.8, 146.2], ["M9", 315.0, 146.2], ["M9", 358.2, 146.2],
  ["M9", 401.4, 146.2], ["M9", 444.6, 146.2], ["M9", 487.8, 146.2], ["M9", 531.0, 146.2], ["M9", 574.2, 146.2], ["M9", 617.4, 146.2],
  ["M9", 660.6, 146.2], ["M9", 703.8, 146.2], ["M9", 747.0, 146.2], ["M9", 790.2, 146.2], ["M9", 833.4, 146.2], ["M9", 876.6, 146.2],
  ["M9", 919.8, 146.2], ["M9", 963.0, 146.2],
]
sources.VSS = [
  ["M9", 7.2, 20.9], ["M9", 50.4, 20.9], ["M9", 93.6, 20.9], ["M9", 136.8, 20.9], ["M9", 180.0, 20.9], ["M9", 223.2, 20.9],
  ["M9", 266.4, 20.9], ["M9", 309.6, 20.9], ["M9", 352.8, 20.9], ["M9", 396.0, 20.9], ["M9", 439.2, 20.9], ["M9", 482.4, 20.9],
  ["M9", 525.6, 20.9], ["M9", 568.8, 20.9], ["M9", 612.0, 20.9], ["M9", 655.2, 20.9], ["M9", 698.4, 20.9], ["M9", 741.6, 20.9],
  ["M9", 784.8, 20.9], ["M9", 828.0, 20.9], ["M9", 871.2, 20.9], ["M9", 914.4, 20.9], ["M9", 957.6, 20.9], ["M9", 18.0, 62.7],
  ["M9", 61.2, 62.7], ["M9", 104.4, 62.7], ["M9", 147.6, 62.7], ["M9", 190.8, 62.7], ["M9", 234.0, 62.7], ["M9", 277.2, 62.7],
  ["M9", 320.4, 62.7], ["M9", 363.6, 62.7], ["M9", 406.8, 62.7], ["M9", 450.0, 62.7], ["M9", 493.2, 62.7], ["M9", 536.4, 62.7],
  ["M9", 579.6, 62.7], ["M9", 622.8, 62.7], ["M9", 666.0, 62.7], ["M9", 709.2, 62.7], ["M9", 752.4, 62.7], ["M9", 795.6, 62.7],
  ["M9", 838.8, 62.7], ["M9", 882.0, 62.7], ["M9", 925.2, 62.7], ["M9", 968.4, 62.7], ["M9", 7.2, 104.5], ["M9", 50.4, 104.5],
  ["M9", 93.6, 104.5], ["M9", 136.8, 104.5], ["M9", 180.0, 104.5], ["M9", 223.2, 104.5], ["M9", 266.4, 104.5], ["M9", 309.6, 104.5],
  ["M9", 352.8, 104.5], ["M9", 396.0, 104.5], ["M9", 439.2, 104.5], ["M9", 482.4, 104.5], ["M9", 525.6, 104.5], ["M9", 568.8, 104.5],
  ["M9", 612.0, 104.5], ["M9", 655.2, 104.5], ["M9", 698.4, 104.5], ["M9", 741.6, 104.5], ["M9", 784.8, 104.5], ["M9", 828.0, 104.5],
  ["M9", 871.2, 104.5], ["M9", 914.4, 104.5], ["M9", 957.6, 104.5], ["M9", 18.0, 146.2], ["M9", 61.2, 146.2], ["M9", 104.4, 146.2],
  ["M9", 147.6, 146.2], ["M9", 190.8, 146.2], ["M9", 234.0, 146.2], ["M9", 277.2, 146.2], ["M9", 320.4, 146.2], ["M9", 363.6, 146.2],
  ["M9", 406.8, 146.2], ["M9", 450.0, 146.2], ["M9", 493.2, 146.2], ["M9", 536.4, 146.2], ["M9", 579.6, 146.2], ["M9", 622.8, 146.2],
  ["M9", 666.0, 146.2], ["M9", 709.2, 146.2], ["M9", 752.4, 146.2], ["M9", 795.6, 146.2], ["M9", 838.8, 146.2], ["M9", 882.0, 146.2],
  ["M9", 925.2, 146.2], ["M9", 968.4, 146.2],
]

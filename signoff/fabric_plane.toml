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
  ["M9", 1.8, 21.1], ["M9", 45.0, 21.1], ["M9", 88.2, 21.1], ["M9", 131.4, 21.1], ["M9", 174.6, 21.1], ["M9", 217.8, 21.1],
  ["M9", 261.0, 21.1], ["M9", 304.2, 21.1], ["M9", 347.4, 21.1], ["M9", 390.6, 21.1], ["M9", 433.8, 21.1], ["M9", 477.0, 21.1],
  ["M9", 520.2, 21.1], ["M9", 563.4, 21.1], ["M9", 606.6, 21.1], ["M9", 649.8, 21.1], ["M9", 693.0, 21.1], ["M9", 736.2, 21.1],
  ["M9", 779.4, 21.1], ["M9", 822.6, 21.1], ["M9", 865.8, 21.1], ["M9", 909.0, 21.1], ["M9", 952.2, 21.1], ["M9", 12.6, 63.3],
  ["M9", 55.8, 63.3], ["M9", 99.0, 63.3], ["M9", 142.2, 63.3], ["M9", 185.4, 63.3], ["M9", 228.6, 63.3], ["M9", 271.8, 63.3],
  ["M9", 315.0, 63.3], ["M9", 358.2, 63.3], ["M9", 401.4, 63.3], ["M9", 444.6, 63.3], ["M9", 487.8, 63.3], ["M9", 531.0, 63.3],
  ["M9", 574.2, 63.3], ["M9", 617.4, 63.3], ["M9", 660.6, 63.3], ["M9", 703.8, 63.3], ["M9", 747.0, 63.3], ["M9", 790.2, 63.3],
  ["M9", 833.4, 63.3], ["M9", 876.6, 63.3], ["M9", 919.8, 63.3], ["M9", 963.0, 63.3], ["M9", 1.8, 105.5], ["M9", 45.0, 105.5],
  ["M9", 88.2, 105.5], ["M9", 131.4, 105.5], ["M9", 174.6, 105.5], ["M9", 217.8, 105.5], ["M9", 261.0, 105.5], ["M9", 304.2, 105.5],
  ["M9", 347.4, 105.5], ["M9", 390.6, 105.5], ["M9", 433.8, 105.5], ["M9", 477.0, 105.5], ["M9", 520.2, 105.5], ["M9", 563.4, 105.5],
  ["M9", 606.6, 105.5], ["M9", 649.8, 105.5], ["M9", 693.0, 105.5], ["M9", 736.2, 105.5], ["M9", 779.4, 105.5], ["M9", 822.6, 105.5],
  ["M9", 865.8, 105.5], ["M9", 909.0, 105.5], ["M9", 952.2, 105.5], ["M9", 12.6, 147.7], ["M9", 55.8, 147.7], ["M9", 99.0, 147.7],
  ["M9", 142.2, 147.7], ["M9", 185.4, 147.7], ["M9", 228.6, 147.7], ["M9", 271.8, 147.7], ["M9", 315.0, 147.7], ["M9", 358.2, 147.7],
  ["M9", 401.4, 147.7], ["M9", 444.6, 147.7], ["M9", 487.8, 147.7], ["M9", 531.0, 147.7], ["M9", 574.2, 147.7], ["M9", 617.4, 147.7],
  ["M9", 660.6, 147.7], ["M9", 703.8, 147.7], ["M9", 747.0, 147.7], ["M9", 790.2, 147.7], ["M9", 833.4, 147.7], ["M9", 876.6, 147.7],
  ["M9", 919.8, 147.7], ["M9", 963.0, 147.7],
]
sources.VSS = [
  ["M9", 7.2, 21.1], ["M9", 50.4, 21.1], ["M9", 93.6, 21.1], ["M9", 136.8, 21.1], ["M9", 180.0, 21.1], ["M9", 223.2, 21.1],
  ["M9", 266.4, 21.1], ["M9", 309.6, 21.1], ["M9", 352.8, 21.1], ["M9", 396.0, 21.1], ["M9", 439.2, 21.1], ["M9", 482.4, 21.1],
  ["M9", 525.6, 21.1], ["M9", 568.8, 21.1], ["M9", 612.0, 21.1], ["M9", 655.2, 21.1], ["M9", 698.4, 21.1], ["M9", 741.6, 21.1],
  ["M9", 784.8, 21.1], ["M9", 828.0, 21.1], ["M9", 871.2, 21.1], ["M9", 914.4, 21.1], ["M9", 957.6, 21.1], ["M9", 18.0, 63.3],
  ["M9", 61.2, 63.3], ["M9", 104.4, 63.3], ["M9", 147.6, 63.3], ["M9", 190.8, 63.3], ["M9", 234.0, 63.3], ["M9", 277.2, 63.3],
  ["M9", 320.4, 63.3], ["M9", 363.6, 63.3], ["M9", 406.8, 63.3], ["M9", 450.0, 63.3], ["M9", 493.2, 63.3], ["M9", 536.4, 63.3],
  ["M9", 579.6, 63.3], ["M9", 622.8, 63.3], ["M9", 666.0, 63.3], ["M9", 709.2, 63.3], ["M9", 752.4, 63.3], ["M9", 795.6, 63.3],
  ["M9", 838.8, 63.3], ["M9", 882.0, 63.3], ["M9", 925.2, 63.3], ["M9", 968.4, 63.3], ["M9", 7.2, 105.5], ["M9", 50.4, 105.5],
  ["M9", 93.6, 105.5], ["M9", 136.8, 105.5], ["M9", 180.0, 105.5], ["M9", 223.2, 105.5], ["M9", 266.4, 105.5], ["M9", 309.6, 105.5],
  ["M9", 352.8, 105.5], ["M9", 396.0, 105.5], ["M9", 439.2, 105.5], ["M9", 482.4, 105.5], ["M9", 525.6, 105.5], ["M9", 568.8, 105.5],
  ["M9", 612.0, 105.5], ["M9", 655.2, 105.5], ["M9", 698.4, 105.5], ["M9", 741.6, 105.5], ["M9", 784.8, 105.5], ["M9", 828.0, 105.5],
  ["M9", 871.2, 105.5], ["M9", 914.4, 105.5], ["M9", 957.6, 105.5], ["M9", 18.0, 147.7], ["M9", 61.2, 147.7], ["M9", 104.4, 147.7],
  ["M9", 147.6, 147.7], ["M9", 190.8, 147.7], ["M9", 234.0, 147.7], ["M9", 277.2, 147.7], ["M9", 320.4, 147.7], ["M9", 363.6, 147.7],
  ["M9", 406.8, 147.7], ["M9", 450.0, 147.7], ["M9", 493.2, 147.7], ["M9", 536.4, 147.7], ["M9", 579.6, 147.7], ["M9", 622.8, 147.7],
  ["M9", 666.0, 147.7], ["M9", 709.2, 147.7], ["M9", 752.4, 147.7], ["M9", 795.6, 147.7], ["M9", 838.8, 147.7], ["M9", 882.0, 147.7],
  ["M9", 925.2, 147.7], ["M9", 968.4, 147.7],
]

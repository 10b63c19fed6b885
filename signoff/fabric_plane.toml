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
hold = { scan_en = 0, "g_port*.u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan segments are stitched after placement, ahead of each tile's own chain, so each tile's scan_in is driven by the last flop of its segment, and the tile reads it only in shift"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, and the slave treats both transfers alike"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset pin, taken in by the two-flop synchronizer at the west edge"

# Bumps on the M9 straps, each net every 43.2 um along four staggered rows, each point on a
# strap's centre line. They follow the floorplan's die and strap pitch and must be written
# again when the tile outline changes.
[power]
mode = "func"
sources.VDD = [
  ["M9", 6.4, 21.1], ["M9", 49.6, 21.1], ["M9", 92.8, 21.1], ["M9", 136.0, 21.1], ["M9", 179.2, 21.1], ["M9", 222.4, 21.1],
  ["M9", 265.6, 21.1], ["M9", 308.8, 21.1], ["M9", 352.0, 21.1], ["M9", 395.2, 21.1], ["M9", 438.4, 21.1], ["M9", 481.6, 21.1],
  ["M9", 524.8, 21.1], ["M9", 568.0, 21.1], ["M9", 611.2, 21.1], ["M9", 654.4, 21.1], ["M9", 697.6, 21.1], ["M9", 740.8, 21.1],
  ["M9", 784.0, 21.1], ["M9", 827.2, 21.1], ["M9", 870.4, 21.1], ["M9", 913.6, 21.1], ["M9", 956.8, 21.1], ["M9", 17.2, 63.3],
  ["M9", 60.4, 63.3], ["M9", 103.6, 63.3], ["M9", 146.8, 63.3], ["M9", 190.0, 63.3], ["M9", 233.2, 63.3], ["M9", 276.4, 63.3],
  ["M9", 319.6, 63.3], ["M9", 362.8, 63.3], ["M9", 406.0, 63.3], ["M9", 449.2, 63.3], ["M9", 492.4, 63.3], ["M9", 535.6, 63.3],
  ["M9", 578.8, 63.3], ["M9", 622.0, 63.3], ["M9", 665.2, 63.3], ["M9", 708.4, 63.3], ["M9", 751.6, 63.3], ["M9", 794.8, 63.3],
  ["M9", 838.0, 63.3], ["M9", 881.2, 63.3], ["M9", 924.4, 63.3], ["M9", 967.6, 63.3], ["M9", 6.4, 105.5], ["M9", 49.6, 105.5],
  ["M9", 92.8, 105.5], ["M9", 136.0, 105.5], ["M9", 179.2, 105.5], ["M9", 222.4, 105.5], ["M9", 265.6, 105.5], ["M9", 308.8, 105.5],
  ["M9", 352.0, 105.5], ["M9", 395.2, 105.5], ["M9", 438.4, 105.5], ["M9", 481.6, 105.5], ["M9", 524.8, 105.5], ["M9", 568.0, 105.5],
  ["M9", 611.2, 105.5], ["M9", 654.4, 105.5], ["M9", 697.6, 105.5], ["M9", 740.8, 105.5], ["M9", 784.0, 105.5], ["M9", 827.2, 105.5],
  ["M9", 870.4, 105.5], ["M9", 913.6, 105.5], ["M9", 956.8, 105.5], ["M9", 17.2, 147.7], ["M9", 60.4, 147.7], ["M9", 103.6, 147.7],
  ["M9", 146.8, 147.7], ["M9", 190.0, 147.7], ["M9", 233.2, 147.7], ["M9", 276.4, 147.7], ["M9", 319.6, 147.7], ["M9", 362.8, 147.7],
  ["M9", 406.0, 147.7], ["M9", 449.2, 147.7], ["M9", 492.4, 147.7], ["M9", 535.6, 147.7], ["M9", 578.8, 147.7], ["M9", 622.0, 147.7],
  ["M9", 665.2, 147.7], ["M9", 708.4, 147.7], ["M9", 751.6, 147.7], ["M9", 794.8, 147.7], ["M9", 838.0, 147.7], ["M9", 881.2, 147.7],
  ["M9", 924.4, 147.7], ["M9", 967.6, 147.7],
]
sources.VSS = [
  ["M9", 1.0, 21.1], ["M9", 44.2, 21.1], ["M9", 87.4, 21.1], ["M9", 130.6, 21.1], ["M9", 173.8, 21.1], ["M9", 217.0, 21.1],
  ["M9", 260.2, 21.1], ["M9", 303.4, 21.1], ["M9", 346.6, 21.1], ["M9", 389.8, 21.1], ["M9", 433.0, 21.1], ["M9", 476.2, 21.1],
  ["M9", 519.4, 21.1], ["M9", 562.6, 21.1], ["M9", 605.8, 21.1], ["M9", 649.0, 21.1], ["M9", 692.2, 21.1], ["M9", 735.4, 21.1],
  ["M9", 778.6, 21.1], ["M9", 821.8, 21.1], ["M9", 865.0, 21.1], ["M9", 908.2, 21.1], ["M9", 951.4, 21.1], ["M9", 11.8, 63.3],
  ["M9", 55.0, 63.3], ["M9", 98.2, 63.3], ["M9", 141.4, 63.3], ["M9", 184.6, 63.3], ["M9", 227.8, 63.3], ["M9", 271.0, 63.3],
  ["M9", 314.2, 63.3], ["M9", 357.4, 63.3], ["M9", 400.6, 63.3], ["M9", 443.8, 63.3], ["M9", 487.0, 63.3], ["M9", 530.2, 63.3],
  ["M9", 573.4, 63.3], ["M9", 616.6, 63.3], ["M9", 659.8, 63.3], ["M9", 703.0, 63.3], ["M9", 746.2, 63.3], ["M9", 789.4, 63.3],
  ["M9", 832.6, 63.3], ["M9", 875.8, 63.3], ["M9", 919.0, 63.3], ["M9", 962.2, 63.3], ["M9", 1.0, 105.5], ["M9", 44.2, 105.5],
  ["M9", 87.4, 105.5], ["M9", 130.6, 105.5], ["M9", 173.8, 105.5], ["M9", 217.0, 105.5], ["M9", 260.2, 105.5], ["M9", 303.4, 105.5],
  ["M9", 346.6, 105.5], ["M9", 389.8, 105.5], ["M9", 433.0, 105.5], ["M9", 476.2, 105.5], ["M9", 519.4, 105.5], ["M9", 562.6, 105.5],
  ["M9", 605.8, 105.5], ["M9", 649.0, 105.5], ["M9", 692.2, 105.5], ["M9", 735.4, 105.5], ["M9", 778.6, 105.5], ["M9", 821.8, 105.5],
  ["M9", 865.0, 105.5], ["M9", 908.2, 105.5], ["M9", 951.4, 105.5], ["M9", 11.8, 147.7], ["M9", 55.0, 147.7], ["M9", 98.2, 147.7],
  ["M9", 141.4, 147.7], ["M9", 184.6, 147.7], ["M9", 227.8, 147.7], ["M9", 271.0, 147.7], ["M9", 314.2, 147.7], ["M9", 357.4, 147.7],
  ["M9", 400.6, 147.7], ["M9", 443.8, 147.7], ["M9", 487.0, 147.7], ["M9", 530.2, 147.7], ["M9", 573.4, 147.7], ["M9", 616.6, 147.7],
  ["M9", 659.8, 147.7], ["M9", 703.0, 147.7], ["M9", 746.2, 147.7], ["M9", 789.4, 147.7], ["M9", 832.6, 147.7], ["M9", 875.8, 147.7],
  ["M9", 919.0, 147.7], ["M9", 962.2, 147.7],
]

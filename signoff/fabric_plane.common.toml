[[mode]]
name = "func"
sdc = ["constraints/fabric_plane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fabric_plane_shift.sdc"]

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

# Bumps on the M9 straps, each net every 43.2 um along four staggered rows. Each bump is a
# 16 um pad on the centre line of one of its own straps, fed at ten points 1.6 um apart along
# that strap. They follow the floorplan's die and strap pitch (build/fabric_plane/power_sources.txt)
# and must be written again when the tile outline changes.
[power]
mode = "func"
sources.VDD = [
  ["M9", 6.4, 14.1], ["M9", 6.4, 15.7], ["M9", 6.4, 17.3], ["M9", 6.4, 18.9], ["M9", 6.4, 20.5], ["M9", 6.4, 22.1],
  ["M9", 6.4, 23.7], ["M9", 6.4, 25.3], ["M9", 6.4, 26.9], ["M9", 6.4, 28.5], ["M9", 49.6, 14.1], ["M9", 49.6, 15.7],
  ["M9", 49.6, 17.3], ["M9", 49.6, 18.9], ["M9", 49.6, 20.5], ["M9", 49.6, 22.1], ["M9", 49.6, 23.7], ["M9", 49.6, 25.3],
  ["M9", 49.6, 26.9], ["M9", 49.6, 28.5], ["M9", 92.8, 14.1], ["M9", 92.8, 15.7], ["M9", 92.8, 17.3], ["M9", 92.8, 18.9],
  ["M9", 92.8, 20.5], ["M9", 92.8, 22.1], ["M9", 92.8, 23.7], ["M9", 92.8, 25.3], ["M9", 92.8, 26.9], ["M9", 92.8, 28.5],
  ["M9", 136.0, 14.1], ["M9", 136.0, 15.7], ["M9", 136.0, 17.3], ["M9", 136.0, 18.9], ["M9", 136.0, 20.5], ["M9", 136.0, 22.1],
  ["M9", 136.0, 23.7], ["M9", 136.0, 25.3], ["M9", 136.0, 26.9], ["M9", 136.0, 28.5], ["M9", 179.2, 14.1], ["M9", 179.2, 15.7],
  ["M9", 179.2, 17.3], ["M9", 179.2, 18.9], ["M9", 179.2, 20.5], ["M9", 179.2, 22.1], ["M9", 179.2, 23.7], ["M9", 179.2, 25.3],
  ["M9", 179.2, 26.9], ["M9", 179.2, 28.5], ["M9", 222.4, 14.1], ["M9", 222.4, 15.7], ["M9", 222.4, 17.3], ["M9", 222.4, 18.9],
  ["M9", 222.4, 20.5], ["M9", 222.4, 22.1], ["M9", 222.4, 23.7], ["M9", 222.4, 25.3], ["M9", 222.4, 26.9], ["M9", 222.4, 28.5],
  ["M9", 265.6, 14.1], ["M9", 265.6, 15.7], ["M9", 265.6, 17.3], ["M9", 265.6, 18.9], ["M9", 265.6, 20.5], ["M9", 265.6, 22.1],
  ["M9", 265.6, 23.7], ["M9", 265.6, 25.3], ["M9", 265.6, 26.9], ["M9", 265.6, 28.5], ["M9", 308.8, 14.1], ["M9", 308.8, 15.7],
  ["M9", 308.8, 17.3], ["M9", 308.8, 18.9], ["M9", 308.8, 20.5], ["M9", 308.8, 22.1], ["M9", 308.8, 23.7], ["M9", 308.8, 25.3],
  ["M9", 308.8, 26.9], ["M9", 308.8, 28.5], ["M9", 352.0, 14.1], ["M9", 352.0, 15.7], ["M9", 352.0, 17.3], ["M9", 352.0, 18.9],
  ["M9", 352.0, 20.5], ["M9", 352.0, 22.1], ["M9", 352.0, 23.7], ["M9", 352.0, 25.3], ["M9", 352.0, 26.9], ["M9", 352.0, 28.5],
  ["M9", 395.2, 14.1], ["M9", 395.2, 15.7], ["M9", 395.2, 17.3], ["M9", 395.2, 18.9], ["M9", 395.2, 20.5], ["M9", 395.2, 22.1],
  ["M9", 395.2, 23.7], ["M9", 395.2, 25.3], ["M9", 395.2, 26.9], ["M9", 395.2, 28.5], ["M9", 438.4, 14.1], ["M9", 438.4, 15.7],
  ["M9", 438.4, 17.3], ["M9", 438.4, 18.9], ["M9", 438.4, 20.5], ["M9", 438.4, 22.1], ["M9", 438.4, 23.7], ["M9", 438.4, 25.3],
  ["M9", 438.4, 26.9], ["M9", 438.4, 28.5], ["M9", 481.6, 14.1], ["M9", 481.6, 15.7], ["M9", 481.6, 17.3], ["M9", 481.6, 18.9],
  ["M9", 481.6, 20.5], ["M9", 481.6, 22.1], ["M9", 481.6, 23.7], ["M9", 481.6, 25.3], ["M9", 481.6, 26.9], ["M9", 481.6, 28.5],
  ["M9", 524.8, 14.1], ["M9", 524.8, 15.7], ["M9", 524.8, 17.3], ["M9", 524.8, 18.9], ["M9", 524.8, 20.5], ["M9", 524.8, 22.1],
  ["M9", 524.8, 23.7], ["M9", 524.8, 25.3], ["M9", 524.8, 26.9], ["M9", 524.8, 28.5], ["M9", 568.0, 14.1], ["M9", 568.0, 15.7],
  ["M9", 568.0, 17.3], ["M9", 568.0, 18.9], ["M9", 568.0, 20.5], ["M9", 568.0, 22.1], ["M9", 568.0, 23.7], ["M9", 568.0, 25.3],
  ["M9", 568.0, 26.9], ["M9", 568.0, 28.5], ["M9", 611.2, 14.1], ["M9", 611.2, 15.7], ["M9", 611.2, 17.3], ["M9", 611.2, 18.9],
  ["M9", 611.2, 20.5], ["M9", 611.2, 22.1], ["M9", 611.2, 23.7], ["M9", 611.2, 25.3], ["M9", 611.2, 26.9], ["M9", 611.2, 28.5],
  ["M9", 654.4, 14.1], ["M9", 654.4, 15.7], ["M9", 654.4, 17.3], ["M9", 654.4, 18.9], ["M9", 654.4, 20.5], ["M9", 654.4, 22.1],
  ["M9", 654.4, 23.7], ["M9", 654.4, 25.3], ["M9", 654.4, 26.9], ["M9", 654.4, 28.5], ["M9", 697.6, 14.1], ["M9", 697.6, 15.7],
  ["M9", 697.6, 17.3], ["M9", 697.6, 18.9], ["M9", 697.6, 20.5], ["M9", 697.6, 22.1], ["M9", 697.6, 23.7], ["M9", 697.6, 25.3],
  ["M9", 697.6, 26.9], ["M9", 697.6, 28.5], ["M9", 740.8, 14.1], ["M9", 740.8, 15.7], ["M9", 740.8, 17.3], ["M9", 740.8, 18.9],
  ["M9", 740.8, 20.5], ["M9", 740.8, 22.1], ["M9", 740.8, 23.7], ["M9", 740.8, 25.3], ["M9", 740.8, 26.9], ["M9", 740.8, 28.5],
  ["M9", 784.0, 14.1], ["M9", 784.0, 15.7], ["M9", 784.0, 17.3], ["M9", 784.0, 18.9], ["M9", 784.0, 20.5], ["M9", 784.0, 22.1],
  ["M9", 784.0, 23.7], ["M9", 784.0, 25.3], ["M9", 784.0, 26.9], ["M9", 784.0, 28.5], ["M9", 827.2, 14.1], ["M9", 827.2, 15.7],
  ["M9", 827.2, 17.3], ["M9", 827.2, 18.9], ["M9", 827.2, 20.5], ["M9", 827.2, 22.1], ["M9", 827.2, 23.7], ["M9", 827.2, 25.3],
  ["M9", 827.2, 26.9], ["M9", 827.2, 28.5], ["M9", 870.4, 14.1], ["M9", 870.4, 15.7], ["M9", 870.4, 17.3], ["M9", 870.4, 18.9],
  ["M9", 870.4, 20.5], ["M9", 870.4, 22.1], ["M9", 870.4, 23.7], ["M9", 870.4, 25.3], ["M9", 870.4, 26.9], ["M9", 870.4, 28.5],
  ["M9", 913.6, 14.1], ["M9", 913.6, 15.7], ["M9", 913.6, 17.3], ["M9", 913.6, 18.9], ["M9", 913.6, 20.5], ["M9", 913.6, 22.1],
  ["M9", 913.6, 23.7], ["M9", 913.6, 25.3], ["M9", 913.6, 26.9], ["M9", 913.6, 28.5], ["M9", 956.8, 14.1], ["M9", 956.8, 15.7],
  ["M9", 956.8, 17.3], ["M9", 956.8, 18.9], ["M9", 956.8, 20.5], ["M9", 956.8, 22.1], ["M9", 956.8, 23.7], ["M9", 956.8, 25.3],
  ["M9", 956.8, 26.9], ["M9", 956.8, 28.5], ["M9", 17.2, 56.8], ["M9", 17.2, 58.4], ["M9", 17.2, 60.0], ["M9", 17.2, 61.6],
  ["M9", 17.2, 63.2], ["M9", 17.2, 64.8], ["M9", 17.2, 66.4], ["M9", 17.2, 68.0], ["M9", 17.2, 69.6], ["M9", 17.2, 71.2],
  ["M9", 60.4, 56.8], ["M9", 60.4, 58.4], ["M9", 60.4, 60.0], ["M9", 60.4, 61.6], ["M9", 60.4, 63.2], ["M9", 60.4, 64.8],
  ["M9", 60.4, 66.4], ["M9", 60.4, 68.0], ["M9", 60.4, 69.6], ["M9", 60.4, 71.2], ["M9", 103.6, 56.8], ["M9", 103.6, 58.4],
  ["M9", 103.6, 60.0], ["M9", 103.6, 61.6], ["M9", 103.6, 63.2], ["M9", 103.6, 64.8], ["M9", 103.6, 66.4], ["M9", 103.6, 68.0],
  ["M9", 103.6, 69.6], ["M9", 103.6, 71.2], ["M9", 146.8, 56.8], ["M9", 146.8, 58.4], ["M9", 146.8, 60.0], ["M9", 146.8, 61.6],
  ["M9", 146.8, 63.2], ["M9", 146.8, 64.8], ["M9", 146.8, 66.4], ["M9", 146.8, 68.0], ["M9", 146.8, 69.6], ["M9", 146.8, 71.2],
  ["M9", 190.0, 56.8], ["M9", 190.0, 58.4], ["M9", 190.0, 60.0], ["M9", 190.0, 61.6], ["M9", 190.0, 63.2], ["M9", 190.0, 64.8],
  ["M9", 190.0, 66.4], ["M9", 190.0, 68.0], ["M9", 190.0, 69.6], ["M9", 190.0, 71.2], ["M9", 233.2, 56.8], ["M9", 233.2, 58.4],
  ["M9", 233.2, 60.0], ["M9", 233.2, 61.6], ["M9", 233.2, 63.2], ["M9", 233.2, 64.8], ["M9", 233.2, 66.4], ["M9", 233.2, 68.0],
  ["M9", 233.2, 69.6], ["M9", 233.2, 71.2], ["M9", 276.4, 56.8], ["M9", 276.4, 58.4], ["M9", 276.4, 60.0], ["M9", 276.4, 61.6],
  ["M9", 276.4, 63.2], ["M9", 276.4, 64.8], ["M9", 276.4, 66.4], ["M9", 276.4, 68.0], ["M9", 276.4, 69.6], ["M9", 276.4, 71.2],
  ["M9", 319.6, 56.8], ["M9", 319.6, 58.4], ["M9", 319.6, 60.0], ["M9", 319.6, 61.6], ["M9", 319.6, 63.2], ["M9", 319.6, 64.8],
  ["M9", 319.6, 66.4], ["M9", 319.6, 68.0], ["M9", 319.6, 69.6], ["M9", 319.6, 71.2], ["M9", 362.8, 56.8], ["M9", 362.8, 58.4],
  ["M9", 362.8, 60.0], ["M9", 362.8, 61.6], ["M9", 362.8, 63.2], ["M9", 362.8, 64.8], ["M9", 362.8, 66.4], ["M9", 362.8, 68.0],
  ["M9", 362.8, 69.6], ["M9", 362.8, 71.2], ["M9", 406.0, 56.8], ["M9", 406.0, 58.4], ["M9", 406.0, 60.0], ["M9", 406.0, 61.6],
  ["M9", 406.0, 63.2], ["M9", 406.0, 64.8], ["M9", 406.0, 66.4], ["M9", 406.0, 68.0], ["M9", 406.0, 69.6], ["M9", 406.0, 71.2],
  ["M9", 449.2, 56.8], ["M9", 449.2, 58.4], ["M9", 449.2, 60.0], ["M9", 449.2, 61.6], ["M9", 449.2, 63.2], ["M9", 449.2, 64.8],
  ["M9", 449.2, 66.4], ["M9", 449.2, 68.0], ["M9", 449.2, 69.6], ["M9", 449.2, 71.2], ["M9", 492.4, 56.8], ["M9", 492.4, 58.4],
  ["M9", 492.4, 60.0], ["M9", 492.4, 61.6], ["M9", 492.4, 63.2], ["M9", 492.4, 64.8], ["M9", 492.4, 66.4], ["M9", 492.4, 68.0],
  ["M9", 492.4, 69.6], ["M9", 492.4, 71.2], ["M9", 535.6, 56.8], ["M9", 535.6, 58.4], ["M9", 535.6, 60.0], ["M9", 535.6, 61.6],
  ["M9", 535.6, 63.2], ["M9", 535.6, 64.8], ["M9", 535.6, 66.4], ["M9", 535.6, 68.0], ["M9", 535.6, 69.6], ["M9", 535.6, 71.2],
  ["M9", 578.8, 56.8], ["M9", 578.8, 58.4], ["M9", 578.8, 60.0], ["M9", 578.8, 61.6], ["M9", 578.8, 63.2], ["M9", 578.8, 64.8],
  ["M9", 578.8, 66.4], ["M9", 578.8, 68.0], ["M9", 578.8, 69.6], ["M9", 578.8, 71.2], ["M9", 622.0, 56.8], ["M9", 622.0, 58.4],
  ["M9", 622.0, 60.0], ["M9", 622.0, 61.6], ["M9", 622.0, 63.2], ["M9", 622.0, 64.8], ["M9", 622.0, 66.4], ["M9", 622.0, 68.0],
  ["M9", 622.0, 69.6], ["M9", 622.0, 71.2], ["M9", 665.2, 56.8], ["M9", 665.2, 58.4], ["M9", 665.2, 60.0], ["M9", 665.2, 61.6],
  ["M9", 665.2, 63.2], ["M9", 665.2, 64.8], ["M9", 665.2, 66.4], ["M9", 665.2, 68.0], ["M9", 665.2, 69.6], ["M9", 665.2, 71.2],
  ["M9", 708.4, 56.8], ["M9", 708.4, 58.4], ["M9", 708.4, 60.0], ["M9", 708.4, 61.6], ["M9", 708.4, 63.2], ["M9", 708.4, 64.8],
  ["M9", 708.4, 66.4], ["M9", 708.4, 68.0], ["M9", 708.4, 69.6], ["M9", 708.4, 71.2], ["M9", 751.6, 56.8], ["M9", 751.6, 58.4],
  ["M9", 751.6, 60.0], ["M9", 751.6, 61.6], ["M9", 751.6, 63.2], ["M9", 751.6, 64.8], ["M9", 751.6, 66.4], ["M9", 751.6, 68.0],
  ["M9", 751.6, 69.6], ["M9", 751.6, 71.2], ["M9", 794.8, 56.8], ["M9", 794.8, 58.4], ["M9", 794.8, 60.0], ["M9", 794.8, 61.6],
  ["M9", 794.8, 63.2], ["M9", 794.8, 64.8], ["M9", 794.8, 66.4], ["M9", 794.8, 68.0], ["M9", 794.8, 69.6], ["M9", 794.8, 71.2],
  ["M9", 838.0, 56.8], ["M9", 838.0, 58.4], ["M9", 838.0, 60.0], ["M9", 838.0, 61.6], ["M9", 838.0, 63.2], ["M9", 838.0, 64.8],
  ["M9", 838.0, 66.4], ["M9", 838.0, 68.0], ["M9", 838.0, 69.6], ["M9", 838.0, 71.2], ["M9", 881.2, 56.8], ["M9", 881.2, 58.4],
  ["M9", 881.2, 60.0], ["M9", 881.2, 61.6], ["M9", 881.2, 63.2], ["M9", 881.2, 64.8], ["M9", 881.2, 66.4], ["M9", 881.2, 68.0],
  ["M9", 881.2, 69.6], ["M9", 881.2, 71.2], ["M9", 924.4, 56.8], ["M9", 924.4, 58.4], ["M9", 924.4, 60.0], ["M9", 924.4, 61.6],
  ["M9", 924.4, 63.2], ["M9", 924.4, 64.8], ["M9", 924.4, 66.4], ["M9", 924.4, 68.0], ["M9", 924.4, 69.6], ["M9", 924.4, 71.2],
  ["M9", 6.4, 99.5], ["M9", 6.4, 101.1], ["M9", 6.4, 102.7], ["M9", 6.4, 104.3], ["M9", 6.4, 105.9], ["M9", 6.4, 107.5],
  ["M9", 6.4, 109.1], ["M9", 6.4, 110.7], ["M9", 6.4, 112.3], ["M9", 6.4, 113.9], ["M9", 49.6, 99.5], ["M9", 49.6, 101.1],
  ["M9", 49.6, 102.7], ["M9", 49.6, 104.3], ["M9", 49.6, 105.9], ["M9", 49.6, 107.5], ["M9", 49.6, 109.1], ["M9", 49.6, 110.7],
  ["M9", 49.6, 112.3], ["M9", 49.6, 113.9], ["M9", 92.8, 99.5], ["M9", 92.8, 101.1], ["M9", 92.8, 102.7], ["M9", 92.8, 104.3],
  ["M9", 92.8, 105.9], ["M9", 92.8, 107.5], ["M9", 92.8, 109.1], ["M9", 92.8, 110.7], ["M9", 92.8, 112.3], ["M9", 92.8, 113.9],
  ["M9", 136.0, 99.5], ["M9", 136.0, 101.1], ["M9", 136.0, 102.7], ["M9", 136.0, 104.3], ["M9", 136.0, 105.9], ["M9", 136.0, 107.5],
  ["M9", 136.0, 109.1], ["M9", 136.0, 110.7], ["M9", 136.0, 112.3], ["M9", 136.0, 113.9], ["M9", 179.2, 99.5], ["M9", 179.2, 101.1],
  ["M9", 179.2, 102.7], ["M9", 179.2, 104.3], ["M9", 179.2, 105.9], ["M9", 179.2, 107.5], ["M9", 179.2, 109.1], ["M9", 179.2, 110.7],
  ["M9", 179.2, 112.3], ["M9", 179.2, 113.9], ["M9", 222.4, 99.5], ["M9", 222.4, 101.1], ["M9", 222.4, 102.7], ["M9", 222.4, 104.3],
  ["M9", 222.4, 105.9], ["M9", 222.4, 107.5], ["M9", 222.4, 109.1], ["M9", 222.4, 110.7], ["M9", 222.4, 112.3], ["M9", 222.4, 113.9],
  ["M9", 265.6, 99.5], ["M9", 265.6, 101.1], ["M9", 265.6, 102.7], ["M9", 265.6, 104.3], ["M9", 265.6, 105.9], ["M9", 265.6, 107.5],
  ["M9", 265.6, 109.1], ["M9", 265.6, 110.7], ["M9", 265.6, 112.3], ["M9", 265.6, 113.9], ["M9", 308.8, 99.5], ["M9", 308.8, 101.1],
  ["M9", 308.8, 102.7], ["M9", 308.8, 104.3], ["M9", 308.8, 105.9], ["M9", 308.8, 107.5], ["M9", 308.8, 109.1], ["M9", 308.8, 110.7],
  ["M9", 308.8, 112.3], ["M9", 308.8, 113.9], ["M9", 352.0, 99.5], ["M9", 352.0, 101.1], ["M9", 352.0, 102.7], ["M9", 352.0, 104.3],
  ["M9", 352.0, 105.9], ["M9", 352.0, 107.5], ["M9", 352.0, 109.1], ["M9", 352.0, 110.7], ["M9", 352.0, 112.3], ["M9", 352.0, 113.9],
  ["M9", 395.2, 99.5], ["M9", 395.2, 101.1], ["M9", 395.2, 102.7], ["M9", 395.2, 104.3], ["M9", 395.2, 105.9], ["M9", 395.2, 107.5],
  ["M9", 395.2, 109.1], ["M9", 395.2, 110.7], ["M9", 395.2, 112.3], ["M9", 395.2, 113.9], ["M9", 438.4, 99.5], ["M9", 438.4, 101.1],
  ["M9", 438.4, 102.7], ["M9", 438.4, 104.3], ["M9", 438.4, 105.9], ["M9", 438.4, 107.5], ["M9", 438.4, 109.1], ["M9", 438.4, 110.7],
  ["M9", 438.4, 112.3], ["M9", 438.4, 113.9], ["M9", 481.6, 99.5], ["M9", 481.6, 101.1], ["M9", 481.6, 102.7], ["M9", 481.6, 104.3],
  ["M9", 481.6, 105.9], ["M9", 481.6, 107.5], ["M9", 481.6, 109.1], ["M9", 481.6, 110.7], ["M9", 481.6, 112.3], ["M9", 481.6, 113.9],
  ["M9", 524.8, 99.5], ["M9", 524.8, 101.1], ["M9", 524.8, 102.7], ["M9", 524.8, 104.3], ["M9", 524.8, 105.9], ["M9", 524.8, 107.5],
  ["M9", 524.8, 109.1], ["M9", 524.8, 110.7], ["M9", 524.8, 112.3], ["M9", 524.8, 113.9], ["M9", 568.0, 99.5], ["M9", 568.0, 101.1],
  ["M9", 568.0, 102.7], ["M9", 568.0, 104.3], ["M9", 568.0, 105.9], ["M9", 568.0, 107.5], ["M9", 568.0, 109.1], ["M9", 568.0, 110.7],
  ["M9", 568.0, 112.3], ["M9", 568.0, 113.9], ["M9", 611.2, 99.5], ["M9", 611.2, 101.1], ["M9", 611.2, 102.7], ["M9", 611.2, 104.3],
  ["M9", 611.2, 105.9], ["M9", 611.2, 107.5], ["M9", 611.2, 109.1], ["M9", 611.2, 110.7], ["M9", 611.2, 112.3], ["M9", 611.2, 113.9],
  ["M9", 654.4, 99.5], ["M9", 654.4, 101.1], ["M9", 654.4, 102.7], ["M9", 654.4, 104.3], ["M9", 654.4, 105.9], ["M9", 654.4, 107.5],
  ["M9", 654.4, 109.1], ["M9", 654.4, 110.7], ["M9", 654.4, 112.3], ["M9", 654.4, 113.9], ["M9", 697.6, 99.5], ["M9", 697.6, 101.1],
  ["M9", 697.6, 102.7], ["M9", 697.6, 104.3], ["M9", 697.6, 105.9], ["M9", 697.6, 107.5], ["M9", 697.6, 109.1], ["M9", 697.6, 110.7],
  ["M9", 697.6, 112.3], ["M9", 697.6, 113.9], ["M9", 740.8, 99.5], ["M9", 740.8, 101.1], ["M9", 740.8, 102.7], ["M9", 740.8, 104.3],
  ["M9", 740.8, 105.9], ["M9", 740.8, 107.5], ["M9", 740.8, 109.1], ["M9", 740.8, 110.7], ["M9", 740.8, 112.3], ["M9", 740.8, 113.9],
  ["M9", 784.0, 99.5], ["M9", 784.0, 101.1], ["M9", 784.0, 102.7], ["M9", 784.0, 104.3], ["M9", 784.0, 105.9], ["M9", 784.0, 107.5],
  ["M9", 784.0, 109.1], ["M9", 784.0, 110.7], ["M9", 784.0, 112.3], ["M9", 784.0, 113.9], ["M9", 827.2, 99.5], ["M9", 827.2, 101.1],
  ["M9", 827.2, 102.7], ["M9", 827.2, 104.3], ["M9", 827.2, 105.9], ["M9", 827.2, 107.5], ["M9", 827.2, 109.1], ["M9", 827.2, 110.7],
  ["M9", 827.2, 112.3], ["M9", 827.2, 113.9], ["M9", 870.4, 99.5], ["M9", 870.4, 101.1], ["M9", 870.4, 102.7], ["M9", 870.4, 104.3],
  ["M9", 870.4, 105.9], ["M9", 870.4, 107.5], ["M9", 870.4, 109.1], ["M9", 870.4, 110.7], ["M9", 870.4, 112.3], ["M9", 870.4, 113.9],
  ["M9", 913.6, 99.5], ["M9", 913.6, 101.1], ["M9", 913.6, 102.7], ["M9", 913.6, 104.3], ["M9", 913.6, 105.9], ["M9", 913.6, 107.5],
  ["M9", 913.6, 109.1], ["M9", 913.6, 110.7], ["M9", 913.6, 112.3], ["M9", 913.6, 113.9], ["M9", 956.8, 99.5], ["M9", 956.8, 101.1],
  ["M9", 956.8, 102.7], ["M9", 956.8, 104.3], ["M9", 956.8, 105.9], ["M9", 956.8, 107.5], ["M9", 956.8, 109.1], ["M9", 956.8, 110.7],
  ["M9", 956.8, 112.3], ["M9", 956.8, 113.9], ["M9", 17.2, 142.1], ["M9", 17.2, 143.7], ["M9", 17.2, 145.3], ["M9", 17.2, 146.9],
  ["M9", 17.2, 148.5], ["M9", 17.2, 150.1], ["M9", 17.2, 151.7], ["M9", 17.2, 153.3], ["M9", 17.2, 154.9], ["M9", 17.2, 156.5],
  ["M9", 60.4, 142.1], ["M9", 60.4, 143.7], ["M9", 60.4, 145.3], ["M9", 60.4, 146.9], ["M9", 60.4, 148.5], ["M9", 60.4, 150.1],
  ["M9", 60.4, 151.7], ["M9", 60.4, 153.3], ["M9", 60.4, 154.9], ["M9", 60.4, 156.5], ["M9", 103.6, 142.1], ["M9", 103.6, 143.7],
  ["M9", 103.6, 145.3], ["M9", 103.6, 146.9], ["M9", 103.6, 148.5], ["M9", 103.6, 150.1], ["M9", 103.6, 151.7], ["M9", 103.6, 153.3],
  ["M9", 103.6, 154.9], ["M9", 103.6, 156.5], ["M9", 146.8, 142.1], ["M9", 146.8, 143.7], ["M9", 146.8, 145.3], ["M9", 146.8, 146.9],
  ["M9", 146.8, 148.5], ["M9", 146.8, 150.1], ["M9", 146.8, 151.7], ["M9", 146.8, 153.3], ["M9", 146.8, 154.9], ["M9", 146.8, 156.5],
  ["M9", 190.0, 142.1], ["M9", 190.0, 143.7], ["M9", 190.0, 145.3], ["M9", 190.0, 146.9], ["M9", 190.0, 148.5], ["M9", 190.0, 150.1],
  ["M9", 190.0, 151.7], ["M9", 190.0, 153.3], ["M9", 190.0, 154.9], ["M9", 190.0, 156.5], ["M9", 233.2, 142.1], ["M9", 233.2, 143.7],
  ["M9", 233.2, 145.3], ["M9", 233.2, 146.9], ["M9", 233.2, 148.5], ["M9", 233.2, 150.1], ["M9", 233.2, 151.7], ["M9", 233.2, 153.3],
  ["M9", 233.2, 154.9], ["M9", 233.2, 156.5], ["M9", 276.4, 142.1], ["M9", 276.4, 143.7], ["M9", 276.4, 145.3], ["M9", 276.4, 146.9],
  ["M9", 276.4, 148.5], ["M9", 276.4, 150.1], ["M9", 276.4, 151.7], ["M9", 276.4, 153.3], ["M9", 276.4, 154.9], ["M9", 276.4, 156.5],
  ["M9", 319.6, 142.1], ["M9", 319.6, 143.7], ["M9", 319.6, 145.3], ["M9", 319.6, 146.9], ["M9", 319.6, 148.5], ["M9", 319.6, 150.1],
  ["M9", 319.6, 151.7], ["M9", 319.6, 153.3], ["M9", 319.6, 154.9], ["M9", 319.6, 156.5], ["M9", 362.8, 142.1], ["M9", 362.8, 143.7],
  ["M9", 362.8, 145.3], ["M9", 362.8, 146.9], ["M9", 362.8, 148.5], ["M9", 362.8, 150.1], ["M9", 362.8, 151.7], ["M9", 362.8, 153.3],
  ["M9", 362.8, 154.9], ["M9", 362.8, 156.5], ["M9", 406.0, 142.1], ["M9", 406.0, 143.7], ["M9", 406.0, 145.3], ["M9", 406.0, 146.9],
  ["M9", 406.0, 148.5], ["M9", 406.0, 150.1], ["M9", 406.0, 151.7], ["M9", 406.0, 153.3], ["M9", 406.0, 154.9], ["M9", 406.0, 156.5],
  ["M9", 449.2, 142.1], ["M9", 449.2, 143.7], ["M9", 449.2, 145.3], ["M9", 449.2, 146.9], ["M9", 449.2, 148.5], ["M9", 449.2, 150.1],
  ["M9", 449.2, 151.7], ["M9", 449.2, 153.3], ["M9", 449.2, 154.9], ["M9", 449.2, 156.5], ["M9", 492.4, 142.1], ["M9", 492.4, 143.7],
  ["M9", 492.4, 145.3], ["M9", 492.4, 146.9], ["M9", 492.4, 148.5], ["M9", 492.4, 150.1], ["M9", 492.4, 151.7], ["M9", 492.4, 153.3],
  ["M9", 492.4, 154.9], ["M9", 492.4, 156.5], ["M9", 535.6, 142.1], ["M9", 535.6, 143.7], ["M9", 535.6, 145.3], ["M9", 535.6, 146.9],
  ["M9", 535.6, 148.5], ["M9", 535.6, 150.1], ["M9", 535.6, 151.7], ["M9", 535.6, 153.3], ["M9", 535.6, 154.9], ["M9", 535.6, 156.5],
  ["M9", 578.8, 142.1], ["M9", 578.8, 143.7], ["M9", 578.8, 145.3], ["M9", 578.8, 146.9], ["M9", 578.8, 148.5], ["M9", 578.8, 150.1],
  ["M9", 578.8, 151.7], ["M9", 578.8, 153.3], ["M9", 578.8, 154.9], ["M9", 578.8, 156.5], ["M9", 622.0, 142.1], ["M9", 622.0, 143.7],
  ["M9", 622.0, 145.3], ["M9", 622.0, 146.9], ["M9", 622.0, 148.5], ["M9", 622.0, 150.1], ["M9", 622.0, 151.7], ["M9", 622.0, 153.3],
  ["M9", 622.0, 154.9], ["M9", 622.0, 156.5], ["M9", 665.2, 142.1], ["M9", 665.2, 143.7], ["M9", 665.2, 145.3], ["M9", 665.2, 146.9],
  ["M9", 665.2, 148.5], ["M9", 665.2, 150.1], ["M9", 665.2, 151.7], ["M9", 665.2, 153.3], ["M9", 665.2, 154.9], ["M9", 665.2, 156.5],
  ["M9", 708.4, 142.1], ["M9", 708.4, 143.7], ["M9", 708.4, 145.3], ["M9", 708.4, 146.9], ["M9", 708.4, 148.5], ["M9", 708.4, 150.1],
  ["M9", 708.4, 151.7], ["M9", 708.4, 153.3], ["M9", 708.4, 154.9], ["M9", 708.4, 156.5], ["M9", 751.6, 142.1], ["M9", 751.6, 143.7],
  ["M9", 751.6, 145.3], ["M9", 751.6, 146.9], ["M9", 751.6, 148.5], ["M9", 751.6, 150.1], ["M9", 751.6, 151.7], ["M9", 751.6, 153.3],
  ["M9", 751.6, 154.9], ["M9", 751.6, 156.5], ["M9", 794.8, 142.1], ["M9", 794.8, 143.7], ["M9", 794.8, 145.3], ["M9", 794.8, 146.9],
  ["M9", 794.8, 148.5], ["M9", 794.8, 150.1], ["M9", 794.8, 151.7], ["M9", 794.8, 153.3], ["M9", 794.8, 154.9], ["M9", 794.8, 156.5],
  ["M9", 838.0, 142.1], ["M9", 838.0, 143.7], ["M9", 838.0, 145.3], ["M9", 838.0, 146.9], ["M9", 838.0, 148.5], ["M9", 838.0, 150.1],
  ["M9", 838.0, 151.7], ["M9", 838.0, 153.3], ["M9", 838.0, 154.9], ["M9", 838.0, 156.5], ["M9", 881.2, 142.1], ["M9", 881.2, 143.7],
  ["M9", 881.2, 145.3], ["M9", 881.2, 146.9], ["M9", 881.2, 148.5], ["M9", 881.2, 150.1], ["M9", 881.2, 151.7], ["M9", 881.2, 153.3],
  ["M9", 881.2, 154.9], ["M9", 881.2, 156.5], ["M9", 924.4, 142.1], ["M9", 924.4, 143.7], ["M9", 924.4, 145.3], ["M9", 924.4, 146.9],
  ["M9", 924.4, 148.5], ["M9", 924.4, 150.1], ["M9", 924.4, 151.7], ["M9", 924.4, 153.3], ["M9", 924.4, 154.9], ["M9", 924.4, 156.5],
]
sources.VSS = [
  ["M9", 1.0, 14.1], ["M9", 1.0, 15.7], ["M9", 1.0, 17.3], ["M9", 1.0, 18.9], ["M9", 1.0, 20.5], ["M9", 1.0, 22.1],
  ["M9", 1.0, 23.7], ["M9", 1.0, 25.3], ["M9", 1.0, 26.9], ["M9", 1.0, 28.5], ["M9", 44.2, 14.1], ["M9", 44.2, 15.7],
  ["M9", 44.2, 17.3], ["M9", 44.2, 18.9], ["M9", 44.2, 20.5], ["M9", 44.2, 22.1], ["M9", 44.2, 23.7], ["M9", 44.2, 25.3],
  ["M9", 44.2, 26.9], ["M9", 44.2, 28.5], ["M9", 87.4, 14.1], ["M9", 87.4, 15.7], ["M9", 87.4, 17.3], ["M9", 87.4, 18.9],
  ["M9", 87.4, 20.5], ["M9", 87.4, 22.1], ["M9", 87.4, 23.7], ["M9", 87.4, 25.3], ["M9", 87.4, 26.9], ["M9", 87.4, 28.5],
  ["M9", 130.6, 14.1], ["M9", 130.6, 15.7], ["M9", 130.6, 17.3], ["M9", 130.6, 18.9], ["M9", 130.6, 20.5], ["M9", 130.6, 22.1],
  ["M9", 130.6, 23.7], ["M9", 130.6, 25.3], ["M9", 130.6, 26.9], ["M9", 130.6, 28.5], ["M9", 173.8, 14.1], ["M9", 173.8, 15.7],
  ["M9", 173.8, 17.3], ["M9", 173.8, 18.9], ["M9", 173.8, 20.5], ["M9", 173.8, 22.1], ["M9", 173.8, 23.7], ["M9", 173.8, 25.3],
  ["M9", 173.8, 26.9], ["M9", 173.8, 28.5], ["M9", 217.0, 14.1], ["M9", 217.0, 15.7], ["M9", 217.0, 17.3], ["M9", 217.0, 18.9],
  ["M9", 217.0, 20.5], ["M9", 217.0, 22.1], ["M9", 217.0, 23.7], ["M9", 217.0, 25.3], ["M9", 217.0, 26.9], ["M9", 217.0, 28.5],
  ["M9", 260.2, 14.1], ["M9", 260.2, 15.7], ["M9", 260.2, 17.3], ["M9", 260.2, 18.9], ["M9", 260.2, 20.5], ["M9", 260.2, 22.1],
  ["M9", 260.2, 23.7], ["M9", 260.2, 25.3], ["M9", 260.2, 26.9], ["M9", 260.2, 28.5], ["M9", 303.4, 14.1], ["M9", 303.4, 15.7],
  ["M9", 303.4, 17.3], ["M9", 303.4, 18.9], ["M9", 303.4, 20.5], ["M9", 303.4, 22.1], ["M9", 303.4, 23.7], ["M9", 303.4, 25.3],
  ["M9", 303.4, 26.9], ["M9", 303.4, 28.5], ["M9", 346.6, 14.1], ["M9", 346.6, 15.7], ["M9", 346.6, 17.3], ["M9", 346.6, 18.9],
  ["M9", 346.6, 20.5], ["M9", 346.6, 22.1], ["M9", 346.6, 23.7], ["M9", 346.6, 25.3], ["M9", 346.6, 26.9], ["M9", 346.6, 28.5],
  ["M9", 389.8, 14.1], ["M9", 389.8, 15.7], ["M9", 389.8, 17.3], ["M9", 389.8, 18.9], ["M9", 389.8, 20.5], ["M9", 389.8, 22.1],
  ["M9", 389.8, 23.7], ["M9", 389.8, 25.3], ["M9", 389.8, 26.9], ["M9", 389.8, 28.5], ["M9", 433.0, 14.1], ["M9", 433.0, 15.7],
  ["M9", 433.0, 17.3], ["M9", 433.0, 18.9], ["M9", 433.0, 20.5], ["M9", 433.0, 22.1], ["M9", 433.0, 23.7], ["M9", 433.0, 25.3],
  ["M9", 433.0, 26.9], ["M9", 433.0, 28.5], ["M9", 476.2, 14.1], ["M9", 476.2, 15.7], ["M9", 476.2, 17.3], ["M9", 476.2, 18.9],
  ["M9", 476.2, 20.5], ["M9", 476.2, 22.1], ["M9", 476.2, 23.7], ["M9", 476.2, 25.3], ["M9", 476.2, 26.9], ["M9", 476.2, 28.5],
  ["M9", 519.4, 14.1], ["M9", 519.4, 15.7], ["M9", 519.4, 17.3], ["M9", 519.4, 18.9], ["M9", 519.4, 20.5], ["M9", 519.4, 22.1],
  ["M9", 519.4, 23.7], ["M9", 519.4, 25.3], ["M9", 519.4, 26.9], ["M9", 519.4, 28.5], ["M9", 562.6, 14.1], ["M9", 562.6, 15.7],
  ["M9", 562.6, 17.3], ["M9", 562.6, 18.9], ["M9", 562.6, 20.5], ["M9", 562.6, 22.1], ["M9", 562.6, 23.7], ["M9", 562.6, 25.3],
  ["M9", 562.6, 26.9], ["M9", 562.6, 28.5], ["M9", 605.8, 14.1], ["M9", 605.8, 15.7], ["M9", 605.8, 17.3], ["M9", 605.8, 18.9],
  ["M9", 605.8, 20.5], ["M9", 605.8, 22.1], ["M9", 605.8, 23.7], ["M9", 605.8, 25.3], ["M9", 605.8, 26.9], ["M9", 605.8, 28.5],
  ["M9", 649.0, 14.1], ["M9", 649.0, 15.7], ["M9", 649.0, 17.3], ["M9", 649.0, 18.9], ["M9", 649.0, 20.5], ["M9", 649.0, 22.1],
  ["M9", 649.0, 23.7], ["M9", 649.0, 25.3], ["M9", 649.0, 26.9], ["M9", 649.0, 28.5], ["M9", 692.2, 14.1], ["M9", 692.2, 15.7],
  ["M9", 692.2, 17.3], ["M9", 692.2, 18.9], ["M9", 692.2, 20.5], ["M9", 692.2, 22.1], ["M9", 692.2, 23.7], ["M9", 692.2, 25.3],
  ["M9", 692.2, 26.9], ["M9", 692.2, 28.5], ["M9", 735.4, 14.1], ["M9", 735.4, 15.7], ["M9", 735.4, 17.3], ["M9", 735.4, 18.9],
  ["M9", 735.4, 20.5], ["M9", 735.4, 22.1], ["M9", 735.4, 23.7], ["M9", 735.4, 25.3], ["M9", 735.4, 26.9], ["M9", 735.4, 28.5],
  ["M9", 778.6, 14.1], ["M9", 778.6, 15.7], ["M9", 778.6, 17.3], ["M9", 778.6, 18.9], ["M9", 778.6, 20.5], ["M9", 778.6, 22.1],
  ["M9", 778.6, 23.7], ["M9", 778.6, 25.3], ["M9", 778.6, 26.9], ["M9", 778.6, 28.5], ["M9", 821.8, 14.1], ["M9", 821.8, 15.7],
  ["M9", 821.8, 17.3], ["M9", 821.8, 18.9], ["M9", 821.8, 20.5], ["M9", 821.8, 22.1], ["M9", 821.8, 23.7], ["M9", 821.8, 25.3],
  ["M9", 821.8, 26.9], ["M9", 821.8, 28.5], ["M9", 865.0, 14.1], ["M9", 865.0, 15.7], ["M9", 865.0, 17.3], ["M9", 865.0, 18.9],
  ["M9", 865.0, 20.5], ["M9", 865.0, 22.1], ["M9", 865.0, 23.7], ["M9", 865.0, 25.3], ["M9", 865.0, 26.9], ["M9", 865.0, 28.5],
  ["M9", 908.2, 14.1], ["M9", 908.2, 15.7], ["M9", 908.2, 17.3], ["M9", 908.2, 18.9], ["M9", 908.2, 20.5], ["M9", 908.2, 22.1],
  ["M9", 908.2, 23.7], ["M9", 908.2, 25.3], ["M9", 908.2, 26.9], ["M9", 908.2, 28.5], ["M9", 951.4, 14.1], ["M9", 951.4, 15.7],
  ["M9", 951.4, 17.3], ["M9", 951.4, 18.9], ["M9", 951.4, 20.5], ["M9", 951.4, 22.1], ["M9", 951.4, 23.7], ["M9", 951.4, 25.3],
  ["M9", 951.4, 26.9], ["M9", 951.4, 28.5], ["M9", 11.8, 56.8], ["M9", 11.8, 58.4], ["M9", 11.8, 60.0], ["M9", 11.8, 61.6],
  ["M9", 11.8, 63.2], ["M9", 11.8, 64.8], ["M9", 11.8, 66.4], ["M9", 11.8, 68.0], ["M9", 11.8, 69.6], ["M9", 11.8, 71.2],
  ["M9", 55.0, 56.8], ["M9", 55.0, 58.4], ["M9", 55.0, 60.0], ["M9", 55.0, 61.6], ["M9", 55.0, 63.2], ["M9", 55.0, 64.8],
  ["M9", 55.0, 66.4], ["M9", 55.0, 68.0], ["M9", 55.0, 69.6], ["M9", 55.0, 71.2], ["M9", 98.2, 56.8], ["M9", 98.2, 58.4],
  ["M9", 98.2, 60.0], ["M9", 98.2, 61.6], ["M9", 98.2, 63.2], ["M9", 98.2, 64.8], ["M9", 98.2, 66.4], ["M9", 98.2, 68.0],
  ["M9", 98.2, 69.6], ["M9", 98.2, 71.2], ["M9", 141.4, 56.8], ["M9", 141.4, 58.4], ["M9", 141.4, 60.0], ["M9", 141.4, 61.6],
  ["M9", 141.4, 63.2], ["M9", 141.4, 64.8], ["M9", 141.4, 66.4], ["M9", 141.4, 68.0], ["M9", 141.4, 69.6], ["M9", 141.4, 71.2],
  ["M9", 184.6, 56.8], ["M9", 184.6, 58.4], ["M9", 184.6, 60.0], ["M9", 184.6, 61.6], ["M9", 184.6, 63.2], ["M9", 184.6, 64.8],
  ["M9", 184.6, 66.4], ["M9", 184.6, 68.0], ["M9", 184.6, 69.6], ["M9", 184.6, 71.2], ["M9", 227.8, 56.8], ["M9", 227.8, 58.4],
  ["M9", 227.8, 60.0], ["M9", 227.8, 61.6], ["M9", 227.8, 63.2], ["M9", 227.8, 64.8], ["M9", 227.8, 66.4], ["M9", 227.8, 68.0],
  ["M9", 227.8, 69.6], ["M9", 227.8, 71.2], ["M9", 271.0, 56.8], ["M9", 271.0, 58.4], ["M9", 271.0, 60.0], ["M9", 271.0, 61.6],
  ["M9", 271.0, 63.2], ["M9", 271.0, 64.8], ["M9", 271.0, 66.4], ["M9", 271.0, 68.0], ["M9", 271.0, 69.6], ["M9", 271.0, 71.2],
  ["M9", 314.2, 56.8], ["M9", 314.2, 58.4], ["M9", 314.2, 60.0], ["M9", 314.2, 61.6], ["M9", 314.2, 63.2], ["M9", 314.2, 64.8],
  ["M9", 314.2, 66.4], ["M9", 314.2, 68.0], ["M9", 314.2, 69.6], ["M9", 314.2, 71.2], ["M9", 357.4, 56.8], ["M9", 357.4, 58.4],
  ["M9", 357.4, 60.0], ["M9", 357.4, 61.6], ["M9", 357.4, 63.2], ["M9", 357.4, 64.8], ["M9", 357.4, 66.4], ["M9", 357.4, 68.0],
  ["M9", 357.4, 69.6], ["M9", 357.4, 71.2], ["M9", 400.6, 56.8], ["M9", 400.6, 58.4], ["M9", 400.6, 60.0], ["M9", 400.6, 61.6],
  ["M9", 400.6, 63.2], ["M9", 400.6, 64.8], ["M9", 400.6, 66.4], ["M9", 400.6, 68.0], ["M9", 400.6, 69.6], ["M9", 400.6, 71.2],
  ["M9", 443.8, 56.8], ["M9", 443.8, 58.4], ["M9", 443.8, 60.0], ["M9", 443.8, 61.6], ["M9", 443.8, 63.2], ["M9", 443.8, 64.8],
  ["M9", 443.8, 66.4], ["M9", 443.8, 68.0], ["M9", 443.8, 69.6], ["M9", 443.8, 71.2], ["M9", 487.0, 56.8], ["M9", 487.0, 58.4],
  ["M9", 487.0, 60.0], ["M9", 487.0, 61.6], ["M9", 487.0, 63.2], ["M9", 487.0, 64.8], ["M9", 487.0, 66.4], ["M9", 487.0, 68.0],
  ["M9", 487.0, 69.6], ["M9", 487.0, 71.2], ["M9", 530.2, 56.8], ["M9", 530.2, 58.4], ["M9", 530.2, 60.0], ["M9", 530.2, 61.6],
  ["M9", 530.2, 63.2], ["M9", 530.2, 64.8], ["M9", 530.2, 66.4], ["M9", 530.2, 68.0], ["M9", 530.2, 69.6], ["M9", 530.2, 71.2],
  ["M9", 573.4, 56.8], ["M9", 573.4, 58.4], ["M9", 573.4, 60.0], ["M9", 573.4, 61.6], ["M9", 573.4, 63.2], ["M9", 573.4, 64.8],
  ["M9", 573.4, 66.4], ["M9", 573.4, 68.0], ["M9", 573.4, 69.6], ["M9", 573.4, 71.2], ["M9", 616.6, 56.8], ["M9", 616.6, 58.4],
  ["M9", 616.6, 60.0], ["M9", 616.6, 61.6], ["M9", 616.6, 63.2], ["M9", 616.6, 64.8], ["M9", 616.6, 66.4], ["M9", 616.6, 68.0],
  ["M9", 616.6, 69.6], ["M9", 616.6, 71.2], ["M9", 659.8, 56.8], ["M9", 659.8, 58.4], ["M9", 659.8, 60.0], ["M9", 659.8, 61.6],
  ["M9", 659.8, 63.2], ["M9", 659.8, 64.8], ["M9", 659.8, 66.4], ["M9", 659.8, 68.0], ["M9", 659.8, 69.6], ["M9", 659.8, 71.2],
  ["M9", 703.0, 56.8], ["M9", 703.0, 58.4], ["M9", 703.0, 60.0], ["M9", 703.0, 61.6], ["M9", 703.0, 63.2], ["M9", 703.0, 64.8],
  ["M9", 703.0, 66.4], ["M9", 703.0, 68.0], ["M9", 703.0, 69.6], ["M9", 703.0, 71.2], ["M9", 746.2, 56.8], ["M9", 746.2, 58.4],
  ["M9", 746.2, 60.0], ["M9", 746.2, 61.6], ["M9", 746.2, 63.2], ["M9", 746.2, 64.8], ["M9", 746.2, 66.4], ["M9", 746.2, 68.0],
  ["M9", 746.2, 69.6], ["M9", 746.2, 71.2], ["M9", 789.4, 56.8], ["M9", 789.4, 58.4], ["M9", 789.4, 60.0], ["M9", 789.4, 61.6],
  ["M9", 789.4, 63.2], ["M9", 789.4, 64.8], ["M9", 789.4, 66.4], ["M9", 789.4, 68.0], ["M9", 789.4, 69.6], ["M9", 789.4, 71.2],
  ["M9", 832.6, 56.8], ["M9", 832.6, 58.4], ["M9", 832.6, 60.0], ["M9", 832.6, 61.6], ["M9", 832.6, 63.2], ["M9", 832.6, 64.8],
  ["M9", 832.6, 66.4], ["M9", 832.6, 68.0], ["M9", 832.6, 69.6], ["M9", 832.6, 71.2], ["M9", 875.8, 56.8], ["M9", 875.8, 58.4],
  ["M9", 875.8, 60.0], ["M9", 875.8, 61.6], ["M9", 875.8, 63.2], ["M9", 875.8, 64.8], ["M9", 875.8, 66.4], ["M9", 875.8, 68.0],
  ["M9", 875.8, 69.6], ["M9", 875.8, 71.2], ["M9", 919.0, 56.8], ["M9", 919.0, 58.4], ["M9", 919.0, 60.0], ["M9", 919.0, 61.6],
  ["M9", 919.0, 63.2], ["M9", 919.0, 64.8], ["M9", 919.0, 66.4], ["M9", 919.0, 68.0], ["M9", 919.0, 69.6], ["M9", 919.0, 71.2],
  ["M9", 1.0, 99.5], ["M9", 1.0, 101.1], ["M9", 1.0, 102.7], ["M9", 1.0, 104.3], ["M9", 1.0, 105.9], ["M9", 1.0, 107.5],
  ["M9", 1.0, 109.1], ["M9", 1.0, 110.7], ["M9", 1.0, 112.3], ["M9", 1.0, 113.9], ["M9", 44.2, 99.5], ["M9", 44.2, 101.1],
  ["M9", 44.2, 102.7], ["M9", 44.2, 104.3], ["M9", 44.2, 105.9], ["M9", 44.2, 107.5], ["M9", 44.2, 109.1], ["M9", 44.2, 110.7],
  ["M9", 44.2, 112.3], ["M9", 44.2, 113.9], ["M9", 87.4, 99.5], ["M9", 87.4, 101.1], ["M9", 87.4, 102.7], ["M9", 87.4, 104.3],
  ["M9", 87.4, 105.9], ["M9", 87.4, 107.5], ["M9", 87.4, 109.1], ["M9", 87.4, 110.7], ["M9", 87.4, 112.3], ["M9", 87.4, 113.9],
  ["M9", 130.6, 99.5], ["M9", 130.6, 101.1], ["M9", 130.6, 102.7], ["M9", 130.6, 104.3], ["M9", 130.6, 105.9], ["M9", 130.6, 107.5],
  ["M9", 130.6, 109.1], ["M9", 130.6, 110.7], ["M9", 130.6, 112.3], ["M9", 130.6, 113.9], ["M9", 173.8, 99.5], ["M9", 173.8, 101.1],
  ["M9", 173.8, 102.7], ["M9", 173.8, 104.3], ["M9", 173.8, 105.9], ["M9", 173.8, 107.5], ["M9", 173.8, 109.1], ["M9", 173.8, 110.7],
  ["M9", 173.8, 112.3], ["M9", 173.8, 113.9], ["M9", 217.0, 99.5], ["M9", 217.0, 101.1], ["M9", 217.0, 102.7], ["M9", 217.0, 104.3],
  ["M9", 217.0, 105.9], ["M9", 217.0, 107.5], ["M9", 217.0, 109.1], ["M9", 217.0, 110.7], ["M9", 217.0, 112.3], ["M9", 217.0, 113.9],
  ["M9", 260.2, 99.5], ["M9", 260.2, 101.1], ["M9", 260.2, 102.7], ["M9", 260.2, 104.3], ["M9", 260.2, 105.9], ["M9", 260.2, 107.5],
  ["M9", 260.2, 109.1], ["M9", 260.2, 110.7], ["M9", 260.2, 112.3], ["M9", 260.2, 113.9], ["M9", 303.4, 99.5], ["M9", 303.4, 101.1],
  ["M9", 303.4, 102.7], ["M9", 303.4, 104.3], ["M9", 303.4, 105.9], ["M9", 303.4, 107.5], ["M9", 303.4, 109.1], ["M9", 303.4, 110.7],
  ["M9", 303.4, 112.3], ["M9", 303.4, 113.9], ["M9", 346.6, 99.5], ["M9", 346.6, 101.1], ["M9", 346.6, 102.7], ["M9", 346.6, 104.3],
  ["M9", 346.6, 105.9], ["M9", 346.6, 107.5], ["M9", 346.6, 109.1], ["M9", 346.6, 110.7], ["M9", 346.6, 112.3], ["M9", 346.6, 113.9],
  ["M9", 389.8, 99.5], ["M9", 389.8, 101.1], ["M9", 389.8, 102.7], ["M9", 389.8, 104.3], ["M9", 389.8, 105.9], ["M9", 389.8, 107.5],
  ["M9", 389.8, 109.1], ["M9", 389.8, 110.7], ["M9", 389.8, 112.3], ["M9", 389.8, 113.9], ["M9", 433.0, 99.5], ["M9", 433.0, 101.1],
  ["M9", 433.0, 102.7], ["M9", 433.0, 104.3], ["M9", 433.0, 105.9], ["M9", 433.0, 107.5], ["M9", 433.0, 109.1], ["M9", 433.0, 110.7],
  ["M9", 433.0, 112.3], ["M9", 433.0, 113.9], ["M9", 476.2, 99.5], ["M9", 476.2, 101.1], ["M9", 476.2, 102.7], ["M9", 476.2, 104.3],
  ["M9", 476.2, 105.9], ["M9", 476.2, 107.5], ["M9", 476.2, 109.1], ["M9", 476.2, 110.7], ["M9", 476.2, 112.3], ["M9", 476.2, 113.9],
  ["M9", 519.4, 99.5], ["M9", 519.4, 101.1], ["M9", 519.4, 102.7], ["M9", 519.4, 104.3], ["M9", 519.4, 105.9], ["M9", 519.4, 107.5],
  ["M9", 519.4, 109.1], ["M9", 519.4, 110.7], ["M9", 519.4, 112.3], ["M9", 519.4, 113.9], ["M9", 562.6, 99.5], ["M9", 562.6, 101.1],
  ["M9", 562.6, 102.7], ["M9", 562.6, 104.3], ["M9", 562.6, 105.9], ["M9", 562.6, 107.5], ["M9", 562.6, 109.1], ["M9", 562.6, 110.7],
  ["M9", 562.6, 112.3], ["M9", 562.6, 113.9], ["M9", 605.8, 99.5], ["M9", 605.8, 101.1], ["M9", 605.8, 102.7], ["M9", 605.8, 104.3],
  ["M9", 605.8, 105.9], ["M9", 605.8, 107.5], ["M9", 605.8, 109.1], ["M9", 605.8, 110.7], ["M9", 605.8, 112.3], ["M9", 605.8, 113.9],
  ["M9", 649.0, 99.5], ["M9", 649.0, 101.1], ["M9", 649.0, 102.7], ["M9", 649.0, 104.3], ["M9", 649.0, 105.9], ["M9", 649.0, 107.5],
  ["M9", 649.0, 109.1], ["M9", 649.0, 110.7], ["M9", 649.0, 112.3], ["M9", 649.0, 113.9], ["M9", 692.2, 99.5], ["M9", 692.2, 101.1],
  ["M9", 692.2, 102.7], ["M9", 692.2, 104.3], ["M9", 692.2, 105.9], ["M9", 692.2, 107.5], ["M9", 692.2, 109.1], ["M9", 692.2, 110.7],
  ["M9", 692.2, 112.3], ["M9", 692.2, 113.9], ["M9", 735.4, 99.5], ["M9", 735.4, 101.1], ["M9", 735.4, 102.7], ["M9", 735.4, 104.3],
  ["M9", 735.4, 105.9], ["M9", 735.4, 107.5], ["M9", 735.4, 109.1], ["M9", 735.4, 110.7], ["M9", 735.4, 112.3], ["M9", 735.4, 113.9],
  ["M9", 778.6, 99.5], ["M9", 778.6, 101.1], ["M9", 778.6, 102.7], ["M9", 778.6, 104.3], ["M9", 778.6, 105.9], ["M9", 778.6, 107.5],
  ["M9", 778.6, 109.1], ["M9", 778.6, 110.7], ["M9", 778.6, 112.3], ["M9", 778.6, 113.9], ["M9", 821.8, 99.5], ["M9", 821.8, 101.1],
  ["M9", 821.8, 102.7], ["M9", 821.8, 104.3], ["M9", 821.8, 105.9], ["M9", 821.8, 107.5], ["M9", 821.8, 109.1], ["M9", 821.8, 110.7],
  ["M9", 821.8, 112.3], ["M9", 821.8, 113.9], ["M9", 865.0, 99.5], ["M9", 865.0, 101.1], ["M9", 865.0, 102.7], ["M9", 865.0, 104.3],
  ["M9", 865.0, 105.9], ["M9", 865.0, 107.5], ["M9", 865.0, 109.1], ["M9", 865.0, 110.7], ["M9", 865.0, 112.3], ["M9", 865.0, 113.9],
  ["M9", 908.2, 99.5], ["M9", 908.2, 101.1], ["M9", 908.2, 102.7], ["M9", 908.2, 104.3], ["M9", 908.2, 105.9], ["M9", 908.2, 107.5],
  ["M9", 908.2, 109.1], ["M9", 908.2, 110.7], ["M9", 908.2, 112.3], ["M9", 908.2, 113.9], ["M9", 951.4, 99.5], ["M9", 951.4, 101.1],
  ["M9", 951.4, 102.7], ["M9", 951.4, 104.3], ["M9", 951.4, 105.9], ["M9", 951.4, 107.5], ["M9", 951.4, 109.1], ["M9", 951.4, 110.7],
  ["M9", 951.4, 112.3], ["M9", 951.4, 113.9], ["M9", 11.8, 142.1], ["M9", 11.8, 143.7], ["M9", 11.8, 145.3], ["M9", 11.8, 146.9],
  ["M9", 11.8, 148.5], ["M9", 11.8, 150.1], ["M9", 11.8, 151.7], ["M9", 11.8, 153.3], ["M9", 11.8, 154.9], ["M9", 11.8, 156.5],
  ["M9", 55.0, 142.1], ["M9", 55.0, 143.7], ["M9", 55.0, 145.3], ["M9", 55.0, 146.9], ["M9", 55.0, 148.5], ["M9", 55.0, 150.1],
  ["M9", 55.0, 151.7], ["M9", 55.0, 153.3], ["M9", 55.0, 154.9], ["M9", 55.0, 156.5], ["M9", 98.2, 142.1], ["M9", 98.2, 143.7],
  ["M9", 98.2, 145.3], ["M9", 98.2, 146.9], ["M9", 98.2, 148.5], ["M9", 98.2, 150.1], ["M9", 98.2, 151.7], ["M9", 98.2, 153.3],
  ["M9", 98.2, 154.9], ["M9", 98.2, 156.5], ["M9", 141.4, 142.1], ["M9", 141.4, 143.7], ["M9", 141.4, 145.3], ["M9", 141.4, 146.9],
  ["M9", 141.4, 148.5], ["M9", 141.4, 150.1], ["M9", 141.4, 151.7], ["M9", 141.4, 153.3], ["M9", 141.4, 154.9], ["M9", 141.4, 156.5],
  ["M9", 184.6, 142.1], ["M9", 184.6, 143.7], ["M9", 184.6, 145.3], ["M9", 184.6, 146.9], ["M9", 184.6, 148.5], ["M9", 184.6, 150.1],
  ["M9", 184.6, 151.7], ["M9", 184.6, 153.3], ["M9", 184.6, 154.9], ["M9", 184.6, 156.5], ["M9", 227.8, 142.1], ["M9", 227.8, 143.7],
  ["M9", 227.8, 145.3], ["M9", 227.8, 146.9], ["M9", 227.8, 148.5], ["M9", 227.8, 150.1], ["M9", 227.8, 151.7], ["M9", 227.8, 153.3],
  ["M9", 227.8, 154.9], ["M9", 227.8, 156.5], ["M9", 271.0, 142.1], ["M9", 271.0, 143.7], ["M9", 271.0, 145.3], ["M9", 271.0, 146.9],
  ["M9", 271.0, 148.5], ["M9", 271.0, 150.1], ["M9", 271.0, 151.7], ["M9", 271.0, 153.3], ["M9", 271.0, 154.9], ["M9", 271.0, 156.5],
  ["M9", 314.2, 142.1], ["M9", 314.2, 143.7], ["M9", 314.2, 145.3], ["M9", 314.2, 146.9], ["M9", 314.2, 148.5], ["M9", 314.2, 150.1],
  ["M9", 314.2, 151.7], ["M9", 314.2, 153.3], ["M9", 314.2, 154.9], ["M9", 314.2, 156.5], ["M9", 357.4, 142.1], ["M9", 357.4, 143.7],
  ["M9", 357.4, 145.3], ["M9", 357.4, 146.9], ["M9", 357.4, 148.5], ["M9", 357.4, 150.1], ["M9", 357.4, 151.7], ["M9", 357.4, 153.3],
  ["M9", 357.4, 154.9], ["M9", 357.4, 156.5], ["M9", 400.6, 142.1], ["M9", 400.6, 143.7], ["M9", 400.6, 145.3], ["M9", 400.6, 146.9],
  ["M9", 400.6, 148.5], ["M9", 400.6, 150.1], ["M9", 400.6, 151.7], ["M9", 400.6, 153.3], ["M9", 400.6, 154.9], ["M9", 400.6, 156.5],
  ["M9", 443.8, 142.1], ["M9", 443.8, 143.7], ["M9", 443.8, 145.3], ["M9", 443.8, 146.9], ["M9", 443.8, 148.5], ["M9", 443.8, 150.1],
  ["M9", 443.8, 151.7], ["M9", 443.8, 153.3], ["M9", 443.8, 154.9], ["M9", 443.8, 156.5], ["M9", 487.0, 142.1], ["M9", 487.0, 143.7],
  ["M9", 487.0, 145.3], ["M9", 487.0, 146.9], ["M9", 487.0, 148.5], ["M9", 487.0, 150.1], ["M9", 487.0, 151.7], ["M9", 487.0, 153.3],
  ["M9", 487.0, 154.9], ["M9", 487.0, 156.5], ["M9", 530.2, 142.1], ["M9", 530.2, 143.7], ["M9", 530.2, 145.3], ["M9", 530.2, 146.9],
  ["M9", 530.2, 148.5], ["M9", 530.2, 150.1], ["M9", 530.2, 151.7], ["M9", 530.2, 153.3], ["M9", 530.2, 154.9], ["M9", 530.2, 156.5],
  ["M9", 573.4, 142.1], ["M9", 573.4, 143.7], ["M9", 573.4, 145.3], ["M9", 573.4, 146.9], ["M9", 573.4, 148.5], ["M9", 573.4, 150.1],
  ["M9", 573.4, 151.7], ["M9", 573.4, 153.3], ["M9", 573.4, 154.9], ["M9", 573.4, 156.5], ["M9", 616.6, 142.1], ["M9", 616.6, 143.7],
  ["M9", 616.6, 145.3], ["M9", 616.6, 146.9], ["M9", 616.6, 148.5], ["M9", 616.6, 150.1], ["M9", 616.6, 151.7], ["M9", 616.6, 153.3],
  ["M9", 616.6, 154.9], ["M9", 616.6, 156.5], ["M9", 659.8, 142.1], ["M9", 659.8, 143.7], ["M9", 659.8, 145.3], ["M9", 659.8, 146.9],
  ["M9", 659.8, 148.5], ["M9", 659.8, 150.1], ["M9", 659.8, 151.7], ["M9", 659.8, 153.3], ["M9", 659.8, 154.9], ["M9", 659.8, 156.5],
  ["M9", 703.0, 142.1], ["M9", 703.0, 143.7], ["M9", 703.0, 145.3], ["M9", 703.0, 146.9], ["M9", 703.0, 148.5], ["M9", 703.0, 150.1],
  ["M9", 703.0, 151.7], ["M9", 703.0, 153.3], ["M9", 703.0, 154.9], ["M9", 703.0, 156.5], ["M9", 746.2, 142.1], ["M9", 746.2, 143.7],
  ["M9", 746.2, 145.3], ["M9", 746.2, 146.9], ["M9", 746.2, 148.5], ["M9", 746.2, 150.1], ["M9", 746.2, 151.7], ["M9", 746.2, 153.3],
  ["M9", 746.2, 154.9], ["M9", 746.2, 156.5], ["M9", 789.4, 142.1], ["M9", 789.4, 143.7], ["M9", 789.4, 145.3], ["M9", 789.4, 146.9],
  ["M9", 789.4, 148.5], ["M9", 789.4, 150.1], ["M9", 789.4, 151.7], ["M9", 789.4, 153.3], ["M9", 789.4, 154.9], ["M9", 789.4, 156.5],
  ["M9", 832.6, 142.1], ["M9", 832.6, 143.7], ["M9", 832.6, 145.3], ["M9", 832.6, 146.9], ["M9", 832.6, 148.5], ["M9", 832.6, 150.1],
  ["M9", 832.6, 151.7], ["M9", 832.6, 153.3], ["M9", 832.6, 154.9], ["M9", 832.6, 156.5], ["M9", 875.8, 142.1], ["M9", 875.8, 143.7],
  ["M9", 875.8, 145.3], ["M9", 875.8, 146.9], ["M9", 875.8, 148.5], ["M9", 875.8, 150.1], ["M9", 875.8, 151.7], ["M9", 875.8, 153.3],
  ["M9", 875.8, 154.9], ["M9", 875.8, 156.5], ["M9", 919.0, 142.1], ["M9", 919.0, 143.7], ["M9", 919.0, 145.3], ["M9", 919.0, 146.9],
  ["M9", 919.0, 148.5], ["M9", 919.0, 150.1], ["M9", 919.0, 151.7], ["M9", 919.0, 153.3], ["M9", 919.0, 154.9], ["M9", 919.0, 156.5],
]

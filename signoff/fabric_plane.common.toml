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
reason = "asynchronous reset pin, taken in by the two-flop synchronizer at the west edge, whose output is registered once more before any load"

# Bumps on the M9 straps, each net every 43.2 um along four staggered rows. Each bump is a
# 16 um pad on the centre line of one of its own straps, fed at ten points 1.6 um apart along
# that strap. They follow the floorplan's die and strap pitch (build/fabric_plane/power_sources.txt)
# and must be written again when the tile outline changes.
[power]
mode = "func"
sources.VDD = [
  ["M9", 6.4, 13.5], ["M9", 6.4, 15.1], ["M9", 6.4, 16.7], ["M9", 6.4, 18.3], ["M9", 6.4, 19.9], ["M9", 6.4, 21.5],
  ["M9", 6.4, 23.1], ["M9", 6.4, 24.7], ["M9", 6.4, 26.3], ["M9", 6.4, 27.9], ["M9", 49.6, 13.5], ["M9", 49.6, 15.1],
  ["M9", 49.6, 16.7], ["M9", 49.6, 18.3], ["M9", 49.6, 19.9], ["M9", 49.6, 21.5], ["M9", 49.6, 23.1], ["M9", 49.6, 24.7],
  ["M9", 49.6, 26.3], ["M9", 49.6, 27.9], ["M9", 92.8, 13.5], ["M9", 92.8, 15.1], ["M9", 92.8, 16.7], ["M9", 92.8, 18.3],
  ["M9", 92.8, 19.9], ["M9", 92.8, 21.5], ["M9", 92.8, 23.1], ["M9", 92.8, 24.7], ["M9", 92.8, 26.3], ["M9", 92.8, 27.9],
  ["M9", 136.0, 13.5], ["M9", 136.0, 15.1], ["M9", 136.0, 16.7], ["M9", 136.0, 18.3], ["M9", 136.0, 19.9], ["M9", 136.0, 21.5],
  ["M9", 136.0, 23.1], ["M9", 136.0, 24.7], ["M9", 136.0, 26.3], ["M9", 136.0, 27.9], ["M9", 179.2, 13.5], ["M9", 179.2, 15.1],
  ["M9", 179.2, 16.7], ["M9", 179.2, 18.3], ["M9", 179.2, 19.9], ["M9", 179.2, 21.5], ["M9", 179.2, 23.1], ["M9", 179.2, 24.7],
  ["M9", 179.2, 26.3], ["M9", 179.2, 27.9], ["M9", 222.4, 13.5], ["M9", 222.4, 15.1], ["M9", 222.4, 16.7], ["M9", 222.4, 18.3],
  ["M9", 222.4, 19.9], ["M9", 222.4, 21.5], ["M9", 222.4, 23.1], ["M9", 222.4, 24.7], ["M9", 222.4, 26.3], ["M9", 222.4, 27.9],
  ["M9", 265.6, 13.5], ["M9", 265.6, 15.1], ["M9", 265.6, 16.7], ["M9", 265.6, 18.3], ["M9", 265.6, 19.9], ["M9", 265.6, 21.5],
  ["M9", 265.6, 23.1], ["M9", 265.6, 24.7], ["M9", 265.6, 26.3], ["M9", 265.6, 27.9], ["M9", 308.8, 13.5], ["M9", 308.8, 15.1],
  ["M9", 308.8, 16.7], ["M9", 308.8, 18.3], ["M9", 308.8, 19.9], ["M9", 308.8, 21.5], ["M9", 308.8, 23.1], ["M9", 308.8, 24.7],
  ["M9", 308.8, 26.3], ["M9", 308.8, 27.9], ["M9", 352.0, 13.5], ["M9", 352.0, 15.1], ["M9", 352.0, 16.7], ["M9", 352.0, 18.3],
  ["M9", 352.0, 19.9], ["M9", 352.0, 21.5], ["M9", 352.0, 23.1], ["M9", 352.0, 24.7], ["M9", 352.0, 26.3], ["M9", 352.0, 27.9],
  ["M9", 395.2, 13.5], ["M9", 395.2, 15.1], ["M9", 395.2, 16.7], ["M9", 395.2, 18.3], ["M9", 395.2, 19.9], ["M9", 395.2, 21.5],
  ["M9", 395.2, 23.1], ["M9", 395.2, 24.7], ["M9", 395.2, 26.3], ["M9", 395.2, 27.9], ["M9", 438.4, 13.5], ["M9", 438.4, 15.1],
  ["M9", 438.4, 16.7], ["M9", 438.4, 18.3], ["M9", 438.4, 19.9], ["M9", 438.4, 21.5], ["M9", 438.4, 23.1], ["M9", 438.4, 24.7],
  ["M9", 438.4, 26.3], ["M9", 438.4, 27.9], ["M9", 481.6, 13.5], ["M9", 481.6, 15.1], ["M9", 481.6, 16.7], ["M9", 481.6, 18.3],
  ["M9", 481.6, 19.9], ["M9", 481.6, 21.5], ["M9", 481.6, 23.1], ["M9", 481.6, 24.7], ["M9", 481.6, 26.3], ["M9", 481.6, 27.9],
  ["M9", 524.8, 13.5], ["M9", 524.8, 15.1], ["M9", 524.8, 16.7], ["M9", 524.8, 18.3], ["M9", 524.8, 19.9], ["M9", 524.8, 21.5],
  ["M9", 524.8, 23.1], ["M9", 524.8, 24.7], ["M9", 524.8, 26.3], ["M9", 524.8, 27.9], ["M9", 568.0, 13.5], ["M9", 568.0, 15.1],
  ["M9", 568.0, 16.7], ["M9", 568.0, 18.3], ["M9", 568.0, 19.9], ["M9", 568.0, 21.5], ["M9", 568.0, 23.1], ["M9", 568.0, 24.7],
  ["M9", 568.0, 26.3], ["M9", 568.0, 27.9], ["M9", 611.2, 13.5], ["M9", 611.2, 15.1], ["M9", 611.2, 16.7], ["M9", 611.2, 18.3],
  ["M9", 611.2, 19.9], ["M9", 611.2, 21.5], ["M9", 611.2, 23.1], ["M9", 611.2, 24.7], ["M9", 611.2, 26.3], ["M9", 611.2, 27.9],
  ["M9", 654.4, 13.5], ["M9", 654.4, 15.1], ["M9", 654.4, 16.7], ["M9", 654.4, 18.3], ["M9", 654.4, 19.9], ["M9", 654.4, 21.5],
  ["M9", 654.4, 23.1], ["M9", 654.4, 24.7], ["M9", 654.4, 26.3], ["M9", 654.4, 27.9], ["M9", 697.6, 13.5], ["M9", 697.6, 15.1],
  ["M9", 697.6, 16.7], ["M9", 697.6, 18.3], ["M9", 697.6, 19.9], ["M9", 697.6, 21.5], ["M9", 697.6, 23.1], ["M9", 697.6, 24.7],
  ["M9", 697.6, 26.3], ["M9", 697.6, 27.9], ["M9", 740.8, 13.5], ["M9", 740.8, 15.1], ["M9", 740.8, 16.7], ["M9", 740.8, 18.3],
  ["M9", 740.8, 19.9], ["M9", 740.8, 21.5], ["M9", 740.8, 23.1], ["M9", 740.8, 24.7], ["M9", 740.8, 26.3], ["M9", 740.8, 27.9],
  ["M9", 784.0, 13.5], ["M9", 784.0, 15.1], ["M9", 784.0, 16.7], ["M9", 784.0, 18.3], ["M9", 784.0, 19.9], ["M9", 784.0, 21.5],
  ["M9", 784.0, 23.1], ["M9", 784.0, 24.7], ["M9", 784.0, 26.3], ["M9", 784.0, 27.9], ["M9", 827.2, 13.5], ["M9", 827.2, 15.1],
  ["M9", 827.2, 16.7], ["M9", 827.2, 18.3], ["M9", 827.2, 19.9], ["M9", 827.2, 21.5], ["M9", 827.2, 23.1], ["M9", 827.2, 24.7],
  ["M9", 827.2, 26.3], ["M9", 827.2, 27.9], ["M9", 870.4, 13.5], ["M9", 870.4, 15.1], ["M9", 870.4, 16.7], ["M9", 870.4, 18.3],
  ["M9", 870.4, 19.9], ["M9", 870.4, 21.5], ["M9", 870.4, 23.1], ["M9", 870.4, 24.7], ["M9", 870.4, 26.3], ["M9", 870.4, 27.9],
  ["M9", 913.6, 13.5], ["M9", 913.6, 15.1], ["M9", 913.6, 16.7], ["M9", 913.6, 18.3], ["M9", 913.6, 19.9], ["M9", 913.6, 21.5],
  ["M9", 913.6, 23.1], ["M9", 913.6, 24.7], ["M9", 913.6, 26.3], ["M9", 913.6, 27.9], ["M9", 17.2, 54.8], ["M9", 17.2, 56.4],
  ["M9", 17.2, 58.0], ["M9", 17.2, 59.6], ["M9", 17.2, 61.2], ["M9", 17.2, 62.8], ["M9", 17.2, 64.4], ["M9", 17.2, 66.0],
  ["M9", 17.2, 67.6], ["M9", 17.2, 69.2], ["M9", 60.4, 54.8], ["M9", 60.4, 56.4], ["M9", 60.4, 58.0], ["M9", 60.4, 59.6],
  ["M9", 60.4, 61.2], ["M9", 60.4, 62.8], ["M9", 60.4, 64.4], ["M9", 60.4, 66.0], ["M9", 60.4, 67.6], ["M9", 60.4, 69.2],
  ["M9", 103.6, 54.8], ["M9", 103.6, 56.4], ["M9", 103.6, 58.0], ["M9", 103.6, 59.6], ["M9", 103.6, 61.2], ["M9", 103.6, 62.8],
  ["M9", 103.6, 64.4], ["M9", 103.6, 66.0], ["M9", 103.6, 67.6], ["M9", 103.6, 69.2], ["M9", 146.8, 54.8], ["M9", 146.8, 56.4],
  ["M9", 146.8, 58.0], ["M9", 146.8, 59.6], ["M9", 146.8, 61.2], ["M9", 146.8, 62.8], ["M9", 146.8, 64.4], ["M9", 146.8, 66.0],
  ["M9", 146.8, 67.6], ["M9", 146.8, 69.2], ["M9", 190.0, 54.8], ["M9", 190.0, 56.4], ["M9", 190.0, 58.0], ["M9", 190.0, 59.6],
  ["M9", 190.0, 61.2], ["M9", 190.0, 62.8], ["M9", 190.0, 64.4], ["M9", 190.0, 66.0], ["M9", 190.0, 67.6], ["M9", 190.0, 69.2],
  ["M9", 233.2, 54.8], ["M9", 233.2, 56.4], ["M9", 233.2, 58.0], ["M9", 233.2, 59.6], ["M9", 233.2, 61.2], ["M9", 233.2, 62.8],
  ["M9", 233.2, 64.4], ["M9", 233.2, 66.0], ["M9", 233.2, 67.6], ["M9", 233.2, 69.2], ["M9", 276.4, 54.8], ["M9", 276.4, 56.4],
  ["M9", 276.4, 58.0], ["M9", 276.4, 59.6], ["M9", 276.4, 61.2], ["M9", 276.4, 62.8], ["M9", 276.4, 64.4], ["M9", 276.4, 66.0],
  ["M9", 276.4, 67.6], ["M9", 276.4, 69.2], ["M9", 319.6, 54.8], ["M9", 319.6, 56.4], ["M9", 319.6, 58.0], ["M9", 319.6, 59.6],
  ["M9", 319.6, 61.2], ["M9", 319.6, 62.8], ["M9", 319.6, 64.4], ["M9", 319.6, 66.0], ["M9", 319.6, 67.6], ["M9", 319.6, 69.2],
  ["M9", 362.8, 54.8], ["M9", 362.8, 56.4], ["M9", 362.8, 58.0], ["M9", 362.8, 59.6], ["M9", 362.8, 61.2], ["M9", 362.8, 62.8],
  ["M9", 362.8, 64.4], ["M9", 362.8, 66.0], ["M9", 362.8, 67.6], ["M9", 362.8, 69.2], ["M9", 406.0, 54.8], ["M9", 406.0, 56.4],
  ["M9", 406.0, 58.0], ["M9", 406.0, 59.6], ["M9", 406.0, 61.2], ["M9", 406.0, 62.8], ["M9", 406.0, 64.4], ["M9", 406.0, 66.0],
  ["M9", 406.0, 67.6], ["M9", 406.0, 69.2], ["M9", 449.2, 54.8], ["M9", 449.2, 56.4], ["M9", 449.2, 58.0], ["M9", 449.2, 59.6],
  ["M9", 449.2, 61.2], ["M9", 449.2, 62.8], ["M9", 449.2, 64.4], ["M9", 449.2, 66.0], ["M9", 449.2, 67.6], ["M9", 449.2, 69.2],
  ["M9", 492.4, 54.8], ["M9", 492.4, 56.4], ["M9", 492.4, 58.0], ["M9", 492.4, 59.6], ["M9", 492.4, 61.2], ["M9", 492.4, 62.8],
  ["M9", 492.4, 64.4], ["M9", 492.4, 66.0], ["M9", 492.4, 67.6], ["M9", 492.4, 69.2], ["M9", 535.6, 54.8], ["M9", 535.6, 56.4],
  ["M9", 535.6, 58.0], ["M9", 535.6, 59.6], ["M9", 535.6, 61.2], ["M9", 535.6, 62.8], ["M9", 535.6, 64.4], ["M9", 535.6, 66.0],
  ["M9", 535.6, 67.6], ["M9", 535.6, 69.2], ["M9", 578.8, 54.8], ["M9", 578.8, 56.4], ["M9", 578.8, 58.0], ["M9", 578.8, 59.6],
  ["M9", 578.8, 61.2], ["M9", 578.8, 62.8], ["M9", 578.8, 64.4], ["M9", 578.8, 66.0], ["M9", 578.8, 67.6], ["M9", 578.8, 69.2],
  ["M9", 622.0, 54.8], ["M9", 622.0, 56.4], ["M9", 622.0, 58.0], ["M9", 622.0, 59.6], ["M9", 622.0, 61.2], ["M9", 622.0, 62.8],
  ["M9", 622.0, 64.4], ["M9", 622.0, 66.0], ["M9", 622.0, 67.6], ["M9", 622.0, 69.2], ["M9", 665.2, 54.8], ["M9", 665.2, 56.4],
  ["M9", 665.2, 58.0], ["M9", 665.2, 59.6], ["M9", 665.2, 61.2], ["M9", 665.2, 62.8], ["M9", 665.2, 64.4], ["M9", 665.2, 66.0],
  ["M9", 665.2, 67.6], ["M9", 665.2, 69.2], ["M9", 708.4, 54.8], ["M9", 708.4, 56.4], ["M9", 708.4, 58.0], ["M9", 708.4, 59.6],
  ["M9", 708.4, 61.2], ["M9", 708.4, 62.8], ["M9", 708.4, 64.4], ["M9", 708.4, 66.0], ["M9", 708.4, 67.6], ["M9", 708.4, 69.2],
  ["M9", 751.6, 54.8], ["M9", 751.6, 56.4], ["M9", 751.6, 58.0], ["M9", 751.6, 59.6], ["M9", 751.6, 61.2], ["M9", 751.6, 62.8],
  ["M9", 751.6, 64.4], ["M9", 751.6, 66.0], ["M9", 751.6, 67.6], ["M9", 751.6, 69.2], ["M9", 794.8, 54.8], ["M9", 794.8, 56.4],
  ["M9", 794.8, 58.0], ["M9", 794.8, 59.6], ["M9", 794.8, 61.2], ["M9", 794.8, 62.8], ["M9", 794.8, 64.4], ["M9", 794.8, 66.0],
  ["M9", 794.8, 67.6], ["M9", 794.8, 69.2], ["M9", 838.0, 54.8], ["M9", 838.0, 56.4], ["M9", 838.0, 58.0], ["M9", 838.0, 59.6],
  ["M9", 838.0, 61.2], ["M9", 838.0, 62.8], ["M9", 838.0, 64.4], ["M9", 838.0, 66.0], ["M9", 838.0, 67.6], ["M9", 838.0, 69.2],
  ["M9", 881.2, 54.8], ["M9", 881.2, 56.4], ["M9", 881.2, 58.0], ["M9", 881.2, 59.6], ["M9", 881.2, 61.2], ["M9", 881.2, 62.8],
  ["M9", 881.2, 64.4], ["M9", 881.2, 66.0], ["M9", 881.2, 67.6], ["M9", 881.2, 69.2], ["M9", 924.4, 54.8], ["M9", 924.4, 56.4],
  ["M9", 924.4, 58.0], ["M9", 924.4, 59.6], ["M9", 924.4, 61.2], ["M9", 924.4, 62.8], ["M9", 924.4, 64.4], ["M9", 924.4, 66.0],
  ["M9", 924.4, 67.6], ["M9", 924.4, 69.2], ["M9", 6.4, 96.1], ["M9", 6.4, 97.7], ["M9", 6.4, 99.3], ["M9", 6.4, 100.9],
  ["M9", 6.4, 102.5], ["M9", 6.4, 104.1], ["M9", 6.4, 105.7], ["M9", 6.4, 107.3], ["M9", 6.4, 108.9], ["M9", 6.4, 110.5],
  ["M9", 49.6, 96.1], ["M9", 49.6, 97.7], ["M9", 49.6, 99.3], ["M9", 49.6, 100.9], ["M9", 49.6, 102.5], ["M9", 49.6, 104.1],
  ["M9", 49.6, 105.7], ["M9", 49.6, 107.3], ["M9", 49.6, 108.9], ["M9", 49.6, 110.5], ["M9", 92.8, 96.1], ["M9", 92.8, 97.7],
  ["M9", 92.8, 99.3], ["M9", 92.8, 100.9], ["M9", 92.8, 102.5], ["M9", 92.8, 104.1], ["M9", 92.8, 105.7], ["M9", 92.8, 107.3],
  ["M9", 92.8, 108.9], ["M9", 92.8, 110.5], ["M9", 136.0, 96.1], ["M9", 136.0, 97.7], ["M9", 136.0, 99.3], ["M9", 136.0, 100.9],
  ["M9", 136.0, 102.5], ["M9", 136.0, 104.1], ["M9", 136.0, 105.7], ["M9", 136.0, 107.3], ["M9", 136.0, 108.9], ["M9", 136.0, 110.5],
  ["M9", 179.2, 96.1], ["M9", 179.2, 97.7], ["M9", 179.2, 99.3], ["M9", 179.2, 100.9], ["M9", 179.2, 102.5], ["M9", 179.2, 104.1],
  ["M9", 179.2, 105.7], ["M9", 179.2, 107.3], ["M9", 179.2, 108.9], ["M9", 179.2, 110.5], ["M9", 222.4, 96.1], ["M9", 222.4, 97.7],
  ["M9", 222.4, 99.3], ["M9", 222.4, 100.9], ["M9", 222.4, 102.5], ["M9", 222.4, 104.1], ["M9", 222.4, 105.7], ["M9", 222.4, 107.3],
  ["M9", 222.4, 108.9], ["M9", 222.4, 110.5], ["M9", 265.6, 96.1], ["M9", 265.6, 97.7], ["M9", 265.6, 99.3], ["M9", 265.6, 100.9],
  ["M9", 265.6, 102.5], ["M9", 265.6, 104.1], ["M9", 265.6, 105.7], ["M9", 265.6, 107.3], ["M9", 265.6, 108.9], ["M9", 265.6, 110.5],
  ["M9", 308.8, 96.1], ["M9", 308.8, 97.7], ["M9", 308.8, 99.3], ["M9", 308.8, 100.9], ["M9", 308.8, 102.5], ["M9", 308.8, 104.1],
  ["M9", 308.8, 105.7], ["M9", 308.8, 107.3], ["M9", 308.8, 108.9], ["M9", 308.8, 110.5], ["M9", 352.0, 96.1], ["M9", 352.0, 97.7],
  ["M9", 352.0, 99.3], ["M9", 352.0, 100.9], ["M9", 352.0, 102.5], ["M9", 352.0, 104.1], ["M9", 352.0, 105.7], ["M9", 352.0, 107.3],
  ["M9", 352.0, 108.9], ["M9", 352.0, 110.5], ["M9", 395.2, 96.1], ["M9", 395.2, 97.7], ["M9", 395.2, 99.3], ["M9", 395.2, 100.9],
  ["M9", 395.2, 102.5], ["M9", 395.2, 104.1], ["M9", 395.2, 105.7], ["M9", 395.2, 107.3], ["M9", 395.2, 108.9], ["M9", 395.2, 110.5],
  ["M9", 438.4, 96.1], ["M9", 438.4, 97.7], ["M9", 438.4, 99.3], ["M9", 438.4, 100.9], ["M9", 438.4, 102.5], ["M9", 438.4, 104.1],
  ["M9", 438.4, 105.7], ["M9", 438.4, 107.3], ["M9", 438.4, 108.9], ["M9", 438.4, 110.5], ["M9", 481.6, 96.1], ["M9", 481.6, 97.7],
  ["M9", 481.6, 99.3], ["M9", 481.6, 100.9], ["M9", 481.6, 102.5], ["M9", 481.6, 104.1], ["M9", 481.6, 105.7], ["M9", 481.6, 107.3],
  ["M9", 481.6, 108.9], ["M9", 481.6, 110.5], ["M9", 524.8, 96.1], ["M9", 524.8, 97.7], ["M9", 524.8, 99.3], ["M9", 524.8, 100.9],
  ["M9", 524.8, 102.5], ["M9", 524.8, 104.1], ["M9", 524.8, 105.7], ["M9", 524.8, 107.3], ["M9", 524.8, 108.9], ["M9", 524.8, 110.5],
  ["M9", 568.0, 96.1], ["M9", 568.0, 97.7], ["M9", 568.0, 99.3], ["M9", 568.0, 100.9], ["M9", 568.0, 102.5], ["M9", 568.0, 104.1],
  ["M9", 568.0, 105.7], ["M9", 568.0, 107.3], ["M9", 568.0, 108.9], ["M9", 568.0, 110.5], ["M9", 611.2, 96.1], ["M9", 611.2, 97.7],
  ["M9", 611.2, 99.3], ["M9", 611.2, 100.9], ["M9", 611.2, 102.5], ["M9", 611.2, 104.1], ["M9", 611.2, 105.7], ["M9", 611.2, 107.3],
  ["M9", 611.2, 108.9], ["M9", 611.2, 110.5], ["M9", 654.4, 96.1], ["M9", 654.4, 97.7], ["M9", 654.4, 99.3], ["M9", 654.4, 100.9],
  ["M9", 654.4, 102.5], ["M9", 654.4, 104.1], ["M9", 654.4, 105.7], ["M9", 654.4, 107.3], ["M9", 654.4, 108.9], ["M9", 654.4, 110.5],
  ["M9", 697.6, 96.1], ["M9", 697.6, 97.7], ["M9", 697.6, 99.3], ["M9", 697.6, 100.9], ["M9", 697.6, 102.5], ["M9", 697.6, 104.1],
  ["M9", 697.6, 105.7], ["M9", 697.6, 107.3], ["M9", 697.6, 108.9], ["M9", 697.6, 110.5], ["M9", 740.8, 96.1], ["M9", 740.8, 97.7],
  ["M9", 740.8, 99.3], ["M9", 740.8, 100.9], ["M9", 740.8, 102.5], ["M9", 740.8, 104.1], ["M9", 740.8, 105.7], ["M9", 740.8, 107.3],
  ["M9", 740.8, 108.9], ["M9", 740.8, 110.5], ["M9", 784.0, 96.1], ["M9", 784.0, 97.7], ["M9", 784.0, 99.3], ["M9", 784.0, 100.9],
  ["M9", 784.0, 102.5], ["M9", 784.0, 104.1], ["M9", 784.0, 105.7], ["M9", 784.0, 107.3], ["M9", 784.0, 108.9], ["M9", 784.0, 110.5],
  ["M9", 827.2, 96.1], ["M9", 827.2, 97.7], ["M9", 827.2, 99.3], ["M9", 827.2, 100.9], ["M9", 827.2, 102.5], ["M9", 827.2, 104.1],
  ["M9", 827.2, 105.7], ["M9", 827.2, 107.3], ["M9", 827.2, 108.9], ["M9", 827.2, 110.5], ["M9", 870.4, 96.1], ["M9", 870.4, 97.7],
  ["M9", 870.4, 99.3], ["M9", 870.4, 100.9], ["M9", 870.4, 102.5], ["M9", 870.4, 104.1], ["M9", 870.4, 105.7], ["M9", 870.4, 107.3],
  ["M9", 870.4, 108.9], ["M9", 870.4, 110.5], ["M9", 913.6, 96.1], ["M9", 913.6, 97.7], ["M9", 913.6, 99.3], ["M9", 913.6, 100.9],
  ["M9", 913.6, 102.5], ["M9", 913.6, 104.1], ["M9", 913.6, 105.7], ["M9", 913.6, 107.3], ["M9", 913.6, 108.9], ["M9", 913.6, 110.5],
  ["M9", 17.2, 137.4], ["M9", 17.2, 139.0], ["M9", 17.2, 140.6], ["M9", 17.2, 142.2], ["M9", 17.2, 143.8], ["M9", 17.2, 145.4],
  ["M9", 17.2, 147.0], ["M9", 17.2, 148.6], ["M9", 17.2, 150.2], ["M9", 17.2, 151.8], ["M9", 60.4, 137.4], ["M9", 60.4, 139.0],
  ["M9", 60.4, 140.6], ["M9", 60.4, 142.2], ["M9", 60.4, 143.8], ["M9", 60.4, 145.4], ["M9", 60.4, 147.0], ["M9", 60.4, 148.6],
  ["M9", 60.4, 150.2], ["M9", 60.4, 151.8], ["M9", 103.6, 137.4], ["M9", 103.6, 139.0], ["M9", 103.6, 140.6], ["M9", 103.6, 142.2],
  ["M9", 103.6, 143.8], ["M9", 103.6, 145.4], ["M9", 103.6, 147.0], ["M9", 103.6, 148.6], ["M9", 103.6, 150.2], ["M9", 103.6, 151.8],
  ["M9", 146.8, 137.4], ["M9", 146.8, 139.0], ["M9", 146.8, 140.6], ["M9", 146.8, 142.2], ["M9", 146.8, 143.8], ["M9", 146.8, 145.4],
  ["M9", 146.8, 147.0], ["M9", 146.8, 148.6], ["M9", 146.8, 150.2], ["M9", 146.8, 151.8], ["M9", 190.0, 137.4], ["M9", 190.0, 139.0],
  ["M9", 190.0, 140.6], ["M9", 190.0, 142.2], ["M9", 190.0, 143.8], ["M9", 190.0, 145.4], ["M9", 190.0, 147.0], ["M9", 190.0, 148.6],
  ["M9", 190.0, 150.2], ["M9", 190.0, 151.8], ["M9", 233.2, 137.4], ["M9", 233.2, 139.0], ["M9", 233.2, 140.6], ["M9", 233.2, 142.2],
  ["M9", 233.2, 143.8], ["M9", 233.2, 145.4], ["M9", 233.2, 147.0], ["M9", 233.2, 148.6], ["M9", 233.2, 150.2], ["M9", 233.2, 151.8],
  ["M9", 276.4, 137.4], ["M9", 276.4, 139.0], ["M9", 276.4, 140.6], ["M9", 276.4, 142.2], ["M9", 276.4, 143.8], ["M9", 276.4, 145.4],
  ["M9", 276.4, 147.0], ["M9", 276.4, 148.6], ["M9", 276.4, 150.2], ["M9", 276.4, 151.8], ["M9", 319.6, 137.4], ["M9", 319.6, 139.0],
  ["M9", 319.6, 140.6], ["M9", 319.6, 142.2], ["M9", 319.6, 143.8], ["M9", 319.6, 145.4], ["M9", 319.6, 147.0], ["M9", 319.6, 148.6],
  ["M9", 319.6, 150.2], ["M9", 319.6, 151.8], ["M9", 362.8, 137.4], ["M9", 362.8, 139.0], ["M9", 362.8, 140.6], ["M9", 362.8, 142.2],
  ["M9", 362.8, 143.8], ["M9", 362.8, 145.4], ["M9", 362.8, 147.0], ["M9", 362.8, 148.6], ["M9", 362.8, 150.2], ["M9", 362.8, 151.8],
  ["M9", 406.0, 137.4], ["M9", 406.0, 139.0], ["M9", 406.0, 140.6], ["M9", 406.0, 142.2], ["M9", 406.0, 143.8], ["M9", 406.0, 145.4],
  ["M9", 406.0, 147.0], ["M9", 406.0, 148.6], ["M9", 406.0, 150.2], ["M9", 406.0, 151.8], ["M9", 449.2, 137.4], ["M9", 449.2, 139.0],
  ["M9", 449.2, 140.6], ["M9", 449.2, 142.2], ["M9", 449.2, 143.8], ["M9", 449.2, 145.4], ["M9", 449.2, 147.0], ["M9", 449.2, 148.6],
  ["M9", 449.2, 150.2], ["M9", 449.2, 151.8], ["M9", 492.4, 137.4], ["M9", 492.4, 139.0], ["M9", 492.4, 140.6], ["M9", 492.4, 142.2],
  ["M9", 492.4, 143.8], ["M9", 492.4, 145.4], ["M9", 492.4, 147.0], ["M9", 492.4, 148.6], ["M9", 492.4, 150.2], ["M9", 492.4, 151.8],
  ["M9", 535.6, 137.4], ["M9", 535.6, 139.0], ["M9", 535.6, 140.6], ["M9", 535.6, 142.2], ["M9", 535.6, 143.8], ["M9", 535.6, 145.4],
  ["M9", 535.6, 147.0], ["M9", 535.6, 148.6], ["M9", 535.6, 150.2], ["M9", 535.6, 151.8], ["M9", 578.8, 137.4], ["M9", 578.8, 139.0],
  ["M9", 578.8, 140.6], ["M9", 578.8, 142.2], ["M9", 578.8, 143.8], ["M9", 578.8, 145.4], ["M9", 578.8, 147.0], ["M9", 578.8, 148.6],
  ["M9", 578.8, 150.2], ["M9", 578.8, 151.8], ["M9", 622.0, 137.4], ["M9", 622.0, 139.0], ["M9", 622.0, 140.6], ["M9", 622.0, 142.2],
  ["M9", 622.0, 143.8], ["M9", 622.0, 145.4], ["M9", 622.0, 147.0], ["M9", 622.0, 148.6], ["M9", 622.0, 150.2], ["M9", 622.0, 151.8],
  ["M9", 665.2, 137.4], ["M9", 665.2, 139.0], ["M9", 665.2, 140.6], ["M9", 665.2, 142.2], ["M9", 665.2, 143.8], ["M9", 665.2, 145.4],
  ["M9", 665.2, 147.0], ["M9", 665.2, 148.6], ["M9", 665.2, 150.2], ["M9", 665.2, 151.8], ["M9", 708.4, 137.4], ["M9", 708.4, 139.0],
  ["M9", 708.4, 140.6], ["M9", 708.4, 142.2], ["M9", 708.4, 143.8], ["M9", 708.4, 145.4], ["M9", 708.4, 147.0], ["M9", 708.4, 148.6],
  ["M9", 708.4, 150.2], ["M9", 708.4, 151.8], ["M9", 751.6, 137.4], ["M9", 751.6, 139.0], ["M9", 751.6, 140.6], ["M9", 751.6, 142.2],
  ["M9", 751.6, 143.8], ["M9", 751.6, 145.4], ["M9", 751.6, 147.0], ["M9", 751.6, 148.6], ["M9", 751.6, 150.2], ["M9", 751.6, 151.8],
  ["M9", 794.8, 137.4], ["M9", 794.8, 139.0], ["M9", 794.8, 140.6], ["M9", 794.8, 142.2], ["M9", 794.8, 143.8], ["M9", 794.8, 145.4],
  ["M9", 794.8, 147.0], ["M9", 794.8, 148.6], ["M9", 794.8, 150.2], ["M9", 794.8, 151.8], ["M9", 838.0, 137.4], ["M9", 838.0, 139.0],
  ["M9", 838.0, 140.6], ["M9", 838.0, 142.2], ["M9", 838.0, 143.8], ["M9", 838.0, 145.4], ["M9", 838.0, 147.0], ["M9", 838.0, 148.6],
  ["M9", 838.0, 150.2], ["M9", 838.0, 151.8], ["M9", 881.2, 137.4], ["M9", 881.2, 139.0], ["M9", 881.2, 140.6], ["M9", 881.2, 142.2],
  ["M9", 881.2, 143.8], ["M9", 881.2, 145.4], ["M9", 881.2, 147.0], ["M9", 881.2, 148.6], ["M9", 881.2, 150.2], ["M9", 881.2, 151.8],
  ["M9", 924.4, 137.4], ["M9", 924.4, 139.0], ["M9", 924.4, 140.6], ["M9", 924.4, 142.2], ["M9", 924.4, 143.8], ["M9", 924.4, 145.4],
  ["M9", 924.4, 147.0], ["M9", 924.4, 148.6], ["M9", 924.4, 150.2], ["M9", 924.4, 151.8],
]
sources.VSS = [
  ["M9", 1.0, 13.5], ["M9", 1.0, 15.1], ["M9", 1.0, 16.7], ["M9", 1.0, 18.3], ["M9", 1.0, 19.9], ["M9", 1.0, 21.5],
  ["M9", 1.0, 23.1], ["M9", 1.0, 24.7], ["M9", 1.0, 26.3], ["M9", 1.0, 27.9], ["M9", 44.2, 13.5], ["M9", 44.2, 15.1],
  ["M9", 44.2, 16.7], ["M9", 44.2, 18.3], ["M9", 44.2, 19.9], ["M9", 44.2, 21.5], ["M9", 44.2, 23.1], ["M9", 44.2, 24.7],
  ["M9", 44.2, 26.3], ["M9", 44.2, 27.9], ["M9", 87.4, 13.5], ["M9", 87.4, 15.1], ["M9", 87.4, 16.7], ["M9", 87.4, 18.3],
  ["M9", 87.4, 19.9], ["M9", 87.4, 21.5], ["M9", 87.4, 23.1], ["M9", 87.4, 24.7], ["M9", 87.4, 26.3], ["M9", 87.4, 27.9],
  ["M9", 130.6, 13.5], ["M9", 130.6, 15.1], ["M9", 130.6, 16.7], ["M9", 130.6, 18.3], ["M9", 130.6, 19.9], ["M9", 130.6, 21.5],
  ["M9", 130.6, 23.1], ["M9", 130.6, 24.7], ["M9", 130.6, 26.3], ["M9", 130.6, 27.9], ["M9", 173.8, 13.5], ["M9", 173.8, 15.1],
  ["M9", 173.8, 16.7], ["M9", 173.8, 18.3], ["M9", 173.8, 19.9], ["M9", 173.8, 21.5], ["M9", 173.8, 23.1], ["M9", 173.8, 24.7],
  ["M9", 173.8, 26.3], ["M9", 173.8, 27.9], ["M9", 217.0, 13.5], ["M9", 217.0, 15.1], ["M9", 217.0, 16.7], ["M9", 217.0, 18.3],
  ["M9", 217.0, 19.9], ["M9", 217.0, 21.5], ["M9", 217.0, 23.1], ["M9", 217.0, 24.7], ["M9", 217.0, 26.3], ["M9", 217.0, 27.9],
  ["M9", 260.2, 13.5], ["M9", 260.2, 15.1], ["M9", 260.2, 16.7], ["M9", 260.2, 18.3], ["M9", 260.2, 19.9], ["M9", 260.2, 21.5],
  ["M9", 260.2, 23.1], ["M9", 260.2, 24.7], ["M9", 260.2, 26.3], ["M9", 260.2, 27.9], ["M9", 303.4, 13.5], ["M9", 303.4, 15.1],
  ["M9", 303.4, 16.7], ["M9", 303.4, 18.3], ["M9", 303.4, 19.9], ["M9", 303.4, 21.5], ["M9", 303.4, 23.1], ["M9", 303.4, 24.7],
  ["M9", 303.4, 26.3], ["M9", 303.4, 27.9], ["M9", 346.6, 13.5], ["M9", 346.6, 15.1], ["M9", 346.6, 16.7], ["M9", 346.6, 18.3],
  ["M9", 346.6, 19.9], ["M9", 346.6, 21.5], ["M9", 346.6, 23.1], ["M9", 346.6, 24.7], ["M9", 346.6, 26.3], ["M9", 346.6, 27.9],
  ["M9", 389.8, 13.5], ["M9", 389.8, 15.1], ["M9", 389.8, 16.7], ["M9", 389.8, 18.3], ["M9", 389.8, 19.9], ["M9", 389.8, 21.5],
  ["M9", 389.8, 23.1], ["M9", 389.8, 24.7], ["M9", 389.8, 26.3], ["M9", 389.8, 27.9], ["M9", 433.0, 13.5], ["M9", 433.0, 15.1],
  ["M9", 433.0, 16.7], ["M9", 433.0, 18.3], ["M9", 433.0, 19.9], ["M9", 433.0, 21.5], ["M9", 433.0, 23.1], ["M9", 433.0, 24.7],
  ["M9", 433.0, 26.3], ["M9", 433.0, 27.9], ["M9", 476.2, 13.5], ["M9", 476.2, 15.1], ["M9", 476.2, 16.7], ["M9", 476.2, 18.3],
  ["M9", 476.2, 19.9], ["M9", 476.2, 21.5], ["M9", 476.2, 23.1], ["M9", 476.2, 24.7], ["M9", 476.2, 26.3], ["M9", 476.2, 27.9],
  ["M9", 519.4, 13.5], ["M9", 519.4, 15.1], ["M9", 519.4, 16.7], ["M9", 519.4, 18.3], ["M9", 519.4, 19.9], ["M9", 519.4, 21.5],
  ["M9", 519.4, 23.1], ["M9", 519.4, 24.7], ["M9", 519.4, 26.3], ["M9", 519.4, 27.9], ["M9", 562.6, 13.5], ["M9", 562.6, 15.1],
  ["M9", 562.6, 16.7], ["M9", 562.6, 18.3], ["M9", 562.6, 19.9], ["M9", 562.6, 21.5], ["M9", 562.6, 23.1], ["M9", 562.6, 24.7],
  ["M9", 562.6, 26.3], ["M9", 562.6, 27.9], ["M9", 605.8, 13.5], ["M9", 605.8, 15.1], ["M9", 605.8, 16.7], ["M9", 605.8, 18.3],
  ["M9", 605.8, 19.9], ["M9", 605.8, 21.5], ["M9", 605.8, 23.1], ["M9", 605.8, 24.7], ["M9", 605.8, 26.3], ["M9", 605.8, 27.9],
  ["M9", 649.0, 13.5], ["M9", 649.0, 15.1], ["M9", 649.0, 16.7], ["M9", 649.0, 18.3], ["M9", 649.0, 19.9], ["M9", 649.0, 21.5],
  ["M9", 649.0, 23.1], ["M9", 649.0, 24.7], ["M9", 649.0, 26.3], ["M9", 649.0, 27.9], ["M9", 692.2, 13.5], ["M9", 692.2, 15.1],
  ["M9", 692.2, 16.7], ["M9", 692.2, 18.3], ["M9", 692.2, 19.9], ["M9", 692.2, 21.5], ["M9", 692.2, 23.1], ["M9", 692.2, 24.7],
  ["M9", 692.2, 26.3], ["M9", 692.2, 27.9], ["M9", 735.4, 13.5], ["M9", 735.4, 15.1], ["M9", 735.4, 16.7], ["M9", 735.4, 18.3],
  ["M9", 735.4, 19.9], ["M9", 735.4, 21.5], ["M9", 735.4, 23.1], ["M9", 735.4, 24.7], ["M9", 735.4, 26.3], ["M9", 735.4, 27.9],
  ["M9", 778.6, 13.5], ["M9", 778.6, 15.1], ["M9", 778.6, 16.7], ["M9", 778.6, 18.3], ["M9", 778.6, 19.9], ["M9", 778.6, 21.5],
  ["M9", 778.6, 23.1], ["M9", 778.6, 24.7], ["M9", 778.6, 26.3], ["M9", 778.6, 27.9], ["M9", 821.8, 13.5], ["M9", 821.8, 15.1],
  ["M9", 821.8, 16.7], ["M9", 821.8, 18.3], ["M9", 821.8, 19.9], ["M9", 821.8, 21.5], ["M9", 821.8, 23.1], ["M9", 821.8, 24.7],
  ["M9", 821.8, 26.3], ["M9", 821.8, 27.9], ["M9", 865.0, 13.5], ["M9", 865.0, 15.1], ["M9", 865.0, 16.7], ["M9", 865.0, 18.3],
  ["M9", 865.0, 19.9], ["M9", 865.0, 21.5], ["M9", 865.0, 23.1], ["M9", 865.0, 24.7], ["M9", 865.0, 26.3], ["M9", 865.0, 27.9],
  ["M9", 908.2, 13.5], ["M9", 908.2, 15.1], ["M9", 908.2, 16.7], ["M9", 908.2, 18.3], ["M9", 908.2, 19.9], ["M9", 908.2, 21.5],
  ["M9", 908.2, 23.1], ["M9", 908.2, 24.7], ["M9", 908.2, 26.3], ["M9", 908.2, 27.9], ["M9", 11.8, 54.8], ["M9", 11.8, 56.4],
  ["M9", 11.8, 58.0], ["M9", 11.8, 59.6], ["M9", 11.8, 61.2], ["M9", 11.8, 62.8], ["M9", 11.8, 64.4], ["M9", 11.8, 66.0],
  ["M9", 11.8, 67.6], ["M9", 11.8, 69.2], ["M9", 55.0, 54.8], ["M9", 55.0, 56.4], ["M9", 55.0, 58.0], ["M9", 55.0, 59.6],
  ["M9", 55.0, 61.2], ["M9", 55.0, 62.8], ["M9", 55.0, 64.4], ["M9", 55.0, 66.0], ["M9", 55.0, 67.6], ["M9", 55.0, 69.2],
  ["M9", 98.2, 54.8], ["M9", 98.2, 56.4], ["M9", 98.2, 58.0], ["M9", 98.2, 59.6], ["M9", 98.2, 61.2], ["M9", 98.2, 62.8],
  ["M9", 98.2, 64.4], ["M9", 98.2, 66.0], ["M9", 98.2, 67.6], ["M9", 98.2, 69.2], ["M9", 141.4, 54.8], ["M9", 141.4, 56.4],
  ["M9", 141.4, 58.0], ["M9", 141.4, 59.6], ["M9", 141.4, 61.2], ["M9", 141.4, 62.8], ["M9", 141.4, 64.4], ["M9", 141.4, 66.0],
  ["M9", 141.4, 67.6], ["M9", 141.4, 69.2], ["M9", 184.6, 54.8], ["M9", 184.6, 56.4], ["M9", 184.6, 58.0], ["M9", 184.6, 59.6],
  ["M9", 184.6, 61.2], ["M9", 184.6, 62.8], ["M9", 184.6, 64.4], ["M9", 184.6, 66.0], ["M9", 184.6, 67.6], ["M9", 184.6, 69.2],
  ["M9", 227.8, 54.8], ["M9", 227.8, 56.4], ["M9", 227.8, 58.0], ["M9", 227.8, 59.6], ["M9", 227.8, 61.2], ["M9", 227.8, 62.8],
  ["M9", 227.8, 64.4], ["M9", 227.8, 66.0], ["M9", 227.8, 67.6], ["M9", 227.8, 69.2], ["M9", 271.0, 54.8], ["M9", 271.0, 56.4],
  ["M9", 271.0, 58.0], ["M9", 271.0, 59.6], ["M9", 271.0, 61.2], ["M9", 271.0, 62.8], ["M9", 271.0, 64.4], ["M9", 271.0, 66.0],
  ["M9", 271.0, 67.6], ["M9", 271.0, 69.2], ["M9", 314.2, 54.8], ["M9", 314.2, 56.4], ["M9", 314.2, 58.0], ["M9", 314.2, 59.6],
  ["M9", 314.2, 61.2], ["M9", 314.2, 62.8], ["M9", 314.2, 64.4], ["M9", 314.2, 66.0], ["M9", 314.2, 67.6], ["M9", 314.2, 69.2],
  ["M9", 357.4, 54.8], ["M9", 357.4, 56.4], ["M9", 357.4, 58.0], ["M9", 357.4, 59.6], ["M9", 357.4, 61.2], ["M9", 357.4, 62.8],
  ["M9", 357.4, 64.4], ["M9", 357.4, 66.0], ["M9", 357.4, 67.6], ["M9", 357.4, 69.2], ["M9", 400.6, 54.8], ["M9", 400.6, 56.4],
  ["M9", 400.6, 58.0], ["M9", 400.6, 59.6], ["M9", 400.6, 61.2], ["M9", 400.6, 62.8], ["M9", 400.6, 64.4], ["M9", 400.6, 66.0],
  ["M9", 400.6, 67.6], ["M9", 400.6, 69.2], ["M9", 443.8, 54.8], ["M9", 443.8, 56.4], ["M9", 443.8, 58.0], ["M9", 443.8, 59.6],
  ["M9", 443.8, 61.2], ["M9", 443.8, 62.8], ["M9", 443.8, 64.4], ["M9", 443.8, 66.0], ["M9", 443.8, 67.6], ["M9", 443.8, 69.2],
  ["M9", 487.0, 54.8], ["M9", 487.0, 56.4], ["M9", 487.0, 58.0], ["M9", 487.0, 59.6], ["M9", 487.0, 61.2], ["M9", 487.0, 62.8],
  ["M9", 487.0, 64.4], ["M9", 487.0, 66.0], ["M9", 487.0, 67.6], ["M9", 487.0, 69.2], ["M9", 530.2, 54.8], ["M9", 530.2, 56.4],
  ["M9", 530.2, 58.0], ["M9", 530.2, 59.6], ["M9", 530.2, 61.2], ["M9", 530.2, 62.8], ["M9", 530.2, 64.4], ["M9", 530.2, 66.0],
  ["M9", 530.2, 67.6], ["M9", 530.2, 69.2], ["M9", 573.4, 54.8], ["M9", 573.4, 56.4], ["M9", 573.4, 58.0], ["M9", 573.4, 59.6],
  ["M9", 573.4, 61.2], ["M9", 573.4, 62.8], ["M9", 573.4, 64.4], ["M9", 573.4, 66.0], ["M9", 573.4, 67.6], ["M9", 573.4, 69.2],
  ["M9", 616.6, 54.8], ["M9", 616.6, 56.4], ["M9", 616.6, 58.0], ["M9", 616.6, 59.6], ["M9", 616.6, 61.2], ["M9", 616.6, 62.8],
  ["M9", 616.6, 64.4], ["M9", 616.6, 66.0], ["M9", 616.6, 67.6], ["M9", 616.6, 69.2], ["M9", 659.8, 54.8], ["M9", 659.8, 56.4],
  ["M9", 659.8, 58.0], ["M9", 659.8, 59.6], ["M9", 659.8, 61.2], ["M9", 659.8, 62.8], ["M9", 659.8, 64.4], ["M9", 659.8, 66.0],
  ["M9", 659.8, 67.6], ["M9", 659.8, 69.2], ["M9", 703.0, 54.8], ["M9", 703.0, 56.4], ["M9", 703.0, 58.0], ["M9", 703.0, 59.6],
  ["M9", 703.0, 61.2], ["M9", 703.0, 62.8], ["M9", 703.0, 64.4], ["M9", 703.0, 66.0], ["M9", 703.0, 67.6], ["M9", 703.0, 69.2],
  ["M9", 746.2, 54.8], ["M9", 746.2, 56.4], ["M9", 746.2, 58.0], ["M9", 746.2, 59.6], ["M9", 746.2, 61.2], ["M9", 746.2, 62.8],
  ["M9", 746.2, 64.4], ["M9", 746.2, 66.0], ["M9", 746.2, 67.6], ["M9", 746.2, 69.2], ["M9", 789.4, 54.8], ["M9", 789.4, 56.4],
  ["M9", 789.4, 58.0], ["M9", 789.4, 59.6], ["M9", 789.4, 61.2], ["M9", 789.4, 62.8], ["M9", 789.4, 64.4], ["M9", 789.4, 66.0],
  ["M9", 789.4, 67.6], ["M9", 789.4, 69.2], ["M9", 832.6, 54.8], ["M9", 832.6, 56.4], ["M9", 832.6, 58.0], ["M9", 832.6, 59.6],
  ["M9", 832.6, 61.2], ["M9", 832.6, 62.8], ["M9", 832.6, 64.4], ["M9", 832.6, 66.0], ["M9", 832.6, 67.6], ["M9", 832.6, 69.2],
  ["M9", 875.8, 54.8], ["M9", 875.8, 56.4], ["M9", 875.8, 58.0], ["M9", 875.8, 59.6], ["M9", 875.8, 61.2], ["M9", 875.8, 62.8],
  ["M9", 875.8, 64.4], ["M9", 875.8, 66.0], ["M9", 875.8, 67.6], ["M9", 875.8, 69.2], ["M9", 919.0, 54.8], ["M9", 919.0, 56.4],
  ["M9", 919.0, 58.0], ["M9", 919.0, 59.6], ["M9", 919.0, 61.2], ["M9", 919.0, 62.8], ["M9", 919.0, 64.4], ["M9", 919.0, 66.0],
  ["M9", 919.0, 67.6], ["M9", 919.0, 69.2], ["M9", 1.0, 96.1], ["M9", 1.0, 97.7], ["M9", 1.0, 99.3], ["M9", 1.0, 100.9],
  ["M9", 1.0, 102.5], ["M9", 1.0, 104.1], ["M9", 1.0, 105.7], ["M9", 1.0, 107.3], ["M9", 1.0, 108.9], ["M9", 1.0, 110.5],
  ["M9", 44.2, 96.1], ["M9", 44.2, 97.7], ["M9", 44.2, 99.3], ["M9", 44.2, 100.9], ["M9", 44.2, 102.5], ["M9", 44.2, 104.1],
  ["M9", 44.2, 105.7], ["M9", 44.2, 107.3], ["M9", 44.2, 108.9], ["M9", 44.2, 110.5], ["M9", 87.4, 96.1], ["M9", 87.4, 97.7],
  ["M9", 87.4, 99.3], ["M9", 87.4, 100.9], ["M9", 87.4, 102.5], ["M9", 87.4, 104.1], ["M9", 87.4, 105.7], ["M9", 87.4, 107.3],
  ["M9", 87.4, 108.9], ["M9", 87.4, 110.5], ["M9", 130.6, 96.1], ["M9", 130.6, 97.7], ["M9", 130.6, 99.3], ["M9", 130.6, 100.9],
  ["M9", 130.6, 102.5], ["M9", 130.6, 104.1], ["M9", 130.6, 105.7], ["M9", 130.6, 107.3], ["M9", 130.6, 108.9], ["M9", 130.6, 110.5],
  ["M9", 173.8, 96.1], ["M9", 173.8, 97.7], ["M9", 173.8, 99.3], ["M9", 173.8, 100.9], ["M9", 173.8, 102.5], ["M9", 173.8, 104.1],
  ["M9", 173.8, 105.7], ["M9", 173.8, 107.3], ["M9", 173.8, 108.9], ["M9", 173.8, 110.5], ["M9", 217.0, 96.1], ["M9", 217.0, 97.7],
  ["M9", 217.0, 99.3], ["M9", 217.0, 100.9], ["M9", 217.0, 102.5], ["M9", 217.0, 104.1], ["M9", 217.0, 105.7], ["M9", 217.0, 107.3],
  ["M9", 217.0, 108.9], ["M9", 217.0, 110.5], ["M9", 260.2, 96.1], ["M9", 260.2, 97.7], ["M9", 260.2, 99.3], ["M9", 260.2, 100.9],
  ["M9", 260.2, 102.5], ["M9", 260.2, 104.1], ["M9", 260.2, 105.7], ["M9", 260.2, 107.3], ["M9", 260.2, 108.9], ["M9", 260.2, 110.5],
  ["M9", 303.4, 96.1], ["M9", 303.4, 97.7], ["M9", 303.4, 99.3], ["M9", 303.4, 100.9], ["M9", 303.4, 102.5], ["M9", 303.4, 104.1],
  ["M9", 303.4, 105.7], ["M9", 303.4, 107.3], ["M9", 303.4, 108.9], ["M9", 303.4, 110.5], ["M9", 346.6, 96.1], ["M9", 346.6, 97.7],
  ["M9", 346.6, 99.3], ["M9", 346.6, 100.9], ["M9", 346.6, 102.5], ["M9", 346.6, 104.1], ["M9", 346.6, 105.7], ["M9", 346.6, 107.3],
  ["M9", 346.6, 108.9], ["M9", 346.6, 110.5], ["M9", 389.8, 96.1], ["M9", 389.8, 97.7], ["M9", 389.8, 99.3], ["M9", 389.8, 100.9],
  ["M9", 389.8, 102.5], ["M9", 389.8, 104.1], ["M9", 389.8, 105.7], ["M9", 389.8, 107.3], ["M9", 389.8, 108.9], ["M9", 389.8, 110.5],
  ["M9", 433.0, 96.1], ["M9", 433.0, 97.7], ["M9", 433.0, 99.3], ["M9", 433.0, 100.9], ["M9", 433.0, 102.5], ["M9", 433.0, 104.1],
  ["M9", 433.0, 105.7], ["M9", 433.0, 107.3], ["M9", 433.0, 108.9], ["M9", 433.0, 110.5], ["M9", 476.2, 96.1], ["M9", 476.2, 97.7],
  ["M9", 476.2, 99.3], ["M9", 476.2, 100.9], ["M9", 476.2, 102.5], ["M9", 476.2, 104.1], ["M9", 476.2, 105.7], ["M9", 476.2, 107.3],
  ["M9", 476.2, 108.9], ["M9", 476.2, 110.5], ["M9", 519.4, 96.1], ["M9", 519.4, 97.7], ["M9", 519.4, 99.3], ["M9", 519.4, 100.9],
  ["M9", 519.4, 102.5], ["M9", 519.4, 104.1], ["M9", 519.4, 105.7], ["M9", 519.4, 107.3], ["M9", 519.4, 108.9], ["M9", 519.4, 110.5],
  ["M9", 562.6, 96.1], ["M9", 562.6, 97.7], ["M9", 562.6, 99.3], ["M9", 562.6, 100.9], ["M9", 562.6, 102.5], ["M9", 562.6, 104.1],
  ["M9", 562.6, 105.7], ["M9", 562.6, 107.3], ["M9", 562.6, 108.9], ["M9", 562.6, 110.5], ["M9", 605.8, 96.1], ["M9", 605.8, 97.7],
  ["M9", 605.8, 99.3], ["M9", 605.8, 100.9], ["M9", 605.8, 102.5], ["M9", 605.8, 104.1], ["M9", 605.8, 105.7], ["M9", 605.8, 107.3],
  ["M9", 605.8, 108.9], ["M9", 605.8, 110.5], ["M9", 649.0, 96.1], ["M9", 649.0, 97.7], ["M9", 649.0, 99.3], ["M9", 649.0, 100.9],
  ["M9", 649.0, 102.5], ["M9", 649.0, 104.1], ["M9", 649.0, 105.7], ["M9", 649.0, 107.3], ["M9", 649.0, 108.9], ["M9", 649.0, 110.5],
  ["M9", 692.2, 96.1], ["M9", 692.2, 97.7], ["M9", 692.2, 99.3], ["M9", 692.2, 100.9], ["M9", 692.2, 102.5], ["M9", 692.2, 104.1],
  ["M9", 692.2, 105.7], ["M9", 692.2, 107.3], ["M9", 692.2, 108.9], ["M9", 692.2, 110.5], ["M9", 735.4, 96.1], ["M9", 735.4, 97.7],
  ["M9", 735.4, 99.3], ["M9", 735.4, 100.9], ["M9", 735.4, 102.5], ["M9", 735.4, 104.1], ["M9", 735.4, 105.7], ["M9", 735.4, 107.3],
  ["M9", 735.4, 108.9], ["M9", 735.4, 110.5], ["M9", 778.6, 96.1], ["M9", 778.6, 97.7], ["M9", 778.6, 99.3], ["M9", 778.6, 100.9],
  ["M9", 778.6, 102.5], ["M9", 778.6, 104.1], ["M9", 778.6, 105.7], ["M9", 778.6, 107.3], ["M9", 778.6, 108.9], ["M9", 778.6, 110.5],
  ["M9", 821.8, 96.1], ["M9", 821.8, 97.7], ["M9", 821.8, 99.3], ["M9", 821.8, 100.9], ["M9", 821.8, 102.5], ["M9", 821.8, 104.1],
  ["M9", 821.8, 105.7], ["M9", 821.8, 107.3], ["M9", 821.8, 108.9], ["M9", 821.8, 110.5], ["M9", 865.0, 96.1], ["M9", 865.0, 97.7],
  ["M9", 865.0, 99.3], ["M9", 865.0, 100.9], ["M9", 865.0, 102.5], ["M9", 865.0, 104.1], ["M9", 865.0, 105.7], ["M9", 865.0, 107.3],
  ["M9", 865.0, 108.9], ["M9", 865.0, 110.5], ["M9", 908.2, 96.1], ["M9", 908.2, 97.7], ["M9", 908.2, 99.3], ["M9", 908.2, 100.9],
  ["M9", 908.2, 102.5], ["M9", 908.2, 104.1], ["M9", 908.2, 105.7], ["M9", 908.2, 107.3], ["M9", 908.2, 108.9], ["M9", 908.2, 110.5],
  ["M9", 11.8, 137.4], ["M9", 11.8, 139.0], ["M9", 11.8, 140.6], ["M9", 11.8, 142.2], ["M9", 11.8, 143.8], ["M9", 11.8, 145.4],
  ["M9", 11.8, 147.0], ["M9", 11.8, 148.6], ["M9", 11.8, 150.2], ["M9", 11.8, 151.8], ["M9", 55.0, 137.4], ["M9", 55.0, 139.0],
  ["M9", 55.0, 140.6], ["M9", 55.0, 142.2], ["M9", 55.0, 143.8], ["M9", 55.0, 145.4], ["M9", 55.0, 147.0], ["M9", 55.0, 148.6],
  ["M9", 55.0, 150.2], ["M9", 55.0, 151.8], ["M9", 98.2, 137.4], ["M9", 98.2, 139.0], ["M9", 98.2, 140.6], ["M9", 98.2, 142.2],
  ["M9", 98.2, 143.8], ["M9", 98.2, 145.4], ["M9", 98.2, 147.0], ["M9", 98.2, 148.6], ["M9", 98.2, 150.2], ["M9", 98.2, 151.8],
  ["M9", 141.4, 137.4], ["M9", 141.4, 139.0], ["M9", 141.4, 140.6], ["M9", 141.4, 142.2], ["M9", 141.4, 143.8], ["M9", 141.4, 145.4],
  ["M9", 141.4, 147.0], ["M9", 141.4, 148.6], ["M9", 141.4, 150.2], ["M9", 141.4, 151.8], ["M9", 184.6, 137.4], ["M9", 184.6, 139.0],
  ["M9", 184.6, 140.6], ["M9", 184.6, 142.2], ["M9", 184.6, 143.8], ["M9", 184.6, 145.4], ["M9", 184.6, 147.0], ["M9", 184.6, 148.6],
  ["M9", 184.6, 150.2], ["M9", 184.6, 151.8], ["M9", 227.8, 137.4], ["M9", 227.8, 139.0], ["M9", 227.8, 140.6], ["M9", 227.8, 142.2],
  ["M9", 227.8, 143.8], ["M9", 227.8, 145.4], ["M9", 227.8, 147.0], ["M9", 227.8, 148.6], ["M9", 227.8, 150.2], ["M9", 227.8, 151.8],
  ["M9", 271.0, 137.4], ["M9", 271.0, 139.0], ["M9", 271.0, 140.6], ["M9", 271.0, 142.2], ["M9", 271.0, 143.8], ["M9", 271.0, 145.4],
  ["M9", 271.0, 147.0], ["M9", 271.0, 148.6], ["M9", 271.0, 150.2], ["M9", 271.0, 151.8], ["M9", 314.2, 137.4], ["M9", 314.2, 139.0],
  ["M9", 314.2, 140.6], ["M9", 314.2, 142.2], ["M9", 314.2, 143.8], ["M9", 314.2, 145.4], ["M9", 314.2, 147.0], ["M9", 314.2, 148.6],
  ["M9", 314.2, 150.2], ["M9", 314.2, 151.8], ["M9", 357.4, 137.4], ["M9", 357.4, 139.0], ["M9", 357.4, 140.6], ["M9", 357.4, 142.2],
  ["M9", 357.4, 143.8], ["M9", 357.4, 145.4], ["M9", 357.4, 147.0], ["M9", 357.4, 148.6], ["M9", 357.4, 150.2], ["M9", 357.4, 151.8],
  ["M9", 400.6, 137.4], ["M9", 400.6, 139.0], ["M9", 400.6, 140.6], ["M9", 400.6, 142.2], ["M9", 400.6, 143.8], ["M9", 400.6, 145.4],
  ["M9", 400.6, 147.0], ["M9", 400.6, 148.6], ["M9", 400.6, 150.2], ["M9", 400.6, 151.8], ["M9", 443.8, 137.4], ["M9", 443.8, 139.0],
  ["M9", 443.8, 140.6], ["M9", 443.8, 142.2], ["M9", 443.8, 143.8], ["M9", 443.8, 145.4], ["M9", 443.8, 147.0], ["M9", 443.8, 148.6],
  ["M9", 443.8, 150.2], ["M9", 443.8, 151.8], ["M9", 487.0, 137.4], ["M9", 487.0, 139.0], ["M9", 487.0, 140.6], ["M9", 487.0, 142.2],
  ["M9", 487.0, 143.8], ["M9", 487.0, 145.4], ["M9", 487.0, 147.0], ["M9", 487.0, 148.6], ["M9", 487.0, 150.2], ["M9", 487.0, 151.8],
  ["M9", 530.2, 137.4], ["M9", 530.2, 139.0], ["M9", 530.2, 140.6], ["M9", 530.2, 142.2], ["M9", 530.2, 143.8], ["M9", 530.2, 145.4],
  ["M9", 530.2, 147.0], ["M9", 530.2, 148.6], ["M9", 530.2, 150.2], ["M9", 530.2, 151.8], ["M9", 573.4, 137.4], ["M9", 573.4, 139.0],
  ["M9", 573.4, 140.6], ["M9", 573.4, 142.2], ["M9", 573.4, 143.8], ["M9", 573.4, 145.4], ["M9", 573.4, 147.0], ["M9", 573.4, 148.6],
  ["M9", 573.4, 150.2], ["M9", 573.4, 151.8], ["M9", 616.6, 137.4], ["M9", 616.6, 139.0], ["M9", 616.6, 140.6], ["M9", 616.6, 142.2],
  ["M9", 616.6, 143.8], ["M9", 616.6, 145.4], ["M9", 616.6, 147.0], ["M9", 616.6, 148.6], ["M9", 616.6, 150.2], ["M9", 616.6, 151.8],
  ["M9", 659.8, 137.4], ["M9", 659.8, 139.0], ["M9", 659.8, 140.6], ["M9", 659.8, 142.2], ["M9", 659.8, 143.8], ["M9", 659.8, 145.4],
  ["M9", 659.8, 147.0], ["M9", 659.8, 148.6], ["M9", 659.8, 150.2], ["M9", 659.8, 151.8], ["M9", 703.0, 137.4], ["M9", 703.0, 139.0],
  ["M9", 703.0, 140.6], ["M9", 703.0, 142.2], ["M9", 703.0, 143.8], ["M9", 703.0, 145.4], ["M9", 703.0, 147.0], ["M9", 703.0, 148.6],
  ["M9", 703.0, 150.2], ["M9", 703.0, 151.8], ["M9", 746.2, 137.4], ["M9", 746.2, 139.0], ["M9", 746.2, 140.6], ["M9", 746.2, 142.2],
  ["M9", 746.2, 143.8], ["M9", 746.2, 145.4], ["M9", 746.2, 147.0], ["M9", 746.2, 148.6], ["M9", 746.2, 150.2], ["M9", 746.2, 151.8],
  ["M9", 789.4, 137.4], ["M9", 789.4, 139.0], ["M9", 789.4, 140.6], ["M9", 789.4, 142.2], ["M9", 789.4, 143.8], ["M9", 789.4, 145.4],
  ["M9", 789.4, 147.0], ["M9", 789.4, 148.6], ["M9", 789.4, 150.2], ["M9", 789.4, 151.8], ["M9", 832.6, 137.4], ["M9", 832.6, 139.0],
  ["M9", 832.6, 140.6], ["M9", 832.6, 142.2], ["M9", 832.6, 143.8], ["M9", 832.6, 145.4], ["M9", 832.6, 147.0], ["M9", 832.6, 148.6],
  ["M9", 832.6, 150.2], ["M9", 832.6, 151.8], ["M9", 875.8, 137.4], ["M9", 875.8, 139.0], ["M9", 875.8, 140.6], ["M9", 875.8, 142.2],
  ["M9", 875.8, 143.8], ["M9", 875.8, 145.4], ["M9", 875.8, 147.0], ["M9", 875.8, 148.6], ["M9", 875.8, 150.2], ["M9", 875.8, 151.8],
  ["M9", 919.0, 137.4], ["M9", 919.0, 139.0], ["M9", 919.0, 140.6], ["M9", 919.0, 142.2], ["M9", 919.0, 143.8], ["M9", 919.0, 145.4],
  ["M9", 919.0, 147.0], ["M9", 919.0, 148.6], ["M9", 919.0, 150.2], ["M9", 919.0, 151.8],
]

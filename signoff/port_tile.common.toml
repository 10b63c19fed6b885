[[mode]]
name = "func"
sdc = ["constraints/port_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_tile_shift.sdc"]

# The SRAMs, with the project's own models in place of the kit's
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.v"]

# The config bus is 32 bits wide for every target, but the only word that a
# tile takes in is a group table entry of 21 bits (mask, priority, label).
[[allow]]
what = "unread_input"
names = ["config_write_data[21]", "config_write_data[22]", "config_write_data[23]", "config_write_data[24]",
         "config_write_data[25]", "config_write_data[26]", "config_write_data[27]", "config_write_data[28]",
         "config_write_data[29]", "config_write_data[30]", "config_write_data[31]"]
reason = "group table entries, the only words that a tile writes, hold 21 bits, so the upper 11 bits of the 32-bit config write data are unused in the tile"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into two chains after global placement"

# Port budgets of the tile, derived in the port budgets document
[[timing.port]]
name = "ingress_*"
modes = ["func", "shift"]
input_ns = [-0.045, 0.450]     # the top's 355 ps, its edge buffer and the derate on its clock latency
output_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "egress_*"
modes = ["func", "shift"]
input_ns = [-0.045, 0.450]
output_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "slot_start"
modes = ["func", "shift"]
input_ns = [0.0, 0.430]        # a station right below the pins, the period split evenly
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6.0

[[timing.port]]
name = "acknowledge_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6.0

[[timing.port]]
name = "lane_data"
modes = ["func", "shift"]
input_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6.0

[[timing.port]]
name = "reserve_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6.0

[[timing.port]]
name = "uplink_data"
modes = ["func", "shift"]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6.0

[[timing.port]]
name = "lane_ready"
modes = ["func", "shift"]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6.0

[[timing.port]]
name = "config_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6.0

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]        # from the last reset pipeline register in the spine band
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]          # the top's 2 ns at the west edge and 1 ns across the die
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.430]        # timed at the functional clock too, as the flow repairs them
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

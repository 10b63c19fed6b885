# Port tile: global placement, scan chains, timing repair, detailed placement

source flow/port_tile/setup.tcl
load_kit
read_db $build_dir/floorplan.odb
load_constraints
file mkdir $build_dir/reports

# First placement, to find where the flops sit
global_placement -density $place_density -skip_io

source flow/port_tile/scan.tcl
stitch_scan_chains
check_endpoints

# Placement again with the chains and timing
global_placement -density $place_density -skip_io -timing_driven -incremental
write_db $build_dir/global_place.odb

# Repair against the slow corner with ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies
check_endpoints

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
source flow/common/reports.tcl
report_placed_timing $build_dir/reports place

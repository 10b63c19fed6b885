# Port tile, functional mode

source constraints/port_tile.sdc

# Scan shift is off in functional mode; the shift mode times scan_en from its port
set_case_analysis 0 [get_ports scan_en]

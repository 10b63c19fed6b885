# The flow constraints sourced again, as the project mode SDC does
2a\
source constraints/port_tile.sdc

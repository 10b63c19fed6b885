include = ["signoff/port_tile.limits.toml", "signoff/port_tile.common.toml"]
design = "designs/port_tile.json"

[files]
# The synthesized netlist with the spare islands that the placement adds
synth = "build/port_tile/synth_spares.v"
def = "build/port_tile/final.def"
gds = "build/port_tile/final.gds"

# Release 1.2: workload power at most 85% of release 1.1's 26.27 mW
[[goal]]
figure = "power_mw"
max = 22.3

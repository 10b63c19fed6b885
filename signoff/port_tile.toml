include = ["signoff/port_tile.limits.toml", "signoff/port_tile.common.toml"]
design = "designs/port_tile.json"

[files]
synth = "build/port_tile/synth/synth.v"
def = "build/port_tile/final.def"
gds = "build/port_tile/final.gds"

include = ["signoff/dtu_tx_w64.limits.toml", "signoff/dtu_tx_w64_power_sources.toml", "signoff/block.toml"]
design = "designs/dtu_tx_w64.json"

# stage = "6_place" judges the placed DEF, for the checks that need no routes
[vars]
stage = "final"

[files]
synth = "build/dtu_tx_w64/synth/dtu_tx_w64.v"
def = "build/dtu_tx_w64/layout/$stage.def"
gds = "build/dtu_tx_w64/layout/final.gds"

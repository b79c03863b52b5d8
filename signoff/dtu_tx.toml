include = ["signoff/dtu_tx.limits.toml", "signoff/power_sources.toml", "signoff/block.toml"]
design = "design.json"

# stage = "6_place" judges the placed DEF, for the checks that need no routes
[vars]
stage = "final"

[files]
synth = "build/dtu_tx/synth/dtu_tx.v"
def = "build/dtu_tx/layout/$stage.def"
gds = "build/dtu_tx/layout/final.gds"

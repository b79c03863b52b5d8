# the kit's extra rules and density rules, run once on the release layout
# with make drc-full; the whole sign-off leaves both out: the extra rules for
# their run time, the density rules since TopMetal1 between the block's
# straps and TopMetal2 are the chip's and stay under their global density
# until the chip draws them. The main deck runs here again.
include = ["signoff/dtu_tx_w64.limits.toml", "signoff/dtu_tx_w64_power_sources.toml"]
name = "dtu_tx_w64"
# part 0 of the extra rules (179 front-end rules, one KLayout process) had
# not ended after 180 minutes, the time-out at a patience of 3, on run 12's
# layout; 8 gives it 480 minutes
patience = 8
design = "designs/dtu_tx_w64.json"

[vars]
stage = "final"

[files]
synth = "build/dtu_tx_w64/synth/dtu_tx_w64.v"
def = "build/dtu_tx_w64/layout/$stage.def"
gds = "build/dtu_tx_w64/layout/final.gds"

[decks]
extra_rules = true
density = true

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# mws_top.toml  sign-off configuration of the seam stitcher
# ---------------------------------------------------------------------------

include = ["signoff/mws_top.limits.toml", "signoff/mws_top.common.toml"]
design  = "design.json"

# The flow's build folder; a run on another build passes -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/mws_top.v"
def   = "$flow/final/mws_top.def"
gds   = "$flow/final/mws_top.gds"

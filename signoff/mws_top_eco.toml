# ---------------------------------------------------------------------------
# mws_top_eco.toml  sign-off configuration of the metal-only ECO
# ---------------------------------------------------------------------------

include = ["signoff/mws_top.limits.toml", "signoff/mws_top.common.toml"]
design  = "eco/design.json"

# The ECO's layout folder; a run on a copy passes -D layout=FOLDER
[vars]
layout = "build/eco/final"

[files]
synth = "build/eco/synth/mws_top.v"
def   = "$layout/mws_top.def"
gds   = "$layout/mws_top.gds"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------

# The ECO changes wires alone, on the base's final layout
[frozen]
start = "build/flow/final/mws_top.def"
keep  = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]

# The spare flop that holds ERROR_SEEN takes the register's name and joins
# the nearest cfg_clk leaf, so it reads as removed and added in the
# placement and as a sink added to the clock tree, though it stays in its
# place. The names follow from the derivation on the base's final layout.
except = ["spare_g02_dff_0", "u_regs.error_seen$_SDFF_PP0_"]
reason = "the spare flop spare_g02_dff_0 becomes the ERROR_SEEN register u_regs.error_seen$_SDFF_PP0_ in its place, clocked from the cfg_clk leaf clknet_leaf_5_clock_cfg_line_net_2"

# ---------------------------------------------------------------------------
# Targets of the ECO
# ---------------------------------------------------------------------------

# A metal-only change moves and resizes no cell
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ===========================================================================
# tools.mk  commands that run each step of the flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_CMD       = gatesyn tools/synth.tcl

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

LAYOUT_CMD      = laypnr -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_SETTINGS = tools/layout_settings.tcl

export LAYOUT_SETTINGS

# Options of the layout tool's own tree builder: a bound on skew, and
# buffers alone, so that every leaf keeps the polarity of its root
CTS_TOOL_OPTIONS = -max_skew 25 -no_inverters

export CTS_TOOL_OPTIONS

# The layout tool's own rule that keeps the core_clk trunk on M6
CLOCK_TRUNK_ROUTING = tools/clock_trunk_routing.tcl

export CLOCK_TRUNK_ROUTING

# The layout tool's design repair leaves the nets of ports under case
# analysis unbuffered unless told. scan_en and scan_mode are such ports in
# func, and their branches broke the slew limit at sign-off (54 SE pins at
# up to 415 ps against 320).
REPAIR_DESIGN_TOOL_OPTIONS = -case_ports

export REPAIR_DESIGN_TOOL_OPTIONS

# With a time limit, the layout tool's router spends the time on new starts
# where its count of violations falls slowly, instead of giving up
DETAILED_ROUTE_TOOL_OPTIONS = -droute_time_limit 1500

export DETAILED_ROUTE_TOOL_OPTIONS

# Notices of the layout tool that a read-back of the hand-off views may
# show: a timing model's list of pins without arcs
LAYOUT_ALLOWED_NOTICES = STA-9716

export LAYOUT_ALLOWED_NOTICES

# ---------------------------------------------------------------------------
# ECO cone mapping
# ---------------------------------------------------------------------------

# Synthesis of one extracted cone onto the spare cell kinds alone
ECO_MAP_CMD     = gatesyn tools/eco_map.tcl

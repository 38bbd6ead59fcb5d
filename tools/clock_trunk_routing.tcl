# ===========================================================================
# clock_trunk_routing.tcl  laypnr layer rule of the core_clk trunk
# ===========================================================================

# The trunk's segments keep to M6, which runs along the strip between the
# grid's strap pairs; the ways down to the buffers' pins leave it
set_net_routing -layers M6 [get_nets $clock_trunk_nets]

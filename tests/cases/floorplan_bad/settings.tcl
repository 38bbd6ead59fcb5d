# ===========================================================================
# settings.tcl  flow setting that routes above M7, for the bad case
# ===========================================================================

set_routing_layers -signal M2-M9 -clock M2-M9

# ===========================================================================
# layout_settings.tcl  laypnr settings that the layout stages source
# ===========================================================================

# Setup repair otherwise stops where 1% of period costs more than 1.4% of
# area and leaves the clock missed. Cell area is not the limit of this
# block, so each percent of period may cost 20% of area, and the ends
# within reach are closed when the worst one can't be.
set_opt_config -area_per_period 20 -close_reachable 1

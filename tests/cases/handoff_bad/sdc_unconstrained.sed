# ===========================================================================
# sdc_unconstrained.sed  hand-off SDC without the interrupt's output delays
# ===========================================================================

/^set_output_delay .*\[get_ports {irq}\]$/d

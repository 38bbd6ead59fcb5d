# ===========================================================================
# sdc_unmatched.sed  hand-off SDC with a load on a port that is not there
# ===========================================================================

/^set_load .*\[get_ports {irq}\]$/s/{irq}/{irq_n}/

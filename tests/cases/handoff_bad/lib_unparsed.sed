# ===========================================================================
# lib_unparsed.sed  timing model with a line that is not Liberty
# ===========================================================================

0,/timing_type : setup_rising;/s/timing_type : setup_rising;/timing_type : setup_rising; checked (yes {;/

0,/timing_type : setup_rising;/s//timing_type : setup_falling;/

// ===========================================================================
// reset_x.f  source list of the bad case of the four-state reset check
// ===========================================================================

tests/cases/reset_x_bad/mws_top.sv
tb/reset_x/mws_reset_x_tb.sv

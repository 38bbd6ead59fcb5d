// ===========================================================================
// mws_warp_tb.f  source list of the warp path unit testbench
// ===========================================================================

rtl/mws_clock_gate.sv
rtl/mws_reset_sync.sv
rtl/mws_sram_256x128.sv
rtl/mws_row_filter.sv
rtl/mws_line_buffer.sv
rtl/mws_sampler.sv
rtl/mws_warp_addr.sv
rtl/mws_blend.sv

tb/models/AO22x1_ASAP7_75t_L.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/INVx1_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv

tb/unit/mws_warp_tb.sv

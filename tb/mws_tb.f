// ===========================================================================
// mws_tb.f  source list of the top-level testbench
// ===========================================================================

// SRAM models hold their checkers
+define+MWS_SRAM_CHECKS

// Wrappers
rtl/mws_clock_gate.sv
rtl/mws_reset_sync.sv
rtl/mws_sram_256x128.sv
rtl/mws_sram_64x256.sv
rtl/mws_sram_256x64.sv

// Units
rtl/mws_revision.sv
rtl/mws_regs.sv
rtl/mws_event_stretch.sv
rtl/mws_match_intake.sv
rtl/mws_solver_divider.sv
rtl/mws_solver_product.sv
rtl/mws_solver.sv
rtl/mws_row_filter.sv
rtl/mws_line_buffer.sv
rtl/mws_sampler.sv
rtl/mws_warp_addr.sv
rtl/mws_blend.sv
rtl/mws_top.sv

// Cell and SRAM models
tb/models/AO22x1_ASAP7_75t_L.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/INVx1_ASAP7_75t_L.sv
tb/models/TIEHIx1_ASAP7_75t_L.sv
tb/models/TIELOx1_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x64.sv

// Testbench
tb/mws_channel_checker.sv
tb/mws_axil_checker.sv
tb/mws_sram_checker.sv
tb/mws_tb.sv

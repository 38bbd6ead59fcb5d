// ===========================================================================
// mws_solver_tb.f  source list of the solver unit testbench
// ===========================================================================

rtl/mws_clock_gate.sv
rtl/mws_sram_64x256.sv
rtl/mws_sram_256x64.sv
rtl/mws_solver_product.sv
rtl/mws_solver_divider.sv
rtl/mws_solver.sv
rtl/mws_match_intake.sv

tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_64x256.sv
tb/models/fakeram_256x64.sv

tb/unit/mws_solver_tb.sv

tb/models/AO22x1_ASAP7_75t_L.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/INVx1_ASAP7_75t_L.sv
tb/models/TIEHIx1_ASAP7_75t_L.sv
tb/models/TIELOx1_ASAP7_75t_L.sv
rtl/mws_clock_gate.sv
rtl/mws_reset_sync.sv
rtl/mws_revision.sv
rtl/mws_regs.sv
tb/unit/mws_regs_tb.sv

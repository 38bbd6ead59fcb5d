{
  "top": "mws_top",
  "files": [
    "build/eco/src/rtl/mws_clock_gate.sv",
    "build/eco/src/rtl/mws_reset_sync.sv",
    "build/eco/src/rtl/mws_sram_256x128.sv",
    "build/eco/src/rtl/mws_sram_64x256.sv",
    "build/eco/src/rtl/mws_sram_256x64.sv",
    "build/eco/src/rtl/mws_revision.sv",
    "build/eco/src/rtl/mws_regs.sv",
    "build/eco/src/rtl/mws_event_stretch.sv",
    "build/eco/src/rtl/mws_match_intake.sv",
    "build/eco/src/rtl/mws_solver_divider.sv",
    "build/eco/src/rtl/mws_solver_product.sv",
    "build/eco/src/rtl/mws_solver.sv",
    "build/eco/src/rtl/mws_row_filter.sv",
    "build/eco/src/rtl/mws_line_buffer.sv",
    "build/eco/src/rtl/mws_sampler.sv",
    "build/eco/src/rtl/mws_warp_addr.sv",
    "build/eco/src/rtl/mws_blend.sv",
    "build/eco/src/rtl/mws_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "cfg_clk",  "period_ns": 1.4814, "target_ns": 1.4814}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mws_tb",
    "files": [
      "build/eco/src/tb/models/AO22x1_ASAP7_75t_L.sv",
      "build/eco/src/tb/models/ICGx1_ASAP7_75t_L.sv",
      "build/eco/src/tb/models/INVx1_ASAP7_75t_L.sv",
      "build/eco/src/tb/models/TIEHIx1_ASAP7_75t_L.sv",
      "build/eco/src/tb/models/TIELOx1_ASAP7_75t_L.sv",
      "build/eco/src/tb/models/fakeram_256x128.sv",
      "build/eco/src/tb/models/fakeram7_64x256.sv",
      "build/eco/src/tb/models/fakeram_256x64.sv",
      "build/eco/src/tb/mws_channel_checker.sv",
      "build/eco/src/tb/mws_axil_checker.sv",
      "build/eco/src/tb/mws_sram_checker.sv",
      "build/eco/src/tb/mws_tb.sv"
    ],
    "inc": [],
    "defines": ["MWS_SRAM_CHECKS"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=idle",
      "+test=backpressure",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=edges",
      "+test=sequence",
      "+test=start_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/mws_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["sdc/mws_top_func.sdc"]
  },
  "goal": {"figure": "bench_band_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "mws_top",
  "files": [
    "rtl/mws_clock_gate.sv",
    "rtl/mws_reset_sync.sv",
    "rtl/mws_sram_256x128.sv",
    "rtl/mws_sram_64x256.sv",
    "rtl/mws_sram_256x64.sv",
    "rtl/mws_revision.sv",
    "rtl/mws_regs.sv",
    "rtl/mws_event_stretch.sv",
    "rtl/mws_match_intake.sv",
    "rtl/mws_solver_divider.sv",
    "rtl/mws_solver_product.sv",
    "rtl/mws_solver.sv",
    "rtl/mws_row_filter.sv",
    "rtl/mws_line_buffer.sv",
    "rtl/mws_sampler.sv",
    "rtl/mws_warp_addr.sv",
    "rtl/mws_blend.sv",
    "rtl/mws_top.sv"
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
      "tb/models/AO22x1_ASAP7_75t_L.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/INVx1_ASAP7_75t_L.sv",
      "tb/models/TIEHIx1_ASAP7_75t_L.sv",
      "tb/models/TIELOx1_ASAP7_75t_L.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/mws_channel_checker.sv",
      "tb/mws_axil_checker.sv",
      "tb/mws_sram_checker.sv",
      "tb/mws_tb.sv"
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
      "+test=start_reset",
      "+test=first_band"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mws_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["sdc/mws_top_func.sdc"]
  },
  "goal": {"figure": "bench_band_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

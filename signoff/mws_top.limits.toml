# ---------------------------------------------------------------------------
# mws_top.limits.toml  specification limits of the seam stitcher
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling of twice the 80,000-cell estimate
cells = 160000

[limits]
ir_drop_pct = 3.0

# M8 and M9 belong to the chip straps
[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Macro power estimates
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 1.6
macro_mw.fakeram_256x64  = 1.2

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 1.4814
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "s_pix_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "s_match_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "m_pix_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.740]
output_ns = [0.0, 0.740]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.600]

# ---------------------------------------------------------------------------
# Throughput and solve time
# ---------------------------------------------------------------------------

# First to last output beat of a 512 x 3840 band
[[goal]]
figure = "bench_band_cycles"
max    = 492000

# Last match beat to solver done, worst seam
[[goal]]
figure = "bench_solve_cycles"
max    = 40000

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# 62% utilization of the frozen design's final layout: 19,430 um2 of cells
# and 26,039 um2 of macros give a core of 73,337 um2, about 605.6 x 121.1 um
# at 5:1, and a die of about 74,900 um2 with its margin
[[goal]]
figure = "die_area_um2"
min    = 73500
max    = 76500

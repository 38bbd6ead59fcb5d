# ---------------------------------------------------------------------------
# mws_top.common.toml  sign-off settings shared by the base and the ECO
# ---------------------------------------------------------------------------

patience = 2

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/mws_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/mws_top_shift.sdc"]

# ---------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ---------------------------------------------------------------------------

# Every input is driven by an LVT BUFx2 and every output sees 4 fF
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

# The chains carry no data in func, and take the stream budget there
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Shift has no budgets of its own, so the functional ones are its floor
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chain 0 passes from core_clk to cfg_clk and back
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains; each is open while the clock of the flop before it is low, so the flop after it, on the other clock, takes the bit half a cycle later"

# Output pixels carry zero in bits 127:120, and every access returns OKAY
[[allow]]
what   = "constant_output"
names  = ["m_pix_tdata[120]", "m_pix_tdata[121]", "m_pix_tdata[122]", "m_pix_tdata[123]", "m_pix_tdata[124]", "m_pix_tdata[125]", "m_pix_tdata[126]", "m_pix_tdata[127]", "s_axil_bresp", "s_axil_rresp"]
reason = "the specification makes output pixel bits 127:120 zero and gives every register access the response OKAY"

# No register holds more than 16 bits
[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no register holds more than 16 bits, so the upper two bytes of write data and their strobes are not used"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement, and scan_out is tied low in the RTL"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous outside pins; each reaches only the first stage of the mws_reset_sync of its own clock"

# Shift only moves the chains and is not searched for crossings, so the
# scan bypass of the synchronizers needs no entry there. The idle bench run
# covers the reset in scan mode.

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

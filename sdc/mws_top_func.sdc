# ===========================================================================
# mws_top_func.sdc  functional mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# cfg_clk is core_clk divided by two outside the block with rising edges
# aligned, so every path between the two is timed and no groups are set.
create_clock -name core_clk -period 740.7  -waveform {0 370.35} [get_ports core_clk]
create_clock -name cfg_clk  -period 1481.4 -waveform {0 740.7}  [get_ports cfg_clk]

set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cfg_clk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan is off in functional mode, so the synchronizers and SRAM enables are
# live and every clock gate follows its own enable.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# ---------------------------------------------------------------------------
# Drivers, derates and interfaces
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] mws_top_ports.tcl]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# The chains carry no data in this mode. Their ports take the stream budget
# so that none is left unconstrained.
set_input_delay  {*}$core_reference -max 300 [get_ports scan_in*]
set_input_delay  {*}$core_reference -min 0   [get_ports scan_in*]
set_output_delay {*}$core_reference -max 300 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0   [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# core_rst_n is asynchronous and reaches only the first stage of its
# synchronizer, so its wire is bounded to one core_clk cycle.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer resolves the raw reset, so no hold check applies to it.
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n likewise reaches only the first stage of its synchronizer.
set_max_delay 1481.4 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The synchronizer resolves the raw reset, so no hold check applies to it.
set_false_path -hold -from [get_ports cfg_rst_n]

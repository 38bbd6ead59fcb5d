# ===========================================================================
# mws_top_shift.sdc  scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk -period 5000 -waveform {0 2500} [get_ports core_clk]
create_clock -name cfg_clk  -period 5000 -waveform {0 2500} [get_ports cfg_clk]

set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cfg_clk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift holds scan_mode and scan_en high, which bypasses the reset
# synchronizers, holds the SRAM enables low and opens every clock gate.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# ---------------------------------------------------------------------------
# Drivers, derates and interfaces
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] mws_top_ports.tcl]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# Every chain starts and ends on a core_clk flop, so the ports are timed
# against core_clk. The one chain that visits cfg_clk does so between lockup
# latches.
set_input_delay  {*}$core_reference -max 1000 [get_ports scan_in*]
set_input_delay  {*}$core_reference -min 0    [get_ports scan_in*]
set_output_delay {*}$core_reference -max 1000 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0    [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# scan_mode passes core_rst_n around its synchronizer to every core_clk
# register, so the asynchronous input is bounded to one shift cycle.
set_max_delay 5000 -ignore_clock_latency -from [get_ports core_rst_n]
# The reset is held inactive while the chains shift, so no hold check applies.
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n likewise reaches every cfg_clk register in this mode.
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The reset is held inactive while the chains shift, so no hold check applies.
set_false_path -hold -from [get_ports cfg_rst_n]

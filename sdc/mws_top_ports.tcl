# ===========================================================================
# mws_top_ports.tcl  drivers, derates and port budgets
# ===========================================================================

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% instead of 5%.
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the flow has
# set ::clock_tree_built, and from the clock port before the tree exists.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set cfg_reference  [at_mean_arrival cfg_clk]

# View A and view B pixels
set pixel_inputs [get_ports {
    s_pix_a_tvalid s_pix_a_tdata* s_pix_a_tlast s_pix_a_tuser*
    s_pix_b_tvalid s_pix_b_tdata* s_pix_b_tlast s_pix_b_tuser*
}]
set pixel_ready [get_ports {s_pix_a_tready s_pix_b_tready}]
set_input_delay  {*}$core_reference -max 300 $pixel_inputs
set_input_delay  {*}$core_reference -min 0   $pixel_inputs
set_output_delay {*}$core_reference -max 300 $pixel_ready
set_output_delay {*}$core_reference -min 0   $pixel_ready

# Matches
set match_inputs [get_ports {s_match_tvalid s_match_tdata* s_match_tlast s_match_tuser*}]
set_input_delay  {*}$core_reference -max 330 $match_inputs
set_input_delay  {*}$core_reference -min 0   $match_inputs
set_output_delay {*}$core_reference -max 300 [get_ports s_match_tready]
set_output_delay {*}$core_reference -min 0   [get_ports s_match_tready]

# Output pixels
set output_data [get_ports {m_pix_tvalid m_pix_tdata* m_pix_tlast m_pix_tuser*}]
set_input_delay  {*}$core_reference -max 300 [get_ports m_pix_tready]
set_input_delay  {*}$core_reference -min 0   [get_ports m_pix_tready]
set_output_delay {*}$core_reference -max 300 $output_data
set_output_delay {*}$core_reference -min 0   $output_data

# Register access
set axi_inputs [get_ports {
    s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
    s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready
}]
set axi_outputs [get_ports {
    s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp*
    s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*
}]
set_input_delay  {*}$cfg_reference -max 740 $axi_inputs
set_input_delay  {*}$cfg_reference -min 0   $axi_inputs
set_output_delay {*}$cfg_reference -max 740 $axi_outputs
set_output_delay {*}$cfg_reference -min 0   $axi_outputs

# Interrupt
set_output_delay {*}$cfg_reference -max 600 [get_ports irq]
set_output_delay {*}$cfg_reference -min 0   [get_ports irq]

// ===========================================================================
// mws_top.sv  stand-in top whose irq and m_pix_tuser have no reset
// ===========================================================================
//
// Bad input of the four-state reset check. It has the ports of mws_top and
// resets every control output but two: irq and m_pix_tuser come from flops
// without a reset, so they stay unknown after reset and the check must fail.

module mws_top (
  input  logic          core_clk,
  input  logic          cfg_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,
  input  logic          s_pix_a_tvalid,
  output logic          s_pix_a_tready,
  input  logic [127:0]  s_pix_a_tdata,
  input  logic          s_pix_a_tlast,
  input  logic [1:0]    s_pix_a_tuser,
  input  logic          s_pix_b_tvalid,
  output logic          s_pix_b_tready,
  input  logic [127:0]  s_pix_b_tdata,
  input  logic          s_pix_b_tlast,
  input  logic [1:0]    s_pix_b_tuser,
  input  logic          s_match_tvalid,
  output logic          s_match_tready,
  input  logic [63:0]   s_match_tdata,
  input  logic          s_match_tlast,
  input  logic [0:0]    s_match_tuser,
  output logic          m_pix_tvalid,
  input  logic          m_pix_tready,
  output logic [127:0]  m_pix_tdata,
  output logic          m_pix_tlast,
  output logic [1:0]    m_pix_tuser,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  output logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  input  logic [11:0]   s_axil_araddr,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          irq,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  assign scan_out = '0;

  // Core outputs, m_pix_tuser without reset
  always_ff @(posedge core_clk) begin
    s_pix_a_tready <= core_rst_n;
    s_pix_b_tready <= core_rst_n;
    s_match_tready <= core_rst_n;
    m_pix_tvalid   <= 1'b0;
    m_pix_tdata    <= '0;
    m_pix_tlast    <= 1'b0;
    if (m_pix_tvalid)
      m_pix_tuser <= 2'd0;
  end

  // Register port outputs, irq without reset
  always_ff @(posedge cfg_clk) begin
    s_axil_awready <= cfg_rst_n;
    s_axil_wready  <= cfg_rst_n;
    s_axil_bvalid  <= 1'b0;
    s_axil_bresp   <= 2'd0;
    s_axil_arready <= cfg_rst_n;
    s_axil_rvalid  <= 1'b0;
    s_axil_rdata   <= '0;
    s_axil_rresp   <= 2'd0;
    if (s_axil_bvalid)
      irq <= 1'b0;
  end

endmodule

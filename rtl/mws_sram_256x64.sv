// ============================================================================
// mws_sram_256x64.sv    Single-port SRAM wrapper
// ============================================================================

module mws_sram_256x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;
  logic macro_enable;

  // The macro's clock runs only on its access cycles, because the macro
  // draws its access energy on every clock edge. The scan mode opens the
  // gate, and the chip enable stays low then.
  mws_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_mode),
    .gated_clk   (macro_clk)
  );

  assign macro_enable = ce & ~scan_mode;

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // No clock edge without an access. The property samples ahead of the
  // edge, where the gate's latch takes its enable.
  assert property (@(posedge macro_clk) scan_mode !== 1'b0 || ce !== 1'b0)
    else $error("%m: SRAM clock edge without its chip enable");

endmodule

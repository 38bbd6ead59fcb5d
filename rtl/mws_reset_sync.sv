// ============================================================================
// mws_reset_sync.sv    Reset synchronizer with port and core outputs
// ============================================================================

module mws_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_port,
  output logic rst
);

  logic sync_stage1;
  logic sync_stage2;
  logic sync_delay;

  // Assertion is synchronized as well as release. The raw reset reaches only
  // the first flop's D input and never a set or clear pin.
  always_ff @(posedge clk) begin
    sync_stage1 <= ~rst_n_in;
    sync_stage2 <= sync_stage1;
    sync_delay  <= sync_stage2;
  end

  // Scan bypass
  assign rst_port = scan_mode ? ~rst_n_in : sync_stage2;
  assign rst      = scan_mode ? ~rst_n_in : sync_delay;

endmodule

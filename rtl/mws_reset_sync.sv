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

  logic reset_raw;
  logic scan_mode_n;
  logic sync_stage1;
  logic sync_stage2;
  logic sync_delay;

  INVx1_ASAP7_75t_L u_invert_reset (
    .A (rst_n_in),
    .Y (reset_raw)
  );

  // Assertion is synchronized as well as release. The raw reset reaches only
  // the first flop's D input and never a set or clear pin.
  always_ff @(posedge clk) begin
    sync_stage1 <= reset_raw;
    sync_stage2 <= sync_stage1;
    sync_delay  <= sync_stage2;
  end

  // Scan bypass
  // The bypass muxes are kit cells, so that synthesis cannot merge them into
  // the logic they drive. scan_mode = 0 then blocks the raw reset at the
  // cell's own pin, where the crossing check finds it.
  INVx1_ASAP7_75t_L u_invert_scan (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass_port (
    .A1 (scan_mode),
    .A2 (reset_raw),
    .B1 (scan_mode_n),
    .B2 (sync_stage2),
    .Y  (rst_port)
  );

  AO22x1_ASAP7_75t_L u_bypass_core (
    .A1 (scan_mode),
    .A2 (reset_raw),
    .B1 (scan_mode_n),
    .B2 (sync_delay),
    .Y  (rst)
  );

endmodule

// ============================================================================
// mws_event_stretch.sv    Core event pulses held for the cfg_clk side
// ============================================================================

module mws_event_stretch (
  input  logic clk,
  input  logic rst_port,
  input  logic rst,
  input  logic scan_en,
  input  logic ev_solve_done,
  input  logic ev_band_done,
  input  logic ev_match_dropped,
  input  logic ev_protocol_error_match,
  input  logic ev_protocol_error_band,
  input  logic ev_band_skipped,
  output logic ev_solve_done_held,
  output logic ev_band_done_held,
  output logic ev_match_dropped_held,
  output logic ev_protocol_error_held,
  output logic ev_band_skipped_held
);

  logic [4:0] events;
  logic [4:0] events_delayed;
  logic [4:0] events_held;
  logic       gate_reset;
  logic       gate_enable;
  logic       gated_clk;

  // Protocol errors come from the match port and from the pixel ports
  assign events = {ev_band_skipped,
                   ev_protocol_error_match | ev_protocol_error_band,
                   ev_match_dropped,
                   ev_band_done,
                   ev_solve_done};

  // The gate reads a local copy of the late reset, made from the early one
  // on the free-running clock, as in the other core units.
  always_ff @(posedge clk) begin
    gate_reset <= rst_port;
  end

  // Clock only while a pulse is in flight
  assign gate_enable = gate_reset | (|events) | (|events_delayed) | (|events_held);

  mws_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // A pulse in cycle n is held through cycles n+1 and n+2, which contain
  // exactly one rising edge of cfg_clk.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      events_delayed <= '0;
      events_held    <= '0;
    end else begin
      events_delayed <= events;
      events_held    <= events | events_delayed;
    end
  end

  assign ev_solve_done_held     = events_held[0];
  assign ev_band_done_held      = events_held[1];
  assign ev_match_dropped_held  = events_held[2];
  assign ev_protocol_error_held = events_held[3];
  assign ev_band_skipped_held   = events_held[4];

endmodule

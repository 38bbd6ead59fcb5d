// ============================================================================
// mws_solver_divider.sv    Restoring divider, one quotient bit a cycle
// ============================================================================

module mws_solver_divider (
  input  logic        clk,
  input  logic        load,
  input  logic [18:0] dividend_high,
  input  logic [15:0] dividend_low,
  input  logic [18:0] divisor,
  output logic [15:0] quotient
);

  // The caller guarantees dividend_high < divisor, so the quotient fits in
  // 16 bits and the remainder in 19. quotient is valid after 16 cycles
  // without load.
  logic [18:0] remainder;
  logic [15:0] shifter;
  logic [19:0] trial;
  logic [19:0] difference;
  logic        fits;

  assign trial      = {remainder, shifter[15]};
  assign difference = trial - {1'b0, divisor};
  assign fits       = ~difference[19];

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= dividend_high;
      shifter   <= dividend_low;
    end else begin
      remainder <= fits ? difference[18:0] : trial[18:0];
      shifter   <= {shifter[14:0], fits};
    end
  end

  assign quotient = shifter;

endmodule

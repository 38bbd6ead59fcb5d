// ============================================================================
// fakeram7_64x256.sv    Behavioural model of the fakeram7_64x256 macro
// ============================================================================

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // A write replaces the word and leaves rd_out unknown, as does an idle
  // cycle, so a bench that uses stale read data sees X.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

`ifdef MWS_SRAM_CHECKS
  // Testbench checks at the pins. The vertex grids use rows 0 to 60.
  mws_sram_checker #(
    .ADDRESS_BITS (6),
    .WORDS_USED   (61)
  ) u_checker (
    .clk     (clk),
    .ce_in   (ce_in),
    .addr_in (addr_in)
  );
`endif

endmodule

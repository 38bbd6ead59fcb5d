// ============================================================================
// fakeram_256x128.sv    Behavioural model of the fakeram_256x128 macro
// ============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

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
  // Testbench checks at the pins. A line buffer clocks its macros from its
  // unit clock gate.
  mws_sram_checker #(
    .ADDRESS_BITS (8),
    .WORDS_USED   (256),
    .LINE_BUFFER  (1'b1)
  ) u_checker (
    .clk     (clk),
    .ce_in   (ce_in),
    .addr_in (addr_in)
  );
`endif

endmodule

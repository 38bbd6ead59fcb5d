// ===========================================================================
// fakeram_256x64.sv  fakeram_256x64 model for power simulation
// ===========================================================================

module fakeram_256x64 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [63:0]    wd_in,
  output logic [63:0]    rd_out
);

  logic [63:0] memory [256];

  // rd_out changes only on a read and holds through writes and idle
  // cycles, as a macro's output latch does, so that no made-up value
  // toggles the logic behind it.
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= memory[addr_in];
  end

endmodule

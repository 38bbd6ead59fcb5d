// ===========================================================================
// mws_sram_checker.sv  chip enable and clock checks at every SRAM macro
// ===========================================================================
`timescale 1ns/1ps

package mws_sram_checker_pkg;

  // Windows set by the testbench
  bit armed            = 1'b0;
  bit no_traffic       = 1'b0;
  bit line_buffers_off = 1'b0;

  int checkers = 0;
  int errors   = 0;

  function automatic void report(input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR %s at %0t", message, $realtime);
  endfunction

endpackage

// Each SRAM model holds one checker when MWS_SRAM_CHECKS is defined. The
// models stand for the macros in the RTL and in every netlist, so the
// checks need no path into the design.
module mws_sram_checker #(
  parameter int ADDRESS_BITS = 8,
  parameter int WORDS_USED   = 256,
  parameter bit LINE_BUFFER  = 1'b0
) (
  input logic                    clk,
  input logic                    ce_in,
  input logic [ADDRESS_BITS-1:0] addr_in
);

  import mws_sram_checker_pkg::*;

  initial
    checkers++;

  // Sampled at the macro's own clock edge, where an access takes place
  always @(posedge clk) begin
    if (armed) begin
      if (no_traffic && ce_in !== 1'b0)
        report($sformatf("%m: chip enable %b with no traffic", ce_in));
      if (ce_in === 1'b1 && addr_in >= WORDS_USED)
        report($sformatf("%m: access at word %0d, beyond the %0d words in use", addr_in, WORDS_USED));
      if (LINE_BUFFER && line_buffers_off)
        report($sformatf("%m: clock edge while the line buffers have no work"));
    end
  end

endmodule

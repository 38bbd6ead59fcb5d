// ===========================================================================
// mws_channel_checker.sv  valid/ready hold rule of one channel
// ===========================================================================
`timescale 1ns/1ps

module mws_channel_checker #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               errors
);

  logic             stalled = 1'b0;
  logic [WIDTH-1:0] held_payload;
  int               error_count = 0;

  assign errors = error_count;

  // Sampled at the edge that decides the handshake
  always @(posedge clk) begin
    if (enable !== 1'b1) begin
      stalled <= 1'b0;
    end else begin
      if ($isunknown(valid) || $isunknown(ready)) begin
        error_count <= error_count + 1;
        $display("ERROR %m: valid or ready unknown at %0t", $realtime);
      end else if (valid && $isunknown(payload)) begin
        error_count <= error_count + 1;
        $display("ERROR %m: payload unknown while valid at %0t", $realtime);
      end

      if (stalled && valid !== 1'b1) begin
        error_count <= error_count + 1;
        $display("ERROR %m: valid dropped before ready at %0t", $realtime);
      end else if (stalled && payload !== held_payload) begin
        error_count <= error_count + 1;
        $display("ERROR %m: payload changed while stalled at %0t", $realtime);
      end

      stalled      <= (valid === 1'b1) && (ready !== 1'b1);
      held_payload <= payload;
    end
  end

endmodule

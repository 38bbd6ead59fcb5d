// ===========================================================================
// mws_axil_checker.sv  AXI4-Lite slave protocol checker
// ===========================================================================
`timescale 1ns/1ps

module mws_axil_checker (
  input  logic        clk,
  input  logic        enable,
  input  logic        awvalid,
  input  logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [1:0]  bresp,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [11:0] araddr,
  input  logic        rvalid,
  input  logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  output int          errors
);

  int channel_errors [5];
  int order_errors = 0;

  assign errors = channel_errors[0] + channel_errors[1] + channel_errors[2]
                + channel_errors[3] + channel_errors[4] + order_errors;

  // ---------------------------------------------------------------------------
  // Hold rule on every channel
  // ---------------------------------------------------------------------------

  mws_channel_checker #(.WIDTH(12)) u_aw (
    .clk     (clk),
    .enable  (enable),
    .valid   (awvalid),
    .ready   (awready),
    .payload (awaddr),
    .errors  (channel_errors[0])
  );

  mws_channel_checker #(.WIDTH(36)) u_w (
    .clk     (clk),
    .enable  (enable),
    .valid   (wvalid),
    .ready   (wready),
    .payload ({wstrb, wdata}),
    .errors  (channel_errors[1])
  );

  mws_channel_checker #(.WIDTH(2)) u_b (
    .clk     (clk),
    .enable  (enable),
    .valid   (bvalid),
    .ready   (bready),
    .payload (bresp),
    .errors  (channel_errors[2])
  );

  mws_channel_checker #(.WIDTH(12)) u_ar (
    .clk     (clk),
    .enable  (enable),
    .valid   (arvalid),
    .ready   (arready),
    .payload (araddr),
    .errors  (channel_errors[3])
  );

  mws_channel_checker #(.WIDTH(34)) u_r (
    .clk     (clk),
    .enable  (enable),
    .valid   (rvalid),
    .ready   (rready),
    .payload ({rresp, rdata}),
    .errors  (channel_errors[4])
  );

  // ---------------------------------------------------------------------------
  // Responses follow their requests and are OKAY
  // ---------------------------------------------------------------------------

  int address_writes = 0;
  int data_writes    = 0;
  int responses      = 0;
  int read_requests  = 0;
  int read_responses = 0;

  always @(posedge clk) begin
    if (enable !== 1'b1) begin
      address_writes <= 0;
      data_writes    <= 0;
      responses      <= 0;
      read_requests  <= 0;
      read_responses <= 0;
    end else begin
      if (bvalid === 1'b1 && (responses >= address_writes || responses >= data_writes)) begin
        order_errors <= order_errors + 1;
        $display("ERROR %m: write response without a complete write at %0t", $realtime);
      end
      if (rvalid === 1'b1 && read_responses >= read_requests) begin
        order_errors <= order_errors + 1;
        $display("ERROR %m: read response without a read request at %0t", $realtime);
      end
      if (bvalid === 1'b1 && bresp !== 2'b00) begin
        order_errors <= order_errors + 1;
        $display("ERROR %m: write response %b is not OKAY at %0t", bresp, $realtime);
      end
      if (rvalid === 1'b1 && rresp !== 2'b00) begin
        order_errors <= order_errors + 1;
        $display("ERROR %m: read response %b is not OKAY at %0t", rresp, $realtime);
      end

      address_writes <= address_writes + int'(awvalid === 1'b1 && awready === 1'b1);
      data_writes    <= data_writes    + int'(wvalid === 1'b1 && wready === 1'b1);
      responses      <= responses      + int'(bvalid === 1'b1 && bready === 1'b1);
      read_requests  <= read_requests  + int'(arvalid === 1'b1 && arready === 1'b1);
      read_responses <= read_responses + int'(rvalid === 1'b1 && rready === 1'b1);
    end
  end

endmodule

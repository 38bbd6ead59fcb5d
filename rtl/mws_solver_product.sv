// ============================================================================
// mws_solver_product.sv    Two-stage gain product with addend
// ============================================================================

module mws_solver_product #(
  parameter bit WIDE = 1'b0
) (
  input  logic               product_clk,
  input  logic               sum_clk,
  input  logic [16:0]        gain,
  input  logic signed [23:0] value,
  input  logic signed [21:0] offset,
  input  logic signed [29:0] addend,
  input  logic               negate,
  input  logic               accumulate,
  output logic signed [41:0] sum
);

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // The gain is split at bit 9 so that each half is one short multiply.
  logic signed [33:0] low_product;
  logic signed [32:0] high_product;
  logic signed [33:0] low_gain;
  logic signed [32:0] high_gain;
  logic signed [41:0] base;

  assign low_gain  = 34'(gain[8:0]);
  assign high_gain = 33'(gain[16:9]);

  always_ff @(posedge product_clk) begin
    low_product  <= low_gain * 34'(value);
    high_product <= high_gain * 33'(value);
  end

  // ==========================================================================
  // Sum
  // ==========================================================================

  logic signed [41:0] high_shifted;
  logic signed [41:0] total;

  assign high_shifted = {high_product, 9'd0};
  assign total        = base + high_shifted + 42'(low_product);

  if (WIDE) begin : g_wide
    // Slot 0 also serves the reciprocal and residual passes, so it keeps the
    // whole sum and can add it back for the next product.
    logic signed [29:0] addend_q;
    logic               accumulate_q;

    // The addend is negated here, off the path of the products.
    always_ff @(posedge product_clk) begin
      addend_q     <= negate ? -addend : addend;
      accumulate_q <= accumulate;
    end

    assign base = accumulate_q ? sum : {addend_q, 12'd0};

    always_ff @(posedge sum_clk) begin
      sum <= total;
    end
  end else begin : g_narrow
    // Sweep slots: offset in units of 2^17 plus the rounding half
    logic signed [21:0] offset_q;
    logic signed [24:0] sum_high;

    always_ff @(posedge product_clk) begin
      offset_q <= offset;
    end

    assign base = {{3{offset_q[21]}}, offset_q, 17'h10000};

    always_ff @(posedge sum_clk) begin
      sum_high <= total[41:17];
    end

    assign sum = {sum_high, 17'd0};
  end

endmodule

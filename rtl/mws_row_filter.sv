// ============================================================================
// mws_row_filter.sv    Horizontal interpolation of one pair's row
// ============================================================================

module mws_row_filter (
  input  logic          clk,
  input  logic          scan_en,

  // Lane k at 9k: offset 2:0, ax 8:3, for the window of the next cycle
  input  logic          position_valid,
  input  logic [35:0]   position,
  input  logic          select_valid,     // position_valid a cycle later
  input  logic          sum_valid,        // select_valid a cycle later

  // Words b-1, b, b+1 at 120j
  input  logic [359:0]  window,

  // Lane k channel c at 48k+16c: (64 - ax) P0 + ax P1
  output logic [191:0]  row
);

  localparam int LANES = 4;

  // ==========================================================================
  // Lane positions
  // ==========================================================================

  // Selects are kept once for each channel to keep their fan-out low,
  // because they start the longest path of the tap stage.
  logic [7:0] select [LANES][3];
  logic [5:0] weight [LANES];
  logic       position_clk;

  mws_clock_gate u_gate_position (
    .clk         (clk),
    .enable      (position_valid),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_position
    logic [7:0] one_hot;

    assign one_hot = 8'd1 << position[9*lane +: 3];

    always_ff @(posedge position_clk) begin
      weight[lane] <= position[9*lane + 3 +: 6];
    end

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      always_ff @(posedge position_clk) begin
        select[lane][channel] <= one_hot;
      end
    end
  end

  // ==========================================================================
  // Taps
  // ==========================================================================

  // The taps are registered ahead of the sums, because the tap choice, the
  // weight multiplexers and the sum do not fit one cycle together.
  logic [9:0] tap_left   [LANES][3];
  logic [9:0] tap_right  [LANES][3];
  logic [5:0] tap_weight [LANES][3];
  logic       tap_clk;

  mws_clock_gate u_gate_tap (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // Lane k reads window columns k+offset and k+offset+1
  for (genvar lane = 0; lane < LANES; lane++) begin : g_tap
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      logic [9:0] span [9];
      logic [9:0] p0;
      logic [9:0] p1;

      for (genvar column = 0; column < 9; column++) begin : g_span
        assign span[column] = window[30*(lane + column) + 10*channel +: 10];
      end

      always_comb begin
        p0 = '0;
        p1 = '0;
        for (int column = 0; column < 8; column++) begin
          p0 = p0 | ({10{select[lane][channel][column]}} & span[column]);
          p1 = p1 | ({10{select[lane][channel][column]}} & span[column + 1]);
        end
      end

      always_ff @(posedge tap_clk) begin
        tap_left[lane][channel]   <= p0;
        tap_right[lane][channel]  <= p1;
        tap_weight[lane][channel] <= weight[lane];
      end
    end
  end

  // ==========================================================================
  // Horizontal sums
  // ==========================================================================

  logic row_clk;

  mws_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      logic [9:0]  p0;
      logic [9:0]  p1;
      logic [15:0] term [6];
      logic [15:0] sum;

      assign p0 = tap_left[lane][channel];
      assign p1 = tap_right[lane][channel];

      // (64 - ax) P0 + ax P1 is summed as P0 plus P1 or P0 shifted by each
      // bit of ax, which needs no subtraction and never reads P1 when ax is
      // zero. A right tap of weight zero may be a word that was never fetched.
      for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_term
        assign term[bit_index] = 16'(tap_weight[lane][channel][bit_index] ? p1 : p0) << bit_index;
      end

      assign sum = 16'(p0) + term[0] + term[1] + term[2] + term[3] + term[4] + term[5];

      always_ff @(posedge row_clk) begin
        row[48*lane + 16*channel +: 16] <= sum;
      end
    end
  end

endmodule

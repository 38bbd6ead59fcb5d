// ============================================================================
// mws_sampler.sv    Bilinear resampling of four lanes of one view
// ============================================================================

module mws_sampler (
  input  logic          core_clk,
  input  logic          rst_port,
  input  logic          rst,
  input  logic          scan_en,

  // Windows, pair p word j (b-1, b, b+1) at 360p+120j
  input  logic [1079:0] window,

  // Lane k at 17k: offset 2:0, ax 8:3, ay 14:9, top-row pair 16:15
  input  logic          sample_valid,
  input  logic [67:0]   sample_position,

  output logic          pixel_valid,
  output logic [119:0]  pixel
);

  localparam int LANES = 4;

  // ==========================================================================
  // Unit clock
  // ==========================================================================

  logic [2:0] position_valid;
  logic       tap_valid;
  logic       row_valid;
  logic       unit_enable;
  logic       unit_clk;

  assign unit_enable = rst | sample_valid | (|position_valid) | tap_valid
                     | row_valid | pixel_valid;

  mws_clock_gate u_gate_unit (
    .clk         (core_clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      position_valid <= 3'd0;
      tap_valid      <= 1'b0;
      row_valid      <= 1'b0;
      pixel_valid    <= 1'b0;
    end else begin
      position_valid <= {position_valid[1:0], sample_valid};
      tap_valid      <= position_valid[2];
      row_valid      <= tap_valid;
      pixel_valid    <= row_valid;
    end
  end

  // ==========================================================================
  // Position delay
  // ==========================================================================

  // Positions wait three cycles so that they meet the window that holds
  // the fetch issued with them.
  logic [67:0] position [3];

  for (genvar stage = 0; stage < 3; stage++) begin : g_delay
    logic stage_clk;
    logic stage_enable;

    if (stage == 0) begin : g_first
      assign stage_enable = sample_valid;

      always_ff @(posedge stage_clk) begin
        position[stage] <= sample_position;
      end
    end else begin : g_later
      assign stage_enable = position_valid[stage - 1];

      always_ff @(posedge stage_clk) begin
        position[stage] <= position[stage - 1];
      end
    end

    mws_clock_gate u_gate_delay (
      .clk         (unit_clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );
  end

  // ==========================================================================
  // Tap selection
  // ==========================================================================

  // Lane k reads window columns k+offset and k+offset+1 of its top-row pair
  // and of the next pair. The taps are kept as P0, P1 - P0, P2 - P0 and
  // (P3 - P2) - (P1 - P0), so that no later stage subtracts before a product.
  logic [9:0]         tap_base   [LANES][3];
  logic signed [10:0] tap_right  [LANES][3];
  logic signed [10:0] tap_down   [LANES][3];
  logic signed [11:0] tap_cross  [LANES][3];
  logic [5:0]         tap_ax     [LANES][3];
  logic [5:0]         tap_ay     [LANES][3];
  logic               tap_clk;

  mws_clock_gate u_gate_tap (
    .clk         (unit_clk),
    .enable      (position_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tap
    logic [16:0] field;
    logic [2:0]  offset;
    logic [1:0]  top_pair;
    logic        column_used;
    logic        row_used;
    logic [29:0] pair_left  [3];
    logic [29:0] pair_right [3];
    logic [29:0] top_left;
    logic [29:0] top_right;
    logic [29:0] bottom_left;
    logic [29:0] bottom_right;

    assign field       = position[2][17*lane +: 17];
    assign offset      = field[2:0];
    assign top_pair    = field[16:15];
    assign column_used = field[8:3] != 6'd0;
    assign row_used    = field[14:9] != 6'd0;

    // Shift the nine columns k to k+8 of each pair by the offset
    for (genvar pair = 0; pair < 3; pair++) begin : g_pair
      logic [29:0] span   [9];
      logic [29:0] shift4 [5];
      logic [29:0] shift2 [3];

      for (genvar column = 0; column < 9; column++) begin : g_span
        assign span[column] = window[360*pair + 30*(lane + column) +: 30];
      end

      for (genvar column = 0; column < 5; column++) begin : g_shift4
        assign shift4[column] = offset[2] ? span[column + 4] : span[column];
      end

      for (genvar column = 0; column < 3; column++) begin : g_shift2
        assign shift2[column] = offset[1] ? shift4[column + 2] : shift4[column];
      end

      assign pair_left[pair]  = offset[0] ? shift2[1] : shift2[0];
      assign pair_right[pair] = offset[0] ? shift2[2] : shift2[1];
    end

    // The bottom row lies in the pair after the top row's
    always_comb begin
      case (top_pair)
        2'd0: begin
          top_left     = pair_left[0];
          top_right    = pair_right[0];
          bottom_left  = pair_left[1];
          bottom_right = pair_right[1];
        end
        2'd1: begin
          top_left     = pair_left[1];
          top_right    = pair_right[1];
          bottom_left  = pair_left[2];
          bottom_right = pair_right[2];
        end
        default: begin
          top_left     = pair_left[2];
          top_right    = pair_right[2];
          bottom_left  = pair_left[0];
          bottom_right = pair_right[0];
        end
      endcase
    end

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      logic signed [10:0] p0;
      logic signed [10:0] p1;
      logic signed [10:0] p2;
      logic signed [10:0] p3;

      assign p0 = $signed({1'b0, top_left[10*channel +: 10]});
      assign p1 = $signed({1'b0, top_right[10*channel +: 10]});
      assign p2 = $signed({1'b0, bottom_left[10*channel +: 10]});
      assign p3 = $signed({1'b0, bottom_right[10*channel +: 10]});

      // A tap of weight zero may be a word that was never fetched, so its
      // differences are forced to zero.
      always_ff @(posedge tap_clk) begin
        tap_base[lane][channel]  <= top_left[10*channel +: 10];
        tap_right[lane][channel] <= column_used ? p1 - p0 : 11'sd0;
        tap_down[lane][channel]  <= row_used ? p2 - p0 : 11'sd0;
        tap_cross[lane][channel] <= (column_used & row_used)
                                  ? 12'(p3) - 12'(p2) - 12'(p1) + 12'(p0) : 12'sd0;
      end
    end

    // Weights are kept once for each channel to keep their fan-out low
    for (genvar channel = 0; channel < 3; channel++) begin : g_weight
      always_ff @(posedge tap_clk) begin
        tap_ax[lane][channel] <= field[8:3];
        tap_ay[lane][channel] <= field[14:9];
      end
    end
  end

  // ==========================================================================
  // Horizontal interpolation
  // ==========================================================================

  // H0 = (64 - ax) P0 + ax P1 and the row difference H1 - H0
  logic [15:0]        row_top        [LANES][3];
  logic signed [16:0] row_difference [LANES][3];
  logic [5:0]         row_ay         [LANES][3];
  logic               row_clk;

  mws_clock_gate u_gate_row (
    .clk         (unit_clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_row
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      logic signed [7:0]  weight;
      logic signed [17:0] top_sum;
      logic signed [17:0] difference_sum;

      assign weight         = $signed({2'b00, tap_ax[lane][channel]});
      assign top_sum        = $signed({2'b00, tap_base[lane][channel], 6'd0})
                            + tap_right[lane][channel] * weight;
      assign difference_sum = 18'(tap_down[lane][channel]) * 18'sd64
                            + tap_cross[lane][channel] * weight;

      always_ff @(posedge row_clk) begin
        row_top[lane][channel]        <= top_sum[15:0];
        row_difference[lane][channel] <= difference_sum[16:0];
        row_ay[lane][channel]         <= tap_ay[lane][channel];
      end
    end
  end

  // ==========================================================================
  // Vertical interpolation
  // ==========================================================================

  logic pixel_clk;

  mws_clock_gate u_gate_pixel (
    .clk         (unit_clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pixel
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      logic signed [23:0] sum;

      assign sum = $signed({2'b00, row_top[lane][channel], 6'd0})
                 + row_difference[lane][channel] * $signed({2'b00, row_ay[lane][channel]})
                 + 24'sd2048;

      always_ff @(posedge pixel_clk) begin
        pixel[30*lane + 10*channel +: 10] <= sum[21:12];
      end
    end
  end

endmodule

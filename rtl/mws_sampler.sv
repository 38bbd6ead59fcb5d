// ============================================================================
// mws_sampler.sv    Vertical interpolation of four lanes of one view
// ============================================================================

module mws_sampler (
  input  logic          core_clk,
  input  logic          rst_port,
  input  logic          rst,
  input  logic          scan_en,

  // Horizontal sums, pair p lane k channel c at 192p+48k+16c
  input  logic [575:0]  filtered_row,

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

  logic [4:0] position_valid;
  logic       row_valid;
  logic       gate_reset;
  logic       unit_enable;
  logic       unit_clk;

  // The gate reads a local copy of the late reset, made from the early one
  // on the free-running clock, because the late reset arrives from across
  // the strip.
  always_ff @(posedge core_clk) begin
    gate_reset <= rst_port;
  end

  assign unit_enable = gate_reset | sample_valid | (|position_valid) | row_valid | pixel_valid;

  mws_clock_gate u_gate_unit (
    .clk         (core_clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      position_valid <= 5'd0;
      row_valid      <= 1'b0;
      pixel_valid    <= 1'b0;
    end else begin
      position_valid <= {position_valid[3:0], sample_valid};
      row_valid      <= position_valid[4];
      pixel_valid    <= row_valid;
    end
  end

  // ==========================================================================
  // Position delay
  // ==========================================================================

  // ay and the top-row pair wait five cycles, so that they meet the sums
  // that the row filters form from the fetch issued with them.
  logic [4:0][31:0] position;
  logic [31:0] lane_fields;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_field
    assign lane_fields[8*lane +: 8] = sample_position[17*lane + 9 +: 8];
  end

  for (genvar stage = 0; stage < 5; stage++) begin : g_delay
    logic stage_clk;
    logic stage_enable;

    if (stage == 0) begin : g_first
      assign stage_enable = sample_valid;

      always_ff @(posedge stage_clk) begin
        position[stage] <= lane_fields;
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
  // Row selection
  // ==========================================================================

  // The sums arrive from across the view's region, so this stage only picks
  // the top and bottom rows of each lane and registers them.
  logic [15:0] row_top    [LANES][3];
  logic [15:0] row_bottom [LANES][3];
  logic [5:0]  row_weight [LANES];
  logic        row_clk;

  mws_clock_gate u_gate_row (
    .clk         (unit_clk),
    .enable      (position_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_row
    logic [7:0]  field;
    logic [1:0]  top_pair;
    logic [47:0] pair_row [3];
    logic [47:0] top;
    logic [47:0] bottom;

    assign field    = position[4][8*lane +: 8];
    assign top_pair = field[7:6];

    for (genvar pair = 0; pair < 3; pair++) begin : g_pair
      assign pair_row[pair] = filtered_row[192*pair + 48*lane +: 48];
    end

    // The bottom row lies in the pair after the top row's
    always_comb begin
      case (top_pair)
        2'd0: begin
          top    = pair_row[0];
          bottom = pair_row[1];
        end
        2'd1: begin
          top    = pair_row[1];
          bottom = pair_row[2];
        end
        default: begin
          top    = pair_row[2];
          bottom = pair_row[0];
        end
      endcase
    end

    always_ff @(posedge row_clk) begin
      row_weight[lane] <= field[5:0];
    end

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      always_ff @(posedge row_clk) begin
        row_top[lane][channel]    <= top[16*channel +: 16];
        row_bottom[lane][channel] <= bottom[16*channel +: 16];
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

  // As in the row filters, (64 - ay) top + ay bottom is summed as the top
  // row plus one row per bit of ay, so a bottom row of weight zero, which
  // may never have been fetched, is never read.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pixel
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      logic [15:0] top;
      logic [15:0] bottom;
      logic [21:0] term [6];
      logic [21:0] sum;

      assign top    = row_top[lane][channel];
      assign bottom = row_bottom[lane][channel];

      for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_term
        assign term[bit_index] = 22'(row_weight[lane][bit_index] ? bottom : top) << bit_index;
      end

      assign sum = 22'(top) + term[0] + term[1] + term[2] + term[3] + term[4] + term[5]
                 + 22'd2048;

      always_ff @(posedge pixel_clk) begin
        pixel[30*lane + 10*channel +: 10] <= sum[21:12];
      end
    end
  end

endmodule

// ============================================================================
// mws_warp_addr.sv    Band control, displacements, positions and fetches
// ============================================================================

module mws_warp_addr (
  input  logic          core_clk,
  input  logic          rst_port,
  input  logic          rst,
  input  logic          scan_en,

  // Run control and seam states
  input  logic          running,
  input  logic [1:0]    seam_state_ready,
  output logic          band_start,
  output logic          band_skip,
  output logic          band_done,
  output logic          band_seam,
  output logic          band_active,      // from band_start to band_done
  output logic          band_expected,    // seam of the next band expected

  // Solution rows, vertex i 2 + i cycles after sol_read
  output logic          sol_read,
  output logic          sol_seam,
  output logic [5:0]    sol_row,
  input  logic [47:0]   sol_rdata,

  // Line buffer status
  input  logic          band_arrived_a,
  input  logic          band_seam_a,
  input  logic          row_ready_a,
  input  logic          protocol_error_a,
  input  logic          band_arrived_b,
  input  logic          band_seam_b,
  input  logic          row_ready_b,
  input  logic          protocol_error_b,

  // Fetch requests
  output logic          fetch_step,
  output logic          fetch_valid,
  output logic [6:0]    fetch_word,
  output logic [2:0]    fetch_enable_a,
  output logic [5:0]    fetch_quad_a,
  output logic [2:0]    fetch_enable_b,
  output logic [5:0]    fetch_quad_b,

  // Sample positions
  output logic          sample_valid,
  output logic [67:0]   sample_position_a,
  output logic [67:0]   sample_position_b,

  // Beat tags
  output logic [6:0]    beat_index,
  output logic          beat_first,
  output logic          beat_band_end,
  output logic          beat_seam,

  // Output FIFO
  input  logic          credit,
  input  logic          band_sent,

  output logic          ev_band_done,
  output logic          ev_band_skipped,
  output logic          ev_protocol_error
);

  localparam int          LANES        = 4;
  // One credit for each slot of the output FIFO in mws_blend
  localparam logic [4:0]  OUTPUT_SLOTS = 5'd14;
  localparam logic [11:0] LAST_ROW     = 12'd3839;

  // ==========================================================================
  // Band control
  // ==========================================================================

  typedef enum logic [1:0] {
    BAND_IDLE,
    BAND_SETUP,
    BAND_RUN,
    BAND_DRAIN
  } band_state_t;

  band_state_t band_state;
  logic [3:0]  setup_count;
  logic        generate_done;
  logic        band_found;
  logic        band_found_b;
  logic        seam_matches;
  logic        seam_matches_b;
  logic        band_go;
  logic        row_read;
  logic [5:0]  row_read_index;
  logic        running_local;
  logic        step_lost;
  logic        halting;

  always_ff @(posedge core_clk) begin
    running_local <= ~rst & running;
  end

  // From a band of the unexpected seam on either view until running falls,
  // no band is looked at, because the rings still hold the band that halts
  // the block.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      halting <= 1'b0;
    end else begin
      halting <= step_lost | (halting & running_local);
    end
  end

  assign band_found     = running_local & ~halting & band_arrived_a;
  assign band_found_b   = running_local & ~halting & band_arrived_b;
  assign seam_matches   = band_seam_a == band_expected;
  assign seam_matches_b = band_seam_b == band_expected;
  assign band_go        = band_found & seam_matches & band_found_b & seam_matches_b
                        & seam_state_ready[band_expected] & row_ready_a & row_ready_b;
  assign step_lost      = (band_state == BAND_IDLE)
                        & ((band_found & ~seam_matches) | (band_found_b & ~seam_matches_b));

  always_ff @(posedge core_clk) begin
    if (rst) begin
      band_state        <= BAND_IDLE;
      band_active       <= 1'b0;
      band_expected     <= 1'b0;
      band_seam         <= 1'b0;
      band_start        <= 1'b0;
      band_skip         <= 1'b0;
      band_done         <= 1'b0;
      setup_count       <= 4'd0;
      sol_read          <= 1'b0;
      sol_row           <= 6'd0;
      ev_band_done      <= 1'b0;
      ev_band_skipped   <= 1'b0;
      ev_protocol_error <= 1'b0;
    end else begin
      band_start        <= 1'b0;
      band_skip         <= 1'b0;
      band_done         <= 1'b0;
      sol_read          <= 1'b0;
      ev_band_done      <= 1'b0;
      ev_band_skipped   <= 1'b0;
      ev_protocol_error <= protocol_error_a | protocol_error_b;

      case (band_state)
        BAND_IDLE: begin
          // A band of the other seam on either view halts the block, which
          // then starts again at seam 0
          if (step_lost) begin
            band_skip       <= 1'b1;
            ev_band_skipped <= 1'b1;
            band_expected   <= 1'b0;
          end else if (band_go) begin
            band_start        <= 1'b1;
            band_active       <= 1'b1;
            band_seam         <= band_expected;
            band_state        <= BAND_SETUP;
            setup_count       <= 4'd0;
            sol_read          <= 1'b1;
            sol_row           <= 6'd0;
          end
        end

        // Vertex rows 0 and 1 are read, and the generator starts once the
        // step between them is formed. A row takes five cycles to arrive,
        // so row 1 is read once row 0 has left the solver's register.
        BAND_SETUP: begin
          setup_count <= setup_count + 4'd1;
          if (setup_count == 4'd4) begin
            sol_read <= 1'b1;
            sol_row  <= 6'd1;
          end
          if (setup_count == 4'd12) begin
            band_state <= BAND_RUN;
          end
        end

        BAND_RUN: begin
          if (row_read) begin
            sol_read <= 1'b1;
            sol_row  <= row_read_index;
          end
          if (generate_done) begin
            band_state <= BAND_DRAIN;
          end
        end

        BAND_DRAIN: begin
          if (band_sent) begin
            band_done     <= 1'b1;
            ev_band_done  <= 1'b1;
            band_active   <= 1'b0;
            band_expected <= ~band_seam;
            band_state    <= BAND_IDLE;
          end
        end

        default: begin
          band_state <= BAND_IDLE;
        end
      endcase
    end
  end

  assign sol_seam = band_seam;

  // ==========================================================================
  // Unit clock
  // ==========================================================================

  logic       advance;
  logic [6:1] stage_valid;
  logic [5:0] read_pending;
  logic       gate_reset;
  logic       unit_enable;
  logic       unit_clk;

  // The gate reads a local copy of the late reset, made from the early one
  // on the free-running clock, because the late reset arrives from across
  // the strip.
  always_ff @(posedge core_clk) begin
    gate_reset <= rst_port;
  end

  assign unit_enable = gate_reset | (band_state != BAND_IDLE) | advance | (|stage_valid)
                     | fetch_step | sample_valid | (|read_pending) | credit;

  mws_clock_gate u_gate_unit (
    .clk         (core_clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Vertex rows
  // ==========================================================================

  // Each component is kept as V(i) = (64 - fy) d(i, cy) + fy d(i, cy + 1) for
  // the generator's row, with its step down the cell. The vertex row below
  // the next cell is stored as read and turned into a step when the cell
  // changes, where V + step is exactly 64 d(i, cy + 1). The solver clamps
  // every displacement to 20 significant bits.
  logic signed [25:0] vertex      [5][2];
  logic signed [20:0] vertex_step [5][2];
  logic signed [19:0] vertex_next [5][2];
  logic [5:0]         read_first;
  logic               vertex_clk;
  logic               vertex_move;
  logic               setup_step;
  logic               generate_row_end;
  logic               generate_cell_end;

  assign setup_step  = (band_state == BAND_SETUP) & (setup_count == 4'd12);
  assign vertex_move = setup_step | (advance & generate_row_end);

  // Vertex i of a row arrives when read_pending[1 + i] is set
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_pending <= 6'd0;
    end else begin
      read_pending <= {read_pending[4:0], sol_read};
    end
    read_first <= {read_first[4:0], (band_state == BAND_SETUP) & (setup_count == 4'd0)};
  end

  mws_clock_gate u_gate_vertex (
    .clk         (unit_clk),
    .enable      ((|read_pending[5:1]) | vertex_move),
    .test_enable (scan_en),
    .gated_clk   (vertex_clk)
  );

  for (genvar column = 0; column < 5; column++) begin : g_vertex
    for (genvar component = 0; component < 2; component++) begin : g_component
      logic signed [19:0] arrived;
      logic signed [25:0] moved;
      logic               low_carry;
      logic signed [20:0] next_step;

      assign arrived = sol_rdata[24*component +: 20];
      assign moved   = vertex[column][component] + 26'(vertex_step[column][component]);

      // (V + step) >> 6 taken apart, as V + step is a multiple of 64 here
      assign low_carry = (vertex[column][component][5:0] != 6'd0)
                       | (vertex_step[column][component][5:0] != 6'd0);
      assign next_step = 21'(vertex_next[column][component])
                       - 21'(vertex[column][component] >>> 6)
                       - (vertex_step[column][component] >>> 6)
                       - $signed({20'd0, low_carry});

      always_ff @(posedge vertex_clk) begin
        if (read_pending[1 + column]) begin
          if (read_first[1 + column]) begin
            vertex[column][component]      <= {arrived, 6'd0};
            vertex_step[column][component] <= '0;
          end else begin
            vertex_next[column][component] <= arrived;
          end
        end else if (vertex_move) begin
          vertex[column][component] <= moved;
          if (setup_step || generate_cell_end) begin
            vertex_step[column][component] <= next_step;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Beat generator
  // ==========================================================================

  // Stage 1 holds Q + 2^23 of lane 0 and the step D between lanes. Inside a
  // cell Q grows by 4D a beat, which equals the bilinear sum exactly.
  logic               generate_active;
  logic [11:0]        generate_row;
  logic [6:0]         generate_beat;
  logic [3:0]         generate_slot;
  logic signed [33:0] lane_base [2];
  logic signed [26:0] lane_step [2];
  logic signed [28:0] lane_step3 [2];
  logic [11:0]        stage1_row;
  logic [6:0]         stage1_beat;
  logic [3:0]         stage1_slot;
  logic               stage1_clk;
  logic               generate_last;

  assign generate_row_end  = generate_active & (generate_beat == 7'd127);
  assign generate_cell_end = generate_row_end & (generate_row[5:0] == 6'd63);
  assign generate_last     = generate_row_end & (generate_row == LAST_ROW);
  assign generate_done     = (band_state == BAND_RUN) & ~generate_active;
  assign row_read          = advance & generate_active & (generate_beat == 7'd0)
                           & (generate_row[5:0] == 6'd0) & (generate_row[11:6] <= 6'd58);
  assign row_read_index    = generate_row[11:6] + 6'd2;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      generate_active <= 1'b0;
      generate_row    <= 12'd0;
      generate_beat   <= 7'd0;
      generate_slot   <= 4'd0;
    end else if (setup_step) begin
      generate_active <= 1'b1;
      generate_row    <= 12'd0;
      generate_beat   <= 7'd0;
      generate_slot   <= 4'd0;
    end else begin
      if (advance && generate_active) begin
        generate_beat <= generate_beat + 7'd1;
        if (generate_row_end) begin
          generate_row  <= generate_row + 12'd1;
          generate_slot <= (generate_slot == 4'd11) ? 4'd0 : generate_slot + 4'd1;
        end
        if (generate_last) begin
          generate_active <= 1'b0;
        end
      end
    end
  end

  mws_clock_gate u_gate_stage1 (
    .clk         (unit_clk),
    .enable      (advance & generate_active),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  logic [1:0] cell_column;
  logic       cell_start;

  assign cell_column = generate_beat[6:5];
  assign cell_start  = generate_beat[4:0] == 5'd0;

  for (genvar component = 0; component < 2; component++) begin : g_base
    logic signed [25:0] left;
    logic signed [25:0] right;

    assign left  = vertex[{1'b0, cell_column}][component];
    assign right = vertex[{1'b0, cell_column} + 3'd1][component];

    always_ff @(posedge stage1_clk) begin
      if (cell_start) begin
        lane_base[component]  <= 34'($signed({left, 7'd0})) + 34'sd8388608;
        lane_step[component]  <= 27'(right - left);
        lane_step3[component] <= 29'(right) * 29'sd3 - 29'(left) * 29'sd3;
      end else begin
        lane_base[component] <= lane_base[component] + 34'($signed({lane_step[component], 2'd0}));
      end
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_row  <= generate_row;
    stage1_beat <= generate_beat;
    stage1_slot <= generate_slot;
  end

  // ==========================================================================
  // Stage 2: lane sums
  // ==========================================================================

  // Only Q' >> 24 and whether Q' is a multiple of 2^24 are kept, which gives
  // both half displacements.
  logic signed [9:0] stage2_high [LANES][2];
  logic [LANES-1:0][1:0] stage2_zero;
  logic [11:0]       stage2_row;
  logic [6:0]        stage2_beat;
  logic [3:0]        stage2_slot;
  logic              stage2_clk;

  mws_clock_gate u_gate_stage2 (
    .clk         (unit_clk),
    .enable      (advance & stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // Q' is a multiple of 2^24 exactly when the two addends X and Y satisfy
  // X ^ Y == (X | Y) << 1 in their low 24 bits, which needs no carry chain.
  function automatic logic low_zero(input logic [23:0] first, input logic [23:0] second);
    return (first ^ second) == {first[22:0] | second[22:0], 1'b0};
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_sum
    for (genvar component = 0; component < 2; component++) begin : g_component
      logic signed [33:0] step;
      logic signed [33:0] sum;

      if (lane == 0) begin : g_none
        assign step = '0;
      end else if (lane == 3) begin : g_triple
        assign step = 34'(lane_step3[component]);
      end else begin : g_single
        assign step = 34'(lane_step[component]) <<< (lane - 1);
      end

      assign sum = lane_base[component] + step;

      always_ff @(posedge stage2_clk) begin
        stage2_high[lane][component] <= sum[33:24];
        stage2_zero[lane][component] <= low_zero(lane_base[component][23:0], step[23:0]);
      end
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_row  <= stage1_row;
    stage2_beat <= stage1_beat;
    stage2_slot <= stage1_slot;
  end

  // ==========================================================================
  // Stage 3: half displacements
  // ==========================================================================

  function automatic logic signed [8:0] clamp_half(input logic signed [10:0] value);
    if (value > 11'sd255) begin
      return 9'sd255;
    end
    if (value < -11'sd256) begin
      return -9'sd256;
    end
    return value[8:0];
  endfunction

  // Ring slot to {slot div 3, slot mod 3}
  function automatic logic [3:0] slot_pair_quad(input logic [3:0] slot);
    case (slot)
      4'd0:    return {2'd0, 2'd0};
      4'd1:    return {2'd0, 2'd1};
      4'd2:    return {2'd0, 2'd2};
      4'd3:    return {2'd1, 2'd0};
      4'd4:    return {2'd1, 2'd1};
      4'd5:    return {2'd1, 2'd2};
      4'd6:    return {2'd2, 2'd0};
      4'd7:    return {2'd2, 2'd1};
      4'd8:    return {2'd2, 2'd2};
      4'd9:    return {2'd3, 2'd0};
      4'd10:   return {2'd3, 2'd1};
      default: return {2'd3, 2'd2};
    endcase
  endfunction

  // half[view][lane][component]
  logic [1:0][LANES-1:0][1:0][8:0] stage3_half;
  logic [11:0]       stage3_row;
  logic              stage3_top;
  logic              stage3_bottom;
  logic              stage3_left;
  logic              stage3_right;
  logic [6:0]        stage3_beat;
  logic [3:0]        stage3_slots [9];
  logic              stage3_clk;

  mws_clock_gate u_gate_stage3 (
    .clk         (unit_clk),
    .enable      (advance & stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_half
    for (genvar component = 0; component < 2; component++) begin : g_component
      logic signed [10:0] high;

      assign high = 11'(stage2_high[lane][component]);

      always_ff @(posedge stage3_clk) begin
        stage3_half[0][lane][component] <= clamp_half(high);
        stage3_half[1][lane][component] <= clamp_half(-high + 11'(stage2_zero[lane][component]));
      end
    end
  end

  // Slots of rows y-4 to y+4 as {quad, pair}, and the beats and rows at a
  // band edge, where a tap may be clamped
  for (genvar shift = 0; shift < 9; shift++) begin : g_slot
    logic [4:0] slot_sum;

    assign slot_sum = {1'b0, stage2_slot} + 5'(shift + 8);

    always_ff @(posedge stage3_clk) begin
      stage3_slots[shift] <= slot_pair_quad((slot_sum >= 5'd24) ? 4'(slot_sum - 5'd24)
                                          : (slot_sum >= 5'd12) ? 4'(slot_sum - 5'd12)
                                          : 4'(slot_sum));
    end
  end

  always_ff @(posedge stage3_clk) begin
    stage3_row    <= stage2_row;
    stage3_beat   <= stage2_beat;
    stage3_top    <= stage2_row < 12'd4;
    stage3_bottom <= stage2_row >= 12'd3836;
    stage3_left   <= stage2_beat == 7'd0;
    stage3_right  <= stage2_beat == 7'd127;
  end

  // ==========================================================================
  // Stage 4: sample positions and rows used
  // ==========================================================================


  logic [1:0][67:0] stage4_position;
  logic [1:0][2:0]  stage4_used;
  logic [1:0][5:0]  stage4_quad;
  logic [6:0]  stage4_beat;
  logic        stage4_first;
  logic        stage4_end;
  logic        stage4_clk;

  mws_clock_gate u_gate_stage4 (
    .clk         (unit_clk),
    .enable      (advance & stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  for (genvar view = 0; view < 2; view++) begin : g_view
    logic [16:0] field     [LANES];
    logic [2:0]  lane_used [LANES];
    logic [5:0]  lane_quad [LANES];
    logic [2:0]  used;
    logic [5:0]  quad;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic signed [8:0]  half_x;
      logic signed [8:0]  half_y;
      logic signed [2:0]  shift_x;
      logic signed [2:0]  shift_y;
      logic signed [3:0]  column_edge;
      logic signed [3:0]  row_edge;
      logic               column_low;
      logic               column_high;
      logic               row_low;
      logic               row_high;
      logic [2:0]         offset;
      logic [5:0]         weight_x;
      logic [5:0]         weight_y;
      logic [3:0]         top_index;
      logic [3:0]         top;
      logic [3:0]         bottom;

      assign half_x  = stage3_half[view][lane][0];
      assign half_y  = stage3_half[view][lane][1];
      assign shift_x = half_x[8:6];
      assign shift_y = half_y[8:6];

      // Columns
      assign column_edge = $signed(4'(lane)) + 4'(shift_x);
      assign column_low  = stage3_left & (column_edge < 0);
      assign column_high = stage3_right & (column_edge >= 4'sd3);

      always_comb begin
        if (column_low) begin
          offset = 3'(4 - lane);
        end else if (column_high) begin
          offset = 3'(7 - lane);
        end else begin
          offset = 3'(4 + shift_x);
        end
      end

      assign weight_x = (column_low | column_high) ? 6'd0 : half_x[5:0];

      // Rows; a clamped row uses one row with weight zero on the other
      assign row_edge = $signed({2'b00, stage3_row[1:0]}) + 4'(shift_y);
      assign row_low  = stage3_top & (row_edge < 0);
      assign row_high = stage3_bottom & (row_edge >= 4'sd3);
      assign top_index = 4'(shift_y + 4);
      assign weight_y  = (row_low | row_high) ? 6'd0 : half_y[5:0];
      assign bottom    = stage3_slots[top_index + 4'd1];

      always_comb begin
        if (row_low) begin
          top = slot_pair_quad(4'd0);
        end else if (row_high) begin
          top = slot_pair_quad(4'd11);
        end else begin
          top = stage3_slots[top_index];
        end
      end

      assign field[lane] = {top[1:0], weight_y, weight_x, offset};

      // Pairs read by this lane, each with its quad; a select per pair
      // keeps synthesis and simulation reading this alike.
      for (genvar pair = 0; pair < 3; pair++) begin : g_pair
        logic top_here;
        logic bottom_here;

        assign top_here    = top[1:0] == 2'(pair);
        assign bottom_here = (weight_y != 6'd0) & (bottom[1:0] == 2'(pair));
        assign lane_used[lane][pair]        = top_here | bottom_here;
        assign lane_quad[lane][2*pair +: 2] = top_here    ? top[3:2]
                                            : bottom_here ? bottom[3:2]
                                            : 2'b00;
      end
    end

    // Every row of a beat lies in a different pair, so a pair's quads agree.
    assign used = lane_used[0] | lane_used[1] | lane_used[2] | lane_used[3];
    assign quad = lane_quad[0] | lane_quad[1] | lane_quad[2] | lane_quad[3];

    always_ff @(posedge stage4_clk) begin
      stage4_position[view] <= {field[3], field[2], field[1], field[0]};
      stage4_used[view]     <= used;
      stage4_quad[view]     <= quad;
    end
  end

  always_ff @(posedge stage4_clk) begin
    stage4_beat  <= stage3_beat;
    stage4_first <= (stage3_row == 12'd0) & (stage3_beat == 7'd0);
    stage4_end   <= (stage3_row == LAST_ROW) & (stage3_beat == 7'd127);
  end

  // ==========================================================================
  // Stages 5 and 6: fetch look-ahead
  // ==========================================================================

  // The fetch of word w serves beats w-1 to w+1 of its row, so it is issued
  // with beat w-1 once beat w+1 is known.
  logic [1:0][67:0] stage5_position;
  logic [1:0][2:0]  stage5_used;
  logic [1:0][5:0]  stage5_quad;
  logic [6:0]  stage5_beat;
  logic        stage5_first;
  logic        stage5_end;
  logic [1:0][67:0] stage6_position;
  logic [1:0][2:0]  stage6_used;
  logic [1:0][5:0]  stage6_quad;
  logic [6:0]  stage6_beat;
  logic        stage6_first;
  logic        stage6_end;
  logic        stage5_clk;
  logic        stage6_clk;

  mws_clock_gate u_gate_stage5 (
    .clk         (unit_clk),
    .enable      (advance & stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  mws_clock_gate u_gate_stage6 (
    .clk         (unit_clk),
    .enable      (advance & stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_position <= stage4_position;
    stage5_used     <= stage4_used;
    stage5_quad     <= stage4_quad;
    stage5_beat     <= stage4_beat;
    stage5_first    <= stage4_first;
    stage5_end      <= stage4_end;
  end

  always_ff @(posedge stage6_clk) begin
    stage6_position <= stage5_position;
    stage6_used     <= stage5_used;
    stage6_quad     <= stage5_quad;
    stage6_beat     <= stage5_beat;
    stage6_first    <= stage5_first;
    stage6_end      <= stage5_end;
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic include_next;
  logic include_previous;
  logic [2:0] fetch_used [2];
  logic [5:0] fetch_rows [2];
  logic       issue_clk;

  assign include_next     = stage_valid[4] & (stage5_beat != 7'd127);
  assign include_previous = stage_valid[6] & (stage5_beat != 7'd0);

  for (genvar view = 0; view < 2; view++) begin : g_fetch
    logic [2:0] used_next;
    logic [2:0] used_previous;
    logic [5:0] quad_next;
    logic [5:0] quad_previous;
    logic [5:0] quad_here;

    assign used_next     = include_next ? stage4_used[view] : 3'd0;
    assign used_previous = include_previous ? stage6_used[view] : 3'd0;

    for (genvar pair = 0; pair < 3; pair++) begin : g_pair
      assign quad_next[2*pair +: 2]     = used_next[pair] ? stage4_quad[view][2*pair +: 2] : 2'd0;
      assign quad_previous[2*pair +: 2] = used_previous[pair] ? stage6_quad[view][2*pair +: 2] : 2'd0;
      assign quad_here[2*pair +: 2]     = stage5_used[view][pair] ? stage5_quad[view][2*pair +: 2] : 2'd0;
    end

    assign fetch_used[view] = stage_valid[5] ? (used_next | stage5_used[view] | used_previous) : 3'd0;
    assign fetch_rows[view] = quad_next | quad_here | quad_previous;
  end

  mws_clock_gate u_gate_issue (
    .clk         (unit_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      fetch_step     <= 1'b0;
      fetch_valid    <= 1'b0;
      sample_valid   <= 1'b0;
      fetch_enable_a <= 3'd0;
      fetch_enable_b <= 3'd0;
    end else begin
      fetch_step     <= advance & (stage_valid[5] | stage_valid[6]);
      fetch_valid    <= advance & stage_valid[5];
      sample_valid   <= advance & stage_valid[6];
      fetch_enable_a <= advance ? fetch_used[0] : 3'd0;
      fetch_enable_b <= advance ? fetch_used[1] : 3'd0;
    end
  end

  always_ff @(posedge issue_clk) begin
    fetch_word        <= stage5_beat;
    fetch_quad_a      <= fetch_rows[0];
    fetch_quad_b      <= fetch_rows[1];
    sample_position_a <= stage6_position[0];
    sample_position_b <= stage6_position[1];
    beat_index        <= stage6_beat;
    beat_first        <= stage6_first;
    beat_band_end     <= stage6_end;
  end

  assign beat_seam = band_seam;

  // ==========================================================================
  // Advance
  // ==========================================================================

  // The front stages move together on a registered advance. It needs a
  // credit for a beat that may reach the output FIFO, and holds at the start
  // of a row until both rings have the rows it reads.
  logic [4:0] credits;
  logic [4:0] credits_next;
  logic       issue_beat;
  logic [6:1] stage_valid_next;
  logic       generate_active_next;
  logic [6:0] generate_beat_next;
  logic       starting;
  logic       advance_next;

  assign issue_beat = advance & stage_valid[6];
  assign starting   = setup_step;

  always_comb begin
    credits_next = credits - {4'd0, issue_beat} + {4'd0, credit};

    stage_valid_next = stage_valid;
    generate_active_next = generate_active;
    generate_beat_next   = generate_beat;
    if (advance) begin
      stage_valid_next = {stage_valid[5:1], generate_active};
      if (generate_active) begin
        generate_beat_next = generate_beat + 7'd1;
        if (generate_last) begin
          generate_active_next = 1'b0;
        end
      end
    end
    if (starting) begin
      generate_active_next = 1'b1;
      generate_beat_next   = 7'd0;
    end

    advance_next = (generate_active_next | (|stage_valid_next))
                 & (credits_next != 5'd0)
                 & ~(generate_active_next & (generate_beat_next == 7'd0)
                     & ~(row_ready_a & row_ready_b));
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      credits     <= OUTPUT_SLOTS;
      stage_valid <= 6'd0;
      advance     <= 1'b0;
    end else begin
      credits     <= credits_next;
      stage_valid <= stage_valid_next;
      advance     <= advance_next;
    end
  end

endmodule

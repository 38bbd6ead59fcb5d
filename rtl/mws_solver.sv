// ============================================================================
// mws_solver.sv    Mesh solver with outlier pass
// ============================================================================

module mws_solver (
  input  logic          clk,
  // The solver drives no ready or valid port, so rst_port is not used.
  input  logic          rst_port,
  input  logic          rst,
  input  logic          scan_mode,
  input  logic          scan_en,

  input  logic [15:0]   cfg_smooth,
  input  logic [15:0]   cfg_prior,
  input  logic [15:0]   cfg_threshold,

  input  logic          solve_request,
  input  logic          solve_seam,
  output logic          solve_done,
  output logic          solve_done_seam,

  output logic          list_read,
  output logic          list_write,
  output logic          list_seam,
  output logic [7:0]    list_index,
  output logic [63:0]   list_wdata,
  input  logic [63:0]   list_rdata,
  input  logic [8:0]    list_count,

  input  logic          sol_read,
  input  logic          sol_seam,
  input  logic [5:0]    sol_row,
  output logic [47:0]   sol_rdata,

  output logic          solver_busy,
  output logic [1:0]    prior_valid,
  output logic [8:0]    outlier_count_seam0,
  output logic [8:0]    outlier_count_seam1,
  output logic          ev_solve_done
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          COLUMNS         = 5;
  localparam logic [5:0]  LAST_ROW        = 6'd60;
  localparam logic [5:0]  SWEEPS          = 6'd48;
  localparam logic [3:0]  SPREAD_PERIOD   = 4'd5;
  localparam logic [3:0]  RESIDUAL_PERIOD = 4'd8;
  localparam logic [6:0]  RECIP_WRITE     = 7'd27;

  localparam logic signed [24:0] CLAMP_LOW  = -25'sd524288;
  localparam logic signed [24:0] CLAMP_HIGH = 25'sd524032;

  // One-hot phase register
  localparam int PHASE_IDLE     = 0;
  localparam int PHASE_START    = 1;
  localparam int PHASE_CLEAR    = 2;
  localparam int PHASE_SPREAD   = 3;
  localparam int PHASE_RECIP    = 4;
  localparam int PHASE_SWEEP    = 5;
  localparam int PHASE_RESIDUAL = 6;
  localparam int PHASE_COPY     = 7;
  localparam int PHASES         = 8;

  localparam logic [PHASES-1:0] ONE_PHASE = 1;

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic [1:0]        pending;
  logic              newest_request;
  logic              take;
  logic              take_seam;
  logic [PHASES-1:0] phase;

  assign take      = phase[PHASE_IDLE] & (|pending);
  assign take_seam = (&pending) ? ~newest_request : pending[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int seam = 0; seam < 2; seam++) begin
        if (solve_request && solve_seam == seam[0]) begin
          pending[seam] <= 1'b1;
        end else if (take && take_seam == seam[0]) begin
          pending[seam] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (solve_request) begin
      newest_request <= solve_seam;
    end
  end

  // ==========================================================================
  // Unit clock
  // ==========================================================================

  logic unit_enable;
  logic unit_clk;

  always_ff @(posedge clk) begin
    unit_enable <= rst | solve_request | (|pending) | ~phase[PHASE_IDLE] | solve_done;
  end

  mws_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Solve settings
  // ==========================================================================

  logic        seam;
  logic        prior_on;
  logic        second_pass;
  logic [15:0] smooth;
  logic [15:0] prior_weight;
  logic [15:0] threshold;
  logic [8:0]  match_total;

  // Settings are copied when a solve starts, so a register write or a
  // cfg_clk reset during the solve takes effect at the next one.
  always_ff @(posedge unit_clk) begin
    if (take) begin
      seam         <= take_seam;
      prior_on     <= prior_valid[take_seam];
      smooth       <= cfg_smooth;
      prior_weight <= (cfg_prior == 16'd0) ? 16'd1 : cfg_prior;
      threshold    <= cfg_threshold;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (phase[PHASE_START]) begin
      match_total <= list_count;
    end
  end

  assign list_seam   = seam;
  assign solver_busy = ~phase[PHASE_IDLE];

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  logic [6:0] row_step;
  logic [5:0] row;
  logic [5:0] sweep;
  logic [8:0] match_index;
  logic [3:0] match_step;

  logic       clear_last;
  logic       spread_last;
  logic       recip_last;
  logic       sweep_last;
  logic       residual_last;
  logic       copy_last;

  logic       sweep_written;
  logic       copy_written;

  logic [14:0] residual_pipe;
  logic [27:0] residual_weight_upper;
  logic [52:0] hold_fields;
  logic [7:0]  hold_address;

  assign clear_last    = phase[PHASE_CLEAR] & (row == LAST_ROW);
  assign spread_last   = phase[PHASE_SPREAD] & (match_step == SPREAD_PERIOD - 4'd1)
                       & (match_index == match_total + 9'd1);
  assign recip_last    = phase[PHASE_RECIP] & (row_step == RECIP_WRITE) & (row == LAST_ROW);
  assign sweep_last    = sweep_written & (sweep == SWEEPS);
  assign residual_last = phase[PHASE_RESIDUAL] & (match_index >= match_total)
                       & (residual_pipe == '0);
  assign copy_last     = copy_written;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      phase       <= ONE_PHASE << PHASE_IDLE;
      second_pass <= 1'b0;
    end else if (take) begin
      phase       <= ONE_PHASE << PHASE_START;
      second_pass <= 1'b0;
    end else if (phase[PHASE_START]) begin
      phase <= ONE_PHASE << PHASE_CLEAR;
    end else if (clear_last) begin
      phase <= ONE_PHASE << PHASE_SPREAD;
    end else if (spread_last) begin
      phase <= ONE_PHASE << PHASE_RECIP;
    end else if (recip_last) begin
      phase <= ONE_PHASE << PHASE_SWEEP;
    end else if (sweep_last) begin
      phase <= ONE_PHASE << (second_pass ? PHASE_COPY : PHASE_RESIDUAL);
    end else if (residual_last) begin
      // The second pass starts again from cleared accumulators.
      phase       <= ONE_PHASE << PHASE_START;
      second_pass <= 1'b1;
    end else if (copy_last) begin
      phase <= ONE_PHASE << PHASE_IDLE;
    end
  end

  // Row counter: clear and reciprocal rows, sweep and copy read steps
  logic sweep_reading;
  logic copy_reading;

  always_ff @(posedge unit_clk) begin
    if (phase[PHASE_START] || clear_last || spread_last || recip_last || sweep_written) begin
      row      <= '0;
      row_step <= '0;
    end else if (phase[PHASE_CLEAR]) begin
      row <= row + 6'd1;
    end else if (phase[PHASE_RECIP]) begin
      if (row_step == RECIP_WRITE) begin
        row      <= row + 6'd1;
        row_step <= '0;
      end else begin
        row_step <= row_step + 7'd1;
      end
    end else if (sweep_reading || copy_reading) begin
      row_step <= row_step + 7'd1;
    end
  end

  // Sweep counter
  always_ff @(posedge unit_clk) begin
    if (recip_last) begin
      sweep <= 6'd1;
    end else if (sweep_written) begin
      sweep <= sweep + 6'd1;
    end
  end

  // Match counter: spread and residual
  logic match_period_end;

  assign match_period_end = phase[PHASE_SPREAD] ? (match_step == SPREAD_PERIOD - 4'd1)
                                                : (match_step == RESIDUAL_PERIOD - 4'd1);

  always_ff @(posedge unit_clk) begin
    if (clear_last || sweep_last) begin
      match_index <= '0;
      match_step  <= '0;
    end else if (phase[PHASE_SPREAD] || phase[PHASE_RESIDUAL]) begin
      if (match_period_end) begin
        match_step  <= '0;
        match_index <= match_index + 9'd1;
      end else begin
        match_step <= match_step + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Match list access
  // ==========================================================================

  logic        spread_issue;
  logic        residual_issue;
  logic        outlier;
  logic [1:0]  list_pipe;
  logic        match_clk;
  logic [52:0] match_fields;
  logic        match_marked;
  logic [7:0]  match_address;

  assign spread_issue   = phase[PHASE_SPREAD] & (match_step == 4'd0) & (match_index < match_total);
  assign residual_issue = phase[PHASE_RESIDUAL] & (match_step == 4'd0) & (match_index < match_total);

  assign list_read  = spread_issue | residual_issue;
  assign list_index = list_write ? hold_address : match_index[7:0];
  assign list_write = residual_pipe[14] & outlier;
  assign list_wdata = {1'b1, 10'd0, hold_fields};

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      list_pipe <= '0;
    end else begin
      list_pipe <= {list_pipe[0], list_read};
    end
  end

  // Match register
  mws_clock_gate u_gate_match (
    .clk         (unit_clk),
    .enable      (list_pipe[1]),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_fields  <= list_rdata[52:0];
    match_marked  <= list_rdata[63];
    match_address <= match_index[7:0];
  end

  // ==========================================================================
  // Match fields
  // ==========================================================================

  logic [8:0]         match_x;
  logic [11:0]        match_y;
  logic signed [11:0] match_dx;
  logic signed [11:0] match_dy;
  logic [7:0]         match_confidence;
  logic [1:0]         cell_column;
  logic [5:0]         cell_row;
  logic [6:0]         fraction_x;
  logic [5:0]         fraction_y;

  assign match_x          = match_fields[8:0];
  assign match_y          = match_fields[20:9];
  assign match_dx         = match_fields[32:21];
  assign match_dy         = match_fields[44:33];
  assign match_confidence = match_fields[52:45];
  assign cell_column      = match_x[8:7];
  assign cell_row         = match_y[11:6];
  assign fraction_x       = match_x[6:0];
  assign fraction_y       = match_y[5:0];

  // ==========================================================================
  // Spread pipeline
  // ==========================================================================

  // A match enters as two row items, row cy in the cycle after the match
  // register loads and row cy + 1 in the next.
  logic               match_loaded;
  logic               second_item;
  logic               item_clk;
  logic               item_valid;
  logic [5:0]         item_row;
  logic [1:0]         item_column;
  logic [13:0]        item_weight_left;
  logic [13:0]        item_weight_right;

  logic [7:0]         weight_x_left;
  logic [7:0]         weight_x_right;
  logic [6:0]         weight_y;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      match_loaded <= 1'b0;
      second_item  <= 1'b0;
    end else begin
      match_loaded <= list_pipe[1];
      second_item  <= match_loaded;
    end
  end

  assign weight_x_left  = 8'd128 - {1'b0, fraction_x};
  assign weight_x_right = {1'b0, fraction_x};
  assign weight_y       = second_item ? {1'b0, fraction_y} : 7'd64 - {1'b0, fraction_y};

  mws_clock_gate u_gate_item (
    .clk         (unit_clk),
    .enable      (match_loaded | second_item),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk) begin
    item_row          <= cell_row + {5'd0, second_item};
    item_column       <= cell_column;
    item_weight_left  <= 14'(weight_x_left * weight_y);
    item_weight_right <= 14'(weight_x_right * weight_y);
  end

  // The second spread leaves out matches marked as outliers.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      item_valid <= 1'b0;
    end else begin
      item_valid <= (match_loaded | second_item) & ~(second_pass & match_marked);
    end
  end

  // Confidence scaling
  logic               scaled_valid;
  logic               scaled_clk;
  logic [5:0]         scaled_row;
  logic [1:0]         scaled_column;
  logic [7:0]         scaled_left;
  logic [7:0]         scaled_right;
  logic [21:0]        confidence_left;
  logic [21:0]        confidence_right;

  assign confidence_left  = match_confidence * item_weight_left + 22'd4096;
  assign confidence_right = match_confidence * item_weight_right + 22'd4096;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= item_valid & phase[PHASE_SPREAD];
    end
  end

  mws_clock_gate u_gate_scaled (
    .clk         (unit_clk),
    .enable      (item_valid),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_row    <= item_row;
    scaled_column <= item_column;
    scaled_left   <= confidence_left[20:13];
    scaled_right  <= confidence_right[20:13];
  end

  // Disparity terms
  logic               term_valid;
  logic               term_clk;
  logic [5:0]         term_row;
  logic [COLUMNS-1:0] term_left;
  logic [COLUMNS-1:0] term_right;
  logic [7:0]         term_weight_left;
  logic [7:0]         term_weight_right;
  logic signed [16:0] term_x_left;
  logic signed [16:0] term_y_left;
  logic signed [16:0] term_x_right;
  logic signed [16:0] term_y_right;

  function automatic logic signed [16:0] disparity_term(input logic [7:0] weight,
                                                       input logic signed [11:0] disparity);
    logic signed [20:0] weight_wide;
    logic signed [20:0] product;
    weight_wide = 21'(weight);
    product     = weight_wide * 21'(disparity) + 21'sd8;
    return product[20:4];
  endfunction

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= scaled_valid;
    end
  end

  mws_clock_gate u_gate_term (
    .clk         (unit_clk),
    .enable      (scaled_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_row          <= scaled_row;
    for (int column = 0; column < COLUMNS; column++) begin
      term_left[column]  <= {1'b0, scaled_column} == 3'(column);
      term_right[column] <= {1'b0, scaled_column} == 3'(column - 1);
    end
    term_weight_left  <= scaled_left;
    term_weight_right <= scaled_right;
    term_x_left       <= disparity_term(scaled_left, match_dx);
    term_y_left       <= disparity_term(scaled_left, match_dy);
    term_x_right      <= disparity_term(scaled_right, match_dx);
    term_y_right      <= disparity_term(scaled_right, match_dy);
  end

  // ==========================================================================
  // Row registers
  // ==========================================================================

  logic [255:0] ping_rdata;
  logic [255:0] pong_rdata;
  logic [255:0] coef_rdata;
  logic [255:0] solution_rdata [2];

  logic [239:0] source_row;
  logic [239:0] current_row;
  logic [239:0] previous_row;
  logic [239:0] prior_row;
  logic [254:0] coef_row;
  logic [239:0] result_row;

  logic         capture;
  logic         capture_prior;
  logic         capture_coef;
  logic         recip_shift;
  logic         recip_insert;
  logic         spread_add;
  logic         zero_rows;
  logic         sweep_result;

  logic [239:0] solution_word;
  logic [239:0] source_word;
  logic         window_top;
  logic         window_end;

  assign solution_word = solution_rdata[seam][239:0];

  // Row source by phase
  always_comb begin
    source_word = ping_rdata[239:0];
    if (phase[PHASE_SWEEP]) begin
      if (window_end) begin
        source_word = '0;
      end else if (sweep == 6'd1) begin
        source_word = prior_on ? solution_word : '0;
      end else if (sweep[0]) begin
        source_word = pong_rdata[239:0];
      end else begin
        source_word = ping_rdata[239:0];
      end
    end else if (phase[PHASE_RESIDUAL] || phase[PHASE_COPY]) begin
      source_word = pong_rdata[239:0];
    end
  end

  logic rows_clk;
  logic prior_clk;
  logic coef_clk;
  logic result_clk;

  mws_clock_gate u_gate_rows (
    .clk         (unit_clk),
    .enable      (capture | recip_shift),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    if (recip_shift) begin
      source_row  <= {48'd0, source_row[239:48]};
      current_row <= {48'd0, current_row[239:48]};
    end else if (phase[PHASE_SPREAD] || phase[PHASE_RECIP]) begin
      source_row  <= ping_rdata[239:0];
      current_row <= pong_rdata[239:0];
    end else begin
      source_row   <= source_word;
      current_row  <= source_row;
      previous_row <= window_top ? '0 : current_row;
    end
  end

  mws_clock_gate u_gate_prior (
    .clk         (unit_clk),
    .enable      (capture_prior | recip_shift),
    .test_enable (scan_en),
    .gated_clk   (prior_clk)
  );

  always_ff @(posedge prior_clk) begin
    if (recip_shift) begin
      prior_row <= {48'd0, prior_row[239:48]};
    end else if (phase[PHASE_SWEEP] && sweep == 6'd1) begin
      prior_row <= source_row;
    end else begin
      prior_row <= prior_on ? solution_word : '0;
    end
  end

  // ==========================================================================
  // Spread sums
  // ==========================================================================

  logic [239:0] spread_disparity;
  logic [119:0] spread_weight;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      logic signed [23:0] add_x;
      logic signed [23:0] add_y;
      logic [23:0]        add_weight;
      add_x      = '0;
      add_y      = '0;
      add_weight = '0;
      if (term_left[column]) begin
        add_x      = 24'(term_x_left);
        add_y      = 24'(term_y_left);
        add_weight = {16'd0, term_weight_left};
      end
      if (term_right[column]) begin
        add_x      = 24'(term_x_right);
        add_y      = 24'(term_y_right);
        add_weight = {16'd0, term_weight_right};
      end
      spread_disparity[48*column +: 24]      = source_row[48*column +: 24] + add_x;
      spread_disparity[48*column + 24 +: 24] = source_row[48*column + 24 +: 24] + add_y;
      spread_weight[24*column +: 24]         = current_row[48*column +: 24] + add_weight;
    end
  end

  // ==========================================================================
  // Sweep front end
  // ==========================================================================

  logic [5:0]         front_row;
  logic               front_edge;
  logic               front_valid;
  logic [16:0]        front_gain [COLUMNS];
  logic signed [23:0] front_pull [COLUMNS][2];
  logic signed [21:0] front_offset [COLUMNS][2];

  function automatic logic signed [23:0] field(input logic [239:0] word, input int column,
                                               input int component);
    return word[48*column + 24*component +: 24];
  endfunction

  // Every iterate and prior lies within the clamp range, so 20 bits of each
  // field carry its value and the sums stay short.
  function automatic logic signed [22:0] near(input logic [239:0] word, input int column,
                                              input int component);
    return 23'(signed'(word[48*column + 24*component +: 20]));
  endfunction

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      front_gain[column] = coef_row[51*column +: 17];
      for (int component = 0; component < 2; component++) begin
        logic signed [22:0] left;
        logic signed [22:0] right;
        logic signed [22:0] up;
        logic signed [22:0] down;
        logic signed [22:0] prior;
        logic signed [22:0] prior_column;
        logic signed [22:0] prior_row_term;
        logic signed [22:0] pull;
        logic signed [16:0] correction;
        logic signed [21:0] offset;
        left  = (column > 0) ? near(current_row, column - 1, component) : '0;
        right = (column < COLUMNS - 1) ? near(current_row, column + 1, component) : '0;
        up    = near(previous_row, column, component);
        down  = near(source_row, column, component);
        prior = near(prior_row, column, component);
        // N p as terms of the one sum, so that no adder precedes it
        prior_column   = (column > 0 && column < COLUMNS - 1) ? prior : '0;
        prior_row_term = front_edge ? '0 : prior;
        pull           = left + right + up + down - (prior <<< 1) - prior_column - prior_row_term;
        correction = coef_row[51*column + 17 + 17*component +: 17];
        offset     = 22'(prior) + (22'(correction) <<< 4);
        front_pull[column][component]   = 24'(pull);
        front_offset[column][component] = offset;
      end
    end
  end

  // ==========================================================================
  // Multiplier inputs
  // ==========================================================================

  logic               operand_clk;
  logic               operand_zero_clk;
  logic               load_slots;
  logic               load_slot_zero;
  logic [16:0]        operand_gain [COLUMNS];
  logic signed [23:0] operand_value [COLUMNS][2];
  logic signed [21:0] operand_offset [COLUMNS][2];
  logic signed [29:0] operand_addend [2];
  logic [16:0]        operand_gain_zero;
  logic signed [23:0] operand_value_zero [2];
  logic               operand_accumulate;
  logic               operand_negate;
  logic               operand_sweep;
  logic [5:0]         operand_row;

  // Slot 0 inputs in the reciprocal and residual passes
  logic [16:0]        zero_gain;
  logic signed [23:0] zero_value [2];
  logic signed [29:0] zero_addend [2];
  logic               zero_accumulate;
  logic               zero_negate;
  logic               residual_load;
  logic [1:0]         residual_term;

  always_comb begin
    logic [239:0] term_row_word;
    logic [2:0]   term_vertex;
    zero_gain       = front_gain[0];
    zero_accumulate = 1'b0;
    zero_negate     = 1'b0;
    term_row_word   = residual_term[1] ? source_row : current_row;
    term_vertex     = {1'b0, match_x[8:7]} + {2'd0, residual_term[0]};
    for (int component = 0; component < 2; component++) begin
      zero_value[component]  = front_pull[0][component];
      zero_addend[component] = 30'($signed({front_offset[0][component], 5'b10000}));
    end
    if (phase[PHASE_RECIP]) begin
      // A p - B 2^12, the negated error of the reciprocal pass
      zero_gain   = current_row[16:0];
      zero_negate = 1'b1;
      for (int component = 0; component < 2; component++) begin
        zero_value[component]  = field(prior_row, 0, component);
        zero_addend[component] = 30'(field(source_row, 0, component));
      end
    end else if (phase[PHASE_RESIDUAL]) begin
      zero_accumulate = residual_term != 2'd0;
      case (residual_term)
        2'd0:    zero_gain = {3'd0, residual_weight_upper[13:0]};
        2'd1:    zero_gain = {3'd0, residual_weight_upper[27:14]};
        2'd2:    zero_gain = {3'd0, item_weight_left};
        default: zero_gain = {3'd0, item_weight_right};
      endcase
      for (int component = 0; component < 2; component++) begin
        zero_value[component]  = term_row_word[48*term_vertex + 24*component +: 24];
        zero_addend[component] = 30'sd1;
      end
    end
  end

  mws_clock_gate u_gate_operand (
    .clk         (unit_clk),
    .enable      (front_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  mws_clock_gate u_gate_operand_zero (
    .clk         (unit_clk),
    .enable      (front_valid | load_slot_zero),
    .test_enable (scan_en),
    .gated_clk   (operand_zero_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_row <= front_row;
    for (int column = 1; column < COLUMNS; column++) begin
      operand_gain[column] <= front_gain[column];
      for (int component = 0; component < 2; component++) begin
        operand_value[column][component]  <= front_pull[column][component];
        operand_offset[column][component] <= front_offset[column][component];
      end
    end
  end

  always_ff @(posedge operand_zero_clk) begin
    operand_gain_zero  <= zero_gain;
    operand_accumulate <= zero_accumulate;
    operand_negate     <= zero_negate;
    for (int component = 0; component < 2; component++) begin
      operand_value_zero[component]  <= zero_value[component];
      operand_addend[component]      <= zero_addend[component];
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic               product_valid;
  logic               product_zero_valid;
  logic               sum_valid;
  logic [5:0]         product_row;
  logic [5:0]         sum_row;
  logic               product_clk;
  logic               product_zero_clk;
  logic               sum_clk;
  logic               sum_zero_clk;
  logic signed [41:0] slot_sum [COLUMNS][2];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      operand_sweep      <= 1'b0;
      product_valid      <= 1'b0;
      product_zero_valid <= 1'b0;
      sum_valid          <= 1'b0;
    end else begin
      operand_sweep      <= front_valid;
      product_valid      <= operand_sweep;
      product_zero_valid <= operand_sweep | load_slots;
      sum_valid          <= product_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      load_slots <= 1'b0;
    end else begin
      load_slots <= load_slot_zero;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (operand_sweep) begin
      product_row <= operand_row;
    end
    if (product_valid) begin
      sum_row <= product_row;
    end
  end

  mws_clock_gate u_gate_product (
    .clk         (unit_clk),
    .enable      (operand_sweep),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  mws_clock_gate u_gate_product_zero (
    .clk         (unit_clk),
    .enable      (operand_sweep | load_slots),
    .test_enable (scan_en),
    .gated_clk   (product_zero_clk)
  );

  mws_clock_gate u_gate_sum (
    .clk         (unit_clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  mws_clock_gate u_gate_sum_zero (
    .clk         (unit_clk),
    .enable      (product_zero_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_zero_clk)
  );

  mws_solver_product #(
    .WIDE (1'b1)
  ) u_product_x (
    .product_clk (product_zero_clk),
    .sum_clk     (sum_zero_clk),
    .gain        (operand_gain_zero),
    .value       (operand_value_zero[0]),
    .offset      (22'sd0),
    .addend      (operand_addend[0]),
    .negate      (operand_negate),
    .accumulate  (operand_accumulate),
    .sum         (slot_sum[0][0])
  );

  mws_solver_product #(
    .WIDE (1'b1)
  ) u_product_y (
    .product_clk (product_zero_clk),
    .sum_clk     (sum_zero_clk),
    .gain        (operand_gain_zero),
    .value       (operand_value_zero[1]),
    .offset      (22'sd0),
    .addend      (operand_addend[1]),
    .negate      (operand_negate),
    .accumulate  (operand_accumulate),
    .sum         (slot_sum[0][1])
  );

  for (genvar column = 1; column < COLUMNS; column++) begin : g_slot
    for (genvar component = 0; component < 2; component++) begin : g_component
      mws_solver_product #(
        .WIDE (1'b0)
      ) u_product (
        .product_clk (product_clk),
        .sum_clk     (sum_clk),
        .gain        (operand_gain[column]),
        .value       (operand_value[column][component]),
        .offset      (operand_offset[column][component]),
        .addend      (30'sd0),
        .negate      (1'b0),
        .accumulate  (1'b0),
        .sum         (slot_sum[column][component])
      );
    end
  end

  // ==========================================================================
  // Clamp and result row
  // ==========================================================================

  logic [239:0] sweep_row;
  logic [5:0]   write_row;
  logic         write_valid;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int component = 0; component < 2; component++) begin
        logic signed [24:0] value;
        value = slot_sum[column][component][41:17];
        if (value < CLAMP_LOW) begin
          value = CLAMP_LOW;
        end else if (value > CLAMP_HIGH) begin
          value = CLAMP_HIGH;
        end
        sweep_row[48*column + 24*component +: 24] = value[23:0];
      end
    end
  end

  mws_clock_gate u_gate_result (
    .clk         (unit_clk),
    .enable      (sweep_result | spread_add | zero_rows),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  logic [119:0] weight_row;
  logic [239:0] weight_word;

  // The upper field of each pong vertex is zero while it holds A.
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      weight_word[48*column +: 48] = {24'd0, weight_row[24*column +: 24]};
    end
  end

  always_ff @(posedge result_clk) begin
    if (zero_rows) begin
      result_row <= '0;
      weight_row <= '0;
    end else if (spread_add) begin
      result_row <= spread_disparity;
      weight_row <= spread_weight;
    end else begin
      result_row <= sweep_row;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= sweep_result | spread_add;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (sweep_result) begin
      write_row <= sum_row;
    end else if (spread_add) begin
      write_row <= term_row;
    end
  end

  // ==========================================================================
  // Sweep window
  // ==========================================================================

  // Read step r reads source row r and the coefficients and prior of row
  // r - 1. The window is complete for row r - 1 two cycles later.
  logic       window_capture;
  logic [6:0] read_step;

  assign sweep_reading = phase[PHASE_SWEEP] & (row_step <= 7'd61);
  assign copy_reading  = phase[PHASE_COPY] & (row_step <= 7'd60);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      window_capture <= 1'b0;
      front_valid    <= 1'b0;
    end else begin
      window_capture <= sweep_reading;
      front_valid    <= window_capture & (read_step != 7'd0);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (sweep_reading) begin
      read_step <= row_step;
    end
  end

  // Rows outside the grid enter the window as zero: the row above row 0 and
  // the row below row 60.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      window_top <= 1'b0;
      window_end <= 1'b0;
    end else begin
      window_top <= sweep_reading & (row_step == 7'd1);
      window_end <= sweep_reading & (row_step == 7'(LAST_ROW) + 7'd1);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (window_capture) begin
      front_row  <= 6'(read_step - 7'd1);
      front_edge <= (read_step == 7'd1) | (read_step == 7'(LAST_ROW) + 7'd1);
    end
  end

  assign sweep_written = phase[PHASE_SWEEP] & write_valid & (write_row == LAST_ROW);
  assign sweep_result  = sum_valid;

  // ==========================================================================
  // Reciprocal pass
  // ==========================================================================

  // Row schedule: read at step 0, rows captured at the end of step 1, vertex
  // v loaded into slot 0 at step 2 + v, its dividers loaded at step 5 + v and
  // done after step 21 + v, coefficients assembled at step 26 and written at
  // step 27.
  logic               recip_load;
  logic [2:0]         recip_vertex;
  logic [2:0]         recip_neighbors;
  logic [18:0]        neighbor_weight;
  logic [COLUMNS-1:0] divide_load;
  logic [COLUMNS-1:0] divide_active;
  logic [COLUMNS-1:0] divide_clk;
  logic [18:0]        divisor [COLUMNS];
  logic [15:0]        quotient_gain [COLUMNS];
  logic [15:0]        quotient_x [COLUMNS];
  logic [15:0]        quotient_y [COLUMNS];
  logic [41:0]        error_magnitude [2];
  logic [254:0]       coef_assembled;

  // Load and insert steps are registered a cycle ahead, because they enable
  // clock gates.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      recip_load   <= 1'b0;
      recip_insert <= 1'b0;
    end else begin
      recip_load   <= phase[PHASE_RECIP] & (row_step >= 7'd1) & (row_step <= 7'd5);
      recip_insert <= phase[PHASE_RECIP] & (row_step == RECIP_WRITE - 7'd2);
    end
  end

  assign recip_vertex = 3'(row_step - 7'd2);

  assign recip_neighbors = ((recip_vertex == 3'd0 || recip_vertex == 3'd4) ? 3'd1 : 3'd2)
                         + ((row == 6'd0 || row == LAST_ROW) ? 3'd1 : 3'd2);

  always_comb begin
    case (recip_neighbors)
      3'd2:    neighbor_weight = {2'd0, smooth, 1'b0};
      3'd3:    neighbor_weight = {2'd0, smooth, 1'b0} + {3'd0, smooth};
      default: neighbor_weight = {1'b0, smooth, 2'd0};
    endcase
  end

  assign load_slot_zero = recip_load | residual_load;

  always_comb begin
    for (int component = 0; component < 2; component++) begin
      error_magnitude[component] = slot_sum[0][component][41] ? -slot_sum[0][component]
                                                              : slot_sum[0][component];
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_divide
    logic [1:0] error_negative;

    always_ff @(posedge unit_clk) begin
      if (recip_load && recip_vertex == column) begin
        divisor[column] <= current_row[18:0] + neighbor_weight + {3'd0, prior_weight};
      end
    end

    always_ff @(posedge unit_clk) begin
      if (rst) begin
        divide_load[column]   <= 1'b0;
        divide_active[column] <= 1'b0;
      end else begin
        divide_load[column]   <= phase[PHASE_RECIP] & (row_step == 7'(4 + column));
        divide_active[column] <= phase[PHASE_RECIP] & (row_step >= 7'(4 + column))
                               & (row_step <= 7'(20 + column));
      end
    end

    mws_clock_gate u_gate_divide (
      .clk         (unit_clk),
      .enable      (divide_active[column]),
      .test_enable (scan_en),
      .gated_clk   (divide_clk[column])
    );

    // The error of the reciprocal pass is E = B 2^12 - A p, and slot 0 holds -E.
    always_ff @(posedge divide_clk[column]) begin
      if (divide_load[column]) begin
        error_negative[0] <= ~slot_sum[0][0][41] & (slot_sum[0][0] != '0);
        error_negative[1] <= ~slot_sum[0][1][41] & (slot_sum[0][1] != '0);
      end
    end

    mws_solver_divider u_divide_gain (
      .clk           (divide_clk[column]),
      .load          (divide_load[column]),
      .dividend_high ({2'd0, smooth, 1'b0}),
      .dividend_low  (16'd0),
      .divisor       (divisor[column]),
      .quotient      (quotient_gain[column])
    );

    mws_solver_divider u_divide_x (
      .clk           (divide_clk[column]),
      .load          (divide_load[column]),
      .dividend_high ({3'd0, error_magnitude[0][35:20]}),
      .dividend_low  (error_magnitude[0][19:4]),
      .divisor       (divisor[column]),
      .quotient      (quotient_x[column])
    );

    mws_solver_divider u_divide_y (
      .clk           (divide_clk[column]),
      .load          (divide_load[column]),
      .dividend_high ({3'd0, error_magnitude[1][35:20]}),
      .dividend_low  (error_magnitude[1][19:4]),
      .divisor       (divisor[column]),
      .quotient      (quotient_y[column])
    );

    logic [16:0] correction_x;
    logic [16:0] correction_y;

    assign correction_x = error_negative[0] ? -{1'b0, quotient_x[column]} : {1'b0, quotient_x[column]};
    assign correction_y = error_negative[1] ? -{1'b0, quotient_y[column]} : {1'b0, quotient_y[column]};

    assign coef_assembled[51*column +: 51] = {correction_y, correction_x, 1'b0, quotient_gain[column]};
  end

  assign recip_shift = recip_load;

  mws_clock_gate u_gate_coef (
    .clk         (unit_clk),
    .enable      (capture_coef | recip_insert),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (recip_insert) begin
      coef_row <= coef_assembled;
    end else begin
      coef_row <= coef_rdata[254:0];
    end
  end

  // ==========================================================================
  // Residual pass
  // ==========================================================================

  // A match is issued every RESIDUAL_PERIOD cycles, and bit k - 1 of
  // residual_pipe marks its step k:
  //   2   list data in the match register
  //   4   row cy item and read, weights w00 and w10 kept
  //   5   row cy + 1 item and read
  //   7   first of four products into slot 0, rows cy and cy + 1 held
  //   10  last product, match kept for the back end
  //   13  interpolation error
  //   14  residual
  //   15  outlier decision and list write
  logic               residual_stage;
  logic               residual_clk;
  logic               hold_clk;
  logic signed [11:0] hold_dx;
  logic signed [11:0] hold_dy;
  logic signed [29:0] residual_error [2];
  logic [30:0]        residual_total;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      residual_pipe <= '0;
    end else begin
      residual_pipe <= {residual_pipe[13:0], residual_issue};
    end
  end

  assign residual_load = |residual_pipe[9:6];

  always_comb begin
    residual_term = 2'd0;
    if (residual_pipe[7]) begin
      residual_term = 2'd1;
    end
    if (residual_pipe[8]) begin
      residual_term = 2'd2;
    end
    if (residual_pipe[9]) begin
      residual_term = 2'd3;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (residual_pipe[3]) begin
      residual_weight_upper <= {item_weight_right, item_weight_left};
    end
  end

  mws_clock_gate u_gate_hold (
    .clk         (unit_clk),
    .enable      (residual_pipe[9]),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_fields  <= match_fields;
    hold_address <= match_address;
  end

  assign hold_dx = hold_fields[32:21];
  assign hold_dy = hold_fields[44:33];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      residual_stage <= 1'b0;
    end else begin
      residual_stage <= residual_pipe[11] | residual_pipe[12];
    end
  end

  mws_clock_gate u_gate_residual (
    .clk         (unit_clk),
    .enable      (residual_stage),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    if (residual_pipe[12]) begin
      residual_error[0] <= 30'(slot_sum[0][0] >>> 13) - 30'($signed({hold_dx, 8'd0}));
      residual_error[1] <= 30'(slot_sum[0][1] >>> 13) - 30'($signed({hold_dy, 8'd0}));
    end else begin
      // abs(a) + abs(b) as one sum of the conditionally inverted values
      residual_total <= 31'(residual_error[0] ^ {30{residual_error[0][29]}})
                      + 31'(residual_error[1] ^ {30{residual_error[1][29]}})
                      + 31'(residual_error[0][29]) + 31'(residual_error[1][29]);
    end
  end

  assign outlier = residual_total > {7'd0, threshold, 8'd0};

  logic [8:0] outlier_tally;

  always_ff @(posedge unit_clk) begin
    if (take) begin
      outlier_tally <= '0;
    end else if (list_write) begin
      outlier_tally <= outlier_tally + 9'd1;
    end
  end

  // ==========================================================================
  // Memory access
  // ==========================================================================

  logic        ping_ce;
  logic        ping_we;
  logic [5:0]  ping_addr;
  logic        pong_ce;
  logic        pong_we;
  logic [5:0]  pong_addr;
  logic        coef_ce;
  logic        coef_we;
  logic [5:0]  coef_addr;
  logic        own_ce;
  logic        own_we;
  logic [5:0]  own_addr;

  logic        spread_read;
  logic        residual_read;
  logic        sweep_source_read;
  logic        sweep_side_read;
  logic [5:0]  sweep_side_row;
  logic        recip_read;
  logic        recip_write;
  logic        copy_write;
  logic [5:0]  copy_row;

  assign spread_read       = phase[PHASE_SPREAD] & item_valid;
  assign residual_read     = phase[PHASE_RESIDUAL] & item_valid;
  assign recip_read        = phase[PHASE_RECIP] & (row_step == 7'd0);
  assign recip_write       = phase[PHASE_RECIP] & (row_step == RECIP_WRITE);
  assign sweep_source_read = sweep_reading & (row_step <= 7'd60) & ~(sweep == 6'd1 & ~prior_on);
  assign sweep_side_read   = sweep_reading & (row_step != 7'd0);
  assign sweep_side_row    = 6'(row_step - 7'd1);

  always_comb begin
    ping_ce   = 1'b0;
    ping_we   = 1'b0;
    ping_addr = row;
    pong_ce   = 1'b0;
    pong_we   = 1'b0;
    pong_addr = row;
    coef_ce   = 1'b0;
    coef_we   = 1'b0;
    coef_addr = row;
    own_ce    = 1'b0;
    own_we    = 1'b0;
    own_addr  = row;

    if (phase[PHASE_CLEAR]) begin
      ping_ce = 1'b1;
      ping_we = 1'b1;
      pong_ce = 1'b1;
      pong_we = 1'b1;
    end

    if (phase[PHASE_SPREAD]) begin
      ping_ce   = spread_read | write_valid;
      ping_we   = write_valid;
      ping_addr = write_valid ? write_row : item_row;
      pong_ce   = ping_ce;
      pong_we   = ping_we;
      pong_addr = ping_addr;
    end

    if (phase[PHASE_RECIP]) begin
      ping_ce   = recip_read;
      pong_ce   = recip_read;
      own_ce    = recip_read & prior_on;
      coef_ce   = recip_write;
      coef_we   = 1'b1;
    end

    if (phase[PHASE_SWEEP]) begin
      // Odd sweeps write ping, even sweeps write pong.
      if (sweep[0]) begin
        ping_ce   = write_valid;
        ping_we   = 1'b1;
        ping_addr = write_row;
        pong_ce   = sweep_source_read & (sweep != 6'd1);
        pong_addr = row_step[5:0];
      end else begin
        pong_ce   = write_valid;
        pong_we   = 1'b1;
        pong_addr = write_row;
        ping_ce   = sweep_source_read;
        ping_addr = row_step[5:0];
      end
      coef_ce   = sweep_side_read;
      coef_addr = sweep_side_row;
      if (sweep == 6'd1) begin
        own_ce   = sweep_source_read;
        own_addr = row_step[5:0];
      end else begin
        own_ce   = sweep_side_read & prior_on;
        own_addr = sweep_side_row;
      end
    end

    if (phase[PHASE_RESIDUAL]) begin
      pong_ce   = residual_read;
      pong_addr = item_row;
    end

    if (phase[PHASE_COPY]) begin
      pong_ce   = copy_reading;
      pong_addr = row_step[5:0];
      own_ce    = copy_write;
      own_we    = 1'b1;
      own_addr  = copy_row;
    end
  end

  // Capture enables, one cycle after the read
  logic read_pending;
  logic prior_pending;
  logic coef_pending;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_pending  <= 1'b0;
      prior_pending <= 1'b0;
      coef_pending  <= 1'b0;
    end else begin
      read_pending  <= spread_read | residual_read | recip_read | sweep_reading | copy_reading;
      prior_pending <= recip_read | sweep_side_read;
      coef_pending  <= sweep_side_read;
    end
  end

  assign capture       = read_pending;
  assign capture_prior = prior_pending;
  assign capture_coef  = coef_pending;
  assign spread_add    = term_valid;
  assign zero_rows     = phase[PHASE_START];

  // Copy writes two cycles after each read
  logic [1:0] copy_pipe;
  logic [5:0] copy_pipe_row [2];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      copy_pipe <= '0;
    end else begin
      copy_pipe <= {copy_pipe[0], copy_reading};
    end
  end

  always_ff @(posedge unit_clk) begin
    copy_pipe_row[0] <= row_step[5:0];
    copy_pipe_row[1] <= copy_pipe_row[0];
  end

  assign copy_write   = copy_pipe[1];
  assign copy_row     = copy_pipe_row[1];
  assign copy_written = copy_write & (copy_row == LAST_ROW);

  // ==========================================================================
  // Memories
  // ==========================================================================

  mws_sram_64x256 u_ping (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (ping_ce),
    .we        (ping_we),
    .addr      (ping_addr),
    .wdata     ({16'd0, result_row}),
    .rdata     (ping_rdata)
  );

  mws_sram_64x256 u_pong (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (pong_ce),
    .we        (pong_we),
    .addr      (pong_addr),
    .wdata     ({16'd0, (phase[PHASE_SWEEP] ? result_row : weight_word)}),
    .rdata     (pong_rdata)
  );

  mws_sram_64x256 u_coef (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (coef_ce),
    .we        (coef_we),
    .addr      (coef_addr),
    .wdata     ({1'b0, coef_row}),
    .rdata     (coef_rdata)
  );

  // Solution memories: the solver owns the seam it is solving and the warp
  // reads the seam it is warping, so the two never meet on one memory.
  // The warp's request is registered first, so that each memory's clock
  // gate and pins see only flops. The first vertex then goes out straight
  // from the memory, which keeps the read latency.
  logic       request_valid;
  logic       request_seam;
  logic [5:0] request_row;
  logic       warp_pending;
  logic [3:0] warp_shift;
  logic       warp_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= sol_read;
    end
  end

  always_ff @(posedge clk) begin
    if (sol_read) begin
      request_seam <= sol_seam;
      request_row  <= sol_row;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_solution
    logic       own_here;
    logic       warp_here;
    logic       ce;
    logic [5:0] addr;

    assign own_here  = own_ce & (seam == index[0]);
    assign warp_here = request_valid & (request_seam == index[0]);
    assign ce        = own_here | warp_here;
    assign addr      = own_here ? own_addr : request_row;

    mws_sram_64x256 u_solution (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (ce),
      .we        (own_here & own_we),
      .addr      (addr),
      .wdata     ({16'd0, source_row}),
      .rdata     (solution_rdata[index])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      warp_pending <= 1'b0;
      warp_shift   <= 4'd0;
    end else begin
      warp_pending <= request_valid;
      warp_shift   <= {warp_shift[2:0], warp_pending};
    end
  end

  mws_clock_gate u_gate_warp (
    .clk         (clk),
    .enable      (warp_pending | (|warp_shift)),
    .test_enable (scan_en),
    .gated_clk   (warp_clk)
  );

  // The rest of the row is registered here and sent one vertex a cycle, so
  // that only 48 wires cross the view A region to the warp.
  logic [47:0]  warp_vertex;
  logic [143:0] warp_rest;

  always_ff @(posedge warp_clk) begin
    if (warp_pending) begin
      warp_vertex <= solution_rdata[request_seam][95:48];
      warp_rest   <= solution_rdata[request_seam][239:96];
    end else begin
      warp_vertex     <= warp_rest[47:0];
      warp_rest[95:0] <= warp_rest[143:48];
    end
  end

  assign sol_rdata = warp_pending ? solution_rdata[request_seam][47:0] : warp_vertex;

  // ==========================================================================
  // Completion
  // ==========================================================================

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      solve_done          <= 1'b0;
      prior_valid         <= '0;
      outlier_count_seam0 <= '0;
      outlier_count_seam1 <= '0;
    end else begin
      solve_done <= copy_last;
      if (copy_last) begin
        prior_valid[seam] <= 1'b1;
        if (seam) begin
          outlier_count_seam1 <= outlier_tally;
        end else begin
          outlier_count_seam0 <= outlier_tally;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (copy_last) begin
      solve_done_seam <= seam;
    end
  end

  assign ev_solve_done = solve_done;

endmodule

// ============================================================================
// mws_match_intake.sv    Match port, match lists and seam sequencing
// ============================================================================

module mws_match_intake (
  input  logic         clk,
  input  logic         rst_port,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         scan_en,

  input  logic         s_match_tvalid,
  output logic         s_match_tready,
  input  logic [63:0]  s_match_tdata,
  input  logic         s_match_tlast,
  input  logic [0:0]   s_match_tuser,

  input  logic         cfg_start,
  input  logic         cfg_drop_clear,

  input  logic         band_start,
  input  logic         band_skip,
  input  logic         band_done,
  input  logic         band_seam,

  output logic         solve_request,
  output logic         solve_seam,
  input  logic         solve_done,
  input  logic         solve_done_seam,

  input  logic         list_read,
  input  logic         list_write,
  input  logic         list_seam,
  input  logic [7:0]   list_index,
  input  logic [63:0]  list_wdata,
  output logic [63:0]  list_rdata,
  output logic [8:0]   list_count,

  output logic         running,
  output logic [1:0]   seam_state_ready,
  output logic         match_seam,
  output logic [8:0]   match_count_seam0,
  output logic [8:0]   match_count_seam1,
  output logic [15:0]  drop_count,
  output logic [15:0]  solve_cycles,
  output logic         ev_match_dropped,
  output logic         ev_protocol_error
);

  // ==========================================================================
  // Seam states
  // ==========================================================================

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_INTAKE  = 3'd1;
  localparam logic [2:0] STATE_SOLVING = 3'd2;
  localparam logic [2:0] STATE_READY   = 3'd3;
  localparam logic [2:0] STATE_WARPING = 3'd4;

  localparam logic [8:0]  LIST_LIMIT = 9'd256;
  localparam logic [15:0] COUNT_MAX  = 16'hFFFF;

  // ==========================================================================
  // Control inputs
  // ==========================================================================

  logic start_delayed;
  logic start_previous;
  logic clear_delayed;
  logic clear_previous;
  logic start_rise;
  logic clear_rise;

  // Both register pulses last two core cycles, so only their rising edges
  // are acted on.
  always_ff @(posedge clk) begin
    start_delayed  <= cfg_start;
    start_previous <= start_delayed;
    clear_delayed  <= cfg_drop_clear;
    clear_previous <= clear_delayed;
  end

  assign start_rise = start_delayed & ~start_previous;
  assign clear_rise = clear_delayed & ~clear_previous;

  // Events from the warp and the solver, taken one cycle late
  logic band_start_q;
  logic band_skip_q;
  logic band_done_q;
  logic band_seam_q;
  logic solve_done_q;
  logic solve_done_seam_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      band_start_q <= 1'b0;
      band_skip_q  <= 1'b0;
      band_done_q  <= 1'b0;
      solve_done_q <= 1'b0;
    end else begin
      band_start_q <= band_start;
      band_skip_q  <= band_skip;
      band_done_q  <= band_done;
      solve_done_q <= solve_done;
    end
  end

  always_ff @(posedge clk) begin
    band_seam_q       <= band_seam;
    solve_done_seam_q <= solve_done_seam;
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  logic [1:0] timing;
  logic       halt;
  logic       start_taken;
  logic       start_waiting;
  logic       running_next;

  // A band of the unexpected seam halts the block. A START after such a
  // halt waits until the solves requested before it have ended, so that
  // no late solve_done meets a list of the new run.
  assign halt         = band_skip_q;
  assign start_taken  = (start_rise & ~running) | start_waiting;
  assign running_next = ~rst & ~halt & (running | (start_taken & ~(|timing)));

  always_ff @(posedge clk) begin
    running <= running_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_waiting <= 1'b0;
    end else begin
      start_waiting <= start_taken & ~running_next;
    end
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic        accept;
  logic        beat_valid;
  logic        port_clk;
  logic [52:0] beat_fields;
  logic [10:0] beat_reserved;
  logic        beat_last;
  logic        beat_user;

  assign accept = s_match_tvalid & s_match_tready;

  // A beat taken while halted, or in the cycle of a halt, is discarded here.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept & running & ~halt;
    end
  end

  mws_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (s_match_tready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    beat_fields   <= s_match_tdata[52:0];
    beat_reserved <= s_match_tdata[63:53];
    beat_last     <= s_match_tlast;
    beat_user     <= s_match_tuser[0];
  end

  // ==========================================================================
  // Unit clock
  // ==========================================================================

  logic [2:0] seam_state [2];
  logic       unit_enable;
  logic       unit_clk;

  always_ff @(posedge clk) begin
    unit_enable <= rst | accept | beat_valid | cfg_drop_clear | clear_delayed
                 | band_start | band_skip | band_done | solve_done
                 | band_start_q | band_skip_q | band_done_q | solve_done_q
                 | (|timing);
  end

  mws_clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Beat processing
  // ==========================================================================

  logic       first_beat;
  logic [8:0] list_fill;
  logic [8:0] stored_count;
  logic       outside_band;
  logic       list_full;
  logic       drop;
  logic       store;
  logic       protocol_error;
  logic       list_end;

  // The seam of a beat in the port register is always IDLE or INTAKE,
  // because tready stays low after a tlast beat until the next seam opens.
  // A beat therefore never waits in the port register.
  assign first_beat     = seam_state[match_seam] == STATE_IDLE;
  assign list_fill      = first_beat ? 9'd0 : stored_count;
  assign outside_band   = beat_fields[20:17] == 4'hF;
  assign list_full      = list_fill == LIST_LIMIT;
  assign drop           = outside_band | list_full;
  assign store          = beat_valid & ~drop;
  assign protocol_error = (beat_user != match_seam) | (|beat_reserved);
  assign list_end       = beat_valid & beat_last;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stored_count <= '0;
    end else if (beat_valid) begin
      stored_count <= list_fill + {8'd0, ~drop};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      match_count_seam0 <= '0;
      match_count_seam1 <= '0;
    end else if (list_end) begin
      if (match_seam) begin
        match_count_seam1 <= list_fill + {8'd0, ~drop};
      end else begin
        match_count_seam0 <= list_fill + {8'd0, ~drop};
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst || halt) begin
      match_seam <= 1'b0;
    end else if (list_end) begin
      match_seam <= ~match_seam;
    end
  end

  // Drop count
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      drop_count <= '0;
    end else if (clear_rise) begin
      drop_count <= {15'd0, beat_valid & drop};
    end else if (beat_valid && drop && drop_count != COUNT_MAX) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Events and solve requests
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      ev_match_dropped  <= 1'b0;
      ev_protocol_error <= 1'b0;
      solve_request     <= 1'b0;
    end else begin
      ev_match_dropped  <= beat_valid & drop;
      ev_protocol_error <= beat_valid & protocol_error;
      solve_request     <= list_end;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (list_end) begin
      solve_seam <= match_seam;
    end
  end

  // ==========================================================================
  // Seam state machines
  // ==========================================================================

  logic       done_seam;
  logic [2:0] state_next [2];

  // band_done names the seam being warped. Where band_seam already points at
  // the next band, the other seam is the one that is WARPING.
  assign done_seam = (seam_state[band_seam_q] == STATE_WARPING) ? band_seam_q : ~band_seam_q;

  for (genvar seam = 0; seam < 2; seam++) begin : g_seam
    logic beat_here;
    logic start_here;
    logic done_here;
    logic solved_here;

    assign beat_here   = beat_valid & (match_seam == seam[0]);
    assign start_here  = band_start_q & (band_seam_q == seam[0]);
    assign done_here   = band_done_q & (done_seam == seam[0]);
    assign solved_here = solve_done_q & (solve_done_seam_q == seam[0]);

    always_comb begin
      state_next[seam] = seam_state[seam];
      case (seam_state[seam])
        STATE_IDLE: begin
          if (beat_here) begin
            state_next[seam] = beat_last ? STATE_SOLVING : STATE_INTAKE;
          end
        end
        STATE_INTAKE: begin
          if (beat_here && beat_last) begin
            state_next[seam] = STATE_SOLVING;
          end
        end
        STATE_SOLVING: begin
          if (solved_here) begin
            state_next[seam] = STATE_READY;
          end
        end
        STATE_READY: begin
          if (start_here) begin
            state_next[seam] = STATE_WARPING;
          end
        end
        STATE_WARPING: begin
          if (done_here) begin
            state_next[seam] = STATE_IDLE;
          end
        end
        default: begin
          state_next[seam] = STATE_IDLE;
        end
      endcase
    end

    // A halt abandons the list being taken, and a solve that ends later
    // leaves its seam IDLE
    always_ff @(posedge unit_clk) begin
      if (rst || halt) begin
        seam_state[seam] <= STATE_IDLE;
      end else begin
        seam_state[seam] <= state_next[seam];
      end
    end

    assign seam_state_ready[seam] = seam_state[seam] == STATE_READY;
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  logic match_seam_next;
  logic seam_open_next;

  assign match_seam_next = list_end ? ~match_seam : match_seam;
  assign seam_open_next  = (state_next[match_seam_next] == STATE_IDLE)
                         | (state_next[match_seam_next] == STATE_INTAKE);

  // tready falls for at least one cycle after a tlast beat, and stays low
  // while the next list's seam still holds a solution for the warp.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      s_match_tready <= 1'b0;
    end else if (!running_next) begin
      s_match_tready <= 1'b1;
    end else begin
      s_match_tready <= seam_open_next & ~(accept & s_match_tlast);
    end
  end

  // ==========================================================================
  // Solve time
  // ==========================================================================

  logic        timer_clk;
  logic [15:0] timer [2];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      timing <= '0;
    end else begin
      for (int seam = 0; seam < 2; seam++) begin
        if (list_end && match_seam == seam[0]) begin
          timing[seam] <= 1'b1;
        end else if (solve_done_q && solve_done_seam_q == seam[0]) begin
          timing[seam] <= 1'b0;
        end
      end
    end
  end

  mws_clock_gate u_gate_timer (
    .clk         (unit_clk),
    .enable      (list_end | (|timing)),
    .test_enable (scan_en),
    .gated_clk   (timer_clk)
  );

  // The count starts one edge after the tlast beat was taken at the port.
  always_ff @(posedge timer_clk) begin
    for (int seam = 0; seam < 2; seam++) begin
      if (list_end && match_seam == seam[0]) begin
        timer[seam] <= '0;
      end else if (timer[seam] != COUNT_MAX) begin
        timer[seam] <= timer[seam] + 16'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      solve_cycles <= '0;
    end else if (solve_done_q) begin
      solve_cycles <= timer[solve_done_seam_q];
    end
  end

  // ==========================================================================
  // Match lists
  // ==========================================================================

  logic        list_access;
  logic [63:0] list_word;
  logic [63:0] memory_rdata [2];
  logic        read_pending;
  logic        read_seam;
  logic        read_clk;

  assign list_access = list_read | list_write;
  assign list_word   = {11'd0, beat_fields};

  // The intake writes a seam's list only while it is IDLE or INTAKE and the
  // solver reads it only while it is SOLVING, so the two never meet.
  for (genvar seam = 0; seam < 2; seam++) begin : g_list
    logic        store_here;
    logic        access_here;
    logic [7:0]  address;
    logic [63:0] wdata;

    assign store_here  = store & (match_seam == seam[0]);
    assign access_here = list_access & (list_seam == seam[0]);
    assign address     = store_here ? list_fill[7:0] : list_index;
    assign wdata       = store_here ? list_word : list_wdata;

    mws_sram_256x64 u_list (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (store_here | access_here),
      .we        (store_here | list_write),
      .addr      (address),
      .wdata     (wdata),
      .rdata     (memory_rdata[seam])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= list_read;
    end
  end

  always_ff @(posedge clk) begin
    if (list_read) begin
      read_seam <= list_seam;
    end
  end

  mws_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    list_rdata <= memory_rdata[read_seam];
  end

  assign list_count = list_seam ? match_count_seam1 : match_count_seam0;

endmodule

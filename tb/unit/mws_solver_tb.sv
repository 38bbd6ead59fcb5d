// ============================================================================
// mws_solver_tb.sv    Unit testbench of the match intake and solver
// ============================================================================

`timescale 1ns / 1ps

module mws_solver_tb;

  // ==========================================================================
  // Clock, reset and settings
  // ==========================================================================

  localparam int MAX_BEATS  = 4096;
  localparam int MAX_SOLVES = 16;
  localparam int ROWS       = 61;

  logic        clk = 1'b0;
  logic        rst_port = 1'b1;
  logic        rst = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;

  logic [15:0] cfg_smooth;
  logic [15:0] cfg_prior;
  logic [15:0] cfg_threshold;
  logic        cfg_start = 1'b0;
  logic        cfg_drop_clear = 1'b0;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         s_match_tvalid = 1'b0;
  logic         s_match_tready;
  logic [63:0]  s_match_tdata = '0;
  logic         s_match_tlast = 1'b0;
  logic [0:0]   s_match_tuser = '0;

  logic         band_start = 1'b0;
  logic         band_skip = 1'b0;
  logic         band_done = 1'b0;
  logic         band_seam = 1'b0;

  logic         solve_request;
  logic         solve_seam;
  logic         solve_done;
  logic         solve_done_seam;

  logic         list_read;
  logic         list_write;
  logic         list_seam;
  logic [7:0]   list_index;
  logic [63:0]  list_wdata;
  logic [63:0]  list_rdata;
  logic [8:0]   list_count;

  logic         sol_read = 1'b0;
  logic         sol_seam = 1'b0;
  logic [5:0]   sol_row = '0;
  logic [239:0] sol_rdata;

  logic         running;
  logic [1:0]   seam_state_ready;
  logic         match_seam;
  logic [8:0]   match_count_seam0;
  logic [8:0]   match_count_seam1;
  logic [15:0]  drop_count;
  logic [15:0]  solve_cycles;
  logic         ev_match_dropped;
  logic         ev_protocol_error;

  logic         solver_busy;
  logic [1:0]   prior_valid;
  logic [8:0]   outlier_count_seam0;
  logic [8:0]   outlier_count_seam1;
  logic         ev_solve_done;

  mws_match_intake u_intake (
    .clk                 (clk),
    .rst_port            (rst_port),
    .rst                 (rst),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .s_match_tvalid      (s_match_tvalid),
    .s_match_tready      (s_match_tready),
    .s_match_tdata       (s_match_tdata),
    .s_match_tlast       (s_match_tlast),
    .s_match_tuser       (s_match_tuser),
    .cfg_start           (cfg_start),
    .cfg_drop_clear      (cfg_drop_clear),
    .band_start          (band_start),
    .band_skip           (band_skip),
    .band_done           (band_done),
    .band_seam           (band_seam),
    .solve_request       (solve_request),
    .solve_seam          (solve_seam),
    .solve_done          (solve_done),
    .solve_done_seam     (solve_done_seam),
    .list_read           (list_read),
    .list_write          (list_write),
    .list_seam           (list_seam),
    .list_index          (list_index),
    .list_wdata          (list_wdata),
    .list_rdata          (list_rdata),
    .list_count          (list_count),
    .running             (running),
    .seam_state_ready    (seam_state_ready),
    .match_seam          (match_seam),
    .match_count_seam0   (match_count_seam0),
    .match_count_seam1   (match_count_seam1),
    .drop_count          (drop_count),
    .solve_cycles        (solve_cycles),
    .ev_match_dropped    (ev_match_dropped),
    .ev_protocol_error   (ev_protocol_error)
  );

  mws_solver u_solver (
    .clk                 (clk),
    .rst_port            (rst_port),
    .rst                 (rst),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .cfg_smooth          (cfg_smooth),
    .cfg_prior           (cfg_prior),
    .cfg_threshold       (cfg_threshold),
    .solve_request       (solve_request),
    .solve_seam          (solve_seam),
    .solve_done          (solve_done),
    .solve_done_seam     (solve_done_seam),
    .list_read           (list_read),
    .list_write          (list_write),
    .list_seam           (list_seam),
    .list_index          (list_index),
    .list_wdata          (list_wdata),
    .list_rdata          (list_rdata),
    .list_count          (list_count),
    .sol_read            (sol_read),
    .sol_seam            (sol_seam),
    .sol_row             (sol_row),
    .sol_rdata           (sol_rdata),
    .solver_busy         (solver_busy),
    .prior_valid         (prior_valid),
    .outlier_count_seam0 (outlier_count_seam0),
    .outlier_count_seam1 (outlier_count_seam1),
    .ev_solve_done       (ev_solve_done)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  string        case_path;
  logic [67:0]  beats [MAX_BEATS];
  logic [15:0]  settings [3];
  logic [31:0]  counts [2*MAX_SOLVES];
  logic [239:0] grids [ROWS*MAX_SOLVES];
  int           drop_events;
  int           protocol_events;
  bit           last_taken;
  int           beat_total;
  int           solve_total;
  int           errors;
  int           pause_after_lists;
  int           cfg_change;
  int           throttle;
  int           skip_band;
  int           skip_busy;
  int           drop_clear;
  int           corrupt;
  int           reset_at;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "tests/cases/workload";
    end
    if (!$value$plusargs("pause_after_lists=%d", pause_after_lists)) begin
      pause_after_lists = 0;
    end
    if (!$value$plusargs("cfg_change=%d", cfg_change)) begin
      cfg_change = 0;
    end
    if (!$value$plusargs("throttle=%d", throttle)) begin
      throttle = 0;
    end
    if (!$value$plusargs("skip_band=%d", skip_band)) begin
      skip_band = -1;
    end
    if (!$value$plusargs("skip_busy=%d", skip_busy)) begin
      skip_busy = 0;
    end
    if (!$value$plusargs("drop_clear=%d", drop_clear)) begin
      drop_clear = 0;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    for (int index = 0; index < MAX_BEATS; index++) begin
      beats[index] = '1;
    end
    for (int index = 0; index < 2 * MAX_SOLVES; index++) begin
      counts[index] = '1;
    end
    $readmemh({case_path, "/matches.hex"}, beats);
    $readmemh({case_path, "/regs.hex"}, settings);
    $readmemh({case_path, "/counts.hex"}, counts);
    $readmemh({case_path, "/grids.hex"}, grids);
    beat_total = 0;
    while (beat_total < MAX_BEATS && beats[beat_total][67] == 1'b0) begin
      beat_total++;
    end
    solve_total = 0;
    while (solve_total < MAX_SOLVES && counts[2*solve_total] != '1) begin
      solve_total++;
    end
    cfg_smooth    = settings[0];
    cfg_prior     = settings[1];
    cfg_threshold = settings[2];
    errors        = 0;
    $display("case %s: %0d beats, %0d solves", case_path, beat_total, solve_total);
  end

  // ==========================================================================
  // Reset and start
  // ==========================================================================

  task automatic core_reset();
    rst_port <= 1'b1;
    repeat (1) @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst_port <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
  endtask

  task automatic start_block();
    cfg_start <= 1'b1;
    repeat (2) @(posedge clk);
    cfg_start <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // ==========================================================================
  // Match driver
  // ==========================================================================

  int  beat_index;
  int  lists_sent;
  bit  resume;
  int  expected_drops;
  int  list_fill;
  bit  clear_done;
  bit  restart_checks;

  initial begin
    beat_index     = 0;
    lists_sent     = 0;
    resume         = 1'b0;
    expected_drops = 0;
    list_fill      = 0;
    clear_done     = 1'b0;
    restart_checks = 1'b0;
    wait (solve_total > 0 || beat_total > 0);
    core_reset();
    // Beats offered while halted are taken at full rate and discarded.
    s_match_tvalid <= 1'b1;
    s_match_tdata  <= {11'h7FF, 9'd0, 12'd3900, 12'd0, 9'd0};
    s_match_tlast  <= 1'b1;
    repeat (3) begin
      @(posedge clk);
      if (!s_match_tready) begin
        $display("tready low while halted");
        errors++;
      end
    end
    s_match_tvalid <= 1'b0;
    s_match_tlast  <= 1'b0;
    repeat (2) @(posedge clk);
    if (drop_count != 16'd0 || match_count_seam0 != 9'd0 || protocol_events != 0) begin
      $display("halted beats were not discarded");
      errors++;
    end
    start_block();
    while (beat_index < beat_total) begin
      // A core reset in mid-list and mid-solve, after which the case is sent
      // again from its first beat and solved from a zero prior.
      if (beat_index == reset_at) begin
        reset_at = -1;
        core_reset();
        if (solver_busy || running || prior_valid != 2'b00 || seam_state_ready != 2'b00) begin
          $display("state left after a core reset");
          errors++;
        end
        start_block();
        beat_index      = 0;
        lists_sent      = 0;
        list_fill       = 0;
        expected_drops  = 0;
        drop_events     = 0;
        restart_checks  = 1'b1;
        continue;
      end
      if (pause_after_lists != 0 && lists_sent == pause_after_lists && !resume) begin
        @(posedge clk);
        continue;
      end
      if (throttle != 0 && ($urandom % 4) == 0) begin
        s_match_tvalid <= 1'b0;
        @(posedge clk);
        continue;
      end
      s_match_tvalid <= 1'b1;
      s_match_tdata  <= beats[beat_index][63:0];
      s_match_tuser  <= beats[beat_index][64];
      s_match_tlast  <= beats[beat_index][65];
      // The stored word does not keep the reserved bits or tuser, so the
      // results stay those of the case.
      if (corrupt != 0 && beat_index == 5) begin
        s_match_tuser <= ~beats[beat_index][64];
      end
      if (corrupt != 0 && beat_index == 9) begin
        s_match_tdata[60] <= 1'b1;
      end
      if (drop_clear != 0 && !clear_done
          && (beats[beat_index][20:17] == 4'hF || list_fill == 256)) begin
        // The clear reaches the count in the cycle that drops this beat.
        cfg_drop_clear <= 1'b1;
        clear_done     = 1'b1;
        expected_drops = 0;
      end
      @(posedge clk);
      while (!s_match_tready) @(posedge clk);
      if (beats[beat_index][20:17] == 4'hF || list_fill == 256) begin
        expected_drops++;
      end else begin
        list_fill++;
      end
      if (cfg_drop_clear) begin
        s_match_tvalid <= 1'b0;
        @(posedge clk);
        cfg_drop_clear <= 1'b0;
      end
      if (beats[beat_index][65]) begin
        lists_sent++;
        list_fill = 0;
      end
      beat_index++;
      s_match_tvalid <= 1'b0;
    end
    s_match_tvalid <= 1'b0;
  end

  // ==========================================================================
  // Solution check
  // ==========================================================================

  int solve_index;
  int worst_cycles;

  task automatic check_solution(input logic seam);
    logic [8:0] stored;
    logic [8:0] outliers;
    int         mismatches;
    mismatches = 0;
    for (int row = 0; row < ROWS; row++) begin
      sol_read <= 1'b1;
      sol_seam <= seam;
      sol_row  <= 6'(row);
      @(posedge clk);
      sol_read <= 1'b0;
      @(posedge clk);
      @(negedge clk);
      if (sol_rdata !== grids[ROWS*solve_index + row]) begin
        if (mismatches < 4) begin
          $display("solve %0d row %0d: got %h", solve_index, row, sol_rdata);
          $display("solve %0d row %0d: exp %h", solve_index, row, grids[ROWS*solve_index + row]);
        end
        mismatches++;
      end
      @(posedge clk);
    end
    stored   = seam ? match_count_seam1 : match_count_seam0;
    outliers = seam ? outlier_count_seam1 : outlier_count_seam0;
    if (32'(stored) !== counts[2*solve_index] || 32'(outliers) !== counts[2*solve_index + 1]) begin
      $display("solve %0d counts: got %0d %0d, exp %0d %0d", solve_index, stored, outliers,
               counts[2*solve_index], counts[2*solve_index + 1]);
      mismatches++;
    end
    $display("solve %0d seam %0d: %0d mismatches, %0d cycles", solve_index, seam, mismatches,
             solve_cycles);
    if (32'(solve_cycles) > 32'(worst_cycles)) begin
      worst_cycles = solve_cycles;
    end
    errors += mismatches;
    solve_index++;
  endtask

  // Events and port rules

  initial begin
    drop_events     = 0;
    protocol_events = 0;
    last_taken      = 1'b0;
  end

  always @(posedge clk) begin
    if (ev_match_dropped) begin
      drop_events++;
    end
    if (ev_protocol_error) begin
      protocol_events++;
    end
    if (last_taken && s_match_tready && running) begin
      $display("tready high in the cycle after a tlast beat");
      errors++;
    end
    last_taken = s_match_tvalid & s_match_tready & s_match_tlast & running;
  end

  // Bands are started as soon as their seam is READY, in seam order.
  logic expected_band;
  int   band_count;
  logic skipped_seam;
  bit   skip_watch;

  // A skipped seam must not show READY again until a later solve of it.
  always @(posedge clk) begin
    if (skip_watch && solve_done && solve_done_seam == skipped_seam && !skip_busy[0]) begin
      skip_watch <= 1'b0;
    end
    if (skip_watch && seam_state_ready[skipped_seam]) begin
      repeat (3) @(posedge clk);
      if (skip_watch && seam_state_ready[skipped_seam]) begin
        $display("skipped seam %0d is still READY", skipped_seam);
        errors++;
        skip_watch <= 1'b0;
      end
    end
  end

  initial begin
    band_count    = 0;
    skip_watch    = 1'b0;
    solve_index   = 0;
    worst_cycles  = 0;
    expected_band = 1'b0;
    wait (rst == 1'b0);
    while (solve_index < solve_total) begin
      @(posedge clk);
      if (restart_checks) begin
        restart_checks = 1'b0;
        solve_index    = 0;
        expected_band  = 1'b0;
        band_count     = 0;
      end
      if (solve_done) begin
        logic seam;
        seam = solve_done_seam;
        repeat (4) @(posedge clk);
        check_solution(seam);
        if (pause_after_lists != 0 && solve_index == pause_after_lists) begin
          core_reset();
          start_block();
          expected_band = 1'b0;
          resume        = 1'b1;
          continue;
        end
      end
      if (band_count == skip_band && (skip_busy == 0 || (solver_busy && list_seam == expected_band))) begin
        band_seam <= expected_band;
        band_skip <= 1'b1;
        @(posedge clk);
        band_skip     <= 1'b0;
        skipped_seam  = expected_band;
        skip_watch    = 1'b1;
        expected_band = ~expected_band;
        band_count++;
        continue;
      end
      if (seam_state_ready[expected_band] && band_count != skip_band) begin
        band_seam  <= expected_band;
        band_start <= 1'b1;
        @(posedge clk);
        band_start <= 1'b0;
        repeat (20) @(posedge clk);
        band_done <= 1'b1;
        @(posedge clk);
        band_done     <= 1'b0;
        expected_band = ~expected_band;
        band_count++;
      end
    end
    repeat (10) @(posedge clk);
    if (pause_after_lists == 0 && 32'(drop_count) != 32'(expected_drops)) begin
      $display("drop count %0d, expected %0d", drop_count, expected_drops);
      errors++;
    end
    if (drop_clear == 0 && pause_after_lists == 0 && drop_events != expected_drops) begin
      $display("%0d drop events, expected %0d", drop_events, expected_drops);
      errors++;
    end
    if (protocol_events != (corrupt != 0 ? 2 : 0)) begin
      $display("%0d protocol error events", protocol_events);
      errors++;
    end
    $display("FIGURE solve_cycles %0d", worst_cycles);
    if (errors == 0 && solve_index == solve_total) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Register changes during solves
  initial begin
    if (cfg_change != 0) begin
      wait (rst == 1'b0);
      @(posedge clk);
      wait (solver_busy);
      repeat (100) @(posedge clk);
      cfg_smooth = 16'h0800;
      wait (!solver_busy);
      wait (solver_busy);
      repeat (100) @(posedge clk);
      cfg_smooth = 16'h0100;
    end
  end

  // Watchdog
  initial begin
    #5000000;
    $display("watchdog: %0d of %0d solves", solve_index, solve_total);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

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

  localparam real DRIVE_DELAY_NS = 0.1;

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
  logic [47:0]  sol_rdata;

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
  // Input drive
  // ==========================================================================

  // The bench sets the drive_ copy of each input, and the input follows it
  // DRIVE_DELAY_NS after every rising edge, as a flop's output would. An
  // input that changed in the time step of an edge could reach an SRAM clock
  // gate's enable before the gated edge, and the simulator would lose the
  // access.
  logic        drive_rst_port = 1'b1;
  logic        drive_rst = 1'b1;
  logic [15:0] drive_cfg_smooth;
  logic [15:0] drive_cfg_prior;
  logic [15:0] drive_cfg_threshold;
  logic        drive_cfg_start = 1'b0;
  logic        drive_cfg_drop_clear = 1'b0;
  logic        drive_s_match_tvalid = 1'b0;
  logic [63:0] drive_s_match_tdata = '0;
  logic        drive_s_match_tlast = 1'b0;
  logic [0:0]  drive_s_match_tuser = '0;
  logic        drive_band_start = 1'b0;
  logic        drive_band_skip = 1'b0;
  logic        drive_band_done = 1'b0;
  logic        drive_band_seam = 1'b0;
  logic        drive_sol_read = 1'b0;
  logic        drive_sol_seam = 1'b0;
  logic [5:0]  drive_sol_row = '0;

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
  int           halt_list;
  int           halt_beat;
  int           list_total;
  int           list_start [5];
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
    if (!$value$plusargs("halt_list=%d", halt_list)) begin
      halt_list = 2;
    end
    if (!$value$plusargs("halt_beat=%d", halt_beat)) begin
      halt_beat = 0;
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
    list_total    = 0;
    list_start[0] = 0;
    for (int index = 0; index < beat_total; index++) begin
      if (beats[index][65] && list_total < 4) begin
        list_total++;
        list_start[list_total] = index + 1;
      end
    end

    // Halt runs cut list halt_list after halt_beat beats and halt there.
    // After START the driver sends frame 1's seam 0 list, then frame 1's
    // seam 1 list, or frame 0's where the cut fell in it. Seam 1 then has
    // no prior, so the frame 0 result still applies.
    if (skip_band >= 0) begin
      if (list_total != 4 || solve_total != 4 || halt_list < 1 || halt_list > 2
          || halt_beat >= list_start[halt_list + 1] - list_start[halt_list]) begin
        $display("a halt run needs two frames of two lists and a cut in list 1 or 2");
        errors++;
      end else begin
        solve_total = halt_list + 2;
      end
    end
    drive_cfg_smooth    = settings[0];
    drive_cfg_prior     = settings[1];
    drive_cfg_threshold = settings[2];
    errors              = 0;
    $display("case %s: %0d beats, %0d solves", case_path, beat_total, solve_total);
  end

  // ==========================================================================
  // Reset and start
  // ==========================================================================

  task automatic core_reset();
    drive_rst_port <= 1'b1;
    repeat (1) @(posedge clk);
    drive_rst <= 1'b1;
    repeat (4) @(posedge clk);
    drive_rst_port <= 1'b0;
    @(posedge clk);
    drive_rst <= 1'b0;
    repeat (3) @(posedge clk);
  endtask

  task automatic start_block();
    drive_cfg_start <= 1'b1;
    repeat (2) @(posedge clk);
    drive_cfg_start <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // ==========================================================================
  // Match driver
  // ==========================================================================

  int  beat_index;
  int  beat_end;
  int  lists_sent;
  int  ended_lists [$];
  bit  driver_paused;
  bit  restarted;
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
    driver_paused  = 1'b0;
    restarted      = 1'b0;
    wait (solve_total > 0 || beat_total > 0);
    beat_end = beat_total;
    core_reset();
    // Beats offered while halted are taken at full rate and discarded.
    drive_s_match_tvalid <= 1'b1;
    drive_s_match_tdata  <= {11'h7FF, 9'd0, 12'd3900, 12'd0, 9'd0};
    drive_s_match_tlast  <= 1'b1;
    repeat (3) begin
      @(posedge clk);
      if (!s_match_tready) begin
        $display("tready low while halted");
        errors++;
      end
    end
    drive_s_match_tvalid <= 1'b0;
    drive_s_match_tlast  <= 1'b0;
    repeat (2) @(posedge clk);
    if (drop_count != 16'd0 || match_count_seam0 != 9'd0 || protocol_events != 0) begin
      $display("halted beats were not discarded");
      errors++;
    end
    start_block();
    while (beat_index < beat_end) begin
      // The driver waits at the cut while the block is halted, and goes on
      // with frame 1 once it runs again.
      if (skip_band >= 0 && !restarted && beat_index == list_start[halt_list] + halt_beat) begin
        driver_paused = 1'b1;
        while (!restarted) @(posedge clk);
        beat_index = list_start[2];
        list_fill  = 0;
        continue;
      end
      // Frame 0 seam 1 list after frame 1 seam 0 list
      if (skip_band >= 0 && restarted && halt_list == 1 && beat_index == list_start[3]) begin
        beat_index = list_start[1];
        beat_end   = list_start[2];
        continue;
      end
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
        drive_s_match_tvalid <= 1'b0;
        @(posedge clk);
        continue;
      end
      drive_s_match_tvalid <= 1'b1;
      drive_s_match_tdata  <= beats[beat_index][63:0];
      drive_s_match_tuser  <= beats[beat_index][64];
      drive_s_match_tlast  <= beats[beat_index][65];
      // The stored word does not keep the reserved bits or tuser, so the
      // results stay those of the case.
      if (corrupt != 0 && beat_index == 5) begin
        drive_s_match_tuser <= ~beats[beat_index][64];
      end
      if (corrupt != 0 && beat_index == 9) begin
        drive_s_match_tdata[60] <= 1'b1;
      end
      if (drop_clear != 0 && !clear_done
          && (beats[beat_index][20:17] == 4'hF || list_fill == 256)) begin
        // The clear reaches the count in the cycle that drops this beat.
        drive_cfg_drop_clear <= 1'b1;
        clear_done           = 1'b1;
        expected_drops       = 0;
      end
      @(posedge clk);
      while (!s_match_tready) @(posedge clk);
      if (beats[beat_index][20:17] == 4'hF || list_fill == 256) begin
        expected_drops++;
      end else begin
        list_fill++;
      end
      if (cfg_drop_clear) begin
        drive_s_match_tvalid <= 1'b0;
        @(posedge clk);
        drive_cfg_drop_clear <= 1'b0;
      end
      if (beats[beat_index][65]) begin
        lists_sent++;
        list_fill = 0;
        for (int list = 0; list < list_total; list++) begin
          if (beat_index == list_start[list + 1] - 1) begin
            ended_lists.push_back(list);
          end
        end
      end
      beat_index++;
      drive_s_match_tvalid <= 1'b0;
    end
    drive_s_match_tvalid <= 1'b0;
  end

  // ==========================================================================
  // Solution check
  // ==========================================================================

  int solve_index;
  int worst_cycles;

  // Read port capture
  logic [239:0] read_rows [ROWS];
  int           vertices_seen [ROWS];
  logic [6:0]   read_history [7];

  // read_history[k] holds the valid bit and row of the read that the solver
  // took k edges ago. Vertex i of that row is on sol_rdata before the edge at
  // which k = 2 + i.
  initial begin
    for (int age = 0; age < 7; age++) begin
      read_history[age] = '0;
    end
  end

  always @(posedge clk) begin
    for (int age = 2; age <= 6; age++) begin
      if (read_history[age][6]) begin
        read_rows[read_history[age][5:0]][48*(age-2) +: 48] = sol_rdata;
        vertices_seen[read_history[age][5:0]]++;
      end
    end
    for (int age = 6; age > 1; age--) begin
      read_history[age] = read_history[age-1];
    end
    read_history[1] = {sol_read, sol_row};
  end

  task automatic check_solution(input logic seam, input logic [8:0] stored,
                                input logic [8:0] outliers);
    int mismatches;
    int entry;
    mismatches = 0;
    entry      = solve_index;
    // Halt runs solve the lists in the order in which they ended
    if (skip_band >= 0) begin
      if (solve_index >= ended_lists.size()) begin
        $display("solve of seam %0d for a list that never ended", seam);
        errors++;
        solve_index++;
        return;
      end
      entry = ended_lists[solve_index];
    end
    for (int row = 0; row < ROWS; row++) begin
      read_rows[row]     = 'x;
      vertices_seen[row] = 0;
    end

    // Rows are read at the fastest rate that the port allows, one every five
    // cycles, with a longer gap after every odd row.
    for (int row = 0; row < ROWS; row++) begin
      drive_sol_read <= 1'b1;
      drive_sol_seam <= seam;
      drive_sol_row  <= 6'(row);
      @(posedge clk);
      drive_sol_read <= 1'b0;
      repeat (4 + row % 2) @(posedge clk);
    end
    repeat (8) @(posedge clk);

    for (int row = 0; row < ROWS; row++) begin
      if (vertices_seen[row] != 5 || read_rows[row] !== grids[ROWS*entry + row]) begin
        if (mismatches < 4) begin
          $display("solve %0d row %0d: got %h (%0d vertices)", entry, row, read_rows[row],
                   vertices_seen[row]);
          $display("solve %0d row %0d: exp %h", entry, row, grids[ROWS*entry + row]);
        end
        mismatches++;
      end
    end
    if (32'(stored) !== counts[2*entry] || 32'(outliers) !== counts[2*entry + 1]) begin
      $display("solve %0d counts: got %0d %0d, exp %0d %0d", entry, stored, outliers,
               counts[2*entry], counts[2*entry + 1]);
      mismatches++;
    end
    $display("solve %0d seam %0d: %0d mismatches, %0d cycles", entry, seam, mismatches,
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

  // ==========================================================================
  // Halt
  // ==========================================================================

  // The bench stands in for the warp and sends band_skip. A solve that was
  // running or requested then still ends, but leaves its seam IDLE.
  localparam int HALT_LATENCY  = 4;
  localparam int START_LATENCY = 6;

  int          requests;
  int          dones;
  int          halt_age;
  int          start_age;
  int          idle_age;
  int          ended_at_halt;
  bit          halted;
  bit          start_written;
  bit          junk_offered;
  logic [15:0] drop_count_at_halt;
  logic [17:0] counts_at_halt;
  bit   [7:0]  reported;

  initial begin
    requests      = 0;
    dones         = 0;
    halt_age      = 0;
    start_age     = 0;
    idle_age      = 0;
    ended_at_halt = 0;
    halted        = 1'b0;
    start_written = 1'b0;
    junk_offered  = 1'b0;
    reported      = '0;
  end

  task automatic halt_error(input int check, input string message);
    if (!reported[check]) begin
      $display("halt check at %0t: %s", $time, message);
      errors++;
      reported[check] = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    if (solve_request) begin
      requests++;
    end
    if (solve_done) begin
      dones++;
    end
    if (halted) begin
      halt_age++;
      if (start_written) begin
        start_age++;
      end
      idle_age = (requests == dones) ? idle_age + 1 : 0;

      if (halt_age > HALT_LATENCY && !restarted) begin
        if (running && !start_written) begin
          halt_error(0, "RUNNING still high after band_skip");
        end
        if (!s_match_tready) begin
          halt_error(1, "s_match_tready low while halted");
        end
        if (match_seam !== 1'b0) begin
          halt_error(2, "MATCH_SEAM not returned to seam 0");
        end
        if (solve_request) begin
          halt_error(3, "a list ended while halted");
        end
        if (ev_match_dropped || ev_protocol_error || drop_count != drop_count_at_halt
            || {match_count_seam1, match_count_seam0} != counts_at_halt) begin
          halt_error(4, "a beat offered while halted was used");
        end
      end

      // Solves of lists from before the halt leave their seams IDLE
      if (halt_age > HALT_LATENCY && dones <= ended_at_halt && seam_state_ready != 2'b00) begin
        halt_error(5, $sformatf("SOLUTION_READY %b after the halt", seam_state_ready));
      end

      if (start_written && !restarted) begin
        if (running && requests != dones) begin
          halt_error(6, "RUNNING rose while a solve from before the halt was outstanding");
        end
        if (!running && start_age > START_LATENCY && idle_age > START_LATENCY) begin
          halt_error(7, "RUNNING did not rise after START once no solve was outstanding");
        end
      end
    end
  end

  // Beats that would each show if used
  task automatic offer_junk_beats();
    for (int beat = 0; beat < 3; beat++) begin
      drive_s_match_tvalid <= 1'b1;
      drive_s_match_tdata  <= {11'h000, 8'd40, 12'd0, 12'd0, 12'(3900 - 3000 * (beat % 2)), 9'd7};
      drive_s_match_tuser  <= 1'(beat == 1);
      drive_s_match_tlast  <= beat == 2;
      @(posedge clk);
      while (!s_match_tready) @(posedge clk);
    end
    drive_s_match_tvalid <= 1'b0;
    drive_s_match_tlast  <= 1'b0;
    junk_offered = 1'b1;
  endtask

  // START after the halt, and beats offered before and after it
  initial begin
    wait (halted);
    repeat (HALT_LATENCY + 2) @(posedge clk);
    offer_junk_beats();
    repeat (10) @(posedge clk);
    $display("halt: START at %0t with %0d solves outstanding", $time, requests - dones);
    drive_cfg_start <= 1'b1;
    start_written = 1'b1;
    repeat (2) @(posedge clk);
    drive_cfg_start <= 1'b0;
    if (skip_busy != 0) begin
      if (requests == dones) begin
        $display("no solve outstanding at START in a skip_busy run");
        errors++;
      end
      offer_junk_beats();
    end
    while (!running) @(posedge clk);
    $display("halt: RUNNING rose at %0t", $time);
    repeat (2) @(posedge clk);
    restarted = 1'b1;
  end

  // ==========================================================================
  // Bands and solutions
  // ==========================================================================

  // Bands are started as soon as their seam is READY, in seam order.
  logic expected_band;
  int   band_count;

  initial begin
    band_count    = 0;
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
      // The counts are taken with solve_done, because the next list of the
      // seam can end while its rows are being read.
      if (solve_done) begin
        logic       seam;
        logic [8:0] stored;
        logic [8:0] outliers;
        seam     = solve_done_seam;
        stored   = seam ? match_count_seam1 : match_count_seam0;
        outliers = seam ? outlier_count_seam1 : outlier_count_seam0;
        repeat (4) @(posedge clk);
        if (skip_band >= 0 && !prior_valid[seam]) begin
          $display("PRIOR_VALID not set for seam %0d after its solve", seam);
          errors++;
        end
        check_solution(seam, stored, outliers);
        if (pause_after_lists != 0 && solve_index == pause_after_lists) begin
          core_reset();
          start_block();
          expected_band = 1'b0;
          resume        = 1'b1;
          continue;
        end
      end
      // The halt comes once the driver waits at its cut, with a solve
      // outstanding for skip_busy and otherwise with the expected seam READY.
      if (band_count == skip_band && driver_paused && !halted
          && (skip_busy != 0 ? (solver_busy && requests == ended_lists.size() && requests > dones)
                             : seam_state_ready[expected_band])) begin
        drive_band_seam    <= expected_band;
        drive_band_skip    <= 1'b1;
        ended_at_halt      = ended_lists.size();
        drop_count_at_halt = drop_count;
        counts_at_halt     = {match_count_seam1, match_count_seam0};
        @(posedge clk);
        drive_band_skip <= 1'b0;
        halted          = 1'b1;
        expected_band   = 1'b0;
        band_count++;
        continue;
      end
      if (seam_state_ready[expected_band] && band_count != skip_band && !(halted && !restarted)) begin
        drive_band_seam  <= expected_band;
        drive_band_start <= 1'b1;
        @(posedge clk);
        drive_band_start <= 1'b0;
        repeat (20) @(posedge clk);
        drive_band_done <= 1'b1;
        @(posedge clk);
        drive_band_done <= 1'b0;
        expected_band   = ~expected_band;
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
    if (skip_band >= 0 && !(restarted && junk_offered)) begin
      $display("the halt run did not restart");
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
      drive_cfg_smooth = 16'h0800;
      wait (!solver_busy);
      wait (solver_busy);
      repeat (100) @(posedge clk);
      drive_cfg_smooth = 16'h0100;
    end
  end

  // Watchdog
  initial begin
    #5000000;
    $display("watchdog: %0d of %0d solves", solve_index, solve_total);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Input launch
  // ==========================================================================

  // This process stands last, so that the processes above keep the random
  // seeds that their order gives them.
  always @(posedge clk) begin
    #(DRIVE_DELAY_NS);
    rst_port       = drive_rst_port;
    rst            = drive_rst;
    cfg_smooth     = drive_cfg_smooth;
    cfg_prior      = drive_cfg_prior;
    cfg_threshold  = drive_cfg_threshold;
    cfg_start      = drive_cfg_start;
    cfg_drop_clear = drive_cfg_drop_clear;
    s_match_tvalid = drive_s_match_tvalid;
    s_match_tdata  = drive_s_match_tdata;
    s_match_tlast  = drive_s_match_tlast;
    s_match_tuser  = drive_s_match_tuser;
    band_start     = drive_band_start;
    band_skip      = drive_band_skip;
    band_done      = drive_band_done;
    band_seam      = drive_band_seam;
    sol_read       = drive_sol_read;
    sol_seam       = drive_sol_seam;
    sol_row        = drive_sol_row;
  end

endmodule

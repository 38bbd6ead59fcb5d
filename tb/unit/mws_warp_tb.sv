// ============================================================================
// mws_warp_tb.sv    Unit testbench of the warp path
// ============================================================================

`timescale 1ns / 1ps

module mws_warp_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD_NS = 0.7407;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int  ROWS           = 3840;
  localparam int  BEATS_PER_ROW  = 128;
  localparam int  BAND_BEATS     = ROWS * BEATS_PER_ROW;

  // grid: 0 constant, 1 random, 2 alternating range ends, 3 exact halves
  int grid_mode;
  // input and output valid ratio in percent
  int input_rate;
  int output_rate;
  // output rows checked in each band before the run ends
  int check_rows;
  // bands in order, as seams, of view A and of view B
  int band_count;
  int band_seam_list [4];
  int band_seam_b_list [4];
  // +skip sends band skip_band with the seam of the band before it, which
  // halts the block. Each later band that shows seam 1 on either view is
  // the first band after a restart and halts the block again, and the
  // first seam 0 band after the last restart is warped. With +lost_b only
  // view B shows the wrong seam, and view B starts that band VIEW_B_DELAY
  // cycles after the output of the band before has ended.
  bit skip_run;
  bit view_b_lost;
  int skip_band;
  int restart_band;
  int halts_expected;
  // cycle at which each seam's solution becomes ready
  int ready_cycle [2];
  int seed;
  // cycle of a core reset in mid-band, and whether protocol errors are sent
  int reset_cycle;
  int send_errors;

  initial begin
    grid_mode   = 1;
    input_rate  = 100;
    output_rate = 100;
    check_rows  = ROWS;
    band_count  = 1;
    seed        = 1;
    band_seam_list = '{0, 1, 0, 1};
    ready_cycle    = '{0, 0};
    void'($value$plusargs("grid=%d", grid_mode));
    void'($value$plusargs("input_rate=%d", input_rate));
    void'($value$plusargs("output_rate=%d", output_rate));
    void'($value$plusargs("rows=%d", check_rows));
    void'($value$plusargs("bands=%d", band_count));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready0=%d", ready_cycle[0]));
    void'($value$plusargs("ready1=%d", ready_cycle[1]));
    reset_cycle = 0;
    void'($value$plusargs("reset=%d", reset_cycle));
    send_errors = $test$plusargs("errors");
    view_b_lost = $test$plusargs("lost_b");
    skip_run    = $test$plusargs("skip") || view_b_lost;
    skip_band   = 1;
    void'($value$plusargs("skip_band=%d", skip_band));
    if (skip_run && !view_b_lost) begin
      band_seam_list = (skip_band == 2) ? '{0, 1, 1, 0} : '{0, 0, 1, 0};
    end
    band_seam_b_list = band_seam_list;
    if (view_b_lost) begin
      band_seam_b_list[skip_band] = 1 - band_seam_list[skip_band];
    end
    restart_band = skip_band + 1;
    while (restart_band < 3
           && (band_seam_list[restart_band] != 0 || band_seam_b_list[restart_band] != 0)) begin
      restart_band++;
    end
    halts_expected = restart_band - skip_band;
    void'($urandom(seed));
  end

  // ==========================================================================
  // Clock, reset and units
  // ==========================================================================

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_port;
  logic rst;
  logic running = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  mws_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_port  (rst_port),
    .rst       (rst)
  );

  logic         s_pix_a_tvalid = 1'b0;
  logic         s_pix_a_tready;
  logic [127:0] s_pix_a_tdata = '0;
  logic         s_pix_a_tlast = 1'b0;
  logic [1:0]   s_pix_a_tuser = '0;
  logic         s_pix_b_tvalid = 1'b0;
  logic         s_pix_b_tready;
  logic [127:0] s_pix_b_tdata = '0;
  logic         s_pix_b_tlast = 1'b0;
  logic [1:0]   s_pix_b_tuser = '0;
  logic         m_pix_tvalid;
  logic         m_pix_tready = 1'b0;
  logic [127:0] m_pix_tdata;
  logic         m_pix_tlast;
  logic [1:0]   m_pix_tuser;

  logic [1:0]   seam_state_ready = '0;
  logic         band_start;
  logic         band_skip;
  logic         band_done;
  logic         band_seam;
  logic         band_active;
  logic         band_expected;
  logic         sol_read;
  logic         sol_seam;
  logic [5:0]   sol_row;
  logic [47:0]  sol_rdata;

  logic          band_arrived_a;
  logic          band_seam_a;
  logic          row_ready_a;
  logic          protocol_error_a;
  logic          band_arrived_b;
  logic          band_seam_b;
  logic          row_ready_b;
  logic          protocol_error_b;
  logic          fetch_step;
  logic          fetch_valid;
  logic [6:0]    fetch_word;
  logic [2:0]    fetch_enable_a;
  logic [5:0]    fetch_quad_a;
  logic [2:0]    fetch_enable_b;
  logic [5:0]    fetch_quad_b;
  logic [575:0]  filtered_row_a;
  logic [575:0]  filtered_row_b;
  logic          sample_valid;
  logic [67:0]   sample_position_a;
  logic [67:0]   sample_position_b;
  logic [6:0]    beat_index;
  logic          beat_first;
  logic          beat_band_end;
  logic          beat_seam;
  logic          pixel_valid_a;
  logic [119:0]  pixel_a;
  logic          pixel_valid_b;
  logic [119:0]  pixel_b;
  logic          credit;
  logic          band_sent;
  logic          ev_band_done;
  logic          ev_band_skipped;
  logic          ev_protocol_error;

  mws_line_buffer u_line_buffer_a (
    .core_clk        (core_clk),
    .rst_port        (rst_port),
    .rst             (rst),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .s_pix_tvalid    (s_pix_a_tvalid),
    .s_pix_tready    (s_pix_a_tready),
    .s_pix_tdata     (s_pix_a_tdata),
    .s_pix_tlast     (s_pix_a_tlast),
    .s_pix_tuser     (s_pix_a_tuser),
    .running         (running),
    .band_arrived    (band_arrived_a),
    .band_seam       (band_seam_a),
    .row_ready       (row_ready_a),
    .protocol_error  (protocol_error_a),
    .fetch_step      (fetch_step),
    .fetch_valid     (fetch_valid),
    .fetch_word      (fetch_word),
    .fetch_enable    (fetch_enable_a),
    .fetch_quad      (fetch_quad_a),
    .sample_valid    (sample_valid),
    .sample_position (sample_position_a),
    .filtered_row    (filtered_row_a)
  );

  mws_line_buffer u_line_buffer_b (
    .core_clk        (core_clk),
    .rst_port        (rst_port),
    .rst             (rst),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .s_pix_tvalid    (s_pix_b_tvalid),
    .s_pix_tready    (s_pix_b_tready),
    .s_pix_tdata     (s_pix_b_tdata),
    .s_pix_tlast     (s_pix_b_tlast),
    .s_pix_tuser     (s_pix_b_tuser),
    .running         (running),
    .band_arrived    (band_arrived_b),
    .band_seam       (band_seam_b),
    .row_ready       (row_ready_b),
    .protocol_error  (protocol_error_b),
    .fetch_step      (fetch_step),
    .fetch_valid     (fetch_valid),
    .fetch_word      (fetch_word),
    .fetch_enable    (fetch_enable_b),
    .fetch_quad      (fetch_quad_b),
    .sample_valid    (sample_valid),
    .sample_position (sample_position_b),
    .filtered_row    (filtered_row_b)
  );

  mws_warp_addr u_warp_addr (
    .core_clk          (core_clk),
    .rst_port          (rst_port),
    .rst               (rst),
    .scan_en           (scan_en),
    .running           (running),
    .seam_state_ready  (seam_state_ready),
    .band_start        (band_start),
    .band_skip         (band_skip),
    .band_done         (band_done),
    .band_seam         (band_seam),
    .band_active       (band_active),
    .band_expected     (band_expected),
    .sol_read          (sol_read),
    .sol_seam          (sol_seam),
    .sol_row           (sol_row),
    .sol_rdata         (sol_rdata),
    .band_arrived_a    (band_arrived_a),
    .band_seam_a       (band_seam_a),
    .row_ready_a       (row_ready_a),
    .protocol_error_a  (protocol_error_a),
    .band_arrived_b    (band_arrived_b),
    .band_seam_b       (band_seam_b),
    .row_ready_b       (row_ready_b),
    .protocol_error_b  (protocol_error_b),
    .fetch_step        (fetch_step),
    .fetch_valid       (fetch_valid),
    .fetch_word        (fetch_word),
    .fetch_enable_a    (fetch_enable_a),
    .fetch_quad_a      (fetch_quad_a),
    .fetch_enable_b    (fetch_enable_b),
    .fetch_quad_b      (fetch_quad_b),
    .sample_valid      (sample_valid),
    .sample_position_a (sample_position_a),
    .sample_position_b (sample_position_b),
    .beat_index        (beat_index),
    .beat_first        (beat_first),
    .beat_band_end     (beat_band_end),
    .beat_seam         (beat_seam),
    .credit            (credit),
    .band_sent         (band_sent),
    .ev_band_done      (ev_band_done),
    .ev_band_skipped   (ev_band_skipped),
    .ev_protocol_error (ev_protocol_error)
  );

  mws_sampler u_sampler_a (
    .core_clk        (core_clk),
    .rst_port        (rst_port),
    .rst             (rst),
    .scan_en         (scan_en),
    .filtered_row    (filtered_row_a),
    .sample_valid    (sample_valid),
    .sample_position (sample_position_a),
    .pixel_valid     (pixel_valid_a),
    .pixel           (pixel_a)
  );

  mws_sampler u_sampler_b (
    .core_clk        (core_clk),
    .rst_port        (rst_port),
    .rst             (rst),
    .scan_en         (scan_en),
    .filtered_row    (filtered_row_b),
    .sample_valid    (sample_valid),
    .sample_position (sample_position_b),
    .pixel_valid     (pixel_valid_b),
    .pixel           (pixel_b)
  );

  mws_blend u_blend (
    .core_clk      (core_clk),
    .rst_port      (rst_port),
    .rst           (rst),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .beat_index    (beat_index),
    .beat_first    (beat_first),
    .beat_band_end (beat_band_end),
    .beat_seam     (beat_seam),
    .pixel_valid_a (pixel_valid_a),
    .pixel_a       (pixel_a),
    .pixel_valid_b (pixel_valid_b),
    .pixel_b       (pixel_b),
    .credit        (credit),
    .band_sent     (band_sent),
    .m_pix_tvalid  (m_pix_tvalid),
    .m_pix_tready  (m_pix_tready),
    .m_pix_tdata   (m_pix_tdata),
    .m_pix_tlast   (m_pix_tlast),
    .m_pix_tuser   (m_pix_tuser)
  );

  // ==========================================================================
  // Input drive
  // ==========================================================================

  // The bench sets the drive_ copy of each input, and the input follows it
  // DRIVE_DELAY_NS after every rising edge, as a flop's output would. An
  // input that changed in the time step of an edge could reach a clock
  // gate's enable before the gated edge, and the simulator would lose the
  // transfer. core_rst_n is driven directly, between edges.
  logic         drive_running = 1'b0;
  logic         drive_s_pix_a_tvalid = 1'b0;
  logic [127:0] drive_s_pix_a_tdata = '0;
  logic         drive_s_pix_a_tlast = 1'b0;
  logic [1:0]   drive_s_pix_a_tuser = '0;
  logic         drive_s_pix_b_tvalid = 1'b0;
  logic [127:0] drive_s_pix_b_tdata = '0;
  logic         drive_s_pix_b_tlast = 1'b0;
  logic [1:0]   drive_s_pix_b_tuser = '0;
  logic         drive_m_pix_tready = 1'b0;
  logic [1:0]   drive_seam_state_ready = '0;
  logic [47:0]  drive_sol_rdata;

  // ==========================================================================
  // Reference formulas
  // ==========================================================================

  function automatic int grid_value(int seam, int column, int row, int component);
    int unsigned hash;
    case (grid_mode)
      0: begin
        return (seam == 0) ? ((component == 0) ? 85197 : -176947)
                           : ((component == 0) ? -300000 : 250001);
      end
      2: begin
        return (((column + row + component + seam) % 2) == 0) ? 524032 : -524288;
      end
      3: begin
        // Odd multiples of 1/64 pixel put Q + 2^23 on multiples of 2^24
        return 1024 * (2 * ((column + 3 * row + component + seam) % 7) - 5);
      end
      default: begin
        hash = (column + 5 * row + 311 * component + 977 * seam + 13 * seed) * 2654435761;
        hash = hash ^ (hash >> 13);
        hash = hash * 40503;
        return int'(hash % 1048321) - 524288;
      end
    endcase
  endfunction

  function automatic longint displacement_sum(int seam, int component, int x, int y);
    int     cx;
    int     fx;
    int     cy;
    int     fy;
    longint sum;
    cx  = x >> 7;
    fx  = x & 127;
    cy  = y >> 6;
    fy  = y & 63;
    sum = longint'((128 - fx) * (64 - fy)) * grid_value(seam, cx, cy, component)
        + longint'(fx * (64 - fy)) * grid_value(seam, cx + 1, cy, component)
        + longint'((128 - fx) * fy) * grid_value(seam, cx, cy + 1, component)
        + longint'(fx * fy) * grid_value(seam, cx + 1, cy + 1, component);
    return sum;
  endfunction

  function automatic int half_displacement(longint sum, int view);
    longint half;
    half = (view == 0) ? ((sum + 64'sd8388608) >>> 24) : ((64'sd8388608 - sum) >>> 24);
    if (half > 255) begin
      half = 255;
    end
    if (half < -256) begin
      half = -256;
    end
    return int'(half);
  endfunction

  function automatic int unsigned pixel_word(int frame, int seam, int view, int x, int y);
    int unsigned base;
    int unsigned k;
    int unsigned h;
    int unsigned luma;
    int unsigned blue;
    int unsigned red;
    int unsigned ux;
    int unsigned uy;
    ux   = x;
    uy   = y;
    base = 101 * (4 * frame + 2 * seam + view);
    k    = ux + 512 * uy;
    h    = (k * 32'd2654435761) >> 24;
    luma = ((5 * ux + 3 * uy + base) ^ (h & 31)) & 1023;
    blue = (2 * ux + 512 + 37 * base - uy) & 1023;
    red  = (((k ^ (k >> 7)) * 40503) >> 16) & 1023;
    return luma + 1024 * blue + 1048576 * red;
  endfunction

  function automatic int unsigned band_pixel(int frame, int seam, int view, int x, int y);
    int cx;
    int cy;
    cx = (x < 0) ? 0 : ((x > 511) ? 511 : x);
    cy = (y < 0) ? 0 : ((y > ROWS - 1) ? ROWS - 1 : y);
    return pixel_word(frame, seam, view, cx, cy);
  endfunction

  function automatic int unsigned sample_view(int frame, int seam, int view, int x, int y);
    int          hx;
    int          hy;
    int          sx;
    int          sy;
    int          ix;
    int          iy;
    int          ax;
    int          ay;
    int unsigned tap [4];
    int unsigned result;
    int unsigned value;
    hx = half_displacement(displacement_sum(seam, 0, x, y), view);
    hy = half_displacement(displacement_sum(seam, 1, x, y), view);
    sx = 64 * x + hx;
    sy = 64 * y + hy;
    ix = sx >>> 6;
    iy = sy >>> 6;
    ax = sx & 63;
    ay = sy & 63;
    tap[0] = band_pixel(frame, seam, view, ix, iy);
    tap[1] = band_pixel(frame, seam, view, ix + 1, iy);
    tap[2] = band_pixel(frame, seam, view, ix, iy + 1);
    tap[3] = band_pixel(frame, seam, view, ix + 1, iy + 1);
    result = 0;
    for (int channel = 0; channel < 3; channel++) begin
      value = ((64 - ax) * (64 - ay) * ((tap[0] >> (10 * channel)) & 1023)
             + ax * (64 - ay) * ((tap[1] >> (10 * channel)) & 1023)
             + (64 - ax) * ay * ((tap[2] >> (10 * channel)) & 1023)
             + ax * ay * ((tap[3] >> (10 * channel)) & 1023) + 2048) >> 12;
      result = result | (value << (10 * channel));
    end
    return result;
  endfunction

  function automatic int unsigned output_pixel(int frame, int seam, int x, int y);
    int unsigned view_a;
    int unsigned view_b;
    int unsigned weight;
    int unsigned result;
    int unsigned value;
    view_a = sample_view(frame, seam, 0, x, y);
    view_b = sample_view(frame, seam, 1, x, y);
    weight = 2 * x + 1;
    result = 0;
    for (int channel = 0; channel < 3; channel++) begin
      value = ((1024 - weight) * ((view_a >> (10 * channel)) & 1023)
             + weight * ((view_b >> (10 * channel)) & 1023) + 512) >> 10;
      result = result | (value << (10 * channel));
    end
    return result;
  endfunction

  // ==========================================================================
  // Solver and match intake stand-ins
  // ==========================================================================

  int cycle = 0;

  // The solver sends vertex i of a row 2 + i cycles after sol_read and holds
  // one row at a time. A read less than five cycles after the previous one
  // is counted as an error.
  int         read_age = 6;
  int         read_gap_errors = 0;
  logic       read_seam;
  logic [5:0] read_row;

  always @(posedge core_clk) begin
    if (read_age >= 1 && read_age <= 5) begin
      for (int component = 0; component < 2; component++) begin
        drive_sol_rdata[24*component +: 24] <= 24'(grid_value(read_seam, read_age - 1, read_row, component));
      end
    end else begin
      drive_sol_rdata <= 48'({$urandom, $urandom});
    end

    if (sol_read && read_age < 5) begin
      read_gap_errors <= read_gap_errors + 1;
      $display("sol_read %0d cycles after the last one at cycle %0d", read_age, cycle);
    end

    if (rst) begin
      read_age = 6;
    end else if (sol_read) begin
      read_age  = 1;
      read_seam = sol_seam;
      read_row  = sol_row;
    end else if (read_age < 6) begin
      read_age = read_age + 1;
    end
  end

  int seam_warping [2] = '{0, 0};
  int skipped = 0;
  int skip_events = 0;
  int started = 0;
  int done_events = 0;
  int protocol_events = 0;
  bit skip_seen = 1'b0;
  bit halted = 1'b0;
  bit restarted = 1'b0;
  bit restart_started = 1'b0;
  int restarts = 0;
  int restart_beats [2] = '{0, 0};

  // band_skip returns both seams to IDLE, and they stay there while halted
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      seam_warping           <= '{0, 0};
      drive_seam_state_ready <= '0;
    end
    for (int seam = 0; seam < 2; seam++) begin
      if (running && restarts == skipped && cycle >= ready_cycle[seam]
          && !seam_warping[seam]) begin
        drive_seam_state_ready[seam] <= 1'b1;
      end
    end
    if (band_start) begin
      drive_seam_state_ready[band_seam] <= 1'b0;
      seam_warping[band_seam] <= 1;
      started <= started + 1;
    end
    if (band_skip) begin
      drive_seam_state_ready <= '0;
      skipped   <= skipped + 1;
      skip_seen <= 1'b1;
    end
    if (!running) begin
      drive_seam_state_ready <= '0;
    end
    if (ev_band_skipped) begin
      skip_events <= skip_events + 1;
    end
    if (band_done) begin
      seam_warping[band_seam] <= 0;
    end
    if (ev_band_done) begin
      done_events <= done_events + 1;
    end
    if (ev_protocol_error) begin
      protocol_events <= protocol_events + 1;
    end
  end

  // running falls a few cycles after band_skip, as the match intake lets it
  // fall, and rises again at a later START.
  localparam int HALT_DELAY  = 3;
  localparam int HALT_CYCLES = 2000;
  localparam int HALT_SETTLE = 8;
  localparam int CUT_BEATS   = 300;

  int       halt_age = 0;
  bit [5:0] reported = '0;
  int       halt_errors = 0;

  task automatic halt_error(input int check, input string message);
    if (!reported[check]) begin
      $display("halt check at cycle %0d: %s", cycle, message);
      reported[check] = 1'b1;
    end
    halt_errors++;
  endtask

  initial begin
    @(posedge core_clk);
    if (skip_run && reset_cycle == 0) begin
      for (int halt = 0; halt < halts_expected; halt++) begin
        while (band_skip !== 1'b1) @(posedge core_clk);
        repeat (HALT_DELAY) @(posedge core_clk);
        drive_running <= 1'b0;
        halted = 1'b1;
        $display("halt: running falls at cycle %0d", cycle);
        repeat (HALT_CYCLES) @(posedge core_clk);
        drive_running <= 1'b1;
        restart_beats = '{0, 0};
        restarts++;
        restarted = 1'b1;
        $display("halt: running rises at cycle %0d", cycle);
      end
    end
  end

  always @(posedge core_clk) begin
    if (skip_seen && !restart_started) begin
      if (band_expected !== 1'b0) begin
        halt_error(0, "band_expected is not seam 0 after band_skip");
      end
      if (band_start && !(restarts == halts_expected && running)) begin
        halt_error(1, "a band started between the first band_skip and the last restart");
      end
      if (band_start && restarts == halts_expected && running) begin
        restart_started = 1'b1;
      end
    end
    if (band_skip && (!skip_run || reset_cycle != 0 || skipped >= halts_expected)) begin
      halt_error(2, "band_skip without a band of the unexpected seam");
    end
    if (band_skip && skipped > restarts) begin
      halt_error(5, "band_skip again before the restart");
    end
    if (halted && !running) begin
      halt_age++;
      if (halt_age > HALT_SETTLE) begin
        if (s_pix_a_tready !== 1'b1 || s_pix_b_tready !== 1'b1) begin
          halt_error(3, "pixel input ready low while halted");
        end
        if (band_arrived_a || band_arrived_b) begin
          halt_error(4, "a band is still held in the rings while halted");
        end
      end
    end else begin
      halt_age = 0;
    end
  end

  // ==========================================================================
  // Pixel sources
  // ==========================================================================

  int source_band [2] = '{0, 0};
  int source_beat [2] = '{0, 0};

  // Band skip_band + n halts the block for the (n + 1)th time. It goes on
  // through that halt and for CUT_BEATS beats after the restart that ends
  // it, and those beats must be discarded.
  function automatic bit band_cut(int view);
    if (source_band[view] < skip_band || source_band[view] >= restart_band) begin
      return 1'b0;
    end
    return restarts > source_band[view] - skip_band && restart_beats[view] >= CUT_BEATS;
  endfunction

  function automatic logic [131:0] source_word(int view);
    int           seam;
    int           row;
    int           beat;
    logic [127:0] data;
    seam = (view == 0) ? band_seam_list[source_band[view]] : band_seam_b_list[source_band[view]];
    row  = source_beat[view] / BEATS_PER_ROW;
    beat = source_beat[view] % BEATS_PER_ROW;
    data = '0;
    for (int k = 0; k < 4; k++) begin
      data[30*k +: 30] = 30'(pixel_word(source_band[view], seam, view, 4 * beat + k, row));
    end
    if (send_errors && source_band[view] == 0) begin
      if (view == 0 && source_beat[view] == 1000) begin
        return {1'b1, 1'(seam), 1'b0, 1'b1, data};
      end
      if (view == 1 && source_beat[view] == 2000) begin
        data[127:120] = 8'h5a;
      end
      if (view == 0 && source_beat[view] == 3000) begin
        return {1'b1, 1'(seam), 1'b1, 1'b0, data};
      end
    end
    return {1'b1, 1'(seam), source_beat[view] == 0, beat == BEATS_PER_ROW - 1, data};
  endfunction

  int tready_low_a = 0;
  int tready_low_b = 0;
  logic sources_on = 1'b0;

  // View B holds back the band that shows the wrong seam until the warp has
  // sent the band before it, so that view A's band, of the expected seam,
  // is seen alone first
  localparam int VIEW_B_DELAY = 200;

  int previous_band_end = -1;
  bit view_b_held;
  bit view_a_alone_started = 1'b0;

  assign view_b_held = view_b_lost && source_band[1] == skip_band && source_beat[1] == 0
                       && !halted && (previous_band_end < 0 || cycle < previous_band_end + VIEW_B_DELAY);

  always @(posedge core_clk) begin
    if (s_pix_a_tvalid && s_pix_a_tready) begin
      source_beat[0] = source_beat[0] + 1;
      if (restarted) begin
        restart_beats[0] = restart_beats[0] + 1;
      end
      if (source_beat[0] == BAND_BEATS || band_cut(0)) begin
        source_beat[0] = 0;
        source_band[0] = source_band[0] + 1;
      end
    end
    if (s_pix_b_tvalid && s_pix_b_tready) begin
      source_beat[1] = source_beat[1] + 1;
      if (restarted) begin
        restart_beats[1] = restart_beats[1] + 1;
      end
      if (source_beat[1] == BAND_BEATS || band_cut(1)) begin
        source_beat[1] = 0;
        source_band[1] = source_band[1] + 1;
      end
    end
    // A band of the unexpected seam fills its ring until the halt, and so
    // does view A's band while view B holds back
    if (sources_on && !s_pix_a_tready && source_band[0] < band_count
        && !(skip_seen && !restart_started) && !(view_b_lost && source_band[1] == skip_band)) begin
      tready_low_a <= tready_low_a + 1;
    end
    if (sources_on && !s_pix_b_tready && source_band[1] < band_count
        && !(skip_seen && !restart_started)) begin
      tready_low_b <= tready_low_b + 1;
    end
    if (sources_on && source_band[0] < band_count && ($urandom % 100) < input_rate) begin
      {drive_s_pix_a_tvalid, drive_s_pix_a_tuser, drive_s_pix_a_tlast, drive_s_pix_a_tdata} <= source_word(0);
    end else if (!(s_pix_a_tvalid && !s_pix_a_tready)) begin
      drive_s_pix_a_tvalid <= 1'b0;
    end
    if (band_start && view_b_held) begin
      view_a_alone_started <= 1'b1;
    end
    if (sources_on && source_band[1] < band_count && !view_b_held && ($urandom % 100) < input_rate) begin
      {drive_s_pix_b_tvalid, drive_s_pix_b_tuser, drive_s_pix_b_tlast, drive_s_pix_b_tdata} <= source_word(1);
    end else if (!(s_pix_b_tvalid && !s_pix_b_tready)) begin
      drive_s_pix_b_tvalid <= 1'b0;
    end
    drive_m_pix_tready <= ($urandom % 100) < output_rate;
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  int output_band = 0;
  int output_beat = 0;
  int output_skips = 0;
  int errors = 0;
  int band_first_cycle = 0;
  int band_cycles [4];
  logic [127:0] expected;

  always @(posedge core_clk) begin
    if (rst && reset_cycle > 0 && cycle > 100) begin
      output_band = source_band[0] + 1;
      output_beat = 0;
    end
    // The first band_skip follows the last output beat of the band before
    // skip_band, and each later one comes before any beat of the restart band
    if (band_skip && skip_run && reset_cycle == 0) begin
      if (output_band != ((output_skips == 0) ? skip_band : restart_band) || output_beat != 0) begin
        $display("band_skip %0d at output band %0d beat %0d", output_skips, output_band, output_beat);
        errors = errors + 1;
      end
      output_skips++;
      output_band = restart_band;
    end
    if (m_pix_tvalid && m_pix_tready) begin
      int seam;
      int row;
      int beat;
      seam = band_seam_list[output_band];
      row  = output_beat / BEATS_PER_ROW;
      beat = output_beat % BEATS_PER_ROW;
      if (output_beat == 0) begin
        band_first_cycle = cycle;
      end
      expected = '0;
      for (int k = 0; k < 4; k++) begin
        expected[30*k +: 30] = 30'(output_pixel(output_band, seam, 4 * beat + k, row));
      end
      if (m_pix_tdata !== expected || m_pix_tlast !== (beat == BEATS_PER_ROW - 1)
          || m_pix_tuser !== {1'(seam), output_beat == 0} || band_active !== 1'b1
          || band_expected !== 1'(seam)) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("MISMATCH band %0d row %0d beat %0d: got %h last %b user %b, expected %h",
                   output_band, row, beat, m_pix_tdata, m_pix_tlast, m_pix_tuser, expected);
        end
      end
      output_beat = output_beat + 1;
      if (output_beat == BAND_BEATS) begin
        band_cycles[output_band] = cycle - band_first_cycle + 1;
        $display("band %0d seam %0d: %0d cycles", output_band, seam, band_cycles[output_band]);
        output_beat = 0;
        output_band = output_band + 1;
        if (output_band == skip_band) begin
          previous_band_end = cycle;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int limit;
    repeat (10) @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    drive_running = 1'b1;
    repeat (3) @(posedge core_clk);
    sources_on = 1'b1;
    if (reset_cycle > 0) begin
      fork
        begin
          while (cycle < reset_cycle) begin
            @(posedge core_clk);
          end
          #(CORE_PERIOD_NS * 0.3);
          core_rst_n = 1'b0;
          @(posedge rst);
          drive_running = 1'b0;
          repeat (5) @(posedge core_clk);
          #(CORE_PERIOD_NS * 0.6);
          core_rst_n = 1'b1;
          repeat (60) @(posedge core_clk);
          drive_running = 1'b1;
        end
      join_none
    end
    limit = band_count * (BAND_BEATS * 100 / ((input_rate < output_rate) ? input_rate : output_rate) + 20000);
    while (cycle < limit && output_band < band_count
           && !(output_band == band_count - 1 && output_beat >= check_rows * BEATS_PER_ROW)) begin
      @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);
    $display("cycles %0d, started %0d, skipped %0d, done events %0d, protocol errors %0d",
             cycle, started, skipped, done_events, protocol_events);
    $display("ready low: view A %0d cycles, view B %0d cycles", tready_low_a, tready_low_b);
    if (output_band < band_count && output_beat < check_rows * BEATS_PER_ROW) begin
      $display("BENCH FAIL watchdog at band %0d beat %0d", output_band, output_beat);
      errors = errors + 1;
    end
    if (protocol_events != (send_errors ? 3 : 0)) begin
      $display("protocol error events %0d, expected %0d", protocol_events, send_errors ? 3 : 0);
      errors = errors + 1;
    end
    if (read_gap_errors != 0) begin
      $display("solution rows read too close together %0d times", read_gap_errors);
      errors = errors + 1;
    end
    if (skip_run && reset_cycle == 0) begin
      if (skipped != halts_expected || skip_events != halts_expected) begin
        $display("band_skip high %0d cycles and ev_band_skipped %0d, expected %0d and %0d",
                 skipped, skip_events, halts_expected, halts_expected);
        errors = errors + 1;
      end
      if (started != skip_band + 1 || !restart_started) begin
        $display("%0d bands started, expected %0d with the restart band last",
                 started, skip_band + 1);
        errors = errors + 1;
      end
      if (restarts != halts_expected) begin
        $display("the block was halted %0d times, expected %0d", restarts, halts_expected);
        errors = errors + 1;
      end
      if (view_a_alone_started) begin
        $display("a band started while view B held back its first beat");
        errors = errors + 1;
      end
      if (view_b_lost && previous_band_end < 0) begin
        $display("the band before the skipped band was not sent");
        errors = errors + 1;
      end
    end else if (skipped != 0 || skip_events != 0) begin
      $display("skipped bands %0d", skipped);
      errors = errors + 1;
    end
    if (halt_errors != 0) begin
      $display("halt checks failed %0d times", halt_errors);
      errors = errors + 1;
    end

    // At full rate neither input may stall and a band must fit its time
    if (input_rate == 100 && output_rate == 100 && reset_cycle == 0
        && ready_cycle[0] == 0 && ready_cycle[1] == 0) begin
      if (tready_low_a != 0 || tready_low_b != 0) begin
        $display("ready fell at full rate");
        errors = errors + 1;
      end
      for (int band = 0; band < output_band; band++) begin
        if (band_cycles[band] > 492000) begin
          $display("band %0d took %0d cycles", band, band_cycles[band]);
          errors = errors + 1;
        end
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("warp path check failed");
    end
    $finish;
  end

  // ==========================================================================
  // Input launch
  // ==========================================================================

  // This process stands last, so that the processes above keep the random
  // seeds that their order gives them.
  always @(posedge core_clk) begin
    #(DRIVE_DELAY_NS);
    running          = drive_running;
    s_pix_a_tvalid   = drive_s_pix_a_tvalid;
    s_pix_a_tdata    = drive_s_pix_a_tdata;
    s_pix_a_tlast    = drive_s_pix_a_tlast;
    s_pix_a_tuser    = drive_s_pix_a_tuser;
    s_pix_b_tvalid   = drive_s_pix_b_tvalid;
    s_pix_b_tdata    = drive_s_pix_b_tdata;
    s_pix_b_tlast    = drive_s_pix_b_tlast;
    s_pix_b_tuser    = drive_s_pix_b_tuser;
    m_pix_tready     = drive_m_pix_tready;
    seam_state_ready = drive_seam_state_ready;
    sol_rdata        = drive_sol_rdata;
  end

endmodule

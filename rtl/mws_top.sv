// ============================================================================
// mws_top.sv    Mesh-warp seam stitcher top level
// ============================================================================

module mws_top (
  input  logic          core_clk,
  input  logic          cfg_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,

  input  logic          s_pix_a_tvalid,
  output logic          s_pix_a_tready,
  input  logic [127:0]  s_pix_a_tdata,
  input  logic          s_pix_a_tlast,
  input  logic [1:0]    s_pix_a_tuser,

  input  logic          s_pix_b_tvalid,
  output logic          s_pix_b_tready,
  input  logic [127:0]  s_pix_b_tdata,
  input  logic          s_pix_b_tlast,
  input  logic [1:0]    s_pix_b_tuser,

  input  logic          s_match_tvalid,
  output logic          s_match_tready,
  input  logic [63:0]   s_match_tdata,
  input  logic          s_match_tlast,
  input  logic [0:0]    s_match_tuser,

  output logic          m_pix_tvalid,
  input  logic          m_pix_tready,
  output logic [127:0]  m_pix_tdata,
  output logic          m_pix_tlast,
  output logic [1:0]    m_pix_tuser,

  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  output logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  input  logic [11:0]   s_axil_araddr,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,

  output logic          irq,

  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Resets
  logic          core_rst_port;
  logic          core_rst;
  logic          cfg_rst_port;
  logic          cfg_rst;

  // Registers to core
  logic [15:0]   cfg_smooth;
  logic [15:0]   cfg_prior;
  logic [15:0]   cfg_threshold;
  logic          cfg_start;
  logic          cfg_drop_clear;

  // Run control and seam states
  logic          running;
  logic [1:0]    seam_state_ready;
  logic          match_seam;
  logic          band_start;
  logic          band_skip;
  logic          band_done;
  logic          band_seam;
  logic          band_active;
  logic          band_expected;

  // Solve requests and match lists
  logic          solve_request;
  logic          solve_seam;
  logic          solve_done;
  logic          solve_done_seam;
  logic          list_read;
  logic          list_write;
  logic          list_seam;
  logic [7:0]    list_index;
  logic [63:0]   list_wdata;
  logic [63:0]   list_rdata;
  logic [8:0]    list_count;

  // Solution rows
  logic          sol_read;
  logic          sol_seam;
  logic [5:0]    sol_row;
  logic [47:0]   sol_rdata;

  // Line buffers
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

  // Samplers and blend
  logic          sample_valid;
  logic [67:0]   sample_position_a;
  logic [67:0]   sample_position_b;
  logic          pixel_valid_a;
  logic [119:0]  pixel_a;
  logic          pixel_valid_b;
  logic [119:0]  pixel_b;
  logic [6:0]    beat_index;
  logic          beat_first;
  logic          beat_band_end;
  logic          beat_seam;
  logic          credit;
  logic          band_sent;

  // Status and counters
  logic          solver_busy;
  logic [1:0]    prior_valid;
  logic [8:0]    match_count_seam0;
  logic [8:0]    match_count_seam1;
  logic [8:0]    outlier_count_seam0;
  logic [8:0]    outlier_count_seam1;
  logic [15:0]   drop_count;
  logic [15:0]   solve_cycles;

  // Events
  logic          ev_solve_done;
  logic          ev_band_done;
  logic          ev_match_dropped;
  logic          ev_protocol_error_match;
  logic          ev_protocol_error_band;
  logic          ev_band_skipped;
  logic          ev_solve_done_held;
  logic          ev_band_done_held;
  logic          ev_match_dropped_held;
  logic          ev_protocol_error_held;
  logic          ev_band_skipped_held;

  // The chains are stitched after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  mws_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_port  (core_rst_port),
    .rst       (core_rst)
  );

  mws_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_port  (cfg_rst_port),
    .rst       (cfg_rst)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  mws_regs u_regs (
    .clk                 (cfg_clk),
    .rst_port            (cfg_rst_port),
    .rst                 (cfg_rst),
    .scan_en             (scan_en),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .irq                 (irq),
    .cfg_smooth          (cfg_smooth),
    .cfg_prior           (cfg_prior),
    .cfg_threshold       (cfg_threshold),
    .cfg_start           (cfg_start),
    .cfg_drop_clear      (cfg_drop_clear),
    .core_in_reset       (core_rst_port),
    .running             (running),
    .solver_busy         (solver_busy),
    .band_active         (band_active),
    .seam_state_ready    (seam_state_ready),
    .prior_valid         (prior_valid),
    .match_seam          (match_seam),
    .band_seam           (band_expected),
    .match_count_seam0   (match_count_seam0),
    .match_count_seam1   (match_count_seam1),
    .outlier_count_seam0 (outlier_count_seam0),
    .outlier_count_seam1 (outlier_count_seam1),
    .drop_count          (drop_count),
    .solve_cycles        (solve_cycles),
    .ev_solve_done       (ev_solve_done_held),
    .ev_band_done        (ev_band_done_held),
    .ev_match_dropped    (ev_match_dropped_held),
    .ev_protocol_error   (ev_protocol_error_held),
    .ev_band_skipped     (ev_band_skipped_held)
  );

  mws_event_stretch u_event_stretch (
    .clk                     (core_clk),
    .rst_port                (core_rst_port),
    .rst                     (core_rst),
    .scan_en                 (scan_en),
    .ev_solve_done           (ev_solve_done),
    .ev_band_done            (ev_band_done),
    .ev_match_dropped        (ev_match_dropped),
    .ev_protocol_error_match (ev_protocol_error_match),
    .ev_protocol_error_band  (ev_protocol_error_band),
    .ev_band_skipped         (ev_band_skipped),
    .ev_solve_done_held      (ev_solve_done_held),
    .ev_band_done_held       (ev_band_done_held),
    .ev_match_dropped_held   (ev_match_dropped_held),
    .ev_protocol_error_held  (ev_protocol_error_held),
    .ev_band_skipped_held    (ev_band_skipped_held)
  );

  // ==========================================================================
  // Match intake and solver
  // ==========================================================================

  mws_match_intake u_match_intake (
    .clk                 (core_clk),
    .rst_port            (core_rst_port),
    .rst                 (core_rst),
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
    .ev_protocol_error   (ev_protocol_error_match)
  );

  mws_solver u_solver (
    .clk                 (core_clk),
    .rst_port            (core_rst_port),
    .rst                 (core_rst),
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
  // Line buffers
  // ==========================================================================

  mws_line_buffer u_line_buffer_a (
    .core_clk        (core_clk),
    .rst_port        (core_rst_port),
    .rst             (core_rst),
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
    .rst_port        (core_rst_port),
    .rst             (core_rst),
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

  // ==========================================================================
  // Warp
  // ==========================================================================

  mws_warp_addr u_warp_addr (
    .core_clk          (core_clk),
    .rst_port          (core_rst_port),
    .rst               (core_rst),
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
    .ev_protocol_error (ev_protocol_error_band)
  );

  mws_sampler u_sampler_a (
    .core_clk        (core_clk),
    .rst_port        (core_rst_port),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .filtered_row    (filtered_row_a),
    .sample_valid    (sample_valid),
    .sample_position (sample_position_a),
    .pixel_valid     (pixel_valid_a),
    .pixel           (pixel_a)
  );

  mws_sampler u_sampler_b (
    .core_clk        (core_clk),
    .rst_port        (core_rst_port),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .filtered_row    (filtered_row_b),
    .sample_valid    (sample_valid),
    .sample_position (sample_position_b),
    .pixel_valid     (pixel_valid_b),
    .pixel           (pixel_b)
  );

  mws_blend u_blend (
    .core_clk      (core_clk),
    .rst_port      (core_rst_port),
    .rst           (core_rst),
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

endmodule

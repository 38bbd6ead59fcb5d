// ===========================================================================
// mws_tb.sv  self-checking top-level testbench
// ===========================================================================
`timescale 1ns/1ps

module mws_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int BEATS_PER_ROW = 128;
  localparam int ROWS_PER_BAND = 3840;
  localparam int BAND_BEATS    = BEATS_PER_ROW * ROWS_PER_BAND;
  localparam int MAX_BANDS     = 4;
  localparam int MAX_ROWS      = MAX_BANDS * ROWS_PER_BAND;
  localparam int MAX_BEATS     = 4096;
  localparam int MAX_SOLVES    = 12;
  localparam int SRAM_MACROS   = 19;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] REG_SMOOTH        = 12'h014;
  localparam logic [11:0] REG_PRIOR         = 12'h018;
  localparam logic [11:0] REG_THRESHOLD     = 12'h01C;
  localparam logic [11:0] REG_MATCH_COUNT   = 12'h020;
  localparam logic [11:0] REG_OUTLIER_COUNT = 12'h024;
  localparam logic [11:0] REG_DROP_COUNT    = 12'h028;
  localparam logic [11:0] REG_SOLVE_CYCLES  = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4D57_5303;

  localparam logic [31:0] STATUS_RUNNING       = 32'h0000_0001;
  localparam logic [31:0] STATUS_SOLVER_BUSY   = 32'h0000_0002;
  localparam logic [31:0] STATUS_BAND_ACTIVE   = 32'h0000_0004;
  localparam logic [31:0] STATUS_READY_SEAM0   = 32'h0000_0010;
  localparam logic [31:0] STATUS_READY_SEAM1   = 32'h0000_0020;
  localparam logic [31:0] STATUS_PRIOR_SEAM0   = 32'h0000_0040;
  localparam logic [31:0] STATUS_PRIOR_SEAM1   = 32'h0000_0080;
  localparam logic [31:0] STATUS_CORE_IN_RESET = 32'h0000_0400;

  localparam logic [31:0] IRQ_SOLVE_DONE     = 32'h01;
  localparam logic [31:0] IRQ_BAND_DONE      = 32'h02;
  localparam logic [31:0] IRQ_MATCH_DROPPED  = 32'h04;
  localparam logic [31:0] IRQ_PROTOCOL_ERROR = 32'h08;
  localparam logic [31:0] IRQ_BAND_SKIPPED   = 32'h10;
  localparam logic [31:0] IRQ_CORE_RESET     = 32'h20;

  localparam int RATE_FULL   = 0;
  localparam int RATE_HALF   = 1;
  localparam int RATE_RANDOM = 2;
  localparam int RATE_STALL  = 3;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;
  real  period_ns  = 0.7407;
  int   cycle      = 0;
  int   cfg_cycle  = 0;

  // cfg_clk is core_clk divided by two, rising edges aligned
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge cfg_clk)
    cfg_cycle <= cfg_cycle + 1;

  // Protocol checks start a few cycles after each reset is released
  int   core_run_cycles = 0;
  int   cfg_run_cycles  = 0;
  logic core_check_enable;
  logic cfg_check_enable;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_run_cycles <= 0;
    else if (core_run_cycles < 8)
      core_run_cycles <= core_run_cycles + 1;

  always @(posedge cfg_clk or negedge cfg_rst_n)
    if (!cfg_rst_n)
      cfg_run_cycles <= 0;
    else if (cfg_run_cycles < 8)
      cfg_run_cycles <= cfg_run_cycles + 1;

  assign core_check_enable = core_rst_n && (core_run_cycles >= 8);
  assign cfg_check_enable  = cfg_rst_n && (cfg_run_cycles >= 8);

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         pix_valid [2];
  logic [127:0] pix_data  [2];
  logic         pix_last  [2];
  logic [1:0]   pix_user  [2];
  logic         pix_ready [2];

  logic         s_pix_a_tvalid;
  logic         s_pix_a_tready;
  logic [127:0] s_pix_a_tdata;
  logic         s_pix_a_tlast;
  logic [1:0]   s_pix_a_tuser;
  logic         s_pix_b_tvalid;
  logic         s_pix_b_tready;
  logic [127:0] s_pix_b_tdata;
  logic         s_pix_b_tlast;
  logic [1:0]   s_pix_b_tuser;
  logic         s_match_tvalid = 1'b0;
  logic         s_match_tready;
  logic [63:0]  s_match_tdata  = '0;
  logic         s_match_tlast  = 1'b0;
  logic [0:0]   s_match_tuser  = '0;
  logic         m_pix_tvalid;
  logic         m_pix_tready   = 1'b0;
  logic [127:0] m_pix_tdata;
  logic         m_pix_tlast;
  logic [1:0]   m_pix_tuser;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic         scan_mode      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  assign s_pix_a_tvalid = pix_valid[0];
  assign s_pix_a_tdata  = pix_data[0];
  assign s_pix_a_tlast  = pix_last[0];
  assign s_pix_a_tuser  = pix_user[0];
  assign s_pix_b_tvalid = pix_valid[1];
  assign s_pix_b_tdata  = pix_data[1];
  assign s_pix_b_tlast  = pix_last[1];
  assign s_pix_b_tuser  = pix_user[1];
  assign pix_ready[0]   = s_pix_a_tready;
  assign pix_ready[1]   = s_pix_b_tready;

  mws_top dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_pix_a_tvalid (s_pix_a_tvalid),
    .s_pix_a_tready (s_pix_a_tready),
    .s_pix_a_tdata  (s_pix_a_tdata),
    .s_pix_a_tlast  (s_pix_a_tlast),
    .s_pix_a_tuser  (s_pix_a_tuser),
    .s_pix_b_tvalid (s_pix_b_tvalid),
    .s_pix_b_tready (s_pix_b_tready),
    .s_pix_b_tdata  (s_pix_b_tdata),
    .s_pix_b_tlast  (s_pix_b_tlast),
    .s_pix_b_tuser  (s_pix_b_tuser),
    .s_match_tvalid (s_match_tvalid),
    .s_match_tready (s_match_tready),
    .s_match_tdata  (s_match_tdata),
    .s_match_tlast  (s_match_tlast),
    .s_match_tuser  (s_match_tuser),
    .m_pix_tvalid   (m_pix_tvalid),
    .m_pix_tready   (m_pix_tready),
    .m_pix_tdata    (m_pix_tdata),
    .m_pix_tlast    (m_pix_tlast),
    .m_pix_tuser    (m_pix_tuser),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Protocol checkers
  // ===========================================================================

  int checker_errors [5];

  mws_channel_checker #(.WIDTH(131)) u_check_pix_a (
    .clk     (core_clk),
    .enable  (core_check_enable),
    .valid   (s_pix_a_tvalid),
    .ready   (s_pix_a_tready),
    .payload ({s_pix_a_tuser, s_pix_a_tlast, s_pix_a_tdata}),
    .errors  (checker_errors[0])
  );

  mws_channel_checker #(.WIDTH(131)) u_check_pix_b (
    .clk     (core_clk),
    .enable  (core_check_enable),
    .valid   (s_pix_b_tvalid),
    .ready   (s_pix_b_tready),
    .payload ({s_pix_b_tuser, s_pix_b_tlast, s_pix_b_tdata}),
    .errors  (checker_errors[1])
  );

  mws_channel_checker #(.WIDTH(66)) u_check_match (
    .clk     (core_clk),
    .enable  (core_check_enable),
    .valid   (s_match_tvalid),
    .ready   (s_match_tready),
    .payload ({s_match_tuser, s_match_tlast, s_match_tdata}),
    .errors  (checker_errors[2])
  );

  mws_channel_checker #(.WIDTH(131)) u_check_output (
    .clk     (core_clk),
    .enable  (core_check_enable),
    .valid   (m_pix_tvalid),
    .ready   (m_pix_tready),
    .payload ({m_pix_tuser, m_pix_tlast, m_pix_tdata}),
    .errors  (checker_errors[3])
  );

  mws_axil_checker u_check_axil (
    .clk     (cfg_clk),
    .enable  (cfg_check_enable),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .awaddr  (s_axil_awaddr),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .bresp   (s_axil_bresp),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .araddr  (s_axil_araddr),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .errors  (checker_errors[4])
  );

  // ===========================================================================
  // Errors and end of run
  // ===========================================================================

  int    errors = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    if (errors <= 60)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, got, expected));
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================

  // The top bit of every entry marks it as not loaded
  logic [67:0] match_entries [MAX_BEATS];
  logic [32:0] row_hashes  [MAX_ROWS];
  logic [32:0] case_regs   [3];
  logic [32:0] case_counts [2 * MAX_SOLVES];
  int          match_beats;
  int          row_count;
  int          count_entries;
  string       case_dir;

  task automatic load_case(input string name);
    string root;
    if (!$value$plusargs("cases=%s", root))
      root = "tests/cases";
    case_dir = {root, "/", name};

    foreach (match_entries[i])
      match_entries[i] = {1'b1, 67'd0};
    foreach (row_hashes[i])
      row_hashes[i] = {1'b1, 32'd0};
    foreach (case_regs[i])
      case_regs[i] = {1'b1, 32'd0};
    foreach (case_counts[i])
      case_counts[i] = {1'b1, 32'd0};

    $readmemh({case_dir, "/matches.hex"}, match_entries);
    $readmemh({case_dir, "/rows.hex"}, row_hashes);
    $readmemh({case_dir, "/regs.hex"}, case_regs);
    $readmemh({case_dir, "/counts.hex"}, case_counts);

    match_beats = 0;
    while (match_beats < MAX_BEATS && match_entries[match_beats][67] == 1'b0)
      match_beats++;
    row_count = 0;
    while (row_count < MAX_ROWS && row_hashes[row_count][32] == 1'b0)
      row_count++;
    count_entries = 0;
    while (count_entries < 2 * MAX_SOLVES && case_counts[count_entries][32] == 1'b0)
      count_entries++;

    if (match_beats == 0 || row_count == 0 || count_entries < 2 || case_regs[2][32] != 1'b0)
      fail($sformatf("case %s is missing or incomplete: %0d match beats, %0d rows, %0d counts",
                     case_dir, match_beats, row_count, count_entries));
    $display("case %s: %0d match beats, %0d rows, %0d solves", case_dir, match_beats, row_count,
             count_entries / 2);
  endtask

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // A private generator keeps the sequences equal in every simulator
  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  int unsigned seed = 1;
  int unsigned output_random;
  int unsigned axil_random;
  int unsigned pixel_random [2];

  task automatic seed_generators();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    output_random   = xorshift(32'h1D87_2B41 ^ seed);
    axil_random     = xorshift(32'h5A3C_96E1 ^ (seed * 7));
    pixel_random[0] = xorshift(32'h0BAD_F00D ^ (seed * 13));
    pixel_random[1] = xorshift(32'h7E57_1234 ^ (seed * 29));
  endtask

  // ===========================================================================
  // Pixel formula
  // ===========================================================================

  // 32-bit unsigned arithmetic, every product and sum modulo 2^32
  function automatic logic [29:0] pixel_word(input int unsigned frame, input int unsigned seam,
                                             input int unsigned view, input int unsigned x,
                                             input int unsigned y);
    int unsigned base;
    int unsigned k;
    int unsigned h;
    int unsigned luma;
    int unsigned blue;
    int unsigned red;
    base = 32'd101 * (32'd4 * frame + 32'd2 * seam + view);
    k    = x + 32'd512 * y;
    h    = (k * 32'd2654435761) >> 24;
    luma = ((32'd5 * x + 32'd3 * y + base) ^ (h & 32'd31)) & 32'd1023;
    blue = (32'd2 * x + 32'd512 + 32'd37 * base - y) & 32'd1023;
    red  = (((k ^ (k >> 7)) * 32'd40503) >> 16) & 32'd1023;
    return {red[9:0], blue[9:0], luma[9:0]};
  endfunction

  function automatic logic [127:0] pixel_beat(input int frame, input int seam, input int view,
                                              input int row, input int beat);
    logic [127:0] data;
    data = '0;
    for (int k = 0; k < 4; k++)
      data[30 * k +: 30] = pixel_word(frame, seam, view, 4 * beat + k, row);
    return data;
  endfunction

  // ===========================================================================
  // Pixel inputs
  // ===========================================================================

  int pixel_rate            = RATE_FULL;
  bit pixel_strict          = 1'b0;
  bit pixel_stop [2]        = '{1'b0, 1'b0};
  bit pixel_busy [2]        = '{1'b0, 1'b0};
  int pixel_accepted [2]    = '{0, 0};
  bit pixel_band_first [2]  = '{1'b0, 1'b0};
  int band_accept_cycle [2] = '{0, 0};
  int pixel_stall_run [2]   = '{0, 0};
  int pixel_strict_errors   = 0;
  int pixel_pause_view      = -1;
  int pixel_pause_seam      = 0;
  int pixel_pause_row       = 0;
  int pixel_pause_cycles    = 0;

  initial begin
    for (int v = 0; v < 2; v++) begin
      pix_valid[v] = 1'b0;
      pix_data[v]  = '0;
      pix_last[v]  = 1'b0;
      pix_user[v]  = '0;
    end
  end

  // Every driver changes its inputs at the falling edge of core_clk and reads
  // the ready output there, which holds its value up to the next rising edge.
  task automatic offer_pixel_beat(input int view, input logic [127:0] data, input logic last,
                                  input logic [1:0] user);
    bit accepted;

    if (pixel_rate == RATE_RANDOM) begin
      pixel_random[view] = xorshift(pixel_random[view]);
      while (pixel_random[view][3:0] == 4'd0) begin
        pix_valid[view] = 1'b0;
        @(negedge core_clk);
        pixel_random[view] = xorshift(pixel_random[view]);
      end
    end

    pix_data[view]  = data;
    pix_last[view]  = last;
    pix_user[view]  = user;
    pix_valid[view] = 1'b1;
    accepted        = 1'b0;
    while (!accepted) begin
      accepted = (pix_ready[view] === 1'b1);
      if (accepted) begin
        pixel_stall_run[view] = 0;
        if (pixel_band_first[view])
          band_accept_cycle[view] = cycle + 1;
        pixel_band_first[view] = 1'b0;
      end else begin
        pixel_stall_run[view]++;
        if (pixel_strict) begin
          pixel_strict_errors++;
          if (pixel_strict_errors <= 4)
            fail($sformatf("view %0d tready low during a full-rate band", view));
        end
      end
      @(negedge core_clk);
    end
    pixel_accepted[view]++;

    if (pixel_rate == RATE_HALF) begin
      pix_valid[view] = 1'b0;
      @(negedge core_clk);
    end
  endtask

  // Protocol errors 64 rows apart, so that each can be seen alone. The
  // inputs count beats and ignore bits 127:120, so the output must not change.
  localparam int FAULT_SPACING = 64;

  task automatic insert_pixel_errors(input int view, input int row, input int beat,
                                     inout logic [127:0] data, inout logic last,
                                     inout logic [1:0] user);
    if (view == 0 && row == FAULT_SPACING && beat == BEATS_PER_ROW - 1)
      last = 1'b0;
    if (view == 1 && row == 2 * FAULT_SPACING && beat == 5)
      last = 1'b1;
    if (view == 0 && row == 3 * FAULT_SPACING && beat == 10)
      user[0] = 1'b1;
    if (view == 1 && row == 4 * FAULT_SPACING && beat == 20)
      data[127:120] = 8'hA5;
  endtask

  // tuser[0] low on the first beat of the next band of a view
  bit pixel_first_fault [2] = '{1'b0, 1'b0};

  // Sends rows 0 to rows - 1 of a band and leaves the last beat's valid high,
  // so that a following band starts in the next cycle.
  task automatic drive_band(input int view, input int frame, input int seam, input int rows,
                            input bit faults);
    logic [127:0] data;
    logic         last;
    logic [1:0]   user;
    for (int row = 0; row < rows; row++) begin
      for (int beat = 0; beat < BEATS_PER_ROW; beat++) begin
        if (pixel_stop[view])
          return;
        if (view == pixel_pause_view && seam == pixel_pause_seam && row == pixel_pause_row
            && beat == 0) begin
          pix_valid[view] = 1'b0;
          wait_cycles(pixel_pause_cycles);
        end
        data = pixel_beat(frame, seam, view, row, beat);
        last = beat == BEATS_PER_ROW - 1;
        user = {seam[0], (row == 0 && beat == 0)};
        if (faults)
          insert_pixel_errors(view, row, beat, data, last, user);
        if (row == 0 && beat == 0 && pixel_first_fault[view]) begin
          user[0] = 1'b0;
          pixel_first_fault[view] = 1'b0;
        end
        pixel_band_first[view] = (row == 0 && beat == 0);
        offer_pixel_beat(view, data, last, user);
      end
    end
  endtask

  bit first_band_faults = 1'b0;

  task automatic drive_bands(input int view, input int frame0, input int seam0, input int rows0,
                             input int frame1, input int seam1, input int rows1);
    pixel_busy[view] = 1'b1;
    drive_band(view, frame0, seam0, rows0, first_band_faults);
    if (rows1 > 0)
      drive_band(view, frame1, seam1, rows1, 1'b0);
    pix_valid[view]  = 1'b0;
    pixel_busy[view] = 1'b0;
  endtask

  task automatic start_bands(input int frame0, input int seam0, input int rows0,
                             input int frame1, input int seam1, input int rows1);
    pixel_stop[0] = 1'b0;
    pixel_stop[1] = 1'b0;
    fork
      drive_bands(0, frame0, seam0, rows0, frame1, seam1, rows1);
      drive_bands(1, frame0, seam0, rows0, frame1, seam1, rows1);
    join_none
    @(negedge core_clk);
  endtask

  // ===========================================================================
  // Match input
  // ===========================================================================

  int match_rate           = RATE_FULL;
  int match_next           = 0;
  int match_stall_run      = 0;
  int match_accept_cycle   = 0;
  int list_start_cycle [2] = '{0, 0};
  int list_end_cycle [2]   = '{0, 0};
  int list_stored [2]      = '{0, 0};
  int list_dropped         = 0;
  bit match_busy           = 1'b0;
  bit match_faults         = 1'b0;

  task automatic offer_match_beat(input logic [63:0] data, input logic last, input logic user);
    bit accepted;
    s_match_tdata  = data;
    s_match_tlast  = last;
    s_match_tuser  = user;
    s_match_tvalid = 1'b1;
    accepted       = 1'b0;
    while (!accepted) begin
      accepted = (s_match_tready === 1'b1);
      match_stall_run = accepted ? 0 : match_stall_run + 1;
      if (accepted)
        match_accept_cycle = cycle + 1;
      @(negedge core_clk);
    end
    if (match_rate == RATE_HALF) begin
      s_match_tvalid = 1'b0;
      @(negedge core_clk);
    end
  endtask

  // Next list of the case, with its stores and drops by the intake rules
  task automatic send_list(input int seam);
    logic [67:0] entry;
    int          stored;
    int          sent;
    match_busy = 1'b1;
    stored     = 0;
    sent       = 0;
    do begin
      if (match_next >= match_beats) begin
        fail("matches.hex ends inside a list");
        break;
      end
      entry = match_entries[match_next];
      match_next++;
      if (entry[20:9] >= 12'd3840 || stored == 256)
        list_dropped++;
      else
        stored++;
      // Reserved bits and a wrong seam are flagged, and the beat is kept
      if (match_faults)
        offer_match_beat({11'h5A5, entry[52:0]}, entry[65], ~entry[64]);
      else
        offer_match_beat(entry[63:0], entry[65], entry[64]);
      if (sent++ == 0)
        list_start_cycle[seam] = match_accept_cycle;
      if (entry[65])
        list_end_cycle[seam] = match_accept_cycle;
    end while (!entry[65]);
    s_match_tvalid = 1'b0;
    list_stored[seam] = stored;
    match_busy = 1'b0;
  endtask

  // ===========================================================================
  // Output
  // ===========================================================================

  int          output_rate       = RATE_FULL;
  bit          output_strict     = 1'b0;
  int          out_row           = 0;
  int          out_beat          = 0;
  int          out_beats         = 0;
  logic [31:0] out_hash          = '0;
  int          rows_checked      = 0;
  int          row_errors        = 0;
  int          band_seam [MAX_BANDS];
  int          band_first_cycle [MAX_BANDS];
  int          band_last_cycle [MAX_BANDS];
  bit          output_idle_check = 1'b0;

  // m_pix_tready stays low from this row on, where a run checks only the
  // first rows of its last band
  int          output_stop_row   = 1 << 30;

  // Outputs are judged only once the first core reset has acted, because
  // the block's state before that is unknown
  bit          output_armed      = 1'b0;

  // Output errors repeat on every row, so only the first few are printed
  int output_errors = 0;

  task automatic fail_output(input string message);
    output_errors++;
    if (output_errors <= 12)
      fail(message);
    else
      errors++;
  endtask

  task automatic take_output_beat();
    int   band;
    int   band_row;
    logic first;

    if (out_row >= row_count) begin
      fail_output($sformatf("output beat beyond the %0d rows of the case", row_count));
      return;
    end
    band     = out_row / ROWS_PER_BAND;
    band_row = out_row % ROWS_PER_BAND;
    first    = (band_row == 0) && (out_beat == 0);

    if ($isunknown({m_pix_tdata, m_pix_tlast, m_pix_tuser}))
      fail_output($sformatf("output beat %0d of row %0d has unknown bits", out_beat, out_row));
    if (m_pix_tdata[127:120] !== 8'd0)
      fail_output($sformatf("output beat %0d of row %0d has nonzero bits 127:120", out_beat, out_row));
    if (m_pix_tlast !== (out_beat == BEATS_PER_ROW - 1))
      fail_output($sformatf("output tlast %b on beat %0d of row %0d", m_pix_tlast, out_beat, out_row));
    if (m_pix_tuser[0] !== first)
      fail_output($sformatf("output tuser[0] %b on beat %0d of row %0d", m_pix_tuser[0], out_beat, out_row));
    if (m_pix_tuser[1] !== band_seam[band][0])
      fail_output($sformatf("output tuser[1] %b in a band of seam %0d", m_pix_tuser[1], band_seam[band]));

    if (first)
      band_first_cycle[band] = cycle;
    for (int k = 0; k < 4; k++)
      out_hash = out_hash * 32'd31 + {2'b00, m_pix_tdata[30 * k +: 30]};
    out_beats++;
    out_beat++;

    if (out_beat == BEATS_PER_ROW) begin
      if (out_hash !== row_hashes[out_row][31:0]) begin
        row_errors++;
        fail_output($sformatf("band %0d row %0d hash 0x%08h, expected 0x%08h", band, band_row, out_hash,
                       row_hashes[out_row][31:0]));
      end
      if (band_row == ROWS_PER_BAND - 1)
        band_last_cycle[band] = cycle;
      rows_checked++;
      out_row++;
      out_beat = 0;
      out_hash = '0;
    end
  endtask

  // Drops a partial row and continues at the first row of a later band
  task automatic output_resume_at_band(input int band);
    out_row  = band * ROWS_PER_BAND;
    out_beat = 0;
    out_hash = '0;
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      case (output_rate)
        RATE_FULL: m_pix_tready = 1'b1;
        RATE_HALF: m_pix_tready = ~m_pix_tready;
        RATE_RANDOM: begin
          output_random = xorshift(output_random);
          m_pix_tready  = output_random[1:0] != 2'd0;
        end
        default: m_pix_tready = 1'b0;
      endcase
      if (out_row >= output_stop_row)
        m_pix_tready = 1'b0;

      if (output_armed && m_pix_tvalid === 1'b1 && m_pix_tready) begin
        take_output_beat();
      end else if (output_strict && (out_beat != 0 || out_row % ROWS_PER_BAND != 0)) begin
        if (m_pix_tvalid !== 1'b1)
          fail_output($sformatf("m_pix_tvalid low inside a band at full rate, row %0d beat %0d", out_row,
                         out_beat));
      end

      if (output_idle_check && m_pix_tvalid !== 1'b0)
        fail("m_pix_tvalid is not low while idle");
    end
  end

  task automatic finish_bench();
    int total;
    if (mws_sram_checker_pkg::checkers != SRAM_MACROS)
      fail($sformatf("SRAM checkers in %0d macros, expected %0d", mws_sram_checker_pkg::checkers,
                     SRAM_MACROS));
    total = errors + mws_sram_checker_pkg::errors;
    foreach (checker_errors[i])
      total += checker_errors[i];
    $display("run %s ended at cycle %0d, %0d output rows checked, %0d wrong", test_name, cycle,
             rows_checked, row_errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total);
      $display("BENCH FAIL");
      $error("%0d errors in run %s", total, test_name);
    end
    $finish;
  endtask

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  bit axil_busy         = 1'b0;
  bit axil_random_ready = 1'b0;
  int axil_reads        = 0;

  // The bus changes a half core_clk cycle after each rising edge of cfg_clk
  task automatic cfg_step();
    @(posedge cfg_clk);
    @(negedge core_clk);
  endtask

  function automatic logic response_ready();
    if (!axil_random_ready)
      return 1'b1;
    axil_random = xorshift(axil_random);
    return axil_random[0];
  endfunction

  task automatic axil_lock();
    while (axil_busy)
      @(negedge core_clk);
    axil_busy = 1'b1;
  endtask

  task automatic axil_unlock();
    axil_busy = 1'b0;
  endtask

  task automatic axil_address_write(input logic [11:0] address);
    bit accepted;
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    accepted       = 1'b0;
    while (!accepted) begin
      accepted = (s_axil_awready === 1'b1);
      cfg_step();
    end
    s_axil_awvalid = 1'b0;
  endtask

  task automatic axil_data_write(input logic [31:0] data, input logic [3:0] strobe);
    bit accepted;
    s_axil_wdata  = data;
    s_axil_wstrb  = strobe;
    s_axil_wvalid = 1'b1;
    accepted      = 1'b0;
    while (!accepted) begin
      accepted = (s_axil_wready === 1'b1);
      cfg_step();
    end
    s_axil_wvalid = 1'b0;
  endtask

  task automatic axil_write_response();
    bit accepted;
    accepted = 1'b0;
    while (!accepted) begin
      s_axil_bready = response_ready();
      accepted      = (s_axil_bvalid === 1'b1) && s_axil_bready;
      cfg_step();
    end
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_address_read(input logic [11:0] address);
    bit accepted;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    accepted       = 1'b0;
    while (!accepted) begin
      accepted = (s_axil_arready === 1'b1);
      cfg_step();
    end
    s_axil_arvalid = 1'b0;
  endtask

  task automatic axil_read_response(output logic [31:0] data);
    bit accepted;
    accepted = 1'b0;
    while (!accepted) begin
      s_axil_rready = response_ready();
      accepted      = (s_axil_rvalid === 1'b1) && s_axil_rready;
      data          = s_axil_rdata;
      cfg_step();
    end
    s_axil_rready = 1'b0;
    if ($isunknown(data))
      fail("read data has unknown bits");
    axil_reads++;
  endtask

  // Accesses without lock or alignment
  task automatic axil_write_raw(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe);
    fork
      axil_address_write(address);
      axil_data_write(data, strobe);
    join
    axil_write_response();
  endtask

  task automatic axil_read_raw(input logic [11:0] address, output logic [31:0] data);
    axil_address_read(address);
    axil_read_response(data);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hF);
    axil_lock();
    cfg_step();
    axil_write_raw(address, data, strobe);
    axil_unlock();
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    axil_lock();
    cfg_step();
    axil_read_raw(address, data);
    axil_unlock();
  endtask

  task automatic expect_register(input string name, input logic [11:0] address,
                                 input logic [31:0] expected);
    logic [31:0] data;
    axil_read(address, data);
    expect_equal(name, data, expected);
  endtask

  // ===========================================================================
  // Common steps
  // ===========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    wait_cycles(8);
    output_armed                = 1'b1;
    mws_sram_checker_pkg::armed = 1'b1;
    core_rst_n = 1'b1;
    wait_cycles(4);
    cfg_rst_n = 1'b1;
    wait_cycles(16);
    expect_register("ID", REG_ID, ID_VALUE);
  endtask

  task automatic write_case_registers();
    axil_write(REG_SMOOTH, case_regs[0][31:0]);
    axil_write(REG_PRIOR, case_regs[1][31:0]);
    axil_write(REG_THRESHOLD, case_regs[2][31:0]);
    expect_register("SMOOTH", REG_SMOOTH, case_regs[0][31:0] & 32'hFFFF);
    expect_register("PRIOR", REG_PRIOR, case_regs[1][31:0] & 32'hFFFF);
    expect_register("THRESHOLD", REG_THRESHOLD, case_regs[2][31:0] & 32'hFFFF);
  endtask

  task automatic start_block();
    logic [31:0] status;
    axil_write(REG_CTRL, 32'h1);
    for (int poll = 0; poll < 8; poll++) begin
      axil_read(REG_STATUS, status);
      if (status[0] === 1'b1)
        return;
    end
    fail("STATUS.RUNNING not set after START");
  endtask

  // The index of the edge at which irq rose
  int   irq_rise_cycle = 0;
  logic irq_previous   = 1'b0;

  always @(posedge core_clk) begin
    if (irq === 1'b1 && irq_previous !== 1'b1)
      irq_rise_cycle <= cycle;
    irq_previous <= irq;
  end

  // SOLVE_DONE is taken from irq with only its enable set. irq is a flop
  // behind the event stretcher and IRQ_STATUS, so the figure includes a few
  // cycles of that path.
  task automatic wait_solve(input int seam, input int solve_index, output int solve_cycles);
    logic [31:0] data;
    int          register_cycles;

    for (int waited = 0; irq !== 1'b1; waited++) begin
      if (waited == 100000)
        report_hang($sformatf("waiting for solve %0d", solve_index));
      @(negedge core_clk);
    end
    wait_cycles(2);
    solve_cycles = irq_rise_cycle - list_end_cycle[seam];
    $display("solve %0d (seam %0d) done at cycle %0d, %0d cycles after its last match beat",
             solve_index, seam, irq_rise_cycle, solve_cycles);

    axil_read(REG_IRQ_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("IRQ_STATUS 0x%08h without SOLVE_DONE while irq is high", data));
    axil_write(REG_IRQ_STATUS, IRQ_SOLVE_DONE);
    axil_read(REG_IRQ_STATUS, data);
    if (data[0] !== 1'b0)
      fail("SOLVE_DONE not cleared by writing 1");
    wait_cycles(8);
    if (irq !== 1'b0)
      fail("irq still high after SOLVE_DONE was cleared");

    axil_read(REG_SOLVE_CYCLES, data);
    register_cycles = int'(data[15:0]);
    if (register_cycles > solve_cycles || register_cycles < solve_cycles - 12)
      fail($sformatf("SOLVE_CYCLES %0d against %0d measured from irq", register_cycles, solve_cycles));

    check_counts(seam, solve_index);
  endtask

  task automatic check_counts(input int seam, input int solve_index);
    logic [31:0] data;
    logic [8:0]  field;
    if (2 * solve_index + 1 >= count_entries) begin
      fail($sformatf("counts.hex has no entry for solve %0d", solve_index));
      return;
    end
    axil_read(REG_MATCH_COUNT, data);
    field = seam == 0 ? data[8:0] : data[24:16];
    expect_equal($sformatf("MATCH_COUNT of solve %0d", solve_index), 32'(field),
                 case_counts[2 * solve_index][31:0]);
    if (32'(field) != 32'(list_stored[seam]))
      fail($sformatf("MATCH_COUNT %0d against %0d stored by the intake rules", field,
                     list_stored[seam]));
    axil_read(REG_OUTLIER_COUNT, data);
    field = seam == 0 ? data[8:0] : data[24:16];
    expect_equal($sformatf("OUTLIER_COUNT of solve %0d", solve_index), 32'(field),
                 case_counts[2 * solve_index + 1][31:0]);
  endtask

  // A stop without progress reads the state registers and ends the run. Its
  // line is printed even past the error limit, since it explains the end.
  task automatic report_hang(input string what);
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] drops;
    axil_read(REG_STATUS, status);
    axil_read(REG_IRQ_STATUS, events);
    axil_read(REG_DROP_COUNT, drops);
    errors++;
    $display("ERROR cycle %0d: %s: no progress, output row %0d beat %0d, beats taken %0d %0d, STATUS 0x%08h, IRQ_STATUS 0x%08h, DROP_COUNT %0d",
             cycle, what, out_row, out_beat, pixel_accepted[0], pixel_accepted[1], status, events, drops);
    finish_bench();
  endtask

  task automatic wait_rows(input int rows);
    int idle_cycles;
    int last_beats;
    idle_cycles = 0;
    last_beats  = out_beats;
    while (out_row < rows) begin
      @(negedge core_clk);
      if (out_beats != last_beats) begin
        last_beats  = out_beats;
        idle_cycles = 0;
      end else if (++idle_cycles >= 60000) begin
        report_hang($sformatf("waiting for output row %0d", rows));
      end
    end
  endtask

  task automatic print_figure(input string name, input int value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // ===========================================================================
  // Core reset in mid-traffic
  // ===========================================================================

  int  reset_fall_cycle = -1000;
  int  reset_rise_cycle = -1000;
  bit  reset_watch      = 1'b0;

  // Readies and m_pix_tvalid fall at the third core_clk edge after the
  // reset falls. Readies rise again at the third edge after it rises.
  always @(negedge core_clk) begin
    if (reset_watch && reset_fall_cycle >= 0) begin
      if (cycle >= reset_fall_cycle + 3 && (core_rst_n == 1'b0 || cycle <= reset_rise_cycle + 2)) begin
        if (s_pix_a_tready !== 1'b0 || s_pix_b_tready !== 1'b0 || s_match_tready !== 1'b0)
          fail("an input tready is not low during core reset");
        if (m_pix_tvalid !== 1'b0)
          fail("m_pix_tvalid is not low during core reset");
      end else if (core_rst_n == 1'b1 && cycle >= reset_rise_cycle + 3
                   && cycle <= reset_rise_cycle + 6) begin
        if (s_pix_a_tready !== 1'b1 || s_pix_b_tready !== 1'b1 || s_match_tready !== 1'b1)
          fail("an input tready is not high after core reset while halted");
        if (m_pix_tvalid !== 1'b0)
          fail("m_pix_tvalid is not low after core reset");
      end
    end
  end

  task automatic pulse_core_reset(input int hold);
    logic [31:0] data;
    reset_watch      = 1'b1;
    reset_rise_cycle = 1 << 30;
    core_rst_n       = 1'b0;
    reset_fall_cycle = cycle;
    $display("core_rst_n falls after edge %0d", cycle);

    wait_cycles(8);
    axil_read(REG_STATUS, data);
    expect_equal("STATUS in core reset", data, STATUS_CORE_IN_RESET);

    while (cycle < reset_fall_cycle + hold)
      @(negedge core_clk);
    core_rst_n       = 1'b1;
    reset_rise_cycle = cycle;
    $display("core_rst_n rises after edge %0d", cycle);
  endtask

  // ===========================================================================
  // Reset bypass in scan mode
  // ===========================================================================

  task automatic expect_readies(input string when, input logic cfg_side, input logic core_side);
    if ({s_axil_awready, s_axil_wready, s_axil_arready} !== {3{cfg_side}})
      fail($sformatf("scan mode, %s: awready %b wready %b arready %b, expected %b", when,
                     s_axil_awready, s_axil_wready, s_axil_arready, cfg_side));
    if ({s_match_tready, s_pix_a_tready, s_pix_b_tready} !== {3{core_side}})
      fail($sformatf("scan mode, %s: match, view A and view B tready %b %b %b, expected %b", when,
                     s_match_tready, s_pix_a_tready, s_pix_b_tready, core_side));
  endtask

  // With scan_mode high each synchronizer passes its reset straight through,
  // so the readies of a domain follow its reset at the first edge of its clock
  task automatic check_scan_reset();
    scan_mode = 1'b1;
    axil_write(REG_SMOOTH, 32'h1234);
    start_block();

    // cfg_rst_n half a core_clk cycle before a cfg_clk edge
    cfg_step();
    @(negedge core_clk);
    expect_readies("before cfg_rst_n falls", 1'b1, 1'b1);
    cfg_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      cfg_step();
      expect_readies($sformatf("cfg_clk edge %0d after cfg_rst_n falls", edge_count), 1'b0, 1'b1);
    end
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    cfg_step();
    expect_readies("first cfg_clk edge after cfg_rst_n rises", 1'b1, 1'b1);
    wait_cycles(16);
    expect_register("SMOOTH after cfg_rst_n in scan mode", REG_SMOOTH, 32'h0100);
    expect_register("STATUS after cfg_rst_n in scan mode", REG_STATUS, STATUS_RUNNING);

    // core_rst_n half a cycle before a core_clk edge
    wait_cycles(4);
    core_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(negedge core_clk);
      expect_readies($sformatf("core_clk edge %0d after core_rst_n falls", edge_count), 1'b1, 1'b0);
    end
    core_rst_n = 1'b1;
    @(negedge core_clk);
    expect_readies("first core_clk edge after core_rst_n rises", 1'b1, 1'b1);
    expect_register("STATUS after core_rst_n in scan mode", REG_STATUS, 32'h0);
    expect_register("IRQ_STATUS after core_rst_n in scan mode", REG_IRQ_STATUS, IRQ_CORE_RESET);
    scan_mode = 1'b0;
  endtask

  // ===========================================================================
  // Register access rules
  // ===========================================================================

  task automatic check_reset_values();
    expect_register("ID", REG_ID, ID_VALUE);
    expect_register("CTRL", REG_CTRL, 32'h0);
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, 32'h0);
    expect_register("IRQ_ENABLE", REG_IRQ_ENABLE, 32'h0);
    expect_register("SMOOTH", REG_SMOOTH, 32'h0100);
    expect_register("PRIOR", REG_PRIOR, 32'h0010);
    expect_register("THRESHOLD", REG_THRESHOLD, 32'h0200);
  endtask

  task automatic check_core_reset_values();
    expect_register("STATUS", REG_STATUS, 32'h0);
    expect_register("MATCH_COUNT", REG_MATCH_COUNT, 32'h0);
    expect_register("OUTLIER_COUNT", REG_OUTLIER_COUNT, 32'h0);
    expect_register("DROP_COUNT", REG_DROP_COUNT, 32'h0);
    expect_register("SOLVE_CYCLES", REG_SOLVE_CYCLES, 32'h0);
  endtask

  task automatic check_register_access();
    logic [31:0] data;

    // Field widths and byte strobes
    axil_write(REG_SMOOTH, 32'hFFFF_FFFF);
    expect_register("SMOOTH after all ones", REG_SMOOTH, 32'h0000_FFFF);
    axil_write(REG_SMOOTH, 32'h1234_5678, 4'b0001);
    expect_register("SMOOTH after a byte 0 write", REG_SMOOTH, 32'h0000_FF78);
    axil_write(REG_SMOOTH, 32'h1234_5678, 4'b0010);
    expect_register("SMOOTH after a byte 1 write", REG_SMOOTH, 32'h0000_5678);
    axil_write(REG_PRIOR, 32'h0000_ABCD);
    expect_register("PRIOR", REG_PRIOR, 32'h0000_ABCD);
    axil_write(REG_THRESHOLD, 32'h0000_0000);
    expect_register("THRESHOLD", REG_THRESHOLD, 32'h0000_0000);
    axil_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register("IRQ_ENABLE after all ones", REG_IRQ_ENABLE, 32'h0000_003F);
    axil_write(REG_IRQ_ENABLE, 32'h0);

    // Read-only and unlisted addresses
    axil_write(REG_ID, 32'h0);
    expect_register("ID after a write", REG_ID, ID_VALUE);
    axil_write(REG_MATCH_COUNT, 32'hFFFF_FFFF);
    expect_register("MATCH_COUNT after a write", REG_MATCH_COUNT, 32'h0);
    axil_write(12'h030, 32'hFFFF_FFFF);
    expect_register("offset 0x030", 12'h030, 32'h0);
    expect_register("offset 0xFFC", 12'hFFC, 32'h0);
    expect_register("offset 0x001", 12'h001, 32'h0);
    axil_write(12'h016, 32'hFFFF_FFFF);
    expect_register("SMOOTH after a write to 0x016", REG_SMOOTH, 32'h0000_5678);

    // A write and a read of one register in the same cycle
    axil_lock();
    cfg_step();
    fork
      axil_write_raw(REG_THRESHOLD, 32'h0000_0321, 4'hF);
      axil_read_raw(REG_THRESHOLD, data);
    join
    axil_unlock();
    expect_equal("THRESHOLD read with its write", data, 32'h0000_0321);
  endtask

  // ===========================================================================
  // Halts on a band of the other seam and lists held behind a band
  // ===========================================================================

  localparam logic [31:0] STATUS_BAND_SEAM  = 32'h0000_0200;
  localparam logic [31:0] STATUS_PRIOR_BOTH = STATUS_PRIOR_SEAM0 | STATUS_PRIOR_SEAM1;
  localparam logic [31:0] STATUS_READY_BOTH = STATUS_RUNNING | STATUS_READY_SEAM0 | STATUS_READY_SEAM1
                                              | STATUS_PRIOR_BOTH;
  localparam logic [31:0] STATUS_HALTED     = STATUS_PRIOR_BOTH;

  // Rows sent of a band that the block discards, more than the ring holds,
  // rows sent of a band that halts the block, and rows checked of the last band
  localparam int CUT_ROWS     = 16;
  localparam int HALT_ROWS    = 4;
  localparam int ROWS_CHECKED = 64;

  // A list offered while its seam's band is READY or WARPING waits on tready
  // until output row match_hold_rows
  bit match_hold_watch = 1'b0;
  int match_hold_rows  = 0;

  always @(negedge core_clk)
    if (match_hold_watch) begin
      if (out_row >= match_hold_rows)
        match_hold_watch <= 1'b0;
      else if (s_match_tready !== 1'b0)
        fail($sformatf("s_match_tready high at output row %0d, before the band of its seam has been warped",
                       out_row));
    end

  // No output beat leaves from the band that halts the block until START,
  // and every input takes a beat in each cycle once the halt has been seen
  bit output_quiet = 1'b0;
  bit inputs_open  = 1'b0;
  int halt_errors  = 0;

  task automatic fail_halted(input string message);
    halt_errors++;
    if (halt_errors <= 8)
      fail(message);
    else
      errors++;
  endtask

  always @(negedge core_clk) begin
    if (output_quiet && m_pix_tvalid !== 1'b0)
      fail_halted("m_pix_tvalid high while halted");
    if (inputs_open && {s_pix_a_tready, s_pix_b_tready, s_match_tready} !== 3'b111)
      fail_halted($sformatf("tready of view A, view B and matches %b %b %b while halted", s_pix_a_tready,
                            s_pix_b_tready, s_match_tready));
  end

  task automatic wait_bands_sent(input string what, input int limit);
    for (int waited = 0; pixel_busy[0] || pixel_busy[1]; waited++) begin
      if (waited == limit)
        report_hang(what);
      @(negedge core_clk);
    end
  endtask

  task automatic wait_list_taken(input int limit, input string what);
    for (int waited = 0; match_busy; waited++) begin
      if (waited == limit)
        report_hang(what);
      @(negedge core_clk);
    end
  endtask

  task automatic send_list_within(input int seam, input int limit, input string what);
    match_busy = 1'b1;
    fork
      send_list(seam);
    join_none
    wait_list_taken(limit, what);
  endtask

  // The list is offered at once while band band_index (of its seam) is
  // warped, and runs in the background
  task automatic offer_held_list(input int seam, input int band_index);
    match_hold_rows  = (band_index + 1) * ROWS_PER_BAND;
    match_hold_watch = 1'b1;
    match_busy       = 1'b1;
    fork
      send_list(seam);
    join_none
  endtask

  // The held list must have its first beat taken within 64 cycles after the
  // last output beat of the band
  task automatic check_held_list(input int seam, input int band_index);
    int hold_cycles;
    wait_rows(match_hold_rows);
    wait_list_taken(1000, $sformatf("seam %0d list held behind band %0d", seam, band_index));
    hold_cycles = list_start_cycle[seam] - band_last_cycle[band_index];
    $display("seam %0d list taken %0d cycles after the last output beat of band %0d", seam,
             hold_cycles, band_index);
    if (hold_cycles <= 0 || hold_cycles > 64)
      fail($sformatf("seam %0d list taken %0d cycles after band %0d ended", seam, hold_cycles,
                     band_index));
  endtask

  // Reads IRQ_STATUS until BAND_SKIPPED is set, then the halted state. No
  // other event may stand beside it, except those in allowed. With
  // stop_on_miss clear, a missing halt fails the run without ending it.
  task automatic wait_halt(input string band, input logic [31:0] status, input logic [31:0] allowed,
                           input bit stop_on_miss = 1'b1);
    logic [31:0] events;
    int          first;
    first  = cycle;
    events = '0;
    while (events[4] !== 1'b1) begin
      if (cycle > first + CUT_ROWS * BEATS_PER_ROW) begin
        if (stop_on_miss)
          report_hang($sformatf("waiting for BAND_SKIPPED at %s", band));
        fail($sformatf("BAND_SKIPPED not set within %0d cycles of %s", CUT_ROWS * BEATS_PER_ROW, band));
        break;
      end
      axil_read(REG_IRQ_STATUS, events);
    end
    if (events[4] === 1'b1)
      $display("BAND_SKIPPED read %0d cycles after %s started", cycle - first, band);
    if ((events & ~allowed) != IRQ_BAND_SKIPPED)
      fail($sformatf("IRQ_STATUS 0x%08h at the halt on %s", events, band));
    wait_cycles(16);
    expect_register($sformatf("STATUS after the halt on %s", band), REG_STATUS, status);
  endtask

  task automatic restart_after_halt(input string band, input logic [31:0] events);
    logic [31:0] enable;
    expect_register($sformatf("IRQ_STATUS before START, after the halt on %s", band), REG_IRQ_STATUS,
                    IRQ_BAND_SKIPPED | events);
    axil_read(REG_IRQ_ENABLE, enable);
    if (irq !== |((IRQ_BAND_SKIPPED | events) & enable))
      fail($sformatf("irq %b while halted, with IRQ_ENABLE 0x%08h", irq, enable));
    expect_register($sformatf("STATUS before START, after the halt on %s", band), REG_STATUS,
                    STATUS_HALTED);
    inputs_open  = 1'b0;
    output_quiet = 1'b0;
    start_block();
    axil_write(REG_IRQ_STATUS, IRQ_BAND_SKIPPED | events);
    expect_register("IRQ_STATUS after clearing the halt's events", REG_IRQ_STATUS, 32'h0);
  endtask

  // START is written while a solve from before the halt runs. Reads of
  // STATUS must show RUNNING low while SOLVER_BUSY is high, and RUNNING high
  // within 64 cycles of the first read with SOLVER_BUSY low.
  task automatic start_during_solve();
    logic [31:0] status;
    int          reads;
    int          busy_reads;
    int          idle_cycle;
    axil_write(REG_CTRL, 32'h1);
    reads      = 0;
    busy_reads = 0;
    idle_cycle = -1;
    status     = '0;
    while (status[0] !== 1'b1) begin
      if (reads == 8000)
        report_hang("waiting for RUNNING after START during a solve");
      axil_read(REG_STATUS, status);
      reads++;
      if (status[1] === 1'b1) begin
        busy_reads++;
        if (status[0] === 1'b1)
          fail($sformatf("STATUS 0x%08h: RUNNING set while the solve from before the halt runs", status));
      end else if (idle_cycle < 0) begin
        idle_cycle = cycle;
      end
      if (idle_cycle >= 0 && status[0] !== 1'b1 && cycle > idle_cycle + 64) begin
        fail($sformatf("RUNNING still low %0d cycles after SOLVER_BUSY fell", cycle - idle_cycle));
        break;
      end
    end
    $display("START during a solve: %0d of %0d STATUS reads with SOLVER_BUSY, RUNNING read at cycle %0d",
             busy_reads, reads, cycle);
    if (busy_reads == 0)
      fail("the solve from before the halt had ended when START was written");
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Output stall at the end of the workload
  localparam int STALL_ROWS_LEFT = 6;
  localparam int STALL_SETTLE    = 64;
  localparam int STALL_CYCLES    = 256;

  // Rows of a frame 0 band still to come when the next frame's list of its
  // seam is offered
  localparam int HOLD_ROWS = 32;

  task automatic run_workload();
    int          solve_cycles [2];
    int          later_cycles;
    logic [31:0] status;
    load_case("workload");
    band_seam[0] = 0;
    band_seam[1] = 1;
    band_seam[2] = 0;
    power_up();
    write_case_registers();
    axil_write(REG_IRQ_ENABLE, IRQ_SOLVE_DONE);
    start_block();

    // The lists arrive back to back, so the seam 1 figure includes its wait
    // for the seam 0 solve
    send_list(0);
    send_list(1);
    wait_solve(0, 0, solve_cycles[0]);
    wait_solve(1, 1, solve_cycles[1]);
    expect_register("STATUS with both seams ready", REG_STATUS, STATUS_READY_BOTH);

    // Both bands at one beat a cycle
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    pixel_strict  = 1'b1;
    output_strict = 1'b1;
    start_bands(0, 0, ROWS_PER_BAND, 0, 1, ROWS_PER_BAND);
    wait_rows(16);
    axil_read(REG_STATUS, status);
    if ((status & (STATUS_BAND_ACTIVE | STATUS_READY_SEAM0 | STATUS_READY_SEAM1))
        != (STATUS_BAND_ACTIVE | STATUS_READY_SEAM1))
      fail($sformatf("STATUS 0x%08h during band 0", status));

    // The frame 1 seam 0 list is offered late in band 0 and waits for its
    // end. Its solve then runs during band 1.
    wait_rows(ROWS_PER_BAND - HOLD_ROWS);
    offer_held_list(0, 0);
    wait_rows(ROWS_PER_BAND);
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    check_held_list(0, 0);
    wait_solve(0, 2, later_cycles);

    // Likewise the seam 1 list waits for the end of band 1
    wait_rows(2 * ROWS_PER_BAND - HOLD_ROWS);
    offer_held_list(1, 1);

    // Output stall near the end of band 1, after both views have sent the
    // whole band. The line buffers then hold every remaining row and have no
    // work, so their unit clocks must stop (plan, section 9).
    wait (!pixel_busy[0] && !pixel_busy[1]);
    wait_rows(2 * ROWS_PER_BAND - STALL_ROWS_LEFT);
    pixel_strict  = 1'b0;
    output_strict = 1'b0;
    output_rate   = RATE_STALL;
    $display("output stalled at band 1 row %0d beat %0d", out_row - ROWS_PER_BAND, out_beat);
    if (out_row > 2 * ROWS_PER_BAND - STALL_ROWS_LEFT)
      fail($sformatf("band 1 input ended late, at output row %0d", out_row));
    wait_cycles(STALL_SETTLE);
    mws_sram_checker_pkg::line_buffers_off = 1'b1;
    wait_cycles(STALL_CYCLES);
    mws_sram_checker_pkg::line_buffers_off = 1'b0;
    output_rate = RATE_FULL;
    check_held_list(1, 1);

    if (pixel_accepted[0] != 2 * BAND_BEATS || pixel_accepted[1] != 2 * BAND_BEATS)
      fail($sformatf("pixel beats accepted %0d and %0d", pixel_accepted[0], pixel_accepted[1]));
    expect_register("STATUS after both bands", REG_STATUS,
                    STATUS_RUNNING | STATUS_SOLVER_BUSY | STATUS_READY_SEAM0 | STATUS_PRIOR_BOTH);
    expect_register("IRQ_STATUS after both bands", REG_IRQ_STATUS, IRQ_BAND_DONE);

    print_figure("band_cycles", band_last_cycle[0] - band_first_cycle[0] + 1);
    print_figure("solve_cycles", solve_cycles[0] > solve_cycles[1] ? solve_cycles[0] : solve_cycles[1]);

    // Frame 1 sends its bands in swapped order while the seam 1 solve runs.
    // The seam 1 band halts the block, and the seam 0 band after it is
    // discarded. START then waits for the end of that solve.
    axil_write(REG_IRQ_STATUS, IRQ_BAND_DONE);
    output_quiet = 1'b1;
    start_bands(1, 1, HALT_ROWS, 0, 0, 0);
    wait_halt("band 1 of frame 1", STATUS_HALTED | STATUS_SOLVER_BUSY, 32'h0);
    inputs_open = 1'b1;
    wait_bands_sent("band 1 of frame 1 while halted", 2 * HALT_ROWS * BEATS_PER_ROW);
    start_bands(1, 0, CUT_ROWS, 0, 0, 0);
    wait_bands_sent("band 0 of frame 1 while halted", 2 * CUT_ROWS * BEATS_PER_ROW);
    expect_register("IRQ_STATUS while halted", REG_IRQ_STATUS, IRQ_BAND_SKIPPED);
    if (irq !== 1'b0)
      fail("irq high while halted, with only SOLVE_DONE enabled");
    start_during_solve();
    inputs_open  = 1'b0;
    output_quiet = 1'b0;
    wait_solve(1, 3, later_cycles);
    expect_register("IRQ_STATUS after the restart", REG_IRQ_STATUS, IRQ_BAND_SKIPPED);
    axil_write(REG_IRQ_STATUS, IRQ_BAND_SKIPPED);
    expect_register("IRQ_STATUS after clearing BAND_SKIPPED", REG_IRQ_STATUS, 32'h0);

    // Frame 2 is solved from the frame 1 solutions, and its seam 0 band is
    // checked in part
    send_list_within(0, 1000, "frame 2 seam 0 list after START");
    send_list(1);
    output_stop_row = 2 * ROWS_PER_BAND + ROWS_CHECKED;
    start_bands(2, 0, ROWS_PER_BAND, 0, 0, 0);
    wait_solve(0, 4, later_cycles);
    wait_solve(1, 5, later_cycles);
    wait_rows(2 * ROWS_PER_BAND + ROWS_CHECKED);
  endtask

  task automatic run_half();
    int solve_cycles;
    load_case("workload");
    band_seam[0] = 0;
    band_seam[1] = 1;
    power_up();
    write_case_registers();
    axil_write(REG_IRQ_ENABLE, IRQ_SOLVE_DONE);
    start_block();

    // Valid every other cycle on every input, tready every other cycle
    pixel_rate  = RATE_HALF;
    match_rate  = RATE_HALF;
    output_rate = RATE_HALF;
    send_list(0);
    wait_solve(0, 0, solve_cycles);
    start_bands(0, 0, ROWS_PER_BAND, 0, 0, 0);
    send_list(1);
    wait_rows(8);
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    wait_rows(72);
    $display("FIGURE load_end_ns %0d", longint'($realtime));
  endtask

  task automatic run_idle();
    load_case("workload");
    band_seam[0] = 0;
    power_up();

    // No SRAM is enabled without traffic, in scan mode or out of it
    mws_sram_checker_pkg::no_traffic = 1'b1;
    check_scan_reset();
    power_up();
    check_reset_values();
    check_core_reset_values();
    check_register_access();
    write_case_registers();
    start_block();
    expect_register("STATUS after START", REG_STATUS, STATUS_RUNNING);

    // Clocks only, no traffic
    wait_cycles(16);
    output_idle_check = 1'b1;
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    for (int i = 0; i < 20000; i++) begin
      @(negedge core_clk);
      if (s_pix_a_tready !== 1'b1 || s_pix_b_tready !== 1'b1 || s_match_tready !== 1'b1) begin
        fail("an input tready is not high while idle");
        break;
      end
      if (irq !== 1'b0) begin
        fail("irq is not low while idle");
        break;
      end
    end
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    output_idle_check = 1'b0;

    expect_register("STATUS after idle", REG_STATUS, STATUS_RUNNING);
    expect_register("IRQ_STATUS after idle", REG_IRQ_STATUS, 32'h0);
    if (out_beats != 0)
      fail("output beats while idle");
  endtask

  bit reader_stop = 1'b0;

  task automatic register_reader();
    logic [31:0] data;
    while (!reader_stop) begin
      expect_register("ID", REG_ID, ID_VALUE);
      axil_read(REG_STATUS, data);
      if (data[0] !== 1'b1 || data[10] !== 1'b0)
        fail($sformatf("STATUS 0x%08h while running", data));
      expect_register("SMOOTH", REG_SMOOTH, case_regs[0][31:0] & 32'hFFFF);
      expect_register("DROP_COUNT", REG_DROP_COUNT, 32'h0);
      axil_write(REG_IRQ_ENABLE, IRQ_SOLVE_DONE);
      axil_read(REG_IRQ_STATUS, data);
    end
  endtask

  task automatic run_backpressure();
    int          solve_cycles;
    int          bound;
    int          waited;
    logic [31:0] data;
    load_case("workload");
    band_seam[0] = 0;
    band_seam[1] = 1;
    power_up();
    write_case_registers();
    axil_write(REG_IRQ_ENABLE, IRQ_SOLVE_DONE);
    start_block();

    send_list(0);
    wait_solve(0, 0, solve_cycles);

    // Random valid, output ready and response readies, with reads running
    axil_random_ready = 1'b1;
    pixel_rate        = RATE_RANDOM;
    output_rate       = RATE_RANDOM;
    start_bands(0, 0, ROWS_PER_BAND, 0, 0, 0);
    fork
      register_reader();
    join_none
    send_list(1);
    wait_rows(12);

    // Long output stall until every input has stopped. The seam 0 list of
    // the next frame must wait while the seam 0 band is warped.
    output_rate = RATE_STALL;
    match_next  = 0;
    fork
      send_list(0);
    join_none
    waited = 0;
    while (waited < 20000 && (pixel_stall_run[0] < 64 || pixel_stall_run[1] < 64
                              || match_stall_run < 64)) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("inputs still moving after a 20000-cycle output stall: stalls %0d %0d %0d",
                     pixel_stall_run[0], pixel_stall_run[1], match_stall_run));

    // Output row out_row has started, so rows up to out_row + 7 may be in
    // the ring, plus up to one row of warp and output FIFO ahead of the port
    // and the eight-word write queue.
    bound = BEATS_PER_ROW * (out_row + 9) + 8;
    $display("stall: %0d and %0d beats accepted, %0d output beats, bound %0d", pixel_accepted[0],
             pixel_accepted[1], out_beats, bound);
    for (int v = 0; v < 2; v++)
      if (pixel_accepted[v] > bound)
        fail($sformatf("view %0d accepted %0d beats while stalled, above %0d", v, pixel_accepted[v],
                       bound));
    if (pixel_accepted[0] < BEATS_PER_ROW * (out_row + 4))
      fail("view A stopped before the ring was full");

    output_rate = RATE_RANDOM;
    wait_rows(40);
    reader_stop = 1'b1;
    wait (!axil_busy);
    $display("%0d register reads with random response readies", axil_reads);
    if (axil_reads < 100)
      fail($sformatf("only %0d register reads", axil_reads));
    axil_random_ready = 1'b0;
    axil_read(REG_IRQ_STATUS, data);
    if ((data & IRQ_PROTOCOL_ERROR) != 0)
      fail("PROTOCOL_ERROR set");
  endtask

  task automatic run_core_reset();
    int          solve_cycles;
    load_case("core_reset");
    band_seam[0] = 0;
    band_seam[1] = 0;
    band_seam[2] = 1;
    power_up();
    write_case_registers();
    axil_write(REG_IRQ_ENABLE, IRQ_SOLVE_DONE);
    start_block();

    // Frame 0 until core_rst_n in mid-band
    send_list(0);
    send_list(1);
    wait_solve(0, 0, solve_cycles);
    wait_solve(1, 1, solve_cycles);
    start_bands(0, 0, ROWS_PER_BAND, 0, 0, 0);
    wait_rows(300);
    while (out_beat < 64)
      @(negedge core_clk);
    fork
      begin
        // A list for seam 0 waits on tready while the seam 0 band is warped
        offer_match_beat({11'd0, 8'd0, 12'd0, 12'd0, 12'd100, 9'd100}, 1'b1, 1'b0);
        s_match_tvalid = 1'b0;
      end
    join_none
    wait_cycles(2);
    if (s_match_tvalid !== 1'b1)
      fail("a seam 0 match beat was taken while the seam 0 band was warped");
    pulse_core_reset(32);
    output_idle_check = 1'b1;

    // Beats stay offered through the release and are taken and discarded
    wait_cycles(12);
    pixel_stop[0] = 1'b1;
    pixel_stop[1] = 1'b1;
    wait (!pixel_busy[0] && !pixel_busy[1] && s_match_tvalid == 1'b0);
    reset_watch = 1'b0;
    wait_cycles(16);
    if (out_row < 300)
      fail("output rows lost before the core reset");
    output_resume_at_band(1);

    check_core_reset_values();
    expect_register("IRQ_STATUS after core reset", REG_IRQ_STATUS, IRQ_CORE_RESET);
    if (irq !== 1'b0)
      fail("irq high with only SOLVE_DONE enabled");
    axil_write(REG_IRQ_ENABLE, IRQ_SOLVE_DONE | IRQ_CORE_RESET);
    wait_cycles(8);
    if (irq !== 1'b1)
      fail("irq low with CORE_RESET set and enabled");
    axil_write(REG_IRQ_STATUS, 32'h0);
    expect_register("IRQ_STATUS after writing 0", REG_IRQ_STATUS, IRQ_CORE_RESET);
    axil_write(REG_IRQ_STATUS, IRQ_CORE_RESET);
    expect_register("IRQ_STATUS after writing 1", REG_IRQ_STATUS, 32'h0);
    wait_cycles(8);
    if (irq !== 1'b0)
      fail("irq high after CORE_RESET was cleared");
    axil_write(REG_IRQ_ENABLE, IRQ_SOLVE_DONE);

    // Frame 1 from the halted state, both solves from a zero prior
    start_block();
    send_list(0);
    send_list(1);
    wait_solve(0, 2, solve_cycles);
    wait_solve(1, 3, solve_cycles);
    output_idle_check = 1'b0;
    start_bands(1, 0, ROWS_PER_BAND, 0, 0, 0);
    wait_rows(ROWS_PER_BAND + 24);
  endtask

  // ===========================================================================
  // Configuration reset during a solve
  // ===========================================================================

  int cfg_reset_fall = -1000;
  bit cfg_reset_watch = 1'b0;

  // AXI4-Lite readies and valids and irq are low from the third cfg_clk edge
  // after cfg_rst_n falls until it rises
  always @(negedge core_clk) begin
    if (cfg_reset_watch && cfg_rst_n == 1'b0 && cfg_cycle >= cfg_reset_fall + 3) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0
          || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail("an AXI4-Lite ready or valid is not low during cfg reset");
      if (irq !== 1'b0)
        fail("irq is not low during cfg reset");
    end
  end

  task automatic run_cfg_reset();
    int          solve_cycles;
    logic [31:0] status;
    logic [31:0] data;
    load_case("cfg_reset");
    band_seam[0] = 0;
    band_seam[1] = 1;
    power_up();
    write_case_registers();
    axil_write(REG_IRQ_ENABLE, IRQ_SOLVE_DONE);
    start_block();

    // SMOOTH is written over and over while solve 0 runs, so that one write
    // lands between its reciprocal pass and its first sweep
    send_list(0);
    wait_cycles(64);
    while (irq !== 1'b1)
      axil_write(REG_SMOOTH, 32'h0800);
    wait_solve(0, 0, solve_cycles);
    expect_register("SMOOTH after the writes", REG_SMOOTH, 32'h0800);

    // cfg_rst_n while solve 1 runs, with its own copy of SMOOTH
    send_list(1);
    wait_cycles(2000);
    axil_read(REG_STATUS, status);
    if ((status & STATUS_SOLVER_BUSY) == 0)
      fail($sformatf("STATUS 0x%08h: solver not busy when cfg_rst_n falls", status));
    axil_lock();
    cfg_step();
    cfg_reset_watch = 1'b1;
    cfg_rst_n       = 1'b0;
    cfg_reset_fall  = cfg_cycle;
    repeat (8)
      cfg_step();
    cfg_rst_n = 1'b1;

    // A write and a read offered in the first cycle after the release
    fork
      axil_write_raw(REG_IRQ_ENABLE, IRQ_SOLVE_DONE, 4'hF);
      axil_read_raw(REG_IRQ_ENABLE, data);
    join
    axil_unlock();
    cfg_reset_watch = 1'b0;
    expect_equal("IRQ_ENABLE read with its write after cfg reset", data, IRQ_SOLVE_DONE);

    expect_register("ID", REG_ID, ID_VALUE);
    expect_register("CTRL", REG_CTRL, 32'h0);
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, 32'h0);
    expect_register("SMOOTH", REG_SMOOTH, 32'h0100);
    expect_register("PRIOR", REG_PRIOR, 32'h0010);
    expect_register("THRESHOLD", REG_THRESHOLD, 32'h0200);
    axil_read(REG_STATUS, status);
    if (status[0] !== 1'b1 || status[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h after cfg reset: block not running or solver not busy", status));
    expect_register("MATCH_COUNT after cfg reset", REG_MATCH_COUNT,
                    32'(case_counts[0][8:0]) | (32'(case_counts[2][8:0]) << 16));

    wait_solve(1, 1, solve_cycles);
    start_bands(0, 0, ROWS_PER_BAND, 0, 1, ROWS_PER_BAND);
    wait_rows(ROWS_PER_BAND + 32);
  endtask

  // ===========================================================================
  // Range ends, drops and an empty seam
  // ===========================================================================

  // Column 100, row 3900, confidence 255
  localparam logic [63:0] OUTSIDE_MATCH = {11'd0, 8'd255, 12'd0, 12'd0, 12'd3900, 9'd100};

  // Writes 0 to DROP_COUNT with all three channels idle, and offers a read
  // of it in the same cfg_clk cycle or in the cycle after the write is taken
  task automatic clear_drop_count(input int read_delay, output logic [31:0] data);
    axil_lock();
    cfg_step();
    if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b111)
      fail("AXI4-Lite readies not all high ahead of the DROP_COUNT write");
    if (read_delay == 0) begin
      fork
        axil_write_raw(REG_DROP_COUNT, 32'h0, 4'hF);
        axil_read_raw(REG_DROP_COUNT, data);
      join
    end else begin
      fork
        axil_address_write(REG_DROP_COUNT);
        axil_data_write(32'h0, 4'hF);
      join
      fork
        axil_write_response();
        axil_read_raw(REG_DROP_COUNT, data);
      join
    end
    axil_unlock();
  endtask

  // Offsets in core_clk cycles of a dropped match from the edge that takes a
  // clearing write of DROP_COUNT
  localparam int SWEEP_FIRST = -8;
  localparam int SWEEP_LAST  = 12;

  // The count left by a drop near the clear must be 0 before some offset and
  // 1 from there on. A drop ahead of each trial makes a lost clear show as 2.
  task automatic drop_clear_sweep();
    logic [31:0] count;
    int          base;
    int          offset;
    int          counted_from;
    int          cleared;
    counted_from = SWEEP_LAST + 1;
    cleared      = 0;
    for (int target = SWEEP_FIRST; target <= SWEEP_LAST; target++) begin
      offer_match_beat(OUTSIDE_MATCH, 1'b0, 1'b1);
      s_match_tvalid = 1'b0;
      wait_cycles(16);

      axil_lock();
      cfg_step();
      base = cycle;
      fork
        begin
          wait_cycles(8);
          if ({s_axil_awready, s_axil_wready} !== 2'b11)
            fail("AXI4-Lite write readies low in the DROP_COUNT sweep");
          fork
            axil_address_write(REG_DROP_COUNT);
            axil_data_write(32'h0, 4'hF);
          join
          axil_write_response();
        end
        begin
          while (cycle < base + 9 + target)
            @(negedge core_clk);
          offer_match_beat(OUTSIDE_MATCH, 1'b0, 1'b1);
          s_match_tvalid = 1'b0;
        end
      join
      axil_unlock();

      wait_cycles(32);
      axil_read(REG_DROP_COUNT, count);
      offset = match_accept_cycle - (base + 10);
      $display("drop at offset %0d from the clearing write: DROP_COUNT %0d", offset, count);
      if (count > 1)
        fail($sformatf("DROP_COUNT %0d after a clearing write with a drop at offset %0d", count, offset));
      else if (count == 1 && offset < counted_from)
        counted_from = offset;
      else if (count == 0 && offset > counted_from)
        fail($sformatf("a drop at offset %0d was cleared, one at offset %0d was counted", offset,
                       counted_from));
      if (count == 0)
        cleared++;
    end
    if (cleared == 0 || counted_from > SWEEP_LAST)
      fail($sformatf("the DROP_COUNT sweep does not cross the clear: %0d drops cleared", cleared));
  endtask

  task automatic run_edges();
    int          solve_cycles;
    logic [31:0] data;
    load_case("edges");
    band_seam[0] = 0;
    power_up();
    write_case_registers();
    axil_write(REG_IRQ_ENABLE, IRQ_SOLVE_DONE);
    start_block();

    send_list(0);
    wait_solve(0, 0, solve_cycles);
    if (list_dropped == 0)
      fail("the edges case drops no match");
    expect_register("DROP_COUNT", REG_DROP_COUNT, list_dropped);
    expect_register("IRQ_STATUS after drops", REG_IRQ_STATUS, IRQ_MATCH_DROPPED);
    axil_write(REG_IRQ_STATUS, IRQ_MATCH_DROPPED);
    clear_drop_count(0, data);
    expect_equal("DROP_COUNT read in the cycle of its clearing write", data, 32'h0);
    expect_register("DROP_COUNT after a write", REG_DROP_COUNT, 32'h0);

    // The seam 1 list opens with matches below the band, which are dropped
    for (int i = 0; i < 4; i++)
      offer_match_beat(OUTSIDE_MATCH, 1'b0, 1'b1);
    s_match_tvalid = 1'b0;
    wait_cycles(16);
    expect_register("DROP_COUNT after four drops", REG_DROP_COUNT, 32'd4);
    clear_drop_count(1, data);
    expect_equal("DROP_COUNT read one cycle after its clearing write", data, 32'h0);
    drop_clear_sweep();
    axil_write(REG_IRQ_STATUS, IRQ_MATCH_DROPPED);

    // An empty seam is one beat of confidence zero, sent here with reserved
    // bits set and the wrong seam in tuser
    match_faults = 1'b1;
    send_list(1);
    match_faults = 1'b0;
    wait_solve(1, 1, solve_cycles);
    expect_register("IRQ_STATUS after the empty seam", REG_IRQ_STATUS, IRQ_PROTOCOL_ERROR);
    axil_write(REG_IRQ_STATUS, IRQ_PROTOCOL_ERROR);
    expect_register("IRQ_STATUS after clearing PROTOCOL_ERROR", REG_IRQ_STATUS, 32'h0);

    // View B pauses at the start of band 0 row 10. Once the warp has caught
    // up, its write queue meets the reads at another phase, where it must at
    // times write a row's first word ahead of the last word of the row before.
    pixel_pause_view   = 1;
    pixel_pause_seam   = 0;
    pixel_pause_row    = 10;
    pixel_pause_cycles = 16;

    // Band 0 carries pixel protocol errors from row 64 on
    first_band_faults = 1'b1;
    start_bands(0, 0, ROWS_PER_BAND, 0, 0, 0);
    wait (pixel_accepted[0] >= (FAULT_SPACING - 4) * BEATS_PER_ROW
          && pixel_accepted[1] >= (FAULT_SPACING - 4) * BEATS_PER_ROW);
    expect_register("IRQ_STATUS in band 0 ahead of its errors", REG_IRQ_STATUS, 32'h0);
    for (int fault = 1; fault <= 4; fault++) begin
      wait (pixel_accepted[0] >= (fault * FAULT_SPACING + 1) * BEATS_PER_ROW
            && pixel_accepted[1] >= (fault * FAULT_SPACING + 1) * BEATS_PER_ROW);
      axil_read(REG_IRQ_STATUS, data);
      if (data != IRQ_PROTOCOL_ERROR)
        fail($sformatf("IRQ_STATUS 0x%08h after the error in band 0 row %0d", data, fault * FAULT_SPACING));
      axil_write(REG_IRQ_STATUS, IRQ_PROTOCOL_ERROR);
      axil_read(REG_IRQ_STATUS, data);
      if ((data & IRQ_PROTOCOL_ERROR) != 0)
        fail($sformatf("PROTOCOL_ERROR set again after band 0 row %0d", fault * FAULT_SPACING));
    end
    first_band_faults = 1'b0;
    wait_rows(ROWS_PER_BAND);
    wait_bands_sent("band 0", 1000);
    pixel_pause_view = -1;
    wait_cycles(32);
    expect_register("IRQ_STATUS after band 0", REG_IRQ_STATUS, IRQ_BAND_DONE);
    axil_write(REG_IRQ_STATUS, IRQ_BAND_DONE);
    expect_register("STATUS after band 0", REG_STATUS,
                    STATUS_RUNNING | STATUS_READY_SEAM1 | STATUS_PRIOR_BOTH | STATUS_BAND_SEAM);

    // View B loses its seam 1 band. View A sends its seam 1 band first, with
    // tuser[0] low on the first beat, which is a protocol error but still
    // starts the band by the count. The band must wait for view B.
    output_quiet         = 1'b1;
    pixel_first_fault[0] = 1'b1;
    fork
      drive_bands(0, 0, 1, HALT_ROWS, 0, 0, 0);
    join_none
    wait (pixel_accepted[0] >= BAND_BEATS + BEATS_PER_ROW);
    wait_cycles(16);
    expect_register("IRQ_STATUS with view A alone in band 1", REG_IRQ_STATUS, IRQ_PROTOCOL_ERROR);
    axil_write(REG_IRQ_STATUS, IRQ_PROTOCOL_ERROR);
    expect_register("STATUS with view A alone in band 1", REG_STATUS,
                    STATUS_RUNNING | STATUS_READY_SEAM1 | STATUS_PRIOR_BOTH | STATUS_BAND_SEAM);

    // View B sends the seam 0 band of the next frame, which halts the block
    fork
      drive_bands(1, 1, 0, HALT_ROWS, 0, 0, 0);
    join_none
    wait_halt("view B band 0 of frame 1", STATUS_HALTED, 32'h0);
    inputs_open = 1'b1;
    wait_bands_sent("bands of view A and view B while halted", 2 * HALT_ROWS * BEATS_PER_ROW);
    restart_after_halt("view B band 0 of frame 1", 32'h0);
    expect_register("STATUS after START", REG_STATUS, STATUS_RUNNING | STATUS_PRIOR_BOTH);
  endtask

  // ===========================================================================
  // Lost band, lists after the halt, band ahead of its solve
  // ===========================================================================

  // Offset in cycles of the first beat of the frame 1 seam 0 list from the
  // handshake of the first beat of the band that halts the block, the last
  // offset at which a beat is still taken into its list, and the leading
  // beats of that list that lie below the band
  localparam int WINDOW_START = 2;
  localparam int WINDOW_LAST  = 3;
  localparam int WINDOW_BEATS = 16;

  int window_counted = 0;

  // Sends the next list back to back, its first beat offered at once, and
  // counts the beats below the band that are taken up to WINDOW_LAST cycles
  // after reference
  task automatic send_window_list(input int reference);
    logic [67:0] entry;
    int          offset;
    int          sent;
    match_busy     = 1'b1;
    window_counted = 0;
    sent           = 0;
    do begin
      entry = match_entries[match_next];
      match_next++;
      offer_match_beat(entry[63:0], entry[65], entry[64]);
      offset = match_accept_cycle - reference;
      if (sent < WINDOW_BEATS && entry[20:9] < 12'd3840)
        fail("the frame 1 seam 0 list does not open with matches below the band");
      if (sent < WINDOW_LAST - WINDOW_START + 1 && offset != WINDOW_START + sent)
        fail($sformatf("beat %0d of the frame 1 seam 0 list taken at offset %0d, expected %0d", sent,
                       offset, WINDOW_START + sent));
      if (offset <= WINDOW_LAST && entry[20:9] >= 12'd3840)
        window_counted++;
      if (sent < 6)
        $display("frame 1 seam 0 list: beat %0d taken at offset %0d from the band", sent, offset);
      sent++;
    end while (!entry[65]);
    s_match_tvalid = 1'b0;
    match_busy     = 1'b0;
  endtask

  task automatic send_discarded_list();
    logic [67:0] entry;
    match_busy = 1'b1;
    do begin
      entry = match_entries[match_next];
      match_next++;
      offer_match_beat(entry[63:0], entry[65], entry[64]);
    end while (!entry[65]);
    s_match_tvalid = 1'b0;
    match_busy     = 1'b0;
  endtask

  task automatic run_sequence();
    int          solve_cycles;
    int          early_beats;
    int          accepted;
    int          reference;
    logic [31:0] counts;
    load_case("sequence");
    band_seam[0] = 0;
    band_seam[1] = 1;
    band_seam[2] = 0;
    power_up();
    write_case_registers();
    axil_write(REG_IRQ_ENABLE, IRQ_SOLVE_DONE);
    start_block();

    // Frame 0: both seams solved before the seam 0 band. A START between the
    // lists must not send the seam 1 list back to seam 0.
    send_list(0);
    axil_write(REG_CTRL, 32'h1);
    send_list(1);
    wait_solve(0, 0, solve_cycles);
    wait_solve(1, 1, solve_cycles);
    expect_register("STATUS with both seams ready", REG_STATUS, STATUS_READY_BOTH);
    axil_write(REG_CTRL, 32'h1);
    expect_register("STATUS after START while running", REG_STATUS, STATUS_READY_BOTH);
    start_bands(0, 0, ROWS_PER_BAND, 0, 1, ROWS_PER_BAND);
    wait_rows(2 * ROWS_PER_BAND);
    wait_bands_sent("frame 0 bands", 1000);
    wait_cycles(32);
    expect_register("STATUS after frame 0", REG_STATUS, STATUS_RUNNING | STATUS_PRIOR_BOTH);
    expect_register("IRQ_STATUS after frame 0", REG_IRQ_STATUS, IRQ_BAND_DONE);
    axil_write(REG_IRQ_STATUS, IRQ_BAND_DONE);
    expect_register("DROP_COUNT after frame 0", REG_DROP_COUNT, 32'h0);

    // Frame 1 loses its seam 0 band, and its seam 1 band arrives ahead of
    // the frame 1 lists, with the warp idle. The seam 0 list starts two
    // cycles after the handshake of the band's first beat, so that exactly
    // its first two beats are taken into the list, which the halt abandons.
    output_quiet = 1'b1;
    start_bands(1, 1, CUT_ROWS, 0, 0, 0);
    reference = band_accept_cycle[0];
    if (band_accept_cycle[1] != reference || reference != cycle)
      fail($sformatf("first beats of band 1 of frame 1 taken at cycles %0d and %0d, expected %0d",
                     band_accept_cycle[0], band_accept_cycle[1], cycle));
    if (reference <= band_last_cycle[1])
      fail("band 1 of frame 1 started before band 1 of frame 0 had been sent");
    while (cycle < reference + WINDOW_START - 1)
      @(negedge core_clk);
    fork
      send_window_list(reference);
    join_none
    wait_halt("band 1 of frame 1", STATUS_HALTED, IRQ_MATCH_DROPPED);
    inputs_open = 1'b1;
    wait_list_taken(1000, "frame 1 seam 0 list while halted");
    send_discarded_list();
    wait_bands_sent("band 1 of frame 1 while halted", 2 * CUT_ROWS * BEATS_PER_ROW);
    $display("frame 1 seam 0 list: %0d beats below the band taken by offset %0d", window_counted,
             WINDOW_LAST);
    if (window_counted != WINDOW_LAST - WINDOW_START + 1)
      fail($sformatf("%0d beats of the frame 1 seam 0 list taken by offset %0d, expected %0d",
                     window_counted, WINDOW_LAST, WINDOW_LAST - WINDOW_START + 1));
    expect_register("DROP_COUNT after the halt", REG_DROP_COUNT, window_counted);
    axil_read(REG_MATCH_COUNT, counts);
    expect_equal("MATCH_COUNT seam 1 after the discarded list", 32'(counts[24:16]), case_counts[2][31:0]);

    // START in the gap after frame 1
    restart_after_halt("band 1 of frame 1", IRQ_MATCH_DROPPED);
    axil_write(REG_DROP_COUNT, 32'h0);

    // The frame 2 band arrives ahead of its lists. Rows 0 to 6 fit in the
    // ring, plus the write queue, and the input then waits for the solve.
    accepted        = pixel_accepted[0];
    output_stop_row = 2 * ROWS_PER_BAND + ROWS_CHECKED;
    start_bands(2, 0, ROWS_PER_BAND, 0, 0, 0);
    wait_cycles(3000);
    early_beats = pixel_accepted[0] - accepted;
    $display("band 0 of frame 2: %0d beats taken ahead of its solve", early_beats);
    if (early_beats > 7 * BEATS_PER_ROW + 8)
      fail($sformatf("%0d beats of a band taken ahead of its solve", early_beats));
    if (pixel_stall_run[0] < 1000 || pixel_stall_run[1] < 1000)
      fail("the band ahead of its solve was not held in the ring");
    send_list_within(0, 1000, "frame 2 seam 0 list");
    send_list_within(1, 1000, "frame 2 seam 1 list");
    wait_solve(0, 2, solve_cycles);
    wait_solve(1, 3, solve_cycles);
    expect_register("DROP_COUNT after frame 2", REG_DROP_COUNT, 32'h0);
    wait_rows(2 * ROWS_PER_BAND + ROWS_CHECKED);
  endtask

  // ===========================================================================
  // First band after START
  // ===========================================================================

  localparam logic [31:0] IRQ_ALL        = 32'h3F;
  localparam logic [31:0] IRQ_STEP_FAULT = IRQ_MATCH_DROPPED | IRQ_PROTOCOL_ERROR | IRQ_BAND_SKIPPED;

  // Rows that view A sends of its seam 1 band in case B, few enough for a
  // block that misses the halt to take them, and the first beat of the tail
  // of the halted band that arrives after START in case A
  localparam int VIEW_A_ROWS = 2;
  localparam int TAIL_BEAT   = 64;

  // In case C view A's band of the wrong seam starts this many cycles after
  // view B's band, so that the halt is timed from view A alone. The odd
  // count puts its first beat on the other cfg_clk phase than in cases A
  // and B.
  localparam int VIEW_A_DELAY = 17;

  // Both lists of a frame go out in the background. A list held on tready
  // fails the run without ending it, so that the output is still checked.
  task automatic offer_frame_lists(input int frame, input int limit);
    match_busy = 1'b1;
    fork
      begin
        send_list(0);
        send_list(1);
      end
    join_none
    for (int waited = 0; match_busy; waited++) begin
      if (waited == limit) begin
        fail($sformatf("frame %0d lists not taken within %0d cycles after START", frame, limit));
        break;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic drive_tail(input int view, input int frame, input int seam, input int row);
    pixel_busy[view] = 1'b1;
    for (int beat = TAIL_BEAT; beat < BEATS_PER_ROW; beat++)
      offer_pixel_beat(view, pixel_beat(frame, seam, view, row, beat), beat == BEATS_PER_ROW - 1,
                       {seam[0], 1'b0});
    pix_valid[view]  = 1'b0;
    pixel_busy[view] = 1'b0;
  endtask

  task automatic start_frame(input int first_solve);
    int solve_cycles;
    start_block();
    send_list(0);
    send_list(1);
    wait_solve(0, first_solve, solve_cycles);
    wait_solve(1, first_solve + 1, solve_cycles);
    expect_register("STATUS with both seams ready", REG_STATUS, STATUS_READY_BOTH);
  endtask

  task automatic expect_in_step(input string band);
    logic [31:0] events;
    axil_read(REG_IRQ_STATUS, events);
    if ((events & IRQ_STEP_FAULT) != 0)
      fail($sformatf("IRQ_STATUS 0x%08h after %s", events, band));
  endtask

  // Index of the last core_clk edge that was also a cfg_clk edge
  int cfg_edge_cycle = 0;

  always @(posedge cfg_clk)
    cfg_edge_cycle <= cycle + 1;

  // With every event enabled and none set before the band, irq rises at the
  // edge that sets BAND_SKIPPED. That edge must be 4 or 5 edges after the
  // handshake, whichever is a cfg_clk edge.
  task automatic check_skip_latency(input string band, input int handshake);
    int latency;
    int expected;
    latency  = irq_rise_cycle - handshake;
    expected = ((handshake + 4 - cfg_edge_cycle) % 2 == 0) ? 4 : 5;
    $display("BAND_SKIPPED set %0d core_clk edges after the first beat of %s, expected %0d", latency,
             band, expected);
    if (latency != expected)
      fail($sformatf("BAND_SKIPPED set %0d core_clk edges after the first beat of %s, expected %0d",
                     latency, band, expected));
  endtask

  task automatic run_first_band();
    load_case("first_band");
    band_seam[0] = 0;
    band_seam[1] = 0;
    power_up();
    write_case_registers();
    axil_write(REG_IRQ_ENABLE, IRQ_ALL);

    // Case A: frame 0 loses its seam 0 band on both views, and its seam 1
    // band halts the block
    start_frame(0);
    output_quiet = 1'b1;
    start_bands(0, 1, HALT_ROWS, 0, 0, 0);
    wait_halt("band 1 of frame 0", STATUS_HALTED, 32'h0, 1'b0);
    check_skip_latency("band 1 of frame 0", band_accept_cycle[0]);
    inputs_open = 1'b1;
    wait_bands_sent("band 1 of frame 0 while halted", 2 * HALT_ROWS * BEATS_PER_ROW);
    restart_after_halt("band 1 of frame 0", 32'h0);

    // Beats without tuser[0] ahead of the first band start are discarded
    // with no flag
    fork
      drive_tail(0, 0, 1, HALT_ROWS);
      drive_tail(1, 0, 1, HALT_ROWS);
    join
    wait_cycles(16);
    expect_register("IRQ_STATUS after the tail of band 1 of frame 0", REG_IRQ_STATUS, 32'h0);
    expect_register("STATUS after the tail of band 1 of frame 0", REG_STATUS,
                    STATUS_RUNNING | STATUS_PRIOR_BOTH);

    // Frame 1 is solved from the frame 0 solutions. A core reset after the
    // checked rows of its seam 0 band ends case A.
    offer_frame_lists(1, 1000);
    start_bands(1, 0, ROWS_PER_BAND, 0, 0, 0);
    wait_rows(ROWS_CHECKED);
    pulse_core_reset(32);
    wait_cycles(12);
    pixel_stop[0] = 1'b1;
    pixel_stop[1] = 1'b1;
    wait_bands_sent("band 0 of frame 1 after the core reset", 1000);
    wait_list_taken(2000, "frame 1 lists after the core reset");
    reset_watch = 1'b0;
    output_resume_at_band(1);
    expect_in_step("band 0 of frame 1");
    axil_write(REG_IRQ_STATUS, IRQ_ALL);
    expect_register("IRQ_STATUS after the core reset", REG_IRQ_STATUS, 32'h0);
    expect_register("STATUS after the core reset", REG_STATUS, 32'h0);

    // Case B: view B alone loses the seam 0 band of frame 2 and sends its
    // seam 1 band. View A sends both bands.
    start_frame(4);
    output_quiet  = 1'b1;
    pixel_stop[0] = 1'b0;
    pixel_stop[1] = 1'b0;
    fork
      drive_bands(0, 2, 0, HALT_ROWS, 2, 1, VIEW_A_ROWS);
      drive_bands(1, 2, 1, HALT_ROWS, 0, 0, 0);
    join_none
    wait_halt("view B band 1 of frame 2", STATUS_HALTED, 32'h0, 1'b0);
    check_skip_latency("view B band 1 of frame 2", band_accept_cycle[1]);
    inputs_open = 1'b1;
    wait_bands_sent("bands of frame 2 while halted", 2 * HALT_ROWS * BEATS_PER_ROW);
    restart_after_halt("view B band 1 of frame 2", 32'h0);

    // Frame 3 is solved from the frame 2 solutions
    offer_frame_lists(3, 1000);
    output_stop_row = ROWS_PER_BAND + ROWS_CHECKED;
    start_bands(3, 0, ROWS_PER_BAND, 0, 0, 0);
    wait_rows(ROWS_PER_BAND + ROWS_CHECKED);
    expect_in_step("band 0 of frame 3");

    // A core reset in the stalled band ends case B
    pulse_core_reset(32);
    wait_cycles(12);
    pixel_stop[0] = 1'b1;
    pixel_stop[1] = 1'b1;
    wait_bands_sent("band 0 of frame 3 after the core reset", 1000);
    reset_watch = 1'b0;
    axil_write(REG_IRQ_STATUS, IRQ_ALL);
    expect_register("IRQ_STATUS after the second core reset", REG_IRQ_STATUS, 32'h0);
    expect_register("STATUS after the second core reset", REG_STATUS, 32'h0);

    // Case C: view A alone loses the seam 0 band of frame 4 and sends its
    // seam 1 band, while view B sends the seam 0 band
    start_frame(8);
    output_quiet  = 1'b1;
    pixel_stop[0] = 1'b0;
    pixel_stop[1] = 1'b0;
    fork
      drive_bands(1, 4, 0, HALT_ROWS, 0, 0, 0);
      begin
        pixel_busy[0] = 1'b1;
        wait_cycles(VIEW_A_DELAY);
        drive_bands(0, 4, 1, HALT_ROWS, 0, 0, 0);
      end
    join_none
    wait_halt("view A band 1 of frame 4", STATUS_HALTED, 32'h0, 1'b0);
    check_skip_latency("view A band 1 of frame 4", band_accept_cycle[0]);
    if (band_accept_cycle[0] - band_accept_cycle[1] != VIEW_A_DELAY)
      fail($sformatf("first beats of frame 4 taken at cycles %0d (view A) and %0d (view B)",
                     band_accept_cycle[0], band_accept_cycle[1]));
    inputs_open = 1'b1;
    wait_bands_sent("bands of frame 4 while halted", 2 * HALT_ROWS * BEATS_PER_ROW);
    restart_after_halt("view A band 1 of frame 4", 32'h0);
  endtask

  // ===========================================================================
  // START around the release of a core reset
  // ===========================================================================

  // Trial timing in core_clk cycles
  localparam int START_WRITE_AT   = 24;
  localparam int START_RESET_HOLD = 8;
  localparam int START_LIST_END   = 48;
  localparam int START_FIRST      = -6;
  localparam int START_LAST       = 6;
  localparam int START_LATE       = 16;

  // One trial: the START write is offered offset cycles after core_rst_n
  // rises, and a match beat is offered in every cycle up to the tlast beat,
  // START_LIST_END cycles after the write. Gives the number of beats
  // stored, or -1 when the block stays halted.
  task automatic start_near_release(input int offset, output int stored);
    int          base;
    int          release_cycle;
    int          write_cycle;
    logic [31:0] status;
    logic [31:0] counts;

    axil_lock();
    cfg_step();
    base          = cycle;
    release_cycle = base + START_WRITE_AT - offset;

    // Zero-confidence match at column 64, row 64
    s_match_tdata  = {11'd0, 8'd0, 12'd0, 12'd0, 12'd64, 9'd64};
    s_match_tlast  = 1'b0;
    s_match_tuser  = 1'b0;
    s_match_tvalid = 1'b1;

    fork
      begin
        while (cycle < release_cycle - START_RESET_HOLD)
          @(negedge core_clk);
        core_rst_n = 1'b0;
        while (cycle < release_cycle)
          @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        while (cycle < base + START_WRITE_AT)
          @(negedge core_clk);
        write_cycle = cycle;
        axil_write_raw(REG_CTRL, 32'h1, 4'hF);
      end
    join
    axil_unlock();

    // Halted or taking a list, the port takes a beat in every cycle
    while (cycle < write_cycle + START_LIST_END) begin
      @(negedge core_clk);
      if (cycle > release_cycle + 3 && s_match_tready !== 1'b1)
        fail($sformatf("START at offset %0d: s_match_tready low at cycle %0d", offset, cycle));
    end
    @(negedge core_clk);
    s_match_tlast = 1'b1;
    while (s_match_tready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    s_match_tvalid = 1'b0;
    s_match_tlast  = 1'b0;

    axil_read(REG_STATUS, status);
    axil_read(REG_MATCH_COUNT, counts);
    if (status[0] === 1'b1) begin
      stored = int'(counts[8:0]);
      $display("START at offset %0d from the release: %0d beats stored", offset, stored);
    end else begin
      stored = -1;
      $display("START at offset %0d from the release: block halted", offset);
      if (counts !== 32'h0)
        fail($sformatf("START at offset %0d: block halted with MATCH_COUNT 0x%08h", offset, counts));
    end
  endtask

  task automatic run_start_reset();
    int reference;
    int stored;
    int halted;
    int taken;

    power_up();

    // A START long after the release gives the delay of normal operation
    start_near_release(START_LATE, reference);
    if (reference <= 0)
      fail("START long after a core reset did not start the block");

    // The core logic runs from the fourth edge after the release, and a
    // START acts on the rising edge of its pulse only, so every START is
    // either ignored or takes effect as late as in normal operation.
    halted = 0;
    taken  = 0;
    for (int offset = START_FIRST; offset <= START_LAST; offset++) begin
      start_near_release(offset, stored);
      if (stored < 0) begin
        halted++;
        if (offset >= 4)
          fail($sformatf("START at offset %0d from the release was ignored", offset));
      end else begin
        taken++;
        if (stored != reference)
          fail($sformatf("START at offset %0d from the release: %0d beats stored, %0d in normal operation",
                         offset, stored, reference));
      end
    end
    if (halted == 0 || taken == 0)
      fail($sformatf("the sweep does not cross the release: %0d STARTs ignored, %0d taken", halted,
                     taken));
  endtask

  // ===========================================================================
  // Run selection and watchdog
  // ===========================================================================

  initial begin
    int limit_cycles;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed_generators();

    case (test_name)
      "workload":     limit_cycles = 1_300_000;
      "edges":        limit_cycles = 750_000;
      "sequence":     limit_cycles = 1_300_000;
      "cfg_reset":    limit_cycles = 750_000;
      "first_band":   limit_cycles = 500_000;
      default:        limit_cycles = 300_000;
    endcase

    fork
      begin
        #(period_ns * limit_cycles);
        $display("ERROR watchdog: run %s still going at cycle %0d", test_name, cycle);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload":     run_workload();
      "half":         run_half();
      "idle":         run_idle();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "edges":        run_edges();
      "sequence":     run_sequence();
      "start_reset":  run_start_reset();
      "first_band":   run_first_band();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule

// ===========================================================================
// mws_reset_x_tb.sv  control outputs known after reset from power-up
// ===========================================================================
`timescale 1ns/1ps

module mws_reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES   = 400;

  // Each domain's outputs are judged from this edge of its own clock
  localparam int FIRST_EDGE   = 4;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n  = 1'b0;
  real  period_ns  = 0.7407;

  // cfg_clk is core_clk divided by two, rising edges aligned
  initial begin
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  int core_edges = 0;
  int cfg_edges  = 0;

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  always @(posedge cfg_clk)
    cfg_edges <= cfg_edges + 1;

  // ===========================================================================
  // Design under test, idle inputs
  // ===========================================================================

  logic          s_pix_a_tready;
  logic          s_pix_b_tready;
  logic          s_match_tready;
  logic          m_pix_tvalid;
  logic [127:0]  m_pix_tdata;
  logic          m_pix_tlast;
  logic [1:0]    m_pix_tuser;
  logic          s_axil_awready;
  logic          s_axil_wready;
  logic          s_axil_bvalid;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_arready;
  logic          s_axil_rvalid;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          irq;
  logic [15:0]   scan_out;

  mws_top dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_pix_a_tvalid (1'b0),
    .s_pix_a_tready (s_pix_a_tready),
    .s_pix_a_tdata  (128'd0),
    .s_pix_a_tlast  (1'b0),
    .s_pix_a_tuser  (2'd0),
    .s_pix_b_tvalid (1'b0),
    .s_pix_b_tready (s_pix_b_tready),
    .s_pix_b_tdata  (128'd0),
    .s_pix_b_tlast  (1'b0),
    .s_pix_b_tuser  (2'd0),
    .s_match_tvalid (1'b0),
    .s_match_tready (s_match_tready),
    .s_match_tdata  (64'd0),
    .s_match_tlast  (1'b0),
    .s_match_tuser  (1'b0),
    .m_pix_tvalid   (m_pix_tvalid),
    .m_pix_tready   (1'b1),
    .m_pix_tdata    (m_pix_tdata),
    .m_pix_tlast    (m_pix_tlast),
    .m_pix_tuser    (m_pix_tuser),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  int unknown_samples = 0;
  int unknown_at_start = 0;
  int checked_cycles = 0;

  task automatic expect_known(input string name, input logic [15:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        unknown_samples++;
        if (unknown_samples <= 20)
          $display("ERROR %s bit %0d is %b at core_clk edge %0d, cfg_clk edge %0d", name, bit_index,
                   value[bit_index], core_edges, cfg_edges);
        return;
      end
    end
  endtask

  // Sampled between edges, so every output has settled
  always @(negedge core_clk) begin
    if (core_edges >= FIRST_EDGE) begin
      checked_cycles++;
      expect_known("s_pix_a_tready", s_pix_a_tready, 1);
      expect_known("s_pix_b_tready", s_pix_b_tready, 1);
      expect_known("s_match_tready", s_match_tready, 1);
      expect_known("m_pix_tvalid", m_pix_tvalid, 1);
      expect_known("m_pix_tlast", m_pix_tlast, 1);
      expect_known("m_pix_tuser", m_pix_tuser, 2);
    end
    if (cfg_edges >= FIRST_EDGE) begin
      expect_known("s_axil_awready", s_axil_awready, 1);
      expect_known("s_axil_wready", s_axil_wready, 1);
      expect_known("s_axil_bvalid", s_axil_bvalid, 1);
      expect_known("s_axil_bresp", s_axil_bresp, 2);
      expect_known("s_axil_arready", s_axil_arready, 1);
      expect_known("s_axil_rvalid", s_axil_rvalid, 1);
      expect_known("s_axil_rresp", s_axil_rresp, 2);
      expect_known("irq", irq, 1);
    end
    if (core_edges >= FIRST_EDGE && cfg_edges >= FIRST_EDGE)
      expect_known("scan_out", scan_out, 16);
  end

  // A simulation that starts its flops at 0 or 1 proves nothing, so the
  // ready outputs must still be unknown before the first edge.
  initial begin
    #(period_ns / 4.0);
    if ($isunknown({s_pix_a_tready, s_pix_b_tready, s_match_tready, m_pix_tvalid,
                    s_axil_awready, s_axil_wready, s_axil_arready}))
      unknown_at_start = 1;
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (RUN_CYCLES) @(negedge core_clk);

    $display("FIGURE reset_x_checked_cycles %0d", checked_cycles);
    $display("FIGURE reset_x_unknown_samples %0d", unknown_samples);
    if (!unknown_at_start) begin
      $display("ERROR the outputs are known before reset, so the simulation is not four-state");
      $display("RESET_X FAIL");
      $error("not four-state");
    end else if (unknown_samples != 0) begin
      $display("RESET_X FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule

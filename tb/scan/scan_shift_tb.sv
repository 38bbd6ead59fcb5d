// ============================================================================
// scan_shift_tb.sv    Scan chain flush of the placed mws_top netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS       = 16;
  localparam int PATTERN_BITS = 96;
  localparam int MARKER_START = 8;
  localparam int RANDOM_START = 40;

  // ==========================================================================
  // Clocks and static inputs
  // ==========================================================================

  // Shift runs both clocks at 200 MHz with their rising edges aligned
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;

  always #2.5 core_clk = ~core_clk;
  always #2.5 cfg_clk  = ~cfg_clk;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic         low     = 1'b0;
  logic         high    = 1'b1;
  logic [127:0] zero128 = '0;
  logic [63:0]  zero64  = '0;
  logic [31:0]  zero32  = '0;
  logic [11:0]  zero12  = '0;
  logic [3:0]   zero4   = '0;
  logic [1:0]   zero2   = '0;

  // ==========================================================================
  // Netlist
  // ==========================================================================

  // The resets are held inactive and scan_mode and scan_en high, as the
  // tester does while the chains shift
  mws_top dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (high),
    .cfg_rst_n      (high),
    .s_pix_a_tvalid (low),
    .s_pix_a_tready (),
    .s_pix_a_tdata  (zero128),
    .s_pix_a_tlast  (low),
    .s_pix_a_tuser  (zero2),
    .s_pix_b_tvalid (low),
    .s_pix_b_tready (),
    .s_pix_b_tdata  (zero128),
    .s_pix_b_tlast  (low),
    .s_pix_b_tuser  (zero2),
    .s_match_tvalid (low),
    .s_match_tready (),
    .s_match_tdata  (zero64),
    .s_match_tlast  (low),
    .s_match_tuser  (low),
    .m_pix_tvalid   (),
    .m_pix_tready   (low),
    .m_pix_tdata    (),
    .m_pix_tlast    (),
    .m_pix_tuser    (),
    .s_axil_awvalid (low),
    .s_axil_awready (),
    .s_axil_awaddr  (zero12),
    .s_axil_wvalid  (low),
    .s_axil_wready  (),
    .s_axil_wdata   (zero32),
    .s_axil_wstrb   (zero4),
    .s_axil_bvalid  (),
    .s_axil_bready  (low),
    .s_axil_bresp   (),
    .s_axil_arvalid (low),
    .s_axil_arready (),
    .s_axil_araddr  (zero12),
    .s_axil_rvalid  (),
    .s_axil_rready  (low),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .irq            (),
    .scan_mode      (high),
    .scan_en        (high),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Alternating bits, then a one among zeros at an offset of its own for each
  // chain, then random bits, so that a shorter, longer or swapped chain
  // shows as a mismatch
  function automatic logic [PATTERN_BITS-1:0] chain_pattern(input int chain);
    logic [PATTERN_BITS-1:0] bits;
    logic [31:0]             state;
    bits  = '0;
    state = 32'h9e3779b9 ^ (32'(chain) * 32'h01000193);
    for (int index = 0; index < PATTERN_BITS; index++) begin
      if (index < MARKER_START) begin
        bits[index] = ~index[0];
      end else if (index < RANDOM_START) begin
        bits[index] = (index == MARKER_START + 2 * chain);
      end else begin
        state       = state ^ (state << 13);
        state       = state ^ (state >> 17);
        state       = state ^ (state << 5);
        bits[index] = state[0];
      end
    end
    return bits;
  endfunction

  // ==========================================================================
  // Flush
  // ==========================================================================

  int                      lengths    [CHAINS];
  logic [PATTERN_BITS-1:0] patterns   [CHAINS];
  int                      mismatches [CHAINS];
  int                      first_bad  [CHAINS];
  logic                    expected_bit;
  logic                    seen_bit;
  int                      cycles;
  int                      passed;
  int                      failed;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        lengths[chain] = 0;
      end
      patterns[chain]   = chain_pattern(chain);
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
      if (lengths[chain] + PATTERN_BITS > cycles) begin
        cycles = lengths[chain] + PATTERN_BITS;
      end
    end

    // Each falling edge first reads scan_out, which shows the bit that went
    // in length cycles before, and then drives the next bit. Every scan flop
    // of the kit has only QN, so the bit arrives inverted once per flop.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - lengths[chain];
        if (lengths[chain] > 0 && position >= 0 && position < PATTERN_BITS) begin
          expected_bit = patterns[chain][position] ^ lengths[chain][0];
          seen_bit     = scan_out[chain];
          if (seen_bit !== expected_bit) begin
            if (first_bad[chain] < 0) begin
              first_bad[chain] = position;
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? patterns[chain][cycle] : 1'b0;
      end
    end

    // Results
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0) begin
        $display("chain %2d  no length given  FAIL", chain);
        failed++;
      end else if (mismatches[chain] == 0) begin
        $display("chain %2d  %5d flops  %0d bits out after %0d cycles  PASS",
                 chain, lengths[chain], PATTERN_BITS, lengths[chain]);
        passed++;
      end else begin
        $display("chain %2d  %5d flops  %0d of %0d bits wrong, first at bit %0d  FAIL",
                 chain, lengths[chain], mismatches[chain], PATTERN_BITS, first_bad[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("scan_shift_tb: no result after 1 ms of simulated time");
    $display("0 passed, %0d failed", CHAINS);
    $finish;
  end

endmodule

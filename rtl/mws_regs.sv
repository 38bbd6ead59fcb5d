// ============================================================================
// mws_regs.sv    AXI4-Lite register file and interrupt
// ============================================================================

module mws_regs (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  output logic [15:0] cfg_smooth,
  output logic [15:0] cfg_prior,
  output logic [15:0] cfg_threshold,
  output logic        cfg_start,
  output logic        cfg_drop_clear,

  input  logic        core_in_reset,
  input  logic        running,
  input  logic        solver_busy,
  input  logic        band_active,
  input  logic [1:0]  seam_state_ready,
  input  logic [1:0]  prior_valid,
  input  logic        match_seam,
  input  logic        band_seam,
  input  logic [8:0]  match_count_seam0,
  input  logic [8:0]  match_count_seam1,
  input  logic [8:0]  outlier_count_seam0,
  input  logic [8:0]  outlier_count_seam1,
  input  logic [15:0] drop_count,
  input  logic [15:0] solve_cycles,
  input  logic        ev_solve_done,
  input  logic        ev_band_done,
  input  logic        ev_match_dropped,
  input  logic        ev_protocol_error,
  input  logic        ev_band_skipped
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0]  INDEX_ID            = 10'd0;
  localparam logic [9:0]  INDEX_CTRL          = 10'd1;
  localparam logic [9:0]  INDEX_STATUS        = 10'd2;
  localparam logic [9:0]  INDEX_IRQ_STATUS    = 10'd3;
  localparam logic [9:0]  INDEX_IRQ_ENABLE    = 10'd4;
  localparam logic [9:0]  INDEX_SMOOTH        = 10'd5;
  localparam logic [9:0]  INDEX_PRIOR         = 10'd6;
  localparam logic [9:0]  INDEX_THRESHOLD     = 10'd7;
  localparam logic [9:0]  INDEX_MATCH_COUNT   = 10'd8;
  localparam logic [9:0]  INDEX_OUTLIER_COUNT = 10'd9;
  localparam logic [9:0]  INDEX_DROP_COUNT    = 10'd10;
  localparam logic [9:0]  INDEX_SOLVE_CYCLES  = 10'd11;

  localparam logic [23:0] ID_BLOCK            = 24'h4D_5753;
  localparam logic [7:0]  ID_REVISION         = 8'h03;
  localparam logic [15:0] SMOOTH_RESET        = 16'h0100;
  localparam logic [15:0] PRIOR_RESET         = 16'h0010;
  localparam logic [15:0] THRESHOLD_RESET     = 16'h0200;

  // ==========================================================================
  // Handshake state
  // ==========================================================================

  logic        aw_pending;
  logic        w_pending;
  logic        ar_pending;
  logic        write_fire;
  logic        read_fire;
  logic        gate_reset;

  // The write and read gates read a local copy of the late reset, made from
  // the early one on the free-running clock, as in the core units.
  always_ff @(posedge clk) begin
    gate_reset <= rst_port;
  end

  // When a write and a read are pending together, the write goes first and
  // the read follows one cycle later with the updated value. A read also
  // waits while a DROP_COUNT clear is on its way to the core, because the
  // count clears one cfg_clk cycle after the write.
  assign write_fire = aw_pending & w_pending;
  assign read_fire  = ar_pending & ~write_fire & ~cfg_drop_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_pending <= 1'b0;
    end else if (s_axil_awready) begin
      aw_pending <= s_axil_awvalid;
    end else if (write_fire) begin
      aw_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_pending <= 1'b0;
    end else if (s_axil_wready) begin
      w_pending <= s_axil_wvalid;
    end else if (write_fire) begin
      w_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_pending <= 1'b0;
    end else if (s_axil_arready) begin
      ar_pending <= s_axil_arvalid;
    end else if (read_fire) begin
      ar_pending <= 1'b0;
    end
  end

  // Ready outputs
  // A channel is taken again only once its response has been accepted, so
  // bvalid and rvalid are always low when a write or read fires.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_awready <= ~(s_axil_awready & s_axil_awvalid) & ~aw_pending & ~s_axil_bvalid;
      s_axil_wready  <= ~(s_axil_wready & s_axil_wvalid) & ~w_pending & ~s_axil_bvalid;
      s_axil_arready <= ~(s_axil_arready & s_axil_arvalid) & ~ar_pending & ~s_axil_rvalid;
    end
  end

  // Response outputs
  always_ff @(posedge clk) begin
    if (rst_port) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_fire) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_fire) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // ==========================================================================
  // Port input registers
  // ==========================================================================

  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic [11:0] aw_address;
  logic [15:0] w_data;
  logic [1:0]  w_strobe;
  logic [11:0] ar_address;

  mws_clock_gate u_gate_aw (
    .clk         (clk),
    .enable      (s_axil_awready),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  mws_clock_gate u_gate_w (
    .clk         (clk),
    .enable      (s_axil_wready),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  mws_clock_gate u_gate_ar (
    .clk         (clk),
    .enable      (s_axil_arready),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_address <= s_axil_awaddr;
  end

  // No register has a field above bit 15
  always_ff @(posedge w_clk) begin
    w_data   <= s_axil_wdata[15:0];
    w_strobe <= s_axil_wstrb[1:0];
  end

  always_ff @(posedge ar_clk) begin
    ar_address <= s_axil_araddr;
  end

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic        write_aligned;
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_smooth;
  logic        write_prior;
  logic        write_threshold;
  logic        write_drop_count;

  assign write_aligned    = write_fire & (aw_address[1:0] == 2'b00);
  assign write_ctrl       = write_aligned & (aw_address[11:2] == INDEX_CTRL);
  assign write_irq_status = write_aligned & (aw_address[11:2] == INDEX_IRQ_STATUS);
  assign write_irq_enable = write_aligned & (aw_address[11:2] == INDEX_IRQ_ENABLE);
  assign write_smooth     = write_aligned & (aw_address[11:2] == INDEX_SMOOTH);
  assign write_prior      = write_aligned & (aw_address[11:2] == INDEX_PRIOR);
  assign write_threshold  = write_aligned & (aw_address[11:2] == INDEX_THRESHOLD);
  assign write_drop_count = write_aligned & (aw_address[11:2] == INDEX_DROP_COUNT);

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic        write_clk;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_enable_next;

  assign irq_enable_next = (write_irq_enable & w_strobe[0]) ? w_data[5:0] : irq_enable;

  mws_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_fire | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      cfg_smooth    <= SMOOTH_RESET;
      cfg_prior     <= PRIOR_RESET;
      cfg_threshold <= THRESHOLD_RESET;
      irq_enable    <= '0;
    end else begin
      irq_enable <= irq_enable_next;
      for (int i = 0; i < 2; i++) begin
        if (write_smooth && w_strobe[i]) begin
          cfg_smooth[8*i +: 8] <= w_data[8*i +: 8];
        end
        if (write_prior && w_strobe[i]) begin
          cfg_prior[8*i +: 8] <= w_data[8*i +: 8];
        end
        if (write_threshold && w_strobe[i]) begin
          cfg_threshold[8*i +: 8] <= w_data[8*i +: 8];
        end
      end
    end
  end

  // Core pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_start      <= 1'b0;
      cfg_drop_clear <= 1'b0;
    end else begin
      cfg_start      <= write_ctrl & w_strobe[0] & w_data[0];
      cfg_drop_clear <= write_drop_count & (|w_strobe[1:0]);
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  logic        core_in_reset_seen;
  logic [5:0]  irq_status;
  logic [5:0]  irq_set;
  logic [5:0]  irq_clear;
  logic [5:0]  irq_status_next;

  // Follows core_in_reset during a cfg reset as well, so that a core reset
  // which began while cfg was in reset is not reported afterwards.
  always_ff @(posedge clk) begin
    core_in_reset_seen <= core_in_reset;
  end

  assign irq_set = {core_in_reset & ~core_in_reset_seen,
                    ev_band_skipped,
                    ev_protocol_error,
                    ev_match_dropped,
                    ev_band_done,
                    ev_solve_done};

  assign irq_clear       = (write_irq_status & w_strobe[0]) ? w_data[5:0] : 6'b0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        read_clk;
  logic [7:0]  revision;
  logic [31:0] status_value;
  logic [31:0] read_value;

  mws_revision #(
    .VALUE (ID_REVISION)
  ) u_revision (
    .revision (revision)
  );

  always_comb begin
    status_value = '0;
    if (core_in_reset) begin
      status_value[10] = 1'b1;
    end else begin
      status_value[0]   = running;
      status_value[1]   = solver_busy;
      status_value[2]   = band_active;
      status_value[5:4] = seam_state_ready;
      status_value[7:6] = prior_valid;
      status_value[8]   = match_seam;
      status_value[9]   = band_seam;
    end
  end

  always_comb begin
    read_value = '0;
    if (ar_address[1:0] == 2'b00) begin
      case (ar_address[11:2])
        INDEX_ID:            read_value = {ID_BLOCK, revision};
        INDEX_STATUS:        read_value = status_value;
        INDEX_IRQ_STATUS:    read_value[5:0] = irq_status;
        INDEX_IRQ_ENABLE:    read_value[5:0] = irq_enable;
        INDEX_SMOOTH:        read_value[15:0] = cfg_smooth;
        INDEX_PRIOR:         read_value[15:0] = cfg_prior;
        INDEX_THRESHOLD:     read_value[15:0] = cfg_threshold;
        INDEX_MATCH_COUNT:   read_value = {7'b0, match_count_seam1, 7'b0, match_count_seam0};
        INDEX_OUTLIER_COUNT: read_value = {7'b0, outlier_count_seam1, 7'b0, outlier_count_seam0};
        INDEX_DROP_COUNT:    read_value[15:0] = drop_count;
        INDEX_SOLVE_CYCLES:  read_value[15:0] = solve_cycles;
        default:             read_value = '0;
      endcase
    end
  end

  mws_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_fire | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= read_value;
    end
  end

endmodule

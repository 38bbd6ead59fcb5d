// ============================================================================
// mws_regs_tb.sv    Unit testbench of the register file
// ============================================================================

`timescale 1ns / 1ps

module mws_regs_tb;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  localparam real CFG_PERIOD_NS = 1.4814;

  logic        clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        rst_port;
  logic        rst;

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;

  logic [15:0] cfg_smooth;
  logic [15:0] cfg_prior;
  logic [15:0] cfg_threshold;
  logic        cfg_start;
  logic        cfg_drop_clear;

  logic        core_in_reset = 1'b0;
  logic        running = 1'b0;
  logic        solver_busy = 1'b0;
  logic        band_active = 1'b0;
  logic [1:0]  seam_state_ready = '0;
  logic [1:0]  prior_valid = '0;
  logic        match_seam = 1'b0;
  logic        band_seam = 1'b0;
  logic [8:0]  match_count_seam0 = '0;
  logic [8:0]  match_count_seam1 = '0;
  logic [8:0]  outlier_count_seam0 = '0;
  logic [8:0]  outlier_count_seam1 = '0;
  logic [15:0] drop_count = '0;
  logic [15:0] solve_cycles = '0;
  logic [4:0]  events = '0;

  always #(CFG_PERIOD_NS / 2.0) clk = ~clk;

  mws_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_port  (rst_port),
    .rst       (rst)
  );

  mws_regs dut (
    .clk                 (clk),
    .rst_port            (rst_port),
    .rst                 (rst),
    .scan_en             (scan_en),
    .s_axil_awvalid      (awvalid),
    .s_axil_awready      (awready),
    .s_axil_awaddr       (awaddr),
    .s_axil_wvalid       (wvalid),
    .s_axil_wready       (wready),
    .s_axil_wdata        (wdata),
    .s_axil_wstrb        (wstrb),
    .s_axil_bvalid       (bvalid),
    .s_axil_bready       (bready),
    .s_axil_bresp        (bresp),
    .s_axil_arvalid      (arvalid),
    .s_axil_arready      (arready),
    .s_axil_araddr       (araddr),
    .s_axil_rvalid       (rvalid),
    .s_axil_rready       (rready),
    .s_axil_rdata        (rdata),
    .s_axil_rresp        (rresp),
    .irq                 (irq),
    .cfg_smooth          (cfg_smooth),
    .cfg_prior           (cfg_prior),
    .cfg_threshold       (cfg_threshold),
    .cfg_start           (cfg_start),
    .cfg_drop_clear      (cfg_drop_clear),
    .core_in_reset       (core_in_reset),
    .running             (running),
    .solver_busy         (solver_busy),
    .band_active         (band_active),
    .seam_state_ready    (seam_state_ready),
    .prior_valid         (prior_valid),
    .match_seam          (match_seam),
    .band_seam           (band_seam),
    .match_count_seam0   (match_count_seam0),
    .match_count_seam1   (match_count_seam1),
    .outlier_count_seam0 (outlier_count_seam0),
    .outlier_count_seam1 (outlier_count_seam1),
    .drop_count          (drop_count),
    .solve_cycles        (solve_cycles),
    .ev_solve_done       (events[0]),
    .ev_band_done        (events[1]),
    .ev_match_dropped    (events[2]),
    .ev_protocol_error   (events[3]),
    .ev_band_skipped     (events[4])
  );

  // ==========================================================================
  // Checking helpers
  // ==========================================================================

  int errors = 0;
  int cycle = 0;
  int start_pulses = 0;
  int drop_clear_pulses = 0;
  bit random_bready = 1'b0;
  bit random_rready = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s read 0x%08x, expected 0x%08x", what, seen, wanted));
    end
  endtask

  // Inputs change at the falling edge only, so each is stable at the rising
  // edge that samples it.
  always @(negedge clk) begin
    cycle++;
    if (random_bready) begin
      bready <= ($urandom_range(0, 3) == 0);
    end
    if (random_rready) begin
      rready <= ($urandom_range(0, 3) == 0);
    end
  end

  always @(posedge clk) begin
    if (cfg_start) begin
      start_pulses++;
    end
    if (cfg_drop_clear) begin
      drop_clear_pulses++;
    end
  end

  // Handshakes, counted at the rising edge that completes them
  int          aw_count = 0;
  int          w_count = 0;
  int          b_count = 0;
  int          ar_count = 0;
  int          r_count = 0;
  int          b_taken = 0;
  int          r_taken = 0;
  logic [31:0] r_queue [$];

  int          aw_cycle = 0;
  int          w_cycle = 0;
  int          ar_cycle = 0;

  always @(posedge clk) begin
    if (awvalid && awready) begin
      aw_count++;
      aw_cycle = cycle;
    end
    if (wvalid && wready) begin
      w_count++;
      w_cycle = cycle;
    end
    if (bvalid && bready) begin
      b_count++;
    end
    if (arvalid && arready) begin
      ar_count++;
      ar_cycle = cycle;
    end
    if (rvalid && rready) begin
      r_count++;
      r_queue.push_back(rdata);
    end
  end

  // Response channel rules, from the values sampled at each rising edge
  logic        sampled_rst_port = 1'b1;
  logic        sampled_bvalid = 1'b0;
  logic        sampled_bready = 1'b0;
  logic        sampled_rvalid = 1'b0;
  logic        sampled_rready = 1'b0;
  logic [31:0] sampled_rdata = '0;

  always @(posedge clk) begin
    sampled_rst_port = rst_port;
    sampled_bvalid   = bvalid;
    sampled_bready   = bready;
    sampled_rvalid   = rvalid;
    sampled_rready   = rready;
    sampled_rdata    = rdata;
  end

  always @(negedge clk) begin
    if (!sampled_rst_port) begin
      if (sampled_bvalid && !sampled_bready && !bvalid) begin
        fail("bvalid fell without bready");
      end
      if (sampled_rvalid && !sampled_rready && !rvalid) begin
        fail("rvalid fell without rready");
      end
      if (sampled_rvalid && !sampled_rready && rdata !== sampled_rdata) begin
        fail("rdata changed while waiting for rready");
      end
    end
    if (bvalid && bresp !== 2'b00) begin
      fail("bresp is not OKAY");
    end
    if (rvalid && rresp !== 2'b00) begin
      fail("rresp is not OKAY");
    end
  end

  // ==========================================================================
  // Core domain DROP_COUNT
  // ==========================================================================

  // core_clk runs at twice cfg_clk with its edges on both edges of cfg_clk.
  // The match intake registers cfg_drop_clear once and clears the count at
  // the next core edge after its rise, which is the cfg_clk edge that ends
  // the first cycle of the pulse.
  logic clear_seen = 1'b0;
  logic clear_seen_previous = 1'b0;

  always @(posedge clk or negedge clk) begin
    clear_seen          <= cfg_drop_clear;
    clear_seen_previous <= clear_seen;
    if (clear_seen && !clear_seen_previous) begin
      drop_count <= '0;
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Each task returns at a falling edge.
  task automatic send_address_write(input logic [11:0] address);
    int count;
    count = aw_count;
    awaddr  <= address;
    awvalid <= 1'b1;
    wait (aw_count != count);
    @(negedge clk);
    awvalid <= 1'b0;
    awaddr  <= 12'hxxx;
  endtask

  task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobe);
    int count;
    count = w_count;
    wdata  <= data;
    wstrb  <= strobe;
    wvalid <= 1'b1;
    wait (w_count != count);
    @(negedge clk);
    wvalid <= 1'b0;
    wdata  <= 'x;
    wstrb  <= 'x;
  endtask

  task automatic wait_response_write();
    if (!random_bready) begin
      bready <= 1'b1;
    end
    wait (b_count > b_taken);
    b_taken++;
    @(negedge clk);
    if (!random_bready) begin
      bready <= 1'b0;
    end
  endtask

  task automatic send_address_read(input logic [11:0] address);
    int count;
    count = ar_count;
    araddr  <= address;
    arvalid <= 1'b1;
    wait (ar_count != count);
    @(negedge clk);
    arvalid <= 1'b0;
    araddr  <= 12'hxxx;
  endtask

  task automatic wait_response_read(output logic [31:0] data);
    if (!random_rready) begin
      rready <= 1'b1;
    end
    wait (r_count > r_taken);
    data = r_queue[r_taken];
    r_taken++;
    @(negedge clk);
    if (!random_rready) begin
      rready <= 1'b0;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    fork
      send_address_write(address);
      send_write_data(data, strobe);
    join
    wait_response_write();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    send_address_read(address);
    wait_response_read(data);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    read_register(address, data);
    expect_equal($sformatf("address 0x%03x", address), data, wanted);
  endtask

  // Both write channels ready, so that address and data meet at one edge
  task automatic wait_write_ready();
    while (!(awready && wready)) begin
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [15:0] model_smooth = 16'h0100;
  logic [15:0] model_prior = 16'h0010;
  logic [15:0] model_threshold = 16'h0200;
  logic [5:0]  model_irq_enable = '0;

  function automatic logic [31:0] status_expected();
    if (core_in_reset) begin
      return 32'h0000_0400;
    end
    return {22'b0, band_seam, match_seam, prior_valid, seam_state_ready, 1'b0,
            band_active, solver_busy, running};
  endfunction

  function automatic logic [15:0] merge_bytes(input logic [15:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [15:0] result = old;
    if (strobe[0]) begin
      result[7:0] = data[7:0];
    end
    if (strobe[1]) begin
      result[15:8] = data[15:8];
    end
    return result;
  endfunction

  task automatic model_reset();
    model_smooth     = 16'h0100;
    model_prior      = 16'h0010;
    model_threshold  = 16'h0200;
    model_irq_enable = '0;
  endtask

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    if (address[1:0] != 2'b00) begin
      return;
    end
    case (address[11:2])
      10'd4:   if (strobe[0]) model_irq_enable = data[5:0];
      10'd5:   model_smooth = merge_bytes(model_smooth, data, strobe);
      10'd6:   model_prior = merge_bytes(model_prior, data, strobe);
      10'd7:   model_threshold = merge_bytes(model_threshold, data, strobe);
      default: ;
    endcase
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] address);
    if (address[1:0] != 2'b00) begin
      return 32'h0;
    end
    case (address[11:2])
      10'd0:   return 32'h4D57_5303;
      10'd2:   return status_expected();
      10'd4:   return {26'b0, model_irq_enable};
      10'd5:   return {16'b0, model_smooth};
      10'd6:   return {16'b0, model_prior};
      10'd7:   return {16'b0, model_threshold};
      10'd8:   return {7'b0, match_count_seam1, 7'b0, match_count_seam0};
      10'd9:   return {7'b0, outlier_count_seam1, 7'b0, outlier_count_seam0};
      10'd10:  return {16'b0, drop_count};
      10'd11:  return {16'b0, solve_cycles};
      default: return 32'h0;
    endcase
  endfunction

  task automatic check_outputs();
    expect_equal("cfg_smooth", {16'b0, cfg_smooth}, {16'b0, model_smooth});
    expect_equal("cfg_prior", {16'b0, cfg_prior}, {16'b0, model_prior});
    expect_equal("cfg_threshold", {16'b0, cfg_threshold}, {16'b0, model_threshold});
  endtask

  task automatic randomize_core_inputs();
    running             = 1'($urandom);
    solver_busy         = 1'($urandom);
    band_active         = 1'($urandom);
    seam_state_ready    = 2'($urandom);
    prior_valid         = 2'($urandom);
    match_seam          = 1'($urandom);
    band_seam           = 1'($urandom);
    match_count_seam0   = 9'($urandom);
    match_count_seam1   = 9'($urandom);
    outlier_count_seam0 = 9'($urandom);
    outlier_count_seam1 = 9'($urandom);
    drop_count          = 16'($urandom);
    solve_cycles        = 16'($urandom);
  endtask

  // Event pulse lasting one cfg_clk cycle, as mws_event_stretch gives it
  task automatic pulse_events(input logic [4:0] which);
    events <= which;
    @(negedge clk);
    events <= '0;
  endtask

  task automatic apply_reset();
    cfg_rst_n <= 1'b0;
    repeat (6) @(negedge clk);
    cfg_rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    model_reset();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_values();
    for (int index = 0; index < 12; index++) begin
      check_register(12'(4 * index), model_read(12'(4 * index)));
    end
    check_register(12'h00c, 32'h0);
    check_outputs();
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end
  endtask

  task automatic test_decode();
    logic [11:0] address;

    // Unaligned and unlisted addresses
    for (int offset = 1; offset < 4; offset++) begin
      check_register(12'(12'h014 + offset), 32'h0);
      check_register(12'(12'h000 + offset), 32'h0);
      write_register(12'(12'h014 + offset), 32'hffff_ffff);
      write_register(12'(12'h010 + offset), 32'hffff_ffff);
    end
    for (int index = 12; index < 1024; index += 37) begin
      check_register(12'(4 * index), 32'h0);
    end
    check_register(12'h030, 32'h0);
    check_register(12'hffc, 32'h0);
    check_register(12'h414, 32'h0);
    write_register(12'h414, 32'h0000_1234);
    write_register(12'h030, 32'h0000_1234);
    write_register(12'h000, 32'h0000_1234);
    write_register(12'h008, 32'h0000_ffff);
    write_register(12'h020, 32'h0000_ffff);
    check_outputs();
    check_register(12'h000, 32'h4D57_5303);
    check_register(12'h004, 32'h0);
    check_register(12'h010, 32'h0);

    // Each register on its own address
    randomize_core_inputs();
    for (int index = 0; index < 12; index++) begin
      address = 12'(4 * index);
      check_register(address, model_read(address));
    end
    for (int index = 5; index < 8; index++) begin
      address = 12'(4 * index);
      write_register(address, 32'(16'h1000 * index + 16'h0123));
      model_write(address, 32'(16'h1000 * index + 16'h0123), 4'hf);
    end
    for (int index = 0; index < 12; index++) begin
      address = 12'(4 * index);
      check_register(address, model_read(address));
    end
    check_outputs();

    // STATUS while the core is in reset
    core_in_reset = 1'b1;
    running       = 1'b1;
    solver_busy   = 1'b1;
    check_register(12'h008, 32'h0000_0400);
    core_in_reset = 1'b0;
    check_register(12'h008, status_expected());
  endtask

  task automatic test_strobes();
    logic [31:0] data;

    for (int round = 0; round < 40; round++) begin
      logic [11:0] address;
      logic [3:0]  strobe;
      address = 12'(4 * $urandom_range(4, 7));
      strobe  = 4'($urandom);
      data    = $urandom;
      write_register(address, data, strobe);
      model_write(address, data, strobe);
      check_register(address, model_read(address));
      check_outputs();
    end
    write_register(12'h014, 32'h0000_abcd, 4'b0000);
    write_register(12'h014, 32'h0000_abcd, 4'b1100);
    check_register(12'h014, {16'b0, model_smooth});
    write_register(12'h014, 32'h0000_abcd, 4'b0010);
    model_write(12'h014, 32'h0000_abcd, 4'b0010);
    check_register(12'h014, {16'b0, model_smooth});
    write_register(12'h014, 32'h0000_1234, 4'b0001);
    model_write(12'h014, 32'h0000_1234, 4'b0001);
    check_register(12'h014, {16'b0, model_smooth});
    write_register(12'h010, 32'h0000_003f, 4'b1110);
    check_register(12'h010, {26'b0, model_irq_enable});
  endtask

  task automatic test_pulses();
    int starts;
    int clears;

    starts = start_pulses;
    clears = drop_clear_pulses;
    write_register(12'h004, 32'h0000_0001);
    write_register(12'h004, 32'h0000_0000);
    write_register(12'h004, 32'h0000_0001, 4'b1110);
    write_register(12'h005, 32'h0000_0001);
    write_register(12'h028, 32'h0000_0000);
    write_register(12'h028, 32'h0000_0000, 4'b0000);
    write_register(12'h02a, 32'h0000_0000);
    repeat (2) @(negedge clk);
    if (start_pulses - starts != 1) begin
      fail($sformatf("%0d START pulses, expected 1", start_pulses - starts));
    end
    if (drop_clear_pulses - clears != 1) begin
      fail($sformatf("%0d DROP_COUNT clear pulses, expected 1", drop_clear_pulses - clears));
    end

    // Pulses last exactly one cycle
    fork
      write_register(12'h004, 32'h0000_0001);
      begin
        @(posedge cfg_start);
        @(negedge clk);
        @(negedge clk);
        if (cfg_start !== 1'b0) begin
          fail("START pulse longer than one cycle");
        end
      end
    join
  endtask

  task automatic test_interrupts();
    logic [31:0] data;

    // Events set their bits, W1C clears them
    check_register(12'h00c, 32'h0000_0020);
    write_register(12'h00c, 32'h0000_003f);
    write_register(12'h010, 32'h0000_0000);
    model_write(12'h010, 32'h0000_0000, 4'hf);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      pulse_events(5'(1 << bit_index));
    end
    check_register(12'h00c, 32'h0000_001f);
    if (irq !== 1'b0) begin
      fail("irq high with no enable");
    end
    fork
      write_register(12'h010, 32'h0000_0004);
      begin
        @(posedge bvalid);
        #0.1;
        if (irq !== 1'b1) begin
          fail("irq low with MATCH_DROPPED enabled and set");
        end
      end
    join
    model_write(12'h010, 32'h0000_0004, 4'hf);
    write_register(12'h00c, 32'h0000_0004, 4'b1110);
    check_register(12'h00c, 32'h0000_001f);
    write_register(12'h00c, 32'h0000_0005);
    check_register(12'h00c, 32'h0000_001a);
    @(negedge clk);
    if (irq !== 1'b0) begin
      fail("irq high after its bit was cleared");
    end
    write_register(12'h00c, 32'hffff_ffff);
    check_register(12'h00c, 32'h0000_0000);

    // CORE_RESET on the rising edge of core_in_reset only
    core_in_reset = 1'b1;
    repeat (5) @(negedge clk);
    check_register(12'h00c, 32'h0000_0020);
    write_register(12'h00c, 32'h0000_0020);
    check_register(12'h00c, 32'h0000_0000);
    core_in_reset = 1'b0;
    repeat (3) @(negedge clk);
    check_register(12'h00c, 32'h0000_0000);
    write_register(12'h010, 32'h0000_0020);
    model_write(12'h010, 32'h0000_0020, 4'hf);
    core_in_reset = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (irq !== 1'b1) begin
      fail("irq low after CORE_RESET");
    end
    core_in_reset = 1'b0;
    write_register(12'h00c, 32'h0000_0020);
    @(negedge clk);
    if (irq !== 1'b0) begin
      fail("irq high after CORE_RESET was cleared");
    end

    // Set wins over a W1C write in the same cycle. Address and data are
    // taken at one edge, the write takes effect at the next, and the event
    // is sampled by that same edge.
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      wait_write_ready();
      fork
        send_address_write(12'h00c);
        send_write_data(32'h0000_003f, 4'hf);
        begin
          @(negedge clk);
          pulse_events(5'(1 << bit_index));
        end
      join
      wait_response_write();
      read_register(12'h00c, data);
      expect_equal("IRQ_STATUS after W1C with event", data, 32'(1 << bit_index));
      write_register(12'h00c, 32'h0000_003f);
      check_register(12'h00c, 32'h0);
    end

    // An event one cycle after the W1C write stays set too
    wait_write_ready();
    fork
      send_address_write(12'h00c);
      send_write_data(32'h0000_003f, 4'hf);
      begin
        @(negedge clk);
        @(negedge clk);
        pulse_events(5'b00010);
      end
    join
    wait_response_write();
    check_register(12'h00c, 32'h0000_0002);

    // An event one cycle before it is cleared
    wait_write_ready();
    fork
      send_address_write(12'h00c);
      send_write_data(32'h0000_003f, 4'hf);
      pulse_events(5'b00001);
    join
    wait_response_write();
    check_register(12'h00c, 32'h0000_0000);

    // irq follows every enable
    write_register(12'h010, 32'h0000_003f);
    model_write(12'h010, 32'h0000_003f, 4'hf);
    // irq changes at the edge that changes IRQ_STATUS, which for a write is
    // the edge that raises bvalid.
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      pulse_events(5'(1 << bit_index));
      if (irq !== 1'b1) begin
        fail($sformatf("irq low after event %0d", bit_index));
      end
      fork
        write_register(12'h00c, 32'(1 << bit_index));
        begin
          @(posedge bvalid);
          #0.1;
          if (irq !== 1'b0) begin
            fail($sformatf("irq high after event %0d was cleared", bit_index));
          end
        end
      join
    end
    write_register(12'h010, 32'h0000_0000);
    model_write(12'h010, 32'h0000_0000, 4'hf);
  endtask

  // A read presented with a write returns the written value
  task automatic test_read_after_write();
    logic [31:0] data;

    for (int round = 0; round < 8; round++) begin
      logic [11:0] address;
      logic [31:0] value;
      address = 12'(4 * $urandom_range(4, 7));
      value   = $urandom;
      while (!(awready && wready && arready)) begin
        @(negedge clk);
      end
      fork
        send_address_write(address);
        send_write_data(value, 4'hf);
        send_address_read(address);
      join
      model_write(address, value, 4'hf);
      fork
        wait_response_write();
        wait_response_read(data);
      join
      expect_equal("read presented with a write", data, model_read(address));
    end

    // IRQ_STATUS cleared by the write is read as cleared
    pulse_events(5'b00100);
    while (!(awready && wready && arready)) begin
      @(negedge clk);
    end
    fork
      send_address_write(12'h00c);
      send_write_data(32'h0000_0004, 4'hf);
      send_address_read(12'h00c);
    join
    fork
      wait_response_write();
      wait_response_read(data);
    join
    expect_equal("IRQ_STATUS read with its W1C write", data, 32'h0);
  endtask

  // DROP_COUNT read with its clearing write, or one cycle after the write
  task automatic test_drop_count_read();
    logic [31:0] data;
    logic [3:0]  strobes [3];

    strobes = '{4'b0001, 4'b0010, 4'b1111};
    for (int round = 0; round < 6; round++) begin
      int         lag;
      logic [3:0] strobe;
      lag        = round % 2;
      strobe     = strobes[round / 2];
      drop_count = 16'(16'h1234 + 16'h0101 * round);
      while (!(awready && wready && arready)) begin
        @(negedge clk);
      end
      fork
        send_address_write(12'h028);
        send_write_data(32'h0000_ffff, strobe);
        begin
          repeat (lag) @(negedge clk);
          send_address_read(12'h028);
        end
      join
      if (aw_cycle != w_cycle || ar_cycle - aw_cycle != lag) begin
        fail($sformatf("DROP_COUNT read taken %0d cycles after its write, meant %0d",
                       ar_cycle - aw_cycle, lag));
      end
      fork
        wait_response_write();
        wait_response_read(data);
      join
      expect_equal($sformatf("DROP_COUNT read %0d cycles after a clear with wstrb %b", lag, strobe),
                   data, 32'h0);
      check_register(12'h028, 32'h0);
    end

    // Only bytes 0 and 1 clear the count
    drop_count = 16'h0bad;
    while (!(awready && wready && arready)) begin
      @(negedge clk);
    end
    fork
      send_address_write(12'h028);
      send_write_data(32'h0000_ffff, 4'b1100);
      send_address_read(12'h028);
    join
    fork
      wait_response_write();
      wait_response_read(data);
    join
    expect_equal("DROP_COUNT read with a write of bytes 2 and 3", data, 32'h0000_0bad);
    check_register(12'h028, 32'h0000_0bad);
  endtask

  task automatic test_backpressure();
    logic [31:0] data;

    // Held responses
    fork
      send_address_write(12'h018);
      send_write_data(32'h0000_0777, 4'hf);
    join
    model_write(12'h018, 32'h0000_0777, 4'hf);
    repeat (20) begin
      @(negedge clk);
      if (bvalid !== 1'b1) begin
        fail("bvalid not held");
      end
      if (awready !== 1'b0 || wready !== 1'b0) begin
        fail("write channel ready while a response waits");
      end
    end
    wait_response_write();

    send_address_read(12'h020);
    repeat (20) begin
      @(negedge clk);
      if (rvalid !== 1'b1) begin
        fail("rvalid not held");
      end
      if (arready !== 1'b0) begin
        fail("read channel ready while a response waits");
      end
      randomize_core_inputs();
    end
    wait_response_read(data);

    // Random ready on both response channels
    random_bready = 1'b1;
    random_rready = 1'b1;
    for (int round = 0; round < 60; round++) begin
      logic [11:0] address;
      logic [31:0] value;
      logic [3:0]  strobe;
      address = 12'(4 * $urandom_range(0, 12));
      value   = $urandom;
      strobe  = 4'($urandom);
      case ($urandom_range(0, 2))
        0: begin
          write_register(address, value, strobe);
          model_write(address, value, strobe);
        end
        1: begin
          randomize_core_inputs();
          read_register(address, data);
          expect_equal($sformatf("address 0x%03x under backpressure", address), data, model_read(address));
        end
        default: begin
          fork
            begin
              send_address_write(address);
              send_address_read(address);
            end
            begin
              repeat ($urandom_range(0, 3)) @(negedge clk);
              send_write_data(value, strobe);
            end
          join
          fork
            wait_response_write();
            wait_response_read(data);
          join
          model_write(address, value, strobe);
        end
      endcase
      check_outputs();
    end
    random_bready = 1'b0;
    random_rready = 1'b0;
    @(negedge clk);
    bready <= 1'b0;
    rready <= 1'b0;
  endtask

  task automatic test_cfg_reset();
    logic [31:0] data;
    int          edges;

    write_register(12'h014, 32'h0000_5555);
    write_register(12'h010, 32'h0000_003f);
    pulse_events(5'b00011);
    model_write(12'h014, 32'h0000_5555, 4'hf);

    // Assert between edges with a write waiting for its response
    fork
      send_address_write(12'h01c);
      send_write_data(32'h0000_0999, 4'hf);
    join
    #(CFG_PERIOD_NS / 4.0);
    cfg_rst_n <= 1'b0;
    edges = 0;
    repeat (2) begin
      @(posedge clk);
      edges++;
      #0.05;
      if (bvalid !== 1'b1) begin
        fail($sformatf("bvalid fell at edge %0d of the reset", edges));
      end
    end
    @(posedge clk);
    #0.05;
    if (bvalid !== 1'b0 || awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || rvalid !== 1'b0) begin
      fail("port outputs not low at the third edge of the reset");
    end
    repeat (4) begin
      @(posedge clk);
      #0.05;
      if (bvalid !== 1'b0 || awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || rvalid !== 1'b0) begin
        fail("port outputs not low during the reset");
      end
    end
    if (irq !== 1'b0) begin
      fail("irq high during the reset");
    end
    model_reset();
    check_outputs();

    // Release between edges with a write and a read offered at once
    @(negedge clk);
    #(CFG_PERIOD_NS / 4.0);
    cfg_rst_n <= 1'b1;
    awaddr  <= 12'h014;
    awvalid <= 1'b1;
    wdata   <= 32'h0000_4321;
    wstrb   <= 4'hf;
    wvalid  <= 1'b1;
    araddr  <= 12'h01c;
    arvalid <= 1'b1;
    repeat (2) begin
      @(posedge clk);
      #0.05;
      if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0) begin
        fail("ready before the third edge after release");
      end
    end
    @(posedge clk);
    #0.05;
    if (awready !== 1'b1 || wready !== 1'b1 || arready !== 1'b1) begin
      fail("ready low after the third edge after release");
    end
    @(posedge clk);
    #0.05;
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    arvalid <= 1'b0;
    fork
      wait_response_write();
      wait_response_read(data);
    join
    model_write(12'h014, 32'h0000_4321, 4'hf);
    expect_equal("THRESHOLD after reset", data, 32'h0000_0200);
    check_register(12'h014, 32'h0000_4321);
    check_register(12'h00c, 32'h0);
    check_register(12'h010, 32'h0);
    check_outputs();
    if (irq !== 1'b0) begin
      fail("irq high after the reset");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (2000000) @(negedge clk);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // The sequence runs in three processes, one after another, to keep each
  // one small. Verilator 5.046 emits C++ that does not compile when a
  // single large process with fork blocks is split into several functions.
  event registers_done;
  event interrupts_done;

  initial begin
    apply_reset();
    test_reset_values();
    test_decode();
    test_strobes();
    test_pulses();
    -> registers_done;
  end

  initial begin
    @(registers_done);
    test_interrupts();
    test_read_after_write();
    test_drop_count_read();
    -> interrupts_done;
  end

  initial begin
    @(interrupts_done);
    test_backpressure();
    test_cfg_reset();
    test_reset_values();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

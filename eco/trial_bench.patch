diff --git a/tb/mws_tb.sv b/tb/mws_tb.sv
index 3afefb9..54d25b0 100644
--- a/tb/mws_tb.sv
+++ b/tb/mws_tb.sv
@@ -31,7 +31,7 @@ module mws_tb;
   localparam logic [11:0] REG_DROP_COUNT    = 12'h028;
   localparam logic [11:0] REG_SOLVE_CYCLES  = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D57_5303;
+  localparam logic [31:0] ID_VALUE = 32'h4D57_5304;
 
   localparam logic [31:0] STATUS_RUNNING       = 32'h0000_0001;
   localparam logic [31:0] STATUS_SOLVER_BUSY   = 32'h0000_0002;
@@ -41,6 +41,7 @@ module mws_tb;
   localparam logic [31:0] STATUS_PRIOR_SEAM0   = 32'h0000_0040;
   localparam logic [31:0] STATUS_PRIOR_SEAM1   = 32'h0000_0080;
   localparam logic [31:0] STATUS_CORE_IN_RESET = 32'h0000_0400;
+  localparam logic [31:0] STATUS_ERROR_SEEN    = 32'h0000_0800;
 
   localparam logic [31:0] IRQ_SOLVE_DONE     = 32'h01;
   localparam logic [31:0] IRQ_BAND_DONE      = 32'h02;
@@ -916,12 +917,22 @@ module mws_tb;
     axil_write(REG_CTRL, 32'h1);
     for (int poll = 0; poll < 8; poll++) begin
       axil_read(REG_STATUS, status);
-      if (status[0] === 1'b1)
+      if (status[0] === 1'b1) begin
+        if (status[11] !== 1'b0)
+          fail($sformatf("STATUS 0x%08h: ERROR_SEEN set after START", status));
         return;
+      end
     end
     fail("STATUS.RUNNING not set after START");
   endtask
 
+  task automatic expect_error_seen(input string when, input logic expected);
+    logic [31:0] status;
+    axil_read(REG_STATUS, status);
+    if (status[11] !== expected)
+      fail($sformatf("STATUS 0x%08h %s, ERROR_SEEN expected %b", status, when, expected));
+  endtask
+
   // The index of the edge at which irq rose
   int   irq_rise_cycle = 0;
   logic irq_previous   = 1'b0;
@@ -1219,7 +1230,7 @@ module mws_tb;
     start_bands(0, 0, ROWS_PER_BAND, 0, 1, ROWS_PER_BAND);
     wait_rows(16);
     axil_read(REG_STATUS, status);
-    if ((status & (STATUS_BAND_ACTIVE | STATUS_READY_SEAM0 | STATUS_READY_SEAM1))
+    if ((status & (STATUS_BAND_ACTIVE | STATUS_READY_SEAM0 | STATUS_READY_SEAM1 | STATUS_ERROR_SEEN))
         != (STATUS_BAND_ACTIVE | STATUS_READY_SEAM1))
       fail($sformatf("STATUS 0x%08h during band 0", status));
     wait_rows(ROWS_PER_BAND);
@@ -1325,7 +1336,7 @@ module mws_tb;
     while (!reader_stop) begin
       expect_register("ID", REG_ID, ID_VALUE);
       axil_read(REG_STATUS, data);
-      if (data[0] !== 1'b1 || data[10] !== 1'b0)
+      if (data[0] !== 1'b1 || data[10] !== 1'b0 || data[11] !== 1'b0)
         fail($sformatf("STATUS 0x%08h while running", data));
       expect_register("SMOOTH", REG_SMOOTH, case_regs[0][31:0] & 32'hFFFF);
       expect_register("DROP_COUNT", REG_DROP_COUNT, 32'h0);
@@ -1547,8 +1558,9 @@ module mws_tb;
     expect_register("PRIOR", REG_PRIOR, 32'h0010);
     expect_register("THRESHOLD", REG_THRESHOLD, 32'h0200);
     axil_read(REG_STATUS, status);
-    if (status[0] !== 1'b1 || status[1] !== 1'b1)
-      fail($sformatf("STATUS 0x%08h after cfg reset: block not running or solver not busy", status));
+    if (status[0] !== 1'b1 || status[1] !== 1'b1 || status[11] !== 1'b0)
+      fail($sformatf("STATUS 0x%08h after cfg reset: block not running, solver not busy or ERROR_SEEN set",
+                     status));
     expect_register("MATCH_COUNT after cfg reset", REG_MATCH_COUNT,
                     32'(case_counts[0][8:0]) | (32'(case_counts[2][8:0]) << 16));
 
@@ -1578,6 +1590,7 @@ module mws_tb;
       fail("the edges case drops no match");
     expect_register("DROP_COUNT", REG_DROP_COUNT, list_dropped);
     expect_register("IRQ_STATUS after drops", REG_IRQ_STATUS, IRQ_MATCH_DROPPED);
+    expect_error_seen("after drops", 1'b0);
     axil_write(REG_IRQ_STATUS, IRQ_MATCH_DROPPED);
     axil_write(REG_DROP_COUNT, 32'h0);
     expect_register("DROP_COUNT after a write", REG_DROP_COUNT, 32'h0);
@@ -1589,8 +1602,10 @@ module mws_tb;
     match_faults = 1'b0;
     wait_solve(1, 1, solve_cycles);
     expect_register("IRQ_STATUS after the empty seam", REG_IRQ_STATUS, IRQ_PROTOCOL_ERROR);
+    expect_error_seen("after the empty seam", 1'b1);
     axil_write(REG_IRQ_STATUS, IRQ_PROTOCOL_ERROR);
     expect_register("IRQ_STATUS after clearing PROTOCOL_ERROR", REG_IRQ_STATUS, 32'h0);
+    expect_error_seen("after clearing PROTOCOL_ERROR", 1'b1);
 
     // View B pauses at the start of band 0 row 10. Once the warp has caught
     // up, its write queue meets the reads at another phase, where it must at
@@ -1626,6 +1641,7 @@ module mws_tb;
         fail($sformatf("PROTOCOL_ERROR set again after band 1 row %0d", fault * FAULT_SPACING));
     end
     wait_rows(ROWS_PER_BAND + 4 * FAULT_SPACING);
+    expect_error_seen("after the pixel errors", 1'b1);
   endtask
 
   // ===========================================================================
@@ -1703,7 +1719,7 @@ module mws_tb;
     if ((data & IRQ_BAND_SKIPPED) == 0)
       fail($sformatf("IRQ_STATUS 0x%08h without BAND_SKIPPED", data));
     axil_read(REG_STATUS, data);
-    if (data[5:4] !== 2'b00 || data[7:6] !== 2'b11)
+    if (data[5:4] !== 2'b00 || data[7:6] !== 2'b11 || data[11] !== 1'b0)
       fail($sformatf("STATUS 0x%08h after the skipped band", data));
 
     send_list(1);
@@ -1723,6 +1739,9 @@ module mws_tb;
   localparam int START_LAST       = 6;
   localparam int START_LATE       = 16;
 
+  // The block was left running by the trial before
+  bit start_left_running = 1'b0;
+
   // One trial: the START write is offered offset cycles after core_rst_n
   // rises, and a match beat is offered in every cycle up to the tlast beat,
   // START_LIST_END cycles after the write. Gives the number of beats
@@ -1733,6 +1752,7 @@ module mws_tb;
     int          write_cycle;
     logic [31:0] status;
     logic [31:0] counts;
+    logic [31:0] events;
 
     axil_lock();
     cfg_step();
@@ -1788,6 +1808,22 @@ module mws_tb;
       if (counts !== 32'h0)
         fail($sformatf("START at offset %0d: block halted with MATCH_COUNT 0x%08h", offset, counts));
     end
+
+    // After a trial that left the block running, the beats offered ahead of
+    // the core reset are taken as a seam 1 list with the seam 0 tuser, so
+    // PROTOCOL_ERROR is set and the START write must clear ERROR_SEEN.
+    axil_read(REG_IRQ_STATUS, events);
+    if (((events & IRQ_PROTOCOL_ERROR) != 0) != start_left_running)
+      fail($sformatf("START at offset %0d: IRQ_STATUS 0x%08h after a trial that left the block %s", offset,
+                     events, start_left_running ? "running" : "halted"));
+    axil_write(REG_IRQ_STATUS, IRQ_PROTOCOL_ERROR);
+
+    // An error from the last beats before the reset may still reach the
+    // register after a START written inside the reset, so only a START at
+    // least a reset hold after the fall is judged.
+    if (offset >= 0 && status[11] !== 1'b0)
+      fail($sformatf("START at offset %0d: STATUS 0x%08h, ERROR_SEEN not cleared", offset, status));
+    start_left_running = status[0] === 1'b1;
   endtask
 
   task automatic run_start_reset();
diff --git a/tb/unit/mws_regs_tb.sv b/tb/unit/mws_regs_tb.sv
index b3b9778..8987cc4 100644
--- a/tb/unit/mws_regs_tb.sv
+++ b/tb/unit/mws_regs_tb.sv
@@ -327,12 +327,13 @@ module mws_regs_tb;
   logic [15:0] model_prior = 16'h0010;
   logic [15:0] model_threshold = 16'h0200;
   logic [5:0]  model_irq_enable = '0;
+  logic        model_error_seen = 1'b0;
 
   function automatic logic [31:0] status_expected();
     if (core_in_reset) begin
       return 32'h0000_0400;
     end
-    return {22'b0, band_seam, match_seam, prior_valid, seam_state_ready, 1'b0,
+    return {20'b0, model_error_seen, 1'b0, band_seam, match_seam, prior_valid, seam_state_ready, 1'b0,
             band_active, solver_busy, running};
   endfunction
 
@@ -352,6 +353,7 @@ module mws_regs_tb;
     model_prior      = 16'h0010;
     model_threshold  = 16'h0200;
     model_irq_enable = '0;
+    model_error_seen = 1'b0;
   endtask
 
   task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
@@ -359,6 +361,7 @@ module mws_regs_tb;
       return;
     end
     case (address[11:2])
+      10'd1:   if (strobe[0] && data[0]) model_error_seen = 1'b0;
       10'd4:   if (strobe[0]) model_irq_enable = data[5:0];
       10'd5:   model_smooth = merge_bytes(model_smooth, data, strobe);
       10'd6:   model_prior = merge_bytes(model_prior, data, strobe);
@@ -372,7 +375,7 @@ module mws_regs_tb;
       return 32'h0;
     end
     case (address[11:2])
-      10'd0:   return 32'h4D57_5303;
+      10'd0:   return 32'h4D57_5304;
       10'd2:   return status_expected();
       10'd4:   return {26'b0, model_irq_enable};
       10'd5:   return {16'b0, model_smooth};
@@ -413,6 +416,9 @@ module mws_regs_tb;
     events <= which;
     @(negedge clk);
     events <= '0;
+    if (which[3]) begin
+      model_error_seen = 1'b1;
+    end
   endtask
 
   task automatic apply_reset();
@@ -460,7 +466,7 @@ module mws_regs_tb;
     write_register(12'h008, 32'h0000_ffff);
     write_register(12'h020, 32'h0000_ffff);
     check_outputs();
-    check_register(12'h000, 32'h4D57_5303);
+    check_register(12'h000, 32'h4D57_5304);
     check_register(12'h004, 32'h0);
     check_register(12'h010, 32'h0);
 
@@ -564,6 +570,7 @@ module mws_regs_tb;
       pulse_events(5'(1 << bit_index));
     end
     check_register(12'h00c, 32'h0000_001f);
+    check_register(12'h008, status_expected());
     if (irq !== 1'b0) begin
       fail("irq high with no enable");
     end
@@ -593,11 +600,13 @@ module mws_regs_tb;
     core_in_reset = 1'b1;
     repeat (5) @(negedge clk);
     check_register(12'h00c, 32'h0000_0020);
+    check_register(12'h008, 32'h0000_0400);
     write_register(12'h00c, 32'h0000_0020);
     check_register(12'h00c, 32'h0000_0000);
     core_in_reset = 1'b0;
     repeat (3) @(negedge clk);
     check_register(12'h00c, 32'h0000_0000);
+    check_register(12'h008, status_expected());
     write_register(12'h010, 32'h0000_0020);
     model_write(12'h010, 32'h0000_0020, 4'hf);
     core_in_reset = 1'b1;
@@ -724,6 +733,112 @@ module mws_regs_tb;
     expect_equal("IRQ_STATUS read with its W1C write", data, 32'h0);
   endtask
 
+  task automatic write_start();
+    write_register(12'h004, 32'h0000_0001);
+    model_write(12'h004, 32'h0000_0001, 4'hf);
+  endtask
+
+  task automatic test_error_seen();
+    logic [31:0] data;
+    int          start_latency;
+    int          starts;
+
+    // Set by PROTOCOL_ERROR alone, with its enable off
+    write_start();
+    write_register(12'h010, 32'h0000_0000);
+    model_write(12'h010, 32'h0000_0000, 4'hf);
+    check_register(12'h008, status_expected());
+    for (int bit_index = 0; bit_index < 5; bit_index++) begin
+      if (bit_index != 3) begin
+        pulse_events(5'(1 << bit_index));
+      end
+    end
+    check_register(12'h008, status_expected());
+    pulse_events(5'b01000);
+    check_register(12'h008, status_expected());
+
+    // Kept through the W1C clear and through writes that are not START
+    write_register(12'h00c, 32'h0000_003f);
+    check_register(12'h00c, 32'h0);
+    write_register(12'h004, 32'h0000_0000);
+    write_register(12'h004, 32'h0000_0001, 4'b1110);
+    write_register(12'h005, 32'h0000_0001);
+    write_register(12'h008, 32'hffff_ffff);
+    write_register(12'h028, 32'h0000_0000);
+    check_register(12'h008, status_expected());
+    write_start();
+    check_register(12'h008, status_expected());
+
+    // Set with the enable on, kept after irq is cleared
+    write_register(12'h010, 32'h0000_0008);
+    model_write(12'h010, 32'h0000_0008, 4'hf);
+    pulse_events(5'b01000);
+    if (irq !== 1'b1) begin
+      fail("irq low after PROTOCOL_ERROR with its enable on");
+    end
+    write_register(12'h00c, 32'h0000_0008);
+    check_register(12'h008, status_expected());
+    write_register(12'h010, 32'h0000_0000);
+    model_write(12'h010, 32'h0000_0000, 4'hf);
+
+    // Hidden while the core is in reset, kept, and cleared by a START then
+    core_in_reset = 1'b1;
+    repeat (3) @(negedge clk);
+    check_register(12'h008, 32'h0000_0400);
+    core_in_reset = 1'b0;
+    check_register(12'h008, status_expected());
+    core_in_reset = 1'b1;
+    repeat (3) @(negedge clk);
+    write_start();
+    check_register(12'h008, 32'h0000_0400);
+    core_in_reset = 1'b0;
+    check_register(12'h008, status_expected());
+    write_register(12'h00c, 32'h0000_003f);
+
+    // Edges from the offer of a START write to the edge that samples cfg_start
+    wait_write_ready();
+    starts = start_pulses;
+    start_latency = 0;
+    fork
+      send_address_write(12'h004);
+      send_write_data(32'h0000_0001, 4'hf);
+      while (cfg_start !== 1'b1) begin
+        @(negedge clk);
+        start_latency++;
+      end
+    join
+    wait_response_write();
+    if (start_pulses - starts != 1 || start_latency < 2 || start_latency > 8) begin
+      fail($sformatf("START pulse %0d edges after the write, %0d pulses", start_latency, start_pulses - starts));
+    end
+
+    // An error sampled with cfg_start wins, one sampled an edge earlier is
+    // cleared
+    for (int offset = -2; offset <= 2; offset++) begin
+      wait_write_ready();
+      fork
+        send_address_write(12'h004);
+        send_write_data(32'h0000_0001, 4'hf);
+        begin
+          repeat (start_latency + offset) @(negedge clk);
+          pulse_events(5'b01000);
+        end
+      join
+      wait_response_write();
+      model_error_seen = offset >= 0;
+      read_register(12'h008, data);
+      expect_equal($sformatf("STATUS with an error %0d edges from cfg_start", offset), data,
+                   status_expected());
+      write_register(12'h00c, 32'h0000_003f);
+      write_start();
+      check_register(12'h008, status_expected());
+    end
+
+    // Left set, so that the random accesses that follow see it until a START
+    pulse_events(5'b01000);
+    write_register(12'h00c, 32'h0000_003f);
+  endtask
+
   task automatic test_backpressure();
     logic [31:0] data;
 
@@ -811,7 +926,9 @@ module mws_regs_tb;
     write_register(12'h014, 32'h0000_5555);
     write_register(12'h010, 32'h0000_003f);
     pulse_events(5'b00011);
+    pulse_events(5'b01000);
     model_write(12'h014, 32'h0000_5555, 4'hf);
+    check_register(12'h008, status_expected());
 
     // Assert between edges with a write waiting for its response
     fork
@@ -884,6 +1001,7 @@ module mws_regs_tb;
     check_register(12'h014, 32'h0000_4321);
     check_register(12'h00c, 32'h0);
     check_register(12'h010, 32'h0);
+    check_register(12'h008, status_expected());
     check_outputs();
     if (irq !== 1'b0) begin
       fail("irq high after the reset");
@@ -905,6 +1023,7 @@ module mws_regs_tb;
   // single large process with fork blocks is split into several functions.
   event registers_done;
   event interrupts_done;
+  event error_seen_done;
 
   initial begin
     apply_reset();
@@ -924,6 +1043,12 @@ module mws_regs_tb;
 
   initial begin
     @(interrupts_done);
+    test_error_seen();
+    -> error_seen_done;
+  end
+
+  initial begin
+    @(error_seen_done);
     test_backpressure();
     test_cfg_reset();
     test_reset_values();

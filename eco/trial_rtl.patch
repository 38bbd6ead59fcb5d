diff --git a/rtl/mws_regs.sv b/rtl/mws_regs.sv
index 6875c86..d9bba68 100644
--- a/rtl/mws_regs.sv
+++ b/rtl/mws_regs.sv
@@ -72,7 +72,7 @@ module mws_regs (
   localparam logic [9:0]  INDEX_SOLVE_CYCLES  = 10'd11;
 
   localparam logic [23:0] ID_BLOCK            = 24'h4D_5753;
-  localparam logic [7:0]  ID_REVISION         = 8'h03;
+  localparam logic [7:0]  ID_REVISION         = 8'h04;
   localparam logic [15:0] SMOOTH_RESET        = 16'h0100;
   localparam logic [15:0] PRIOR_RESET         = 16'h0010;
   localparam logic [15:0] THRESHOLD_RESET     = 16'h0200;
@@ -323,6 +323,21 @@ module mws_regs (
     end
   end
 
+  // ==========================================================================
+  // Error record
+  // ==========================================================================
+
+  logic        error_seen;
+
+  // A protocol error in the cycle that START takes effect sets the flag
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      error_seen <= 1'b0;
+    end else begin
+      error_seen <= (error_seen & ~cfg_start) | ev_protocol_error;
+    end
+  end
+
   // ==========================================================================
   // Read data
   // ==========================================================================
@@ -350,6 +365,7 @@ module mws_regs (
       status_value[7:6] = prior_valid;
       status_value[8]   = match_seam;
       status_value[9]   = band_seam;
+      status_value[11]  = error_seen;
     end
   end
 

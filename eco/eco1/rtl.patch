--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -31,6 +31,7 @@
   input  logic        ld_pass,
   input  logic        rf_ready,
   input  logic        result_accepted,
+  input  logic        result_flag,
 
   output logic        tbl_req,
   output logic        tbl_write,
@@ -67,6 +68,7 @@
   logic        config_error;
   logic        cut_after;
   logic        cut_before;
+  logic        low_confidence;
   logic [31:0] results;
   logic [31:0] read_value;
 
@@ -135,6 +137,19 @@
     end
   end
 
+  // The acceptance is taken as the result buffer forms it, with no register
+  // between, so that the flag is set at the edge that transfers the result.
+  // The gate behind res_ready is one AND and the sticky term, not the
+  // increment that the result counter registers the acceptance for.
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      low_confidence <= 1'b0;
+    end else begin
+      low_confidence <= (result_accepted && result_flag)
+                     || (low_confidence && !(status_write && access_wdata[6]));
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Result counter
   // --------------------------------------------------------------------------
@@ -168,7 +183,7 @@
       ADDR_NODE_COUNT:   read_value = {22'd0, node_count};
       ADDR_CYCLE_FRAMES: read_value = {22'd0, cycle_frames};
       ADDR_THRESHOLD:    read_value = {16'd0, threshold};
-      ADDR_STATUS:       read_value = {26'd0, cut_before, cut_after, config_error, start_ignored, done, running};
+      ADDR_STATUS:       read_value = {25'd0, low_confidence, cut_before, cut_after, config_error, start_ignored, done, running};
       ADDR_LOADER:       read_value = {2'd0, rf_ready, ld_pass, ld_frame, ld_node, ld_beat};
       ADDR_RESULTS:      read_value = results;
       default:           read_value = 32'd0;
--- a/rtl/tracker.sv
+++ b/rtl/tracker.sv
@@ -160,6 +160,7 @@
     .ld_pass           (ld_pass),
     .rf_ready          (rf_ready),
     .result_accepted   (result_accepted),
+    .result_flag       (res_data[63]),
     .tbl_req           (tbl_req),
     .tbl_write         (tbl_write),
     .tbl_node          (tbl_node),
--- a/rtl/tracker_pkg.sv
+++ b/rtl/tracker_pkg.sv
@@ -31,6 +31,6 @@
   // Register ring
   // --------------------------------------------------------------------------
   localparam logic [7:0]  RING_STATION = 8'h5A;
-  localparam logic [31:0] VERSION      = 32'h0001_0000;
+  localparam logic [31:0] VERSION      = 32'h0001_0001;
 
 endpackage

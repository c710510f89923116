--- a/rtl/control.sv	2026-12-27 23:33:05.377240497 +0000
+++ b/rtl/control.sv	2026-12-27 23:33:05.515443173 +0000
@@ -36,7 +36,7 @@
   output logic        event_queue_full
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5747_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5747_4502;
 
   localparam logic [2:0] INDEX_ID               = 3'd0;
   localparam logic [2:0] INDEX_CONTROL          = 3'd1;
@@ -56,11 +56,13 @@
   logic       unsupported;
   logic       listed;
   logic [2:0] index;
+  logic       read_only;
 
   assign transfer    = ahb_hsel & ahb_hready & ahb_htrans[1];
   assign unsupported = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
   assign listed      = ahb_haddr[11:5] == 7'd0;
   assign index       = ahb_haddr[4:2];
+  assign read_only   = (index != INDEX_CONTROL) & (index != INDEX_ERROR);
 
   // Two-cycle ERROR response
   logic error_first;
@@ -118,6 +120,8 @@
   // CONTROL and ERROR
   logic enable;
   logic error_flag;
+  logic read_only_write;
+  logic read_only_flag;
 
   always_ff @(posedge fabric_clk) begin
     if (fabric_rst) begin
@@ -141,6 +145,22 @@
     end
   end
 
+  // A write to a read-only register keeps its OKAY response and only sets this
+  // flag, at the end of its address phase like an ERROR response
+  assign read_only_write = transfer & ~unsupported & ahb_hwrite & listed & read_only;
+
+  always_ff @(posedge fabric_clk) begin
+    if (fabric_rst) begin
+      read_only_flag <= 1'b0;
+    end
+    else if (read_only_write) begin
+      read_only_flag <= 1'b1;
+    end
+    else if (error_write & ahb_hwdata[1]) begin
+      read_only_flag <= 1'b0;
+    end
+  end
+
   // Enable into the core
   sync_bit u_sync_enable (
     .clk (core_clk),
@@ -340,7 +360,9 @@
       INDEX_ID:               read_value = ID_VALUE;
       INDEX_CONTROL:          read_value = {31'd0, control_write ? ahb_hwdata[0] : enable};
       INDEX_STATUS:           read_value = {28'd0, status_enable, status_idle, status_busy, status_core_reset};
-      INDEX_ERROR:            read_value = {31'd0, error_write ? error_flag & ~ahb_hwdata[0] : error_flag};
+      INDEX_ERROR:            read_value = {30'd0,
+                                            error_write ? read_only_flag & ~ahb_hwdata[1] : read_only_flag,
+                                            error_write ? error_flag & ~ahb_hwdata[0] : error_flag};
       INDEX_TILES_DONE:       read_value = tiles_done;
       INDEX_GROUPS_DONE:      read_value = groups_done;
       INDEX_LAST_PASS_CYCLES: read_value = {16'd0, last_pass_cycles};

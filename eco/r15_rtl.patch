--- a/rtl/cae_ring_node.v
+++ b/rtl/cae_ring_node.v
@@ -46,7 +46,7 @@
     localparam [7:0] ADDR_ID = 8'h2A;
     localparam [7:0] ID_VALUE = 8'hCA;
     localparam [7:0] ADDR_REV = 8'h2B;
-    localparam [7:0] REV_VALUE = 8'h11;
+    localparam [7:0] REV_VALUE = 8'h15;
     localparam [7:0] ADDR_LANE_MASK = 8'h2C;
     localparam       STAGING_BYTES = 34;
 
@@ -62,6 +62,7 @@
     reg         fetch_error;
     reg  [15:0] lane_error;
     reg   [3:0] lane_mask;
+    reg         masked;
     reg   [7:0] read_value;
     reg   [7:0] staging_value;
     integer     byte_index;
@@ -230,15 +231,18 @@
     end
 
     // Sticky flags, write 1 to clear. A set in the cycle of the clear wins.
-    // A lane's flags set nothing while its mask bit is 1.
+    // A lane's flags set nothing while its mask bit is 1, and MASKED records
+    // that a masked lane's level was up.
     wire       flags_write = write_now & (reg_address == ADDR_FLAGS);
     wire       lane_low_write = write_now & (reg_address == ADDR_LANE_ERR0);
     wire       lane_high_write = write_now & (reg_address == ADDR_LANE_ERR1);
-    wire [2:0] flags_clear = flags_write ? ring_in_data[2:0] : 3'd0;
+    wire [3:0] flags_clear = flags_write ? ring_in_data[3:0] : 4'd0;
     wire [7:0] lane_low_clear = lane_low_write ? ring_in_data : 8'd0;
     wire [7:0] lane_high_clear = lane_high_write ? ring_in_data : 8'd0;
     wire       overrun_set = (commit_write & commit_pending) | (snapshot_write & snapshot_pending);
     wire [15:0] lane_error_set = lane_error_sync & ~{{4{lane_mask[3]}}, {4{lane_mask[2]}}, {4{lane_mask[1]}}, {4{lane_mask[0]}}};
+    wire [15:0] lane_error_masked = lane_error_sync & {{4{lane_mask[3]}}, {4{lane_mask[2]}}, {4{lane_mask[1]}}, {4{lane_mask[0]}}};
+    wire        masked_set = |lane_error_masked;
 
     always @(posedge ring_clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -246,11 +250,13 @@
             core_reset <= 1'b1;
             fetch_error <= 1'b0;
             lane_error <= 16'd0;
+            masked <= 1'b0;
         end else begin
             overrun <= (overrun & ~flags_clear[0]) | overrun_set;
             core_reset <= (core_reset & ~flags_clear[1]) | ~core_up_sync;
             fetch_error <= (fetch_error & ~flags_clear[2]) | fetch_error_sync;
             lane_error <= (lane_error & ~{lane_high_clear, lane_low_clear}) | lane_error_set;
+            masked <= (masked & ~flags_clear[3]) | masked_set;
         end
     end
 
@@ -270,7 +276,7 @@
             ADDR_COUNT_LOW: read_value = swath_count[7:0];
             ADDR_COUNT_HIGH: read_value = swath_count[15:8];
             ADDR_STATUS: read_value = {4'd0, fill_busy_sync, snapshot_pending, commit_pending, ready_sync};
-            ADDR_FLAGS: read_value = {5'd0, fetch_error, core_reset, overrun};
+            ADDR_FLAGS: read_value = {4'd0, masked, fetch_error, core_reset, overrun};
             ADDR_LANE_ERR0: read_value = lane_error[7:0];
             ADDR_LANE_ERR1: read_value = lane_error[15:8];
             ADDR_ID: read_value = ID_VALUE;

--- a/rtl/cae_ring_node.v
+++ b/rtl/cae_ring_node.v
@@ -45,6 +45,9 @@
     localparam [7:0] ADDR_LANE_ERR1 = 8'h29;
     localparam [7:0] ADDR_ID = 8'h2A;
     localparam [7:0] ID_VALUE = 8'hCA;
+    localparam [7:0] ADDR_REV = 8'h2B;
+    localparam [7:0] REV_VALUE = 8'h11;
+    localparam [7:0] ADDR_LANE_MASK = 8'h2C;
     localparam       STAGING_BYTES = 34;
 
     reg   [1:0] frame_byte;
@@ -58,6 +61,7 @@
     reg         core_reset;
     reg         fetch_error;
     reg  [15:0] lane_error;
+    reg   [3:0] lane_mask;
     reg   [7:0] read_value;
     reg   [7:0] staging_value;
     integer     byte_index;
@@ -114,7 +118,7 @@
             end
             if (byte_address) begin
                 reg_address <= ring_in_data;
-                address_outside <= ring_in_data > ADDR_ID;
+                address_outside <= ring_in_data > ADDR_LANE_MASK;
             end
         end
     end
@@ -214,7 +218,19 @@
         end
     end
 
+    // Lane mask
+    wire lane_mask_write = write_now & (reg_address == ADDR_LANE_MASK);
+
+    always @(posedge ring_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            lane_mask <= 4'd0;
+        end else if (lane_mask_write) begin
+            lane_mask <= ring_in_data[3:0];
+        end
+    end
+
     // Sticky flags, write 1 to clear. A set in the cycle of the clear wins.
+    // A lane's flags set nothing while its mask bit is 1.
     wire       flags_write = write_now & (reg_address == ADDR_FLAGS);
     wire       lane_low_write = write_now & (reg_address == ADDR_LANE_ERR0);
     wire       lane_high_write = write_now & (reg_address == ADDR_LANE_ERR1);
@@ -222,6 +238,7 @@
     wire [7:0] lane_low_clear = lane_low_write ? ring_in_data : 8'd0;
     wire [7:0] lane_high_clear = lane_high_write ? ring_in_data : 8'd0;
     wire       overrun_set = (commit_write & commit_pending) | (snapshot_write & snapshot_pending);
+    wire [15:0] lane_error_set = lane_error_sync & ~{{4{lane_mask[3]}}, {4{lane_mask[2]}}, {4{lane_mask[1]}}, {4{lane_mask[0]}}};
 
     always @(posedge ring_clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -233,7 +250,7 @@
             overrun <= (overrun & ~flags_clear[0]) | overrun_set;
             core_reset <= (core_reset & ~flags_clear[1]) | ~core_up_sync;
             fetch_error <= (fetch_error & ~flags_clear[2]) | fetch_error_sync;
-            lane_error <= (lane_error & ~{lane_high_clear, lane_low_clear}) | lane_error_sync;
+            lane_error <= (lane_error & ~{lane_high_clear, lane_low_clear}) | lane_error_set;
         end
     end
 
@@ -257,6 +274,8 @@
             ADDR_LANE_ERR0: read_value = lane_error[7:0];
             ADDR_LANE_ERR1: read_value = lane_error[15:8];
             ADDR_ID: read_value = ID_VALUE;
+            ADDR_REV: read_value = REV_VALUE;
+            ADDR_LANE_MASK: read_value = {4'd0, lane_mask};
             default: read_value = staging_value;
         endcase
     end

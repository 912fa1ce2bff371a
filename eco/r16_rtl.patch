--- a/rtl/cae_expander.v
+++ b/rtl/cae_expander.v
@@ -86,8 +86,11 @@
   wire next_ready  = next_valid & ~take_settling;
 
   // Beat classes
+  // A swath-end marker ends a swath only while one runs. Between swaths it is
+  // the marker of a stray beat, such as the tail of a swath that a core reset
+  // cut, and must not drop the map that a swap has primed.
   wire start     = beat_valid & beat_swath_start;
-  assign finish  = beat_valid & beat_swath_end;
+  assign finish  = beat_valid & beat_swath_end & (~idle | beat_swath_start);
   wire line_end  = beat_valid & beat_line_end;
   wire stray     = beat_valid & ~beat_swath_start & idle;
   wire nested    = start & ~idle;
--- a/rtl/cae_ring_node.v
+++ b/rtl/cae_ring_node.v
@@ -46,7 +46,7 @@
     localparam [7:0] ADDR_ID = 8'h2A;
     localparam [7:0] ID_VALUE = 8'hCA;
     localparam [7:0] ADDR_REV = 8'h2B;
-    localparam [7:0] REV_VALUE = 8'h15;
+    localparam [7:0] REV_VALUE = 8'h16;
     localparam [7:0] ADDR_LANE_MASK = 8'h2C;
     localparam       STAGING_BYTES = 34;
 
--- a/rtl/cae_status_hold.v
+++ b/rtl/cae_status_hold.v
@@ -0,0 +1,47 @@
+// Hold of the core status levels that the ring node keeps sticky copies of.
+// A level can be set for a single core cycle, which the ring's two-flop
+// synchronizer would miss. Each held copy rises with its level and falls with
+// it, but only once two ticks of a free-running 8-cycle count have passed since
+// it rose, so it stays 1 for at least 10 core cycles (71 ns at 7.14 ns), over
+// two ring periods. A level that has been 1 that long falls on time, so the
+// host's clear of its sticky copy sticks as soon as it would without the hold.
+module cae_status_hold #(
+    parameter WIDTH = 1
+) (
+    input                  clk,
+    input                  rst_n,
+    input      [WIDTH-1:0] level,
+    output reg [WIDTH-1:0] held
+);
+
+    reg       [2:0] tick_count;
+    reg [WIDTH-1:0] ticked;
+    reg [WIDTH-1:0] served;
+
+    wire             tick = tick_count == 3'd7;
+    wire [WIDTH-1:0] held_next = level | (held & ~served);
+
+    // Tick count
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            tick_count <= 3'd0;
+        end else begin
+            tick_count <= tick_count + 3'd1;
+        end
+    end
+
+    // Held levels
+    // Only ticks while a copy is already up count, and both marks go with it.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            held <= {WIDTH{1'b0}};
+            ticked <= {WIDTH{1'b0}};
+            served <= {WIDTH{1'b0}};
+        end else begin
+            held <= held_next;
+            ticked <= held_next & (ticked | (held & {WIDTH{tick}}));
+            served <= held_next & (served | (ticked & {WIDTH{tick}}));
+        end
+    end
+
+endmodule
--- a/rtl/cae_swath_sequencer.v
+++ b/rtl/cae_swath_sequencer.v
@@ -151,6 +151,10 @@
     end
 
     // Swath tracking
+    // A swath-end marker between swaths ends nothing, so it neither restarts
+    // the swap window's age nor stops a swath.
+    wire swath_ends = swath_end & (swath_running | swath_start);
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             swath_running <= 1'b0;
@@ -158,7 +162,7 @@
             end_age <= 6'd63;
             swath_count <= 16'd0;
         end else begin
-            if (swath_end) begin
+            if (swath_ends) begin
                 swath_running <= 1'b0;
             end else if (swath_start) begin
                 swath_running <= 1'b1;
@@ -171,7 +175,7 @@
             end
             // The marker reaches us one cycle after the pins, so the age
             // starts at 2 in the cycle after it.
-            if (swath_end) begin
+            if (swath_ends) begin
                 end_age <= 6'd2;
             end else if (end_age != 6'd63) begin
                 end_age <= end_age + 6'd1;
--- a/rtl/cae_top.v
+++ b/rtl/cae_top.v
@@ -75,6 +75,17 @@
         .sync_rst_n  (ring_sync_rst_n)
     );
 
+    // The held status levels belong to the ring's view of the core, so the ring
+    // reset clears them and a core reset does not.
+    wire status_rst_n;
+
+    cae_reset_sync u_status_reset (
+        .clk         (clk),
+        .async_rst_n (ring_rst_n),
+        .test_mode   (test_mode),
+        .sync_rst_n  (status_rst_n)
+    );
+
     // West stations
     wire   [3:0] west_valid;
     wire  [15:0] west_mark;
@@ -296,12 +307,20 @@
             clear_hop <= 4'd0;
             lane_idle_port <= 4'd0;
             lane_full_port <= 8'd0;
-            lane_error_port <= 16'd0;
         end else begin
             swap_hop <= {4{seq_swap}};
             clear_hop <= {4{seq_clear}};
             lane_idle_port <= lane_idle;
             lane_full_port <= lane_full;
+        end
+    end
+
+    // The lanes' flags go to the status hold alone, so their return register is
+    // cleared with the hold and keeps a flag that a core reset cuts after it.
+    always @(posedge clk or negedge status_rst_n) begin
+        if (!status_rst_n) begin
+            lane_error_port <= 16'd0;
+        end else begin
             lane_error_port <= lane_error;
         end
     end
@@ -550,6 +569,19 @@
         .core_up        (core_up)
     );
 
+    // Status levels toward the ring node
+    wire [15:0] lane_error_held;
+    wire        fetch_error_held;
+
+    cae_status_hold #(
+        .WIDTH (17)
+    ) u_status_hold (
+        .clk   (clk),
+        .rst_n (status_rst_n),
+        .level ({lane_error_port, fetch_error}),
+        .held  ({lane_error_held, fetch_error_held})
+    );
+
     // Register-ring node
     cae_ring_node #(
         .RING_NODE (RING_NODE)
@@ -569,9 +601,9 @@
         .snapshot_count   (snapshot_count),
         .core_ready       (core_ready),
         .core_fill_busy   (fill_busy),
-        .core_fetch_error (fetch_error),
+        .core_fetch_error (fetch_error_held),
         .core_up          (core_up),
-        .core_lane_error  (lane_error_port)
+        .core_lane_error  (lane_error_held)
     );
 
 endmodule

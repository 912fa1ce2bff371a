--- a/rtl/cae_lane.v
+++ b/rtl/cae_lane.v
@@ -31,7 +31,7 @@
   output         pix_out_swath_end,
   input          wr_valid,
   input          wr_bank,
-  input  [8:0]   wr_addr,
+  input  [9:0]   wr_addr,
   input  [31:0]  wr_data,
   input          wr_last,
   input          seq_swap,
@@ -94,7 +94,7 @@
   reg        write_valid;
   reg        write_bank;
   reg        write_last;
-  reg [8:0]  write_address;
+  reg [9:0]  write_address;
   reg [31:0] write_data;
   reg        swap_pulse;
   reg        clear_pulse;
@@ -161,7 +161,7 @@
 
   // Unit connections
   wire                   code_read;
-  wire [8:0]             code_address;
+  wire [9:0]             code_address;
   wire                   push;
   wire [24:0]            push_data;
   wire                   decoder_error;
@@ -203,12 +203,12 @@
   // Run-code banks: the active one is read by the decoder, the shadow one written
   wire       run0_enable  = active_bank ? run_write : code_read;
   wire       run0_write   = active_bank & run_write;
-  wire [8:0] run0_address = active_bank ? write_address : code_address;
+  wire [9:0] run0_address = active_bank ? write_address : code_address;
   wire       run1_enable  = active_bank ? code_read : run_write;
   wire       run1_write   = ~active_bank & run_write;
-  wire [8:0] run1_address = active_bank ? code_address : write_address;
+  wire [9:0] run1_address = active_bank ? code_address : write_address;
 
-  cae_sram_512x32 u_run_bank0 (
+  cae_sram_1024x32 u_run_bank0 (
     .clk(clk),
     .enable(run0_enable),
     .write_enable(run0_write),
@@ -217,7 +217,7 @@
     .read_data(run_bank0_data)
   );
 
-  cae_sram_512x32 u_run_bank1 (
+  cae_sram_1024x32 u_run_bank1 (
     .clk(clk),
     .enable(run1_enable),
     .write_enable(run1_write),
--- a/rtl/cae_prefetch_arbiter.v
+++ b/rtl/cae_prefetch_arbiter.v
@@ -1,8 +1,9 @@
 // Prefetch arbiter and head of the write spine.
-// A fill makes eight requests, taking the lanes in turn for the run-code banks
-// and then again for the threshold banks. Each 64-bit beat becomes two 32-bit
-// writes on the spine, low word first, and the high word of a request's final
-// beat carries wr_last for its bank.
+// A fill makes twelve requests, taking the lanes in turn for the lower halves
+// of the run-code banks, again for their upper halves and then for the
+// threshold banks. Each 64-bit beat becomes two 32-bit writes on the spine,
+// low word first. The high word of the final beat of a bank's last request
+// carries wr_last for that bank.
 module cae_prefetch_arbiter (
     input              clk,
     input              rst_n,
@@ -28,42 +29,61 @@
     output reg         wr_valid,
     output reg   [1:0] wr_lane,
     output reg         wr_bank,
-    output reg   [8:0] wr_addr,
+    output reg   [9:0] wr_addr,
     output reg  [31:0] wr_data,
     output reg         wr_last
 );
 
-    reg [2:0] next_job;
+    reg [3:0] next_job;
     reg       jobs_left;
-    reg [2:0] request_job;
+    reg [3:0] request_job;
+    reg       base_ready;
     reg       high_pending;
     reg       high_final;
     reg       high_fill_end;
 
-    // Job order: lanes 0 to 3 on the run-code banks, then on the threshold banks
-    wire [1:0] next_lane = next_job[1:0];
-    wire       next_bank = next_job[2];
+    // Job order: lanes 0 to 3 on the run-code banks' lower halves, then on
+    // their upper halves, then on the threshold banks
+    wire [1:0]  next_lane = next_job[1:0];
+    wire        next_bank = next_job[3];
+    wire        next_upper = next_job[2] & ~next_job[3];
+
+    // An upper half starts 2,048 bytes above the lane's run-map base. The
+    // base is registered first, so that the carry starts at a register and
+    // not behind the lane select, and a request waits one cycle after each
+    // change of job for that register.
+    reg  [31:0] lane_run_base;
 
-    assign job_start = fill_busy & jobs_left & fetch_idle;
+    always @(posedge clk) begin
+        lane_run_base <= run_base[32*next_lane +: 32];
+    end
+
+    wire [20:0] upper_base = lane_run_base[31:11] + {20'd0, next_upper};
+    wire [31:0] run_half_base = {upper_base, lane_run_base[10:0]};
+
+    assign job_start = fill_busy & jobs_left & fetch_idle & base_ready;
     assign job_len = next_bank ? 8'd127 : 8'd255;
-    assign job_addr = next_bank ? thr_base[32*next_lane +: 32] : run_base[32*next_lane +: 32];
+    assign job_addr = next_bank ? thr_base[32*next_lane +: 32] : run_half_base;
 
     // Fill and request sequencing
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             fill_busy <= 1'b0;
-            next_job <= 3'd0;
+            next_job <= 4'd0;
             jobs_left <= 1'b0;
-            request_job <= 3'd0;
+            request_job <= 4'd0;
+            base_ready <= 1'b0;
         end else if (fill_start) begin
             fill_busy <= 1'b1;
-            next_job <= 3'd0;
+            next_job <= 4'd0;
             jobs_left <= 1'b1;
+            base_ready <= 1'b0;
         end else begin
+            base_ready <= ~job_start;
             if (job_start) begin
                 request_job <= next_job;
-                next_job <= next_job + 3'd1;
-                jobs_left <= next_job != 3'd7;
+                next_job <= next_job + 4'd1;
+                jobs_left <= next_job != 4'd11;
             end
             if (high_pending & high_fill_end) begin
                 fill_busy <= 1'b0;
@@ -71,8 +91,9 @@
         end
     end
 
-    // Beat split. The fill ends with the final beat of job 7; checking jobs_left
-    // alone is not enough, because job 7 can start before job 6's high word.
+    // Beat split. The fill ends with the final beat of job 11; checking jobs_left
+    // alone is not enough, because job 11 can start before job 10's high word.
+    // A lower half's final beat marks no bank full.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             high_pending <= 1'b0;
@@ -83,8 +104,8 @@
         end else begin
             high_pending <= beat_valid;
             if (beat_valid) begin
-                high_final <= beat_final;
-                high_fill_end <= beat_final & ~jobs_left & (request_job == 3'd7);
+                high_final <= beat_final & (request_job[3] | request_job[2]);
+                high_fill_end <= beat_final & ~jobs_left & (request_job == 4'd11);
             end
             wr_valid <= beat_valid | high_pending;
             wr_last <= high_pending & high_final;
@@ -105,8 +126,8 @@
     always @(posedge spine_clk) begin
         if (beat_valid) begin
             wr_lane <= request_job[1:0];
-            wr_bank <= request_job[2];
-            wr_addr <= {beat_index, 1'b0};
+            wr_bank <= request_job[3];
+            wr_addr <= {request_job[2] & ~request_job[3], beat_index, 1'b0};
             wr_data <= beat_data[31:0];
         end else begin
             wr_addr[0] <= 1'b1;
--- a/rtl/cae_ring_node.v
+++ b/rtl/cae_ring_node.v
@@ -46,7 +46,7 @@
     localparam [7:0] ADDR_ID = 8'h2A;
     localparam [7:0] ID_VALUE = 8'hCA;
     localparam [7:0] ADDR_REV = 8'h2B;
-    localparam [7:0] REV_VALUE = 8'h16;
+    localparam [7:0] REV_VALUE = 8'h20;
     localparam [7:0] ADDR_LANE_MASK = 8'h2C;
     localparam       STAGING_BYTES = 34;
 
--- a/rtl/cae_run_decoder.v
+++ b/rtl/cae_run_decoder.v
@@ -20,7 +20,7 @@
   input  [31:0]            bank0_data,
   input  [31:0]            bank1_data,
   output                   read_enable,
-  output [8:0]             read_address,
+  output [9:0]             read_address,
   output                   push,
   output [24:0]            push_data,
   output                   code_error
@@ -36,23 +36,23 @@
 
   reg              running;
   reg              error_state;
-  reg [8:0]        next_address;
+  reg [9:0]        next_address;
   reg              dout_pending;
-  reg [8:0]        dout_address;
+  reg [9:0]        dout_address;
   reg              code_valid;
-  reg [8:0]        code_address;
+  reg [9:0]        code_address;
   reg              code_bank;
   reg [31:0]       bank0_code;
   reg [31:0]       bank1_code;
   reg              held_valid;
   reg [7:0]        held_region;
   reg [15:0]       held_length;
-  reg [8:0]        line_start;
-  reg [8:0]        replay_start;
+  reg [9:0]        line_start;
+  reg [9:0]        replay_start;
   reg              die_has_line;
   reg              replay_active;
   reg [15:0]       replay_left;
-  reg [8:0]        resume_address;
+  reg [9:0]        resume_address;
   reg              resume_die;
 
   // Code registers at the macro pins
@@ -119,7 +119,7 @@
   wire to_line        = replay_again | repeat_start;
   wire redirect       = to_line | replay_exit | die_line_end | repeat_die;
 
-  reg [8:0] jump_address;
+  reg [9:0] jump_address;
 
   always @* begin
     if (to_line)
@@ -127,25 +127,25 @@
     else if (replay_exit)
       jump_address = resume_address;
     else
-      jump_address = 9'd0;
+      jump_address = 10'd0;
   end
 
   // The address after a read is taken from incremented copies of the jump
   // targets, which keeps the carry chain out of the decode path.
-  reg [8:0] jump_successor;
+  reg [9:0] jump_successor;
 
   always @* begin
     if (to_line)
-      jump_successor = replay_start + 9'd1;
+      jump_successor = replay_start + 10'd1;
     else if (replay_exit)
-      jump_successor = resume_address + 9'd1;
+      jump_successor = resume_address + 10'd1;
     else
-      jump_successor = 9'd1;
+      jump_successor = 10'd1;
   end
 
-  wire [8:0] address_now   = redirect ? jump_address : next_address;
-  wire [8:0] successor     = redirect ? jump_successor : next_address + 9'd1;
-  wire [8:0] after_code    = code_address + 9'd1;
+  wire [9:0] address_now   = redirect ? jump_address : next_address;
+  wire [9:0] successor     = redirect ? jump_successor : next_address + 10'd1;
+  wire [9:0] after_code    = code_address + 10'd1;
 
   // Read credit: every code in flight and the held run may each need an entry
   wire [COUNT_WIDTH:0] reserved = fifo_count + held_valid + code_valid + dout_pending;
@@ -166,16 +166,16 @@
     if (!rst_n) begin
       running <= 1'b0;
       error_state <= 1'b0;
-      next_address <= 9'd0;
+      next_address <= 10'd0;
       dout_pending <= 1'b0;
-      dout_address <= 9'd0;
+      dout_address <= 10'd0;
       code_valid <= 1'b0;
-      code_address <= 9'd0;
+      code_address <= 10'd0;
       code_bank <= 1'b0;
     end else if (restart) begin
       running <= 1'b1;
       error_state <= 1'b0;
-      next_address <= 9'd0;
+      next_address <= 10'd0;
       dout_pending <= 1'b0;
       code_valid <= 1'b0;
     end else if (stop) begin
@@ -219,16 +219,16 @@
   // Line and replay state
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      line_start <= 9'd0;
-      replay_start <= 9'd0;
+      line_start <= 10'd0;
+      replay_start <= 10'd0;
       die_has_line <= 1'b0;
       replay_active <= 1'b0;
       replay_left <= 16'd0;
-      resume_address <= 9'd0;
+      resume_address <= 10'd0;
       resume_die <= 1'b0;
     end else if (restart | stop) begin
-      line_start <= 9'd0;
-      replay_start <= 9'd0;
+      line_start <= 10'd0;
+      replay_start <= 10'd0;
       die_has_line <= 1'b0;
       replay_active <= 1'b0;
     end else begin
@@ -236,7 +236,7 @@
         replay_start <= line_start;
         die_has_line <= ~code_die;
         if (code_die)
-          line_start <= 9'd0;
+          line_start <= 10'd0;
         else
           line_start <= after_code;
       end
@@ -253,7 +253,7 @@
       if (repeat_skip) begin
         die_has_line <= ~code_die;
         if (code_die)
-          line_start <= 9'd0;
+          line_start <= 10'd0;
         else
           line_start <= after_code;
       end
@@ -263,7 +263,7 @@
         replay_left <= code_count - 16'd1;
         resume_die <= code_die;
         if (code_die)
-          resume_address <= 9'd0;
+          resume_address <= 10'd0;
         else
           resume_address <= after_code;
       end
--- a/rtl/cae_sram_1024x32.v
+++ b/rtl/cae_sram_1024x32.v
@@ -0,0 +1,34 @@
+// Run-code bank: 1,024 words of 32 bits on the kit's single-port macro
+
+module cae_sram_1024x32 (
+  input         clk,
+  input         enable,
+  input         write_enable,
+  input  [9:0]  address,
+  input  [31:0] write_data,
+  output [31:0] read_data
+);
+
+  // The macro reads with one cycle of latency and holds A_DOUT until the
+  // next read, so the read enable is raised only for a wanted read.
+  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
+    .A_CLK(clk),
+    .A_MEN(enable),
+    .A_WEN(enable & write_enable),
+    .A_REN(enable & ~write_enable),
+    .A_ADDR(address),
+    .A_DIN(write_data),
+    .A_DLY(1'b1),
+    .A_DOUT(read_data),
+    .A_BM({32{1'b1}}),
+    .A_BIST_CLK(1'b0),
+    .A_BIST_EN(1'b0),
+    .A_BIST_MEN(1'b0),
+    .A_BIST_WEN(1'b0),
+    .A_BIST_REN(1'b0),
+    .A_BIST_ADDR(10'd0),
+    .A_BIST_DIN(32'd0),
+    .A_BIST_BM(32'd0)
+  );
+
+endmodule
--- a/rtl/cae_top.v
+++ b/rtl/cae_top.v
@@ -194,7 +194,7 @@
     wire         spine_valid;
     wire   [1:0] spine_lane;
     wire         spine_bank;
-    wire   [8:0] spine_addr;
+    wire   [9:0] spine_addr;
     wire  [31:0] spine_data;
     wire         spine_last;
 
@@ -223,13 +223,13 @@
     );
 
     // Spine hops, one per lane, each the same depth from the arbiter
-    wire  [41:0] spine_word = {spine_bank, spine_addr, spine_data};
+    wire  [42:0] spine_word = {spine_bank, spine_addr, spine_data};
     wire   [3:0] hop_valid;
     wire   [3:0] hop_last;
-    wire [167:0] hop_word;
+    wire [171:0] hop_word;
 
     cae_station #(
-        .DATA_WIDTH (42),
+        .DATA_WIDTH (43),
         .MARK_WIDTH (1)
     ) u_hop0 (
         .clk       (clk),
@@ -240,11 +240,11 @@
         .in_data   (spine_word),
         .out_valid (hop_valid[0]),
         .out_mark  (hop_last[0]),
-        .out_data  (hop_word[41:0])
+        .out_data  (hop_word[42:0])
     );
 
     cae_station #(
-        .DATA_WIDTH (42),
+        .DATA_WIDTH (43),
         .MARK_WIDTH (1)
     ) u_hop1 (
         .clk       (clk),
@@ -255,11 +255,11 @@
         .in_data   (spine_word),
         .out_valid (hop_valid[1]),
         .out_mark  (hop_last[1]),
-        .out_data  (hop_word[83:42])
+        .out_data  (hop_word[85:43])
     );
 
     cae_station #(
-        .DATA_WIDTH (42),
+        .DATA_WIDTH (43),
         .MARK_WIDTH (1)
     ) u_hop2 (
         .clk       (clk),
@@ -270,11 +270,11 @@
         .in_data   (spine_word),
         .out_valid (hop_valid[2]),
         .out_mark  (hop_last[2]),
-        .out_data  (hop_word[125:84])
+        .out_data  (hop_word[128:86])
     );
 
     cae_station #(
-        .DATA_WIDTH (42),
+        .DATA_WIDTH (43),
         .MARK_WIDTH (1)
     ) u_hop3 (
         .clk       (clk),
@@ -285,7 +285,7 @@
         .in_data   (spine_word),
         .out_valid (hop_valid[3]),
         .out_mark  (hop_last[3]),
-        .out_data  (hop_word[167:126])
+        .out_data  (hop_word[171:129])
     );
 
     // Sequencer hops and lane return registers. The four copies of each hop
@@ -349,8 +349,8 @@
         .pix_out_swath_start (lane_out_mark[2]),
         .pix_out_swath_end   (lane_out_mark[3]),
         .wr_valid            (hop_valid[0]),
-        .wr_bank             (hop_word[41]),
-        .wr_addr             (hop_word[40:32]),
+        .wr_bank             (hop_word[42]),
+        .wr_addr             (hop_word[41:32]),
         .wr_data             (hop_word[31:0]),
         .wr_last             (hop_last[0]),
         .seq_swap            (swap_hop[0]),
@@ -382,9 +382,9 @@
         .pix_out_swath_start (lane_out_mark[6]),
         .pix_out_swath_end   (lane_out_mark[7]),
         .wr_valid            (hop_valid[1]),
-        .wr_bank             (hop_word[83]),
-        .wr_addr             (hop_word[82:74]),
-        .wr_data             (hop_word[73:42]),
+        .wr_bank             (hop_word[85]),
+        .wr_addr             (hop_word[84:75]),
+        .wr_data             (hop_word[74:43]),
         .wr_last             (hop_last[1]),
         .seq_swap            (swap_hop[1]),
         .seq_clear           (clear_hop[1]),
@@ -415,9 +415,9 @@
         .pix_out_swath_start (lane_out_mark[10]),
         .pix_out_swath_end   (lane_out_mark[11]),
         .wr_valid            (hop_valid[2]),
-        .wr_bank             (hop_word[125]),
-        .wr_addr             (hop_word[124:116]),
-        .wr_data             (hop_word[115:84]),
+        .wr_bank             (hop_word[128]),
+        .wr_addr             (hop_word[127:118]),
+        .wr_data             (hop_word[117:86]),
         .wr_last             (hop_last[2]),
         .seq_swap            (swap_hop[2]),
         .seq_clear           (clear_hop[2]),
@@ -448,9 +448,9 @@
         .pix_out_swath_start (lane_out_mark[14]),
         .pix_out_swath_end   (lane_out_mark[15]),
         .wr_valid            (hop_valid[3]),
-        .wr_bank             (hop_word[167]),
-        .wr_addr             (hop_word[166:158]),
-        .wr_data             (hop_word[157:126]),
+        .wr_bank             (hop_word[171]),
+        .wr_addr             (hop_word[170:161]),
+        .wr_data             (hop_word[160:129]),
         .wr_last             (hop_last[3]),
         .seq_swap            (swap_hop[3]),
         .seq_clear           (clear_hop[3]),

--- a/tb/cae_top_tb.sv
+++ b/tb/cae_top_tb.sv
@@ -17,7 +17,9 @@
   localparam bit [7:0] REG_LANE_ERR0 = 8'h28;
   localparam bit [7:0] REG_LANE_ERR1 = 8'h29;
   localparam bit [7:0] REG_ID = 8'h2A;
-  localparam bit [7:0] LAST_REG = 8'h2A;
+  localparam bit [7:0] REG_REV = 8'h2B;
+  localparam bit [7:0] REG_LANE_MASK = 8'h2C;
+  localparam bit [7:0] LAST_REG = 8'h2C;
 
   localparam bit [15:0] ALL_UNDERRUN = 16'h1111;
   localparam bit [15:0] ALL_MARKER = 16'h2222;
@@ -47,6 +49,7 @@
   real ring_period_ns = 25.0;
   real ring_phase_ns = 3.1;
   int errors = 0;
+  longint core_cycle = 0;
   bit verbose = 1'b0;
   bit finished = 1'b0;
   int unsigned rng = 32'h2545_F491;
@@ -150,7 +153,6 @@
   );
 
   // edge counts and reset tracking
-  longint core_cycle = 0;
   int core_up = 0;
   longint ring_cycle = 0;
   int ring_up = 0;
@@ -1108,11 +1110,11 @@
   function automatic void drive_fetch();
     if (!rst_n) begin
       mem_clear();
-      fetch_req_ready = 1'b0;
-      fetch_rsp_valid = 1'b0;
+      fetch_req_ready <= 1'b0;
+      fetch_rsp_valid <= 1'b0;
       return;
     end
-    fetch_req_ready = !mem_stray && mem_stall == 0 && (rnd_range(0, 99) < mem_ready_pct);
+    fetch_req_ready <= !mem_stray && mem_stall == 0 && (rnd_range(0, 99) < mem_ready_pct);
     if (mem_stall > 0)
       mem_stall--;
     if (mem_up)
@@ -1122,12 +1124,12 @@
       if (mem_stray_wait >= 64) begin
         mem_stray_up = 1'b0;
         mem_stray = 1'b0;
-        fetch_rsp_valid = 1'b0;
+        fetch_rsp_valid <= 1'b0;
         $display("note: the port did not take a response beat without request in 64 cycles");
       end
       return;
     end
-    fetch_rsp_valid = 1'b0;
+    fetch_rsp_valid <= 1'b0;
     if (mem_active && mem_next < mem_beats) begin
       bit last_of_fill;
       last_of_fill = (fill_requests == 8) && (mem_next == mem_beats - 1);
@@ -1135,26 +1137,26 @@
         mem_delay--;
       end else if (!(mem_hold_last && last_of_fill && core_cycle < mem_release_cycle) && mem_stall == 0 &&
                    (rnd_range(0, 99) < mem_valid_pct || (last_of_fill && mem_hold_last))) begin
-        fetch_rsp_valid = 1'b1;
-        fetch_rsp_data = mem_word_pair(mem_owner, mem_next);
-        fetch_rsp_last = (mem_next == mem_beats - 1);
+        fetch_rsp_valid <= 1'b1;
+        fetch_rsp_data <= mem_word_pair(mem_owner, mem_next);
+        fetch_rsp_last <= (mem_next == mem_beats - 1);
         if (mem_next == mem_bad_last)
-          fetch_rsp_last = !fetch_rsp_last;
+          fetch_rsp_last <= (mem_next != mem_beats - 1);
         mem_next++;
         mem_up = 1'b1;
       end else begin
-        fetch_rsp_data = {rnd(), rnd()};
-        fetch_rsp_last = rnd_range(0, 1);
+        fetch_rsp_data <= {rnd(), rnd()};
+        fetch_rsp_last <= rnd_range(0, 1);
       end
     end else if (mem_stray && !mem_active) begin
       mem_stray_wait = 0;
-      fetch_rsp_valid = 1'b1;
-      fetch_rsp_data = {rnd(), rnd()};
-      fetch_rsp_last = rnd_range(0, 1);
+      fetch_rsp_valid <= 1'b1;
+      fetch_rsp_data <= {rnd(), rnd()};
+      fetch_rsp_last <= rnd_range(0, 1);
       mem_stray_up = 1'b1;
     end else begin
-      fetch_rsp_data = {rnd(), rnd()};
-      fetch_rsp_last = rnd_range(0, 1);
+      fetch_rsp_data <= {rnd(), rnd()};
+      fetch_rsp_last <= rnd_range(0, 1);
     end
   endfunction
 
@@ -1188,9 +1190,6 @@
 
   always @(negedge rst_n) begin
     note_cut_beat();
-    mem_clear();
-    fetch_req_ready = 1'b0;
-    fetch_rsp_valid = 1'b0;
     expq.delete();
     // the core forgets its configuration, swath and fill state
     fill_state = FILL_NONE;
@@ -1222,10 +1221,14 @@
     core_cycle++;
   end
 
-  always @(negedge clk) begin
+  always @(negedge clk)
     check_outputs();
+
+  // The controller's channel is reset with the core, so its outputs drop at the
+  // reset's edge. They are stored nonblocking, like the idle ring bytes, because
+  // the core's clock-gate latches and resets act on the same edges.
+  always @(negedge clk or negedge rst_n)
     drive_fetch();
-  end
 
   // ---------------------------------------------------------------------
   // Register ring
@@ -1292,8 +1295,8 @@
     end
     // idle bytes between frames pass unchanged
     if (!ring_busy) begin
-      ring_in_frame = 1'b0;
-      ring_in_data = 8'(rnd());
+      ring_in_frame <= 1'b0;
+      ring_in_data <= 8'(rnd());
     end
   end
 
@@ -1536,22 +1539,39 @@
   // Flag checks over the ring
   // ---------------------------------------------------------------------
 
+  // flags of lanes masked since their flags were last cleared
+  bit [15:0] lane_quiet = '0;
+
   task automatic check_lane_flags(string what);
     bit [7:0] err0;
     bit [7:0] err1;
     bit [15:0] seen;
     bit [15:0] running;
     bit [15:0] must;
+    bit [15:0] allowed;
     // a flag from the last 60 cycles may not have crossed to the ring yet
     must = (core_cycle - young_cycle < 60) ? (acc_must & ~young_must) : acc_must;
+    must &= ~lane_quiet;
     ring_read(REG_LANE_ERR0, err0);
     ring_read(REG_LANE_ERR1, err1);
     seen = {err1, err0};
     running = '0;
     if (in_swath)
       running = sw_must_m[cur_swath] | sw_may_m[cur_swath] | sw_must_x[cur_swath] | sw_may_x[cur_swath];
-    if ((seen & must) != must || (seen & ~(acc_must | acc_may | running)) != 16'h0)
-      fail($sformatf("%s: lane flags %h, want %h with %h allowed", what, seen, must, (acc_must & ~must) | acc_may | running));
+    allowed = (acc_must | acc_may | running) & ~lane_quiet;
+    if ((seen & lane_quiet) != 16'h0)
+      fail($sformatf("%s: lane flags %h, masked lanes %h must show none", what, seen, lane_quiet));
+    else if ((seen & must) != must || (seen & ~allowed) != 16'h0)
+      fail($sformatf("%s: lane flags %h, want %h with %h allowed", what, seen, must, allowed & ~must));
+  endtask
+
+  task automatic expect_lane_flags(bit [15:0] want, string what);
+    bit [7:0] err0;
+    bit [7:0] err1;
+    ring_read(REG_LANE_ERR0, err0);
+    ring_read(REG_LANE_ERR1, err1);
+    if ({err1, err0} !== want)
+      fail($sformatf("%s: lane flags %h, want %h", what, {err1, err0}, want));
   endtask
 
   // clears every lane flag; flags whose level is still high stay set
@@ -1666,10 +1686,12 @@
     if (expq.size() != 0)
       fail($sformatf("%0d beats never left the block", expq.size()));
     $display("beats %0d, mapped %0d, swaths %0d, fills %0d", beats_out, beats_mapped, swaths, fills_completed);
-    if (errors == 0)
+    if (errors == 0) begin
       $display("BENCH PASS");
-    else
+    end else begin
       $display("BENCH FAIL (%0d errors)", errors);
+      $fatal(1, "the run failed");
+    end
     $finish;
   endtask
 
--- a/tb/cae_top_tb_tests.svh
+++ b/tb/cae_top_tb_tests.svh
@@ -154,8 +154,12 @@
     bit [15:0] replies [$];
     bit [8:0] bytes [$];
     bit [7:0] outs [$];
+    bit [7:0] mask_values [$];
+    bit [7:0] outside [$];
     int count;
     int tag;
+    mask_values = '{8'hFF, 8'hA5, 8'h5A, 8'hF0, 8'h01, 8'h02, 8'h04, 8'h08, 8'h00};
+    outside = '{8'h2D, 8'h2E, 8'h3F, 8'h6C, 8'hAC, 8'hFF};
     tag = 16'hC400 + rnd_range(0, 255);
     for (int set = 0; set < 6; set++)
       gen_map(set, STYLE_WORST);
@@ -168,10 +172,12 @@
     expect_read(REG_ID, 8'hCA, 8'hFF, "ID");
     for (int address = 0; address <= LAST_REG; address++) begin
       ring_read(8'(address), data);
-      if (address < 8'h2A && address != REG_STATUS && data !== 8'h00)
+      if ((address < 8'h2A || address == REG_LANE_MASK) && address != REG_STATUS && data !== 8'h00)
         fail($sformatf("register %h reads %h after reset", address, data));
       if (address == REG_STATUS && data[3:0] !== 4'h0)
         fail($sformatf("STATUS reads %h after reset", data));
+      if (address == REG_REV && data !== 8'h11)
+        fail($sformatf("REV reads %h after reset", data));
     end
 
     // staging registers, written back to back
@@ -197,12 +203,42 @@
     expect_read(REG_STATUS, 8'h00, 8'h0F, "STATUS after a write");
     expect_read(REG_COMMIT, 8'h00, 8'hFF, "COMMIT reads 0");
     expect_read(REG_SNAPSHOT, 8'h00, 8'hFF, "SNAPSHOT reads 0");
-    ring_read(8'h2B, data);
-    ring_read(8'h3F, data);
-    ring_read(8'hFF, data);
-    ring_write(8'h2B, 8'h11);
-    ring_write(8'h80, 8'h22);
-    ring_write(8'hFF, 8'h33);
+    ring_write(REG_REV, 8'h00);
+    expect_read(REG_REV, 8'h11, 8'hFF, "REV after writing 00");
+    ring_write(REG_REV, 8'hEE);
+    expect_read(REG_REV, 8'h11, 8'hFF, "REV after writing EE");
+    expect_read(REG_LANE_MASK, 8'h00, 8'hFF, "LANE_MASK after writes to REV");
+
+    // LANE_MASK keeps bits 3:0 alone
+    foreach (mask_values[i]) begin
+      ring_write(REG_LANE_MASK, mask_values[i]);
+      expect_read(REG_LANE_MASK, mask_values[i] & 8'h0F, 8'hFF, $sformatf("LANE_MASK after writing %h", mask_values[i]));
+    end
+    ring_write(REG_LANE_MASK, 8'h09);
+    expect_read(REG_ID, 8'hCA, 8'hFF, "ID after writes to LANE_MASK");
+    expect_read(REG_REV, 8'h11, 8'hFF, "REV after writes to LANE_MASK");
+
+    // the map ends at LANE_MASK: outside it a read returns 0 and a write changes nothing
+    foreach (outside[i]) begin
+      ring_write(outside[i], 8'h06);
+      ring_read(outside[i], data);
+      if (data !== 8'h00)
+        fail($sformatf("read of %h outside the map returns %h", outside[i], data));
+    end
+    expect_read(REG_LANE_MASK, 8'h09, 8'hFF, "LANE_MASK after writes outside the map");
+    for (int address = 0; address < 8'h22; address++)
+      expect_read(8'(address), stage[address], 8'hFF, "staging after writes outside the map");
+
+    // the response bits are ORed into byte 3 as it passes
+    frames.delete();
+    frames.push_back({2'd2, 6'(NODE), REG_LANE_MASK, 8'h00, 8'hA8});
+    frames.push_back({2'd2, 6'(NODE), 8'h2D, 8'h00, 8'h54});
+    frames.push_back({2'd1, 6'(NODE), REG_LANE_MASK, 8'h09, 8'hF2});
+    frames.push_back({2'd2, 6'(NODE), REG_REV, 8'h00, 8'hFC});
+    ring_frames(frames, replies);
+    if (replies[0] !== 16'h09A9 || replies[1] !== 16'h0057 || replies[2] !== 16'h09F3 || replies[3] !== 16'h11FD)
+      fail($sformatf("frames at the end of the map answer %h %h %h %h, want 09a9 0057 09f3 11fd", replies[0], replies[1],
+                     replies[2], replies[3]));
 
     // frames for other nodes and other operations pass unchanged
     frames.delete();
@@ -219,12 +255,23 @@
     frames.push_back({2'd3, 6'(NODE), REG_SNAPSHOT, 8'h01, 8'h00});
     frames.push_back({2'd1, 6'(NODE - 1), REG_COMMIT, 8'h01, 8'h00});
     frames.push_back({2'd1, 6'(NODE + 8), 8'h00, 8'h77, 8'h00});
+    frames.push_back({2'd1, 6'(NODE + 1), REG_LANE_MASK, 8'h06, 8'h00});
+    frames.push_back({2'd1, 6'(NODE + 32), REG_LANE_MASK, 8'h06, 8'h00});
+    frames.push_back({2'd0, 6'(NODE), REG_LANE_MASK, 8'h06, 8'h00});
+    frames.push_back({2'd3, 6'(NODE), REG_LANE_MASK, 8'h06, 8'h00});
+    frames.push_back({2'd2, 6'(NODE - 4), REG_REV, 8'h5C, 8'h00});
+    frames.push_back({2'd2, 6'(NODE + 2), REG_LANE_MASK, 8'hC5, 8'h02});
     ring_frames(frames, replies);
+    foreach (frames[i])
+      if (replies[i] !== frames[i][15:0])
+        fail($sformatf("foreign frame %h came back as %h", frames[i], replies[i]));
     read_status(status);
     if (status[2:1] !== 2'b00)
       fail("a frame for another node or operation started a commit or snapshot");
     for (int address = 0; address < 8'h22; address++)
       expect_read(8'(address), stage[address], 8'hFF, "staging after foreign frames");
+    expect_read(REG_LANE_MASK, 8'h09, 8'hFF, "LANE_MASK after foreign frames");
+    ring_write(REG_LANE_MASK, 8'h00);
 
     // a frame bit inside a frame starts a new frame
     bytes.delete();
@@ -269,6 +316,9 @@
 
     // W1C of single lane flags, once their level has dropped
     check_lane_flags("after the first mapped swath");
+    ring_write(REG_LANE_MASK, 8'h0F);
+    expect_lane_flags(16'h8888, "flags that are set when their lanes are masked");
+    ring_write(REG_LANE_MASK, 8'h00);
     ring_write(REG_LANE_ERR0, 8'h08);
     expect_read(REG_LANE_ERR0, 8'h80, 8'hFF, "LANE_ERR0 after clearing lane 0");
     expect_read(REG_LANE_ERR1, 8'h88, 8'hFF, "LANE_ERR1 untouched");
@@ -398,6 +448,135 @@
     gen_word(eol_code(die_end));
   endfunction
 
+  // A repeat with no line before it in its die, on every lane: at address 0 where the bit of
+  // at_start is 1, else after two runs of an open line. The codes after it would make a good
+  // line of 64 pixels, so a repeat taken for no error maps the beats.
+  function automatic void gen_orphan_repeats(int set, bit [3:0] at_start);
+    gen_begin(set, 1'b0);
+    for (int lane = 0; lane < 4; lane++) begin
+      int address;
+      address = 0;
+      if (!at_start[lane]) begin
+        map_code[set][lane][0] = run_code(rnd_range(0, 255), 16);
+        map_code[set][lane][1] = run_code(rnd_range(0, 255), 16);
+        address = 2;
+      end
+      map_code[set][lane][address] = repeat_code(rnd_range(0, 3), 1'b0);
+      for (int r = 1; r <= (at_start[lane] ? 4 : 2); r++)
+        map_code[set][lane][address + r] = run_code(rnd_range(0, 255), 16);
+      map_code[set][lane][address + (at_start[lane] ? 5 : 3)] = eol_code(1'b1);
+    end
+  endfunction
+
+  // A line of two short runs and a long one that fills the lookahead while it is expanded,
+  // then 30 lines of four 16-pixel runs in which the decoder stays ahead and the FIFO full.
+  // The long run's count, 5,600 (0x15E0), has bits 12 and 10 set.
+  function automatic void gen_full_lookahead(int set);
+    gen_begin(set, 1'b0);
+    for (int lane = 0; lane < 4; lane++) begin
+      int first;
+      first = 16 + 4 * lane;
+      map_code[set][lane][0] = run_code(rnd_range(0, 255), first);
+      map_code[set][lane][1] = run_code(rnd_range(0, 255), 48 - first);
+      map_code[set][lane][2] = run_code(rnd_range(0, 255), 5600);
+    end
+    gen_wp = 3;
+    gen_word(eol_code(1'b0));
+    for (int line = 0; line < 30; line++) begin
+      gen_line_runs(8, 4);
+      gen_word(eol_code(line == 29));
+    end
+  endfunction
+
+  // One swath of a set after a core reset: lines of the given beats, or where beats is 0, the
+  // map's own lines up to at least the given count of beats. The lane flags are read after it.
+  task automatic single_swath(int set, int tag, int lines, int beats, string what);
+    pulse_resets(1'b1, 1'b0, 220.0);
+    wait_core_cycles(4);
+    clear_flags(8'h02);
+    clear_lane_flags();
+    bring_up(set, tag);
+    if (beats > 0)
+      send_plain_swath(lines, beats);
+    else
+      send_swath(set, lines);
+    idle(63);
+    drain();
+    check_lane_flags(what);
+  endtask
+
+  // W1C 0xFF to both lane flag registers
+  task automatic clear_both_lane_registers();
+    bit [31:0] frames [$];
+    bit [15:0] replies [$];
+    frames.push_back(write_frame(REG_LANE_ERR0, 8'hFF));
+    frames.push_back(write_frame(REG_LANE_ERR1, 8'hFF));
+    ring_frames(frames, replies);
+  endtask
+
+  // a LANE_MASK write, and a read of both lane flag registers that starts at once
+  // with a frame bit, so that the first read's byte 2 is three ring edges after the write
+  task automatic mask_then_read(bit [7:0] mask, output bit [15:0] seen);
+    bit [8:0] bytes [$];
+    bit [7:0] outs [$];
+    bytes.push_back({1'b1, 2'd1, 6'(NODE)});
+    bytes.push_back({1'b0, REG_LANE_MASK});
+    bytes.push_back({1'b0, mask});
+    bytes.push_back({1'b1, 2'd2, 6'(NODE)});
+    bytes.push_back({1'b0, REG_LANE_ERR0});
+    bytes.push_back({1'b0, 8'h00});
+    bytes.push_back({1'b0, 8'h00});
+    bytes.push_back({1'b1, 2'd2, 6'(NODE)});
+    bytes.push_back({1'b0, REG_LANE_ERR1});
+    bytes.push_back({1'b0, 8'h00});
+    bytes.push_back({1'b0, 8'h00});
+    ring_bytes(bytes, outs);
+    seen = {outs[9], outs[5]};
+    if (outs[6] !== 8'h01 || outs[10] !== 8'h01)
+      fail($sformatf("reads after a LANE_MASK write answer %h %h", outs[6], outs[10]));
+  endtask
+
+  // The code errors of set 1 hold underrun and code high on every lane for the
+  // rest of its swath: lanes 0 to 2 underrun from their fifth line, lane 3 from
+  // the first beat, and every code error is read while the decoder primes.
+  task automatic mask_with_levels_high();
+    bit [15:0] seen;
+    bit [3:0] mask;
+    expect_lane_flags(16'h5555, "levels before the mask checks");
+
+    // a W1C while masked clears, and the flags stay 0 while the mask stays
+    ring_write(REG_LANE_MASK, 8'h0F);
+    clear_both_lane_registers();
+    expect_lane_flags(16'h0000, "W1C with every lane masked");
+    wait_core_cycles(100);
+    expect_lane_flags(16'h0000, "flags 100 cycles after the W1C with every lane masked");
+
+    // a lane unmasked while its level is 1 is set again at the next ring edge
+    for (int lane = 0; lane < 4; lane++) begin
+      mask = 4'hF << (lane + 1);
+      mask_then_read(8'(mask), seen);
+      if (seen !== (16'h5555 & ~{{4{mask[3]}}, {4{mask[2]}}, {4{mask[1]}}, {4{mask[0]}}}))
+        fail($sformatf("lane flags %h at the first read after LANE_MASK %h", seen, mask));
+    end
+
+    // masking keeps flags that are set; a W1C clears only the masked lanes
+    ring_write(REG_LANE_MASK, 8'h05);
+    expect_lane_flags(16'h5555, "lanes 0 and 2 masked after their flags were set");
+    clear_both_lane_registers();
+    expect_lane_flags(16'h5050, "W1C with lanes 0 and 2 masked");
+    mask_then_read(8'h0A, seen);
+    if (seen !== 16'h5555)
+      fail($sformatf("lane flags %h after the mask moved from lanes 0 and 2 to lanes 1 and 3", seen));
+    ring_write(REG_LANE_ERR0, 8'hF0);
+    ring_write(REG_LANE_ERR1, 8'h0F);
+    expect_lane_flags(16'h5505, "W1C of lanes 1 and 2 with lanes 1 and 3 masked");
+    mask_then_read(8'h00, seen);
+    if (seen !== 16'h5555)
+      fail($sformatf("lane flags %h after every lane was unmasked", seen));
+    if (!in_swath || swaths != 2)
+      fail("the swath with code errors ended before the mask checks did");
+  endtask
+
   task automatic test_errors();
     int tag;
     int pixels [4];
@@ -473,13 +652,17 @@
         wait_core_cycles(40);
         clear_lane_flags();
         host_commit(2, tag + 1);
+        mask_with_levels_high();
         wait_swath_end(2);
+        // lanes 1 and 2 masked before their marker flags rise in the next swath
+        ring_write(REG_LANE_MASK, 8'h06);
         wait_core_cycles(30);
         check_lane_flags("code errors");
 
         wait_swaths(3);
         wait_core_cycles(40);
         clear_lane_flags();
+        lane_quiet = 16'h0FF0;
         // a response beat with a wrong last flag and one with no request outstanding
         mem_bad_last_armed = 1'b1;
         host_commit(3, tag + 2);
@@ -495,6 +678,9 @@
 
         wait_swaths(4);
         wait_core_cycles(40);
+        ring_write(REG_LANE_MASK, 8'h00);
+        check_lane_flags("lanes 1 and 2 unmasked after their marker flags fell");
+        lane_quiet = '0;
         clear_lane_flags();
         wait_swath_end(4);
         wait_core_cycles(40);
@@ -504,6 +690,38 @@
     join
     drain();
     check_lane_flags("beat between swaths and a swath start inside a swath");
+
+    // Every lane masked while its flags fall at the start of a missed swath,
+    // its missed flag rises, and falls again at a core reset, which keeps the mask
+    ring_write(REG_LANE_MASK, 8'h0F);
+    clear_lane_flags();
+    lane_quiet = 16'hFFFF;
+    short_missed_swaths(1);
+    drain();
+    check_lane_flags("masked lanes in a missed swath");
+    pulse_resets(1'b1, 1'b0, 250.0);
+    wait_core_cycles(4);
+    expect_read(REG_LANE_MASK, 8'h0F, 8'hFF, "LANE_MASK after a core reset");
+    ring_write(REG_LANE_MASK, 8'h00);
+    lane_quiet = '0;
+    expect_lane_flags(16'h0000, "lanes unmasked after their missed flags fell");
+    expect_flags(8'h02, 8'h02, "CORE_RESET after the core reset");
+
+    // rarer maps, each swath from a core reset of its own
+    gen_orphan_repeats(5, 4'b0101);
+    gen_orphan_repeats(6, 4'b1010);
+    gen_begin(7, 1'b0);
+    pixels = '{66, 68, 70, 71};
+    gen_line_lanes(pixels, 1'b0);
+    pixels = '{80, 80, 80, 80};
+    gen_line_lanes(pixels, 1'b1);
+    gen_full_lookahead(8);
+    single_swath(5, tag + 5, 4, 8, "repeats with no line before them in their die");
+    single_swath(6, tag + 6, 4, 8, "repeats after the runs of a die's first line");
+    single_swath(7, tag + 7, 3, 10, "line ends inside a beat before the stream's line end");
+    gap_pct = 10;
+    single_swath(8, tag + 8, 946, 0, "long runs with gaps, behind a full lookahead");
+    gap_pct = 0;
   endtask
 
   // ---------------------------------------------------------------------
@@ -781,6 +999,8 @@
         read_status(status);
         if (status[3] !== 1'b1)
           fail("FILL_BUSY is 0 during a fill");
+        ring_write(REG_LANE_MASK, 8'h0B);
+        expect_read(REG_LANE_MASK, 8'h0B, 8'hFF, "LANE_MASK before the ring reset");
         // ring reset in the middle of a write frame
         fork
           begin
@@ -810,6 +1030,8 @@
         if (outs[3] !== 8'hCA || outs[4] !== 8'h01)
           fail($sformatf("read of ID in the first cycle after the ring reset: %h %h", outs[3], outs[4]));
         expect_read(8'h10, 8'h00, 8'hFF, "staging after the ring reset");
+        expect_read(REG_LANE_MASK, 8'h00, 8'hFF, "LANE_MASK after the ring reset");
+        expect_read(REG_REV, 8'h11, 8'hFF, "REV after the ring reset");
         expect_flags(8'h02, 8'h07, "CORE_RESET after the ring reset");
         clear_flags(8'h02);
         expect_read(REG_LANE_ERR0, 8'h00, 8'hFF, "LANE_ERR0 after the ring reset");

--- a/tb/cae_top_tb_tests.svh
+++ b/tb/cae_top_tb_tests.svh
@@ -69,6 +69,14 @@
     mem_release_cycle = last_end_cycle + delay;
   endtask
 
+  // a valid beat between swaths, which takes every lane's marker level to 1 until the next swath
+  // start or core reset, and the time for the level to reach the ring
+  task automatic stray_beat();
+    @(negedge clk);
+    drive_pins(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
+    idle(80);
+  endtask
+
   task automatic short_missed_swaths(int count);
     for (int i = 0; i < count; i++) begin
       send_plain_swath(1, 8);
@@ -167,6 +175,7 @@
 
     // reset values
     expect_flags(8'h02, 8'h07, "CORE_RESET set after reset");
+    expect_read(REG_FLAGS, 8'h02, 8'hFF, "FLAGS after reset, MASKED and bits 7:4 at 0");
     clear_flags(8'h02);
     expect_flags(8'h00, 8'h07, "FLAGS after W1C");
     expect_read(REG_ID, 8'hCA, 8'hFF, "ID");
@@ -176,7 +185,7 @@
         fail($sformatf("register %h reads %h after reset", address, data));
       if (address == REG_STATUS && data[3:0] !== 4'h0)
         fail($sformatf("STATUS reads %h after reset", data));
-      if (address == REG_REV && data !== 8'h11)
+      if (address == REG_REV && data !== 8'h15)
         fail($sformatf("REV reads %h after reset", data));
     end
 
@@ -204,9 +213,9 @@
     expect_read(REG_COMMIT, 8'h00, 8'hFF, "COMMIT reads 0");
     expect_read(REG_SNAPSHOT, 8'h00, 8'hFF, "SNAPSHOT reads 0");
     ring_write(REG_REV, 8'h00);
-    expect_read(REG_REV, 8'h11, 8'hFF, "REV after writing 00");
+    expect_read(REG_REV, 8'h15, 8'hFF, "REV after writing 00");
     ring_write(REG_REV, 8'hEE);
-    expect_read(REG_REV, 8'h11, 8'hFF, "REV after writing EE");
+    expect_read(REG_REV, 8'h15, 8'hFF, "REV after writing EE");
     expect_read(REG_LANE_MASK, 8'h00, 8'hFF, "LANE_MASK after writes to REV");
 
     // LANE_MASK keeps bits 3:0 alone
@@ -216,7 +225,7 @@
     end
     ring_write(REG_LANE_MASK, 8'h09);
     expect_read(REG_ID, 8'hCA, 8'hFF, "ID after writes to LANE_MASK");
-    expect_read(REG_REV, 8'h11, 8'hFF, "REV after writes to LANE_MASK");
+    expect_read(REG_REV, 8'h15, 8'hFF, "REV after writes to LANE_MASK");
 
     // the map ends at LANE_MASK: outside it a read returns 0 and a write changes nothing
     foreach (outside[i]) begin
@@ -236,8 +245,8 @@
     frames.push_back({2'd1, 6'(NODE), REG_LANE_MASK, 8'h09, 8'hF2});
     frames.push_back({2'd2, 6'(NODE), REG_REV, 8'h00, 8'hFC});
     ring_frames(frames, replies);
-    if (replies[0] !== 16'h09A9 || replies[1] !== 16'h0057 || replies[2] !== 16'h09F3 || replies[3] !== 16'h11FD)
-      fail($sformatf("frames at the end of the map answer %h %h %h %h, want 09a9 0057 09f3 11fd", replies[0], replies[1],
+    if (replies[0] !== 16'h09A9 || replies[1] !== 16'h0057 || replies[2] !== 16'h09F3 || replies[3] !== 16'h15FD)
+      fail($sformatf("frames at the end of the map answer %h %h %h %h, want 09a9 0057 09f3 15fd", replies[0], replies[1],
                      replies[2], replies[3]));
 
     // frames for other nodes and other operations pass unchanged
@@ -295,6 +304,7 @@
     short_missed_swaths(1);
     drain();
     check_lane_flags("swath before READY");
+    masked_with_missed_levels();
     wait_core_cycles(100);
 
     // commit, FILL_BUSY and READY
@@ -318,6 +328,9 @@
     check_lane_flags("after the first mapped swath");
     ring_write(REG_LANE_MASK, 8'h0F);
     expect_lane_flags(16'h8888, "flags that are set when their lanes are masked");
+    expect_masked(1'b0, "MASKED with every lane masked and its levels at 0");
+    wait_core_cycles(100);
+    expect_masked(1'b0, "MASKED 100 cycles after every lane was masked with its levels at 0");
     ring_write(REG_LANE_MASK, 8'h00);
     ring_write(REG_LANE_ERR0, 8'h08);
     expect_read(REG_LANE_ERR0, 8'h80, 8'hFF, "LANE_ERR0 after clearing lane 0");
@@ -351,6 +364,7 @@
     fill_allowed[3] = 1'b0;
     ring_write(REG_COMMIT, 8'h00);
     expect_flags(8'h01, 8'h01, "OVERRUN after a commit while one is pending");
+    expect_read(REG_FLAGS, 8'h01, 8'hFF, "FLAGS with OVERRUN alone set");
     clear_flags(8'h00);
     expect_flags(8'h01, 8'h01, "OVERRUN stays after writing 0");
     clear_flags(8'h01);
@@ -514,6 +528,125 @@
     ring_frames(frames, replies);
   endtask
 
+  // ---------------------------------------------------------------------
+  // Release 1.5: FLAGS bit 3, MASKED
+  // ---------------------------------------------------------------------
+
+  localparam bit [7:0] FLAG_MASKED = 8'h08;
+
+  // MASKED, and bits 7:4 of FLAGS at 0
+  task automatic expect_masked(bit want, string what);
+    expect_read(REG_FLAGS, want ? FLAG_MASKED : 8'h00, 8'hF8, what);
+  endtask
+
+  function automatic void check_masked(bit [7:0] flags, bit want, string what);
+    if ((flags & 8'hF8) !== (want ? FLAG_MASKED : 8'h00))
+      fail($sformatf("%s: FLAGS reads %h, want MASKED %b and bits 7:4 at 0", what, flags, want));
+  endfunction
+
+  // Frames to this node, each cut after its byte 2 by the frame bit of the next, so that their
+  // byte-2 edges are three ring edges apart; the last one keeps its response byte. The bytes that
+  // leave in place of each byte 2 are returned.
+  task automatic ring_chain(input bit [31:0] frames [$], output bit [7:0] seen [$]);
+    bit [8:0] bytes [$];
+    bit [7:0] outs [$];
+    foreach (frames[i]) begin
+      bytes.push_back({1'b1, frames[i][31:24]});
+      bytes.push_back({1'b0, frames[i][23:16]});
+      bytes.push_back({1'b0, frames[i][15:8]});
+    end
+    bytes.push_back({1'b0, frames[frames.size() - 1][7:0]});
+    ring_bytes(bytes, outs);
+    seen.delete();
+    foreach (frames[i])
+      seen.push_back(outs[3 * i + 2]);
+    if (outs[3 * frames.size()] !== (frames[frames.size() - 1][7:0] | want_reply(frames[frames.size() - 1][23:16])))
+      fail($sformatf("the last of a chain of frames answers %h", outs[3 * frames.size()]));
+  endtask
+
+  // a write, and a read whose byte 2 is three ring edges after the write's
+  task automatic write_then_read(bit [7:0] waddr, bit [7:0] wdata, bit [7:0] raddr, output bit [7:0] data);
+    bit [31:0] frames [$];
+    bit [7:0] seen [$];
+    frames.push_back(write_frame(waddr, wdata));
+    frames.push_back(read_frame(raddr));
+    ring_chain(frames, seen);
+    data = seen[1];
+  endtask
+
+  // a write, then FLAGS read three ring edges later
+  task automatic write_then_masked(bit [7:0] waddr, bit [7:0] wdata, bit want, string what);
+    bit [7:0] flags;
+    write_then_read(waddr, wdata, REG_FLAGS, flags);
+    check_masked(flags, want, what);
+  endtask
+
+  // Every lane's missed level is 1 in the gap after a missed swath. Each lane masked alone sets
+  // MASKED, which a W1C does not clear while the lane stays masked; unmasked, a W1C clears it for
+  // good. The W1C of bits 0 to 2 leaves it, and the lanes' flags stay as they are.
+  task automatic masked_with_missed_levels();
+    bit [7:0] flags;
+    expect_masked(1'b0, "MASKED with every lane unmasked and its missed level 1");
+    for (int lane = 0; lane < 4; lane++) begin
+      write_then_masked(REG_LANE_MASK, 8'(1 << lane), 1'b1, $sformatf("MASKED at the first read after masking lane %0d", lane));
+      write_then_masked(REG_FLAGS, FLAG_MASKED, 1'b1, $sformatf("MASKED after a W1C with lane %0d masked", lane));
+      ring_write(REG_LANE_MASK, 8'h00);
+      write_then_masked(REG_FLAGS, FLAG_MASKED, 1'b0, $sformatf("MASKED after a W1C with lane %0d unmasked again", lane));
+    end
+    // MASKED alone, with no lane masked: only its own bit clears it
+    ring_write(REG_LANE_MASK, 8'h08);
+    ring_write(REG_LANE_MASK, 8'h00);
+    expect_read(REG_FLAGS, FLAG_MASKED, 8'hFF, "FLAGS with MASKED alone set");
+    clear_flags(8'h07);
+    expect_read(REG_FLAGS, FLAG_MASKED, 8'hFF, "FLAGS after a W1C of bits 0 to 2");
+    clear_flags(8'hF0);
+    expect_read(REG_FLAGS, FLAG_MASKED, 8'hFF, "FLAGS after a W1C of bits 7:4");
+    write_then_read(REG_FLAGS, 8'h08, REG_FLAGS, flags);
+    if (flags !== 8'h00)
+      fail($sformatf("FLAGS reads %h after a W1C of MASKED alone, want 00", flags));
+    check_lane_flags("missed flags after the MASKED checks");
+  endtask
+
+  // Raw ring bytes from the next rising ring edge: the first byte goes on the pins at once when the
+  // ring clock is low, else at its falling edge. Returns the byte that leaves for each.
+  task automatic ring_bytes_next_edge(input bit [8:0] bytes [$], output bit [7:0] outs [$]);
+    if (ring_busy)
+      fail("the ring is busy where the bench needs its next edge");
+    ring_busy = 1'b1;
+    outs.delete();
+    if (ring_clk !== 1'b0)
+      @(negedge ring_clk);
+    for (int i = 0; i <= bytes.size(); i++) begin
+      if (i > 0) begin
+        @(negedge ring_clk);
+        outs.push_back(ring_out_data);
+      end
+      if (i < bytes.size()) begin
+        ring_in_frame = bytes[i][8];
+        ring_in_data = bytes[i][7:0];
+      end else begin
+        ring_in_frame = 1'b0;
+        ring_in_data = 8'(rnd());
+      end
+    end
+    ring_busy = 1'b0;
+  endtask
+
+  // A read whose frame bit is taken at the first rising ring edge after the core reset ends, which
+  // is the second rising core edge after rst_n rises. Called while rst_n is low or has just risen.
+  task automatic read_after_core_reset(bit [7:0] address, output bit [7:0] data);
+    bit [8:0] bytes [$];
+    bit [7:0] outs [$];
+    bytes = '{{1'b1, 2'd2, 6'(NODE)}, {1'b0, address}, {1'b0, 8'h00}, {1'b0, 8'h00}};
+    wait (rst_n === 1'b1);
+    @(posedge clk);
+    @(posedge clk);
+    ring_bytes_next_edge(bytes, outs);
+    data = outs[2];
+    if (outs[3] !== want_reply(address))
+      fail($sformatf("read of %h in the first ring cycle after a core reset answers %h", address, outs[3]));
+  endtask
+
   // a LANE_MASK write, and a read of both lane flag registers that starts at once
   // with a frame bit, so that the first read's byte 2 is three ring edges after the write
   task automatic mask_then_read(bit [7:0] mask, output bit [15:0] seen);
@@ -536,6 +669,42 @@
       fail($sformatf("reads after a LANE_MASK write answer %h %h", outs[6], outs[10]));
   endtask
 
+  // The specification's example on lane 2, while every lane's levels are 1 at every ring edge:
+  // LANE_MASK 0x4 at edge m keeps LANE_ERR1's lane 2 bits that are set and sets MASKED from edge
+  // m + 1 on, which a W1C does not clear while the mask stays; LANE_MASK 0x0 at edge p sets MASKED
+  // for the last time, a W1C three edges later clears it for good, and LANE_ERR1 is set again.
+  // Each read's byte 2 is three ring edges after the frame before it.
+  task automatic masked_example();
+    bit [31:0] frames [$];
+    bit [7:0] seen [$];
+    expect_masked(1'b0, "MASKED with every lane unmasked and its levels 1");
+    frames = '{write_frame(REG_LANE_MASK, 8'h04), read_frame(REG_FLAGS), read_frame(REG_LANE_ERR1)};
+    ring_chain(frames, seen);
+    check_masked(seen[1], 1'b1, "MASKED three edges after lane 2 was masked with its levels 1");
+    if (seen[2] !== 8'h55)
+      fail($sformatf("LANE_ERR1 reads %h after lane 2 was masked, want 55", seen[2]));
+    frames = '{write_frame(REG_FLAGS, FLAG_MASKED), read_frame(REG_FLAGS)};
+    ring_chain(frames, seen);
+    check_masked(seen[1], 1'b1, "MASKED three edges after a W1C with lane 2 masked and its levels 1");
+    frames = '{write_frame(REG_LANE_ERR1, 8'h0F), read_frame(REG_LANE_ERR1), read_frame(REG_FLAGS)};
+    ring_chain(frames, seen);
+    if (seen[1] !== 8'h50)
+      fail($sformatf("LANE_ERR1 reads %h after a W1C of lane 2's flags under its mask, want 50", seen[1]));
+    check_masked(seen[2], 1'b1, "MASKED after a W1C of lane 2's flags under its mask");
+    wait_core_cycles(100);
+    expect_read(REG_LANE_ERR1, 8'h50, 8'hFF, "LANE_ERR1 100 cycles after the W1C under lane 2's mask");
+    expect_masked(1'b1, "MASKED 100 cycles after the W1C under lane 2's mask");
+    frames = '{write_frame(REG_LANE_MASK, 8'h00), write_frame(REG_FLAGS, FLAG_MASKED), read_frame(REG_FLAGS),
+               read_frame(REG_LANE_ERR1)};
+    ring_chain(frames, seen);
+    check_masked(seen[2], 1'b0, "MASKED after a W1C three edges after lane 2 was unmasked");
+    if (seen[3] !== 8'h55)
+      fail($sformatf("LANE_ERR1 reads %h after lane 2 was unmasked with its levels 1, want 55", seen[3]));
+    wait_core_cycles(100);
+    expect_masked(1'b0, "MASKED 100 cycles after the W1C that followed the unmask");
+    expect_lane_flags(16'h5555, "lane flags at the end of the example");
+  endtask
+
   // The code errors of set 1 hold underrun and code high on every lane for the
   // rest of its swath: lanes 0 to 2 underrun from their fifth line, lane 3 from
   // the first beat, and every code error is read while the decoder primes.
@@ -543,11 +712,13 @@
     bit [15:0] seen;
     bit [3:0] mask;
     expect_lane_flags(16'h5555, "levels before the mask checks");
+    masked_example();
 
     // a W1C while masked clears, and the flags stay 0 while the mask stays
     ring_write(REG_LANE_MASK, 8'h0F);
     clear_both_lane_registers();
     expect_lane_flags(16'h0000, "W1C with every lane masked");
+    write_then_masked(REG_FLAGS, FLAG_MASKED, 1'b1, "MASKED after a W1C with every lane masked and its levels 1");
     wait_core_cycles(100);
     expect_lane_flags(16'h0000, "flags 100 cycles after the W1C with every lane masked");
 
@@ -557,7 +728,9 @@
       mask_then_read(8'(mask), seen);
       if (seen !== (16'h5555 & ~{{4{mask[3]}}, {4{mask[2]}}, {4{mask[1]}}, {4{mask[0]}}}))
         fail($sformatf("lane flags %h at the first read after LANE_MASK %h", seen, mask));
+      expect_masked(1'b1, $sformatf("MASKED, sticky, after LANE_MASK %h", mask));
     end
+    write_then_masked(REG_FLAGS, FLAG_MASKED, 1'b0, "MASKED after a W1C with every lane unmasked and its levels 1");
 
     // masking keeps flags that are set; a W1C clears only the masked lanes
     ring_write(REG_LANE_MASK, 8'h05);
@@ -573,6 +746,8 @@
     mask_then_read(8'h00, seen);
     if (seen !== 16'h5555)
       fail($sformatf("lane flags %h after every lane was unmasked", seen));
+    expect_masked(1'b1, "MASKED after lanes 0 to 3 were masked in turn");
+    write_then_masked(REG_FLAGS, FLAG_MASKED, 1'b0, "MASKED after the W1C that ends the mask checks");
     if (!in_swath || swaths != 2)
       fail("the swath with code errors ended before the mask checks did");
   endtask
@@ -580,6 +755,7 @@
   task automatic test_errors();
     int tag;
     int pixels [4];
+    bit [7:0] fetch_flag;
     tag = 16'h0F00 + rnd_range(0, 255);
 
     // set 1: a code error on each lane, all at the start of the fifth line
@@ -658,6 +834,7 @@
         ring_write(REG_LANE_MASK, 8'h06);
         wait_core_cycles(30);
         check_lane_flags("code errors");
+        expect_masked(1'b1, "MASKED after lanes 1 and 2 were masked with their code error levels 1");
 
         wait_swaths(3);
         wait_core_cycles(40);
@@ -690,6 +867,8 @@
     join
     drain();
     check_lane_flags("beat between swaths and a swath start inside a swath");
+    expect_masked(1'b1, "MASKED, sticky, after lanes 1 and 2 were unmasked");
+    write_then_masked(REG_FLAGS, FLAG_MASKED, 1'b0, "MASKED after a W1C with no lane masked");
 
     // Every lane masked while its flags fall at the start of a missed swath,
     // its missed flag rises, and falls again at a core reset, which keeps the mask
@@ -699,13 +878,26 @@
     short_missed_swaths(1);
     drain();
     check_lane_flags("masked lanes in a missed swath");
+    write_then_masked(REG_FLAGS, FLAG_MASKED, 1'b1, "MASKED after a W1C with every lane masked and its missed level 1");
     pulse_resets(1'b1, 1'b0, 250.0);
-    wait_core_cycles(4);
+    begin
+      bit [7:0] flags;
+      read_after_core_reset(REG_FLAGS, flags);
+      check_masked(flags, 1'b1, "MASKED in the first ring cycle after a core reset alone");
+      if (flags[1] !== 1'b1)
+        fail($sformatf("FLAGS reads %h in the first ring cycle after a core reset, want CORE_RESET", flags));
+    end
     expect_read(REG_LANE_MASK, 8'h0F, 8'hFF, "LANE_MASK after a core reset");
+    expect_masked(1'b1, "MASKED after a core reset with every lane masked and its levels 0");
     ring_write(REG_LANE_MASK, 8'h00);
     lane_quiet = '0;
     expect_lane_flags(16'h0000, "lanes unmasked after their missed flags fell");
     expect_flags(8'h02, 8'h02, "CORE_RESET after the core reset");
+    // FETCH_ERROR is still set from the fill with the wrong last flags and the stray beat
+    fetch_flag = (mem_stray_taken > 0 || mem_bad_last_taken > 0) ? 8'h04 : 8'h00;
+    expect_read(REG_FLAGS, 8'h0A | fetch_flag, 8'hFF, "FLAGS after a core reset with MASKED set");
+    clear_flags(FLAG_MASKED);
+    expect_read(REG_FLAGS, 8'h02 | fetch_flag, 8'hFF, "FLAGS after the W1C of MASKED once the core reset cleared the levels");
 
     // rarer maps, each swath from a core reset of its own
     gen_orphan_repeats(5, 4'b0101);
@@ -722,6 +914,88 @@
     gap_pct = 10;
     single_swath(8, tag + 8, 946, 0, "long runs with gaps, behind a full lookahead");
     gap_pct = 0;
+
+    gen_staggered_markers(9);
+    masked_lane_by_lane(9, tag + 9);
+  endtask
+
+  // Set 9: lane k's line of 64 pixels is played 2k + 2 times, then a line of 72 pixels passes the
+  // stream's 8-beat line end, so lane k's marker level rises at the last beat of line 2k + 2 and
+  // lanes 0 to k have their levels at 1 while the others have theirs at 0.
+  function automatic void gen_staggered_markers(int set);
+    gen_begin(set, 1'b0);
+    for (int lane = 0; lane < 4; lane++) begin
+      map_code[set][lane][0] = run_code(rnd_range(1, 255), 64);
+      map_code[set][lane][1] = eol_code(1'b0);
+      map_code[set][lane][2] = repeat_code(2 * lane + 1, 1'b0);
+      map_code[set][lane][3] = run_code(rnd_range(1, 255), 72);
+      map_code[set][lane][4] = eol_code(1'b1);
+    end
+  endfunction
+
+  // One swath of set 9 after a core reset, with every lane masked as it starts. After each lane's
+  // marker level rises, the front end pauses while the ring tests MASKED against each lane's
+  // mask bit: set by the masked lane that has just risen, not by the unmasked lanes whose levels
+  // are 1 or by the masked lanes whose levels are 0, and set by that lane masked alone.
+  task automatic masked_lane_by_lane(int set, int tag);
+    pulse_resets(1'b1, 1'b0, 220.0);
+    wait_core_cycles(4);
+    clear_flags(8'h02);
+    clear_lane_flags();
+    ring_write(REG_LANE_MASK, 8'h0F);
+    clear_flags(FLAG_MASKED);
+    bring_up(set, tag);
+    expect_masked(1'b0, "MASKED with every lane masked and its levels 0 before the swath");
+    for (int line = 0; line <= 10; line++) begin
+      send_line(8, line == 0, line == 10);
+      if (line >= 2 && line <= 8 && line % 2 == 0) begin
+        bit done;
+        done = 1'b0;
+        fork
+          begin
+            while (!done)
+              idle(1);
+          end
+          begin
+            wait_core_cycles(80);
+            masked_window(line / 2 - 1);
+            done = 1'b1;
+          end
+        join
+      end
+    end
+    idle(63);
+    expect_masked(1'b0, "MASKED with every lane unmasked and its marker level 1");
+    drain();
+    check_lane_flags("lane by lane markers");
+  endtask
+
+  // Lanes 0 to k have their marker levels at 1, lane k's since it was masked, and lanes above k
+  // are masked with their levels at 0.
+  task automatic masked_window(int k);
+    bit [15:0] was_set;
+    bit [15:0] now_set;
+    bit [7:0] above;
+    bit [31:0] frames [$];
+    bit [7:0] seen [$];
+    was_set = 16'h2222 & 16'((1 << (4 * k)) - 1);
+    now_set = was_set | 16'(2 << (4 * k));
+    above = 8'(4'hF << (k + 1)) & 8'h0F;
+    expect_masked(1'b1, $sformatf("MASKED after lane %0d's marker level rose under its mask", k));
+    expect_lane_flags(was_set, $sformatf("lane flags while lane %0d is masked", k));
+    frames = '{write_frame(REG_LANE_MASK, above), read_frame(REG_LANE_ERR0), read_frame(REG_LANE_ERR1),
+               write_frame(REG_FLAGS, FLAG_MASKED), read_frame(REG_FLAGS)};
+    ring_chain(frames, seen);
+    if ({seen[2], seen[1]} !== now_set)
+      fail($sformatf("lane flags %h after lane %0d was unmasked with its level 1, want %h", {seen[2], seen[1]}, k, now_set));
+    check_masked(seen[4], 1'b0, $sformatf("MASKED with lanes 0 to %0d unmasked and their levels 1, LANE_MASK %h", k, above));
+    write_then_masked(REG_LANE_MASK, 8'(1 << k), 1'b1, $sformatf("MASKED with lane %0d masked alone", k));
+    write_then_masked(REG_FLAGS, FLAG_MASKED, 1'b1, $sformatf("MASKED after a W1C with lane %0d masked alone", k));
+    ring_write(REG_LANE_MASK, above);
+    write_then_masked(REG_FLAGS, FLAG_MASKED, 1'b0, $sformatf("MASKED after a W1C with LANE_MASK %h", above));
+    wait_core_cycles(40);
+    expect_masked(1'b0, $sformatf("MASKED 40 cycles after the W1C with LANE_MASK %h", above));
+    expect_lane_flags(now_set, $sformatf("lane flags at the end of lane %0d's window", k));
   endtask
 
   // ---------------------------------------------------------------------
@@ -899,6 +1173,12 @@
     gen_map(3, STYLE_WORST);
     start_clean(250.0);
     clear_flags(8'h02);
+    // MASKED from a valid beat between swaths, with every lane masked; it stays set through the
+    // next swath, whose start takes the levels to 0, and the lanes are unmasked in that swath
+    ring_write(REG_LANE_MASK, 8'h0F);
+    lane_quiet = 16'hFFFF;
+    stray_beat();
+    write_then_masked(REG_FLAGS, FLAG_MASKED, 1'b1, "MASKED after a W1C with every lane masked and its marker level 1");
     bring_up(0, tag);
     fork
       begin
@@ -907,6 +1187,10 @@
       begin
         wait_swaths(1);
         wait_core_cycles(300);
+        ring_write(REG_LANE_MASK, 8'h00);
+        clear_lane_flags();
+        lane_quiet = '0;
+        expect_masked(1'b1, "MASKED, sticky, in the swath after the levels fell");
         mem_beat_event = 90;
         mem_beat_event_hit = 1'b0;
         host_commit(1, tag + 1);
@@ -926,22 +1210,37 @@
     end
     idle(20);
     expect_flags(8'h02, 8'h02, "CORE_RESET during the core reset");
+    expect_masked(1'b1, "MASKED during a core reset in mid-traffic");
     mem_stray = 1'b1;
     frontend_stop = 1'b0;
     @(negedge clk);
     rst_n = 1'b1;
-    // the beat taken at the edge that ends the reset is dropped, the next one is taken;
-    // it lies between swaths, so a swath start cannot keep the next fill from its swap
-    @(negedge clk);
-    drive_pins(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
-    @(negedge clk);
-    drive_pins(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
-    idle(70);
+    fork
+      begin
+        // the beat taken at the edge that ends the reset is dropped, the next one is taken;
+        // it lies between swaths, so a swath start cannot keep the next fill from its swap
+        @(negedge clk);
+        drive_pins(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
+        @(negedge clk);
+        drive_pins(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
+        idle(70);
+      end
+      begin
+        bit [7:0] flags;
+        read_after_core_reset(REG_FLAGS, flags);
+        check_masked(flags, 1'b1, "MASKED in the first ring cycle after a core reset in mid-traffic");
+        if (flags[1] !== 1'b1)
+          fail($sformatf("FLAGS reads %h in the first ring cycle after a core reset, want CORE_RESET", flags));
+      end
+    join
     wait_core_cycles(20);
     if (mem_stray_taken > 0)
       expect_flags(8'h06, 8'h06, "CORE_RESET and FETCH_ERROR after the reset");
     clear_flags(8'h02);
     expect_flags(8'h00, 8'h02, "CORE_RESET cleared");
+    expect_masked(1'b1, "MASKED after a core reset in mid-traffic and the W1C of CORE_RESET");
+    clear_flags(FLAG_MASKED);
+    expect_read(REG_FLAGS, (mem_stray_taken > 0) ? 8'h04 : 8'h00, 8'hFF, "FLAGS after the W1C of MASKED");
 
     // the host commits again with a new tag; the next swath checks every map word
     fill_allowed = '0;
@@ -954,8 +1253,13 @@
     if (count != 1)
       fail($sformatf("SWATH_CNT %0d after a core reset and one swath", count));
 
-    // a second reset clears the core's fetch error level
+    // a second reset clears the core's fetch error level; MASKED stays 0
     pulse_resets(1'b1, 1'b0, 220.0);
+    begin
+      bit [7:0] flags;
+      read_after_core_reset(REG_FLAGS, flags);
+      check_masked(flags, 1'b0, "MASKED in the first ring cycle after a core reset, with MASKED 0 before it");
+    end
     wait_core_cycles(10);
     clear_flags(8'h06);
     expect_flags(8'h00, 8'h06, "FLAGS cleared after the second core reset");
@@ -966,6 +1270,194 @@
     send_swath(3, 300);
     idle(63);
     drain();
+    masked_against_lane_err();
+  endtask
+
+  // ---------------------------------------------------------------------
+  // MASKED against LANE_ERR at the edge where the lane levels fall
+  // ---------------------------------------------------------------------
+
+  // MASKED and LANE_ERR are set from the same synchronized lane levels under the mask that stood
+  // before the edge, and a set wins over a W1C in the same cycle for both. Where a core reset
+  // takes the levels to 0 is the design's own, so the bench finds the reset time at which lane
+  // 2's last level edge is the edge w of a W1C of its LANE_ERR1 bits (kind 0 below), and then
+  // holds MASKED to the same edge in the same slot timing: a W1C of MASKED at w with lane 2
+  // masked (kind 1) must leave it set exactly when the W1C of LANE_ERR1 does, and lane 2 masked
+  // at w (kind 3) must set MASKED exactly when lane 2 unmasked at w (kind 2) sets LANE_ERR1.
+  // Each probe runs in a slot of its own; slots are a whole number of both clocks' periods apart,
+  // so a core reset at the same offset in two slots meets both clocks at the same phase.
+
+  localparam int PROBE_ERR_CLEAR = 0;
+  localparam int PROBE_MASKED_CLEAR = 1;
+  localparam int PROBE_ERR_UNMASK = 2;
+  localparam int PROBE_MASKED_MASK = 3;
+
+  longint probe_base_ps = 0;
+  longint probe_slot_ps = 0;
+  int probe_slots = 0;
+
+  function automatic longint now_ps();
+    return longint'($realtime * 1000.0);
+  endfunction
+
+  // one probe; delta_ps is the time of the core reset's fall after the write's byte-2 edge
+  task automatic level_probe(int kind, longint delta_ps, output bit set);
+    longint start_ps;
+    longint write_ps;
+    longint reset_ps;
+    longint read_ps;
+    longint ring_ps;
+    bit [7:0] data;
+    bit [31:0] frames [$];
+    bit [15:0] replies [$];
+    ring_ps = longint'(ring_period_ns * 1000.0);
+    start_ps = probe_base_ps + probe_slots * probe_slot_ps;
+    probe_slots++;
+    // the slot starts at a falling ring edge; the write's byte 0 goes out at the falling edge
+    // 40 ring cycles later, and its byte 2 is taken at the rising edge 2.5 cycles after that
+    write_ps = start_ps + 40 * ring_ps + (5 * ring_ps) / 2;
+    reset_ps = write_ps + delta_ps;
+    read_ps = ((reset_ps > write_ps) ? reset_ps : write_ps) + 800000;
+    if (now_ps() >= start_ps)
+      fail("a level probe starts late");
+    else
+      #((start_ps - now_ps()) / 1000.0);
+    fork
+      begin
+        #((reset_ps - now_ps()) / 1000.0);
+        rst_n = 1'b0;
+        #(220.0);
+        rst_n = 1'b1;
+      end
+      begin
+        case (kind)
+          PROBE_ERR_CLEAR: ring_write(REG_LANE_MASK, 8'h00);
+          PROBE_MASKED_CLEAR: ring_write(REG_LANE_MASK, 8'h04);
+          PROBE_ERR_UNMASK: begin
+            ring_write(REG_LANE_MASK, 8'h04);
+            ring_write(REG_LANE_ERR1, 8'h0F);
+          end
+          default: begin
+            ring_write(REG_LANE_MASK, 8'h00);
+            clear_flags(FLAG_MASKED);
+          end
+        endcase
+        if (now_ps() >= start_ps + 40 * ring_ps - 1000)
+          fail("a level probe's first frames end late");
+        #((start_ps + 40 * ring_ps - 1000 - now_ps()) / 1000.0);
+        case (kind)
+          PROBE_ERR_CLEAR: frames = '{write_frame(REG_LANE_ERR1, 8'h0F)};
+          PROBE_MASKED_CLEAR: frames = '{write_frame(REG_FLAGS, FLAG_MASKED)};
+          PROBE_ERR_UNMASK: frames = '{write_frame(REG_LANE_MASK, 8'h00)};
+          default: frames = '{write_frame(REG_LANE_MASK, 8'h04)};
+        endcase
+        ring_frames(frames, replies);
+        if (longint'(ring_read_time * 1000.0) != write_ps)
+          fail($sformatf("a level probe's write took effect at %0.3f ns, not at %0.3f ns", ring_read_time, write_ps / 1000.0));
+        if (replies[0][7:0] !== 8'h01)
+          fail("a level probe's write is not answered as taken");
+      end
+    join
+    #((read_ps - now_ps()) / 1000.0);
+    if (kind == PROBE_ERR_CLEAR || kind == PROBE_ERR_UNMASK) begin
+      ring_read(REG_LANE_ERR1, data);
+      set = data[3:0] != 4'h0;
+    end else begin
+      ring_read(REG_FLAGS, data);
+      if ((data & 8'hF0) != 8'h00)
+        fail($sformatf("FLAGS reads %h in a level probe, bits 7:4 must be 0", data));
+      set = data[3];
+    end
+    // the levels back at 1 for the next slot
+    wait_core_cycles(10);
+    stray_beat();
+  endtask
+
+  task automatic masked_against_lane_err();
+    longint ring_ps;
+    longint core_ps;
+    longint a;
+    longint b;
+    longint first_fall_ps;
+    int lo;
+    int hi;
+    bit set_lo;
+    bit set_hi;
+    bit err;
+    bit masked;
+    ring_ps = longint'(ring_period_ns * 1000.0);
+    core_ps = 2 * longint'(period_ns * 500.0);
+    a = core_ps;
+    b = ring_ps;
+    while (b != 0) begin
+      longint t;
+      t = a % b;
+      a = b;
+      b = t;
+    end
+    probe_slot_ps = core_ps / a * ring_ps;
+    if (probe_slot_ps > 30000000) begin
+      $display("note: clk and ring_clk meet at one phase only every %0d ns; MASKED is not probed against LANE_ERR",
+               probe_slot_ps / 1000);
+      return;
+    end
+    // every lane's marker level at 1, lane 2 unmasked
+    ring_write(REG_LANE_MASK, 8'h00);
+    stray_beat();
+    // the first slot starts at a falling ring edge at least 1 us from now
+    first_fall_ps = longint'((ring_phase_ns + 2.0 * ring_half_ns) * 1000.0);
+    probe_base_ps = now_ps() + 1000000;
+    probe_base_ps = first_fall_ps + ((probe_base_ps - first_fall_ps + ring_ps - 1) / ring_ps) * ring_ps;
+    probe_slots = 0;
+    // the reset falls 600 ns before the edge and 30 ns after it, on a 5 ps grid 3 ps off both
+    // clocks' edges; between these, the last edge at which lane 2's level is 1 moves onto w
+    lo = -120000;
+    hi = 6000;
+    level_probe(PROBE_ERR_CLEAR, 5 * lo + 3, set_lo);
+    level_probe(PROBE_ERR_CLEAR, 5 * hi + 3, set_hi);
+    if (set_lo || !set_hi) begin
+      fail($sformatf("LANE_ERR1 after its W1C is %b with a core reset 600 ns before the W1C and %b with one 30 ns after it",
+                     set_lo, set_hi));
+      return;
+    end
+    while (hi - lo > 1) begin
+      int mid;
+      bit set;
+      mid = lo + (hi - lo) / 2;
+      level_probe(PROBE_ERR_CLEAR, 5 * mid + 3, set);
+      if (set)
+        hi = mid;
+      else
+        lo = mid;
+    end
+    $display("note: a core reset from %0.3f ns before a W1C's edge leaves lane 2's level 1 at that edge",
+             -(5.0 * hi + 3.0) / 1000.0);
+    // lane 2's last level edge is w at hi and w - 1 at lo: the W1C of LANE_ERR1 at w leaves it set
+    // at hi and clear at lo. MASKED must follow it.
+    level_probe(PROBE_MASKED_CLEAR, 5 * hi + 3, masked);
+    if (masked !== 1'b1)
+      fail("MASKED is 0 after a W1C at the edge where a W1C of LANE_ERR1 stays set, lane 2 masked");
+    level_probe(PROBE_MASKED_CLEAR, 5 * lo + 3, masked);
+    if (masked !== 1'b0)
+      fail("MASKED is 1 after a W1C at the edge where a W1C of LANE_ERR1 clears it for good, lane 2 masked");
+    // lane 2 masked at w sets MASKED exactly when lane 2 unmasked at w sets LANE_ERR1, at hi and
+    // with the reset 40 ns later, where the level is 1 one edge after w too
+    for (int later = 0; later < 2; later++) begin
+      level_probe(PROBE_ERR_UNMASK, 5 * hi + 3 + 40000 * later, err);
+      level_probe(PROBE_MASKED_MASK, 5 * hi + 3 + 40000 * later, masked);
+      if (verbose)
+        $display("level probe %0d: LANE_ERR1 %b after lane 2 was unmasked, MASKED %b after it was masked", later, err,
+                 masked);
+      if (masked !== err)
+        fail($sformatf("MASKED %b after lane 2 was masked at an edge where unmasking it gives LANE_ERR1 %b (reset %0d ns later)",
+                       masked, err, 40 * later));
+    end
+    // every lane unmasked and MASKED cleared; the marker levels are 1, so every lane's flag is set
+    ring_write(REG_LANE_MASK, 8'h00);
+    clear_flags(FLAG_MASKED | 8'h02);
+    expect_read(REG_FLAGS, 8'h00, 8'hFF, "FLAGS after the level probes");
+    clear_lane_flags();
+    check_lane_flags("after the level probes");
   endtask
 
   // ---------------------------------------------------------------------
@@ -983,6 +1475,11 @@
       gen_map(set, STYLE_RANDOM);
     start_clean(250.0);
     clear_flags(8'h02);
+    // MASKED from lane 2's marker level under its mask, before the first swath takes the level to 0
+    ring_write(REG_LANE_MASK, 8'h04);
+    lane_quiet = 16'h0F00;
+    stray_beat();
+    write_then_masked(REG_FLAGS, FLAG_MASKED, 1'b1, "MASKED after a W1C with lane 2 masked and its marker level 1");
     bring_up(0, tag);
     fork
       begin
@@ -1001,6 +1498,7 @@
           fail("FILL_BUSY is 0 during a fill");
         ring_write(REG_LANE_MASK, 8'h0B);
         expect_read(REG_LANE_MASK, 8'h0B, 8'hFF, "LANE_MASK before the ring reset");
+        expect_masked(1'b1, "MASKED before the ring reset in mid-traffic");
         // ring reset in the middle of a write frame
         fork
           begin
@@ -1026,12 +1524,20 @@
         bytes.push_back({1'b0, REG_ID});
         bytes.push_back({1'b0, 8'h00});
         bytes.push_back({1'b0, 8'h00});
+        // and FLAGS in the frame right after it
+        bytes.push_back({1'b1, 2'd2, 6'(NODE)});
+        bytes.push_back({1'b0, REG_FLAGS});
+        bytes.push_back({1'b0, 8'h00});
+        bytes.push_back({1'b0, 8'h00});
         ring_bytes(bytes, outs);
         if (outs[3] !== 8'hCA || outs[4] !== 8'h01)
           fail($sformatf("read of ID in the first cycle after the ring reset: %h %h", outs[3], outs[4]));
+        if (outs[7] !== 8'h02 || outs[8] !== 8'h01)
+          fail($sformatf("read of FLAGS in the frame after it: %h %h, want 02 01 (CORE_RESET alone)", outs[7], outs[8]));
+        lane_quiet = '0;
         expect_read(8'h10, 8'h00, 8'hFF, "staging after the ring reset");
         expect_read(REG_LANE_MASK, 8'h00, 8'hFF, "LANE_MASK after the ring reset");
-        expect_read(REG_REV, 8'h11, 8'hFF, "REV after the ring reset");
+        expect_read(REG_REV, 8'h15, 8'hFF, "REV after the ring reset");
         expect_flags(8'h02, 8'h07, "CORE_RESET after the ring reset");
         clear_flags(8'h02);
         expect_read(REG_LANE_ERR0, 8'h00, 8'hFF, "LANE_ERR0 after the ring reset");
@@ -1045,6 +1551,47 @@
     join
     drain();
     check_lane_flags("at the end");
+    expect_masked(1'b0, "MASKED at the end of the traffic after the ring reset");
+    masked_quiet_ring_reset();
+  endtask
+
+  // A ring reset alone between swaths, with lane 0 masked and its marker level 1: it clears MASKED
+  // and the mask, so FLAGS read in the first ring cycle after the reset ends has CORE_RESET alone,
+  // and the level then sets lane 0's flag, not MASKED.
+  task automatic masked_quiet_ring_reset();
+    bit [8:0] bytes [$];
+    bit [7:0] outs [$];
+    ring_write(REG_LANE_MASK, 8'h01);
+    lane_quiet = 16'h000F;
+    clear_lane_flags();
+    stray_beat();
+    write_then_masked(REG_FLAGS, FLAG_MASKED, 1'b1, "MASKED after a W1C with lane 0 masked and its marker level 1");
+    expect_read(REG_LANE_ERR0, 8'h20, 8'hFF, "LANE_ERR0 with lane 0 masked before the ring reset");
+    while (ring_busy)
+      @(negedge ring_clk);
+    #(4.0);
+    ring_rst_n = 1'b0;
+    #(230.0);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    for (int i = 0; i < 34; i++)
+      stage[i] = '0;
+    // a frame at the edge that ends the reset is dropped, one in the next cycle is taken
+    bytes.push_back({1'b1, 2'd1, 6'(NODE)});
+    bytes.push_back({1'b1, 2'd2, 6'(NODE)});
+    bytes.push_back({1'b0, REG_FLAGS});
+    bytes.push_back({1'b0, 8'h00});
+    bytes.push_back({1'b0, 8'h00});
+    ring_bytes(bytes, outs);
+    if (outs[3] !== 8'h02 || outs[4] !== 8'h01)
+      fail($sformatf("read of FLAGS in the first cycle after a ring reset alone: %h %h, want 02 01", outs[3], outs[4]));
+    lane_quiet = '0;
+    expect_read(REG_LANE_MASK, 8'h00, 8'hFF, "LANE_MASK after the ring reset between swaths");
+    wait_core_cycles(60);
+    expect_masked(1'b0, "MASKED after the ring reset, with lane 0's level still 1");
+    expect_lane_flags(16'h2222, "lane flags after the ring reset between swaths, the marker levels still 1");
+    clear_flags(8'h02);
+    expect_read(REG_FLAGS, 8'h00, 8'hFF, "FLAGS at the end");
   endtask
 
   // ---------------------------------------------------------------------

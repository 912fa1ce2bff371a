--- a/tb/cae_top_tb_tests.svh
+++ b/tb/cae_top_tb_tests.svh
@@ -185,7 +185,7 @@
         fail($sformatf("register %h reads %h after reset", address, data));
       if (address == REG_STATUS && data[3:0] !== 4'h0)
         fail($sformatf("STATUS reads %h after reset", data));
-      if (address == REG_REV && data !== 8'h15)
+      if (address == REG_REV && data !== 8'h16)
         fail($sformatf("REV reads %h after reset", data));
     end
 
@@ -213,9 +213,9 @@
     expect_read(REG_COMMIT, 8'h00, 8'hFF, "COMMIT reads 0");
     expect_read(REG_SNAPSHOT, 8'h00, 8'hFF, "SNAPSHOT reads 0");
     ring_write(REG_REV, 8'h00);
-    expect_read(REG_REV, 8'h15, 8'hFF, "REV after writing 00");
+    expect_read(REG_REV, 8'h16, 8'hFF, "REV after writing 00");
     ring_write(REG_REV, 8'hEE);
-    expect_read(REG_REV, 8'h15, 8'hFF, "REV after writing EE");
+    expect_read(REG_REV, 8'h16, 8'hFF, "REV after writing EE");
     expect_read(REG_LANE_MASK, 8'h00, 8'hFF, "LANE_MASK after writes to REV");
 
     // LANE_MASK keeps bits 3:0 alone
@@ -225,7 +225,7 @@
     end
     ring_write(REG_LANE_MASK, 8'h09);
     expect_read(REG_ID, 8'hCA, 8'hFF, "ID after writes to LANE_MASK");
-    expect_read(REG_REV, 8'h15, 8'hFF, "REV after writes to LANE_MASK");
+    expect_read(REG_REV, 8'h16, 8'hFF, "REV after writes to LANE_MASK");
 
     // the map ends at LANE_MASK: outside it a read returns 0 and a write changes nothing
     foreach (outside[i]) begin
@@ -245,8 +245,8 @@
     frames.push_back({2'd1, 6'(NODE), REG_LANE_MASK, 8'h09, 8'hF2});
     frames.push_back({2'd2, 6'(NODE), REG_REV, 8'h00, 8'hFC});
     ring_frames(frames, replies);
-    if (replies[0] !== 16'h09A9 || replies[1] !== 16'h0057 || replies[2] !== 16'h09F3 || replies[3] !== 16'h15FD)
-      fail($sformatf("frames at the end of the map answer %h %h %h %h, want 09a9 0057 09f3 15fd", replies[0], replies[1],
+    if (replies[0] !== 16'h09A9 || replies[1] !== 16'h0057 || replies[2] !== 16'h09F3 || replies[3] !== 16'h16FD)
+      fail($sformatf("frames at the end of the map answer %h %h %h %h, want 09a9 0057 09f3 16fd", replies[0], replies[1],
                      replies[2], replies[3]));
 
     // frames for other nodes and other operations pass unchanged
@@ -917,6 +917,7 @@
 
     gen_staggered_markers(9);
     masked_lane_by_lane(9, tag + 9);
+    stray_before_swath_start(tag + 10);
   endtask
 
   // Set 9: lane k's line of 64 pixels is played 2k + 2 times, then a line of 72 pixels passes the
@@ -1050,6 +1051,7 @@
       fail("a fill 8 cycles or less after the swath end was not swapped in");
     if (sw_mode[3] != MODE_MAPPED || sw_set[3] != 3)
       fail("a fill 150 cycles after a missed swath was not swapped in");
+    swath_ends_between_swaths(tag + 20);
   endtask
 
   // ---------------------------------------------------------------------
@@ -1157,6 +1159,7 @@
       fail("a passed or early fill reached a swath");
     if (sw_mode[6] != MODE_MAPPED || sw_set[6] != 5)
       fail("the fill for a later swath was not swapped in for it");
+    stray_before_fill_start(tag + 100);
   endtask
 
   // ---------------------------------------------------------------------
@@ -1271,6 +1274,7 @@
     idle(63);
     drain();
     masked_against_lane_err();
+    core_reset_in_swath_recovery(tag + 60);
   endtask
 
   // ---------------------------------------------------------------------
@@ -1284,8 +1288,14 @@
   // holds MASKED to the same edge in the same slot timing: a W1C of MASKED at w with lane 2
   // masked (kind 1) must leave it set exactly when the W1C of LANE_ERR1 does, and lane 2 masked
   // at w (kind 3) must set MASKED exactly when lane 2 unmasked at w (kind 2) sets LANE_ERR1.
-  // Each probe runs in a slot of its own; slots are a whole number of both clocks' periods apart,
-  // so a core reset at the same offset in two slots meets both clocks at the same phase.
+  // Each probe runs in a slot of its own; slots are a whole number of both clocks' periods and of
+  // the held levels' 8-cycle count apart, so a core reset at the same offset in two slots meets
+  // both clocks and the count at the same phase.
+  // From release 1.6 a held level falls on the core clock a cycle or more after its level, and
+  // after a short set only once its count has ticked twice, so moving the reset by one core cycle
+  // can move the level's last edge by more than one ring edge. The bench therefore also moves the
+  // W1C by whole ring cycles after the reset time is found, until its edge is the last one at
+  // which the level is 1.
 
   localparam int PROBE_ERR_CLEAR = 0;
   localparam int PROBE_MASKED_CLEAR = 1;
@@ -1300,8 +1310,9 @@
     return longint'($realtime * 1000.0);
   endfunction
 
-  // one probe; delta_ps is the time of the core reset's fall after the write's byte-2 edge
-  task automatic level_probe(int kind, longint delta_ps, output bit set);
+  // One probe; delta_ps is the time of the core reset's fall after the byte-2 edge of a write
+  // with no shift, and the write goes shift ring cycles later than that.
+  task automatic level_probe(int kind, longint delta_ps, int shift, output bit set);
     longint start_ps;
     longint write_ps;
     longint reset_ps;
@@ -1317,6 +1328,7 @@
     // 40 ring cycles later, and its byte 2 is taken at the rising edge 2.5 cycles after that
     write_ps = start_ps + 40 * ring_ps + (5 * ring_ps) / 2;
     reset_ps = write_ps + delta_ps;
+    write_ps += shift * ring_ps;
     read_ps = ((reset_ps > write_ps) ? reset_ps : write_ps) + 800000;
     if (now_ps() >= start_ps)
       fail("a level probe starts late");
@@ -1344,7 +1356,7 @@
         endcase
         if (now_ps() >= start_ps + 40 * ring_ps - 1000)
           fail("a level probe's first frames end late");
-        #((start_ps + 40 * ring_ps - 1000 - now_ps()) / 1000.0);
+        #((start_ps + (40 + shift) * ring_ps - 1000 - now_ps()) / 1000.0);
         case (kind)
           PROBE_ERR_CLEAR: frames = '{write_frame(REG_LANE_ERR1, 8'h0F)};
           PROBE_MASKED_CLEAR: frames = '{write_frame(REG_FLAGS, FLAG_MASKED)};
@@ -1381,13 +1393,14 @@
     longint first_fall_ps;
     int lo;
     int hi;
+    int shift;
     bit set_lo;
     bit set_hi;
     bit err;
     bit masked;
     ring_ps = longint'(ring_period_ns * 1000.0);
     core_ps = 2 * longint'(period_ns * 500.0);
-    a = core_ps;
+    a = 8 * core_ps;
     b = ring_ps;
     while (b != 0) begin
       longint t;
@@ -1395,8 +1408,8 @@
       a = b;
       b = t;
     end
-    probe_slot_ps = core_ps / a * ring_ps;
-    if (probe_slot_ps > 30000000) begin
+    probe_slot_ps = 8 * core_ps / a * ring_ps;
+    if (probe_slot_ps > 50000000) begin
       $display("note: clk and ring_clk meet at one phase only every %0d ns; MASKED is not probed against LANE_ERR",
                probe_slot_ps / 1000);
       return;
@@ -1409,42 +1422,55 @@
     probe_base_ps = now_ps() + 1000000;
     probe_base_ps = first_fall_ps + ((probe_base_ps - first_fall_ps + ring_ps - 1) / ring_ps) * ring_ps;
     probe_slots = 0;
-    // the reset falls 600 ns before the edge and 30 ns after it, on a 5 ps grid 3 ps off both
-    // clocks' edges; between these, the last edge at which lane 2's level is 1 moves onto w
-    lo = -120000;
-    hi = 6000;
-    level_probe(PROBE_ERR_CLEAR, 5 * lo + 3, set_lo);
-    level_probe(PROBE_ERR_CLEAR, 5 * hi + 3, set_hi);
+    // The reset falls from 84 core cycles before the edge to 4 after it, 3 ps off a whole number
+    // of cycles, so off both clocks' edges; between these, the last edge at which lane 2's level
+    // is 1 moves onto or past w.
+    lo = -84;
+    hi = 4;
+    level_probe(PROBE_ERR_CLEAR, core_ps * lo + 3, 0, set_lo);
+    level_probe(PROBE_ERR_CLEAR, core_ps * hi + 3, 0, set_hi);
     if (set_lo || !set_hi) begin
-      fail($sformatf("LANE_ERR1 after its W1C is %b with a core reset 600 ns before the W1C and %b with one 30 ns after it",
-                     set_lo, set_hi));
+      fail($sformatf("LANE_ERR1 after its W1C is %b with a core reset %0.1f ns before the W1C and %b with one %0.1f ns after it",
+                     set_lo, -lo * period_ns, set_hi, hi * period_ns));
       return;
     end
     while (hi - lo > 1) begin
       int mid;
       bit set;
       mid = lo + (hi - lo) / 2;
-      level_probe(PROBE_ERR_CLEAR, 5 * mid + 3, set);
+      level_probe(PROBE_ERR_CLEAR, core_ps * mid + 3, 0, set);
       if (set)
         hi = mid;
       else
         lo = mid;
     end
-    $display("note: a core reset from %0.3f ns before a W1C's edge leaves lane 2's level 1 at that edge",
-             -(5.0 * hi + 3.0) / 1000.0);
-    // lane 2's last level edge is w at hi and w - 1 at lo: the W1C of LANE_ERR1 at w leaves it set
-    // at hi and clear at lo. MASKED must follow it.
-    level_probe(PROBE_MASKED_CLEAR, 5 * hi + 3, masked);
+    // the W1C moved on until it is the first one that clears LANE_ERR1 for good
+    shift = 0;
+    for (int later = 1; later <= 4; later++) begin
+      bit set;
+      level_probe(PROBE_ERR_CLEAR, core_ps * hi + 3, later, set);
+      if (!set)
+        break;
+      shift = later;
+    end
+    if (shift == 4)
+      fail("LANE_ERR1 stays set after a W1C four ring cycles after the edge found for the core reset");
+    $display("note: a core reset from %0.3f ns before a W1C's edge leaves lane 2's level 1 at that edge and %0d %s",
+             real'(-(core_ps * hi + 3)) / 1000.0, shift, "ring edges after it");
+    // lane 2's last level edge is w with the W1C shifted by shift cycles and w - 1 with one more:
+    // the W1C of LANE_ERR1 at w leaves it set in the first case and clear in the second. MASKED
+    // must follow it.
+    level_probe(PROBE_MASKED_CLEAR, core_ps * hi + 3, shift, masked);
     if (masked !== 1'b1)
       fail("MASKED is 0 after a W1C at the edge where a W1C of LANE_ERR1 stays set, lane 2 masked");
-    level_probe(PROBE_MASKED_CLEAR, 5 * lo + 3, masked);
+    level_probe(PROBE_MASKED_CLEAR, core_ps * hi + 3, shift + 1, masked);
     if (masked !== 1'b0)
       fail("MASKED is 1 after a W1C at the edge where a W1C of LANE_ERR1 clears it for good, lane 2 masked");
     // lane 2 masked at w sets MASKED exactly when lane 2 unmasked at w sets LANE_ERR1, at hi and
     // with the reset 40 ns later, where the level is 1 one edge after w too
     for (int later = 0; later < 2; later++) begin
-      level_probe(PROBE_ERR_UNMASK, 5 * hi + 3 + 40000 * later, err);
-      level_probe(PROBE_MASKED_MASK, 5 * hi + 3 + 40000 * later, masked);
+      level_probe(PROBE_ERR_UNMASK, core_ps * hi + 3 + 40000 * later, shift, err);
+      level_probe(PROBE_MASKED_MASK, core_ps * hi + 3 + 40000 * later, shift, masked);
       if (verbose)
         $display("level probe %0d: LANE_ERR1 %b after lane 2 was unmasked, MASKED %b after it was masked", later, err,
                  masked);
@@ -1537,7 +1563,7 @@
         lane_quiet = '0;
         expect_read(8'h10, 8'h00, 8'hFF, "staging after the ring reset");
         expect_read(REG_LANE_MASK, 8'h00, 8'hFF, "LANE_MASK after the ring reset");
-        expect_read(REG_REV, 8'h15, 8'hFF, "REV after the ring reset");
+        expect_read(REG_REV, 8'h16, 8'hFF, "REV after the ring reset");
         expect_flags(8'h02, 8'h07, "CORE_RESET after the ring reset");
         clear_flags(8'h02);
         expect_read(REG_LANE_ERR0, 8'h00, 8'hFF, "LANE_ERR0 after the ring reset");
@@ -1688,6 +1714,7 @@
     idle(63);
     drain();
     expect_flags(8'h00, 8'h07, "FLAGS at the end");
+    held_levels_across_core_reset();
   endtask
 
   // ---------------------------------------------------------------------
@@ -1900,6 +1927,652 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Release 1.6: swath ends between swaths and held status levels
+  // ---------------------------------------------------------------------
+
+  // while 1, send_swath_until keeps its swath open
+  bit swath_hold_open = 1'b0;
+  longint swath_last_cycle = 0;
+
+  // A swath of the set's plan that ends with the first line to start once it holds min_beats and
+  // swath_hold_open is 0. The set's map must not stop, as a die of STYLE_WORST never does.
+  task automatic send_swath_until(int set, int min_beats);
+    int sent;
+    int beats;
+    bit last;
+    dec_start(4, set, 0);
+    sent = 0;
+    last = 1'b0;
+    beats = plan_line();
+    while (beats > 0) begin
+      last = sent >= min_beats && !swath_hold_open;
+      send_line(beats, sent == 0, last);
+      sent += beats;
+      if (last)
+        break;
+      beats = plan_line();
+    end
+    if (!last)
+      fail($sformatf("the map of set %0d stopped in a swath that the bench kept open", set));
+    swath_last_cycle = core_cycle;
+    idle(1);
+  endtask
+
+  // A valid beat that the west pins take in the given cycle; the pins are idle up to it
+  task automatic beat_at(longint cycle, bit line_end, bit swath_end);
+    @(negedge clk);
+    while (core_cycle < cycle) begin
+      drive_pins(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
+      @(negedge clk);
+    end
+    if (core_cycle != cycle)
+      fail($sformatf("a beat due at the west pins in cycle %0d comes in cycle %0d", cycle, core_cycle));
+    drive_pins(1'b1, 1'b0, line_end, 1'b0, swath_end);
+  endtask
+
+  // the rising core edge at which the bench samples in the given cycle
+  function automatic realtime core_edge_ns(longint cycle);
+    return period_ns / 2.0 + real'(cycle) * period_ns;
+  endfunction
+
+  // time from the last rising ring edge
+  function automatic real ring_phase_of(realtime at);
+    real offset;
+    offset = at - ring_phase_ns - ring_half_ns;
+    return offset - ring_period_ns * $floor(offset / ring_period_ns);
+  endfunction
+
+  // the first cycle from the given one whose rising core edge lies 0 to 3.6 ns after the given
+  // time from a rising ring edge
+  function automatic longint cycle_at_ring_phase(longint from, real phase_ns);
+    for (longint cycle = from; cycle < from + 400; cycle++) begin
+      real late;
+      late = ring_phase_of(core_edge_ns(cycle)) - phase_ns;
+      late = late - ring_period_ns * $floor(late / ring_period_ns);
+      if (late < 3.6)
+        return cycle;
+    end
+    fail($sformatf("no core edge at %0.2f ns after a ring edge within 400 cycles", phase_ns));
+    return from;
+  endfunction
+
+  // A core reset that falls at the given time and rises 200 ns later or a little after, clear of
+  // both clocks' rising edges
+  task automatic core_reset_at(realtime fall_ns);
+    realtime rise;
+    real core_phase;
+    if (fall_ns <= $realtime)
+      fail($sformatf("a core reset due at %0.3f ns is late", fall_ns));
+    else
+      #(fall_ns - $realtime);
+    rst_n = 1'b0;
+    rise = fall_ns + 200.0;
+    for (int tries = 0; tries < 100; tries++) begin
+      core_phase = rise - core_edge_ns(0) - period_ns * $floor((rise - core_edge_ns(0)) / period_ns);
+      if (core_phase > 0.5 && core_phase < period_ns - 0.5 && ring_phase_of(rise) > 0.5 &&
+          ring_phase_of(rise) < ring_period_ns - 0.5)
+        break;
+      rise += 0.37;
+    end
+    #(rise - $realtime);
+    rst_n = 1'b1;
+  endtask
+
+  // The recovery from a core reset in mid-swath. The front end does not see the reset and sends
+  // swath T to its end. The host commits tag T + 7, whose fill is swapped in while the old beats
+  // still come, and the old swath's end beat reaches the west pins after the swap. Swath T + 7
+  // starts 64 idle cycles later and must be mapped with the swapped-in maps.
+  task automatic core_reset_in_swath_recovery(int tag);
+    bit [7:0] status;
+    longint ready_cycle;
+    int first;
+    gen_map(4, STYLE_WORST);
+    gen_map(5, STYLE_WORST);
+    ring_write(REG_LANE_MASK, 8'h00);
+    pulse_resets(1'b1, 1'b0, 220.0);
+    wait_core_cycles(4);
+    clear_flags(8'h02);
+    clear_lane_flags();
+    fill_allowed = '0;
+    bring_up(4, tag);
+    first = swaths;
+    ready_cycle = 0;
+    swath_hold_open = 1'b1;
+    fork
+      send_swath_until(4, 0);
+      begin
+        wait_swaths(first + 1);
+        wait_core_cycles(rnd_range(300, 900));
+        pulse_resets(1'b1, 1'b0, 200.0 + rnd_range(0, 100));
+        wait_core_cycles(4);
+        expect_flags(8'h02, 8'h02, "CORE_RESET after a core reset in mid-swath");
+        clear_flags(8'h02);
+        host_commit(5, tag + 7);
+        wait_ready(100);
+        ready_cycle = core_cycle;
+        if (swaths != first + 1)
+          fail("a swath started while the front end sent the rest of the swath that a core reset cut");
+        swath_hold_open = 1'b0;
+      end
+    join
+    if (swath_last_cycle <= ready_cycle)
+      fail("the end beat of the swath that a core reset cut came before the swap");
+    fork
+      idle(63);
+      begin
+        read_status(status);
+        if (status[0] !== 1'b1)
+          fail($sformatf("STATUS %h after the end beat of the swath that a core reset cut, want READY", status));
+      end
+    join
+    fork
+      send_swath(5, 300);
+      begin
+        wait_swaths(first + 2);
+        wait_core_cycles(40);
+        clear_lane_flags();
+      end
+    join
+    idle(63);
+    drain();
+    if (sw_mode[first + 1] != MODE_MAPPED || sw_set[first + 1] != 5)
+      fail("the swath after the recovery from a core reset was not mapped with the maps swapped in for it");
+    expect_lane_flags(16'h0000, "lane flags of the swath after the recovery from a core reset");
+    check_lane_flags("after the recovery from a core reset in mid-swath");
+  endtask
+
+  // The last beat of the fill that is under way waits for its release
+  function automatic bit fill_last_waits();
+    return fill_state == FILL_RUNNING && (&fill_mask) && mem_active && !mem_up && mem_next == mem_beats - 1;
+  endfunction
+
+  // A beat with line_end and swath_end between swaths, after the next fill was swapped in, passes
+  // unmapped and sets every lane's marker flag, and the next swath is mapped. Then a mapped swath
+  // ends in cycle t, a beat with swath_end comes in cycle t + 39 and the next fill's last response
+  // beat is taken in cycle t + 48. That fill is 40 cycles or more late for the swath end, so the
+  // next swath is missed on every lane.
+  task automatic swath_ends_between_swaths(int tag);
+    int first;
+    longint end_cycle;
+    for (int set = 6; set < 9; set++)
+      gen_map(set, STYLE_WORST);
+    pulse_resets(1'b1, 1'b0, 220.0);
+    wait_core_cycles(4);
+    clear_flags(8'h02);
+    clear_lane_flags();
+    mem_hold_last = 1'b0;
+    fill_allowed = '0;
+    bring_up(6, tag);
+    first = swaths;
+
+    // the next fill completes during the first swath and is swapped in after it
+    host_commit(7, tag + 1);
+    swath_hold_open = 1'b1;
+    fork
+      send_swath_until(6, 400);
+      begin
+        wait_swaths(first + 1);
+        wait_core_cycles(40);
+        clear_lane_flags();
+        wait_fills(fills_completed + 1);
+        swath_hold_open = 1'b0;
+      end
+    join
+    wait_ready(100);
+    beat_at(core_cycle + 1, 1'b1, 1'b1);
+    idle(64);
+
+    // during the second swath the last beat of the third fill is held back
+    mem_hold_last = 1'b1;
+    mem_release_cycle = 64'h7FFF_FFFF_FFFF;
+    swath_hold_open = 1'b1;
+    fork
+      send_swath_until(7, 400);
+      begin
+        wait_swaths(first + 2);
+        wait_core_cycles(40);
+        expect_lane_flags(16'h2222, "lane flags after a beat with swath_end between swaths, in the next swath");
+        clear_lane_flags();
+        host_commit(8, tag + 2);
+        wait (fill_last_waits());
+        swath_hold_open = 1'b0;
+        late_fill_release(first + 2, 48);
+      end
+    join
+    end_cycle = last_end_cycle;
+    beat_at(end_cycle + 39, 1'b1, 1'b1);
+    idle(64);
+    send_plain_swath(2, 8);
+    idle(63);
+    drain();
+    mem_hold_last = 1'b0;
+    if (sw_mode[first + 1] != MODE_MAPPED)
+      fail("the swath after a beat with swath_end between swaths was not mapped");
+    if (fill_full_cycle < end_cycle + 45 || fill_full_cycle > end_cycle + 64)
+      fail($sformatf("the held fill completed %0d cycles after the swath end, not 45 to 64", fill_full_cycle - end_cycle));
+    if (sw_mode[first + 2] != MODE_MISSED)
+      fail("a fill 48 cycles after a swath end was swapped in, after a beat with swath_end 39 cycles after it");
+    expect_lane_flags(16'hAAAA, "lane flags after a beat with swath_end between swaths and a missed swath");
+    check_lane_flags("after the beats with swath_end between swaths");
+  endtask
+
+  // A valid beat with no markers 64 idle cycles after a mapped swath, and the next swath 1 or 2
+  // cycles after it, which clears the lanes' marker level again. Each gap is tried twice, with the
+  // beat at two phases of the ring clock half a period apart, and every lane's marker flag must be
+  // set each time.
+  task automatic stray_before_swath_start(int tag);
+    int first;
+    for (int set = 10; set < 15; set++)
+      gen_map(set, STYLE_WORST);
+    ring_write(REG_LANE_MASK, 8'h00);
+    lane_quiet = '0;
+    pulse_resets(1'b1, 1'b0, 220.0);
+    wait_core_cycles(4);
+    clear_flags(8'h02);
+    fill_allowed = '0;
+    bring_up(10, tag);
+    clear_lane_flags();
+    first = swaths;
+    for (int trial = 0; trial < 4; trial++) begin
+      int gap;
+      longint stray;
+      string lead;
+      gap = 1 + trial % 2;
+      lead = (trial % 2 == 1) ? "one cycle" : "two cycles";
+      swath_hold_open = 1'b1;
+      fork
+        send_swath_until(10 + trial, 400);
+        begin
+          wait_swaths(first + trial + 1);
+          wait_core_cycles(40);
+          if (trial > 0)
+            expect_lane_flags(16'h2222, $sformatf("lane flags after a beat %s before a swath start", lead));
+          clear_lane_flags();
+          host_commit(11 + trial, tag + trial + 1);
+          wait_fills(fills_completed + 1);
+          swath_hold_open = 1'b0;
+        end
+      join
+      stray = cycle_at_ring_phase(last_end_cycle + 65, (trial / 2) * ring_period_ns / 2.0);
+      beat_at(stray, 1'b0, 1'b0);
+      if (gap == 2)
+        idle(1);
+    end
+    fork
+      send_swath(14, 200);
+      begin
+        wait_swaths(first + 5);
+        wait_core_cycles(40);
+        expect_lane_flags(16'h2222, "lane flags after a beat two cycles before a swath start");
+        clear_lane_flags();
+      end
+    join
+    idle(63);
+    drain();
+    for (int trial = 0; trial < 5; trial++)
+      if (sw_mode[first + trial] != MODE_MAPPED)
+        fail($sformatf("swath %0d of the beats before a swath start was not mapped", trial));
+    check_lane_flags("after the beats before a swath start");
+  endtask
+
+  // A cause that sets a status level in a cycle whose rising core edge is at the given ring phase,
+  // and a core reset that falls a quarter cycle after the core edge offset cycles later. The cause
+  // is a response beat with no request outstanding (fetch) or a valid beat between swaths. Returns
+  // whether FETCH_ERROR, or every lane's marker flag, is set after the reset.
+  task automatic level_then_core_reset(bit fetch, int offset, real phase_ns, output bit set);
+    longint cycle;
+    bit [7:0] data;
+    bit [15:0] lanes;
+    cycle = cycle_at_ring_phase(core_cycle + 4, phase_ns);
+    if (fetch) begin
+      int taken;
+      taken = mem_stray_taken;
+      #(core_edge_ns(cycle) - period_ns / 2.0 - 0.5 - $realtime);
+      mem_stray = 1'b1;
+      while (mem_stray_taken == taken)
+        @(negedge clk);
+      cycle = core_cycle - 1;
+      core_reset_at(core_edge_ns(cycle + offset) + period_ns / 4.0);
+    end else begin
+      fork
+        begin
+          beat_at(cycle, 1'b0, 1'b0);
+          idle(offset + 4);
+        end
+        core_reset_at(core_edge_ns(cycle + offset) + period_ns / 4.0);
+      join
+    end
+    wait_core_cycles(40);
+    if (fetch) begin
+      ring_read(REG_FLAGS, data);
+      if (data[1] !== 1'b1)
+        fail($sformatf("FLAGS reads %h after a core reset, want CORE_RESET", data));
+      set = data[2];
+      clear_flags(8'h06);
+    end else begin
+      ring_read(REG_LANE_ERR0, data);
+      lanes[7:0] = data;
+      ring_read(REG_LANE_ERR1, data);
+      lanes[15:8] = data;
+      if (lanes !== 16'h0000 && lanes !== 16'h2222)
+        fail($sformatf("lane flags %h after a valid beat between swaths and a core reset, want 0000 or 2222", lanes));
+      set = lanes === 16'h2222;
+      clear_both_lane_registers();
+      clear_flags(8'h02);
+    end
+  endtask
+
+  // A status level that a core reset clears a cycle or more after it is set. The cycle in which
+  // the level reaches the hold is the design's own, so the reset is swept over the cycles after
+  // the cause, each at seven phases of the ring clock 3.6 ns apart. Whether the flag is set may
+  // depend on the cycle, never on the ring's phase. From the first offset that sets it, every later
+  // one must, and the last one must.
+  task automatic held_levels_across_core_reset();
+    int firsts [2];
+    for (int fetch = 1; fetch >= 0; fetch--) begin
+      int offsets;
+      int first;
+      string what;
+      offsets = fetch ? 4 : 8;
+      what = fetch ? "FETCH_ERROR after a response beat with no request outstanding" :
+             "the lanes' marker flags after a valid beat between swaths";
+      first = -1;
+      for (int offset = 1; offset <= offsets; offset++) begin
+        bit [6:0] seen;
+        for (int phase = 0; phase < 7; phase++)
+          level_then_core_reset(fetch[0], offset, phase * ring_period_ns / 7.0, seen[phase]);
+        if (verbose)
+          $display("held level sweep: %s, core reset at offset %0d, set at phases %b", what, offset, seen);
+        if (seen != 7'h00 && seen != 7'h7F)
+          fail($sformatf("%s, with a core reset at offset %0d: set at the ring phases %b of seven", what, offset, seen));
+        if (seen == 7'h7F && first < 0)
+          first = offset;
+        if (seen != 7'h7F && first >= 0)
+          fail($sformatf("%s: set with a core reset at offset %0d and not with one at offset %0d", what, first, offset));
+      end
+      if (first < 0)
+        fail($sformatf("%s: never set with a core reset at offsets up to %0d", what, offsets));
+      else
+        $display("note: %s: set with a core reset at offset %0d and later", what, first);
+      if (first > 0)
+        held_levels_in_long_core_reset(fetch[0], first);
+      long_level_clear_in_core_reset(fetch[0]);
+      firsts[fetch] = first;
+    end
+    if (firsts[0] > 0 && firsts[1] > 0)
+      ring_reset_clears_held_levels(firsts[1], firsts[0]);
+    clear_lane_flags();
+  endtask
+
+  // A core reset leaves the held levels to fall as the hold decides. The reset comes offset cycles
+  // after the cause, the first offset at which the set reaches the flag, so the level was 1 for a
+  // cycle or so and its held copy stays 1 for 10 core cycles from its rise. A W1C at the first ring
+  // edge 5 ns after the reset's fall is then undone, and one more than 17 core cycles and three
+  // ring cycles after the fall clears the flag for good, while the core is still in reset. The
+  // level is FETCH_ERROR's (fetch) or the lanes' marker level, whose flags LANE_ERR1 holds for lanes
+  // 2 and 3.
+  task automatic held_levels_in_long_core_reset(bit fetch, int offset);
+    longint cycle;
+    realtime fall;
+    realtime clear_edge;
+    bit [7:0] address;
+    bit [7:0] bits;
+    bit [7:0] want;
+    bit [31:0] frames [$];
+    bit [15:0] replies [$];
+    string name;
+    name = fetch ? "FLAGS" : "LANE_ERR1";
+    address = fetch ? REG_FLAGS : REG_LANE_ERR1;
+    bits = fetch ? 8'h04 : 8'hFF;
+    want = fetch ? 8'h04 : 8'h22;
+    cycle = core_cycle + 12;
+    fall = core_edge_ns(cycle + offset) + period_ns / 4.0;
+    // the first rising ring edge 5 ns or more after the fall
+    clear_edge = fall + 5.0 + ring_period_ns - ring_phase_of(fall + 5.0);
+    frames.push_back(write_frame(address, bits));
+    fork
+      begin
+        if (fetch) begin
+          int taken;
+          taken = mem_stray_taken;
+          #(core_edge_ns(cycle) - period_ns / 2.0 - 0.5 - $realtime);
+          mem_stray = 1'b1;
+          // driven at this falling edge, taken at the rising edge after it
+          @(negedge clk);
+          @(negedge clk);
+          if (mem_stray_taken == taken)
+            fail("a response beat with no request outstanding was not taken at once");
+        end else begin
+          beat_at(cycle, 1'b0, 1'b0);
+          idle(20);
+        end
+      end
+      begin
+        #(fall - $realtime);
+        rst_n = 1'b0;
+        #(800.0);
+        @(negedge clk);
+        rst_n = 1'b1;
+      end
+      begin
+        #(clear_edge - 2.5 * ring_period_ns - 1.0 - $realtime);
+        ring_frames(frames, replies);
+        if (ring_read_time - clear_edge > 0.01 || clear_edge - ring_read_time > 0.01)
+          fail($sformatf("a W1C in a core reset took effect at %0.3f ns, not at %0.3f ns", ring_read_time, clear_edge));
+        #(fall + 17.0 * period_ns + 3.0 * ring_period_ns + 5.0 - $realtime);
+        expect_read(address, want, bits, $sformatf("%s after a W1C %0.1f ns after a core reset fell", name, clear_edge - fall));
+        ring_write(address, bits);
+        expect_read(address, 8'h00, bits, $sformatf("%s after a W1C %0.1f ns into a core reset", name, ring_read_time - fall));
+        if (rst_n !== 1'b0)
+          fail("the core reset ended before the W1C of a held level was checked");
+      end
+    join
+    wait_core_cycles(40);
+    expect_read(address, 8'h00, bits, $sformatf("%s after a core reset with its level held", name));
+    clear_flags(8'h02);
+  endtask
+
+  // A level that has been 1 for long is followed a cycle late, so a W1C of its flag sticks from
+  // three ring cycles after the held level has fallen. Here a core reset ends a level that has been
+  // 1 for over 40 cycles; the held level falls within two cycles of the reset, so a W1C at the first
+  // ring edge two cycles and three ring cycles after the reset's fall must clear the flag for good.
+  // Four trials move the reset by two cycles each against the hold's 8-cycle count.
+  task automatic long_level_clear_in_core_reset(bit fetch);
+    bit [7:0] address;
+    bit [7:0] bits;
+    string name;
+    bit [31:0] frames [$];
+    bit [15:0] replies [$];
+    name = fetch ? "FETCH_ERROR" : "LANE_ERR1";
+    address = fetch ? REG_FLAGS : REG_LANE_ERR1;
+    bits = fetch ? 8'h04 : 8'hFF;
+    frames.push_back(write_frame(address, bits));
+    for (int trial = 0; trial < 4; trial++) begin
+      longint cycle;
+      realtime fall;
+      realtime clear_edge;
+      cycle = core_cycle + 4;
+      fall = core_edge_ns(cycle + 40 + 2 * trial) + period_ns / 4.0;
+      clear_edge = fall + 2.0 * period_ns + 3.0 * ring_period_ns + 2.0;
+      clear_edge = clear_edge + ring_period_ns - ring_phase_of(clear_edge);
+      fork
+        begin
+          if (fetch) begin
+            #(core_edge_ns(cycle) - period_ns / 2.0 - 0.5 - $realtime);
+            mem_stray = 1'b1;
+          end else begin
+            beat_at(cycle, 1'b0, 1'b0);
+            idle(20);
+          end
+        end
+        begin
+          #(fall - $realtime);
+          rst_n = 1'b0;
+          #(600.0);
+          @(negedge clk);
+          rst_n = 1'b1;
+        end
+        begin
+          #(clear_edge - 2.5 * ring_period_ns - 1.0 - $realtime);
+          ring_frames(frames, replies);
+          if (ring_read_time - clear_edge > 0.01 || clear_edge - ring_read_time > 0.01)
+            fail($sformatf("a W1C in a core reset took effect at %0.3f ns, not at %0.3f ns", ring_read_time, clear_edge));
+          #(100.0);
+          expect_read(address, 8'h00, bits, $sformatf("%s after a W1C %0.1f ns after a core reset ended a long level",
+                                                      name, clear_edge - fall));
+          if (rst_n !== 1'b0)
+            fail("the core reset ended before the W1C after a long level was checked");
+        end
+      join
+      wait_core_cycles(40);
+      expect_read(address, 8'h00, bits, $sformatf("%s after a core reset that ended a long level", name));
+      clear_flags(8'h02);
+    end
+    clear_both_lane_registers();
+  endtask
+
+  // A ring reset while the held levels are still 1 and their levels are 0 clears them, so the
+  // flags stay 0 after it. A core reset cuts a set of the fetch error level and of the lanes'
+  // marker level at the first offset that still sets each (from the sweep above), so both held
+  // copies rose at that edge and stay 1 for 10 core cycles, and the ring reset falls two cycles
+  // after the core reset.
+  task automatic ring_reset_clears_held_levels(int fetch_offset, int lane_offset);
+    longint cycle;
+    int taken;
+    ring_write(REG_LANE_MASK, 8'h00);
+    lane_quiet = '0;
+    clear_flags(8'h06);
+    clear_both_lane_registers();
+    cycle = core_cycle + 12;
+    taken = mem_stray_taken;
+    fork
+      begin
+        beat_at(cycle, 1'b0, 1'b0);
+        idle(40);
+      end
+      begin
+        #(core_edge_ns(cycle + lane_offset - fetch_offset) - period_ns / 2.0 - 0.5 - $realtime);
+        mem_stray = 1'b1;
+        // driven at this falling edge, taken at the rising edge after it
+        @(negedge clk);
+        @(negedge clk);
+        if (mem_stray_taken == taken)
+          fail("a response beat with no request outstanding was not taken at once");
+      end
+      core_reset_at(core_edge_ns(cycle + lane_offset) + period_ns / 4.0);
+      begin
+        #(core_edge_ns(cycle + lane_offset + 2) + period_ns / 4.0 - $realtime);
+        pulse_resets(1'b0, 1'b1, 200.0);
+      end
+    join
+    acc_must = '0;
+    acc_may = '0;
+    wait_core_cycles(60);
+    expect_read(REG_FLAGS, 8'h02, 8'hFF, "FLAGS after a ring reset with the fetch error level held");
+    expect_lane_flags(16'h0000, "lane flags after a ring reset with the marker levels held");
+    wait_core_cycles(100);
+    expect_read(REG_FLAGS, 8'h02, 8'hFF, "FLAGS 100 cycles after a ring reset with the fetch error level held");
+    expect_lane_flags(16'h0000, "lane flags 100 cycles after a ring reset with the marker levels held");
+    clear_flags(8'h02);
+  endtask
+
+  // The core waits with READY at 1 and its shadow banks free, and the host commits. A response
+  // beat with no request outstanding is taken from 2 core cycles before the ring edge that writes
+  // COMMIT to 1 after it, in quarter-cycle steps, a few cycles before the fill's start clears the
+  // fetch error level. FETCH_ERROR must be set every time. The bench picks the ring cycle of the
+  // COMMIT frame so that a core edge comes nearest to each position.
+  task automatic stray_before_fill_start(int tag);
+    bit [7:0] status;
+    bit [31:0] frames [$];
+    bit [15:0] replies [$];
+    gen_map(9, STYLE_WORST);
+    pulse_resets(1'b1, 1'b0, 220.0);
+    wait_core_cycles(4);
+    clear_flags(8'h02);
+    fill_allowed = '0;
+    bring_up(9, tag);
+    clear_flags(8'h04);
+    expect_flags(8'h00, 8'h04, "FETCH_ERROR before the response beats around a commit");
+    frames.push_back(write_frame(REG_COMMIT, 8'h00));
+    for (int position = 0; position <= 12; position++) begin
+      real target;
+      real best;
+      realtime first_fall;
+      realtime start;
+      realtime commit_edge;
+      longint cycle;
+      longint taken_cycle;
+      longint request_cycle;
+      int taken;
+      int started;
+      int done;
+      target = (-2.0 + 0.25 * position) * period_ns;
+      // byte 0 of the frame goes out at a falling ring edge, byte 2 is taken 2.5 ring cycles later
+      first_fall = $realtime + 200.0;
+      first_fall = first_fall + ring_period_ns - ring_phase_of(first_fall) + ring_half_ns;
+      if (first_fall - $realtime > 200.0 + ring_period_ns)
+        first_fall -= ring_period_ns;
+      best = 1.0e9;
+      start = first_fall;
+      for (int ring = 0; ring < 80 && best > 0.3; ring++) begin
+        realtime fall;
+        longint nearest;
+        real miss;
+        fall = first_fall + ring * ring_period_ns;
+        nearest = longint'($floor((fall + 2.5 * ring_period_ns + target - core_edge_ns(0)) / period_ns + 0.5));
+        miss = core_edge_ns(nearest) - (fall + 2.5 * ring_period_ns + target);
+        if (miss < 0.0)
+          miss = -miss;
+        if (miss < best) begin
+          best = miss;
+          start = fall;
+          cycle = nearest;
+        end
+      end
+      commit_edge = start + 2.5 * ring_period_ns;
+      set_tag[9] = tag;
+      fill_allowed[9] = 1'b1;
+      taken = mem_stray_taken;
+      started = fills_started;
+      done = fills_completed;
+      fork
+        begin
+          #(start - 1.0 - $realtime);
+          ring_frames(frames, replies);
+          if (replies[0][7:0] !== 8'h01)
+            fail("a COMMIT write is not answered as taken");
+        end
+        begin
+          #(core_edge_ns(cycle) - period_ns / 2.0 - 0.5 - $realtime);
+          mem_stray = 1'b1;
+          while (mem_stray_taken == taken)
+            @(negedge clk);
+          taken_cycle = core_cycle - 1;
+        end
+        begin
+          while (fills_started == started)
+            @(negedge clk);
+          request_cycle = core_cycle - 1;
+        end
+      join
+      if (ring_read_time - commit_edge > 0.01 || commit_edge - ring_read_time > 0.01)
+        fail($sformatf("the COMMIT write took effect at %0.3f ns, not at %0.3f ns", ring_read_time, commit_edge));
+      $display("note: a response beat with no request outstanding taken %0.2f ns from the COMMIT edge, %0d cycles before %s",
+               core_edge_ns(taken_cycle) - commit_edge, request_cycle - taken_cycle, "the fill's first request");
+      wait_fills(done + 1);
+      wait_core_cycles(60);
+      read_status(status);
+      if (status[0] !== 1'b1 || status[3] !== 1'b0)
+        fail($sformatf("STATUS %h after a fill with no swath since the core reset", status));
+      note_swap("READY");
+      expect_flags(8'h04, 8'h04, $sformatf("FETCH_ERROR after a response beat with no request outstanding %0.2f ns %s",
+                                           core_edge_ns(taken_cycle) - commit_edge, "from the COMMIT edge"));
+      clear_flags(8'h04);
+    end
+    expect_flags(8'h00, 8'h05, "no overrun, and no fetch error once its level fell");
+  endtask
+
+  // ---------------------------------------------------------------------
 
   task automatic run_test(string name);
     case (name)

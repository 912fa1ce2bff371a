// Runs of the cae_top testbench, one task for each +test= name

  // raw ring bytes, {frame, data}, starting at the next falling edge
  task automatic ring_bytes(input bit [8:0] bytes [$], output bit [7:0] outs [$]);
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1'b1;
    outs.delete();
    for (int i = 0; i <= bytes.size(); i++) begin
      @(negedge ring_clk);
      if (i > 0)
        outs.push_back(ring_out_data);
      if (i < bytes.size()) begin
        ring_in_frame = bytes[i][8];
        ring_in_data = bytes[i][7:0];
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'(rnd());
      end
    end
    ring_busy = 1'b0;
  endtask

  // frames whose answers are not checked, for frames that a reset may cut
  task automatic ring_frames_unchecked(input bit [31:0] frames [$]);
    bit [15:0] replies [$];
    ring_frames(frames, replies);
  endtask

  task automatic clear_flags(bit [7:0] bits);
    ring_write(REG_FLAGS, bits);
  endtask

  task automatic snapshot_count(output int count);
    bit [7:0] low;
    bit [7:0] high;
    bit [7:0] status;
    ring_write(REG_SNAPSHOT, 8'(rnd()));
    for (int i = 0; i < 40; i++) begin
      read_status(status);
      if (!status[2])
        break;
    end
    if (status[2])
      fail("SNAPSHOT_PENDING stays 1");
    ring_read(REG_SWATH_CNT, low);
    ring_read(8'(REG_SWATH_CNT + 1), high);
    count = {high, low};
  endtask

  task automatic wait_swaths(int count);
    while (swaths < count)
      @(negedge clk);
  endtask

  task automatic wait_swath_end(int count);
    while (swaths < count || in_swath)
      @(negedge clk);
  endtask

  task automatic wait_fills(int count);
    while (fills_completed < count)
      @(negedge clk);
  endtask

  // the last beat of the coming fill waits until the given cycles after the next swath end
  task automatic late_fill_release(int swath_count, int delay);
    wait_swath_end(swath_count);
    mem_release_cycle = last_end_cycle + delay;
  endtask

  task automatic short_missed_swaths(int count);
    for (int i = 0; i < count; i++) begin
      send_plain_swath(1, 8);
      idle(70);
    end
  endtask

  // pulls one or both resets low for exactly low_ns, with the rise kept clear of both clocks' rising edges
  task automatic pulse_resets(bit core, bit ring, realtime low_ns);
    realtime rise;
    realtime core_phase;
    realtime ring_phase;
    // keep the assertion off the monitors' sampling instants
    #(0.13);
    for (int tries = 0; tries < 40; tries++) begin
      rise = $realtime + low_ns;
      core_phase = rise - period_ns * $floor(rise / period_ns) - period_ns / 2.0;
      ring_phase = (rise - ring_phase_ns - ring_half_ns) -
                   ring_period_ns * $floor((rise - ring_phase_ns - ring_half_ns) / ring_period_ns);
      if ((core_phase > 0.5 || core_phase < -0.5) && ring_phase > 0.5 && ring_phase < ring_period_ns - 0.5)
        break;
      #(0.37);
    end
    if (core)
      rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    #(low_ns);
    if (core)
      rst_n = 1'b1;
    if (ring) begin
      ring_rst_n = 1'b1;
      for (int i = 0; i < 34; i++)
        stage[i] = '0;
    end
  endtask

  // ---------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------

  task automatic test_workload();
    int tag;
    real rate;
    tag = 16'h3A00 + rnd_range(0, 255);
    for (int set = 0; set < 4; set++)
      gen_map(set, (set == 2) ? STYLE_RANDOM : STYLE_WORST);
    start_clean(250.0);
    expect_flags(8'h02, 8'h02, "CORE_RESET after the resets");
    clear_flags(8'h02);
    bring_up(0, tag);
    fork
      begin
        for (int set = 0; set < 4; set++) begin
          send_swath(set, 3800);
          idle(63);
        end
      end
      begin
        for (int set = 1; set < 4; set++) begin
          wait_swaths(set);
          host_commit(set, tag + set);
        end
      end
    join
    drain();
    check_lane_flags("after the workload");
    expect_flags(8'h00, 8'h05, "no overrun or fetch error in the workload");
    if (beats_mapped != swath_cycles)
      fail($sformatf("%0d of %0d swath cycles carried checked beats", beats_mapped, swath_cycles));
    rate = (swath_cycles > 0) ? real'(pixels_checked) / real'(swath_cycles) : 0.0;
    $display("FIGURE pixels_per_cycle %0.2f", rate);
  endtask

  // ---------------------------------------------------------------------
  // Registers, ring frames, commits and snapshots
  // ---------------------------------------------------------------------

  task automatic test_registers();
    bit [7:0] data;
    bit [7:0] status;
    bit [31:0] frames [$];
    bit [15:0] replies [$];
    bit [8:0] bytes [$];
    bit [7:0] outs [$];
    int count;
    int tag;
    tag = 16'hC400 + rnd_range(0, 255);
    for (int set = 0; set < 6; set++)
      gen_map(set, STYLE_WORST);
    start_clean(300.0);

    // reset values
    expect_flags(8'h02, 8'h07, "CORE_RESET set after reset");
    clear_flags(8'h02);
    expect_flags(8'h00, 8'h07, "FLAGS after W1C");
    expect_read(REG_ID, 8'hCA, 8'hFF, "ID");
    for (int address = 0; address <= LAST_REG; address++) begin
      ring_read(8'(address), data);
      if (address < 8'h2A && address != REG_STATUS && data !== 8'h00)
        fail($sformatf("register %h reads %h after reset", address, data));
      if (address == REG_STATUS && data[3:0] !== 4'h0)
        fail($sformatf("STATUS reads %h after reset", data));
    end

    // staging registers, written back to back
    for (int address = 0; address < 8'h22; address++)
      frames.push_back(write_frame(8'(address), 8'(rnd())));
    ring_frames(frames, replies);
    foreach (frames[i]) begin
      stage[i] = frames[i][15:8];
      if (replies[i][7:0] !== 8'h01)
        fail("staging write not answered as taken");
    end
    for (int address = 0; address < 8'h22; address++)
      expect_read(8'(address), stage[address], 8'hFF, "staging read back");

    // read-only registers and addresses outside the map
    ring_write(REG_SWATH_CNT, 8'h5A);
    ring_write(8'(REG_SWATH_CNT + 1), 8'hA5);
    ring_write(REG_ID, 8'h00);
    ring_write(REG_STATUS, 8'hFF);
    expect_read(REG_SWATH_CNT, 8'h00, 8'hFF, "SWATH_CNT after a write");
    expect_read(8'(REG_SWATH_CNT + 1), 8'h00, 8'hFF, "SWATH_CNT high after a write");
    expect_read(REG_ID, 8'hCA, 8'hFF, "ID after a write");
    expect_read(REG_STATUS, 8'h00, 8'h0F, "STATUS after a write");
    expect_read(REG_COMMIT, 8'h00, 8'hFF, "COMMIT reads 0");
    expect_read(REG_SNAPSHOT, 8'h00, 8'hFF, "SNAPSHOT reads 0");
    ring_read(8'h2B, data);
    ring_read(8'h3F, data);
    ring_read(8'hFF, data);
    ring_write(8'h2B, 8'h11);
    ring_write(8'h80, 8'h22);
    ring_write(8'hFF, 8'h33);

    // frames for other nodes and other operations pass unchanged
    frames.delete();
    for (int i = 0; i < 12; i++) begin
      bit [1:0] operation;
      bit [5:0] node;
      operation = 2'(rnd());
      node = 6'(rnd());
      if (node == 6'(NODE) && (operation == 2'd1 || operation == 2'd2))
        node = 6'(NODE + 1 + i % 3);
      frames.push_back({operation, node, 8'(rnd_range(0, 8'h21)), 8'(rnd()), 8'(rnd())});
    end
    frames.push_back({2'd0, 6'(NODE), REG_COMMIT, 8'h01, 8'h00});
    frames.push_back({2'd3, 6'(NODE), REG_SNAPSHOT, 8'h01, 8'h00});
    frames.push_back({2'd1, 6'(NODE - 1), REG_COMMIT, 8'h01, 8'h00});
    frames.push_back({2'd1, 6'(NODE + 8), 8'h00, 8'h77, 8'h00});
    ring_frames(frames, replies);
    read_status(status);
    if (status[2:1] !== 2'b00)
      fail("a frame for another node or operation started a commit or snapshot");
    for (int address = 0; address < 8'h22; address++)
      expect_read(8'(address), stage[address], 8'hFF, "staging after foreign frames");

    // a frame bit inside a frame starts a new frame
    bytes.delete();
    bytes.push_back({1'b1, 2'd1, 6'(NODE)});
    bytes.push_back({1'b0, 8'h05});
    bytes.push_back({1'b1, 2'd1, 6'(NODE)});
    bytes.push_back({1'b0, 8'h06});
    bytes.push_back({1'b0, 8'h3C});
    bytes.push_back({1'b1, 2'd2, 6'(NODE)});
    bytes.push_back({1'b0, 8'h06});
    bytes.push_back({1'b0, 8'h00});
    bytes.push_back({1'b0, 8'h00});
    ring_bytes(bytes, outs);
    stage[6] = 8'h3C;
    if (outs[7] !== 8'h3C)
      fail($sformatf("a write cut after byte 2 did not take effect: reads %h", outs[7]));
    expect_read(8'h05, stage[5], 8'hFF, "a write cut after byte 1 changes nothing");

    // a swath before READY is missed on every lane, and the sequencer waits again:
    // the first fill completes long after that swath's end and is still swapped in
    short_missed_swaths(1);
    drain();
    check_lane_flags("swath before READY");
    wait_core_cycles(100);

    // commit, FILL_BUSY and READY
    host_configure(0, tag, 1'b1);
    set_tag[0] = tag;
    ring_write(REG_COMMIT, 8'h00);
    read_status(status);
    if (!status[3])
      fail("FILL_BUSY is 0 during the fill");
    wait_ready(60);
    if (fill_full_cycle < last_end_cycle + 1000 || sw_mode[0] != MODE_MISSED)
      fail("the swath before READY was not followed by a late fill");
    read_status(status);
    if (status[1] || status[3])
      fail($sformatf("STATUS %h after the fill", status));
    send_swath(0, 300);
    idle(63);
    drain();

    // W1C of single lane flags, once their level has dropped
    check_lane_flags("after the first mapped swath");
    ring_write(REG_LANE_ERR0, 8'h08);
    expect_read(REG_LANE_ERR0, 8'h80, 8'hFF, "LANE_ERR0 after clearing lane 0");
    expect_read(REG_LANE_ERR1, 8'h88, 8'hFF, "LANE_ERR1 untouched");
    ring_write(REG_LANE_ERR0, 8'h00);
    expect_read(REG_LANE_ERR0, 8'h80, 8'hFF, "LANE_ERR0 after writing 0");
    ring_write(REG_LANE_ERR0, 8'hF0);
    ring_write(REG_LANE_ERR1, 8'hFF);
    expect_read(REG_LANE_ERR0, 8'h00, 8'hFF, "LANE_ERR0 cleared");
    expect_read(REG_LANE_ERR1, 8'h00, 8'hFF, "LANE_ERR1 cleared");
    acc_must = '0;
    acc_may = '0;

    // swath count
    snapshot_count(count);
    if (count != 2)
      fail($sformatf("SWATH_CNT %0d after two swaths since the core reset", count));

    // a commit taken at once, then one that waits, then one that overruns
    mem_valid_pct = 70;
    host_commit(1, tag + 1);
    read_status(status);
    if (!status[3])
      fail("FILL_BUSY is 0 during the second fill");
    host_commit(2, tag + 2);
    read_status(status);
    if (status[1] !== 1'b1)
      fail("a commit during a fill is not pending");
    expect_flags(8'h00, 8'h01, "no OVERRUN yet");
    host_configure(3, tag + 3, 1'b0);
    fill_allowed[3] = 1'b0;
    ring_write(REG_COMMIT, 8'h00);
    expect_flags(8'h01, 8'h01, "OVERRUN after a commit while one is pending");
    clear_flags(8'h00);
    expect_flags(8'h01, 8'h01, "OVERRUN stays after writing 0");
    clear_flags(8'h01);
    expect_flags(8'h00, 8'h01, "OVERRUN cleared");
    // staging written during a fill does not reach it
    host_configure(4, tag + 9, 1'b0);
    for (int address = 0; address < 8'h22; address++)
      expect_read(8'(address), stage[address], 8'hFF, "staging during a pending commit");
    mem_valid_pct = 100;
    wait_fills(2);
    send_swath(1, 3800);
    idle(63);
    send_swath(2, 200);
    idle(63);
    drain();

    // back-to-back commit and staging writes
    frames.delete();
    host_configure(4, tag + 3, 1'b0);
    set_tag[4] = tag + 3;
    frames.push_back(write_frame(REG_COMMIT, 8'h00));
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 4; i++) begin
        frames.push_back(write_frame(8'(8 * lane + i), set_base[5][lane][0][8 * i +: 8]));
        stage[8 * lane + i] = set_base[5][lane][0][8 * i +: 8];
      end
    frames.push_back(write_frame(REG_SNAPSHOT, 8'h00));
    ring_frames(frames, replies);
    foreach (replies[i])
      if (replies[i][7:0] !== 8'h01)
        fail("back-to-back frame not answered as taken");
    for (int address = 0; address < 8'h22; address++)
      expect_read(8'(address), stage[address], 8'hFF, "staging after back-to-back frames");
    wait_fills(4);
    send_swath(4, 200);
    idle(63);
    drain();
    check_lane_flags("after the commit runs");

    // a commit and a snapshot while the core is in reset wait for it, and second ones overrun
    rst_n = 1'b0;
    #(100.0);
    expect_flags(8'h02, 8'h02, "CORE_RESET while the core is in reset");
    ring_write(REG_SNAPSHOT, 8'h00);
    read_status(status);
    if (status[2] !== 1'b1)
      fail("SNAPSHOT is not pending while the core is in reset");
    ring_write(REG_SNAPSHOT, 8'h00);
    expect_flags(8'h01, 8'h01, "OVERRUN from a second snapshot");
    clear_flags(8'h01);
    host_configure(5, tag + 20, 1'b0);
    set_tag[5] = tag + 20;
    ring_write(REG_COMMIT, 8'h00);
    ring_write(REG_COMMIT, 8'h00);
    expect_flags(8'h01, 8'h01, "OVERRUN from a second commit");
    read_status(status);
    if (status[1] !== 1'b1)
      fail("COMMIT is not pending while the core is in reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready(60);
    begin
      bit [7:0] low;
      bit [7:0] high;
      ring_read(REG_SWATH_CNT, low);
      ring_read(8'(REG_SWATH_CNT + 1), high);
      if ({high, low} != 16'd5 && {high, low} != 16'd0)
        fail($sformatf("SWATH_CNT %0d from a snapshot across a core reset", {high, low}));
    end
    clear_flags(8'h03);
    expect_flags(8'h00, 8'h03, "FLAGS cleared after the core reset");
    send_swath(5, 200);
    idle(63);
    drain();
    check_lane_flags("at the end");
  endtask

  // ---------------------------------------------------------------------
  // Error flags and what the outputs carry
  // ---------------------------------------------------------------------

  // lines of four runs on every lane, with one lane's line given its own length in pixels
  function automatic void gen_line_lanes(int pixels [4], bit die_end);
    for (int lane = 0; lane < 4; lane++) begin
      int left;
      left = pixels[lane] - 64;
      for (int r = 0; r < 4; r++) begin
        int extra;
        extra = (r == 3) ? left : rnd_range(0, left);
        left -= extra;
        map_code[gen_set_id][lane][gen_wp + r] = run_code(rnd_range(0, 255), 16 + extra);
      end
    end
    gen_wp += 4;
    gen_word(eol_code(die_end));
  endfunction

  task automatic test_errors();
    int tag;
    int pixels [4];
    tag = 16'h0F00 + rnd_range(0, 255);

    // set 1: a code error on each lane, all at the start of the fifth line
    gen_begin(1, 1'b0);
    for (int g = 0; g < 4; g++)
      gen_group(8, 4, -1, -1, 1'b0);
    map_code[1][0][20] = {2'b11, 30'(rnd())};
    map_code[1][1][20] = run_code(7, 15);
    map_code[1][2][20] = eol_code(1'b0);
    map_code[1][3][0] = repeat_code(2, 1'b0);

    // set 2: marker errors, the pixel lines are 10 beats
    gen_begin(2, 1'b0);
    pixels = '{80, 80, 80, 80};
    gen_line_lanes(pixels, 1'b0);
    pixels = '{96, 64, 84, 80};
    gen_line_lanes(pixels, 1'b0);
    pixels = '{80, 80, 80, 80};
    for (int g = 0; g < 3; g++)
      gen_line_lanes(pixels, g == 2);

    // set 3: no flag, with illegal words past the die end and a code error far ahead
    gen_begin(3, 1'b1);
    gen_noisy_fields = 1'b1;
    for (int g = 0; g < 40; g++)
      gen_group(8, 4, -1, -1, 1'b0);
    gen_noisy_fields = 1'b0;
    map_code[3][2][199] = eol_code(1'b1);
    map_code[3][3][199] = eol_code(1'b1);
    map_code[3][0][200] = {2'b11, 30'(rnd())};
    map_code[3][1][200] = {2'b11, 30'(rnd())};

    gen_map(4, STYLE_WORST);
    start_clean(250.0);
    clear_flags(8'h02);

    // a swath before READY
    short_missed_swaths(1);
    drain();
    check_lane_flags("swath before READY");
    pulse_resets(1'b1, 1'b0, 250.0);
    wait_core_cycles(4);
    clear_flags(8'h02);
    clear_lane_flags();

    bring_up(1, tag);
    fork
      begin
        // code errors: lanes 0 to 2 underrun after four lines, lane 3 from the start
        send_plain_swath(480, 8);
        idle(63);
        // marker errors
        send_plain_swath(380, 10);
        idle(63);
        // no flags
        send_plain_swath(5, 8);
        idle(80);
        // a valid beat between swaths
        @(negedge clk);
        drive_pins(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
        idle(80);
        // a swath start inside a swath
        send_line(8, 1'b1, 1'b0);
        send_line(8, 1'b1, 1'b0);
        send_line(8, 1'b0, 1'b1);
        idle(80);
      end
      begin
        wait_swaths(2);
        wait_core_cycles(40);
        clear_lane_flags();
        host_commit(2, tag + 1);
        wait_swath_end(2);
        wait_core_cycles(30);
        check_lane_flags("code errors");

        wait_swaths(3);
        wait_core_cycles(40);
        clear_lane_flags();
        // a response beat with a wrong last flag and one with no request outstanding
        mem_bad_last_armed = 1'b1;
        host_commit(3, tag + 2);
        wait (mem_active);
        mem_stray = 1'b1;
        wait_swath_end(3);
        wait_core_cycles(30);
        check_lane_flags("marker errors");
        if (mem_stray_taken == 0 || mem_bad_last_taken == 0 || verbose)
          $display("note: %0d stray and %0d wrong-last beats were taken", mem_stray_taken, mem_bad_last_taken);
        if (mem_stray_taken > 0 || mem_bad_last_taken > 0)
          expect_flags(8'h04, 8'h04, "FETCH_ERROR");

        wait_swaths(4);
        wait_core_cycles(40);
        clear_lane_flags();
        wait_swath_end(4);
        wait_core_cycles(40);
        check_lane_flags("no flags");
        clear_lane_flags();
      end
    join
    drain();
    check_lane_flags("beat between swaths and a swath start inside a swath");
  endtask

  // ---------------------------------------------------------------------
  // Late fills at a swath boundary
  // ---------------------------------------------------------------------

  task automatic test_late_fill();
    int tag;
    int delays [6];
    tag = 16'h7700 + rnd_range(0, 255);
    for (int set = 0; set < 6; set++)
      gen_map(set, (set % 2 == 0) ? STYLE_WORST : STYLE_RANDOM);
    start_clean(250.0);
    clear_flags(8'h02);
    bring_up(0, tag);
    // last beat of each fill, in cycles after the end of the swath before it; after
    // the missed swath 2 the sequencer waits, so the fill 150 cycles late is swapped in
    delays = '{0, 8, 40, 150, 24, 0};
    fork
      begin
        for (int set = 0; set < 5; set++) begin
          send_swath(set, 3800);
          idle(69);
          if (sw_mode[set] != MODE_MAPPED)
            wait_ready(60);
        end
        send_swath(5, 100);
        idle(63);
      end
      begin
        for (int set = 1; set < 6; set++) begin
          wait_swaths(set);
          mem_hold_last = delays[set] > 0;
          mem_release_cycle = 64'h7FFF_FFFF_FFFF;
          if (set == 2 || set == 4)
            wait_core_cycles(200);
          fill_allowed = '0;
          host_commit(set, tag + set);
          if (delays[set] > 0)
            late_fill_release(set, delays[set]);
          wait_swath_end(set);
          wait_core_cycles(60);
          check_lane_flags($sformatf("after swath %0d", set - 1));
        end
      end
    join
    drain();
    check_lane_flags("at the end");
    if (sw_mode[2] != MODE_MISSED)
      fail("a fill 40 cycles late was swapped in");
    if (sw_mode[1] != MODE_MAPPED || sw_mode[5] != MODE_MAPPED)
      fail("a fill 8 cycles or less after the swath end was not swapped in");
    if (sw_mode[3] != MODE_MAPPED || sw_set[3] != 3)
      fail("a fill 150 cycles after a missed swath was not swapped in");
  endtask

  // ---------------------------------------------------------------------
  // Commits while fills run or wait
  // ---------------------------------------------------------------------

  task automatic test_commit_fill();
    int tag;
    bit [7:0] status;
    bit [31:0] frames [$];
    bit [15:0] replies [$];
    tag = 16'hB100 + rnd_range(0, 255);
    for (int set = 0; set < 8; set++)
      gen_map(set, (set % 3 == 1) ? STYLE_RANDOM : STYLE_WORST);
    start_clean(250.0);
    clear_flags(8'h02);
    bring_up(0, tag);
    fork
      begin
        send_swath(0, 4000);
        idle(63);
        send_swath(1, 3800);
        idle(63);
        send_swath(2, 3800);
        idle(63);
        send_swath(3, 3800);
        idle(63);
        send_swath(4, 1500);
        idle(63);
        send_swath(5, 1500);
        idle(63);
        send_swath(6, 3800);
        idle(63);
        send_swath(7, 100);
        idle(63);
      end
      begin
        // swath 0: a fill runs, a commit waits and the next overruns
        wait_swaths(1);
        mem_valid_pct = 75;
        host_commit(1, tag + 1);
        read_status(status);
        if (status[3] !== 1'b1)
          fail("FILL_BUSY is 0 during a fill");
        // the commit frame is followed at once by staging writes of the next set
        host_configure(2, tag + 2, 1'b0);
        set_tag[2] = tag + 2;
        frames.push_back(write_frame(REG_COMMIT, 8'h00));
        for (int lane = 0; lane < 4; lane++)
          for (int bank = 0; bank < 2; bank++)
            for (int i = 0; i < 4; i++) begin
              bit [7:0] address;
              address = 8'(8 * lane + 4 * bank + i);
              frames.push_back(write_frame(address, set_base[4][lane][bank][8 * i +: 8]));
              stage[address] = set_base[4][lane][bank][8 * i +: 8];
            end
        ring_frames(frames, replies);
        read_status(status);
        if (status[1] !== 1'b1)
          fail("a commit during a fill is not pending");
        host_configure(7, tag + 3, 1'b0);
        fill_allowed[7] = 1'b0;
        ring_write(REG_COMMIT, 8'h00);
        expect_flags(8'h01, 8'h01, "OVERRUN from a commit during a fill");
        clear_flags(8'h01);
        for (int address = 0; address < 8'h20; address++)
          expect_read(8'(address), stage[address], 8'hFF, "staging written during a pending commit");
        wait_fills(2);
        mem_valid_pct = 100;

        // swath 2: a fill that completes long after the swath end is passed
        wait_swaths(3);
        wait_fills(3);
        mem_hold_last = 1'b1;
        mem_release_cycle = 64'h7FFF_FFFF_FFFF;
        fill_allowed = '0;
        host_commit(4, tag + 3);
        late_fill_release(3, 60);
        // a fill for a later swath waits for it
        host_commit(5, tag + 6);
        wait_swaths(4);
        wait_fills(5);
        mem_hold_last = 1'b0;

        // swath 4: a commit while a fill waits for its swap
        host_configure(6, tag + 7, 1'b0);
        wait_swaths(5);
        read_status(status);
        if (status[3] !== 1'b0)
          fail("FILL_BUSY is 1 after the fill");
        host_commit(6, tag + 7);
        read_status(status);
        if (status[1] !== 1'b1)
          fail("a commit while a fill waits for its swap is not pending");
        host_configure(7, tag + 8, 1'b0);
        fill_allowed[7] = 1'b0;
        ring_write(REG_COMMIT, 8'h00);
        expect_flags(8'h01, 8'h01, "OVERRUN from a commit while a fill waits");
        clear_flags(8'h01);
      end
    join
    drain();
    check_lane_flags("at the end");
    if (sw_mode[3] != MODE_MISSED || sw_mode[4] != MODE_MISSED || sw_mode[5] != MODE_MISSED)
      fail("a passed or early fill reached a swath");
    if (sw_mode[6] != MODE_MAPPED || sw_set[6] != 5)
      fail("the fill for a later swath was not swapped in for it");
  endtask

  // ---------------------------------------------------------------------
  // Core reset in mid-swath and mid-burst
  // ---------------------------------------------------------------------

  task automatic test_core_reset();
    int tag;
    int count;
    tag = 16'h5E00 + rnd_range(0, 255);
    gen_map(0, STYLE_WORST);
    gen_map(1, STYLE_RANDOM);
    gen_map(2, STYLE_FULL);
    gen_map(3, STYLE_WORST);
    start_clean(250.0);
    clear_flags(8'h02);
    bring_up(0, tag);
    fork
      begin
        send_swath(0, 2400);
      end
      begin
        wait_swaths(1);
        wait_core_cycles(300);
        mem_beat_event = 90;
        mem_beat_event_hit = 1'b0;
        host_commit(1, tag + 1);
        while (!mem_beat_event_hit)
          @(posedge clk);
        // mid-burst, mid-swath
        #(1.3);
        frontend_stop = 1'b1;
        rst_n = 1'b0;
        mem_beat_event = -1;
      end
    join
    // beats during the reset are dropped
    for (int i = 0; i < 6; i++) begin
      @(negedge clk);
      drive_pins(1'b1, i == 0, i == 5, i == 0, i == 5);
    end
    idle(20);
    expect_flags(8'h02, 8'h02, "CORE_RESET during the core reset");
    mem_stray = 1'b1;
    frontend_stop = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    // the beat taken at the edge that ends the reset is dropped, the next one is taken;
    // it lies between swaths, so a swath start cannot keep the next fill from its swap
    @(negedge clk);
    drive_pins(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    @(negedge clk);
    drive_pins(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    idle(70);
    wait_core_cycles(20);
    if (mem_stray_taken > 0)
      expect_flags(8'h06, 8'h06, "CORE_RESET and FETCH_ERROR after the reset");
    clear_flags(8'h02);
    expect_flags(8'h00, 8'h02, "CORE_RESET cleared");

    // the host commits again with a new tag; the next swath checks every map word
    fill_allowed = '0;
    host_commit(2, tag + 40);
    wait_ready(60);
    send_swath(2, 1200);
    idle(63);
    drain();
    snapshot_count(count);
    if (count != 1)
      fail($sformatf("SWATH_CNT %0d after a core reset and one swath", count));

    // a second reset clears the core's fetch error level
    pulse_resets(1'b1, 1'b0, 220.0);
    wait_core_cycles(10);
    clear_flags(8'h06);
    expect_flags(8'h00, 8'h06, "FLAGS cleared after the second core reset");
    check_lane_flags("after the core resets");
    clear_lane_flags();
    host_commit(3, tag + 50);
    wait_ready(60);
    send_swath(3, 300);
    idle(63);
    drain();
  endtask

  // ---------------------------------------------------------------------
  // Ring reset in mid-traffic
  // ---------------------------------------------------------------------

  task automatic test_ring_reset();
    int tag;
    bit [7:0] data;
    bit [7:0] status;
    bit [8:0] bytes [$];
    bit [7:0] outs [$];
    tag = 16'h2400 + rnd_range(0, 255);
    for (int set = 0; set < 3; set++)
      gen_map(set, STYLE_RANDOM);
    start_clean(250.0);
    clear_flags(8'h02);
    bring_up(0, tag);
    fork
      begin
        send_swath(0, 3800);
        idle(63);
        send_swath(1, 3800);
        idle(63);
        send_swath(2, 300);
        idle(63);
      end
      begin
        wait_swaths(1);
        host_commit(1, tag + 1);
        read_status(status);
        if (status[3] !== 1'b1)
          fail("FILL_BUSY is 0 during a fill");
        // ring reset in the middle of a write frame
        fork
          begin
            bit [31:0] frames [$];
            frames.push_back(write_frame(8'h10, 8'h99));
            ring_frames_unchecked(frames);
          end
          begin
            @(negedge ring_clk);
            @(posedge ring_clk);
            #(4.0);
            ring_rst_n = 1'b0;
          end
        join
        #(240.0);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        for (int i = 0; i < 34; i++)
          stage[i] = '0;
        // a frame at the edge that ends the reset is dropped, one in the next cycle is taken
        bytes.push_back({1'b1, 2'd1, 6'(NODE)});
        bytes.push_back({1'b1, 2'd2, 6'(NODE)});
        bytes.push_back({1'b0, REG_ID});
        bytes.push_back({1'b0, 8'h00});
        bytes.push_back({1'b0, 8'h00});
        ring_bytes(bytes, outs);
        if (outs[3] !== 8'hCA || outs[4] !== 8'h01)
          fail($sformatf("read of ID in the first cycle after the ring reset: %h %h", outs[3], outs[4]));
        expect_read(8'h10, 8'h00, 8'hFF, "staging after the ring reset");
        expect_flags(8'h02, 8'h07, "CORE_RESET after the ring reset");
        clear_flags(8'h02);
        expect_read(REG_LANE_ERR0, 8'h00, 8'hFF, "LANE_ERR0 after the ring reset");
        expect_read(REG_LANE_ERR1, 8'h00, 8'hFF, "LANE_ERR1 after the ring reset");
        expect_read(REG_SWATH_CNT, 8'h00, 8'hFF, "SWATH_CNT after the ring reset");
        acc_must = '0;
        acc_may = '0;
        wait_swaths(2);
        host_commit(2, tag + 2);
      end
    join
    drain();
    check_lane_flags("at the end");
  endtask

  // ---------------------------------------------------------------------
  // Resets at their minimum length, alone and together, from a random start
  // ---------------------------------------------------------------------

  task automatic test_reset_min();
    int tag;
    bit [7:0] data;
    tag = 16'h9100 + rnd_range(0, 255);
    for (int set = 0; set < 5; set++)
      gen_map(set, (set == 1) ? STYLE_WORST : STYLE_RANDOM);
    // both resets together from time 0, for exactly 200 ns
    pulse_resets(1'b1, 1'b1, 200.0);
    for (int i = 0; i < 34; i++)
      stage[i] = '0;
    repeat (2) @(posedge ring_clk);
    expect_read(REG_ID, 8'hCA, 8'hFF, "ID after both resets");
    clear_flags(8'h02);
    bring_up(0, tag);
    fork
      send_swath(0, 3800);
      begin
        wait_swaths(1);
        host_commit(1, tag + 1);
      end
    join
    idle(63);

    // core reset alone, in mid-swath while the lanes decode
    fork
      send_swath(1, 2000);
      begin
        wait_core_cycles(rnd_range(100, 400));
        frontend_stop = 1'b1;
        pulse_resets(1'b1, 1'b0, 200.0);
      end
    join
    frontend_stop = 1'b0;
    idle(70);
    bring_up(4, tag + 10);
    send_swath(4, 300);
    idle(63);

    // ring reset alone, in mid-frame and mid-swath
    fork
      send_swath(4, 400);
      begin
        fork
          begin
            bit [31:0] frames [$];
            frames.push_back(read_frame(REG_ID));
            frames.push_back(read_frame(REG_ID));
            ring_frames_unchecked(frames);
          end
          begin
            wait_core_cycles(9);
            pulse_resets(1'b0, 1'b1, 200.0);
          end
        join
        wait_core_cycles(30);
        expect_read(REG_ID, 8'hCA, 8'hFF, "ID after the ring reset");
        expect_flags(8'h02, 8'h02, "CORE_RESET after the ring reset");
      end
    join
    idle(63);

    // both, overlapping: ring first, then core
    fork
      pulse_resets(1'b0, 1'b1, 200.0);
      begin
        #(57.0);
        pulse_resets(1'b1, 1'b0, 200.0);
      end
    join
    wait_core_cycles(30);
    clear_flags(8'h02);
    bring_up(2, tag + 20);
    send_swath(2, 300);
    idle(63);

    // both, overlapping: core first, then ring
    fork
      pulse_resets(1'b1, 1'b0, 200.0);
      begin
        #(123.0);
        pulse_resets(1'b0, 1'b1, 200.0);
      end
    join
    wait_core_cycles(30);
    clear_flags(8'h02);
    bring_up(3, tag + 30);
    send_swath(3, 300);
    idle(63);
    drain();
    expect_flags(8'h00, 8'h07, "FLAGS at the end");
  endtask

  // ---------------------------------------------------------------------
  // Resets in each cycle of a commit transfer
  // ---------------------------------------------------------------------

  task automatic test_reset_commit();
    int tag;
    int step;
    bit [7:0] status;
    if (!$value$plusargs("step=%d", step))
      step = 1;
    tag = 16'h6600 + rnd_range(0, 255);
    for (int set = 0; set < 3; set++)
      gen_map(set, STYLE_WORST);
    start_clean(250.0);
    clear_flags(8'h02);
    for (int kind = 0; kind < 2; kind++)
      for (int offset = -3; offset <= 27; offset += step) begin
        int set;
        int fills_before;
        int fills_at_reset;
        int done_before;
        bit [31:0] frames [$];
        realtime commit_edge;
        set = (kind * 31 + offset + 3) % 2 + 1;
        host_configure(set, tag, 1'b0);
        set_tag[set] = tag;
        fill_allowed = '0;
        fill_allowed[set] = 1'b1;
        fills_before = fills_started;
        done_before = fills_completed;
        frames.push_back(write_frame(REG_COMMIT, 8'h00));
        fork
          ring_frames_unchecked(frames);
          begin
            // the commit takes effect at the edge that passes byte 2
            @(negedge ring_clk);
            @(negedge ring_clk);
            commit_edge = $realtime + ring_period_ns + ring_half_ns;
            #(ring_period_ns + ring_half_ns + offset * period_ns + 0.41);
            fills_at_reset = fills_started;
            pulse_resets(kind == 0, kind == 1, 200.0);
          end
        join
        wait_core_cycles(120);
        read_status(status);
        if (verbose)
          $display("trial %s %0d: status %h, fills %0d -> %0d (at reset %0d), state %0d", kind ? "ring" : "core", offset,
                   status, fills_before, fills_started, fills_at_reset, fill_state);
        if (status[1])
          fail($sformatf("commit still pending after a reset %0d cycles after it", offset));
        if (fills_started > fills_at_reset || (kind == 1 && fills_started > fills_before)) begin
          // the fill is the committed set's alone; it completes and is swapped in
          for (int i = 0; i < 8000 && fills_completed == done_before; i++)
            @(negedge clk);
          if (fills_completed == done_before)
            fail("the fill after the reset did not complete");
          wait_core_cycles(60);
          read_status(status);
          if (status[0] !== 1'b1 || status[3] !== 1'b0)
            fail($sformatf("STATUS %h after a fill with no swath since the core reset", status));
          note_swap("READY");
        end else begin
          $display("reset %s %0d cycles after a commit: the commit was dropped", kind ? "ring" : "core", offset);
        end
        clear_flags(8'h03);
      end
    expect_flags(8'h00, 8'h05, "no overrun or fetch error");
    // the last committed maps serve a swath
    fill_allowed = '0;
    fill_allowed[2] = 1'b1;
    host_configure(2, tag, 1'b0);
    ring_write(REG_COMMIT, 8'h00);
    wait_fills(fills_completed + 1);
    wait_core_cycles(60);
    note_swap("READY");
    send_swath(2, 200);
    idle(63);
    drain();
  endtask

  // ---------------------------------------------------------------------
  // Resets in each cycle of a snapshot transfer
  // ---------------------------------------------------------------------

  task automatic test_reset_snapshot();
    int step;
    int count;
    int swath_total;
    if (!$value$plusargs("step=%d", step))
      step = 1;
    start_clean(250.0);
    clear_flags(8'h02);
    swath_total = 0;
    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 1) begin
        // a count with both bytes in use
        short_missed_swaths(259);
        swath_total = 259;
        drain();
        snapshot_count(count);
        if (count != 259)
          fail($sformatf("SWATH_CNT %0d after 259 swaths", count));
      end
      for (int offset = -3; offset <= 24; offset += step) begin
        bit [7:0] low;
        bit [7:0] high;
        bit [7:0] status;
        bit [31:0] frames [$];
        int want;
        if (kind == 0) begin
          short_missed_swaths(5);
          want = 5;
        end else begin
          want = swath_total;
        end
        frames.push_back(write_frame(REG_SNAPSHOT, 8'h00));
        fork
          ring_frames_unchecked(frames);
          begin
            @(negedge ring_clk);
            @(negedge ring_clk);
            #(ring_period_ns + ring_half_ns + offset * period_ns + 0.29);
            pulse_resets(kind == 0, kind == 1, 200.0);
          end
        join
        wait_core_cycles(60);
        read_status(status);
        if (status[2])
          fail($sformatf("snapshot still pending after a reset %0d cycles after it", offset));
        ring_read(REG_SWATH_CNT, low);
        ring_read(8'(REG_SWATH_CNT + 1), high);
        if ({high, low} != 16'(want) && {high, low} != 16'd0)
          fail($sformatf("SWATH_CNT %0d after a %s reset %0d cycles into a snapshot; want %0d or 0",
                         {high, low}, kind ? "ring" : "core", offset, want));
        snapshot_count(count);
        if (count != ((kind == 0) ? 0 : swath_total))
          fail($sformatf("SWATH_CNT %0d from a snapshot after the reset", count));
        clear_flags(8'h03);
      end
    end
    acc_must = '0;
    acc_may = ALL_MISSED | ALL_UNDERRUN | ALL_MARKER;
    check_lane_flags("at the end");
  endtask

  // ---------------------------------------------------------------------
  // Fetch stalls, ready drops, gaps and foreign ring traffic
  // ---------------------------------------------------------------------

  task automatic test_stalls();
    int tag;
    bit done;
    tag = 16'h1C00 + rnd_range(0, 255);
    gen_map(0, STYLE_RANDOM);
    gen_map(1, STYLE_WRAP);
    gen_noisy_fields = 1'b1;
    gen_map(2, STYLE_RANDOM);
    gen_noisy_fields = 1'b0;
    gen_map(3, STYLE_WORST);
    gen_map(4, STYLE_RANDOM);
    start_clean(250.0);
    clear_flags(8'h02);
    mem_ready_pct = 40;
    mem_valid_pct = 65;
    mem_latency_max = 30;
    bring_up(0, tag);
    gap_pct = 15;
    done = 1'b0;
    fork
      begin
        for (int set = 0; set < 5; set++) begin
          send_swath(set, (set == 4) ? 200 : 4200);
          idle(rnd_range(64, 90));
        end
        done = 1'b1;
      end
      begin
        for (int set = 1; set < 5; set++) begin
          wait_swaths(set);
          wait_core_cycles(rnd_range(0, 100));
          host_commit(set, tag + set);
          if (set == 2) begin
            // a long stall of both channels in mid-fill
            wait_core_cycles(300);
            mem_stall = 250;
          end
        end
      end
      begin
        // frames for other nodes between the host's frames
        while (!done) begin
          bit [31:0] frames [$];
          bit [15:0] replies [$];
          bit [5:0] node;
          node = 6'(rnd());
          if (node == 6'(NODE))
            node = 6'(NODE + 2);
          frames.push_back({2'(rnd_range(1, 2)), node, 8'(rnd()), 8'(rnd()), 8'(rnd())});
          ring_frames(frames, replies);
          wait_core_cycles(rnd_range(20, 200));
        end
      end
    join
    gap_pct = 0;
    drain();
    check_lane_flags("after the stalls");
    expect_flags(8'h00, 8'h05, "no overrun or fetch error");
  endtask

  // ---------------------------------------------------------------------

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "registers": test_registers();
      "errors": test_errors();
      "late_fill": test_late_fill();
      "commit_fill": test_commit_fill();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "reset_min": test_reset_min();
      "reset_commit": test_reset_commit();
      "reset_snapshot": test_reset_snapshot();
      "stalls": test_stalls();
      "cases": test_cases();
      default: fail($sformatf("no test %s", name));
    endcase
  endtask

  // ---------------------------------------------------------------------
  // The reference model's cases
  // ---------------------------------------------------------------------

  localparam int CASE_WORDS = 4 * 3072;
  localparam int CASE_BEATS = 40000;

  bit [31:0] case_maps [CASE_WORDS];
  bit [31:0] case_swaths [16];
  bit [71:0] case_expect [CASE_BEATS];

  // loads swath k of the case into set k
  function automatic void case_set(int swath);
    int set;
    set = swath + 1;
    gen_begin(set, 1'b0);
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 0; address < 512; address++)
        map_code[set][lane][address] = case_maps[3072 * swath + 768 * lane + address];
      for (int region = 0; region < 256; region++)
        map_thr[set][lane][region] = case_maps[3072 * swath + 768 * lane + 512 + region];
    end
  endfunction

  // every beat of a case swath against the model's regions
  function automatic void case_compare();
    bit [71:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      logic [191:0] thresholds;
      if (case_pos * 4 + lane >= CASE_BEATS) begin
        fail("case beat past the expected beats");
        return;
      end
      word = case_expect[case_pos * 4 + lane];
      for (int pixel = 0; pixel < 8; pixel++)
        thresholds[24 * pixel +: 24] = word[64] ? map_thr[case_set_id][lane][word[8 * pixel +: 8]][23:0] : 24'h0;
      if (pix_out_region[64 * lane +: 64] !== word[63:0] || pix_out_threshold[192 * lane +: 192] !== thresholds) begin
        fail($sformatf("case %s swath %0d beat %0d lane %0d: region %h, model %h (mapped %b)", case_name, case_swath,
                       case_pos - case_first, lane, pix_out_region[64 * lane +: 64], word[63:0], word[64]));
      end
    end
    case_pos++;
  endfunction

  task automatic case_stream(int swath, int stretch);
    int beats_per_line;
    int lines;
    int gap;
    beats_per_line = int'(case_swaths[4 * swath + 1]);
    lines = int'(case_swaths[4 * swath + 2]);
    // spread the beats so that the next fill completes inside this swath
    gap = (stretch > beats_per_line * lines) ? (stretch - beats_per_line * lines) / (beats_per_line * lines) + 1 : 0;
    for (int line = 0; line < lines; line++)
      for (int beat = 0; beat < beats_per_line; beat++) begin
        if (gap > 0 && !(line == 0 && beat == 0))
          idle(gap);
        @(negedge clk);
        drive_pins(1'b1, beat == 0, beat == beats_per_line - 1, line == 0 && beat == 0,
                   line == lines - 1 && beat == beats_per_line - 1);
      end
    idle(1);
  endtask

  task automatic run_case(string name);
    int count;
    int first_beat [4];
    int total;
    for (int i = 0; i < 16; i++)
      case_swaths[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < CASE_BEATS; i++)
      case_expect[i] = '1;
    $readmemh({"tests/cases/", name, ".maps.hex"}, case_maps);
    $readmemh({"tests/cases/", name, ".swaths.hex"}, case_swaths);
    $readmemh({"tests/cases/", name, ".expect.hex"}, case_expect);
    count = 0;
    total = 0;
    while (count < 4 && case_swaths[4 * count] != 32'hFFFF_FFFF) begin
      first_beat[count] = total;
      total += int'(case_swaths[4 * count + 1] * case_swaths[4 * count + 2]);
      count++;
    end
    if (count == 0 || total > CASE_BEATS / 4 || case_expect[4 * total - 1] === '1) begin
      fail($sformatf("case %s cannot be read", name));
      return;
    end
    case_name = name;
    for (int swath = 0; swath < count; swath++)
      case_set(swath);

    // every case starts from a core reset
    pulse_resets(1'b1, 1'b0, 220.0);
    wait_core_cycles(4);
    clear_flags(8'h02);
    mem_hold_last = 1'b0;
    fill_allowed = '0;
    host_commit(1, int'(case_swaths[0][15:0]));
    wait_ready(60);
    for (int swath = 0; swath < count; swath++) begin
      bit [15:0] want;
      bit [7:0] err0;
      bit [7:0] err1;
      bit next_missed;
      want = case_swaths[4 * swath + 3][15:0];
      next_missed = (swath + 1 < count) && (case_swaths[4 * (swath + 1) + 3][15:0] & ALL_MISSED) == ALL_MISSED;
      case_swath = swath;
      case_first = first_beat[swath];
      case_pos = first_beat[swath];
      case_set_id = swath + 1;
      fork
        case_stream(swath, (swath + 1 < count) ? 3800 : 0);
        begin
          // the host clears the flags of the swath before and commits the next swath's maps
          wait_swaths(swaths_at_case + swath + 1);
          wait_core_cycles(40);
          ring_write(REG_LANE_ERR0, 8'hFF);
          ring_write(REG_LANE_ERR1, 8'hFF);
          if (swath + 1 < count && !(swath > 0 && (want & ALL_MISSED) == ALL_MISSED && next_missed)) begin
            mem_hold_last = next_missed;
            mem_release_cycle = 64'h7FFF_FFFF_FFFF;
            host_commit(swath + 2, int'(case_swaths[4 * (swath + 1)][15:0]));
            if (next_missed)
              late_fill_release(swaths_at_case + swath + 1, 60);
          end
        end
      join
      idle(63);
      wait_core_cycles(20);
      ring_read(REG_LANE_ERR0, err0);
      ring_read(REG_LANE_ERR1, err1);
      if ({err1, err0} !== want)
        fail($sformatf("case %s swath %0d: lane flags %h, model %h", name, swath, {err1, err0}, want));
      if (case_pos != first_beat[swath] + int'(case_swaths[4 * swath + 1] * case_swaths[4 * swath + 2]))
        fail($sformatf("case %s swath %0d: %0d beats compared", name, swath, case_pos - first_beat[swath]));
      mem_hold_last = 1'b0;
    end
    drain();
    case_name = "";
    swaths_at_case = swaths;
    acc_must = '0;
    acc_may = '0;
  endtask

  task automatic test_cases();
    string names [$];
    names = '{"repeats", "die_end", "wrap", "code_errors", "marker", "mid_die", "extremes", "short_lines", "long_runs",
              "missed", "random"};
    start_clean(250.0);
    clear_flags(8'h02);
    swaths_at_case = 0;
    foreach (names[i])
      run_case(names[i]);
  endtask

// Self-checking testbench of cae_top
`timescale 1ns/1ps

module cae_top_tb;

  localparam int NODE = 5;
  localparam int NSETS = 16;
  localparam int LATENCY = 6;
  localparam int RUNBUF = 256;

  localparam bit [7:0] REG_SWATH_TAG = 8'h20;
  localparam bit [7:0] REG_COMMIT = 8'h22;
  localparam bit [7:0] REG_SNAPSHOT = 8'h23;
  localparam bit [7:0] REG_SWATH_CNT = 8'h24;
  localparam bit [7:0] REG_STATUS = 8'h26;
  localparam bit [7:0] REG_FLAGS = 8'h27;
  localparam bit [7:0] REG_LANE_ERR0 = 8'h28;
  localparam bit [7:0] REG_LANE_ERR1 = 8'h29;
  localparam bit [7:0] REG_ID = 8'h2A;
  localparam bit [7:0] LAST_REG = 8'h2A;

  localparam bit [15:0] ALL_UNDERRUN = 16'h1111;
  localparam bit [15:0] ALL_MARKER = 16'h2222;
  localparam bit [15:0] ALL_CODE = 16'h4444;
  localparam bit [15:0] ALL_MISSED = 16'h8888;

  localparam int MODE_MAPPED = 1;
  localparam int MODE_MISSED = 2;
  localparam int MODE_EITHER = 3;

  localparam int FILL_NONE = 0;
  localparam int FILL_RUNNING = 1;
  localparam int FILL_FULL = 2;
  localparam int FILL_SWAPPED = 3;
  localparam int FILL_PASSED = 4;
  localparam int FILL_EITHER = 5;

  localparam int STYLE_WORST = 0;
  localparam int STYLE_RANDOM = 1;
  localparam int STYLE_FULL = 2;
  localparam int STYLE_WRAP = 3;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 8.47;
  real ring_period_ns = 25.0;
  real ring_phase_ns = 3.1;
  int errors = 0;
  bit verbose = 1'b0;
  bit finished = 1'b0;
  int unsigned rng = 32'h2545_F491;

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % unsigned'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.1f ns (cycle %0d): %s", $realtime, core_cycle, message);
  endfunction

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // pixel ports
  logic [3:0] pix_in_valid = '0;
  logic [383:0] pix_in_data = '0;
  logic [3:0] pix_in_line_start = '0;
  logic [3:0] pix_in_line_end = '0;
  logic [3:0] pix_in_swath_start = '0;
  logic [3:0] pix_in_swath_end = '0;
  logic [3:0] pix_out_valid;
  logic [383:0] pix_out_pixel;
  logic [255:0] pix_out_region;
  logic [767:0] pix_out_threshold;
  logic [3:0] pix_out_line_start;
  logic [3:0] pix_out_line_end;
  logic [3:0] pix_out_swath_start;
  logic [3:0] pix_out_swath_end;

  // fetch port
  logic fetch_req_valid;
  logic fetch_req_ready = 1'b0;
  logic [31:0] fetch_req_addr;
  logic [7:0] fetch_req_len;
  logic fetch_rsp_valid = 1'b0;
  logic fetch_rsp_ready;
  logic [63:0] fetch_rsp_data = '0;
  logic fetch_rsp_last = 1'b0;

  // register ring
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;

  // test ports
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  cae_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_in_valid(pix_in_valid),
    .pix_in_data(pix_in_data),
    .pix_in_line_start(pix_in_line_start),
    .pix_in_line_end(pix_in_line_end),
    .pix_in_swath_start(pix_in_swath_start),
    .pix_in_swath_end(pix_in_swath_end),
    .pix_out_valid(pix_out_valid),
    .pix_out_pixel(pix_out_pixel),
    .pix_out_region(pix_out_region),
    .pix_out_threshold(pix_out_threshold),
    .pix_out_line_start(pix_out_line_start),
    .pix_out_line_end(pix_out_line_end),
    .pix_out_swath_start(pix_out_swath_start),
    .pix_out_swath_end(pix_out_swath_end),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_addr(fetch_req_addr),
    .fetch_req_len(fetch_req_len),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_ready(fetch_rsp_ready),
    .fetch_rsp_data(fetch_rsp_data),
    .fetch_rsp_last(fetch_rsp_last),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // edge counts and reset tracking
  longint core_cycle = 0;
  int core_up = 0;
  longint ring_cycle = 0;
  int ring_up = 0;
  realtime ring_half_ns = 12.5;

  // ---------------------------------------------------------------------
  // Care-area maps
  // ---------------------------------------------------------------------

  bit [31:0] map_code [NSETS][4][512];
  bit [31:0] map_thr [NSETS][4][256];
  bit [31:0] set_base [NSETS][4][2];
  int set_tag [NSETS];
  int base_owner [longint];

  int gen_set_id = 0;
  int gen_wp = 0;
  bit gen_full_regions = 1'b0;
  int gen_run_index = 0;
  bit gen_noisy_fields = 1'b0;

  function automatic bit [31:0] run_code(int region, int length);
    bit [31:0] code;
    code = {2'b00, 1'b0, 5'b0, 8'(region), 16'(length)};
    if (gen_noisy_fields)
      code[29:24] = 6'(rnd());
    return code;
  endfunction

  function automatic bit [31:0] eol_code(bit die_end);
    bit [31:0] code;
    code = {2'b01, die_end, 5'b0, 24'(rnd())};
    if (gen_noisy_fields)
      code[28:24] = 5'(rnd());
    return code;
  endfunction

  function automatic bit [31:0] repeat_code(int count, bit die_end);
    bit [31:0] code;
    code = {2'b10, die_end, 5'b0, 8'(rnd()), 16'(count)};
    if (gen_noisy_fields)
      code[28:24] = 5'(rnd());
    return code;
  endfunction

  // bases differ in every byte from set to set, so a mixed configuration shows
  function automatic void assign_bases(int set);
    for (int lane = 0; lane < 4; lane++)
      for (int bank = 0; bank < 2; bank++) begin
        bit [31:0] base;
        int slot;
        slot = lane * 2 + bank;
        base[31:24] = 8'(8'h21 + set * 8'h35);
        base[23:16] = 8'(8'h5C + set * 8'h4B);
        base[15:8] = 8'(8'h13 + slot * 8'h1E + set * 8'h01);
        base[7:3] = 5'(rnd());
        base[2:0] = 3'(rnd());
        base[15:13] = 3'(slot);
        base[12:11] = 2'(set);
        set_base[set][lane][bank] = base;
      end
    for (int lane = 0; lane < 4; lane++)
      for (int bank = 0; bank < 2; bank++) begin
        longint key;
        key = longint'(set_base[set][lane][bank] >> 3);
        // a code bank spans 256 beats and a threshold bank 128
        base_owner[key] = set * 8 + lane * 2 + bank;
      end
  endfunction

  function automatic void gen_begin(int set, bit illegal_filler);
    gen_set_id = set;
    gen_wp = 0;
    gen_run_index = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 0; address < 512; address++)
        if (illegal_filler)
          map_code[set][lane][address] = {2'b11, 30'(rnd())};
        else
          map_code[set][lane][address] = run_code(rnd_range(0, 255), rnd_range(16, 200));
      for (int region = 0; region < 256; region++) begin
        bit [31:0] record;
        record = rnd();
        if (record[23:0] == 24'h0)
          record[0] = 1'b1;
        map_thr[set][lane][region] = record;
      end
    end
    // forget the set's old bases before new ones are drawn
    for (int lane = 0; lane < 4; lane++)
      for (int bank = 0; bank < 2; bank++)
        if (base_owner.exists(longint'(set_base[set][lane][bank] >> 3)) &&
            base_owner[longint'(set_base[set][lane][bank] >> 3)] == set * 8 + lane * 2 + bank)
          base_owner.delete(longint'(set_base[set][lane][bank] >> 3));
    assign_bases(set);
  endfunction

  function automatic void gen_word(bit [31:0] code);
    for (int lane = 0; lane < 4; lane++)
      map_code[gen_set_id][lane][gen_wp % 512] = code;
    gen_wp++;
  endfunction

  // one line of the given beats, split into the same number of runs on every lane
  function automatic void gen_line_runs(int beats, int runs);
    int pixels;
    pixels = beats * 8;
    if (runs * 16 > pixels)
      runs = pixels / 16;
    for (int lane = 0; lane < 4; lane++) begin
      int left;
      left = pixels - runs * 16;
      for (int r = 0; r < runs; r++) begin
        int extra;
        int region;
        if (r == runs - 1)
          extra = left;
        else
          extra = (left > 0) ? rnd_range(0, left) : 0;
        left -= extra;
        if (gen_full_regions)
          region = (gen_run_index + r + lane * 17) % 256;
        else
          region = rnd_range(0, 255);
        map_code[gen_set_id][lane][(gen_wp + r) % 512] = run_code(region, 16 + extra);
      end
    end
    gen_wp += runs;
    gen_run_index += runs;
  endfunction

  // a line group: runs, end of line and up to two repeat codes
  function automatic void gen_group(int beats, int runs, int repeat1, int repeat2, bit die_end);
    gen_line_runs(beats, runs);
    gen_word(eol_code(die_end && repeat1 < 0));
    if (repeat1 >= 0)
      gen_word(repeat_code(repeat1, die_end && repeat2 < 0));
    if (repeat2 >= 0)
      gen_word(repeat_code(repeat2, die_end));
  endfunction

  // a die of minimum lines: four runs of 16 pixels each, repeated, rewound at its end
  function automatic void gen_worst_die(int groups);
    for (int g = 0; g < groups; g++) begin
      int repeat1;
      repeat1 = (rnd_range(0, 2) == 0) ? -1 : rnd_range(0, 3);
      gen_group(8, 4, repeat1, -1, g == groups - 1);
    end
  endfunction

  function automatic void gen_random_die(int groups);
    for (int g = 0; g < groups; g++) begin
      int beats;
      int runs;
      int repeat1;
      int repeat2;
      case (rnd_range(0, 5))
        0: beats = rnd_range(30, 120);
        1, 2: beats = 8;
        default: beats = rnd_range(8, 24);
      endcase
      runs = rnd_range(1, 4);
      repeat1 = (rnd_range(0, 1) == 0) ? -1 : rnd_range(0, 4);
      repeat2 = (repeat1 >= 0 && rnd_range(0, 3) == 0) ? rnd_range(0, 2) : -1;
      gen_group(beats, runs, repeat1, repeat2, g == groups - 1);
    end
  endfunction

  function automatic void gen_map(int set, int style);
    gen_begin(set, 1'b0);
    gen_full_regions = 1'b0;
    case (style)
      STYLE_WORST: begin
        gen_worst_die(rnd_range(2, 6));
      end
      STYLE_RANDOM: begin
        gen_random_die(rnd_range(2, 8));
      end
      STYLE_FULL: begin
        // 102 lines of four runs and one of a single run fill all 512 words
        // and use every region, so every word of both banks reaches the outputs
        gen_full_regions = 1'b1;
        for (int g = 0; g < 102; g++)
          gen_group(rnd_range(8, 12), 4, -1, -1, 1'b0);
        gen_group(8, 1, -1, -1, 1'b1);
        gen_full_regions = 1'b0;
      end
      STYLE_WRAP: begin
        // no die end: the line that starts at 509 continues at address 0 after the wrap
        gen_group(8, 1, -1, -1, 1'b0);
        for (int g = 0; g < 101; g++)
          gen_group(rnd_range(8, 10), 4, -1, -1, 1'b0);
        gen_group(8, 1, -1, -1, 1'b0);
        for (int lane = 0; lane < 4; lane++) begin
          map_code[set][lane][0] = run_code(rnd_range(0, 255), 64);
          for (int address = 509; address < 512; address++)
            map_code[set][lane][address] = run_code(rnd_range(0, 255), 16);
        end
        gen_wp = 512;
      end
      default: ;
    endcase
    if (gen_wp > 512)
      fail($sformatf("map of set %0d needs %0d words", set, gen_wp));
  endfunction

  // ---------------------------------------------------------------------
  // Reference decoder: instances 0 to 3 are the lanes, 4 plans the lines
  // ---------------------------------------------------------------------

  int dec_set [5];
  int dec_lane [5];
  int dec_addr [5];
  int dec_open_n [5];
  bit [31:0] dec_open [5][64];
  int dec_prev_n [5];
  bit [31:0] dec_prev [5][64];
  bit dec_has_prev [5];
  int dec_replays [5];
  bit dec_replay_end [5];
  bit dec_stopped [5];
  bit [31:0] rb_run [5][RUNBUF];
  bit rb_end [5][RUNBUF];
  int rb_head [5];
  int rb_count [5];

  function automatic void dec_start(int unit, int set, int lane);
    dec_set[unit] = set;
    dec_lane[unit] = lane;
    dec_addr[unit] = 0;
    dec_open_n[unit] = 0;
    dec_prev_n[unit] = 0;
    dec_has_prev[unit] = 1'b0;
    dec_replays[unit] = 0;
    dec_replay_end[unit] = 1'b0;
    dec_stopped[unit] = 1'b0;
    rb_head[unit] = 0;
    rb_count[unit] = 0;
  endfunction

  function automatic void rb_push(int unit, bit [31:0] run, bit last);
    if (rb_count[unit] >= RUNBUF) begin
      fail("reference run buffer overflow");
      return;
    end
    rb_run[unit][(rb_head[unit] + rb_count[unit]) % RUNBUF] = run;
    rb_end[unit][(rb_head[unit] + rb_count[unit]) % RUNBUF] = last;
    rb_count[unit]++;
  endfunction

  // a code error stops the decoder; runs of the open line still count
  function automatic void dec_stop(int unit);
    for (int r = 0; r < dec_open_n[unit]; r++)
      rb_push(unit, dec_open[unit][r], 1'b0);
    dec_open_n[unit] = 0;
    dec_stopped[unit] = 1'b1;
  endfunction

  // decodes codes until one line is in the run buffer, or the decoder stops
  function automatic void dec_line(int unit);
    if (dec_stopped[unit])
      return;
    if (dec_replays[unit] > 0) begin
      for (int r = 0; r < dec_prev_n[unit]; r++)
        rb_push(unit, dec_prev[unit][r], r == dec_prev_n[unit] - 1);
      dec_replays[unit]--;
      if (dec_replays[unit] == 0 && dec_replay_end[unit])
        dec_has_prev[unit] = 1'b0;
      return;
    end
    for (int guard = 0; guard < 4096; guard++) begin
      bit [31:0] code;
      int count;
      code = map_code[dec_set[unit]][dec_lane[unit]][dec_addr[unit]];
      count = int'(code[15:0]);
      case (code[31:30])
        2'd0: begin
          if (count < 16) begin
            dec_stop(unit);
            return;
          end
          if (dec_open_n[unit] >= 64) begin
            fail("reference line has more than 64 runs");
            dec_stop(unit);
            return;
          end
          dec_open[unit][dec_open_n[unit]] = code;
          dec_open_n[unit]++;
          dec_addr[unit] = (dec_addr[unit] + 1) % 512;
        end
        2'd1: begin
          if (dec_open_n[unit] == 0) begin
            dec_stop(unit);
            return;
          end
          for (int r = 0; r < dec_open_n[unit]; r++) begin
            rb_push(unit, dec_open[unit][r], r == dec_open_n[unit] - 1);
            dec_prev[unit][r] = dec_open[unit][r];
          end
          dec_prev_n[unit] = dec_open_n[unit];
          dec_open_n[unit] = 0;
          dec_has_prev[unit] = 1'b1;
          if (code[29]) begin
            dec_addr[unit] = 0;
            dec_has_prev[unit] = 1'b0;
          end else begin
            dec_addr[unit] = (dec_addr[unit] + 1) % 512;
          end
          return;
        end
        2'd2: begin
          if (!dec_has_prev[unit] || dec_open_n[unit] != 0) begin
            dec_stop(unit);
            return;
          end
          dec_addr[unit] = code[29] ? 0 : (dec_addr[unit] + 1) % 512;
          if (count == 0) begin
            if (code[29])
              dec_has_prev[unit] = 1'b0;
          end else begin
            for (int r = 0; r < dec_prev_n[unit]; r++)
              rb_push(unit, dec_prev[unit][r], r == dec_prev_n[unit] - 1);
            dec_replays[unit] = count - 1;
            dec_replay_end[unit] = code[29];
            if (dec_replays[unit] == 0 && code[29])
              dec_has_prev[unit] = 1'b0;
            return;
          end
        end
        default: begin
          dec_stop(unit);
          return;
        end
      endcase
    end
    fail("reference decoder found no line end in 4096 codes");
    dec_stop(unit);
  endfunction

  function automatic bit next_run(int unit, output bit [31:0] run, output bit last);
    while (rb_count[unit] == 0 && !dec_stopped[unit])
      dec_line(unit);
    if (rb_count[unit] == 0) begin
      run = '0;
      last = 1'b0;
      return 1'b0;
    end
    run = rb_run[unit][rb_head[unit]];
    last = rb_end[unit][rb_head[unit]];
    rb_head[unit] = (rb_head[unit] + 1) % RUNBUF;
    rb_count[unit]--;
    return 1'b1;
  endfunction

  // beats of the next line of the front end's plan, or -1 where the map stops
  function automatic int plan_line();
    int pixels;
    bit [31:0] run;
    bit last;
    pixels = 0;
    for (int guard = 0; guard < 4096; guard++) begin
      if (!next_run(4, run, last))
        return -1;
      pixels += int'(run[15:0]);
      if (last) begin
        if (pixels % 8 != 0 || pixels < 64)
          fail($sformatf("map line of %0d pixels is not whole beats of at least 8", pixels));
        return pixels / 8;
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------
  // Sequencer model and scoreboard
  // ---------------------------------------------------------------------

  typedef struct {
    longint cycle;
    logic [383:0] pixel;
    logic [3:0] marks;
    int swath;
    bit [3:0] mapped;
    logic [255:0] region;
    logic [767:0] threshold;
  } beat_t;

  beat_t expq [$];

  int fill_state = FILL_NONE;
  int fill_set = -1;
  int fill_tag = 0;
  bit fill_passed = 1'b0;
  int fill_requests = 0;
  bit [7:0] fill_mask = '0;
  longint fill_full_cycle = 0;
  realtime fill_full_time = 0;
  int fills_started = 0;
  int fills_completed = 0;
  bit [NSETS-1:0] fill_allowed = '1;
  int last_fill_set = -1;

  bit swap_known = 1'b0;
  int swap_set = -1;
  bit number_valid = 1'b0;
  int next_number = 0;
  bit swath_since_reset = 1'b0;
  // the sequencer waits for the first swath after a core reset or a missed one
  bit seq_waiting = 1'b1;
  longint last_end_cycle = 0;
  realtime last_end_time = 0;
  longint last_start_cycle = 0;
  bit in_swath = 1'b0;
  int cur_swath = -1;
  int swaths = 0;

  int sw_mode [int];
  int sw_set [int];
  bit [15:0] sw_must_m [int];
  bit [15:0] sw_may_m [int];
  bit [15:0] sw_must_x [int];
  bit [15:0] sw_may_x [int];
  bit sw_ended [int];
  bit sw_counted [int];

  bit [15:0] young_must = '0;
  longint young_cycle = 0;
  bit [15:0] acc_must = '0;
  bit [15:0] acc_may = '0;
  bit [15:0] level_must = '0;
  bit [15:0] level_may = '0;

  // expander state of each lane in the current swath
  bit [7:0] ex_region [4];
  int ex_left [4];
  bit ex_end [4];
  bit ex_broken [4];

  // figures
  longint lat_max = -1;
  longint lat_min = 1 << 30;
  longint beats_out = 0;
  longint swath_cycles = 0;
  longint pixels_checked = 0;
  bit strict_unmapped = 1'b0;

  function automatic void count_swath(int id);
    if (sw_counted.exists(id) || !sw_ended.exists(id))
      return;
    if (sw_mode[id] == MODE_EITHER)
      return;
    sw_counted[id] = 1'b1;
    young_must |= (sw_mode[id] == MODE_MAPPED) ? sw_must_m[id] : sw_must_x[id];
    young_cycle = core_cycle;
    if (sw_mode[id] == MODE_MAPPED) begin
      acc_must |= sw_must_m[id];
      acc_may |= sw_may_m[id];
      if (id == cur_swath || !in_swath) begin
        level_must |= sw_must_m[id];
        level_may |= sw_may_m[id];
      end
    end else begin
      acc_must |= sw_must_x[id];
      acc_may |= sw_may_x[id];
      if (id == cur_swath || !in_swath) begin
        level_must |= sw_must_x[id];
        level_may |= sw_may_x[id];
      end
    end
  endfunction

  function automatic void resolve_swath(int id, bit mapped);
    sw_mode[id] = mapped ? MODE_MAPPED : MODE_MISSED;
    if (id == swaths - 1)
      seq_waiting = !mapped;
    if (fill_state == FILL_EITHER && fill_set == sw_set[id])
      fill_state = mapped ? FILL_SWAPPED : FILL_PASSED;
    count_swath(id);
  endfunction

  // the block swapped between swaths: a new fill started, or READY was read
  function automatic void note_swap(string cause);
    if (swap_known || in_swath)
      return;
    if (fill_state != FILL_FULL) begin
      if (cause != "READY")
        fail($sformatf("%s with no full fill in the shadow banks", cause));
      return;
    end
    if (!(number_valid && fill_tag == next_number))
      fail($sformatf("%s: the fill of tag %0d was swapped in for swath %0d", cause, fill_tag, next_number));
    else if (!seq_waiting && fill_full_cycle >= last_end_cycle + 40)
      fail($sformatf("%s: a fill complete %0d cycles after the swath end was swapped in", cause,
                     fill_full_cycle - last_end_cycle));
    swap_known = 1'b1;
    swap_set = fill_set;
    fill_state = FILL_SWAPPED;
  endfunction

  function automatic void start_swath(longint cycle, bit nested);
    int id;
    int mode;
    id = swaths;
    swaths++;
    mode = MODE_MISSED;
    if (swap_known && !nested) begin
      mode = MODE_MAPPED;
    end else if (fill_state == FILL_FULL && number_valid && fill_tag == next_number && !nested) begin
      if (seq_waiting)
        mode = (cycle >= fill_full_cycle + 40 && (!swath_since_reset || cycle >= last_end_cycle + 40)) ?
               MODE_MAPPED : MODE_EITHER;
      else if (fill_full_cycle <= last_end_cycle + 8)
        mode = MODE_MAPPED;
      else if (fill_full_cycle >= last_end_cycle + 40)
        mode = MODE_MISSED;
      else
        mode = MODE_EITHER;
    end
    sw_mode[id] = mode;
    sw_set[id] = swap_known ? swap_set : fill_set;
    if (verbose)
      $display("swath %0d starts in cycle %0d: %s; fill of set %0d, tag %0d, state %0d, full in cycle %0d; next %0d, last end %0d",
               id, cycle, (mode == MODE_MAPPED) ? "mapped" : (mode == MODE_MISSED) ? "missed" : "either",
               fill_set, fill_tag, fill_state, fill_full_cycle, next_number, last_end_cycle);
    sw_must_m[id] = '0;
    sw_may_m[id] = '0;
    sw_must_x[id] = ALL_MISSED | (nested ? ALL_MARKER : 16'h0);
    // a lane without a map may also call its beats underrun or off the markers
    sw_may_x[id] = ALL_UNDERRUN | ALL_MARKER;
    if (mode == MODE_MAPPED && swap_known)
      swap_known = 1'b0;
    else if (mode == MODE_MAPPED)
      fill_state = FILL_SWAPPED;
    else if (mode == MODE_EITHER)
      fill_state = FILL_EITHER;
    else if ((fill_state == FILL_RUNNING || fill_state == FILL_FULL) && number_valid && fill_tag == next_number) begin
      fill_passed = 1'b1;
      if (fill_state == FILL_FULL)
        fill_state = FILL_PASSED;
    end
    swap_known = 1'b0;
    if (mode != MODE_MISSED)
      for (int lane = 0; lane < 4; lane++) begin
        dec_start(lane, sw_set[id], lane);
        ex_left[lane] = 0;
        ex_end[lane] = 1'b0;
        ex_broken[lane] = 1'b0;
        ex_region[lane] = '0;
      end
    if (number_valid)
      next_number = (next_number + 1) % 65536;
    swath_since_reset = 1'b1;
    seq_waiting = (mode == MODE_MISSED);
    in_swath = 1'b1;
    cur_swath = id;
    last_start_cycle = cycle;
    level_must = '0;
    level_may = '0;
  endfunction

  function automatic void end_swath(longint cycle);
    int id;
    id = cur_swath;
    in_swath = 1'b0;
    last_end_cycle = cycle;
    last_end_time = $realtime;
    if (sw_mode[id] != MODE_MISSED)
      for (int lane = 0; lane < 4; lane++) begin
        // the decoder reads ahead, so a code error a little past the swath may show
        for (int guard = 0; guard < 96 && rb_count[lane] < 96 && !dec_stopped[lane]; guard++)
          dec_line(lane);
        if (dec_stopped[lane])
          sw_may_m[id] |= 16'(1 << (4 * lane + 2));
      end
    sw_ended[id] = 1'b1;
    count_swath(id);
  endfunction

  // expected regions of one lane's beat in a mapped swath
  function automatic bit lane_beat(int lane, bit line_end, output logic [63:0] regions, output logic [191:0] thresholds);
    bit underrun;
    bit marker;
    bit end_at_seven;
    int id;
    id = cur_swath;
    regions = '0;
    thresholds = '0;
    if (ex_broken[lane]) begin
      sw_may_m[id] |= 16'(4'b0011 << (4 * lane));
      return 1'b0;
    end
    underrun = 1'b0;
    marker = 1'b0;
    end_at_seven = 1'b0;
    for (int pixel = 0; pixel < 8; pixel++) begin
      if (ex_left[lane] == 0) begin
        bit [31:0] run;
        bit last;
        if (!next_run(lane, run, last)) begin
          underrun = 1'b1;
          if (dec_stopped[lane])
            sw_must_m[id] |= 16'(1 << (4 * lane + 2));
          break;
        end
        ex_region[lane] = run[23:16];
        ex_left[lane] = int'(run[15:0]);
        ex_end[lane] = last;
      end
      regions[8 * pixel +: 8] = ex_region[lane];
      thresholds[24 * pixel +: 24] = map_thr[sw_set[id]][lane][ex_region[lane]][23:0];
      ex_left[lane]--;
      if (ex_left[lane] == 0 && ex_end[lane]) begin
        if (pixel == 7 && line_end)
          end_at_seven = 1'b1;
        else
          marker = 1'b1;
      end
    end
    if (!underrun && line_end && !end_at_seven)
      marker = 1'b1;
    if (underrun) begin
      sw_must_m[id] |= 16'(1 << (4 * lane));
      sw_may_m[id] |= 16'(1 << (4 * lane + 1));
    end else if (marker) begin
      sw_must_m[id] |= 16'(1 << (4 * lane + 1));
    end
    if (underrun || marker) begin
      ex_broken[lane] = 1'b1;
      regions = '0;
      thresholds = '0;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // a beat taken at the west pins
  function automatic void sample_pixels(longint cycle);
    beat_t beat;
    bit valid;
    bit line_end;
    bit swath_start;
    bit swath_end;
    if (in_swath || (pix_in_valid[0] && pix_in_swath_start[0]))
      swath_cycles++;
    valid = pix_in_valid[0];
    if (pix_in_valid != {4{valid}} || pix_in_line_start != {4{pix_in_line_start[0]}} ||
        pix_in_line_end != {4{pix_in_line_end[0]}} || pix_in_swath_start != {4{pix_in_swath_start[0]}} ||
        pix_in_swath_end != {4{pix_in_swath_end[0]}})
      fail("bench drove the taps out of step");
    if (!valid)
      return;
    line_end = pix_in_line_end[0];
    swath_start = pix_in_swath_start[0];
    swath_end = pix_in_swath_end[0];
    if (swath_start && in_swath) begin
      end_swath(cycle);
      start_swath(cycle, 1'b1);
    end else if (swath_start) begin
      start_swath(cycle, 1'b0);
    end
    beat.cycle = cycle;
    beat.pixel = pix_in_data;
    beat.marks = {pix_in_swath_end[0], pix_in_swath_start[0], line_end, pix_in_line_start[0]};
    beat.region = '0;
    beat.threshold = '0;
    beat.mapped = '0;
    if (!in_swath) begin
      beat.swath = -1;
      young_must |= ALL_MARKER;
      young_cycle = cycle;
      acc_must |= ALL_MARKER;
      level_must |= ALL_MARKER;
    end else begin
      beat.swath = cur_swath;
      if (sw_mode[cur_swath] != MODE_MISSED)
        for (int lane = 0; lane < 4; lane++) begin
          logic [63:0] regions;
          logic [191:0] thresholds;
          beat.mapped[lane] = lane_beat(lane, line_end, regions, thresholds);
          beat.region[64 * lane +: 64] = regions;
          beat.threshold[192 * lane +: 192] = thresholds;
        end
      if (swath_end)
        end_swath(cycle);
    end
    expq.push_back(beat);
  endfunction

  // east pins, sampled in the middle of the cycle
  logic [383:0] held_pixel;
  logic [255:0] held_region;
  logic [767:0] held_threshold;
  bit [3:0] held_seen = '0;
  longint beats_mapped = 0;

  // replay of a case: the beats are also held to the model's expectation
  string case_name = "";
  int case_swath = 0;
  int case_first = 0;
  int case_pos = 0;
  int case_set_id = 0;
  int swaths_at_case = 0;

  function automatic void check_outputs();
    check_cut_beat();
    if (!rst_n || core_up < 2) begin
      if (pix_out_valid !== 4'h0)
        fail($sformatf("pix_out_valid is not 0 in core reset (rst_n %b, %0d edges since it rose)", rst_n, core_up));
      if (fetch_req_valid !== 1'b0 || fetch_rsp_ready !== 1'b0)
        fail("fetch_req_valid or fetch_rsp_ready is not 0 in core reset");
    end
    if ($isunknown(pix_out_valid)) begin
      fail("pix_out_valid is unknown");
      return;
    end
    if (pix_out_valid == 4'h0) begin
      if (pix_out_line_start !== 4'h0 || pix_out_line_end !== 4'h0 || pix_out_swath_start !== 4'h0 ||
          pix_out_swath_end !== 4'h0)
        fail("an output marker is 1 without valid");
      for (int lane = 0; lane < 4; lane++)
        if (held_seen[lane] && (pix_out_pixel[96 * lane +: 96] !== held_pixel[96 * lane +: 96] ||
            pix_out_region[64 * lane +: 64] !== held_region[64 * lane +: 64] ||
            pix_out_threshold[192 * lane +: 192] !== held_threshold[192 * lane +: 192]))
          fail($sformatf("tap %0d data outputs changed without valid", lane));
      if (expq.size() > 0 && expq[0].cycle + LATENCY <= core_cycle) begin
        fail($sformatf("beat of cycle %0d did not leave after %0d cycles", expq[0].cycle, LATENCY));
        void'(expq.pop_front());
      end
      return;
    end
    if (pix_out_valid != 4'hF)
      fail($sformatf("taps leave out of step: pix_out_valid = %b", pix_out_valid));
    if (expq.size() == 0) begin
      fail("an output beat without an input beat");
      return;
    end
    begin
      beat_t beat;
      longint latency;
      bit [3:0] looks_mapped;
      bit [3:0] looks_unmapped;
      bit [3:0] mapped;
      beat = expq.pop_front();
      latency = core_cycle - beat.cycle;
      if (latency > lat_max)
        lat_max = latency;
      if (latency < lat_min)
        lat_min = latency;
      beats_out++;
      if (latency != LATENCY)
        fail($sformatf("latency %0d cycles for the beat of cycle %0d", latency, beat.cycle));
      if (pix_out_pixel !== beat.pixel)
        fail($sformatf("pixels of the beat of cycle %0d differ", beat.cycle));
      if ({pix_out_swath_end[0], pix_out_swath_start[0], pix_out_line_end[0], pix_out_line_start[0]} !== beat.marks ||
          pix_out_line_start !== {4{beat.marks[0]}} || pix_out_line_end !== {4{beat.marks[1]}} ||
          pix_out_swath_start !== {4{beat.marks[2]}} || pix_out_swath_end !== {4{beat.marks[3]}})
        fail($sformatf("markers of the beat of cycle %0d differ", beat.cycle));
      for (int lane = 0; lane < 4; lane++) begin
        looks_mapped[lane] = beat.mapped[lane] && pix_out_region[64 * lane +: 64] === beat.region[64 * lane +: 64] &&
                             pix_out_threshold[192 * lane +: 192] === beat.threshold[192 * lane +: 192];
        looks_unmapped[lane] = pix_out_region[64 * lane +: 64] === 64'h0 && pix_out_threshold[192 * lane +: 192] === 192'h0;
      end
      mapped = '0;
      if (beat.swath >= 0) begin
        if (sw_mode[beat.swath] == MODE_EITHER) begin
          if (looks_mapped == 4'hF) begin
            resolve_swath(beat.swath, 1'b1);
          end else if (looks_unmapped == 4'hF) begin
            resolve_swath(beat.swath, 1'b0);
          end else begin
            fail($sformatf("lanes disagree on the swap of the swath starting in cycle %0d", beat.cycle));
            resolve_swath(beat.swath, 1'b0);
          end
        end
        if (sw_mode[beat.swath] == MODE_MAPPED)
          mapped = beat.mapped;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (mapped[lane]) begin
          if (!looks_mapped[lane])
            fail($sformatf("tap %0d: regions or thresholds of the beat of cycle %0d differ (got %h / %h, want %h / %h)",
                           lane, beat.cycle, pix_out_region[64 * lane +: 64], pix_out_threshold[192 * lane +: 192],
                           beat.region[64 * lane +: 64], beat.threshold[192 * lane +: 192]));
        end else if (!looks_unmapped[lane]) begin
          fail($sformatf("tap %0d: the beat of cycle %0d should be unmapped (got %h / %h)",
                         lane, beat.cycle, pix_out_region[64 * lane +: 64], pix_out_threshold[192 * lane +: 192]));
        end
      end
      if (case_name != "" && beat.swath >= 0)
        case_compare();
      if (mapped == 4'hF)
        beats_mapped++;
      pixels_checked += 8 * $countones(mapped);
      held_pixel = pix_out_pixel;
      held_region = pix_out_region;
      held_threshold = pix_out_threshold;
      held_seen = 4'hF;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Frame-memory controller
  // ---------------------------------------------------------------------

  bit mem_active = 1'b0;
  int mem_owner = 0;
  int mem_beats = 0;
  int mem_next = 0;
  int mem_delay = 0;
  bit mem_up = 1'b0;
  int mem_taken = 0;
  int mem_ready_pct = 100;
  int mem_valid_pct = 100;
  int mem_latency_max = 0;
  bit mem_hold_last = 1'b0;
  longint mem_release_cycle = 0;
  int mem_bad_last = -1;
  bit mem_bad_last_armed = 1'b0;
  int mem_stall = 0;
  bit mem_stray = 1'b0;
  int mem_stray_wait = 0;
  bit mem_stray_up = 1'b0;
  int mem_stray_taken = 0;
  int mem_bad_last_taken = 0;
  int mem_beat_event = -1;
  bit mem_beat_event_hit = 1'b0;
  bit req_seen = 1'b0;
  logic [31:0] req_addr_seen;
  logic [7:0] req_len_seen;

  function automatic void mem_clear();
    mem_active = 1'b0;
    mem_up = 1'b0;
    mem_stray_up = 1'b0;
    req_seen = 1'b0;
  endfunction

  function automatic bit [63:0] mem_word_pair(int owner, int beat);
    int set;
    int lane;
    int bank;
    set = owner / 8;
    lane = (owner / 2) % 4;
    bank = owner % 2;
    if (bank == 0)
      return {map_code[set][lane][2 * beat + 1], map_code[set][lane][2 * beat]};
    return {map_thr[set][lane][2 * beat + 1], map_thr[set][lane][2 * beat]};
  endfunction

  function automatic void fill_request(int owner);
    int set;
    int slot;
    set = owner / 8;
    slot = owner % 8;
    if (fill_state == FILL_RUNNING && fill_requests < 8) begin
      if (set != fill_set)
        fail($sformatf("fill of set %0d requests a base of set %0d: mixed configuration", fill_set, set));
      else if (fill_mask[slot])
        fail($sformatf("fill requests lane %0d bank %0d twice", slot / 2, slot % 2));
    end else if (fill_state == FILL_RUNNING && fill_requests >= 8) begin
      fail("a new fill starts while the shadow banks are not free");
    end else begin
      if (fill_state == FILL_FULL)
        note_swap("a new fill");
      if (!fill_allowed[set])
        fail($sformatf("a fill of set %0d starts; it was not committed now", set));
      fill_state = FILL_RUNNING;
      fill_set = set;
      fill_tag = set_tag[set];
      fill_passed = 1'b0;
      fill_mask = '0;
      fill_requests = 0;
      fills_started++;
      last_fill_set = set;
      if (!number_valid) begin
        number_valid = 1'b1;
        next_number = fill_tag;
      end
    end
    fill_mask[slot] = 1'b1;
    fill_requests++;
  endfunction

  function automatic void fill_beat_done(bit last_of_request);
    if (last_of_request && fill_requests == 8 && fill_state == FILL_RUNNING) begin
      fills_completed++;
      fill_full_cycle = core_cycle;
      fill_full_time = $realtime;
      fill_state = fill_passed ? FILL_PASSED : FILL_FULL;
    end
  endfunction

  // transfers seen at the rising edge
  function automatic void sample_fetch();
    if (req_seen && !(fetch_req_valid === 1'b1 && fetch_req_addr === req_addr_seen && fetch_req_len === req_len_seen))
      fail("fetch request changed before it was taken");
    req_seen = 1'b0;
    if (fetch_req_valid === 1'b1 && fetch_req_ready) begin
      longint key;
      bit [31:0] address;
      address = fetch_req_addr;
      if (mem_active)
        fail("a second fetch request while one is outstanding");
      if (address[2:0] != 3'b0)
        fail($sformatf("fetch address %h is not a multiple of 8", address));
      key = longint'(address >> 3);
      if (!base_owner.exists(key)) begin
        fail($sformatf("fetch address %h is no base of a committed set", address));
        mem_owner = 0;
      end else begin
        mem_owner = base_owner[key];
        if (int'(fetch_req_len) != ((mem_owner % 2 == 0) ? 255 : 127))
          fail($sformatf("fetch length %0d for bank %0d", fetch_req_len, mem_owner % 2));
        fill_request(mem_owner);
      end
      mem_active = 1'b1;
      mem_beats = int'(fetch_req_len) + 1;
      mem_next = 0;
      mem_taken = 0;
      mem_delay = (mem_latency_max > 0) ? rnd_range(0, mem_latency_max) : 0;
      if (mem_bad_last_armed) begin
        mem_bad_last = rnd_range(0, mem_beats - 1);
        mem_bad_last_armed = 1'b0;
      end
    end else if (fetch_req_valid === 1'b1) begin
      req_seen = 1'b1;
      req_addr_seen = fetch_req_addr;
      req_len_seen = fetch_req_len;
    end
    if (fetch_rsp_valid && fetch_rsp_ready === 1'b1) begin
      if (mem_stray_up) begin
        mem_stray_up = 1'b0;
        mem_stray = 1'b0;
        mem_stray_taken++;
      end else if (mem_up) begin
        mem_up = 1'b0;
        if (mem_taken == mem_bad_last) begin
          mem_bad_last_taken++;
          mem_bad_last = -1;
        end
        if (mem_taken == mem_beat_event && mem_beats == 256)
          mem_beat_event_hit = 1'b1;
        mem_taken++;
        if (mem_taken == mem_beats) begin
          mem_active = 1'b0;
          fill_beat_done(1'b1);
        end
      end
    end
    if (fetch_rsp_ready === 1'bx)
      fail("fetch_rsp_ready is unknown");
  endfunction

  // controller outputs, driven in the middle of the cycle
  function automatic void drive_fetch();
    if (!rst_n) begin
      mem_clear();
      fetch_req_ready = 1'b0;
      fetch_rsp_valid = 1'b0;
      return;
    end
    fetch_req_ready = !mem_stray && mem_stall == 0 && (rnd_range(0, 99) < mem_ready_pct);
    if (mem_stall > 0)
      mem_stall--;
    if (mem_up)
      return;
    if (mem_stray_up) begin
      mem_stray_wait++;
      if (mem_stray_wait >= 64) begin
        mem_stray_up = 1'b0;
        mem_stray = 1'b0;
        fetch_rsp_valid = 1'b0;
        $display("note: the port did not take a response beat without request in 64 cycles");
      end
      return;
    end
    fetch_rsp_valid = 1'b0;
    if (mem_active && mem_next < mem_beats) begin
      bit last_of_fill;
      last_of_fill = (fill_requests == 8) && (mem_next == mem_beats - 1);
      if (mem_delay > 0) begin
        mem_delay--;
      end else if (!(mem_hold_last && last_of_fill && core_cycle < mem_release_cycle) && mem_stall == 0 &&
                   (rnd_range(0, 99) < mem_valid_pct || (last_of_fill && mem_hold_last))) begin
        fetch_rsp_valid = 1'b1;
        fetch_rsp_data = mem_word_pair(mem_owner, mem_next);
        fetch_rsp_last = (mem_next == mem_beats - 1);
        if (mem_next == mem_bad_last)
          fetch_rsp_last = !fetch_rsp_last;
        mem_next++;
        mem_up = 1'b1;
      end else begin
        fetch_rsp_data = {rnd(), rnd()};
        fetch_rsp_last = rnd_range(0, 1);
      end
    end else if (mem_stray && !mem_active) begin
      mem_stray_wait = 0;
      fetch_rsp_valid = 1'b1;
      fetch_rsp_data = {rnd(), rnd()};
      fetch_rsp_last = rnd_range(0, 1);
      mem_stray_up = 1'b1;
    end else begin
      fetch_rsp_data = {rnd(), rnd()};
      fetch_rsp_last = rnd_range(0, 1);
    end
  endfunction

  // A core reset clears pix_out_valid at once. A beat that was due on the pins
  // then is the last valid beat, and the data outputs must keep it. We note the
  // beat here and compare it at the next mid-cycle sample, because the design's
  // registers have not reacted to the reset yet in this time step.
  bit cut_pending = 1'b0;
  longint cut_cycle = 0;
  logic [383:0] cut_pixel;

  function automatic void note_cut_beat();
    if (!(core_up >= 3 && expq.size() > 0 && expq[0].cycle + LATENCY == core_cycle))
      return;
    cut_pending = 1'b1;
    cut_cycle = expq[0].cycle;
    cut_pixel = expq[0].pixel;
  endfunction

  function automatic void check_cut_beat();
    if (!cut_pending)
      return;
    cut_pending = 1'b0;
    if (pix_out_pixel !== cut_pixel)
      fail($sformatf("pixels of the beat of cycle %0d, cut by the core reset, differ", cut_cycle));
    held_pixel = pix_out_pixel;
    held_region = pix_out_region;
    held_threshold = pix_out_threshold;
    held_seen = 4'hF;
  endfunction

  always @(negedge rst_n) begin
    note_cut_beat();
    mem_clear();
    fetch_req_ready = 1'b0;
    fetch_rsp_valid = 1'b0;
    expq.delete();
    // the core forgets its configuration, swath and fill state
    fill_state = FILL_NONE;
    fill_passed = 1'b0;
    number_valid = 1'b0;
    swap_known = 1'b0;
    swath_since_reset = 1'b0;
    seq_waiting = 1'b1;
    in_swath = 1'b0;
    level_must = '0;
    level_may = '0;
  end

  // ---------------------------------------------------------------------
  // Clocked monitors
  // ---------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      if (core_up < 1000000)
        core_up++;
    end else begin
      core_up = 0;
    end
    if (rst_n && core_up >= 3) begin
      sample_pixels(core_cycle);
      sample_fetch();
    end
    core_cycle++;
  end

  always @(negedge clk) begin
    check_outputs();
    drive_fetch();
  end

  // ---------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------

  bit ring_due = 1'b0;
  bit ring_any = 1'b0;
  bit [7:0] ring_want_data = '0;
  bit ring_want_frame = 1'b0;
  int ring_pos = 4;
  bit [7:0] ring_header = '0;
  bit [7:0] ring_address = '0;
  bit ring_busy = 1'b0;

  function automatic void sample_ring();
    bit node_frame;
    ring_due = 1'b1;
    ring_any = 1'b0;
    if (!(ring_rst_n && ring_up >= 3)) begin
      ring_want_frame = 1'b0;
      ring_want_data = '0;
      ring_pos = 4;
      return;
    end
    ring_want_frame = ring_in_frame;
    ring_want_data = ring_in_data;
    if (ring_in_frame)
      ring_pos = 0;
    else if (ring_pos < 4)
      ring_pos++;
    if (ring_pos == 0)
      ring_header = ring_in_data;
    if (ring_pos == 1)
      ring_address = ring_in_data;
    node_frame = ring_header[5:0] == 6'(NODE) && (ring_header[7:6] == 2'd1 || ring_header[7:6] == 2'd2);
    if (ring_pos == 2 && node_frame && ring_header[7:6] == 2'd2)
      ring_any = 1'b1;
    if (ring_pos == 3 && node_frame)
      ring_want_data = ring_in_data | 8'h01 | ((ring_address > LAST_REG) ? 8'h02 : 8'h00);
  endfunction

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if (ring_up < 1000000)
        ring_up++;
    end else begin
      ring_up = 0;
    end
    sample_ring();
    ring_cycle++;
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h0)
        fail("ring outputs are not 0 in ring reset");
    end else if (ring_due) begin
      if (ring_out_frame !== ring_want_frame)
        fail($sformatf("ring_out_frame is %b, want %b", ring_out_frame, ring_want_frame));
      if (!ring_any && ring_out_data !== ring_want_data)
        fail($sformatf("ring_out_data is %h, want %h", ring_out_data, ring_want_data));
      if (ring_any && $isunknown(ring_out_data))
        fail("ring read data is unknown");
    end
    // idle bytes between frames pass unchanged
    if (!ring_busy) begin
      ring_in_frame = 1'b0;
      ring_in_data = 8'(rnd());
    end
  end

  bit [7:0] stage [34];
  realtime ring_read_time = 0;

  // frames are given as {byte0, byte1, byte2, byte3} and leave back to back
  task automatic ring_frames(input bit [31:0] frames [$], output bit [15:0] replies [$]);
    int total;
    bit [7:0] outs [$];
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1'b1;
    total = 4 * frames.size();
    replies.delete();
    for (int i = 0; i <= total; i++) begin
      @(negedge ring_clk);
      if (i > 0)
        outs.push_back(ring_out_data);
      if (i < total) begin
        bit [31:0] frame;
        frame = frames[i / 4];
        ring_in_frame = (i % 4 == 0);
        ring_in_data = frame[31 - 8 * (i % 4) -: 8];
        if (i % 4 == 2)
          ring_read_time = $realtime + ring_half_ns;
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'(rnd());
      end
    end
    for (int f = 0; f < frames.size(); f++)
      replies.push_back({outs[4 * f + 2], outs[4 * f + 3]});
    ring_busy = 1'b0;
  endtask

  function automatic bit [31:0] read_frame(bit [7:0] address);
    return {2'd2, 6'(NODE), address, 8'h00, 8'h00};
  endfunction

  function automatic bit [31:0] write_frame(bit [7:0] address, bit [7:0] data);
    return {2'd1, 6'(NODE), address, data, 8'h00};
  endfunction

  function automatic bit [7:0] want_reply(bit [7:0] address);
    return (address > LAST_REG) ? 8'h03 : 8'h01;
  endfunction

  task automatic ring_read(input bit [7:0] address, output bit [7:0] data);
    bit [31:0] frames [$];
    bit [15:0] replies [$];
    frames.push_back(read_frame(address));
    ring_frames(frames, replies);
    data = replies[0][15:8];
    if (replies[0][7:0] !== want_reply(address))
      fail($sformatf("read of %h answers %h", address, replies[0][7:0]));
  endtask

  task automatic ring_write(input bit [7:0] address, input bit [7:0] data);
    bit [31:0] frames [$];
    bit [15:0] replies [$];
    frames.push_back(write_frame(address, data));
    ring_frames(frames, replies);
    if (replies[0][7:0] !== want_reply(address))
      fail($sformatf("write of %h answers %h", address, replies[0][7:0]));
    if (address < 8'h22)
      stage[address] = data;
  endtask

  task automatic expect_read(input bit [7:0] address, input bit [7:0] want, input bit [7:0] mask, input string what);
    bit [7:0] data;
    ring_read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s: register %h reads %h, want %h (mask %h)", what, address, data, want, mask));
  endtask

  task automatic read_status(output bit [7:0] status);
    ring_read(REG_STATUS, status);
  endtask

  // staging writes of a set's bases and tag, only for bytes that change
  task automatic host_configure(int set, int tag, bit all_bytes);
    bit [31:0] frames [$];
    bit [15:0] replies [$];
    for (int lane = 0; lane < 4; lane++)
      for (int bank = 0; bank < 2; bank++)
        for (int i = 0; i < 4; i++) begin
          bit [7:0] address;
          bit [7:0] value;
          address = 8'(8 * lane + 4 * bank + i);
          value = set_base[set][lane][bank][8 * i +: 8];
          if (all_bytes || stage[address] != value) begin
            frames.push_back(write_frame(address, value));
            stage[address] = value;
          end
        end
    for (int i = 0; i < 2; i++) begin
      bit [7:0] value;
      value = 8'(tag >> (8 * i));
      if (all_bytes || stage[REG_SWATH_TAG + i] != value) begin
        frames.push_back(write_frame(8'(REG_SWATH_TAG + i), value));
        stage[REG_SWATH_TAG + i] = value;
      end
    end
    if (frames.size() > 0)
      ring_frames(frames, replies);
    foreach (replies[i])
      if (replies[i][7:0] !== 8'h01)
        fail("staging write not answered as taken");
  endtask

  task automatic host_commit(int set, int tag);
    host_configure(set, tag, 1'b0);
    set_tag[set] = tag;
    fill_allowed[set] = 1'b1;
    ring_write(REG_COMMIT, 8'(rnd()));
  endtask

  // polls READY; it must reach the ring within 40 core and 5 ring cycles of the fill's last beat
  task automatic wait_ready(int limit_us);
    bit [7:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_status(status);
      if (status[0]) begin
        // READY stands for a swap, so the next swath is mapped
        note_swap("READY");
        break;
      end
      // after a swath start the 32-cycle window decides, and READY may never come
      if (seq_waiting && !in_swath && (fill_state == FILL_FULL || fill_state == FILL_SWAPPED) && fills_completed > 0 &&
          ring_read_time > ((swath_since_reset && last_end_time > fill_full_time) ? last_end_time : fill_full_time) +
                           40.0 * period_ns + 5.0 * ring_period_ns) begin
        fail($sformatf("READY is 0 at %0.1f ns, %0.1f ns after the fill's last beat", ring_read_time,
                       ring_read_time - fill_full_time));
        break;
      end
      if ($realtime - start > limit_us * 1000.0) begin
        fail("READY never came");
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------

  function automatic void drive_pins(bit valid, bit line_start, bit line_end, bit swath_start, bit swath_end);
    pix_in_valid = {4{valid}};
    for (int word = 0; word < 12; word++)
      pix_in_data[32 * word +: 32] = rnd();
    if (valid) begin
      pix_in_line_start = {4{line_start}};
      pix_in_line_end = {4{line_end}};
      pix_in_swath_start = {4{swath_start}};
      pix_in_swath_end = {4{swath_end}};
    end else begin
      // markers without valid count for nothing
      bit [3:0] noise;
      noise = 4'(rnd());
      pix_in_line_start = {4{noise[0]}};
      pix_in_line_end = {4{noise[1]}};
      pix_in_swath_start = {4{noise[2]}};
      pix_in_swath_end = {4{noise[3]}};
    end
  endfunction

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      drive_pins(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    end
  endtask

  int gap_pct = 0;
  bit frontend_stop = 1'b0;

  task automatic send_line(int beats, bit first, bit last);
    for (int beat = 0; beat < beats && !frontend_stop; beat++) begin
      if (gap_pct > 0 && beat > 0)
        while (rnd_range(0, 99) < gap_pct)
          idle(1);
      @(negedge clk);
      drive_pins(1'b1, beat == 0, beat == beats - 1, first && beat == 0, last && beat == beats - 1);
    end
  endtask

  // a swath of whole lines of the set's plan, at least the given beats long
  task automatic send_swath(int set, int min_beats);
    int sent;
    int beats;
    int next;
    dec_start(4, set, 0);
    sent = 0;
    beats = plan_line();
    while (beats > 0 && !frontend_stop) begin
      sent += beats;
      next = (sent >= min_beats) ? -1 : plan_line();
      send_line(beats, sent == beats, next <= 0);
      beats = next;
    end
    idle(1);
  endtask

  // a swath of lines of the given length, whatever the map says
  task automatic send_plain_swath(int lines, int beats);
    for (int line = 0; line < lines; line++)
      send_line(beats, line == 0, line == lines - 1);
    idle(1);
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  // pulls a reset low for the given time; the pin rises in the middle of its clock's low phase
  task automatic core_reset(realtime low_ns);
    rst_n = 1'b0;
    #(low_ns);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(realtime low_ns);
    ring_rst_n = 1'b0;
    #(low_ns);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int i = 0; i < 34; i++)
      stage[i] = '0;
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------
  // Flag checks over the ring
  // ---------------------------------------------------------------------

  task automatic check_lane_flags(string what);
    bit [7:0] err0;
    bit [7:0] err1;
    bit [15:0] seen;
    bit [15:0] running;
    bit [15:0] must;
    // a flag from the last 60 cycles may not have crossed to the ring yet
    must = (core_cycle - young_cycle < 60) ? (acc_must & ~young_must) : acc_must;
    ring_read(REG_LANE_ERR0, err0);
    ring_read(REG_LANE_ERR1, err1);
    seen = {err1, err0};
    running = '0;
    if (in_swath)
      running = sw_must_m[cur_swath] | sw_may_m[cur_swath] | sw_must_x[cur_swath] | sw_may_x[cur_swath];
    if ((seen & must) != must || (seen & ~(acc_must | acc_may | running)) != 16'h0)
      fail($sformatf("%s: lane flags %h, want %h with %h allowed", what, seen, must, (acc_must & ~must) | acc_may | running));
  endtask

  // clears every lane flag; flags whose level is still high stay set
  task automatic clear_lane_flags();
    bit [31:0] frames [$];
    bit [15:0] replies [$];
    frames.push_back(write_frame(REG_LANE_ERR0, 8'hFF));
    frames.push_back(write_frame(REG_LANE_ERR1, 8'hFF));
    ring_frames(frames, replies);
    acc_must = in_swath ? 16'h0 : level_must;
    acc_may = in_swath ? 16'h0 : level_may;
  endtask

  task automatic expect_flags(bit [7:0] want, bit [7:0] mask, string what);
    expect_read(REG_FLAGS, want, mask, what);
  endtask

  // ---------------------------------------------------------------------
  // Common sequences
  // ---------------------------------------------------------------------

  task automatic start_clean(realtime low_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(low_ns);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    for (int i = 0; i < 34; i++)
      stage[i] = '0;
    wait_core_cycles(4);
  endtask

  // commit a set after a core reset and wait for READY
  task automatic bring_up(int set, int tag);
    host_commit(set, tag);
    wait_ready(60);
  endtask

  task automatic drain();
    wait_core_cycles(LATENCY + 4);
    while (expq.size() != 0)
      @(negedge clk);
    wait_core_cycles(40);
  endtask

  `include "cae_top_tb_tests.svh"

  // ---------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.47;
    rng = rng ^ (32'(seed) * 32'h9E37_79B9);
    if (rng == 0)
      rng = 1;
    for (int i = 0; i < 34; i++)
      stage[i] = '0;
    for (int set = 0; set < NSETS; set++) begin
      set_tag[set] = 0;
      for (int lane = 0; lane < 4; lane++)
        for (int bank = 0; bank < 2; bank++)
          set_base[set][lane][bank] = '0;
    end
    for (int unit = 0; unit < 5; unit++)
      dec_start(unit, 0, 0);
    for (int lane = 0; lane < 4; lane++) begin
      ex_left[lane] = 0;
      ex_broken[lane] = 1'b0;
      ex_end[lane] = 1'b0;
      ex_region[lane] = '0;
    end
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_half_ns) ring_clk = ~ring_clk;
      end
      begin
        #(2.0e6);
        fail("watchdog: the run took more than 2 ms of simulated time");
        finish_run();
      end
    join_none
    run_test(test_name);
    finish_run();
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (beats_out > 0) begin
      $display("FIGURE latency_cycles %0d", lat_max);
      $display("FIGURE latency_spread_cycles %0d", lat_max - lat_min);
    end else begin
      fail("no beat left the block");
    end
    if (expq.size() != 0)
      fail($sformatf("%0d beats never left the block", expq.size()));
    $display("beats %0d, mapped %0d, swaths %0d, fills %0d", beats_out, beats_mapped, swaths, fills_completed);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

endmodule

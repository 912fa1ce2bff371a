--- a/tb/cae_top_tb.sv
+++ b/tb/cae_top_tb.sv
@@ -7,6 +7,14 @@
   localparam int NSETS = 16;
   localparam int LATENCY = 6;
   localparam int RUNBUF = 256;
+  localparam int CODE_WORDS = 1024;
+  localparam int HALF_WORDS = 512;
+  localparam int FILL_REQUESTS = 12;
+
+  // request kinds of a fill, three for each lane
+  localparam int KIND_LOWER = 0;
+  localparam int KIND_UPPER = 1;
+  localparam int KIND_THRESHOLD = 2;
 
   localparam bit [7:0] REG_SWATH_TAG = 8'h20;
   localparam bit [7:0] REG_COMMIT = 8'h22;
@@ -41,6 +49,8 @@
   localparam int STYLE_RANDOM = 1;
   localparam int STYLE_FULL = 2;
   localparam int STYLE_WRAP = 3;
+  localparam int STYLE_LONG = 4;
+  localparam int STYLE_LONG_RANDOM = 5;
 
   // run settings
   string test_name = "workload";
@@ -154,6 +164,8 @@
 
   // edge counts and reset tracking
   int core_up = 0;
+  // the first cycle after the last core reset ended
+  longint core_first_cycle = -1;
   longint ring_cycle = 0;
   int ring_up = 0;
   realtime ring_half_ns = 12.5;
@@ -162,10 +174,13 @@
   // Care-area maps
   // ---------------------------------------------------------------------
 
-  bit [31:0] map_code [NSETS][4][512];
+  bit [31:0] map_code [NSETS][4][CODE_WORDS];
   bit [31:0] map_thr [NSETS][4][256];
   bit [31:0] set_base [NSETS][4][2];
+  longint set_key [NSETS][FILL_REQUESTS];
+  bit [NSETS-1:0] set_drawn = '0;
   int set_tag [NSETS];
+  // beat address of each request's start, to set * 12 + lane * 3 + kind
   int base_owner [longint];
 
   int gen_set_id = 0;
@@ -198,29 +213,61 @@
     return code;
   endfunction
 
-  // bases differ in every byte from set to set, so a mixed configuration shows
+  // Request start addresses, in beats, of a set's fill: the run-map base for words 0 to 511,
+  // the base plus 2,048 bytes for words 512 to 1,023, and the threshold-table base.
+  function automatic longint request_key(int set, int lane, int kind);
+    bit [31:0] base;
+    base = set_base[set][lane][(kind == KIND_THRESHOLD) ? 1 : 0];
+    base[2:0] = 3'b0;
+    if (kind == KIND_UPPER)
+      base = base + 32'd2048;
+    return longint'(base >> 3);
+  endfunction
+
+  // Each byte of a base differs from the same byte of every other set's, so a mixed configuration
+  // shows. Half the run-map bases have bits 11 and up set, so that the upper request's carry runs
+  // into the bytes above.
   function automatic void assign_bases(int set);
-    for (int lane = 0; lane < 4; lane++)
-      for (int bank = 0; bank < 2; bank++) begin
-        bit [31:0] base;
-        int slot;
-        slot = lane * 2 + bank;
-        base[31:24] = 8'(8'h21 + set * 8'h35);
-        base[23:16] = 8'(8'h5C + set * 8'h4B);
-        base[15:8] = 8'(8'h13 + slot * 8'h1E + set * 8'h01);
-        base[7:3] = 5'(rnd());
-        base[2:0] = 3'(rnd());
-        base[15:13] = 3'(slot);
-        base[12:11] = 2'(set);
-        set_base[set][lane][bank] = base;
-      end
-    for (int lane = 0; lane < 4; lane++)
-      for (int bank = 0; bank < 2; bank++) begin
-        longint key;
-        key = longint'(set_base[set][lane][bank] >> 3);
-        // a code bank spans 256 beats and a threshold bank 128
-        base_owner[key] = set * 8 + lane * 2 + bank;
+    bit clash;
+    for (int tries = 0; tries < 1000; tries++) begin
+      for (int lane = 0; lane < 4; lane++)
+        for (int bank = 0; bank < 2; bank++) begin
+          bit [31:0] base;
+          int ones;
+          base = rnd();
+          base[31:24] = 8'(8'h21 + set * 8'h35);
+          base[23] = 1'b0;
+          if (bank == 0 && rnd_range(0, 1) == 1) begin
+            ones = rnd_range(1, 12);
+            for (int bit_index = 11; bit_index < 11 + ones; bit_index++)
+              base[bit_index] = 1'b1;
+          end
+          set_base[set][lane][bank] = base;
+        end
+      clash = 1'b0;
+      for (int other = 0; other < NSETS; other++)
+        if (other != set && set_drawn[other])
+          for (int lane = 0; lane < 4; lane++)
+            for (int bank = 0; bank < 2; bank++)
+              for (int i = 0; i < 4; i++)
+                if (set_base[set][lane][bank][8 * i +: 8] == set_base[other][lane][bank][8 * i +: 8])
+                  clash = 1'b1;
+      for (int request = 0; request < FILL_REQUESTS; request++) begin
+        set_key[set][request] = request_key(set, request / 3, request % 3);
+        if (base_owner.exists(set_key[set][request]))
+          clash = 1'b1;
+        for (int other = 0; other < request; other++)
+          if (set_key[set][other] == set_key[set][request])
+            clash = 1'b1;
       end
+      if (!clash)
+        break;
+    end
+    if (clash)
+      fail($sformatf("no free bases for set %0d", set));
+    set_drawn[set] = 1'b1;
+    for (int request = 0; request < FILL_REQUESTS; request++)
+      base_owner[set_key[set][request]] = set * FILL_REQUESTS + request;
   endfunction
 
   function automatic void gen_begin(int set, bit illegal_filler);
@@ -228,7 +275,7 @@
     gen_wp = 0;
     gen_run_index = 0;
     for (int lane = 0; lane < 4; lane++) begin
-      for (int address = 0; address < 512; address++)
+      for (int address = 0; address < CODE_WORDS; address++)
         if (illegal_filler)
           map_code[set][lane][address] = {2'b11, 30'(rnd())};
         else
@@ -242,17 +289,15 @@
       end
     end
     // forget the set's old bases before new ones are drawn
-    for (int lane = 0; lane < 4; lane++)
-      for (int bank = 0; bank < 2; bank++)
-        if (base_owner.exists(longint'(set_base[set][lane][bank] >> 3)) &&
-            base_owner[longint'(set_base[set][lane][bank] >> 3)] == set * 8 + lane * 2 + bank)
-          base_owner.delete(longint'(set_base[set][lane][bank] >> 3));
+    for (int request = 0; request < FILL_REQUESTS; request++)
+      if (base_owner.exists(set_key[set][request]) && base_owner[set_key[set][request]] == set * FILL_REQUESTS + request)
+        base_owner.delete(set_key[set][request]);
     assign_bases(set);
   endfunction
 
   function automatic void gen_word(bit [31:0] code);
     for (int lane = 0; lane < 4; lane++)
-      map_code[gen_set_id][lane][gen_wp % 512] = code;
+      map_code[gen_set_id][lane][gen_wp % CODE_WORDS] = code;
     gen_wp++;
   endfunction
 
@@ -277,7 +322,7 @@
           region = (gen_run_index + r + lane * 17) % 256;
         else
           region = rnd_range(0, 255);
-        map_code[gen_set_id][lane][(gen_wp + r) % 512] = run_code(region, 16 + extra);
+        map_code[gen_set_id][lane][(gen_wp + r) % CODE_WORDS] = run_code(region, 16 + extra);
       end
     end
     gen_wp += runs;
@@ -294,31 +339,60 @@
       gen_word(repeat_code(repeat2, die_end));
   endfunction
 
-  // a die of minimum lines: four runs of 16 pixels each, repeated, rewound at its end
+  // a group of minimum lines: four runs of 16 pixels each, repeated
+  function automatic void gen_worst_group(bit die_end);
+    int repeat1;
+    repeat1 = (rnd_range(0, 2) == 0) ? -1 : rnd_range(0, 3);
+    gen_group(8, 4, repeat1, -1, die_end);
+  endfunction
+
+  function automatic void gen_random_group(bit die_end);
+    int beats;
+    int runs;
+    int repeat1;
+    int repeat2;
+    case (rnd_range(0, 5))
+      0: beats = rnd_range(30, 120);
+      1, 2: beats = 8;
+      default: beats = rnd_range(8, 24);
+    endcase
+    runs = rnd_range(1, 4);
+    repeat1 = (rnd_range(0, 1) == 0) ? -1 : rnd_range(0, 4);
+    repeat2 = (repeat1 >= 0 && rnd_range(0, 3) == 0) ? rnd_range(0, 2) : -1;
+    gen_group(beats, runs, repeat1, repeat2, die_end);
+  endfunction
+
+  // a die of minimum lines, rewound at its end
   function automatic void gen_worst_die(int groups);
-    for (int g = 0; g < groups; g++) begin
-      int repeat1;
-      repeat1 = (rnd_range(0, 2) == 0) ? -1 : rnd_range(0, 3);
-      gen_group(8, 4, repeat1, -1, g == groups - 1);
-    end
+    for (int g = 0; g < groups; g++)
+      gen_worst_group(g == groups - 1);
   endfunction
 
   function automatic void gen_random_die(int groups);
-    for (int g = 0; g < groups; g++) begin
-      int beats;
-      int runs;
-      int repeat1;
-      int repeat2;
-      case (rnd_range(0, 5))
-        0: beats = rnd_range(30, 120);
-        1, 2: beats = 8;
-        default: beats = rnd_range(8, 24);
-      endcase
-      runs = rnd_range(1, 4);
-      repeat1 = (rnd_range(0, 1) == 0) ? -1 : rnd_range(0, 4);
-      repeat2 = (repeat1 >= 0 && rnd_range(0, 3) == 0) ? rnd_range(0, 2) : -1;
-      gen_group(beats, runs, repeat1, repeat2, g == groups - 1);
-    end
+    for (int g = 0; g < groups; g++)
+      gen_random_group(g == groups - 1);
+  endfunction
+
+  // Groups of five and six words up to a die end at address 1,023: at least 20 words must be left
+  function automatic void gen_die_end_at_top();
+    int left;
+    int sixes;
+    left = CODE_WORDS - gen_wp;
+    sixes = 0;
+    while ((left - 6 * sixes) % 5 != 0)
+      sixes++;
+    for (int g = 0; g < sixes + (left - 6 * sixes) / 5; g++)
+      gen_group(8, 4, (g < sixes) ? rnd_range(0, 3) : -1, -1, gen_wp + ((g < sixes) ? 6 : 5) == CODE_WORDS);
+  endfunction
+
+  // One die over the whole bank, ending with the code at address 1,023
+  function automatic void gen_long_die(bit random_lines);
+    while (CODE_WORDS - gen_wp > 40)
+      if (random_lines)
+        gen_random_group(1'b0);
+      else
+        gen_worst_group(1'b0);
+    gen_die_end_at_top();
   endfunction
 
   function automatic void gen_map(int set, int style);
@@ -332,30 +406,40 @@
         gen_random_die(rnd_range(2, 8));
       end
       STYLE_FULL: begin
-        // 102 lines of four runs and one of a single run fill all 512 words
-        // and use every region, so every word of both banks reaches the outputs
+        // 203 lines of four runs and three of two runs fill all 1,024 words, end the die at
+        // address 1,023 and use every region, so every word of both banks reaches the outputs
         gen_full_regions = 1'b1;
-        for (int g = 0; g < 102; g++)
+        for (int g = 0; g < 203; g++)
           gen_group(rnd_range(8, 12), 4, -1, -1, 1'b0);
-        gen_group(8, 1, -1, -1, 1'b1);
+        for (int g = 0; g < 3; g++)
+          gen_group(8, 2, -1, -1, g == 2);
         gen_full_regions = 1'b0;
       end
       STYLE_WRAP: begin
-        // no die end: the line that starts at 509 continues at address 0 after the wrap
-        gen_group(8, 1, -1, -1, 1'b0);
-        for (int g = 0; g < 101; g++)
+        // No die end: the line that starts at 1,015 continues at address 0 after the wrap, and the
+        // repeat at address 2 plays it again through the wrap
+        gen_group(8, 1, rnd_range(1, 2), -1, 1'b0);
+        for (int g = 0; g < 202; g++)
           gen_group(rnd_range(8, 10), 4, -1, -1, 1'b0);
         gen_group(8, 1, -1, -1, 1'b0);
         for (int lane = 0; lane < 4; lane++) begin
           map_code[set][lane][0] = run_code(rnd_range(0, 255), 64);
-          for (int address = 509; address < 512; address++)
+          for (int address = 1015; address < CODE_WORDS; address++)
             map_code[set][lane][address] = run_code(rnd_range(0, 255), 16);
         end
-        gen_wp = 512;
+        if (gen_wp != 1015)
+          fail($sformatf("wrap map of set %0d ends its lines at %0d", set, gen_wp));
+        gen_wp = CODE_WORDS;
+      end
+      STYLE_LONG: begin
+        gen_long_die(1'b0);
+      end
+      STYLE_LONG_RANDOM: begin
+        gen_long_die(1'b1);
       end
       default: ;
     endcase
-    if (gen_wp > 512)
+    if (gen_wp > CODE_WORDS)
       fail($sformatf("map of set %0d needs %0d words", set, gen_wp));
   endfunction
 
@@ -441,7 +525,7 @@
           end
           dec_open[unit][dec_open_n[unit]] = code;
           dec_open_n[unit]++;
-          dec_addr[unit] = (dec_addr[unit] + 1) % 512;
+          dec_addr[unit] = (dec_addr[unit] + 1) % CODE_WORDS;
         end
         2'd1: begin
           if (dec_open_n[unit] == 0) begin
@@ -459,7 +543,7 @@
             dec_addr[unit] = 0;
             dec_has_prev[unit] = 1'b0;
           end else begin
-            dec_addr[unit] = (dec_addr[unit] + 1) % 512;
+            dec_addr[unit] = (dec_addr[unit] + 1) % CODE_WORDS;
           end
           return;
         end
@@ -468,7 +552,7 @@
             dec_stop(unit);
             return;
           end
-          dec_addr[unit] = code[29] ? 0 : (dec_addr[unit] + 1) % 512;
+          dec_addr[unit] = code[29] ? 0 : (dec_addr[unit] + 1) % CODE_WORDS;
           if (count == 0) begin
             if (code[29])
               dec_has_prev[unit] = 1'b0;
@@ -547,7 +631,9 @@
   int fill_tag = 0;
   bit fill_passed = 1'b0;
   int fill_requests = 0;
-  bit [7:0] fill_mask = '0;
+  bit [FILL_REQUESTS-1:0] fill_mask = '0;
+  int fill_order [FILL_REQUESTS];
+  bit fill_order_shown = 1'b0;
   longint fill_full_cycle = 0;
   realtime fill_full_time = 0;
   int fills_started = 0;
@@ -971,13 +1057,19 @@
   longint mem_release_cycle = 0;
   int mem_bad_last = -1;
   bit mem_bad_last_armed = 1'b0;
+  // the request kind that takes the armed wrong last flag, any where negative
+  int mem_bad_last_kind = -1;
+  int mem_bad_last_kind_taken [3] = '{0, 0, 0};
   int mem_stall = 0;
+  bit mem_hold_responses = 1'b0;
   bit mem_stray = 1'b0;
   int mem_stray_wait = 0;
   bit mem_stray_up = 1'b0;
   int mem_stray_taken = 0;
+  longint mem_stray_cycle = -1;
   int mem_bad_last_taken = 0;
   int mem_beat_event = -1;
+  int mem_beat_event_kind = KIND_UPPER;
   bit mem_beat_event_hit = 1'b0;
   bit req_seen = 1'b0;
   logic [31:0] req_addr_seen;
@@ -993,26 +1085,34 @@
   function automatic bit [63:0] mem_word_pair(int owner, int beat);
     int set;
     int lane;
-    int bank;
-    set = owner / 8;
-    lane = (owner / 2) % 4;
-    bank = owner % 2;
-    if (bank == 0)
+    int kind;
+    set = owner / FILL_REQUESTS;
+    lane = (owner / 3) % 4;
+    kind = owner % 3;
+    if (kind == KIND_LOWER)
       return {map_code[set][lane][2 * beat + 1], map_code[set][lane][2 * beat]};
+    if (kind == KIND_UPPER)
+      return {map_code[set][lane][HALF_WORDS + 2 * beat + 1], map_code[set][lane][HALF_WORDS + 2 * beat]};
     return {map_thr[set][lane][2 * beat + 1], map_thr[set][lane][2 * beat]};
   endfunction
 
+  function automatic string request_name(int slot);
+    string kinds [3] = '{"lower", "upper", "threshold"};
+    return $sformatf("lane %0d %s", slot / 3, kinds[slot % 3]);
+  endfunction
+
+  // The requests of a fill may come in any order; each is known by its start address alone.
   function automatic void fill_request(int owner);
     int set;
     int slot;
-    set = owner / 8;
-    slot = owner % 8;
-    if (fill_state == FILL_RUNNING && fill_requests < 8) begin
+    set = owner / FILL_REQUESTS;
+    slot = owner % FILL_REQUESTS;
+    if (fill_state == FILL_RUNNING && fill_requests < FILL_REQUESTS) begin
       if (set != fill_set)
         fail($sformatf("fill of set %0d requests a base of set %0d: mixed configuration", fill_set, set));
       else if (fill_mask[slot])
-        fail($sformatf("fill requests lane %0d bank %0d twice", slot / 2, slot % 2));
-    end else if (fill_state == FILL_RUNNING && fill_requests >= 8) begin
+        fail($sformatf("fill requests %s twice", request_name(slot)));
+    end else if (fill_state == FILL_RUNNING && fill_requests >= FILL_REQUESTS) begin
       fail("a new fill starts while the shadow banks are not free");
     end else begin
       if (fill_state == FILL_FULL)
@@ -1022,7 +1122,8 @@
       fill_state = FILL_RUNNING;
       fill_set = set;
       fill_tag = set_tag[set];
-      fill_passed = 1'b0;
+      // a tag that comes before the next swath number in serial order is passed from the start
+      fill_passed = number_valid && ((fill_tag - next_number) & 32'hFFFF) >= 32768;
       fill_mask = '0;
       fill_requests = 0;
       fills_started++;
@@ -1033,11 +1134,21 @@
       end
     end
     fill_mask[slot] = 1'b1;
+    if (fill_requests < FILL_REQUESTS)
+      fill_order[fill_requests] = slot;
     fill_requests++;
   endfunction
 
   function automatic void fill_beat_done(bit last_of_request);
-    if (last_of_request && fill_requests == 8 && fill_state == FILL_RUNNING) begin
+    if (last_of_request && fill_requests == FILL_REQUESTS && fill_state == FILL_RUNNING) begin
+      if (!fill_order_shown) begin
+        string order;
+        order = "";
+        for (int i = 0; i < FILL_REQUESTS; i++)
+          order = {order, (i > 0) ? ", " : "", request_name(fill_order[i])};
+        $display("note: the first fill's requests came in this order: %s", order);
+        fill_order_shown = 1'b1;
+      end
       fills_completed++;
       fill_full_cycle = core_cycle;
       fill_full_time = $realtime;
@@ -1064,8 +1175,8 @@
         mem_owner = 0;
       end else begin
         mem_owner = base_owner[key];
-        if (int'(fetch_req_len) != ((mem_owner % 2 == 0) ? 255 : 127))
-          fail($sformatf("fetch length %0d for bank %0d", fetch_req_len, mem_owner % 2));
+        if (int'(fetch_req_len) != ((mem_owner % 3 == KIND_THRESHOLD) ? 127 : 255))
+          fail($sformatf("fetch length %0d for %s", fetch_req_len, request_name(mem_owner % FILL_REQUESTS)));
         fill_request(mem_owner);
       end
       mem_active = 1'b1;
@@ -1073,7 +1184,7 @@
       mem_next = 0;
       mem_taken = 0;
       mem_delay = (mem_latency_max > 0) ? rnd_range(0, mem_latency_max) : 0;
-      if (mem_bad_last_armed) begin
+      if (mem_bad_last_armed && (mem_bad_last_kind < 0 || mem_owner % 3 == mem_bad_last_kind)) begin
         mem_bad_last = rnd_range(0, mem_beats - 1);
         mem_bad_last_armed = 1'b0;
       end
@@ -1087,13 +1198,15 @@
         mem_stray_up = 1'b0;
         mem_stray = 1'b0;
         mem_stray_taken++;
+        mem_stray_cycle = core_cycle;
       end else if (mem_up) begin
         mem_up = 1'b0;
         if (mem_taken == mem_bad_last) begin
           mem_bad_last_taken++;
+          mem_bad_last_kind_taken[mem_owner % 3]++;
           mem_bad_last = -1;
         end
-        if (mem_taken == mem_beat_event && mem_beats == 256)
+        if (mem_taken == mem_beat_event && mem_owner % 3 == mem_beat_event_kind)
           mem_beat_event_hit = 1'b1;
         mem_taken++;
         if (mem_taken == mem_beats) begin
@@ -1132,10 +1245,10 @@
     fetch_rsp_valid <= 1'b0;
     if (mem_active && mem_next < mem_beats) begin
       bit last_of_fill;
-      last_of_fill = (fill_requests == 8) && (mem_next == mem_beats - 1);
+      last_of_fill = (fill_requests == FILL_REQUESTS) && (mem_next == mem_beats - 1);
       if (mem_delay > 0) begin
         mem_delay--;
-      end else if (!(mem_hold_last && last_of_fill && core_cycle < mem_release_cycle) && mem_stall == 0 &&
+      end else if (!(mem_hold_last && last_of_fill && core_cycle < mem_release_cycle) && mem_stall == 0 && !mem_hold_responses &&
                    (rnd_range(0, 99) < mem_valid_pct || (last_of_fill && mem_hold_last))) begin
         fetch_rsp_valid <= 1'b1;
         fetch_rsp_data <= mem_word_pair(mem_owner, mem_next);
@@ -1214,6 +1327,8 @@
     end else begin
       core_up = 0;
     end
+    if (rst_n && core_up == 3)
+      core_first_cycle = core_cycle;
     if (rst_n && core_up >= 3) begin
       sample_pixels(core_cycle);
       sample_fetch();
@@ -1615,7 +1730,7 @@
   // commit a set after a core reset and wait for READY
   task automatic bring_up(int set, int tag);
     host_commit(set, tag);
-    wait_ready(60);
+    wait_ready(100);
   endtask
 
   task automatic drain();
@@ -1664,8 +1779,8 @@
         forever #(ring_half_ns) ring_clk = ~ring_clk;
       end
       begin
-        #(2.0e6);
-        fail("watchdog: the run took more than 2 ms of simulated time");
+        #(4.0e6);
+        fail("watchdog: the run took more than 4 ms of simulated time");
         finish_run();
       end
     join_none
--- a/tb/cae_top_tb_tests.svh
+++ b/tb/cae_top_tb_tests.svh
@@ -123,7 +123,7 @@
     real rate;
     tag = 16'h3A00 + rnd_range(0, 255);
     for (int set = 0; set < 4; set++)
-      gen_map(set, (set == 2) ? STYLE_RANDOM : STYLE_WORST);
+      gen_map(set, (set == 2) ? STYLE_LONG_RANDOM : STYLE_LONG);
     start_clean(250.0);
     expect_flags(8'h02, 8'h02, "CORE_RESET after the resets");
     clear_flags(8'h02);
@@ -131,7 +131,7 @@
     fork
       begin
         for (int set = 0; set < 4; set++) begin
-          send_swath(set, 3800);
+          send_swath(set, 6400);
           idle(63);
         end
       end
@@ -185,7 +185,7 @@
         fail($sformatf("register %h reads %h after reset", address, data));
       if (address == REG_STATUS && data[3:0] !== 4'h0)
         fail($sformatf("STATUS reads %h after reset", data));
-      if (address == REG_REV && data !== 8'h16)
+      if (address == REG_REV && data !== 8'h20)
         fail($sformatf("REV reads %h after reset", data));
     end
 
@@ -213,9 +213,9 @@
     expect_read(REG_COMMIT, 8'h00, 8'hFF, "COMMIT reads 0");
     expect_read(REG_SNAPSHOT, 8'h00, 8'hFF, "SNAPSHOT reads 0");
     ring_write(REG_REV, 8'h00);
-    expect_read(REG_REV, 8'h16, 8'hFF, "REV after writing 00");
+    expect_read(REG_REV, 8'h20, 8'hFF, "REV after writing 00");
     ring_write(REG_REV, 8'hEE);
-    expect_read(REG_REV, 8'h16, 8'hFF, "REV after writing EE");
+    expect_read(REG_REV, 8'h20, 8'hFF, "REV after writing EE");
     expect_read(REG_LANE_MASK, 8'h00, 8'hFF, "LANE_MASK after writes to REV");
 
     // LANE_MASK keeps bits 3:0 alone
@@ -225,7 +225,7 @@
     end
     ring_write(REG_LANE_MASK, 8'h09);
     expect_read(REG_ID, 8'hCA, 8'hFF, "ID after writes to LANE_MASK");
-    expect_read(REG_REV, 8'h16, 8'hFF, "REV after writes to LANE_MASK");
+    expect_read(REG_REV, 8'h20, 8'hFF, "REV after writes to LANE_MASK");
 
     // the map ends at LANE_MASK: outside it a read returns 0 and a write changes nothing
     foreach (outside[i]) begin
@@ -245,8 +245,8 @@
     frames.push_back({2'd1, 6'(NODE), REG_LANE_MASK, 8'h09, 8'hF2});
     frames.push_back({2'd2, 6'(NODE), REG_REV, 8'h00, 8'hFC});
     ring_frames(frames, replies);
-    if (replies[0] !== 16'h09A9 || replies[1] !== 16'h0057 || replies[2] !== 16'h09F3 || replies[3] !== 16'h16FD)
-      fail($sformatf("frames at the end of the map answer %h %h %h %h, want 09a9 0057 09f3 16fd", replies[0], replies[1],
+    if (replies[0] !== 16'h09A9 || replies[1] !== 16'h0057 || replies[2] !== 16'h09F3 || replies[3] !== 16'h20FD)
+      fail($sformatf("frames at the end of the map answer %h %h %h %h, want 09a9 0057 09f3 20fd", replies[0], replies[1],
                      replies[2], replies[3]));
 
     // frames for other nodes and other operations pass unchanged
@@ -314,7 +314,7 @@
     read_status(status);
     if (!status[3])
       fail("FILL_BUSY is 0 during the fill");
-    wait_ready(60);
+    wait_ready(100);
     if (fill_full_cycle < last_end_cycle + 1000 || sw_mode[0] != MODE_MISSED)
       fail("the swath before READY was not followed by a late fill");
     read_status(status);
@@ -375,7 +375,7 @@
       expect_read(8'(address), stage[address], 8'hFF, "staging during a pending commit");
     mem_valid_pct = 100;
     wait_fills(2);
-    send_swath(1, 3800);
+    send_swath(1, 6400);
     idle(63);
     send_swath(2, 200);
     idle(63);
@@ -425,7 +425,7 @@
       fail("COMMIT is not pending while the core is in reset");
     @(negedge clk);
     rst_n = 1'b1;
-    wait_ready(60);
+    wait_ready(100);
     begin
       bit [7:0] low;
       bit [7:0] high;
@@ -805,10 +805,10 @@
     fork
       begin
         // code errors: lanes 0 to 2 underrun after four lines, lane 3 from the start
-        send_plain_swath(480, 8);
+        send_plain_swath(800, 8);
         idle(63);
         // marker errors
-        send_plain_swath(380, 10);
+        send_plain_swath(640, 10);
         idle(63);
         // no flags
         send_plain_swath(5, 8);
@@ -1018,10 +1018,10 @@
     fork
       begin
         for (int set = 0; set < 5; set++) begin
-          send_swath(set, 3800);
+          send_swath(set, 6400);
           idle(69);
           if (sw_mode[set] != MODE_MAPPED)
-            wait_ready(60);
+            wait_ready(100);
         end
         send_swath(5, 100);
         idle(63);
@@ -1071,19 +1071,19 @@
     bring_up(0, tag);
     fork
       begin
-        send_swath(0, 4000);
+        send_swath(0, 6600);
         idle(63);
-        send_swath(1, 3800);
+        send_swath(1, 6400);
         idle(63);
-        send_swath(2, 3800);
+        send_swath(2, 6400);
         idle(63);
-        send_swath(3, 3800);
+        send_swath(3, 6400);
         idle(63);
         send_swath(4, 1500);
         idle(63);
         send_swath(5, 1500);
         idle(63);
-        send_swath(6, 3800);
+        send_swath(6, 6400);
         idle(63);
         send_swath(7, 100);
         idle(63);
@@ -1159,9 +1159,102 @@
       fail("a passed or early fill reached a swath");
     if (sw_mode[6] != MODE_MAPPED || sw_set[6] != 5)
       fail("the fill for a later swath was not swapped in for it");
+    passed_fills();
     stray_before_fill_start(tag + 100);
   endtask
 
+  // polls STATUS until the core has taken a commit and started its fill
+  task automatic wait_fill_busy(string what);
+    bit [7:0] status;
+    for (int i = 0; i < 20; i++) begin
+      read_status(status);
+      if (status[3] && !status[1])
+        return;
+    end
+    fail($sformatf("%s: STATUS %h, the commit is not taken", what, status));
+  endtask
+
+  // Fills of tags that have gone by, each passed from its start: all twelve requests are made and
+  // drained, the fill is never swapped in, and the shadow banks are free for the next commit as
+  // soon as it has drained. The first three carry a wrong fetch_rsp_last in a lower run-code, an
+  // upper run-code and a threshold request, which sets FETCH_ERROR. The responses of each fill
+  // wait until the bench has seen that the fill's start cleared the level of the one before.
+  task automatic passed_fills();
+    string kinds [3] = '{"a lower run-code", "an upper run-code", "a threshold"};
+    bit [7:0] status;
+    int first;
+    int done_before;
+    int taken_before;
+    int swaths_before;
+    first = next_number;
+    clear_flags(8'h07);
+    expect_flags(8'h00, 8'h07, "FLAGS before the passed fills");
+    for (int kind = 0; kind < 4; kind++) begin
+      string what;
+      what = (kind < 3) ? $sformatf("a passed fill with a wrong last flag in %s request", kinds[kind]) :
+             "a passed fill with every last flag right";
+      gen_map(8 + kind, STYLE_WORST);
+      fill_allowed = '0;
+      done_before = fills_completed;
+      mem_hold_responses = 1'b1;
+      host_commit(8 + kind, (first - 1 - kind) & 16'hFFFF);
+      wait_fill_busy(what);
+      while (fills_started == 0 || fill_set != 8 + kind || fill_state != FILL_RUNNING)
+        @(negedge clk);
+      clear_flags(8'h04);
+      expect_flags(8'h00, 8'h04, $sformatf("FETCH_ERROR once %s has started", what));
+      if (kind < 3) begin
+        taken_before = mem_bad_last_kind_taken[kind];
+        mem_bad_last_kind = kind;
+        mem_bad_last_armed = 1'b1;
+      end
+      mem_hold_responses = 1'b0;
+      wait_fills(done_before + 1);
+      if (!fill_passed || fill_state != FILL_PASSED || fill_requests != FILL_REQUESTS)
+        fail($sformatf("%s: %0d requests, state %0d, not passed", what, fill_requests, fill_state));
+      wait_core_cycles(60);
+      read_status(status);
+      if (status[3:0] !== 4'h0)
+        fail($sformatf("%s: STATUS %h once it has drained, want READY, COMMIT_PENDING and FILL_BUSY at 0", what, status));
+      if (kind < 3) begin
+        if (mem_bad_last_kind_taken[kind] == taken_before)
+          fail($sformatf("%s: no wrong last flag was taken", what));
+        expect_flags(8'h04, 8'h04, $sformatf("FETCH_ERROR after %s", what));
+        mem_bad_last_kind = -1;
+      end else begin
+        expect_flags(8'h00, 8'h04, $sformatf("FETCH_ERROR after %s", what));
+      end
+    end
+
+    // The last passed fill was never swapped in, so the next swath is missed. A commit made while
+    // a passed fill still drains is taken once it has, and its fill serves the swath after.
+    swaths_before = swaths;
+    send_plain_swath(1, 8);
+    idle(70);
+    if (sw_mode[swaths_before] != MODE_MISSED)
+      fail("a swath after passed fills alone was not missed");
+    gen_map(12, STYLE_WORST);
+    gen_map(13, STYLE_FULL);
+    fill_allowed = '0;
+    mem_hold_responses = 1'b1;
+    host_commit(12, (next_number - 2) & 16'hFFFF);
+    wait_fill_busy("a passed fill before a pending commit");
+    host_commit(13, next_number);
+    read_status(status);
+    if (status[1] !== 1'b1)
+      fail("a commit made while a passed fill runs is not pending");
+    mem_hold_responses = 1'b0;
+    wait_ready(100);
+    if (fill_set != 13 || fill_state != FILL_SWAPPED)
+      fail("the commit after a passed fill did not fill the shadow banks");
+    send_swath(13, 2400);
+    idle(63);
+    drain();
+    if (sw_mode[swaths - 1] != MODE_MAPPED || sw_set[swaths - 1] != 13)
+      fail("the fill after a passed fill did not serve its swath");
+    check_lane_flags("after the passed fills");
+  endtask
+
   // ---------------------------------------------------------------------
   // Core reset in mid-swath and mid-burst
   // ---------------------------------------------------------------------
@@ -1185,7 +1278,7 @@
     bring_up(0, tag);
     fork
       begin
-        send_swath(0, 2400);
+        send_swath(0, 6000);
       end
       begin
         wait_swaths(1);
@@ -1248,13 +1341,14 @@
     // the host commits again with a new tag; the next swath checks every map word
     fill_allowed = '0;
     host_commit(2, tag + 40);
-    wait_ready(60);
-    send_swath(2, 1200);
+    wait_ready(100);
+    send_swath(2, 2400);
     idle(63);
     drain();
     snapshot_count(count);
     if (count != 1)
       fail($sformatf("SWATH_CNT %0d after a core reset and one swath", count));
+    reset_in_upper_request(tag + 60);
 
     // a second reset clears the core's fetch error level; MASKED stays 0
     pulse_resets(1'b1, 1'b0, 220.0);
@@ -1269,7 +1363,7 @@
     check_lane_flags("after the core resets");
     clear_lane_flags();
     host_commit(3, tag + 50);
-    wait_ready(60);
+    wait_ready(100);
     send_swath(3, 300);
     idle(63);
     drain();
@@ -1277,6 +1371,77 @@
     core_reset_in_swath_recovery(tag + 60);
   endtask
 
+  // A core reset of the minimum length while an upper run-code request is answered. In the first
+  // cycle after the reset ends a pixel beat is on the pins between swaths, a response beat with no
+  // request outstanding is on the fetch port, and a ring read takes its frame bit in the first ring
+  // cycle. The fill is gone: no request of it comes again, and a new commit fills every word.
+  task automatic reset_in_upper_request(int tag);
+    bit [7:0] flags;
+    bit [7:0] status;
+    int count;
+    int stray_before;
+    gen_map(4, STYLE_WORST);
+    gen_map(5, STYLE_FULL);
+    fill_allowed = '0;
+    host_commit(4, tag);
+    mem_beat_event_kind = KIND_UPPER;
+    mem_beat_event = rnd_range(1, 254);
+    mem_beat_event_hit = 1'b0;
+    while (!mem_beat_event_hit)
+      @(posedge clk);
+    mem_beat_event = -1;
+    stray_before = mem_stray_taken;
+    fork
+      pulse_resets(1'b1, 1'b0, 200.0);
+      begin
+        wait (rst_n === 1'b0);
+        fill_allowed[4] = 1'b0;
+        mem_stray = 1'b1;
+      end
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        @(posedge clk);
+        @(posedge clk);
+        // the reset ends at this edge; the beat below is sampled at the next one
+        @(negedge clk);
+        drive_pins(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
+        @(negedge clk);
+        drive_pins(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
+        idle(80);
+      end
+      begin
+        wait (rst_n === 1'b0);
+        read_after_core_reset(REG_FLAGS, flags);
+        if (flags[1] !== 1'b1)
+          fail($sformatf("FLAGS reads %h in the first ring cycle after a core reset in an upper request", flags));
+      end
+    join
+    // the port may hold fetch_rsp_ready low in any cycle, so the beat must be taken, not dropped,
+    // but not necessarily in that first cycle
+    if (mem_stray_taken == stray_before)
+      fail("the response beat on the pins in the first cycle after the core reset was never taken");
+    else
+      $display("note: the response beat on the pins from the first cycle after the core reset was taken %0d cycles after it",
+               mem_stray_cycle - core_first_cycle);
+    wait_core_cycles(40);
+    read_status(status);
+    if (status[3:0] !== 4'h0)
+      fail($sformatf("STATUS %h after a core reset in a fill, want READY, COMMIT_PENDING and FILL_BUSY at 0", status));
+    expect_flags(8'h06, 8'h06, "CORE_RESET and FETCH_ERROR after a core reset with a stray response beat");
+    clear_flags(8'h06);
+    clear_lane_flags();
+    host_commit(5, tag + 10);
+    wait_ready(100);
+    send_swath(5, 2400);
+    idle(63);
+    drain();
+    snapshot_count(count);
+    if (count != 1)
+      fail($sformatf("SWATH_CNT %0d after a core reset in a fill and one swath", count));
+    check_lane_flags("after the core reset in an upper request");
+  endtask
+
   // ---------------------------------------------------------------------
   // MASKED against LANE_ERR at the edge where the lane levels fall
   // ---------------------------------------------------------------------
@@ -1509,9 +1674,9 @@
     bring_up(0, tag);
     fork
       begin
-        send_swath(0, 3800);
+        send_swath(0, 6400);
         idle(63);
-        send_swath(1, 3800);
+        send_swath(1, 6400);
         idle(63);
         send_swath(2, 300);
         idle(63);
@@ -1563,7 +1728,7 @@
         lane_quiet = '0;
         expect_read(8'h10, 8'h00, 8'hFF, "staging after the ring reset");
         expect_read(REG_LANE_MASK, 8'h00, 8'hFF, "LANE_MASK after the ring reset");
-        expect_read(REG_REV, 8'h16, 8'hFF, "REV after the ring reset");
+        expect_read(REG_REV, 8'h20, 8'hFF, "REV after the ring reset");
         expect_flags(8'h02, 8'h07, "CORE_RESET after the ring reset");
         clear_flags(8'h02);
         expect_read(REG_LANE_ERR0, 8'h00, 8'hFF, "LANE_ERR0 after the ring reset");
@@ -1573,14 +1738,56 @@
         acc_may = '0;
         wait_swaths(2);
         host_commit(2, tag + 2);
+        ring_reset_in_upper_request();
       end
     join
     drain();
     check_lane_flags("at the end");
+    if (sw_mode[2] != MODE_MAPPED || sw_set[2] != 2)
+      fail("the fill that a ring reset met in an upper request did not serve its swath");
     expect_masked(1'b0, "MASKED at the end of the traffic after the ring reset");
     masked_quiet_ring_reset();
   endtask
 
+  // A ring read whose frame bit is taken at the first rising ring edge after a ring reset ends
+  task automatic read_after_ring_reset(bit [7:0] address, output bit [7:0] data);
+    bit [8:0] bytes [$];
+    bit [7:0] outs [$];
+    bytes = '{{1'b1, 2'd2, 6'(NODE)}, {1'b0, address}, {1'b0, 8'h00}, {1'b0, 8'h00}};
+    wait (ring_rst_n === 1'b1);
+    @(posedge ring_clk);
+    @(posedge ring_clk);
+    ring_bytes_next_edge(bytes, outs);
+    data = outs[2];
+    if (outs[3] !== want_reply(address))
+      fail($sformatf("read of %h in the first ring cycle after a ring reset answers %h", address, outs[3]));
+  endtask
+
+  // A ring reset of the minimum length while an upper run-code request is answered: the fill goes
+  // on, the ring takes a read in the first ring cycle after the reset ends, and FLAGS then holds
+  // CORE_RESET alone.
+  task automatic ring_reset_in_upper_request();
+    bit [7:0] data;
+    bit [7:0] status;
+    mem_beat_event_kind = KIND_UPPER;
+    mem_beat_event = rnd_range(1, 254);
+    mem_beat_event_hit = 1'b0;
+    while (!mem_beat_event_hit)
+      @(posedge clk);
+    mem_beat_event = -1;
+    while (ring_busy)
+      @(negedge ring_clk);
+    pulse_resets(1'b0, 1'b1, 200.0);
+    read_after_ring_reset(REG_ID, data);
+    if (data !== 8'hCA)
+      fail($sformatf("ID reads %h in the first ring cycle after a ring reset in an upper request", data));
+    expect_read(REG_FLAGS, 8'h02, 8'hFF, "FLAGS after a ring reset in an upper request");
+    read_status(status);
+    if (status[3] !== 1'b1 || fill_state != FILL_RUNNING)
+      fail($sformatf("STATUS %h after a ring reset in an upper request, want FILL_BUSY", status));
+    clear_flags(8'h02);
+  endtask
+
   // A ring reset alone between swaths, with lane 0 masked and its marker level 1: it clears MASKED
   // and the mask, so FLAGS read in the first ring cycle after the reset ends has CORE_RESET alone,
   // and the level then sets lane 0's flag, not MASKED.
@@ -1639,7 +1846,7 @@
     clear_flags(8'h02);
     bring_up(0, tag);
     fork
-      send_swath(0, 3800);
+      send_swath(0, 6400);
       begin
         wait_swaths(1);
         host_commit(1, tag + 1);
@@ -1888,7 +2095,7 @@
     fork
       begin
         for (int set = 0; set < 5; set++) begin
-          send_swath(set, (set == 4) ? 200 : 4200);
+          send_swath(set, (set == 4) ? 200 : 7000);
           idle(rnd_range(64, 90));
         end
         done = 1'b1;
@@ -2596,23 +2803,27 @@
   // The reference model's cases
   // ---------------------------------------------------------------------
 
-  localparam int CASE_WORDS = 4 * 3072;
+  localparam int CASE_WORDS = 4 * 4 * (CODE_WORDS + 256);
   localparam int CASE_BEATS = 40000;
 
   bit [31:0] case_maps [CASE_WORDS];
   bit [31:0] case_swaths [16];
   bit [71:0] case_expect [CASE_BEATS];
 
-  // loads swath k of the case into set k
-  function automatic void case_set(int swath);
+  // Loads swath k of the case into set k + 1. A case of the block's 512-word banks leaves words
+  // 512 to 1,023 at opcode 3, where its expectations still hold.
+  function automatic void case_set(int swath, int words);
     int set;
+    int lane_words;
     set = swath + 1;
+    lane_words = words + 256;
     gen_begin(set, 1'b0);
     for (int lane = 0; lane < 4; lane++) begin
-      for (int address = 0; address < 512; address++)
-        map_code[set][lane][address] = case_maps[3072 * swath + 768 * lane + address];
+      for (int address = 0; address < CODE_WORDS; address++)
+        map_code[set][lane][address] = (address < words) ? case_maps[4 * lane_words * swath + lane_words * lane + address] :
+                                       32'hC000_0000;
       for (int region = 0; region < 256; region++)
-        map_thr[set][lane][region] = case_maps[3072 * swath + 768 * lane + 512 + region];
+        map_thr[set][lane][region] = case_maps[4 * lane_words * swath + lane_words * lane + words + region];
     end
   endfunction
 
@@ -2655,7 +2866,8 @@
     idle(1);
   endtask
 
-  task automatic run_case(string name);
+  // folder is tests/cases/ for the block's cases and tests/cases/1k/ for the 1K derivative's
+  task automatic run_case(string folder, string name, int words);
     int count;
     int first_beat [4];
     int total;
@@ -2663,9 +2875,9 @@
       case_swaths[i] = 32'hFFFF_FFFF;
     for (int i = 0; i < CASE_BEATS; i++)
       case_expect[i] = '1;
-    $readmemh({"tests/cases/", name, ".maps.hex"}, case_maps);
-    $readmemh({"tests/cases/", name, ".swaths.hex"}, case_swaths);
-    $readmemh({"tests/cases/", name, ".expect.hex"}, case_expect);
+    $readmemh({folder, name, ".maps.hex"}, case_maps);
+    $readmemh({folder, name, ".swaths.hex"}, case_swaths);
+    $readmemh({folder, name, ".expect.hex"}, case_expect);
     count = 0;
     total = 0;
     while (count < 4 && case_swaths[4 * count] != 32'hFFFF_FFFF) begin
@@ -2674,12 +2886,12 @@
       count++;
     end
     if (count == 0 || total > CASE_BEATS / 4 || case_expect[4 * total - 1] === '1) begin
-      fail($sformatf("case %s cannot be read", name));
+      fail($sformatf("case %s%s cannot be read", folder, name));
       return;
     end
     case_name = name;
     for (int swath = 0; swath < count; swath++)
-      case_set(swath);
+      case_set(swath, words);
 
     // every case starts from a core reset
     pulse_resets(1'b1, 1'b0, 220.0);
@@ -2688,7 +2900,7 @@
     mem_hold_last = 1'b0;
     fill_allowed = '0;
     host_commit(1, int'(case_swaths[0][15:0]));
-    wait_ready(60);
+    wait_ready(100);
     for (int swath = 0; swath < count; swath++) begin
       bit [15:0] want;
       bit [7:0] err0;
@@ -2701,7 +2913,7 @@
       case_pos = first_beat[swath];
       case_set_id = swath + 1;
       fork
-        case_stream(swath, (swath + 1 < count) ? 3800 : 0);
+        case_stream(swath, (swath + 1 < count) ? 6400 : 0);
         begin
           // the host clears the flags of the swath before and commits the next swath's maps
           wait_swaths(swaths_at_case + swath + 1);
@@ -2734,13 +2946,19 @@
     acc_may = '0;
   endtask
 
+  // The block's wrap case is left out: its maps wrap from 511 to 0, and the 1K derivative's
+  // banks go on to 512. The 1K cases have a wrap case of their own.
   task automatic test_cases();
     string names [$];
-    names = '{"repeats", "die_end", "wrap", "code_errors", "marker", "mid_die", "extremes", "short_lines", "long_runs",
+    string names_1k [$];
+    names = '{"repeats", "die_end", "code_errors", "marker", "mid_die", "extremes", "short_lines", "long_runs",
               "missed", "random"};
+    names_1k = '{"upper_words", "wrap"};
     start_clean(250.0);
     clear_flags(8'h02);
     swaths_at_case = 0;
     foreach (names[i])
-      run_case(names[i]);
+      run_case("tests/cases/", names[i], 512);
+    foreach (names_1k[i])
+      run_case("tests/cases/1k/", names_1k[i], CODE_WORDS);
   endtask

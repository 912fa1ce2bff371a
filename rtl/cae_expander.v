// Expander of the lane.
// The window holds the current run with its remaining length and the next
// run from the lookahead FIFO. Runs are at least 16 pixels, so a beat holds
// at most one run boundary and the window takes at most one run per beat.
// The unit also follows the swaths on the beat stream, checks the runs
// against the line markers and keeps the lane's error flags.

module cae_expander (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         beat_valid,
  input         beat_line_start,
  input         beat_line_end,
  input         beat_swath_start,
  input         beat_swath_end,
  input  [95:0] beat_pixels,
  input         swap,
  input         decoder_error,
  input         head_valid,
  input  [24:0] head_data,
  output        take,
  output        take_pending,
  output        shift,
  output        finish,
  output        flush,
  output        lane_idle,
  output [3:0]  error_flags,
  output        expand_valid,
  output        expand_line_start,
  output        expand_line_end,
  output        expand_swath_start,
  output        expand_swath_end,
  output [95:0] expand_pixels,
  output        expand_mapped,
  output [7:0]  expand_mask,
  output [7:0]  expand_cur_region,
  output [7:0]  expand_next_region
);

  // Window
  reg [15:0] cur_remaining;
  reg        cur_short;
  reg [7:0]  cur_region;
  reg        cur_line_end;
  reg        next_valid;
  reg [7:0]  next_region;
  reg [15:0] next_base;
  reg        next_short;
  reg        next_line_end;
  reg        take_settling;

  // Swath state and flags
  reg idle;
  reg mapping;
  reg map_ready;
  reg underrun_flag;
  reg marker_flag;
  reg code_flag;
  reg missed_flag;

  // Expand stage
  reg        stage_valid;
  reg        stage_line_start;
  reg        stage_line_end;
  reg        stage_swath_start;
  reg        stage_swath_end;
  reg [95:0] stage_pixels;
  reg        stage_mapped;
  reg [7:0]  stage_mask;
  reg [7:0]  stage_cur_region;
  reg [7:0]  stage_next_region;

  wire        head_line_end = head_data[24];
  wire [7:0]  head_region   = head_data[23:16];
  wire [15:0] head_length   = head_data[15:0];

  // Remaining length against the beat
  // cur_short keeps the compare with one beat (at most 8 pixels left) in a
  // register, so the window's moves and the threshold read that follows
  // them do not wait for a 16-bit compare.
  wire below_beat  = cur_short & ~cur_remaining[3];
  wire exact_beat  = cur_short & cur_remaining[3];
  wire beyond_beat = ~cur_short;
  wire cur_ends    = below_beat & (cur_remaining[2:0] != 3'd0);
  wire next_ready  = next_valid & ~take_settling;

  // Beat classes
  wire start     = beat_valid & beat_swath_start;
  assign finish  = beat_valid & beat_swath_end;
  wire line_end  = beat_valid & beat_line_end;
  wire stray     = beat_valid & ~beat_swath_start & idle;
  wire nested    = start & ~idle;
  wire beat_map  = start ? (map_ready & idle) : mapping;
  wire active    = beat_valid & beat_map;

  // Beat checks
  wire underrun       = active & below_beat & ~next_ready;
  wire late_line_end  = exact_beat & (cur_line_end != line_end);
  wire early_line_end = cur_ends & cur_line_end;
  wire lost_line_end  = ~exact_beat & line_end;
  wire marker         = active & (late_line_end | early_line_end | lost_line_end);
  wire good           = active & ~underrun & ~marker;

  // Window moves
  assign flush = finish | swap;
  assign shift = good & (below_beat | (exact_beat & next_ready));
  assign take  = head_valid & (~next_valid | shift) & ~flush;
  assign take_pending = take_settling;

  // The next slot keeps its length less one beat, so the new remaining
  // length after a boundary is a single add of the pixels already used.
  wire [15:0] shifted_remaining = next_base + {12'd0, cur_remaining[3:0]};
  wire [15:0] stepped_remaining = cur_remaining - 16'd8;
  wire        stepped_short     = (cur_remaining[15:5] == 11'd0) & (~cur_remaining[4] | (cur_remaining[3:0] == 4'd0));
  wire        shifted_short     = next_short & (cur_remaining[3:0] == 4'd0);

  reg [7:0] mask;
  integer pixel;

  always @* begin
    for (pixel = 0; pixel < 8; pixel = pixel + 1)
      mask[pixel] = below_beat & (pixel >= cur_remaining[2:0]);
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_remaining <= 16'd0;
      cur_short <= 1'b1;
      cur_line_end <= 1'b0;
      next_valid <= 1'b0;
      next_short <= 1'b0;
      next_line_end <= 1'b0;
      take_settling <= 1'b0;
    end else if (flush) begin
      cur_remaining <= 16'd0;
      cur_short <= 1'b1;
      cur_line_end <= 1'b0;
      next_valid <= 1'b0;
      take_settling <= 1'b0;
    end else begin
      if (good & beyond_beat) begin
        cur_remaining <= stepped_remaining;
        cur_short <= stepped_short;
      end else if (shift) begin
        cur_remaining <= shifted_remaining;
        cur_short <= shifted_short;
        cur_line_end <= next_line_end;
      end else if (good) begin
        cur_remaining <= 16'd0;
        cur_short <= 1'b1;
        cur_line_end <= 1'b0;
      end

      if (take) begin
        next_valid <= 1'b1;
        next_short <= (head_length == 16'd16);
        next_line_end <= head_line_end;
      end else if (shift) begin
        next_valid <= 1'b0;
      end

      take_settling <= take;
    end
  end

  always @(posedge clk) begin
    if (shift)
      cur_region <= next_region;
    if (take)
      next_region <= head_region;
    if (take)
      next_base <= head_length - 16'd8;
  end

  // Swath state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
      mapping <= 1'b0;
      map_ready <= 1'b0;
    end else begin
      if (finish)
        idle <= 1'b1;
      else if (start)
        idle <= 1'b0;

      if (beat_valid)
        mapping <= good & ~finish;

      if (swap)
        map_ready <= 1'b1;
      else if (start | finish)
        map_ready <= 1'b0;
    end
  end

  // Error flags, renewed at each swath start
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_flag <= 1'b0;
      marker_flag <= 1'b0;
      code_flag <= 1'b0;
      missed_flag <= 1'b0;
    end else if (start) begin
      underrun_flag <= underrun;
      marker_flag <= marker | nested;
      code_flag <= decoder_error;
      missed_flag <= ~map_ready | nested;
    end else begin
      underrun_flag <= underrun_flag | underrun;
      marker_flag <= marker_flag | marker | stray;
      code_flag <= code_flag | (decoder_error & ~idle);
    end
  end

  assign lane_idle   = idle;
  assign error_flags = {missed_flag, code_flag, marker_flag, underrun_flag};

  // Expand stage registers
  wire stage_clk;

  cae_clock_gate u_stage_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_mode(test_mode),
    .gated_clk(stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_pixels <= beat_pixels;
    stage_mapped <= good;
    stage_mask <= mask;
    stage_cur_region <= cur_region;
    stage_next_region <= next_region;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_line_start <= 1'b0;
      stage_line_end <= 1'b0;
      stage_swath_start <= 1'b0;
      stage_swath_end <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
      stage_line_start <= beat_valid & beat_line_start;
      stage_line_end <= beat_valid & beat_line_end;
      stage_swath_start <= beat_valid & beat_swath_start;
      stage_swath_end <= beat_valid & beat_swath_end;
    end
  end

  assign expand_valid       = stage_valid;
  assign expand_line_start  = stage_line_start;
  assign expand_line_end    = stage_line_end;
  assign expand_swath_start = stage_swath_start;
  assign expand_swath_end   = stage_swath_end;
  assign expand_pixels      = stage_pixels;
  assign expand_mapped      = stage_mapped;
  assign expand_mask        = stage_mask;
  assign expand_cur_region  = stage_cur_region;
  assign expand_next_region = stage_next_region;

endmodule

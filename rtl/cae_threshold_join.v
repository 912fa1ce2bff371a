// Threshold lookup and pixel join of the lane.
// A run's record is read from the active threshold bank in the cycle in
// which the run enters the expander's next slot. It lands in the bank's own
// DOUT register two cycles later and then follows the run through the
// window. The join picks, pixel by pixel, the current or the next run's
// region and threshold pair, or zeros for an unmapped beat.

module cae_threshold_join (
  input          clk,
  input          rst_n,
  input          test_mode,
  input          active_bank,
  input          take,
  input          take_pending,
  input  [7:0]   take_region,
  input          shift,
  input          flush,
  input          beat_valid,
  input  [23:0]  bank0_data,
  input  [23:0]  bank1_data,
  output         read_enable,
  output [7:0]   read_address,
  input          expand_valid,
  input          expand_line_start,
  input          expand_line_end,
  input          expand_swath_start,
  input          expand_swath_end,
  input  [95:0]  expand_pixels,
  input          expand_mapped,
  input  [7:0]   expand_mask,
  input  [7:0]   expand_cur_region,
  input  [7:0]   expand_next_region,
  output         join_valid,
  output         join_line_start,
  output         join_line_end,
  output         join_swath_start,
  output         join_swath_end,
  output [95:0]  join_pixels,
  output [63:0]  join_region,
  output [191:0] join_threshold
);

  assign read_enable  = take;
  assign read_address = take_region;

  // DOUT registers at the macro pins
  reg [23:0] bank0_record;
  reg [23:0] bank1_record;
  wire bank0_clk;
  wire bank1_clk;
  wire bank0_load = take_pending & ~active_bank;
  wire bank1_load = take_pending & active_bank;

  cae_clock_gate u_bank0_gate (
    .clk(clk),
    .enable(bank0_load),
    .test_mode(test_mode),
    .gated_clk(bank0_clk)
  );

  cae_clock_gate u_bank1_gate (
    .clk(clk),
    .enable(bank1_load),
    .test_mode(test_mode),
    .gated_clk(bank1_clk)
  );

  always @(posedge bank0_clk)
    bank0_record <= bank0_data;

  always @(posedge bank1_clk)
    bank1_record <= bank1_data;

  // Records of the window
  reg        record_arriving;
  reg [23:0] next_record;
  reg [23:0] cur_record;

  wire [23:0] fetched_record  = active_bank ? bank1_record : bank0_record;
  wire [23:0] next_record_now = record_arriving ? fetched_record : next_record;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      record_arriving <= 1'b0;
    else
      record_arriving <= take_pending & ~flush;
  end

  always @(posedge clk) begin
    if (record_arriving)
      next_record <= fetched_record;
    if (shift)
      cur_record <= next_record_now;
  end

  // Records of the beat, alongside the expand stage
  reg [23:0] stage_cur_record;
  reg [23:0] stage_next_record;
  wire stage_clk;

  cae_clock_gate u_stage_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_mode(test_mode),
    .gated_clk(stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_cur_record <= cur_record;
    stage_next_record <= next_record_now;
  end

  // Join stage
  reg         valid_q;
  reg         line_start_q;
  reg         line_end_q;
  reg         swath_start_q;
  reg         swath_end_q;
  reg [95:0]  pixels_q;
  reg [63:0]  region_q;
  reg [191:0] threshold_q;
  wire join_clk;

  cae_clock_gate u_join_gate (
    .clk(clk),
    .enable(expand_valid),
    .test_mode(test_mode),
    .gated_clk(join_clk)
  );

  integer pixel;

  always @(posedge join_clk) begin
    pixels_q <= expand_pixels;
    for (pixel = 0; pixel < 8; pixel = pixel + 1) begin
      if (!expand_mapped) begin
        region_q[pixel*8 +: 8] <= 8'd0;
        threshold_q[pixel*24 +: 24] <= 24'd0;
      end else if (expand_mask[pixel]) begin
        region_q[pixel*8 +: 8] <= expand_next_region;
        threshold_q[pixel*24 +: 24] <= stage_next_record;
      end else begin
        region_q[pixel*8 +: 8] <= expand_cur_region;
        threshold_q[pixel*24 +: 24] <= stage_cur_record;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      line_start_q <= 1'b0;
      line_end_q <= 1'b0;
      swath_start_q <= 1'b0;
      swath_end_q <= 1'b0;
    end else begin
      valid_q <= expand_valid;
      line_start_q <= expand_line_start;
      line_end_q <= expand_line_end;
      swath_start_q <= expand_swath_start;
      swath_end_q <= expand_swath_end;
    end
  end

  assign join_valid       = valid_q;
  assign join_line_start  = line_start_q;
  assign join_line_end    = line_end_q;
  assign join_swath_start = swath_start_q;
  assign join_swath_end   = swath_end_q;
  assign join_pixels      = pixels_q;
  assign join_region      = region_q;
  assign join_threshold   = threshold_q;

endmodule

// Clock of the join proof: one edge for every step of the solver

module join_proof (
  input         rst_n,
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
  input  [23:0] bank0_data,
  input  [23:0] bank1_data
);

  reg clk;

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  join_pair pair (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_line_start(beat_line_start),
    .beat_line_end(beat_line_end),
    .beat_swath_start(beat_swath_start),
    .beat_swath_end(beat_swath_end),
    .beat_pixels(beat_pixels),
    .swap(swap),
    .decoder_error(decoder_error),
    .head_valid(head_valid),
    .head_data(head_data),
    .bank0_data(bank0_data),
    .bank1_data(bank1_data)
  );

endmodule

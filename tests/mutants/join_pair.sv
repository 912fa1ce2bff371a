// The threshold join and its mutant that loads the next record in every cycle, side by side behind
// one expander, as the lane connects them. The expander's beats, FIFO head, swap and the threshold
// banks' read data are free. Both joins start alike from a reset.

module join_pair (
  input         clk,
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

  // The bank select flips with every swap, as in the lane
  reg active_bank;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      active_bank <= 1'b0;
    else if (swap)
      active_bank <= ~active_bank;

  wire        take;
  wire        take_pending;
  wire        shift;
  wire        finish;
  wire        flush;
  wire        lane_idle;
  wire [3:0]  error_flags;
  wire        expand_valid;
  wire        expand_line_start;
  wire        expand_line_end;
  wire        expand_swath_start;
  wire        expand_swath_end;
  wire [95:0] expand_pixels;
  wire        expand_mapped;
  wire [7:0]  expand_mask;
  wire [7:0]  expand_cur_region;
  wire [7:0]  expand_next_region;

  cae_expander expander (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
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
    .take(take),
    .take_pending(take_pending),
    .shift(shift),
    .finish(finish),
    .flush(flush),
    .lane_idle(lane_idle),
    .error_flags(error_flags),
    .expand_valid(expand_valid),
    .expand_line_start(expand_line_start),
    .expand_line_end(expand_line_end),
    .expand_swath_start(expand_swath_start),
    .expand_swath_end(expand_swath_end),
    .expand_pixels(expand_pixels),
    .expand_mapped(expand_mapped),
    .expand_mask(expand_mask),
    .expand_cur_region(expand_cur_region),
    .expand_next_region(expand_next_region)
  );

  wire         original_read;
  wire [7:0]   original_address;
  wire         original_valid;
  wire [3:0]   original_marks;
  wire [95:0]  original_pixels;
  wire [63:0]  original_region;
  wire [191:0] original_threshold;
  wire         mutant_read;
  wire [7:0]   mutant_address;
  wire         mutant_valid;
  wire [3:0]   mutant_marks;
  wire [95:0]  mutant_pixels;
  wire [63:0]  mutant_region;
  wire [191:0] mutant_threshold;

  cae_threshold_join original (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .active_bank(active_bank),
    .take(take),
    .take_pending(take_pending),
    .take_region(head_data[23:16]),
    .shift(shift),
    .flush(flush),
    .beat_valid(beat_valid),
    .bank0_data(bank0_data),
    .bank1_data(bank1_data),
    .read_enable(original_read),
    .read_address(original_address),
    .expand_valid(expand_valid),
    .expand_line_start(expand_line_start),
    .expand_line_end(expand_line_end),
    .expand_swath_start(expand_swath_start),
    .expand_swath_end(expand_swath_end),
    .expand_pixels(expand_pixels),
    .expand_mapped(expand_mapped),
    .expand_mask(expand_mask),
    .expand_cur_region(expand_cur_region),
    .expand_next_region(expand_next_region),
    .join_valid(original_valid),
    .join_line_start(original_marks[0]),
    .join_line_end(original_marks[1]),
    .join_swath_start(original_marks[2]),
    .join_swath_end(original_marks[3]),
    .join_pixels(original_pixels),
    .join_region(original_region),
    .join_threshold(original_threshold)
  );

  cae_threshold_join_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .active_bank(active_bank),
    .take(take),
    .take_pending(take_pending),
    .take_region(head_data[23:16]),
    .shift(shift),
    .flush(flush),
    .beat_valid(beat_valid),
    .bank0_data(bank0_data),
    .bank1_data(bank1_data),
    .read_enable(mutant_read),
    .read_address(mutant_address),
    .expand_valid(expand_valid),
    .expand_line_start(expand_line_start),
    .expand_line_end(expand_line_end),
    .expand_swath_start(expand_swath_start),
    .expand_swath_end(expand_swath_end),
    .expand_pixels(expand_pixels),
    .expand_mapped(expand_mapped),
    .expand_mask(expand_mask),
    .expand_cur_region(expand_cur_region),
    .expand_next_region(expand_next_region),
    .join_valid(mutant_valid),
    .join_line_start(mutant_marks[0]),
    .join_line_end(mutant_marks[1]),
    .join_swath_start(mutant_marks[2]),
    .join_swath_end(mutant_marks[3]),
    .join_pixels(mutant_pixels),
    .join_region(mutant_region),
    .join_threshold(mutant_threshold)
  );

  // Start from a reset, with every register of the mutant as the original's
  `define SAME(name) (original.name == mutant.name)
  wire same_records = `SAME(bank0_record) && `SAME(bank1_record) && `SAME(record_arriving) &&
                      `SAME(cur_record) && `SAME(stage_cur_record) && `SAME(valid_q) &&
                      `SAME(line_start_q) && `SAME(line_end_q) && `SAME(swath_start_q) &&
                      `SAME(swath_end_q) && `SAME(pixels_q) && `SAME(region_q) && `SAME(threshold_q) &&
                      `SAME(u_bank0_gate.u_cell.enable) && `SAME(u_bank1_gate.u_cell.enable) &&
                      `SAME(u_stage_gate.u_cell.enable) && `SAME(u_join_gate.u_cell.enable);

  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started) begin
      assume (!rst_n);
      assume (same_records && `SAME(next_record) && `SAME(stage_next_record));
    end
  end

  always @* begin
    if (started) begin
      // claim: the lane's output registers see the same beats
      claim_read: assert (original_read == mutant_read && original_address == mutant_address);
      claim_beat: assert (original_valid == mutant_valid && original_marks == mutant_marks &&
                          original_pixels == mutant_pixels && original_region == mutant_region);
      claim_threshold: assert (original_threshold == mutant_threshold);
    end
  end

  // Invariants for the induction, left out where a bad input is to fail on the claim itself
`ifndef CLAIM_ONLY
  // The next slot is ready once its record has arrived and been stored, and from then until the
  // next take the bank's read register holds that record
  wire next_stored = expander.next_valid && !expander.take_settling && !original.record_arriving;

  always @* begin
    if (started) begin
      assert (same_records);
      assert (!expander.take_settling || expander.next_valid);
      assert (!next_stored || (original.next_record == original.fetched_record &&
                               mutant.next_record == original.fetched_record));
      assert (!(expander.stage_mapped && expander.stage_mask != 8'd0) || `SAME(stage_next_record));
    end
  end
`endif

endmodule

// A lane behind the core reset synchronizer of the top, as it is placed.
// The proofs of the lane's mutants run on this module.

module lane_in_top (
  input          clk,
  input          rst_n,
  input          test_mode,
  input          scan_en,
  input  [1:0]   scan_in,
  output [1:0]   scan_out,
  input          pix_in_valid,
  input  [95:0]  pix_in_data,
  input          pix_in_line_start,
  input          pix_in_line_end,
  input          pix_in_swath_start,
  input          pix_in_swath_end,
  output         pix_out_valid,
  output [95:0]  pix_out_pixel,
  output [63:0]  pix_out_region,
  output [191:0] pix_out_threshold,
  output         pix_out_line_start,
  output         pix_out_line_end,
  output         pix_out_swath_start,
  output         pix_out_swath_end,
  input          wr_valid,
  input          wr_bank,
  input  [8:0]   wr_addr,
  input  [31:0]  wr_data,
  input          wr_last,
  input          seq_swap,
  input          seq_clear,
  output         seq_idle,
  output [1:0]   seq_full,
  output [3:0]   seq_error
);

  wire core_rst_n;

  cae_reset_sync u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  cae_lane u_lane (
    .clk(clk),
    .rst_n(core_rst_n),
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
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_last(wr_last),
    .seq_swap(seq_swap),
    .seq_clear(seq_clear),
    .seq_idle(seq_idle),
    .seq_full(seq_full),
    .seq_error(seq_error)
  );

endmodule

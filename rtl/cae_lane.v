// Lane partition: care-area expansion of one sensor tap.
// The run decoder reads the active run-code bank ahead of the pixels into
// the lookahead FIFO, the expander cuts the runs into beats, and the join
// adds each pixel's region and threshold pair from the active threshold
// bank. Fills write the shadow banks, and a swap exchanges both pairs.
// Every port but clock, reset and test is registered at the boundary, and a
// beat takes exactly four cycles from the input ports to the output ports.

module cae_lane #(
  parameter LOOKAHEAD_DEPTH = 48
) (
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

  function integer bits_for;
    input integer value;
    begin
      bits_for = 1;
      while ((1 << bits_for) <= value)
        bits_for = bits_for + 1;
    end
  endfunction

  localparam COUNT_WIDTH = bits_for(LOOKAHEAD_DEPTH);

  // Scan chains are stitched in the layout
  assign scan_out = 2'b00;

  // Pixel input registers
  reg        in_valid;
  reg        in_line_start;
  reg        in_line_end;
  reg        in_swath_start;
  reg        in_swath_end;
  reg [95:0] in_pixels;
  wire       in_clk;

  cae_clock_gate u_in_gate (
    .clk(clk),
    .enable(pix_in_valid),
    .test_mode(test_mode),
    .gated_clk(in_clk)
  );

  always @(posedge in_clk)
    in_pixels <= pix_in_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_line_start <= 1'b0;
      in_line_end <= 1'b0;
      in_swath_start <= 1'b0;
      in_swath_end <= 1'b0;
    end else begin
      in_valid <= pix_in_valid;
      in_line_start <= pix_in_line_start;
      in_line_end <= pix_in_line_end;
      in_swath_start <= pix_in_swath_start;
      in_swath_end <= pix_in_swath_end;
    end
  end

  // Write and sequencer input registers
  reg        write_valid;
  reg        write_bank;
  reg        write_last;
  reg [8:0]  write_address;
  reg [31:0] write_data;
  reg        swap_pulse;
  reg        clear_pulse;
  wire       write_clk;

  cae_clock_gate u_write_gate (
    .clk(clk),
    .enable(wr_valid),
    .test_mode(test_mode),
    .gated_clk(write_clk)
  );

  always @(posedge write_clk) begin
    write_address <= wr_addr;
    write_data <= wr_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_bank <= 1'b0;
      write_last <= 1'b0;
      swap_pulse <= 1'b0;
      clear_pulse <= 1'b0;
    end else begin
      write_valid <= wr_valid;
      write_bank <= wr_bank;
      write_last <= wr_last;
      swap_pulse <= seq_swap;
      clear_pulse <= seq_clear;
    end
  end

  // Bank select and shadow full flags
  reg active_bank;
  reg run_full;
  reg threshold_full;

  wire run_write       = write_valid & ~write_bank;
  wire threshold_write = write_valid & write_bank;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      run_full <= 1'b0;
      threshold_full <= 1'b0;
    end else begin
      if (swap_pulse)
        active_bank <= ~active_bank;

      if (swap_pulse | clear_pulse)
        run_full <= 1'b0;
      else if (run_write & write_last)
        run_full <= 1'b1;

      if (swap_pulse | clear_pulse)
        threshold_full <= 1'b0;
      else if (threshold_write & write_last)
        threshold_full <= 1'b1;
    end
  end

  assign seq_full = {threshold_full, run_full};

  // Unit connections
  wire                   code_read;
  wire [8:0]             code_address;
  wire                   push;
  wire [24:0]            push_data;
  wire                   decoder_error;
  wire                   head_valid;
  wire [24:0]            head_data;
  wire [COUNT_WIDTH-1:0] fifo_count;
  wire                   take;
  wire                   take_pending;
  wire                   shift;
  wire                   finish;
  wire                   flush;
  wire                   record_read;
  wire [7:0]             record_address;
  wire [31:0]            run_bank0_data;
  wire [31:0]            run_bank1_data;
  wire [31:0]            threshold_bank0_data;
  wire [31:0]            threshold_bank1_data;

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

  wire         join_valid;
  wire         join_line_start;
  wire         join_line_end;
  wire         join_swath_start;
  wire         join_swath_end;
  wire [95:0]  join_pixels;
  wire [63:0]  join_region;
  wire [191:0] join_threshold;

  // Run-code banks: the active one is read by the decoder, the shadow one written
  wire       run0_enable  = active_bank ? run_write : code_read;
  wire       run0_write   = active_bank & run_write;
  wire [8:0] run0_address = active_bank ? write_address : code_address;
  wire       run1_enable  = active_bank ? code_read : run_write;
  wire       run1_write   = ~active_bank & run_write;
  wire [8:0] run1_address = active_bank ? code_address : write_address;

  cae_sram_512x32 u_run_bank0 (
    .clk(clk),
    .enable(run0_enable),
    .write_enable(run0_write),
    .address(run0_address),
    .write_data(write_data),
    .read_data(run_bank0_data)
  );

  cae_sram_512x32 u_run_bank1 (
    .clk(clk),
    .enable(run1_enable),
    .write_enable(run1_write),
    .address(run1_address),
    .write_data(write_data),
    .read_data(run_bank1_data)
  );

  // Threshold banks, alike
  wire       threshold0_enable  = active_bank ? threshold_write : record_read;
  wire       threshold0_write   = active_bank & threshold_write;
  wire [7:0] threshold0_address = active_bank ? write_address[7:0] : record_address;
  wire       threshold1_enable  = active_bank ? record_read : threshold_write;
  wire       threshold1_write   = ~active_bank & threshold_write;
  wire [7:0] threshold1_address = active_bank ? record_address : write_address[7:0];

  cae_sram_256x32 u_threshold_bank0 (
    .clk(clk),
    .enable(threshold0_enable),
    .write_enable(threshold0_write),
    .address(threshold0_address),
    .write_data(write_data),
    .read_data(threshold_bank0_data)
  );

  cae_sram_256x32 u_threshold_bank1 (
    .clk(clk),
    .enable(threshold1_enable),
    .write_enable(threshold1_write),
    .address(threshold1_address),
    .write_data(write_data),
    .read_data(threshold_bank1_data)
  );

  // Map path
  cae_run_decoder #(
    .DEPTH(LOOKAHEAD_DEPTH),
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .restart(swap_pulse),
    .stop(finish),
    .active_bank(active_bank),
    .fifo_count(fifo_count),
    .bank0_data(run_bank0_data),
    .bank1_data(run_bank1_data),
    .read_enable(code_read),
    .read_address(code_address),
    .push(push),
    .push_data(push_data),
    .code_error(decoder_error)
  );

  cae_lookahead_fifo #(
    .DEPTH(LOOKAHEAD_DEPTH),
    .WIDTH(25),
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .flush(flush),
    .push(push),
    .push_data(push_data),
    .pop(take),
    .head_valid(head_valid),
    .head_data(head_data),
    .count(fifo_count)
  );

  cae_expander u_expander (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .beat_valid(in_valid),
    .beat_line_start(in_line_start),
    .beat_line_end(in_line_end),
    .beat_swath_start(in_swath_start),
    .beat_swath_end(in_swath_end),
    .beat_pixels(in_pixels),
    .swap(swap_pulse),
    .decoder_error(decoder_error),
    .head_valid(head_valid),
    .head_data(head_data),
    .take(take),
    .take_pending(take_pending),
    .shift(shift),
    .finish(finish),
    .flush(flush),
    .lane_idle(seq_idle),
    .error_flags(seq_error),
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

  cae_threshold_join u_join (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .active_bank(active_bank),
    .take(take),
    .take_pending(take_pending),
    .take_region(head_data[23:16]),
    .shift(shift),
    .flush(flush),
    .beat_valid(in_valid),
    .bank0_data(threshold_bank0_data[23:0]),
    .bank1_data(threshold_bank1_data[23:0]),
    .read_enable(record_read),
    .read_address(record_address),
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
    .join_valid(join_valid),
    .join_line_start(join_line_start),
    .join_line_end(join_line_end),
    .join_swath_start(join_swath_start),
    .join_swath_end(join_swath_end),
    .join_pixels(join_pixels),
    .join_region(join_region),
    .join_threshold(join_threshold)
  );

  // Pixel output registers
  reg         out_valid;
  reg         out_line_start;
  reg         out_line_end;
  reg         out_swath_start;
  reg         out_swath_end;
  reg [95:0]  out_pixels;
  reg [63:0]  out_region;
  reg [191:0] out_threshold;
  wire        out_clk;

  cae_clock_gate u_out_gate (
    .clk(clk),
    .enable(join_valid),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  always @(posedge out_clk) begin
    out_pixels <= join_pixels;
    out_region <= join_region;
    out_threshold <= join_threshold;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_line_start <= 1'b0;
      out_line_end <= 1'b0;
      out_swath_start <= 1'b0;
      out_swath_end <= 1'b0;
    end else begin
      out_valid <= join_valid;
      out_line_start <= join_line_start;
      out_line_end <= join_line_end;
      out_swath_start <= join_swath_start;
      out_swath_end <= join_swath_end;
    end
  end

  assign pix_out_valid       = out_valid;
  assign pix_out_pixel       = out_pixels;
  assign pix_out_region      = out_region;
  assign pix_out_threshold   = out_threshold;
  assign pix_out_line_start  = out_line_start;
  assign pix_out_line_end    = out_line_end;
  assign pix_out_swath_start = out_swath_start;
  assign pix_out_swath_end   = out_swath_end;

endmodule

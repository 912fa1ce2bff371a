// Control outputs of cae_top known in and after reset, in a four-state run from an unknown start
`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 8.47;
  localparam real RING_PERIOD_NS = 25.0;
  localparam real RESET_NS = 300.0;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int errors = 0;
  int checks = 0;
  bit checking = 1'b0;

  wire [3:0] pix_out_valid;
  wire [3:0] pix_out_line_start;
  wire [3:0] pix_out_line_end;
  wire [3:0] pix_out_swath_start;
  wire [3:0] pix_out_swath_end;
  wire fetch_req_valid;
  wire fetch_rsp_ready;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  // Every input held at a known value. The fetch controller is held not ready, so that a request
  // flop left unknown stays unknown rather than being cleared by a handshake.
  cae_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'h000),
    .scan_out(),
    .pix_in_valid(4'h0),
    .pix_in_data(384'h0),
    .pix_in_line_start(4'h0),
    .pix_in_line_end(4'h0),
    .pix_in_swath_start(4'h0),
    .pix_in_swath_end(4'h0),
    .pix_out_valid(pix_out_valid),
    .pix_out_pixel(),
    .pix_out_region(),
    .pix_out_threshold(),
    .pix_out_line_start(pix_out_line_start),
    .pix_out_line_end(pix_out_line_end),
    .pix_out_swath_start(pix_out_swath_start),
    .pix_out_swath_end(pix_out_swath_end),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(1'b0),
    .fetch_req_addr(),
    .fetch_req_len(),
    .fetch_rsp_valid(1'b0),
    .fetch_rsp_ready(fetch_rsp_ready),
    .fetch_rsp_data(64'h0),
    .fetch_rsp_last(1'b0),
    .ring_in_data(8'h00),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  task automatic expect_known(string name, bit unknown, string value);
    checks++;
    if (unknown) begin
      if (errors++ < 20)
        $display("FAIL at %0.2f ns: %s is %s", $realtime, name, value);
    end
  endtask

  `define EXPECT_KNOWN(signal) expect_known(`"signal`", $isunknown(signal), $sformatf("%b", signal))

  // Core outputs in the middle of each core cycle
  always @(negedge clk)
    if (checking) begin
      `EXPECT_KNOWN(pix_out_valid);
      `EXPECT_KNOWN(pix_out_line_start);
      `EXPECT_KNOWN(pix_out_line_end);
      `EXPECT_KNOWN(pix_out_swath_start);
      `EXPECT_KNOWN(pix_out_swath_end);
      `EXPECT_KNOWN(fetch_req_valid);
      `EXPECT_KNOWN(fetch_rsp_ready);
    end

  // Ring outputs in the middle of each ring cycle
  always @(negedge ring_clk)
    if (checking) begin
      `EXPECT_KNOWN(ring_out_frame);
      `EXPECT_KNOWN(ring_out_data);
    end

  initial begin
    // The outputs are held at 0 in reset, so they are checked from a few cycles into it.
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    #(RESET_NS);
    @(negedge clk) rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;

    // Both synchronizers release after two edges of their clock
    repeat (2 + SETTLE_CYCLES) @(posedge ring_clk);
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("four_state: %0d samples of the control outputs, in and after reset", checks);
    if (errors > 0 || checks == 0) begin
      $display("four_state: %0d unknown samples", errors);
      $error("control outputs unknown in or after reset");
    end else begin
      $display("four_state: every control output known");
    end
    $finish;
  end

endmodule

// Care-area expander top: four lanes, pixel stations, write spine, fetch port, sequencer and ring node.
// A beat on the west pins passes the west station, four lane stages and the east
// station, so it leaves six cycles later on every tap. The north strip fetches the
// next swath's maps into the lanes' shadow banks over one write spine, and the
// sequencer swaps all lanes at once. The ring node runs on ring_clk and talks to
// the core only through handshakes and synchronized status levels.
module cae_top #(
    parameter RING_NODE = 5
) (
    // Clocks and resets
    input           clk,
    input           rst_n,
    input           ring_clk,
    input           ring_rst_n,

    // Test
    input           test_mode,
    input           scan_en,
    input    [11:0] scan_in,
    output   [11:0] scan_out,

    // Pixel in, west
    input     [3:0] pix_in_valid,
    input   [383:0] pix_in_data,
    input     [3:0] pix_in_line_start,
    input     [3:0] pix_in_line_end,
    input     [3:0] pix_in_swath_start,
    input     [3:0] pix_in_swath_end,

    // Pixel out, east
    output    [3:0] pix_out_valid,
    output  [383:0] pix_out_pixel,
    output  [255:0] pix_out_region,
    output  [767:0] pix_out_threshold,
    output    [3:0] pix_out_line_start,
    output    [3:0] pix_out_line_end,
    output    [3:0] pix_out_swath_start,
    output    [3:0] pix_out_swath_end,

    // Fetch, north
    output          fetch_req_valid,
    input           fetch_req_ready,
    output   [31:0] fetch_req_addr,
    output    [7:0] fetch_req_len,
    input           fetch_rsp_valid,
    output          fetch_rsp_ready,
    input    [63:0] fetch_rsp_data,
    input           fetch_rsp_last,

    // Register ring, south
    input     [7:0] ring_in_data,
    input           ring_in_frame,
    output    [7:0] ring_out_data,
    output          ring_out_frame
);

    // The top's own chains are stitched in the layout
    assign scan_out[11:8] = 4'd0;

    // Resets
    wire core_rst_n;
    wire ring_sync_rst_n;

    cae_reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_n)
    );

    cae_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (ring_sync_rst_n)
    );

    // West stations
    wire   [3:0] west_valid;
    wire  [15:0] west_mark;
    wire [383:0] west_data;

    cae_station #(
        .DATA_WIDTH (96),
        .MARK_WIDTH (4)
    ) u_west0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .in_valid  (pix_in_valid[0]),
        .in_mark   ({pix_in_swath_end[0], pix_in_swath_start[0], pix_in_line_end[0], pix_in_line_start[0]}),
        .in_data   (pix_in_data[95:0]),
        .out_valid (west_valid[0]),
        .out_mark  (west_mark[3:0]),
        .out_data  (west_data[95:0])
    );

    cae_station #(
        .DATA_WIDTH (96),
        .MARK_WIDTH (4)
    ) u_west1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .in_valid  (pix_in_valid[1]),
        .in_mark   ({pix_in_swath_end[1], pix_in_swath_start[1], pix_in_line_end[1], pix_in_line_start[1]}),
        .in_data   (pix_in_data[191:96]),
        .out_valid (west_valid[1]),
        .out_mark  (west_mark[7:4]),
        .out_data  (west_data[191:96])
    );

    cae_station #(
        .DATA_WIDTH (96),
        .MARK_WIDTH (4)
    ) u_west2 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .in_valid  (pix_in_valid[2]),
        .in_mark   ({pix_in_swath_end[2], pix_in_swath_start[2], pix_in_line_end[2], pix_in_line_start[2]}),
        .in_data   (pix_in_data[287:192]),
        .out_valid (west_valid[2]),
        .out_mark  (west_mark[11:8]),
        .out_data  (west_data[287:192])
    );

    cae_station #(
        .DATA_WIDTH (96),
        .MARK_WIDTH (4)
    ) u_west3 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .in_valid  (pix_in_valid[3]),
        .in_mark   ({pix_in_swath_end[3], pix_in_swath_start[3], pix_in_line_end[3], pix_in_line_start[3]}),
        .in_data   (pix_in_data[383:288]),
        .out_valid (west_valid[3]),
        .out_mark  (west_mark[15:12]),
        .out_data  (west_data[383:288])
    );

    // Fetch port
    wire         job_start;
    wire  [31:0] job_addr;
    wire   [7:0] job_len;
    wire         fetch_idle;
    wire         beat_valid;
    wire  [63:0] beat_data;
    wire   [7:0] beat_index;
    wire         beat_final;
    wire         fetch_error;
    wire         fill_start;

    cae_fetch u_fetch (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .start           (job_start),
        .start_addr      (job_addr[31:3]),
        .start_len       (job_len),
        .idle            (fetch_idle),
        .fetch_req_valid (fetch_req_valid),
        .fetch_req_ready (fetch_req_ready),
        .fetch_req_addr  (fetch_req_addr),
        .fetch_req_len   (fetch_req_len),
        .fetch_rsp_valid (fetch_rsp_valid),
        .fetch_rsp_ready (fetch_rsp_ready),
        .fetch_rsp_data  (fetch_rsp_data),
        .fetch_rsp_last  (fetch_rsp_last),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_index      (beat_index),
        .beat_final      (beat_final),
        .error_clear     (fill_start),
        .error           (fetch_error)
    );

    // Prefetch arbiter, head of the write spine
    wire [127:0] run_base;
    wire [127:0] thr_base;
    wire         fill_busy;
    wire         spine_valid;
    wire   [1:0] spine_lane;
    wire         spine_bank;
    wire   [8:0] spine_addr;
    wire  [31:0] spine_data;
    wire         spine_last;

    cae_prefetch_arbiter u_arbiter (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .fill_start (fill_start),
        .run_base   (run_base),
        .thr_base   (thr_base),
        .fill_busy  (fill_busy),
        .job_start  (job_start),
        .job_addr   (job_addr),
        .job_len    (job_len),
        .fetch_idle (fetch_idle),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_index (beat_index),
        .beat_final (beat_final),
        .wr_valid   (spine_valid),
        .wr_lane    (spine_lane),
        .wr_bank    (spine_bank),
        .wr_addr    (spine_addr),
        .wr_data    (spine_data),
        .wr_last    (spine_last)
    );

    // Spine hops, one per lane, each the same depth from the arbiter
    wire  [41:0] spine_word = {spine_bank, spine_addr, spine_data};
    wire   [3:0] hop_valid;
    wire   [3:0] hop_last;
    wire [167:0] hop_word;

    cae_station #(
        .DATA_WIDTH (42),
        .MARK_WIDTH (1)
    ) u_hop0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .in_valid  (spine_valid & (spine_lane == 2'd0)),
        .in_mark   (spine_last),
        .in_data   (spine_word),
        .out_valid (hop_valid[0]),
        .out_mark  (hop_last[0]),
        .out_data  (hop_word[41:0])
    );

    cae_station #(
        .DATA_WIDTH (42),
        .MARK_WIDTH (1)
    ) u_hop1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .in_valid  (spine_valid & (spine_lane == 2'd1)),
        .in_mark   (spine_last),
        .in_data   (spine_word),
        .out_valid (hop_valid[1]),
        .out_mark  (hop_last[1]),
        .out_data  (hop_word[83:42])
    );

    cae_station #(
        .DATA_WIDTH (42),
        .MARK_WIDTH (1)
    ) u_hop2 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .in_valid  (spine_valid & (spine_lane == 2'd2)),
        .in_mark   (spine_last),
        .in_data   (spine_word),
        .out_valid (hop_valid[2]),
        .out_mark  (hop_last[2]),
        .out_data  (hop_word[125:84])
    );

    cae_station #(
        .DATA_WIDTH (42),
        .MARK_WIDTH (1)
    ) u_hop3 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .in_valid  (spine_valid & (spine_lane == 2'd3)),
        .in_mark   (spine_last),
        .in_data   (spine_word),
        .out_valid (hop_valid[3]),
        .out_mark  (hop_last[3]),
        .out_data  (hop_word[167:126])
    );

    // Sequencer hops and lane return registers. The four copies of each hop
    // are equal on purpose: each sits at its own lane's west edge.
    wire       seq_swap;
    wire       seq_clear;
    wire [3:0] lane_idle;
    wire [7:0] lane_full;
    wire [15:0] lane_error;
    reg  [3:0] swap_hop;
    reg  [3:0] clear_hop;
    reg  [3:0] lane_idle_port;
    reg  [7:0] lane_full_port;
    reg [15:0] lane_error_port;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            swap_hop <= 4'd0;
            clear_hop <= 4'd0;
            lane_idle_port <= 4'd0;
            lane_full_port <= 8'd0;
            lane_error_port <= 16'd0;
        end else begin
            swap_hop <= {4{seq_swap}};
            clear_hop <= {4{seq_clear}};
            lane_idle_port <= lane_idle;
            lane_full_port <= lane_full;
            lane_error_port <= lane_error;
        end
    end

    // Lanes
    wire   [3:0] lane_out_valid;
    wire  [15:0] lane_out_mark;
    wire [383:0] lane_out_pixel;
    wire [255:0] lane_out_region;
    wire [767:0] lane_out_threshold;
    wire   [7:0] lane_scan_out;

    assign scan_out[7:0] = lane_scan_out;

    cae_lane u_lane0 (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[1:0]),
        .scan_out            (lane_scan_out[1:0]),
        .pix_in_valid        (west_valid[0]),
        .pix_in_data         (west_data[95:0]),
        .pix_in_line_start   (west_mark[0]),
        .pix_in_line_end     (west_mark[1]),
        .pix_in_swath_start  (west_mark[2]),
        .pix_in_swath_end    (west_mark[3]),
        .pix_out_valid       (lane_out_valid[0]),
        .pix_out_pixel       (lane_out_pixel[95:0]),
        .pix_out_region      (lane_out_region[63:0]),
        .pix_out_threshold   (lane_out_threshold[191:0]),
        .pix_out_line_start  (lane_out_mark[0]),
        .pix_out_line_end    (lane_out_mark[1]),
        .pix_out_swath_start (lane_out_mark[2]),
        .pix_out_swath_end   (lane_out_mark[3]),
        .wr_valid            (hop_valid[0]),
        .wr_bank             (hop_word[41]),
        .wr_addr             (hop_word[40:32]),
        .wr_data             (hop_word[31:0]),
        .wr_last             (hop_last[0]),
        .seq_swap            (swap_hop[0]),
        .seq_clear           (clear_hop[0]),
        .seq_idle            (lane_idle[0]),
        .seq_full            (lane_full[1:0]),
        .seq_error           (lane_error[3:0])
    );

    cae_lane u_lane1 (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[3:2]),
        .scan_out            (lane_scan_out[3:2]),
        .pix_in_valid        (west_valid[1]),
        .pix_in_data         (west_data[191:96]),
        .pix_in_line_start   (west_mark[4]),
        .pix_in_line_end     (west_mark[5]),
        .pix_in_swath_start  (west_mark[6]),
        .pix_in_swath_end    (west_mark[7]),
        .pix_out_valid       (lane_out_valid[1]),
        .pix_out_pixel       (lane_out_pixel[191:96]),
        .pix_out_region      (lane_out_region[127:64]),
        .pix_out_threshold   (lane_out_threshold[383:192]),
        .pix_out_line_start  (lane_out_mark[4]),
        .pix_out_line_end    (lane_out_mark[5]),
        .pix_out_swath_start (lane_out_mark[6]),
        .pix_out_swath_end   (lane_out_mark[7]),
        .wr_valid            (hop_valid[1]),
        .wr_bank             (hop_word[83]),
        .wr_addr             (hop_word[82:74]),
        .wr_data             (hop_word[73:42]),
        .wr_last             (hop_last[1]),
        .seq_swap            (swap_hop[1]),
        .seq_clear           (clear_hop[1]),
        .seq_idle            (lane_idle[1]),
        .seq_full            (lane_full[3:2]),
        .seq_error           (lane_error[7:4])
    );

    cae_lane u_lane2 (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[5:4]),
        .scan_out            (lane_scan_out[5:4]),
        .pix_in_valid        (west_valid[2]),
        .pix_in_data         (west_data[287:192]),
        .pix_in_line_start   (west_mark[8]),
        .pix_in_line_end     (west_mark[9]),
        .pix_in_swath_start  (west_mark[10]),
        .pix_in_swath_end    (west_mark[11]),
        .pix_out_valid       (lane_out_valid[2]),
        .pix_out_pixel       (lane_out_pixel[287:192]),
        .pix_out_region      (lane_out_region[191:128]),
        .pix_out_threshold   (lane_out_threshold[575:384]),
        .pix_out_line_start  (lane_out_mark[8]),
        .pix_out_line_end    (lane_out_mark[9]),
        .pix_out_swath_start (lane_out_mark[10]),
        .pix_out_swath_end   (lane_out_mark[11]),
        .wr_valid            (hop_valid[2]),
        .wr_bank             (hop_word[125]),
        .wr_addr             (hop_word[124:116]),
        .wr_data             (hop_word[115:84]),
        .wr_last             (hop_last[2]),
        .seq_swap            (swap_hop[2]),
        .seq_clear           (clear_hop[2]),
        .seq_idle            (lane_idle[2]),
        .seq_full            (lane_full[5:4]),
        .seq_error           (lane_error[11:8])
    );

    cae_lane u_lane3 (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .scan_in             (scan_in[7:6]),
        .scan_out            (lane_scan_out[7:6]),
        .pix_in_valid        (west_valid[3]),
        .pix_in_data         (west_data[383:288]),
        .pix_in_line_start   (west_mark[12]),
        .pix_in_line_end     (west_mark[13]),
        .pix_in_swath_start  (west_mark[14]),
        .pix_in_swath_end    (west_mark[15]),
        .pix_out_valid       (lane_out_valid[3]),
        .pix_out_pixel       (lane_out_pixel[383:288]),
        .pix_out_region      (lane_out_region[255:192]),
        .pix_out_threshold   (lane_out_threshold[767:576]),
        .pix_out_line_start  (lane_out_mark[12]),
        .pix_out_line_end    (lane_out_mark[13]),
        .pix_out_swath_start (lane_out_mark[14]),
        .pix_out_swath_end   (lane_out_mark[15]),
        .wr_valid            (hop_valid[3]),
        .wr_bank             (hop_word[167]),
        .wr_addr             (hop_word[166:158]),
        .wr_data             (hop_word[157:126]),
        .wr_last             (hop_last[3]),
        .seq_swap            (swap_hop[3]),
        .seq_clear           (clear_hop[3]),
        .seq_idle            (lane_idle[3]),
        .seq_full            (lane_full[7:6]),
        .seq_error           (lane_error[15:12])
    );

    // East stations
    wire  [15:0] east_mark;

    assign pix_out_line_start = {east_mark[12], east_mark[8], east_mark[4], east_mark[0]};
    assign pix_out_line_end = {east_mark[13], east_mark[9], east_mark[5], east_mark[1]};
    assign pix_out_swath_start = {east_mark[14], east_mark[10], east_mark[6], east_mark[2]};
    assign pix_out_swath_end = {east_mark[15], east_mark[11], east_mark[7], east_mark[3]};

    cae_station #(
        .DATA_WIDTH (352),
        .MARK_WIDTH (4)
    ) u_east0 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .in_valid  (lane_out_valid[0]),
        .in_mark   (lane_out_mark[3:0]),
        .in_data   ({lane_out_threshold[191:0], lane_out_region[63:0], lane_out_pixel[95:0]}),
        .out_valid (pix_out_valid[0]),
        .out_mark  (east_mark[3:0]),
        .out_data  ({pix_out_threshold[191:0], pix_out_region[63:0], pix_out_pixel[95:0]})
    );

    cae_station #(
        .DATA_WIDTH (352),
        .MARK_WIDTH (4)
    ) u_east1 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .in_valid  (lane_out_valid[1]),
        .in_mark   (lane_out_mark[7:4]),
        .in_data   ({lane_out_threshold[383:192], lane_out_region[127:64], lane_out_pixel[191:96]}),
        .out_valid (pix_out_valid[1]),
        .out_mark  (east_mark[7:4]),
        .out_data  ({pix_out_threshold[383:192], pix_out_region[127:64], pix_out_pixel[191:96]})
    );

    cae_station #(
        .DATA_WIDTH (352),
        .MARK_WIDTH (4)
    ) u_east2 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .in_valid  (lane_out_valid[2]),
        .in_mark   (lane_out_mark[11:8]),
        .in_data   ({lane_out_threshold[575:384], lane_out_region[191:128], lane_out_pixel[287:192]}),
        .out_valid (pix_out_valid[2]),
        .out_mark  (east_mark[11:8]),
        .out_data  ({pix_out_threshold[575:384], pix_out_region[191:128], pix_out_pixel[287:192]})
    );

    cae_station #(
        .DATA_WIDTH (352),
        .MARK_WIDTH (4)
    ) u_east3 (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .in_valid  (lane_out_valid[3]),
        .in_mark   (lane_out_mark[15:12]),
        .in_data   ({lane_out_threshold[767:576], lane_out_region[255:192], lane_out_pixel[383:288]}),
        .out_valid (pix_out_valid[3]),
        .out_mark  (east_mark[15:12]),
        .out_data  ({pix_out_threshold[767:576], pix_out_region[255:192], pix_out_pixel[383:288]})
    );

    // Swath sequencer
    wire         commit_req;
    wire [271:0] commit_data;
    wire         commit_ack;
    wire         snapshot_req;
    wire         snapshot_ack;
    wire  [15:0] snapshot_count;
    wire         core_ready;
    wire         core_up;

    cae_swath_sequencer u_sequencer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .swath_start    (west_mark[2]),
        .swath_end      (west_mark[3]),
        .lane_idle      (lane_idle_port),
        .lane_full      (lane_full_port),
        .seq_swap       (seq_swap),
        .seq_clear      (seq_clear),
        .commit_req     (commit_req),
        .commit_data    (commit_data),
        .commit_ack     (commit_ack),
        .snapshot_req   (snapshot_req),
        .snapshot_ack   (snapshot_ack),
        .snapshot_count (snapshot_count),
        .fill_start     (fill_start),
        .run_base       (run_base),
        .thr_base       (thr_base),
        .fill_busy      (fill_busy),
        .ready          (core_ready),
        .core_up        (core_up)
    );

    // Register-ring node
    cae_ring_node #(
        .RING_NODE (RING_NODE)
    ) u_ring (
        .ring_clk         (ring_clk),
        .rst_n            (ring_sync_rst_n),
        .test_mode        (test_mode),
        .ring_in_data     (ring_in_data),
        .ring_in_frame    (ring_in_frame),
        .ring_out_data    (ring_out_data),
        .ring_out_frame   (ring_out_frame),
        .commit_req       (commit_req),
        .commit_ack       (commit_ack),
        .commit_data      (commit_data),
        .snapshot_req     (snapshot_req),
        .snapshot_ack     (snapshot_ack),
        .snapshot_count   (snapshot_count),
        .core_ready       (core_ready),
        .core_fill_busy   (fill_busy),
        .core_fetch_error (fetch_error),
        .core_up          (core_up),
        .core_lane_error  (lane_error_port)
    );

endmodule

// Swath sequencer: commits, fills and the one swap decision for all lanes.
// We take a commit from the ring while the shadow banks are free, copy the
// configuration and start a fill. Once every shadow bank is full, the fill's tag
// is the next swath and the lanes are between swaths within the swap window, we
// send one swap to all lanes and raise READY until the next swath starts.
module cae_swath_sequencer (
    input              clk,
    input              rst_n,
    input              test_mode,

    // Swath markers from the west station of tap 0
    input              swath_start,
    input              swath_end,

    // Lane port registers
    input        [3:0] lane_idle,
    input        [7:0] lane_full,
    output reg         seq_swap,
    output reg         seq_clear,

    // Commit handshake from the ring
    input              commit_req,
    input      [271:0] commit_data,
    output reg         commit_ack,

    // Snapshot handshake from the ring
    input              snapshot_req,
    output reg         snapshot_ack,
    output reg  [15:0] snapshot_count,

    // Fill
    output             fill_start,
    output     [127:0] run_base,
    output     [127:0] thr_base,
    input              fill_busy,

    // Status levels
    output reg         ready,
    output reg         core_up
);

    // Swap window, in cycles after the swath-end beat was on the west pins
    localparam [5:0] SWAP_WINDOW = 6'd32;

    reg [271:0] config_copy;
    reg  [15:0] next_swath;
    reg         next_known;
    reg         fill_valid;
    reg         fill_swapped;
    reg         fill_passed;
    reg         swath_running;
    reg         swath_seen;
    reg   [5:0] end_age;
    reg  [15:0] swath_count;

    wire commit_req_sync;
    wire snapshot_req_sync;

    cae_sync u_commit_sync (
        .clk (clk),
        .d   (commit_req),
        .q   (commit_req_sync)
    );

    cae_sync u_snapshot_sync (
        .clk (clk),
        .d   (snapshot_req),
        .q   (snapshot_req_sync)
    );

    // Configuration fields
    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_base
            assign run_base[32*lane +: 32] = config_copy[64*lane +: 32];
            assign thr_base[32*lane +: 32] = config_copy[64*lane + 32 +: 32];
        end
    endgenerate

    wire [15:0] fill_tag = config_copy[271:256];
    wire [15:0] commit_tag = commit_data[271:256];

    // Commit
    wire shadow_free = ~fill_valid | fill_swapped | (fill_passed & ~fill_busy);
    wire commit_take = commit_req_sync & ~commit_ack & shadow_free;

    assign fill_start = commit_take;

    // Swap decision
    wire tag_is_next = next_known & (fill_tag == next_swath);
    wire swap_window = ~swath_seen | (end_age <= SWAP_WINDOW);
    wire lanes_between = ~swath_running & ~swath_start & (&lane_idle);
    wire fill_ready = fill_valid & ~fill_swapped & ~fill_passed & ~fill_busy & (&lane_full);
    wire swap_now = fill_ready & tag_is_next & lanes_between & swap_window;

    // A fill is passed once its tag comes before the next swath number in
    // 16-bit serial order. That covers a swath that started without it and a
    // tag that had gone by when it was committed.
    wire [15:0] tag_distance = fill_tag - next_swath;
    wire fill_passes = fill_valid & ~fill_swapped & next_known & tag_distance[15];

    // Configuration copy. The gate also opens in reset, as for the ring's
    // staging registers.
    wire config_clk;

    cae_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (commit_take | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            config_copy <= 272'd0;
        end else begin
            config_copy <= commit_data;
        end
    end

    // Handshake acknowledges
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_ack <= 1'b0;
            snapshot_ack <= 1'b0;
        end else begin
            commit_ack <= commit_take | (commit_ack & commit_req_sync);
            snapshot_ack <= snapshot_req_sync;
        end
    end

    // Fill state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_valid <= 1'b0;
            fill_swapped <= 1'b0;
            fill_passed <= 1'b0;
        end else if (commit_take) begin
            fill_valid <= 1'b1;
            fill_swapped <= 1'b0;
            fill_passed <= 1'b0;
        end else begin
            if (swap_now) begin
                fill_swapped <= 1'b1;
            end
            if (fill_passes) begin
                fill_passed <= 1'b1;
            end
        end
    end

    // Swath tracking
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swath_running <= 1'b0;
            swath_seen <= 1'b0;
            end_age <= 6'd63;
            swath_count <= 16'd0;
        end else begin
            if (swath_end) begin
                swath_running <= 1'b0;
            end else if (swath_start) begin
                swath_running <= 1'b1;
            end
            // A missed swath puts us back to waiting for READY, as after a
            // reset, so the next fill swaps whenever it completes between swaths.
            if (swath_start) begin
                swath_seen <= ready;
                swath_count <= swath_count + 16'd1;
            end
            // The marker reaches us one cycle after the pins, so the age
            // starts at 2 in the cycle after it.
            if (swath_end) begin
                end_age <= 6'd2;
            end else if (end_age != 6'd63) begin
                end_age <= end_age + 6'd1;
            end
        end
    end

    // Next swath number
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_swath <= 16'd0;
            next_known <= 1'b0;
        end else if (commit_take & ~next_known) begin
            next_swath <= commit_tag;
            next_known <= 1'b1;
        end else if (swath_start) begin
            next_swath <= next_swath + 16'd1;
        end
    end

    // Swap, clear and READY
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_swap <= 1'b0;
            seq_clear <= 1'b0;
            ready <= 1'b0;
            core_up <= 1'b0;
        end else begin
            seq_swap <= swap_now;
            seq_clear <= commit_take;
            if (swap_now) begin
                ready <= 1'b1;
            end else if (swath_start) begin
                ready <= 1'b0;
            end
            core_up <= 1'b1;
        end
    end

    // Swath count snapshot. It has no reset and follows the count only while
    // the handshake is idle, so a reset cannot change it while the ring copies it.
    wire snapshot_clk;

    cae_clock_gate u_snapshot_gate (
        .clk       (clk),
        .enable    (~snapshot_req_sync & ~snapshot_ack),
        .test_mode (test_mode),
        .gated_clk (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        snapshot_count <= swath_count;
    end

endmodule

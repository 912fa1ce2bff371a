// Register-ring node in the ring clock domain.
// Every byte passes to the outputs one ring cycle later. A read or write frame
// addressed to this node acts on its register map at the edge that passes byte
// 2, and byte 3 returns the response. Commits and swath-count snapshots cross
// to the core by four-phase handshakes, and core status returns as levels.
module cae_ring_node #(
    parameter RING_NODE = 5
) (
    input              ring_clk,
    input              rst_n,
    input              test_mode,

    // Ring
    input        [7:0] ring_in_data,
    input              ring_in_frame,
    output reg   [7:0] ring_out_data,
    output reg         ring_out_frame,

    // Commit handshake to the core
    output reg         commit_req,
    input              commit_ack,
    output reg [271:0] commit_data,

    // Snapshot handshake to the core
    output reg         snapshot_req,
    input              snapshot_ack,
    input       [15:0] snapshot_count,

    // Core status levels
    input              core_ready,
    input              core_fill_busy,
    input              core_fetch_error,
    input              core_up,
    input       [15:0] core_lane_error
);

    // Register map
    localparam [7:0] ADDR_COMMIT = 8'h22;
    localparam [7:0] ADDR_SNAPSHOT = 8'h23;
    localparam [7:0] ADDR_COUNT_LOW = 8'h24;
    localparam [7:0] ADDR_COUNT_HIGH = 8'h25;
    localparam [7:0] ADDR_STATUS = 8'h26;
    localparam [7:0] ADDR_FLAGS = 8'h27;
    localparam [7:0] ADDR_LANE_ERR0 = 8'h28;
    localparam [7:0] ADDR_LANE_ERR1 = 8'h29;
    localparam [7:0] ADDR_ID = 8'h2A;
    localparam [7:0] ID_VALUE = 8'hCA;
    localparam       STAGING_BYTES = 34;

    reg   [1:0] frame_byte;
    reg         frame_hit;
    reg         frame_write;
    reg   [7:0] reg_address;
    reg         address_outside;
    wire [271:0] staging;
    reg  [15:0] swath_count;
    reg         overrun;
    reg         core_reset;
    reg         fetch_error;
    reg  [15:0] lane_error;
    reg   [7:0] read_value;
    reg   [7:0] staging_value;
    integer     byte_index;

    // Core levels and acknowledges
    wire        commit_ack_sync;
    wire        snapshot_ack_sync;
    wire        ready_sync;
    wire        fill_busy_sync;
    wire        fetch_error_sync;
    wire        core_up_sync;
    wire [15:0] lane_error_sync;

    cae_sync #(
        .WIDTH (2)
    ) u_ack_sync (
        .clk (ring_clk),
        .d   ({snapshot_ack, commit_ack}),
        .q   ({snapshot_ack_sync, commit_ack_sync})
    );

    cae_sync #(
        .WIDTH (20)
    ) u_status_sync (
        .clk (ring_clk),
        .d   ({core_lane_error, core_up, core_fetch_error, core_fill_busy, core_ready}),
        .q   ({lane_error_sync, core_up_sync, fetch_error_sync, fill_busy_sync, ready_sync})
    );

    // Frame decode. A frame bit always starts a new frame.
    wire       byte_address = ~ring_in_frame & (frame_byte == 2'd1);
    wire       byte_data = ~ring_in_frame & (frame_byte == 2'd2);
    wire       byte_response = ~ring_in_frame & (frame_byte == 2'd3);
    wire [1:0] operation = ring_in_data[7:6];
    wire       operation_used = (operation == 2'd1) | (operation == 2'd2);
    wire       node_match = ring_in_data[5:0] == RING_NODE[5:0];
    wire       write_now = byte_data & frame_hit & frame_write;
    wire       read_now = byte_data & frame_hit & ~frame_write;

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_byte <= 2'd0;
            frame_hit <= 1'b0;
            frame_write <= 1'b0;
            reg_address <= 8'd0;
            address_outside <= 1'b0;
        end else if (ring_in_frame) begin
            frame_byte <= 2'd1;
            frame_hit <= operation_used & node_match;
            frame_write <= operation == 2'd1;
        end else begin
            if (frame_byte != 2'd0) begin
                frame_byte <= frame_byte + 2'd1;
            end
            if (byte_address) begin
                reg_address <= ring_in_data;
                address_outside <= ring_in_data > ADDR_ID;
            end
        end
    end

    // Pass-through and response
    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_frame <= 1'b0;
            ring_out_data <= 8'd0;
        end else begin
            ring_out_frame <= ring_in_frame;
            if (read_now) begin
                ring_out_data <= read_value;
            end else if (byte_response & frame_hit) begin
                ring_out_data <= ring_in_data | {6'd0, address_outside, 1'b1};
            end else begin
                ring_out_data <= ring_in_data;
            end
        end
    end

    // Staging registers, one clock gate per byte. Each gate also opens in
    // reset, so that a simulation whose reset never falls still clears them.
    genvar index;

    generate
        for (index = 0; index < STAGING_BYTES; index = index + 1) begin : g_staging
            wire      byte_clk;
            reg [7:0] value;

            cae_clock_gate u_staging_gate (
                .clk       (ring_clk),
                .enable    ((write_now & (reg_address == index)) | ~rst_n),
                .test_mode (test_mode),
                .gated_clk (byte_clk)
            );

            always @(posedge byte_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 8'd0;
                end else begin
                    value <= ring_in_data;
                end
            end

            assign staging[8*index +: 8] = value;
        end
    endgenerate

    // Commit and snapshot requests
    wire commit_pending = commit_req | commit_ack_sync;
    wire snapshot_pending = snapshot_req | snapshot_ack_sync;
    wire commit_write = write_now & (reg_address == ADDR_COMMIT);
    wire snapshot_write = write_now & (reg_address == ADDR_SNAPSHOT);
    wire commit_load = commit_write & ~commit_pending;
    wire snapshot_load = snapshot_req & snapshot_ack_sync;

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_req <= 1'b0;
            snapshot_req <= 1'b0;
        end else begin
            if (commit_load) begin
                commit_req <= 1'b1;
            end else if (commit_ack_sync) begin
                commit_req <= 1'b0;
            end
            if (snapshot_write & ~snapshot_pending) begin
                snapshot_req <= 1'b1;
            end else if (snapshot_ack_sync) begin
                snapshot_req <= 1'b0;
            end
        end
    end

    // Hold registers have no reset and load only while the commit handshake is
    // idle, so a reset on either side cannot change them while the core copies.
    wire hold_clk;

    cae_clock_gate u_hold_gate (
        .clk       (ring_clk),
        .enable    (commit_load),
        .test_mode (test_mode),
        .gated_clk (hold_clk)
    );

    always @(posedge hold_clk) begin
        commit_data <= staging;
    end

    // Swath count copy
    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            swath_count <= 16'd0;
        end else if (snapshot_load) begin
            swath_count <= snapshot_count;
        end
    end

    // Sticky flags, write 1 to clear. A set in the cycle of the clear wins.
    wire       flags_write = write_now & (reg_address == ADDR_FLAGS);
    wire       lane_low_write = write_now & (reg_address == ADDR_LANE_ERR0);
    wire       lane_high_write = write_now & (reg_address == ADDR_LANE_ERR1);
    wire [2:0] flags_clear = flags_write ? ring_in_data[2:0] : 3'd0;
    wire [7:0] lane_low_clear = lane_low_write ? ring_in_data : 8'd0;
    wire [7:0] lane_high_clear = lane_high_write ? ring_in_data : 8'd0;
    wire       overrun_set = (commit_write & commit_pending) | (snapshot_write & snapshot_pending);

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun <= 1'b0;
            core_reset <= 1'b1;
            fetch_error <= 1'b0;
            lane_error <= 16'd0;
        end else begin
            overrun <= (overrun & ~flags_clear[0]) | overrun_set;
            core_reset <= (core_reset & ~flags_clear[1]) | ~core_up_sync;
            fetch_error <= (fetch_error & ~flags_clear[2]) | fetch_error_sync;
            lane_error <= (lane_error & ~{lane_high_clear, lane_low_clear}) | lane_error_sync;
        end
    end

    // Read data. Addresses outside the map and write-only registers read 0.

    always @(*) begin
        staging_value = 8'd0;
        for (byte_index = 0; byte_index < STAGING_BYTES; byte_index = byte_index + 1) begin
            if (reg_address == byte_index[7:0]) begin
                staging_value = staging[8*byte_index +: 8];
            end
        end
    end

    always @(*) begin
        case (reg_address)
            ADDR_COUNT_LOW: read_value = swath_count[7:0];
            ADDR_COUNT_HIGH: read_value = swath_count[15:8];
            ADDR_STATUS: read_value = {4'd0, fill_busy_sync, snapshot_pending, commit_pending, ready_sync};
            ADDR_FLAGS: read_value = {5'd0, fetch_error, core_reset, overrun};
            ADDR_LANE_ERR0: read_value = lane_error[7:0];
            ADDR_LANE_ERR1: read_value = lane_error[15:8];
            ADDR_ID: read_value = ID_VALUE;
            default: read_value = staging_value;
        endcase
    end

endmodule

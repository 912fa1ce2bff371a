// Fetch port to the frame-memory controller.
// We hold one request at a time on the request channel and count its response
// beats ourselves. Each kept beat is registered for the arbiter, which takes two
// cycles to write it, so ready drops for one cycle after every kept beat. A beat
// with no request outstanding, or a last flag that disagrees with our count,
// raises the error level until the next fill starts.
module cae_fetch (
    input             clk,
    input             rst_n,
    input             test_mode,

    // Request from the arbiter
    input             start,
    input      [31:3] start_addr,
    input       [7:0] start_len,
    output            idle,

    // Frame-memory port
    output reg        fetch_req_valid,
    input             fetch_req_ready,
    output reg [31:0] fetch_req_addr,
    output reg  [7:0] fetch_req_len,
    input             fetch_rsp_valid,
    output reg        fetch_rsp_ready,
    input      [63:0] fetch_rsp_data,
    input             fetch_rsp_last,

    // Beats to the arbiter
    output reg        beat_valid,
    output reg [63:0] beat_data,
    output reg  [7:0] beat_index,
    output reg        beat_final,

    // Error level
    input             error_clear,
    output reg        error
);

    reg       outstanding;
    reg [7:0] beat_count;

    wire request_taken = fetch_req_valid & fetch_req_ready;
    wire beat_taken = fetch_rsp_valid & fetch_rsp_ready;
    wire beat_kept = beat_taken & outstanding;
    wire beat_stray = beat_taken & ~outstanding;
    wire count_done = beat_count == fetch_req_len;
    wire last_mismatch = beat_kept & (fetch_rsp_last != count_done);

    assign idle = ~fetch_req_valid & ~outstanding;

    // Request channel
    wire request_clk;

    cae_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (start),
        .test_mode (test_mode),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        fetch_req_addr <= {start_addr, 3'b000};
        fetch_req_len <= start_len;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_req_valid <= 1'b0;
        end else if (start) begin
            fetch_req_valid <= 1'b1;
        end else if (request_taken) begin
            fetch_req_valid <= 1'b0;
        end
    end

    // Beat counting
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 1'b0;
            beat_count <= 8'd0;
        end else if (request_taken) begin
            outstanding <= 1'b1;
            beat_count <= 8'd0;
        end else if (beat_kept) begin
            outstanding <= ~count_done;
            beat_count <= beat_count + 8'd1;
        end
    end

    // Response channel
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_rsp_ready <= 1'b0;
            beat_valid <= 1'b0;
            beat_final <= 1'b0;
        end else begin
            fetch_rsp_ready <= ~beat_kept;
            beat_valid <= beat_kept;
            beat_final <= beat_kept & count_done;
        end
    end

    wire beat_clk;

    cae_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (beat_kept),
        .test_mode (test_mode),
        .gated_clk (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= fetch_rsp_data;
        beat_index <= beat_count;
    end

    // Error level
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= 1'b0;
        end else begin
            error <= (error & ~error_clear) | beat_stray | last_mismatch;
        end
    end

endmodule

// Prefetch arbiter and head of the write spine.
// A fill makes eight requests, taking the lanes in turn for the run-code banks
// and then again for the threshold banks. Each 64-bit beat becomes two 32-bit
// writes on the spine, low word first, and the high word of a request's final
// beat carries wr_last for its bank.
module cae_prefetch_arbiter (
    input              clk,
    input              rst_n,
    input              test_mode,

    // Fill control and configuration
    input              fill_start,
    input      [127:0] run_base,
    input      [127:0] thr_base,
    output reg         fill_busy,

    // Fetch port
    output             job_start,
    output      [31:0] job_addr,
    output       [7:0] job_len,
    input              fetch_idle,
    input              beat_valid,
    input       [63:0] beat_data,
    input        [7:0] beat_index,
    input              beat_final,

    // Write spine
    output reg         wr_valid,
    output reg   [1:0] wr_lane,
    output reg         wr_bank,
    output reg   [8:0] wr_addr,
    output reg  [31:0] wr_data,
    output reg         wr_last
);

    reg [2:0] next_job;
    reg       jobs_left;
    reg [2:0] request_job;
    reg       high_pending;
    reg       high_final;
    reg       high_fill_end;

    // Job order: lanes 0 to 3 on the run-code banks, then on the threshold banks
    wire [1:0] next_lane = next_job[1:0];
    wire       next_bank = next_job[2];

    assign job_start = fill_busy & jobs_left & fetch_idle;
    assign job_len = next_bank ? 8'd127 : 8'd255;
    assign job_addr = next_bank ? thr_base[32*next_lane +: 32] : run_base[32*next_lane +: 32];

    // Fill and request sequencing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_busy <= 1'b0;
            next_job <= 3'd0;
            jobs_left <= 1'b0;
            request_job <= 3'd0;
        end else if (fill_start) begin
            fill_busy <= 1'b1;
            next_job <= 3'd0;
            jobs_left <= 1'b1;
        end else begin
            if (job_start) begin
                request_job <= next_job;
                next_job <= next_job + 3'd1;
                jobs_left <= next_job != 3'd7;
            end
            if (high_pending & high_fill_end) begin
                fill_busy <= 1'b0;
            end
        end
    end

    // Beat split. The fill ends with the final beat of job 7; checking jobs_left
    // alone is not enough, because job 7 can start before job 6's high word.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_pending <= 1'b0;
            high_final <= 1'b0;
            high_fill_end <= 1'b0;
            wr_valid <= 1'b0;
            wr_last <= 1'b0;
        end else begin
            high_pending <= beat_valid;
            if (beat_valid) begin
                high_final <= beat_final;
                high_fill_end <= beat_final & ~jobs_left & (request_job == 3'd7);
            end
            wr_valid <= beat_valid | high_pending;
            wr_last <= high_pending & high_final;
        end
    end

    wire spine_clk;

    cae_clock_gate u_spine_gate (
        .clk       (clk),
        .enable    (beat_valid | high_pending),
        .test_mode (test_mode),
        .gated_clk (spine_clk)
    );

    // The high word reuses the lane, bank and address of the low word, since
    // the next request may start while it is still waiting.
    always @(posedge spine_clk) begin
        if (beat_valid) begin
            wr_lane <= request_job[1:0];
            wr_bank <= request_job[2];
            wr_addr <= {beat_index, 1'b0};
            wr_data <= beat_data[31:0];
        end else begin
            wr_addr[0] <= 1'b1;
            wr_data <= beat_data[63:32];
        end
    end

endmodule

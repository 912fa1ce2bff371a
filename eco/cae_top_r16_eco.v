// Logic added to release 1.5's routed top by the ECO of release 1.6
// Its inputs are nets of the routed top: the lanes' status port registers, the fetch port's error
// level, the west station's swath markers of tap 0, the sequencer's swath_running register, the
// ring node's frame decode registers and the D inputs of its two lowest response bits. The held
// levels replace the status synchronizer's inputs, the status reset replaces the core reset at the
// lanes' status registers, swath_ends replaces the swath-end marker at every sequencer cell that
// reads it, and REV reads 0x16 where release 1.5 reads 0x15.
module cae_top_r16_eco (
    input         clk,
    input         ring_rst_n,
    input         test_mode,
    input         ring_in_frame,

    input  [15:0] lane_error_port,
    input         fetch_error,
    output [15:0] lane_error_held,
    output        fetch_error_held,
    output        status_rst_n,

    input         swath_start,
    input         swath_end,
    input         swath_running,
    output        swath_ends,

    input   [1:0] frame_byte,
    input         frame_hit,
    input         frame_write,
    input   [7:0] reg_address,
    input   [1:0] ring_out_next,
    output  [1:0] ring_out_next_eco
);

    localparam [7:0] ADDR_REV = 8'h2B;

    cae_reset_sync u_status_reset (
        .clk         (clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (status_rst_n)
    );

    cae_status_hold #(
        .WIDTH (17)
    ) u_status_hold (
        .clk   (clk),
        .rst_n (status_rst_n),
        .level ({lane_error_port, fetch_error}),
        .held  ({lane_error_held, fetch_error_held})
    );

    assign swath_ends = swath_end & (swath_running | swath_start);

    // REV 0x16: bit 0 falls and bit 1 rises in a read of REV
    wire read_now = ~ring_in_frame & (frame_byte == 2'd2) & frame_hit & ~frame_write;
    wire rev_read = read_now & (reg_address == ADDR_REV);

    assign ring_out_next_eco = {ring_out_next[1] | rev_read, ring_out_next[0] & ~rev_read};

endmodule

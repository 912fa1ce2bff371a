// Logic added to release 1.5's routed top by the ECO of release 1.6
// Its inputs are nets of the routed top: the lanes' status port registers, the fetch port's error
// level, the west station's swath markers of tap 0 and the sequencer's swath_running register.
// The held levels replace the status synchronizer's inputs, and swath_ends replaces the swath-end
// marker at every sequencer cell that reads it.
module cae_top_r16_eco (
    input         clk,
    input         ring_rst_n,
    input         test_mode,

    input  [15:0] lane_error_port,
    input         fetch_error,
    output [15:0] lane_error_held,
    output        fetch_error_held,

    input         swath_start,
    input         swath_end,
    input         swath_running,
    output        swath_ends
);

    wire status_rst_n;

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

endmodule

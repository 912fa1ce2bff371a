// Pipeline station: valid and markers with reset, data on a valid-gated clock
module cae_station #(
    parameter DATA_WIDTH = 96,
    parameter MARK_WIDTH = 4
) (
    input                       clk,
    input                       rst_n,
    input                       test_mode,
    input                       in_valid,
    input      [MARK_WIDTH-1:0] in_mark,
    input      [DATA_WIDTH-1:0] in_data,
    output reg                  out_valid,
    output reg [MARK_WIDTH-1:0] out_mark,
    output reg [DATA_WIDTH-1:0] out_data
);

    wire data_clk;

    cae_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (in_valid),
        .test_mode (test_mode),
        .gated_clk (data_clk)
    );

    // Markers count only with valid
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_mark <= {MARK_WIDTH{1'b0}};
        end else begin
            out_valid <= in_valid;
            out_mark <= in_mark & {MARK_WIDTH{in_valid}};
        end
    end

    // Data holds the last valid beat
    always @(posedge data_clk) begin
        out_data <= in_data;
    end

endmodule

// Reset synchronizer: asynchronous assert, release after two flops
module cae_reset_sync (
    input  clk,
    input  async_rst_n,
    input  test_mode,
    output sync_rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // In test mode the reset follows its pin, so the tester controls it directly.
    assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule

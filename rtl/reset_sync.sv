// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic test_mode,
    input  logic async_rst_n,  // raw reset, asserted asynchronously
    output logic sync_rst_n    // released two clk edges after async_rst_n rises
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Bypass in test mode so that the reset stays a primary input during scan
    assign sync_rst_n = test_mode ? async_rst_n : stage2;

endmodule

// Reset synchronizer with asynchronous assertion and two-stage release.

module pma_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic sync_rst_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan needs the flop resets on a port, so test mode bypasses the stages
    assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule

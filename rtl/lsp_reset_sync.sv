// Reset synchronizer

module lsp_reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b1
) (
    input  logic clk,
    input  logic reset_in_n,
    input  logic scan_mode,
    output logic reset_out_n
);

    logic stage;
    logic synced_n;

    generate
        if (ASYNC_ASSERT) begin : g_async

            // Assert at once, release after two edges
            always_ff @(posedge clk or negedge reset_in_n) begin
                if (!reset_in_n) begin
                    stage    <= 1'b0;
                    synced_n <= 1'b0;
                end else begin
                    stage    <= 1'b1;
                    synced_n <= stage;
                end
            end

        end else begin : g_sync

            // Delay assertion and release by two edges
            // No asynchronous clear here, so that the whole core leaves and enters reset at one edge.
            always_ff @(posedge clk) begin
                stage    <= reset_in_n;
                synced_n <= stage;
            end

        end
    endgenerate

    // Bypass in test mode
    assign reset_out_n = scan_mode ? reset_in_n : synced_n;

endmodule

// Core reset at the first step

module proof_reset_first (
    input logic clk,
    input logic rst_n
);
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end
endmodule

bind lsp_result_buffer proof_reset_first u_reset_first (.clk(clk), .rst_n(rst_n));

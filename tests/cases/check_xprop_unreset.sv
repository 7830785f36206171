// Stand-in top with an unreset result valid

module beetlehead_lsp (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        adc_valid,
    input  logic [3:0]  adc_spot,
    input  logic [15:0] adc_sample_a,
    input  logic [15:0] adc_sample_b,
    input  logic        enc_valid,
    input  logic [31:0] enc_x,
    input  logic [31:0] enc_y,
    input  logic [31:0] enc_z,
    output logic        res_valid,
    input  logic        res_ready,
    output logic [95:0] res_data,
    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [13:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Toggle on each sample, from whatever state the flop powers up in
    always_ff @(posedge clk_core) begin
        if (adc_valid) begin
            res_valid <= ~res_valid;
        end
    end

    assign res_data = {96{1'b0}};
    assign scan_out = 8'd0;

    // Answer every APB transfer after one wait state
    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready  <= apb_psel & apb_penable & ~apb_pready;
            apb_pslverr <= apb_psel & apb_penable & ~apb_pready & (apb_paddr[13:12] == 2'd0) & (apb_paddr[5]);
        end
    end

    assign apb_prdata = {27'd0, 5'd12};

endmodule

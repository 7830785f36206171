// Single-port RAM, 256 x 64

module lsp_sram_256x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic        clk_n;
    logic        memory_enable;
    logic        write_enable;
    logic        read_enable;
    logic [7:0]  memory_address;
    logic [63:0] memory_write_data;
    logic [63:0] memory_read_data;
    logic        read_pending;
    logic        read_clock;

    lsp_clock_inverter u_clock_inverter (
        .clk   (clk),
        .clk_n (clk_n)
    );

    // Launch the request on the falling edge
    // The half cycle ahead of the macro edge covers the macro's input hold time without delay cells.
    always_ff @(posedge clk_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            write_enable  <= 1'b0;
            read_enable   <= 1'b0;
        end else begin
            memory_enable <= enable;
            write_enable  <= enable & write;
            read_enable   <= enable & ~write;
        end
    end

    always_ff @(posedge clk_n) begin
        memory_address    <= address;
        memory_write_data <= write_data;
    end

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (memory_address),
        .A_DIN       (memory_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (memory_read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  ({64{1'b0}}),
        .A_BIST_BM   ({64{1'b0}})
    );

    // Mark a read at the macro edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_enable;
        end
    end

    // Capture read data one edge later
    lsp_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (test_enable),
        .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_data <= memory_read_data;
    end

endmodule

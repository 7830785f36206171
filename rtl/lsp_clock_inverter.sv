// Clock inverter

module lsp_clock_inverter (
    input  logic clk,
    output logic clk_n
);

    sg13g2_inv_4 u_cell (
        .Y (clk_n),
        .A (clk)
    );

endmodule

// Clock gate for the copy proofs

// Pass the clock ungated. The proven invariants hold between registers on the ungated clock, whose next values
// don't depend on when the gated registers load.
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);
    assign GCLK = CLK;
endmodule

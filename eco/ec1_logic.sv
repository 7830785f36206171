// Engineering change 1 logic between release 1.3's nets

module ec1_logic (
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [13:2] access_address,
    input  logic [11:0] access_write_data,
    input  logic        idle_n,
    input  logic [11:0] spot_mask,
    input  logic        result_valid,
    input  logic [3:0]  result_spot,

    input  logic [11:0] read_data_next,
    input  logic        revision_next,
    input  logic        error_next,

    output logic [11:0] spot_mask_next,
    output logic        kept,
    output logic [11:0] read_data_patched,
    output logic        revision_patched,
    output logic        error_patched
);

    logic        mask_hit;
    logic        info_hit;
    logic        write_spot_mask;
    logic        masked;
    logic [15:0] mask_wide;

    // Decode SPOT_MASK and INFO
    // Both lie in the register region, where no table access starts, so an idle core answers them at once. The
    // idle state's flop resets to 0 in the kit's scan cell, so it holds the state inverted.
    assign mask_hit        = ~idle_n & access_valid & (access_address == 12'h008);
    assign info_hit        = ~idle_n & access_valid & (access_address == 12'h007);
    assign write_spot_mask = access_valid & access_write & (access_address == 12'h008);

    // Load the mask
    assign spot_mask_next = write_spot_mask ? access_write_data : spot_mask;

    // Answer SPOT_MASK and the revision
    // The old answer is zero data with an error at 0x0020 and zero in INFO's top bits, so each new term is ORed in.
    assign read_data_patched = read_data_next | ({12{mask_hit & ~access_write}} & spot_mask);
    assign revision_patched  = revision_next | (info_hit & ~access_write);
    assign error_patched     = error_next & ~mask_hit;

    // Drop the results of masked spots
    assign mask_wide = {4'd0, spot_mask};
    assign masked    = mask_wide[result_spot];
    assign kept      = result_valid & ~masked;

endmodule

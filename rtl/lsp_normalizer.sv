// Normalizer and divider

module lsp_normalizer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic [31:0] low_limit,
    input  logic        sum_valid,
    input  logic [3:0]  sum_spot,
    input  logic [2:0]  sum_window,
    input  logic [37:0] sum_a,
    input  logic [37:0] sum_b,
    output logic        quotient_valid,
    output logic [3:0]  quotient_spot,
    output logic [2:0]  quotient_window,
    output logic [19:0] quotient,
    output logic        quotient_low,
    output logic        quotient_sat
);

    typedef struct packed {
        logic [3:0] spot;
        logic [2:0] window;
        logic       low;
        logic       negative;
        logic       overrange;
    } tag_t;

    logic [14:1]        stage_valid;
    logic [14:1]        stage_enable;
    logic [14:1]        stage_clock;

    logic [38:0]        forward;
    logic [38:0]        backward;
    logic [3:0]         total_spot;
    logic [2:0]         total_window;
    logic signed [38:0] total;
    logic               difference_negative;
    logic [38:0]        magnitude;

    logic [5:0]         leading_zeros;
    tag_t               scaled_tag;
    logic [37:0]        scaled_total;
    logic [38:0]        scaled_magnitude;
    logic [5:0]         shift;

    tag_t               normalized_tag;
    logic [23:0]        normalized_divisor;
    logic [25:0]        normalized_remainder;

    // Divider chain, index 0 from the normalized operands
    tag_t               chain_tag [0:10];
    logic [23:0]        chain_divisor [0:9];
    logic [25:0]        chain_remainder [0:9];
    logic [19:0]        chain_quotient [0:10];

    logic [19:0]        final_quotient;
    logic [18:0]        clipped;

    // Add two 26-bit words with a Kogge-Stone carry tree
    function automatic logic [25:0] prefix_add(input logic [25:0] x, input logic [25:0] y, input logic carry_in);
        logic [25:0] carry_generate;
        logic [25:0] carry_propagate;
        carry_generate     = x & y;
        carry_propagate    = x ^ y;
        carry_generate[0]  = carry_generate[0] | (carry_propagate[0] & carry_in);
        for (int distance = 1; distance < 26; distance = distance * 2) begin
            for (int bit_index = 25; bit_index >= distance; bit_index--) begin
                carry_generate[bit_index]  = carry_generate[bit_index]
                                           | (carry_propagate[bit_index] & carry_generate[bit_index-distance]);
                carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index-distance];
            end
        end
        return x ^ y ^ {carry_generate[24:0], carry_in};
    endfunction

    // Gate each stage on the valid of the stage before
    assign stage_enable = {stage_valid[13:1], sum_valid};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 14'd0;
        end else begin
            stage_valid <= stage_enable;
        end
    end

    for (genvar stage = 1; stage <= 14; stage++) begin : g_gate
        lsp_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable[stage]),
            .test_enable (test_enable),
            .gated_clk   (stage_clock[stage])
        );
    end

    // Form the sum and the magnitude of the difference
    // Both differences are formed, so the magnitude needs no negation after the subtraction.
    assign forward  = $signed(sum_a) - $signed(sum_b);
    assign backward = $signed(sum_b) - $signed(sum_a);

    always_ff @(posedge stage_clock[1]) begin
        total_spot          <= sum_spot;
        total_window        <= sum_window;
        total               <= $signed(sum_a) + $signed(sum_b);
        difference_negative <= forward[38];
        magnitude           <= forward[38] ? backward : forward;
    end

    // Count leading zeros of the total
    // A total above the limit is positive and below 2^38, so bits 37 to 0 hold it.
    always_comb begin
        leading_zeros = 6'd0;
        for (int bit_index = 0; bit_index < 38; bit_index++) begin
            if (total[bit_index]) begin
                leading_zeros = 6'(37 - bit_index);
            end
        end
    end

    // Test for a low signal and for saturation
    always_ff @(posedge stage_clock[2]) begin
        scaled_tag.spot      <= total_spot;
        scaled_tag.window    <= total_window;
        scaled_tag.low       <= total <= $signed({7'd0, low_limit});
        scaled_tag.negative  <= difference_negative;
        scaled_tag.overrange <= {1'b0, magnitude} >= {1'b0, total[37:0], 1'b0};
        scaled_total         <= total[37:0];
        scaled_magnitude     <= magnitude;
        shift                <= leading_zeros;
    end

    // Normalize
    always_ff @(posedge stage_clock[3]) begin
        normalized_tag       <= scaled_tag;
        normalized_divisor   <= 24'((scaled_total << shift) >> 14);
        normalized_remainder <= 26'((scaled_magnitude << shift) >> 14);
    end

    assign chain_tag[0]       = normalized_tag;
    assign chain_divisor[0]   = normalized_divisor;
    assign chain_remainder[0] = normalized_remainder;
    assign chain_quotient[0]  = 20'd0;

    // Divide, two quotient bits per stage
    // The divisor is doubled, so the remainder stays below twice the doubled divisor and every
    // trial difference that is used fits 26 bits with its sign. The second bit's trials for both
    // outcomes of the first are formed at once, so each stage holds one adder in depth.
    for (genvar stage = 0; stage < 10; stage++) begin : g_divide
        logic [25:0] divisor_once;
        logic [25:0] divisor_twice;
        logic [25:0] remainder_twice;
        logic [25:0] both_sum;
        logic [25:0] both_carry;
        logic [25:0] first_trial;
        logic [25:0] low_trial;
        logic [25:0] high_trial;
        logic [1:0]  quotient_bits;
        tag_t        tag;
        logic [19:0] partial_quotient;

        assign divisor_once    = {1'b0, chain_divisor[stage], 1'b0};
        assign divisor_twice   = {chain_divisor[stage], 2'b00};
        assign remainder_twice = {chain_remainder[stage][24:0], 1'b0};

        // Subtract once, and twice or three times from the doubled remainder
        assign both_sum    = remainder_twice ^ ~divisor_once ^ ~divisor_twice;
        assign both_carry  = {(remainder_twice[24:0] & ~divisor_once[24:0])
                              | (remainder_twice[24:0] & ~divisor_twice[24:0])
                              | (~divisor_once[24:0] & ~divisor_twice[24:0]), 1'b1};
        assign first_trial = prefix_add(chain_remainder[stage], ~divisor_once, 1'b1);
        assign low_trial   = prefix_add(remainder_twice, ~divisor_once, 1'b1);
        assign high_trial  = prefix_add(both_sum, both_carry, 1'b1);

        assign quotient_bits[1] = ~first_trial[25];
        assign quotient_bits[0] = quotient_bits[1] ? ~high_trial[25] : ~low_trial[25];

        always_ff @(posedge stage_clock[stage+4]) begin
            tag              <= chain_tag[stage];
            partial_quotient <= {chain_quotient[stage][17:0], quotient_bits};
        end

        assign chain_tag[stage+1]      = tag;
        assign chain_quotient[stage+1] = partial_quotient;

        if (stage < 9) begin : g_carry
            logic [24:0] kept;
            logic [23:0] divisor;
            logic [25:0] remainder;

            always_comb begin
                case (quotient_bits)
                    2'b00:   kept = remainder_twice[24:0];
                    2'b01:   kept = low_trial[24:0];
                    2'b10:   kept = {first_trial[23:0], 1'b0};
                    default: kept = high_trial[24:0];
                endcase
            end

            always_ff @(posedge stage_clock[stage+4]) begin
                divisor   <= chain_divisor[stage];
                remainder <= {kept, 1'b0};
            end

            assign chain_divisor[stage+1]   = divisor;
            assign chain_remainder[stage+1] = remainder;
        end
    end

    // Clip and apply the sign
    assign final_quotient = chain_quotient[10];
    assign clipped        = final_quotient[19] ? 19'h7ffff : final_quotient[18:0];
    assign quotient_valid = stage_valid[14];

    always_ff @(posedge stage_clock[14]) begin
        quotient_spot   <= chain_tag[10].spot;
        quotient_window <= chain_tag[10].window;
        quotient_low    <= chain_tag[10].low;
        if (chain_tag[10].low) begin
            quotient     <= 20'd0;
            quotient_sat <= 1'b0;
        end else if (chain_tag[10].overrange) begin
            quotient     <= chain_tag[10].negative ? -20'sh7ffff : 20'sh7ffff;
            quotient_sat <= 1'b1;
        end else begin
            quotient     <= chain_tag[10].negative ? -{1'b0, clipped} : {1'b0, clipped};
            quotient_sat <= final_quotient[19];
        end
    end

endmodule

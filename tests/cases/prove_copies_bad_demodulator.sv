// Demodulator whose read_select_b_high copy ignores the first sample

module lsp_demodulator #(
    parameter int NUM_SPOTS = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        sample_valid,
    input  logic        sample_first,
    input  logic        sample_last,
    input  logic [3:0]  sample_spot,
    input  logic [2:0]  sample_window,
    input  logic [15:0] sample_a,
    input  logic [15:0] sample_b,
    input  logic [15:0] sample_reference,
    output logic        sum_valid,
    output logic [3:0]  sum_spot,
    output logic [2:0]  sum_window,
    output logic [37:0] sum_a,
    output logic [37:0] sum_b
);

    logic                   partial_valid;
    logic                   partial_first;
    logic                   partial_last;
    logic [3:0]             partial_spot;
    logic [2:0]             partial_window;
    logic [31:0]            partial_a_sum;
    logic [31:0]            partial_a_carry;
    logic [31:0]            partial_b_sum;
    logic [31:0]            partial_b_carry;

    logic                   product_valid;
    logic                   product_last;
    logic [NUM_SPOTS-1:0]   read_select;
    logic [NUM_SPOTS-1:0]   read_select_a_high;
    logic [NUM_SPOTS-1:0]   read_select_b_low;
    logic [NUM_SPOTS-1:0]   read_select_b_high;
    logic [3:0]             product_spot;
    logic [2:0]             product_window;
    logic signed [31:0]     product_a;
    logic signed [31:0]     product_b;

    logic [37:0]            addend_a;
    logic [37:0]            addend_b;
    logic [37:0]            selected_a [NUM_SPOTS];
    logic [37:0]            selected_b [NUM_SPOTS];
    logic [37:0]            next_a;
    logic [37:0]            next_b;
    logic                   sum_load;
    logic                   sum_clock;

    // Add two words with a Kogge-Stone carry tree
    // The tree is written out because this add closes the one-cycle accumulator loop.
    function automatic logic [37:0] prefix_add(input logic [37:0] x, input logic [37:0] y);
        logic [37:0] carry_generate;
        logic [37:0] carry_propagate;
        carry_generate  = x & y;
        carry_propagate = x ^ y;
        for (int distance = 1; distance < 38; distance = distance * 2) begin
            for (int bit_index = 37; bit_index >= distance; bit_index--) begin
                carry_generate[bit_index]  = carry_generate[bit_index]
                                           | (carry_propagate[bit_index] & carry_generate[bit_index-distance]);
                carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index-distance];
            end
        end
        return x ^ y ^ {carry_generate[36:0], 1'b0};
    endfunction

    // Multiply to a sum and a carry word
    // Each row's sign bit is inverted, and one constant row replaces the sign extensions. The
    // reference's sign bit weighs -2^15, so its row takes the inverted sample and an extra one at
    // bit 15.
    function automatic logic [63:0] carry_save_product(input logic [15:0] sample, input logic [15:0] reference);
        logic [31:0] rows [17];
        logic [15:0] weighted;
        int          count;
        int          groups;
        for (int row = 0; row < 16; row++) begin
            if (row < 15) begin
                weighted = reference[row] ? sample : 16'd0;
            end else begin
                weighted = reference[row] ? ~sample : 16'd0;
            end
            rows[row] = 32'({~weighted[15], weighted[14:0]}) << row;
        end
        rows[16] = reference[15] ? 32'h80010000 : 32'h80008000;

        // Reduce three rows to two until two are left
        count = 17;
        while (count > 2) begin
            groups = count / 3;
            for (int group = 0; group < groups; group++) begin
                logic [31:0] first;
                logic [31:0] second;
                logic [31:0] third;
                first           = rows[3*group];
                second          = rows[3*group+1];
                third           = rows[3*group+2];
                rows[2*group]   = first ^ second ^ third;
                rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
            end
            for (int row = 3 * groups; row < count; row++) begin
                rows[row-groups] = rows[row];
            end
            count = count - groups;
        end
        return {rows[1], rows[0]};
    endfunction

    // Multiply by the reference
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= sample_valid;
        end
    end

    always_ff @(posedge clk) begin
        partial_first  <= sample_first;
        partial_last   <= sample_last;
        partial_spot   <= sample_spot;
        partial_window <= sample_window;
        {partial_a_carry, partial_a_sum} <= carry_save_product(sample_a, sample_reference);
        {partial_b_carry, partial_b_sum} <= carry_save_product(sample_b, sample_reference);
    end

    // Add sum and carry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= partial_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_last   <= partial_last;
        product_spot   <= partial_spot;
        product_window <= partial_window;
        product_a      <= partial_a_sum + partial_a_carry;
        product_b      <= partial_b_sum + partial_b_carry;
    end

    // Decode the word to read, none at the first sample
    // A one-hot select keeps the load on each select line to the 76 bits of one spot. Four copies of it each
    // select 19 of them (read_select the low half of word A), so that no select line needs a buffer chain.
    always_ff @(posedge clk) begin
        for (int spot = 0; spot < NUM_SPOTS; spot++) begin
            read_select[spot]        <= ~partial_first & (partial_spot == 4'(spot));
            read_select_a_high[spot] <= ~partial_first & (partial_spot == 4'(spot));
            read_select_b_low[spot]  <= ~partial_first & (partial_spot == 4'(spot));
            read_select_b_high[spot] <= partial_spot == 4'(spot);
        end
    end

    // Check the copies
    assert property (@(posedge clk) read_select_a_high === read_select && read_select_b_low === read_select
                                    && read_select_b_high === read_select);

    // Read the word
    always_comb begin
        addend_a = 38'd0;
        addend_b = 38'd0;
        for (int spot = 0; spot < NUM_SPOTS; spot++) begin
            addend_a = addend_a | selected_a[spot];
            addend_b = addend_b | selected_b[spot];
        end
    end

    assign next_a = prefix_add(addend_a, 38'(product_a));
    assign next_b = prefix_add(addend_b, 38'(product_b));

    // Write the word through its own clock gate
    for (genvar spot = 0; spot < NUM_SPOTS; spot++) begin : g_word
        logic        write_enable;
        logic        word_a_clock;
        logic        word_b_clock;
        logic [37:0] word_a;
        logic [37:0] word_b;

        assign write_enable = product_valid & (product_spot == 4'(spot));

        lsp_clock_gate u_gate_a (
            .clk         (clk),
            .enable      (write_enable),
            .test_enable (test_enable),
            .gated_clk   (word_a_clock)
        );

        lsp_clock_gate u_gate_b (
            .clk         (clk),
            .enable      (write_enable),
            .test_enable (test_enable),
            .gated_clk   (word_b_clock)
        );

        always_ff @(posedge word_a_clock) begin
            word_a <= next_a;
        end

        always_ff @(posedge word_b_clock) begin
            word_b <= next_b;
        end

        assign selected_a[spot] = {read_select_a_high[spot] ? word_a[37:19] : 19'd0,
                                   read_select[spot] ? word_a[18:0] : 19'd0};
        assign selected_b[spot] = {read_select_b_high[spot] ? word_b[37:19] : 19'd0,
                                   read_select_b_low[spot] ? word_b[18:0] : 19'd0};
    end

    // Hand the final sums to the normalizer
    assign sum_load = product_valid & product_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= sum_load;
        end
    end

    lsp_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (sum_load),
        .test_enable (test_enable),
        .gated_clk   (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
        sum_spot   <= product_spot;
        sum_window <= product_window;
        sum_a      <= next_a;
        sum_b      <= next_b;
    end

endmodule

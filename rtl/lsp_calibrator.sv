// Polynomial calibrator

module lsp_calibrator #(
    parameter int NUM_SPOTS = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         window_close,
    input  logic [2:0]   window_number,
    input  logic         head_valid,
    input  logic [3:0]   head_spot,
    input  logic [2:0]   head_window,
    input  logic [19:0]  head_quotient,
    input  logic         head_low,
    input  logic         head_sat,
    output logic         pop,
    output logic         coef_read,
    output logic [7:0]   coef_address,
    input  logic [127:0] coef_data,
    output logic         result_valid,
    output logic [3:0]   result_spot,
    output logic [23:0]  result_height,
    output logic         result_low,
    output logic         result_sat
);

    // Request spot 0's entry 16 edges after the window's last sample
    // Spot k's quotient is queued by edge 11 + k at the latest at any sample spacing, so the request
    // for spot 2j at edge 16 + 8j always finds it. The result register follows the request by 11
    // edges, which puts spot k's result at edge 27 + 4k.
    localparam logic [6:0] FIRST_REQUEST = 7'd16;
    localparam logic [4:0] SPOT_COUNT    = 5'(NUM_SPOTS);

    typedef struct packed {
        logic [3:0]  spot;
        logic [19:0] quotient;
        logic        low;
        logic        sat;
    } job_t;

    logic [6:0]          schedule_count;
    logic [4:0]          next_spot;
    logic [2:0]          expected_window;
    logic [6:0]          request_count;

    logic                request_valid [0:2];
    job_t                request_job [0:2];

    logic                fresh;
    logic                recirculate;
    logic                multiply_enable;
    logic [23:0]         multiplicand;
    job_t                multiplier_job;
    logic [95:0]         pending_coefficients;
    logic [1:0]          multiplier_step;
    logic                multiply_clock;

    logic                multiply_valid;
    job_t                multiply_job;
    logic [1:0]          multiply_step;
    logic [95:0]         multiply_coefficients;
    logic [43:0]         product_sum;
    logic [43:0]         product_carry;

    logic [43:0]         addend;
    logic [43:0]         merged_sum;
    logic [43:0]         merged_carry;
    logic [43:0]         total;
    logic                step_saturated;
    logic [23:0]         step_height;
    logic                add_clock;

    logic                added_valid;
    job_t                added_job;
    logic [1:0]          added_step;
    logic [71:0]         added_coefficients;
    logic [23:0]         added_height;

    logic                finished;
    logic                direct;
    logic                release_holding;
    logic                holding_load;
    logic                result_load;
    logic                holding_clock;
    logic                result_clock;
    logic                holding_valid;
    logic [3:0]          holding_spot;
    logic [23:0]         holding_height;
    logic                holding_low;
    logic                holding_sat;

    // Multiply to a sum and a carry word
    // Each row's sign bit is inverted, and one constant row (2^43 + 2^23) replaces the sign
    // extensions. The quotient's sign bit weighs -2^19, so its row takes the inverted height and an
    // extra one at bit 19.
    function automatic logic [87:0] carry_save_product(input logic [23:0] height, input logic [19:0] quotient);
        logic [43:0] rows [21];
        logic [23:0] weighted;
        int          count;
        int          groups;
        for (int row = 0; row < 20; row++) begin
            if (row < 19) begin
                weighted = quotient[row] ? height : 24'd0;
            end else begin
                weighted = quotient[row] ? ~height : 24'd0;
            end
            rows[row] = 44'({~weighted[23], weighted[22:0]}) << row;
        end
        rows[20] = quotient[19] ? 44'h80000880000 : 44'h80000800000;

        // Reduce three rows to two until two are left
        count = 21;
        while (count > 2) begin
            groups = count / 3;
            for (int group = 0; group < groups; group++) begin
                logic [43:0] first;
                logic [43:0] second;
                logic [43:0] third;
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

    // Add two 44-bit words with a Kogge-Stone carry tree
    function automatic logic [43:0] prefix_add(input logic [43:0] x, input logic [43:0] y);
        logic [43:0] carry_generate;
        logic [43:0] carry_propagate;
        carry_generate  = x & y;
        carry_propagate = x ^ y;
        for (int distance = 1; distance < 44; distance = distance * 2) begin
            for (int bit_index = 43; bit_index >= distance; bit_index--) begin
                carry_generate[bit_index]  = carry_generate[bit_index]
                                           | (carry_propagate[bit_index] & carry_generate[bit_index-distance]);
                carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index-distance];
            end
        end
        return x ^ y ^ {carry_generate[42:0], 1'b0};
    endfunction

    // Count edges from the window's last sample
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            schedule_count  <= 7'h7f;
            next_spot       <= SPOT_COUNT;
            expected_window <= 3'd0;
        end else if (window_close) begin
            schedule_count  <= 7'd1;
            next_spot       <= 5'd0;
            expected_window <= window_number;
        end else begin
            if (schedule_count != 7'h7f) begin
                schedule_count <= schedule_count + 7'd1;
            end
            if (pop) begin
                next_spot <= next_spot + 5'd1;
            end
        end
    end

    // Start spots in pairs, eight edges apart
    assign request_count = FIRST_REQUEST - 7'd1 + {next_spot[4:1], 3'b000} + 7'(next_spot[0]);
    assign pop           = (next_spot < SPOT_COUNT) & (schedule_count == request_count);

    // Read the coefficient entry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_read        <= 1'b0;
            request_valid[0] <= 1'b0;
            request_valid[1] <= 1'b0;
            request_valid[2] <= 1'b0;
        end else begin
            coef_read        <= pop;
            request_valid[0] <= pop;
            request_valid[1] <= request_valid[0];
            request_valid[2] <= request_valid[1];
        end
    end

    always_ff @(posedge clk) begin
        coef_address   <= {head_spot, head_quotient[19:16]};
        request_job[0] <= '{spot: head_spot, quotient: head_quotient, low: head_low, sat: head_sat};
        request_job[1] <= request_job[0];
        request_job[2] <= request_job[1];
    end

    // Feed the multiplier from a new entry or from the step before
    // Both spots of a pair share the two-deep multiply-add, so a spot returns to it every second cycle.
    assign fresh           = request_valid[2];
    assign recirculate     = added_valid & (added_step != 2'd3);
    assign multiply_enable = fresh | recirculate;

    assign multiplicand         = fresh ? coef_data[119:96] : added_height;
    assign multiplier_job       = fresh ? request_job[2] : added_job;
    assign pending_coefficients = fresh ? coef_data[95:0] : {added_coefficients, 24'd0};
    assign multiplier_step      = fresh ? 2'd0 : added_step + 2'd1;

    // Multiply in carry-save form
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_valid <= 1'b0;
        end else begin
            multiply_valid <= multiply_enable;
        end
    end

    lsp_clock_gate u_gate_multiply (
        .clk         (clk),
        .enable      (multiply_enable),
        .test_enable (test_enable),
        .gated_clk   (multiply_clock)
    );

    always_ff @(posedge multiply_clock) begin
        multiply_job                 <= multiplier_job;
        multiply_step                <= multiplier_step;
        multiply_coefficients        <= pending_coefficients;
        {product_carry, product_sum} <= carry_save_product(multiplicand, multiplier_job.quotient);
    end

    // Add the next coefficient at bit 18 and keep bits 43 to 18
    assign addend       = {{2{multiply_coefficients[95]}}, multiply_coefficients[95:72], 18'd0};
    assign merged_sum   = product_sum ^ product_carry ^ addend;
    assign merged_carry = ((product_sum & product_carry) | (product_sum & addend) | (product_carry & addend)) << 1;
    assign total        = prefix_add(merged_sum, merged_carry);

    always_comb begin
        step_saturated = total[43:41] != {3{total[41]}};
        if (!step_saturated) begin
            step_height = total[41:18];
        end else if (total[43]) begin
            step_height = 24'h800000;
        end else begin
            step_height = 24'h7fffff;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            added_valid <= 1'b0;
        end else begin
            added_valid <= multiply_valid;
        end
    end

    lsp_clock_gate u_gate_add (
        .clk         (clk),
        .enable      (multiply_valid),
        .test_enable (test_enable),
        .gated_clk   (add_clock)
    );

    always_ff @(posedge add_clock) begin
        added_job          <= multiply_job;
        added_job.sat      <= multiply_job.sat | step_saturated;
        added_step         <= multiply_step;
        added_coefficients <= multiply_coefficients[71:0];
        added_height       <= step_height;
    end

    // Release results four edges apart
    // The spots of a pair finish one edge apart, so the odd spot waits in the holding register.
    assign finished        = added_valid & (added_step == 2'd3);
    assign direct          = finished & ~added_job.spot[0];
    assign release_holding = holding_valid & (schedule_count[2:0] == 3'd6);
    assign holding_load    = finished & added_job.spot[0];
    assign result_load     = direct | release_holding;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holding_valid <= 1'b0;
            result_valid  <= 1'b0;
        end else begin
            holding_valid <= (finished & added_job.spot[0]) | (holding_valid & ~release_holding);
            result_valid  <= direct | release_holding;
        end
    end

    lsp_clock_gate u_gate_holding (
        .clk         (clk),
        .enable      (holding_load),
        .test_enable (test_enable),
        .gated_clk   (holding_clock)
    );

    always_ff @(posedge holding_clock) begin
        holding_spot   <= added_job.spot;
        holding_height <= added_height;
        holding_low    <= added_job.low;
        holding_sat    <= added_job.sat;
    end

    lsp_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (test_enable),
        .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock) begin
        if (direct) begin
            result_spot   <= added_job.spot;
            result_height <= added_height;
            result_low    <= added_job.low;
            result_sat    <= added_job.sat;
        end else begin
            result_spot   <= holding_spot;
            result_height <= holding_height;
            result_low    <= holding_low;
            result_sat    <= holding_sat;
        end
    end

    // Check the fixed schedule
    // Each request must find its own spot of the closed window at the queue head, and each result
    // must reach the result register at edge 27 + 4k after the window's last sample.
    assert property (@(posedge clk)
        !pop || (head_valid && head_spot == next_spot[3:0] && head_window == expected_window));
    assert property (@(posedge clk) !(fresh && recirculate));
    assert property (@(posedge clk) !(finished && added_job.spot[0] && holding_valid && !release_holding));
    assert property (@(posedge clk) !(direct && release_holding));
    assert property (@(posedge clk)
        !direct || schedule_count == 7'd26 + {1'b0, added_job.spot[3:1], 3'b000});
    assert property (@(posedge clk)
        !release_holding || schedule_count == 7'd30 + {1'b0, holding_spot[3:1], 3'b000});
    assert property (@(posedge clk)
        !window_close || (next_spot == SPOT_COUNT && !request_valid[2] && !multiply_valid && !added_valid
                          && !holding_valid));

endmodule

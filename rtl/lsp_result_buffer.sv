// Result buffer and output stage

module lsp_result_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        result_valid,
    input  logic [3:0]  result_spot,
    input  logic [23:0] result_height,
    input  logic        result_low,
    input  logic        result_sat,

    input  logic [31:0] position_x,
    input  logic [31:0] position_y,
    input  logic [31:0] position_z,
    input  logic        position_invalid,
    input  logic [31:0] zref,

    output logic        memory_enable,
    output logic        memory_write,
    output logic [7:0]  memory_address,
    output logic [95:0] memory_write_data,
    input  logic [95:0] memory_read_data,

    output logic        res_valid,
    output logic [95:0] res_data,
    input  logic        res_ready,

    output logic        overflow,
    output logic [8:0]  level
);

    logic [16:0] z_offset_low;
    logic [15:0] z_upper;
    logic [15:0] zref_upper;
    logic [32:0] z_offset;
    logic [22:0] z_low;
    logic [10:0] high_candidate [3];
    logic [2:0]  high_in_range;
    logic [2:0]  high_negative;
    logic [23:0] low_sum;
    logic [1:0]  high_select;
    logic        height_saturated;
    logic        height_negative;
    logic [23:0] height;

    logic [8:0]  write_pointer;
    logic [8:0]  read_pointer;
    logic        empty;
    logic        lost;
    logic        full;
    logic        write_now;
    logic        drop;
    logic        read_possible;
    logic        read_issue;
    logic        read_requested;
    logic        read_pending;
    logic        incoming;
    logic [2:0]  committed;
    logic        write_clock;
    logic        pointer_clock;

    logic        second_valid;
    logic [95:0] second_data;
    logic        take;
    logic        head_free;
    logic        output_load;
    logic        output_clock;
    logic        second_clock;

    // Offset Z by the reference ahead of the results
    // Z changes once a window, well before the first result, so the three register stages cost nothing.
    always_ff @(posedge clk) begin
        z_offset_low <= {1'b0, position_z[15:0]} - {1'b0, zref[15:0]};
        z_upper      <= position_z[31:16];
        zref_upper   <= zref[31:16];
    end

    always_ff @(posedge clk) begin
        z_offset <= {{z_upper[15], z_upper} - {zref_upper[15], zref_upper} - 17'(z_offset_low[16]), z_offset_low[15:0]};
    end

    // Prepare the upper part of the sum for each carry
    // The upper bits of height + Z - ZREF are the upper bits of Z - ZREF, less one, plus none or plus one, so
    // only the lower 23 bits are added in the cycle of the write.
    always_comb begin
        for (int index = 0; index < 3; index++) begin
            high_candidate[index] = {z_offset[32], z_offset[32:23]} + 11'(index) - 11'd1;
        end
    end

    always_ff @(posedge clk) begin
        z_low <= z_offset[22:0];
        for (int index = 0; index < 3; index++) begin
            high_in_range[index] <= (high_candidate[index] == 11'd0) | (high_candidate[index] == 11'h7FF);
            high_negative[index] <= high_candidate[index][10];
        end
    end

    // Add Z less ZREF and saturate
    assign low_sum          = {1'b0, result_height[22:0]} + {1'b0, z_low};
    assign high_select      = 2'd1 + 2'(low_sum[23]) - 2'(result_height[23]);
    assign height_saturated = ~high_in_range[high_select];
    assign height_negative  = high_negative[high_select];
    assign height           = height_saturated ? {height_negative, {23{~height_negative}}}
                                               : {height_negative, low_sum[22:0]};

    // Write the result unless the buffer is full
    // The pointers carry a wrap bit, so that neither test waits for res_ready.
    assign empty     = write_pointer == read_pointer;
    assign full      = (write_pointer[7:0] == read_pointer[7:0]) & (write_pointer[8] != read_pointer[8]);
    assign write_now = result_valid & ~full;
    assign drop      = result_valid & full;

    // Refill the output stage
    // res_ready acts in its own cycle, so a result that leaves the port frees its place at once and is never
    // taken twice. Results in the read pipeline count against the two places of the output stage.
    assign take          = res_valid & res_ready;
    assign head_free     = ~res_valid | take;
    assign committed     = 3'(res_valid) + 3'(second_valid) + 3'(read_requested) + 3'(read_pending) + 3'(incoming);
    assign read_possible = ~empty & ~write_now;
    assign read_issue    = read_possible & ((committed < 3'd2) | (take & (committed < 3'd3)));

    // Request the memory
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write  <= 1'b0;
        end else begin
            memory_enable <= write_now | read_issue;
            memory_write  <= write_now;
        end
    end

    always_ff @(posedge clk) begin
        memory_address <= write_now ? write_pointer[7:0] : read_pointer[7:0];
    end

    lsp_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (test_enable),
        .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
        memory_write_data <= {lost, position_invalid, result_sat | height_saturated, result_low, result_spot,
                              height, position_y, position_x};
    end

    // Track the buffer
    lsp_clock_gate u_gate_pointer (
        .clk         (clk),
        .enable      (write_now),
        .test_enable (test_enable),
        .gated_clk   (pointer_clock)
    );

    always_ff @(posedge pointer_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 9'd0;
        end else begin
            write_pointer <= write_pointer + 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 9'd0;
            lost         <= 1'b0;
            overflow     <= 1'b0;
        end else begin
            if (read_issue) begin
                read_pointer <= read_pointer + 9'd1;
            end
            if (drop) begin
                lost <= 1'b1;
            end else if (write_now) begin
                lost <= 1'b0;
            end
            overflow <= drop;
        end
    end

    // Follow reads to their data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_requested <= 1'b0;
            read_pending   <= 1'b0;
            incoming       <= 1'b0;
        end else begin
            read_requested <= read_issue;
            read_pending   <= read_requested;
            incoming       <= read_pending;
        end
    end

    // Move results through the output stage
    // res_ready reaches the output register's clock gate, so its input delay also bounds the gate's enable.
    assign output_load = head_free & (second_valid | incoming);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid    <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            if (head_free) begin
                res_valid <= second_valid | incoming;
            end
            second_valid <= head_free ? second_valid & incoming : second_valid | incoming;
        end
    end

    lsp_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (test_enable),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            res_data <= 96'd0;
        end else begin
            res_data <= second_valid ? second_data : memory_read_data;
        end
    end

    lsp_clock_gate u_gate_second (
        .clk         (clk),
        .enable      (incoming),
        .test_enable (test_enable),
        .gated_clk   (second_clock)
    );

    always_ff @(posedge second_clock) begin
        second_data <= memory_read_data;
    end

    // Count results in the buffer and output stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= 9'd0;
        end else begin
            level <= (write_pointer - read_pointer) + 9'(committed);
        end
    end

    // Check the read credit
    assert property (@(posedge clk) disable iff (!rst_n) ~(incoming & second_valid & ~head_free));

endmodule

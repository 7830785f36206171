// Stage position unit

module lsp_position (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        enc_valid,
    input  logic [31:0] enc_x,
    input  logic [31:0] enc_y,
    input  logic [31:0] enc_z,

    input  logic        window_start,
    input  logic        window_close,
    input  logic [11:0] offset,

    output logic        memory_enable,
    output logic        memory_write,
    output logic [7:0]  memory_address,
    output logic [95:0] memory_write_data,
    input  logic [95:0] memory_read_data,

    output logic [31:0] position_x,
    output logic [31:0] position_y,
    output logic [31:0] position_z,
    output logic        position_invalid,
    output logic        enc_gap
);

    localparam logic [19:0] ENCODER_PERIOD = 20'd16;
    localparam logic [19:0] COUNT_FULL     = 20'hFFFFF;

    logic        sample_valid;
    logic [31:0] sample_x;
    logic [31:0] sample_y;
    logic [31:0] sample_z;
    logic        encoder_clock;
    logic [7:0]  write_pointer;
    logic [19:0] distance;
    logic [7:0]  run;
    logic        run_continues;
    logic        sample_clock;

    logic [19:0] span;
    logic [20:0] newest_to_last;
    logic [20:0] span_and_offset;
    logic        span_full;
    logic        closed;
    logic        measured;
    logic [21:0] delta;
    logic [7:0]  run_snapshot;
    logic [7:0]  pointer_snapshot;
    logic [16:0] steps;
    logic [4:0]  fraction;
    logic        valid;
    logic [7:0]  older_address;
    logic [7:0]  newer_address;
    logic [4:0]  weight;
    logic        position_valid;
    logic        close_clock;
    logic        snapshot_clock;
    logic        address_clock;

    logic        older_request;
    logic        newer_request;
    logic        read_older;
    logic        read_newer;
    logic [1:0]  older_pending;
    logic [1:0]  newer_pending;
    logic [95:0] older;
    logic        older_clock;

    logic [2:0]  axis_select;
    logic [2:0]  axis_weighted;
    logic [2:0]  axis_done;
    logic [31:0] older_axis;
    logic [31:0] newer_axis;
    logic [75:0] weighted;
    logic [19:0] lower_sum;
    logic [18:0] upper_sum_part;
    logic [18:0] upper_carry_part;
    logic [18:0] upper_sum;
    logic        weighing;
    logic        summing;
    logic        weigh_clock;
    logic        sum_clock;
    logic        x_clock;
    logic        y_clock;
    logic        z_clock;

    // Reduce three words to two
    function automatic logic [75:0] carry_save(input logic [37:0] x, input logic [37:0] y, input logic [37:0] z);
        logic [37:0] sum;
        logic [37:0] carry;
        sum   = x ^ y ^ z;
        carry = (x & y) | (x & z) | (y & z);
        return {carry[36:0], 1'b0, sum};
    endfunction

    // Weight one axis in carry-save form
    // 32 x position = 32 x older + f x (newer - older), with f x (-older) taken as f x (NOT older) + f. The twelve
    // words reduce to two without a carry chain, and the floor of the division by 32 keeps every carry.
    function automatic logic [75:0] weigh(input logic [31:0] older_value, input logic [31:0] newer_value,
                                          input logic [4:0] weight_value);
        logic [37:0] newer_extended;
        logic [37:0] older_inverted;
        logic [37:0] term [12];
        logic [75:0] level_a [4];
        logic [75:0] level_b [2];
        logic [75:0] level_c [2];
        logic [75:0] level_d;
        newer_extended = {{6{newer_value[31]}}, newer_value};
        older_inverted = ~{{6{older_value[31]}}, older_value};
        for (int index = 0; index < 5; index++) begin
            term[index]     = weight_value[index] ? newer_extended << index : 38'd0;
            term[index + 5] = weight_value[index] ? older_inverted << index : 38'd0;
        end
        term[10] = {older_value[31], older_value, 5'd0};
        term[11] = {33'd0, weight_value};
        for (int index = 0; index < 4; index++) begin
            level_a[index] = carry_save(term[3 * index], term[3 * index + 1], term[3 * index + 2]);
        end
        level_b[0] = carry_save(level_a[0][37:0], level_a[0][75:38], level_a[1][37:0]);
        level_b[1] = carry_save(level_a[1][75:38], level_a[2][37:0], level_a[2][75:38]);
        level_c[0] = carry_save(level_a[3][37:0], level_a[3][75:38], level_b[0][37:0]);
        level_c[1] = carry_save(level_b[0][75:38], level_b[1][37:0], level_b[1][75:38]);
        level_d    = carry_save(level_c[0][37:0], level_c[0][75:38], level_c[1][37:0]);
        return carry_save(level_d[37:0], level_d[75:38], level_c[1][75:38]);
    endfunction

    // Count the cycles since the newest encoder sample and since the window's first sample
    // Each count is the whole difference of two stamps up to 2^20 - 2 cycles and stops at 2^20 - 1. A run continues
    // only at a distance of exactly 16, and a window whose span reads 2^20 - 1 has no valid position, so a stopped
    // count decides the outcome as the whole difference would, however long the gap or the window.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance <= 20'd0;
            span     <= 20'd0;
        end else begin
            distance <= sample_valid ? 20'd1 : distance + 20'(distance != COUNT_FULL);
            span     <= window_start ? 20'd1 : span + 20'(span != COUNT_FULL);
        end
    end

    // Register the encoder inputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= enc_valid;
        end
    end

    // Load the encoder sample through a clock gate
    // The delay line writes these registers only with sample_valid. The gate makes enc_valid a single load, where an
    // enable on all 96 registers would need a buffer tree that its input budget leaves no time for.
    lsp_clock_gate u_gate_encoder (
        .clk         (clk),
        .enable      (enc_valid),
        .test_enable (test_enable),
        .gated_clk   (encoder_clock)
    );

    always_ff @(posedge encoder_clock) begin
        sample_x <= enc_x;
        sample_y <= enc_y;
        sample_z <= enc_z;
    end

    // Follow the regular run
    // The first sample after reset starts a run without a gap.
    assign run_continues = (run != 8'd0) & (distance == ENCODER_PERIOD);

    lsp_clock_gate u_gate_sample (
        .clk         (clk),
        .enable      (sample_valid),
        .test_enable (test_enable),
        .gated_clk   (sample_clock)
    );

    always_ff @(posedge sample_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            run           <= 8'd0;
        end else begin
            write_pointer <= write_pointer + 8'd1;
            if (run_continues) begin
                run <= (run == 8'd255) ? run : run + 8'd1;
            end else begin
                run <= 8'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enc_gap <= 1'b0;
        end else begin
            enc_gap <= sample_valid & ~run_continues & (run != 8'd0);
        end
    end

    // Share the delay line
    // The encoder sample is written straight from its input register, and a read waits for a free cycle.
    assign read_older = older_request & ~sample_valid;
    assign read_newer = newer_request & ~older_request & ~sample_valid;

    assign memory_enable     = sample_valid | older_request | newer_request;
    assign memory_write      = sample_valid;
    assign memory_address    = sample_valid ? write_pointer : older_request ? older_address : newer_address;
    assign memory_write_data = {sample_z, sample_y, sample_x};

    // Take the stamp differences at the close
    // An encoder sample registered together with the window's last sample is the newest one, at no distance.
    lsp_clock_gate u_gate_close (
        .clk         (clk),
        .enable      (window_close),
        .test_enable (test_enable),
        .gated_clk   (close_clock)
    );

    always_ff @(posedge close_clock) begin
        newest_to_last  <= sample_valid ? 21'd0 : 21'd0 - {1'b0, distance};
        span_and_offset <= {1'b0, span} + {8'd0, offset, 1'b0};
        span_full       <= span == COUNT_FULL;
    end

    // Measure the centroid against the newest sample in half cycles
    // The snapshot is taken one cycle after the close, so it includes an encoder sample that was registered
    // together with the window's last sample.
    lsp_clock_gate u_gate_snapshot (
        .clk         (clk),
        .enable      (closed),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
        delta            <= {newest_to_last, 1'b0} + {1'b0, span_and_offset};
        run_snapshot     <= run;
        pointer_snapshot <= write_pointer;
    end

    // Find the two samples around the centroid
    // The newest sample sits one slot below the write pointer.
    assign steps    = delta[21:5] + 17'(delta[4:0] != 5'd0);
    assign fraction = 5'd0 - delta[4:0];
    assign valid    = (run_snapshot != 8'd0) & ~delta[21] & ~span_full & (steps < {9'd0, run_snapshot});

    lsp_clock_gate u_gate_address (
        .clk         (clk),
        .enable      (measured),
        .test_enable (test_enable),
        .gated_clk   (address_clock)
    );

    always_ff @(posedge address_clock) begin
        older_address  <= pointer_snapshot + ~steps[7:0];
        newer_address  <= pointer_snapshot - steps[7:0];
        position_valid <= valid;
        weight         <= fraction;
    end

    // Read the two samples, then interpolate one axis a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closed        <= 1'b0;
            measured      <= 1'b0;
            older_request <= 1'b0;
            newer_request <= 1'b0;
            older_pending <= 2'd0;
            newer_pending <= 2'd0;
            axis_select   <= 3'd0;
            axis_weighted <= 3'd0;
            axis_done     <= 3'd0;
        end else begin
            closed        <= window_close;
            measured      <= closed;
            older_request <= measured | (older_request & ~read_older);
            newer_request <= measured | (newer_request & ~read_newer);
            older_pending <= {older_pending[0], read_older};
            newer_pending <= {newer_pending[0], read_newer};
            axis_select   <= {axis_select[1:0], newer_pending[1]};
            axis_weighted <= axis_select;
            axis_done     <= axis_weighted;
        end
    end

    // Keep the older sample
    // The newer one stays in the delay line's read register until the next window's reads.
    lsp_clock_gate u_gate_older (
        .clk         (clk),
        .enable      (older_pending[1]),
        .test_enable (test_enable),
        .gated_clk   (older_clock)
    );

    always_ff @(posedge older_clock) begin
        older <= memory_read_data;
    end

    // Select the axis
    always_comb begin
        older_axis = older[31:0];
        newer_axis = memory_read_data[31:0];
        if (axis_select[1]) begin
            older_axis = older[63:32];
            newer_axis = memory_read_data[63:32];
        end else if (axis_select[2]) begin
            older_axis = older[95:64];
            newer_axis = memory_read_data[95:64];
        end
    end

    // Weight the two samples
    assign weighing = axis_select != 3'd0;

    lsp_clock_gate u_gate_weigh (
        .clk         (clk),
        .enable      (weighing),
        .test_enable (test_enable),
        .gated_clk   (weigh_clock)
    );

    always_ff @(posedge weigh_clock) begin
        weighted <= weigh(older_axis, newer_axis, weight);
    end

    // Add the two words in two halves
    // The carry chain is split over two cycles to keep each half short.
    assign summing = axis_weighted != 3'd0;

    lsp_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (summing),
        .test_enable (test_enable),
        .gated_clk   (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
        lower_sum        <= {1'b0, weighted[18:0]} + {1'b0, weighted[56:38]};
        upper_sum_part   <= weighted[37:19];
        upper_carry_part <= weighted[75:57];
    end

    assign upper_sum = upper_sum_part + upper_carry_part + 19'(lower_sum[19]);

    // Write each axis through its own clock gate
    lsp_clock_gate u_gate_x (
        .clk         (clk),
        .enable      (axis_done[0]),
        .test_enable (test_enable),
        .gated_clk   (x_clock)
    );

    lsp_clock_gate u_gate_y (
        .clk         (clk),
        .enable      (axis_done[1]),
        .test_enable (test_enable),
        .gated_clk   (y_clock)
    );

    lsp_clock_gate u_gate_z (
        .clk         (clk),
        .enable      (axis_done[2]),
        .test_enable (test_enable),
        .gated_clk   (z_clock)
    );

    always_ff @(posedge x_clock or negedge rst_n) begin
        if (!rst_n) begin
            position_x <= 32'd0;
        end else begin
            position_x <= position_valid ? {upper_sum[17:0], lower_sum[18:5]} : 32'd0;
        end
    end

    always_ff @(posedge y_clock or negedge rst_n) begin
        if (!rst_n) begin
            position_y <= 32'd0;
        end else begin
            position_y <= position_valid ? {upper_sum[17:0], lower_sum[18:5]} : 32'd0;
        end
    end

    always_ff @(posedge z_clock or negedge rst_n) begin
        if (!rst_n) begin
            position_z       <= 32'd0;
            position_invalid <= 1'b1;
        end else begin
            position_z       <= position_valid ? {upper_sum[17:0], lower_sum[18:5]} : 32'd0;
            position_invalid <= ~position_valid;
        end
    end

endmodule

// Sample intake

module lsp_intake #(
    parameter int NUM_SPOTS = 16
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,
    input  logic                   enable,
    input  logic [6:0]             window_length,
    input  logic [7:0]             step,
    input  logic [NUM_SPOTS*8-1:0] phase,
    input  logic                   adc_valid,
    input  logic [3:0]             adc_spot,
    input  logic [15:0]            adc_sample_a,
    input  logic [15:0]            adc_sample_b,
    output logic                   sine_read,
    output logic [7:0]             sine_address,
    input  logic [15:0]            sine_data,
    output logic                   sequence_error,
    output logic                   window_start,
    output logic                   window_close,
    output logic [2:0]             window_number,
    output logic [7:0]             window_live,
    output logic                   sample_valid,
    output logic                   sample_first,
    output logic                   sample_last,
    output logic [3:0]             sample_spot,
    output logic [2:0]             sample_window,
    output logic [15:0]            sample_a,
    output logic [15:0]            sample_b,
    output logic [15:0]            sample_reference
);

    localparam logic [3:0] LAST_SPOT = 4'(NUM_SPOTS - 1);

    logic          input_valid;
    logic [3:0]    input_spot;
    logic [15:0]   input_a;
    logic [15:0]   input_b;

    logic          window_open;
    logic [3:0]    expected_spot;
    logic [5:0]    round;
    logic [6:0]    length;
    logic          number_used;

    logic          offered;
    logic          starting;
    logic          in_order;
    logic          accepted;
    logic          order_break;
    logic          abandon;
    logic [5:0]    sample_round;
    logic [6:0]    sample_length;
    logic          first_round;
    logic          last_round;
    logic [2:0]    start_number;
    logic [7:0]    phase_table [NUM_SPOTS];
    logic [7:0]    phase_offset;
    logic [7:0]    round_offset;
    logic          live_change;
    logic          live_clock;

    logic          stage_valid [1:4];
    logic          stage_first [1:4];
    logic          stage_last [1:4];
    logic [3:0]    stage_spot [1:4];
    logic [2:0]    stage_window [1:4];
    logic [15:0]   stage_a [1:4];
    logic [15:0]   stage_b [1:4];

    // Register the port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= adc_valid;
        end
    end

    always_ff @(posedge clk) begin
        input_spot <= adc_spot;
        input_a    <= adc_sample_a;
        input_b    <= adc_sample_b;
    end

    // Check the order
    // Between windows every tag but 0 is ignored. Inside a window a tag of NUM_SPOTS or more never
    // equals the expected tag, so it breaks the order like any other.
    assign offered     = input_valid & enable;
    assign starting    = offered & ~window_open & (input_spot == 4'd0);
    assign in_order    = offered & window_open & (input_spot == expected_spot);
    assign accepted    = starting | in_order;
    assign order_break = offered & window_open & ~in_order;
    assign abandon     = window_open & (order_break | ~enable);

    // Place the sample in its window
    assign sample_round  = starting ? 6'd0 : round;
    assign sample_length = starting ? window_length : length;
    assign first_round   = sample_round == 6'd0;
    assign last_round    = {1'b0, sample_round} == sample_length - 7'd1;
    assign start_number  = number_used ? window_number + 3'd1 : window_number;

    assign window_start = starting;
    assign window_close = accepted & last_round & (input_spot == LAST_SPOT);

    // Track the open window
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open   <= 1'b0;
            expected_spot <= 4'd0;
            round         <= 6'd0;
            length        <= 7'd8;
            window_number <= 3'd0;
            number_used   <= 1'b0;
        end else begin
            if (abandon || window_close) begin
                window_open <= 1'b0;
            end else if (starting) begin
                window_open <= 1'b1;
            end

            if (starting) begin
                length        <= window_length;
                window_number <= start_number;
            end

            if (accepted) begin
                expected_spot <= (input_spot == LAST_SPOT) ? 4'd0 : input_spot + 4'd1;
                round         <= (input_spot == LAST_SPOT) ? sample_round + 6'd1 : sample_round;
            end

            // Advance the window number only past a window that has sent sums
            if (starting) begin
                number_used <= 1'b0;
            end else if (accepted && last_round) begin
                number_used <= 1'b1;
            end
        end
    end

    // Mark windows live and dead
    assign live_change = starting | abandon;

    lsp_clock_gate u_gate_live (
        .clk         (clk),
        .enable      (live_change),
        .test_enable (test_enable),
        .gated_clk   (live_clock)
    );

    always_ff @(posedge live_clock or negedge rst_n) begin
        if (!rst_n) begin
            window_live <= 8'd0;
        end else if (starting) begin
            window_live[start_number] <= 1'b1;
        end else begin
            window_live[window_number] <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_error <= 1'b0;
        end else begin
            sequence_error <= order_break;
        end
    end

    // Form the sine address
    for (genvar spot = 0; spot < NUM_SPOTS; spot++) begin : g_phase
        assign phase_table[spot] = phase[8*spot+:8];
    end

    assign phase_offset = phase_table[input_spot];
    assign round_offset = {2'b00, sample_round} * step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sine_read <= 1'b0;
        end else begin
            sine_read <= accepted;
        end
    end

    always_ff @(posedge clk) begin
        sine_address <= phase_offset + round_offset;
    end

    // Carry the sample while the table is read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 1; index <= 4; index++) begin
                stage_valid[index] <= 1'b0;
            end
        end else begin
            stage_valid[1] <= accepted;
            for (int index = 2; index <= 4; index++) begin
                stage_valid[index] <= stage_valid[index-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        stage_first[1]  <= first_round;
        stage_last[1]   <= last_round;
        stage_spot[1]   <= input_spot;
        stage_window[1] <= starting ? start_number : window_number;
        stage_a[1]      <= input_a;
        stage_b[1]      <= input_b;
        for (int index = 2; index <= 4; index++) begin
            stage_first[index]  <= stage_first[index-1];
            stage_last[index]   <= stage_last[index-1];
            stage_spot[index]   <= stage_spot[index-1];
            stage_window[index] <= stage_window[index-1];
            stage_a[index]      <= stage_a[index-1];
            stage_b[index]      <= stage_b[index-1];
        end
    end

    // Align the reference with the sample
    always_ff @(posedge clk) begin
        sample_reference <= sine_data;
    end

    assign sample_valid  = stage_valid[4];
    assign sample_first  = stage_first[4];
    assign sample_last   = stage_last[4];
    assign sample_spot   = stage_spot[4];
    assign sample_window = stage_window[4];
    assign sample_a      = stage_a[4];
    assign sample_b      = stage_b[4];

endmodule

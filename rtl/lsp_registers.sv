// Configuration registers and table access

module lsp_registers #(
    parameter int NUM_SPOTS = 16
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,

    input  logic                   access_valid,
    input  logic                   access_write,
    input  logic [13:2]            access_address,
    input  logic [31:0]            access_write_data,
    output logic                   access_done,
    output logic [31:0]            access_read_data,
    output logic                   access_error,

    output logic                   enable,
    output logic [6:0]             window_length,
    output logic [7:0]             step,
    output logic [NUM_SPOTS*8-1:0] phase,
    output logic [11:0]            offset,
    output logic [31:0]            low_limit,
    output logic [31:0]            zref,

    input  logic                   sequence_error,
    input  logic                   overflow,
    input  logic                   enc_gap,
    input  logic [8:0]             level,

    input  logic                   sine_read,
    input  logic [7:0]             sine_address,
    output logic                   sine_enable,
    output logic                   sine_write,
    output logic [7:0]             sine_memory_address,
    output logic [15:0]            sine_write_data,
    input  logic [15:0]            sine_read_data,

    input  logic                   coef_read,
    input  logic [7:0]             coef_address,
    output logic                   coef_enable,
    output logic                   coef_write,
    output logic [7:0]             coef_memory_address,
    output logic [127:0]           coef_write_data,
    input  logic [127:0]           coef_data
);

    localparam logic [9:0] ADDRESS_CTRL      = 10'h000;
    localparam logic [9:0] ADDRESS_WINDOW    = 10'h001;
    localparam logic [9:0] ADDRESS_STEP      = 10'h002;
    localparam logic [9:0] ADDRESS_OFFSET    = 10'h003;
    localparam logic [9:0] ADDRESS_LOW_LIMIT = 10'h004;
    localparam logic [9:0] ADDRESS_ZREF      = 10'h005;
    localparam logic [9:0] ADDRESS_STATUS    = 10'h006;
    localparam logic [9:0] ADDRESS_INFO      = 10'h007;

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_TABLE,
        STATE_WAIT
    } state_t;

    state_t      state;

    logic [2:0]  status;
    logic [7:0]  staged_entry;
    logic [3:0]  staged_flags;
    logic [95:0] staged_coefficients;

    logic        table_request;
    logic        table_write;
    logic        table_coef;
    logic [7:0]  table_address;
    logic [2:0]  table_coefficient;
    logic        table_issue;
    logic        issued;
    logic        returned;

    logic        region_registers;
    logic        region_sine;
    logic        region_coef;
    logic [9:0]  register_index;
    logic [3:0]  phase_index;
    logic        phase_hit;
    logic [7:0]  coef_entry;
    logic [2:0]  coef_index;
    logic        window_legal;
    logic        commit_ready;

    logic        write_ctrl;
    logic        write_window;
    logic        write_step;
    logic        write_offset;
    logic        write_low_limit;
    logic        write_zref;
    logic        clear_status;
    logic        write_phase;
    logic        write_staging;
    logic        start_table;
    logic        register_hit;
    logic [31:0] register_data;
    logic [23:0] coefficient_data;

    logic        step_clock;
    logic        offset_clock;
    logic        low_limit_clock;
    logic        zref_clock;
    logic        phase_clock;
    logic        staging_clock;
    logic        access_event;
    logic        access_clock;

    // Decode the address
    assign region_registers = access_address[13:12] == 2'd0;
    assign region_sine      = (access_address[13:12] == 2'd1) & (access_address[11:10] == 2'd0);
    assign region_coef      = access_address[13];
    assign register_index   = access_address[11:2];
    assign phase_index      = access_address[5:2];
    assign phase_hit        = (register_index[9:4] == 6'd1) & (int'(register_index[3:0]) < NUM_SPOTS);
    assign coef_entry       = access_address[12:5];
    assign coef_index       = access_address[4:2];
    assign window_legal     = (access_write_data[6:0] >= 7'd8) & (access_write_data[6:0] <= 7'd64);
    assign commit_ready     = (coef_entry == staged_entry) & (&staged_flags);

    // Select a register to read
    always_comb begin
        register_hit  = region_registers;
        register_data = 32'd0;
        case (register_index)
            ADDRESS_CTRL:      register_data = {31'd0, enable};
            ADDRESS_WINDOW:    register_data = {25'd0, window_length};
            ADDRESS_STEP:      register_data = {24'd0, step};
            ADDRESS_OFFSET:    register_data = {20'd0, offset};
            ADDRESS_LOW_LIMIT: register_data = low_limit;
            ADDRESS_ZREF:      register_data = zref;
            ADDRESS_STATUS:    register_data = {29'd0, status};
            ADDRESS_INFO:      register_data = {7'd0, level, 11'd0, 5'(NUM_SPOTS)};
            default: begin
                register_hit = region_registers & phase_hit;
                for (int spot = 0; spot < NUM_SPOTS; spot++) begin
                    if (int'(phase_index) == spot) begin
                        register_data = {24'd0, phase[spot*8 +: 8]};
                    end
                end
            end
        endcase
    end

    // Qualify each write
    assign write_ctrl      = access_valid & access_write & region_registers & (register_index == ADDRESS_CTRL);
    assign write_window    = access_valid & access_write & region_registers & (register_index == ADDRESS_WINDOW)
                             & window_legal;
    assign write_step      = access_valid & access_write & region_registers & (register_index == ADDRESS_STEP);
    assign write_offset    = access_valid & access_write & region_registers & (register_index == ADDRESS_OFFSET);
    assign write_low_limit = access_valid & access_write & region_registers & (register_index == ADDRESS_LOW_LIMIT);
    assign write_zref      = access_valid & access_write & region_registers & (register_index == ADDRESS_ZREF);
    assign clear_status    = access_valid & access_write & region_registers & (register_index == ADDRESS_STATUS);
    assign write_phase     = access_valid & access_write & region_registers & phase_hit;
    assign write_staging   = access_valid & access_write & region_coef & (coef_index < 3'd4);

    // Start a table access
    // The sine table is open to APB only while ENABLE is low, and a coefficient 4 write only commits a complete
    // staged entry.
    assign start_table = access_valid
                         & ((region_sine & ~enable)
                            | (region_coef & ~access_write & (coef_index <= 3'd4))
                            | (region_coef & access_write & (coef_index == 3'd4) & commit_ready));

    // Update the configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable        <= 1'b0;
            window_length <= 7'd8;
        end else begin
            if (write_ctrl) begin
                enable <= access_write_data[0];
            end
            if (write_window) begin
                window_length <= access_write_data[6:0];
            end
        end
    end

    lsp_clock_gate u_gate_step (
        .clk         (clk),
        .enable      (write_step),
        .test_enable (test_enable),
        .gated_clk   (step_clock)
    );

    always_ff @(posedge step_clock or negedge rst_n) begin
        if (!rst_n) begin
            step <= 8'd0;
        end else begin
            step <= access_write_data[7:0];
        end
    end

    lsp_clock_gate u_gate_offset (
        .clk         (clk),
        .enable      (write_offset),
        .test_enable (test_enable),
        .gated_clk   (offset_clock)
    );

    always_ff @(posedge offset_clock or negedge rst_n) begin
        if (!rst_n) begin
            offset <= 12'd0;
        end else begin
            offset <= access_write_data[11:0];
        end
    end

    lsp_clock_gate u_gate_low_limit (
        .clk         (clk),
        .enable      (write_low_limit),
        .test_enable (test_enable),
        .gated_clk   (low_limit_clock)
    );

    always_ff @(posedge low_limit_clock or negedge rst_n) begin
        if (!rst_n) begin
            low_limit <= 32'd0;
        end else begin
            low_limit <= access_write_data;
        end
    end

    lsp_clock_gate u_gate_zref (
        .clk         (clk),
        .enable      (write_zref),
        .test_enable (test_enable),
        .gated_clk   (zref_clock)
    );

    always_ff @(posedge zref_clock or negedge rst_n) begin
        if (!rst_n) begin
            zref <= 32'd0;
        end else begin
            zref <= access_write_data;
        end
    end

    // Update the phases
    // One gate serves all spots, so the spot select stays in front of each phase register.
    lsp_clock_gate u_gate_phase (
        .clk         (clk),
        .enable      (write_phase),
        .test_enable (test_enable),
        .gated_clk   (phase_clock)
    );

    always_ff @(posedge phase_clock or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else begin
            for (int spot = 0; spot < NUM_SPOTS; spot++) begin
                if (int'(phase_index) == spot) begin
                    phase[spot*8 +: 8] <= access_write_data[7:0];
                end
            end
        end
    end

    // Collect status events
    // A new event wins over a clear of the same bit.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 3'd0;
        end else begin
            status <= (status & ~({3{clear_status}} & access_write_data[2:0]))
                      | {enc_gap, overflow, sequence_error};
        end
    end

    // Stage coefficients 0 to 3
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_flags <= 4'd0;
        end else if (write_staging) begin
            for (int index = 0; index < 4; index++) begin
                staged_flags[index] <= ((coef_entry == staged_entry) & staged_flags[index])
                                       | (coef_index[1:0] == 2'(index));
            end
        end else if (table_issue & table_coef & table_write) begin
            staged_flags <= 4'd0;
        end
    end

    lsp_clock_gate u_gate_staging (
        .clk         (clk),
        .enable      (write_staging),
        .test_enable (test_enable),
        .gated_clk   (staging_clock)
    );

    always_ff @(posedge staging_clock or negedge rst_n) begin
        if (!rst_n) begin
            staged_entry <= 8'd0;
        end else begin
            staged_entry <= coef_entry;
        end
    end

    always_ff @(posedge staging_clock) begin
        for (int index = 0; index < 4; index++) begin
            if (coef_index[1:0] == 2'(index)) begin
                staged_coefficients[index*24 +: 24] <= access_write_data[23:0];
            end
        end
    end

    // Hold the table request until a free cycle
    assign table_issue = table_request & ~(table_coef & coef_read);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_request <= 1'b0;
            issued        <= 1'b0;
            returned      <= 1'b0;
        end else begin
            table_request <= start_table | (table_request & ~table_issue);
            issued        <= table_issue;
            returned      <= issued;
        end
    end

    // Open the access gate only with an access or an answer
    // The table and answer registers keep their own load conditions behind it. Both are deep in the address
    // decode, and the gate takes its enable from two registers instead.
    assign access_event = access_valid | returned;

    lsp_clock_gate u_gate_access (
        .clk         (clk),
        .enable      (access_event),
        .test_enable (test_enable),
        .gated_clk   (access_clock)
    );

    always_ff @(posedge access_clock) begin
        if (start_table) begin
            table_write       <= access_write;
            table_coef        <= region_coef;
            table_address     <= region_coef ? coef_entry : access_address[9:2];
            table_coefficient <= coef_index;
        end
    end

    // Share the sine table with the intake
    // The intake's own request selects it, since the read of a window's last sample can still be on its way
    // in the cycle after ENABLE is cleared.
    assign sine_enable         = sine_read | (table_request & ~table_coef);
    assign sine_write          = ~sine_read & table_write;
    assign sine_memory_address = sine_read ? sine_address : table_address;
    assign sine_write_data     = access_write_data[15:0];

    // Share the coefficient table with the calibrator
    assign coef_enable         = coef_read | (table_request & table_coef);
    assign coef_write          = ~coef_read & table_write;
    assign coef_memory_address = coef_read ? coef_address : table_address;
    assign coef_write_data     = {8'd0, access_write_data[23:0], staged_coefficients};

    // Pick the coefficient that was read
    always_comb begin
        case (table_coefficient)
            3'd0:    coefficient_data = coef_data[23:0];
            3'd1:    coefficient_data = coef_data[47:24];
            3'd2:    coefficient_data = coef_data[71:48];
            3'd3:    coefficient_data = coef_data[95:72];
            default: coefficient_data = coef_data[119:96];
        endcase
    end

    // Sequence the access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= STATE_IDLE;
            access_done <= 1'b0;
        end else begin
            access_done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start_table) begin
                        state <= STATE_TABLE;
                    end else if (access_valid) begin
                        access_done <= 1'b1;
                    end
                end
                STATE_TABLE: begin
                    if (table_issue) begin
                        state <= STATE_WAIT;
                    end
                end
                default: begin
                    if (returned) begin
                        state       <= STATE_IDLE;
                        access_done <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Answer the access
    // The answer has no reset and holds until the next access, so the bridge can take it across to pclk.
    always_ff @(posedge access_clock) begin
        if ((state == STATE_IDLE) & access_valid & ~start_table) begin
            access_error     <= ~(write_staging | (register_hit & ~access_write)
                                  | write_ctrl | write_window | write_step | write_offset
                                  | write_low_limit | write_zref | clear_status | write_phase);
            access_read_data <= (register_hit & ~access_write) ? register_data : 32'd0;
        end else if ((state == STATE_WAIT) & returned) begin
            access_error     <= 1'b0;
            access_read_data <= table_write ? 32'd0
                                : table_coef ? {8'd0, coefficient_data}
                                : {16'd0, sine_read_data};
        end
    end

endmodule

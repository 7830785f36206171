// APB bridge

module lsp_apb_bridge (
    input  logic        pclk,
    input  logic        apb_rst_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [13:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  logic        clk,
    input  logic        rst_n,
    output logic        access_valid,
    output logic        access_write,
    output logic [13:2] access_address,
    output logic [31:0] access_write_data,
    input  logic        access_done,
    input  logic [31:0] access_read_data,
    input  logic        access_error
);

    typedef enum logic [1:0] {
        APB_IDLE,
        APB_REQUEST,
        APB_RESPOND,
        APB_SETUP
    } apb_state_t;

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_BUSY,
        CORE_ACKNOWLEDGE
    } core_state_t;

    apb_state_t  apb_state;
    core_state_t core_state;

    logic        select;
    logic        access_phase;
    logic        held_write;
    logic [13:2] held_address;
    logic [31:0] held_write_data;
    logic        request;
    logic        request_synced;
    logic        acknowledge;
    logic        acknowledge_synced;
    logic        core_running;
    logic        fresh;
    logic        start;
    logic        hold_open;

    // Register the APB controls
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            select       <= 1'b0;
            access_phase <= 1'b0;
        end else begin
            select       <= apb_psel;
            access_phase <= apb_penable;
        end
    end

    // Take a transfer in any phase after reset, otherwise only from its setup phase
    // After a response the registered controls still show the finished transfer for one cycle, so that cycle is
    // skipped by waiting for a setup phase or an idle bus.
    assign fresh = (apb_state == APB_IDLE) | ((apb_state == APB_SETUP) & ~access_phase);
    assign start = select & fresh;

    // Hold address and data from the start of a request
    // These registers have no reset, so a request that the core may still be reading keeps stable data while
    // presetn alone is asserted.
    assign hold_open = apb_rst_n & ((apb_state == APB_IDLE) | (apb_state == APB_SETUP));

    always_ff @(posedge pclk) begin
        if (hold_open) begin
            held_write      <= apb_pwrite;
            held_address    <= apb_paddr[13:2];
            held_write_data <= apb_pwdata;
        end
    end

    // Bring the acknowledge and the core reset state into pclk
    // Neither synchronizer is cleared by presetn, so both are valid as soon as the bridge leaves reset.
    lsp_sync u_acknowledge_sync (
        .clk      (pclk),
        .rst_n    (1'b1),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    lsp_sync u_core_state_sync (
        .clk      (pclk),
        .rst_n    (1'b1),
        .data_in  (rst_n),
        .data_out (core_running)
    );

    // Run the APB side of the handshake
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_state   <= APB_IDLE;
            request     <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            case (apb_state)
                APB_IDLE, APB_SETUP: begin
                    if (start & ~core_running) begin
                        apb_state   <= APB_RESPOND;
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata  <= 32'd0;
                    end else if (start & ~acknowledge_synced) begin
                        apb_state <= APB_REQUEST;
                        request   <= 1'b1;
                    end else if (fresh) begin
                        apb_state <= APB_IDLE;
                    end
                end
                APB_REQUEST: begin
                    if (~core_running) begin
                        apb_state   <= APB_RESPOND;
                        request     <= 1'b0;
                        apb_pready  <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata  <= 32'd0;
                    end else if (acknowledge_synced) begin
                        apb_state   <= APB_RESPOND;
                        request     <= 1'b0;
                        apb_pready  <= 1'b1;
                        apb_pslverr <= access_error;
                        apb_prdata  <= access_read_data;
                    end
                end
                default: begin
                    apb_state  <= APB_SETUP;
                    apb_pready <= 1'b0;
                end
            endcase
        end
    end

    // Bring the request into the core
    lsp_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_synced)
    );

    // Capture the held transfer
    always_ff @(posedge clk) begin
        if ((core_state == CORE_IDLE) & request_synced) begin
            access_write      <= held_write;
            access_address    <= held_address;
            access_write_data <= held_write_data;
        end
    end

    // Run the core side of the handshake
    // A request withdrawn by presetn is still carried out, but not acknowledged.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_state   <= CORE_IDLE;
            access_valid <= 1'b0;
            acknowledge  <= 1'b0;
        end else begin
            access_valid <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    if (request_synced) begin
                        core_state   <= CORE_BUSY;
                        access_valid <= 1'b1;
                    end
                end
                CORE_BUSY: begin
                    if (access_done & request_synced) begin
                        core_state  <= CORE_ACKNOWLEDGE;
                        acknowledge <= 1'b1;
                    end else if (access_done) begin
                        core_state <= CORE_IDLE;
                    end
                end
                default: begin
                    if (~request_synced) begin
                        core_state  <= CORE_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule

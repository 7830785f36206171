// Spot queue

module lsp_spot_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        quotient_valid,
    input  logic [3:0]  quotient_spot,
    input  logic [2:0]  quotient_window,
    input  logic [19:0] quotient,
    input  logic        quotient_low,
    input  logic        quotient_sat,
    input  logic [7:0]  window_live,
    input  logic        pop,
    output logic        head_valid,
    output logic [3:0]  head_spot,
    output logic [2:0]  head_window,
    output logic [19:0] head_quotient,
    output logic        head_low,
    output logic        head_sat
);

    typedef struct packed {
        logic [3:0]  spot;
        logic [2:0]  window;
        logic [19:0] quotient;
        logic        low;
        logic        sat;
    } entry_t;

    entry_t      stored [16];
    entry_t      head;
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  count;
    logic        occupied;
    logic        drop;
    logic        leave;

    // Write the entry through its own clock gate
    for (genvar index = 0; index < 16; index++) begin : g_entry
        logic   write_enable;
        logic   entry_clock;
        entry_t entry;

        assign write_enable = quotient_valid & (write_pointer == 4'(index));

        lsp_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_enable),
            .test_enable (test_enable),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry <= '{spot: quotient_spot, window: quotient_window, quotient: quotient, low: quotient_low,
                       sat: quotient_sat};
        end

        assign stored[index] = entry;
    end

    // Drop the entries of a dead window at the head
    assign head     = stored[read_pointer];
    assign occupied = count != 5'd0;
    assign drop     = occupied & ~window_live[head.window];
    assign leave    = pop | drop;

    assign head_valid    = occupied & window_live[head.window];
    assign head_spot     = head.spot;
    assign head_window   = head.window;
    assign head_quotient = head.quotient;
    assign head_low      = head.low;
    assign head_sat      = head.sat;

    // Move the pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            count         <= 5'd0;
        end else begin
            if (quotient_valid) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (leave) begin
                read_pointer <= read_pointer + 4'd1;
            end
            count <= count + 5'(quotient_valid) - 5'(leave);
        end
    end

    // Check the queue never overflows and is never read empty
    assert property (@(posedge clk) !(quotient_valid && count == 5'd16 && !leave));
    assert property (@(posedge clk) !(pop && !head_valid));

endmodule

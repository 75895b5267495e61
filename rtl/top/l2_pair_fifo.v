// =============================================================================
// l2_pair_fifo.v : two-entry queue with a registered ready
// =============================================================================

module l2_pair_fifo #(
    parameter WIDTH = 8
) (
    input              clk,
    input              rst_n,
    input              test_enable,

    input              in_valid,
    output             in_ready,
    input  [WIDTH-1:0] in_data,

    output             out_valid,
    input              out_ready,
    output [WIDTH-1:0] out_data
);

    reg  [WIDTH-1:0] entry_0;
    reg  [WIDTH-1:0] entry_1;
    reg              valid_0;
    reg              valid_1;
    reg              write_pointer;
    reg              read_pointer;
    reg              ready_q;

    wire             push;
    wire             pop;
    wire             write_0;
    wire             write_1;
    wire             entry_0_clk;
    wire             entry_1_clk;

    // Entries load straight from the input, and the read side selects, so the
    // input path carries no multiplexer.
    assign in_ready  = ready_q;
    assign out_valid = read_pointer ? valid_1 : valid_0;
    assign out_data  = read_pointer ? entry_1 : entry_0;

    assign push      = in_valid & ready_q;
    assign pop       = out_valid & out_ready;
    assign write_0   = push & ~write_pointer;
    assign write_1   = push & write_pointer;

    // Entry state
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_0       <= 1'b0;
            valid_1       <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else begin
            if (write_0) begin
                valid_0 <= 1'b1;
            end else if (pop & ~read_pointer) begin
                valid_0 <= 1'b0;
            end
            if (write_1) begin
                valid_1 <= 1'b1;
            end else if (pop & read_pointer) begin
                valid_1 <= 1'b0;
            end
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
        end
    end

    // Ready while a free entry remains after this edge
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b1;
        end else begin
            ready_q <= ~((valid_0 | write_0) & ~(pop & ~read_pointer) & (valid_1 | write_1) & ~(pop & read_pointer));
        end
    end

    // Entry data on gated clocks
    l2_clock_gate u_entry_0_gate (
        .clk         (clk),
        .enable      (write_0),
        .test_enable (test_enable),
        .gated_clk   (entry_0_clk)
    );

    l2_clock_gate u_entry_1_gate (
        .clk         (clk),
        .enable      (write_1),
        .test_enable (test_enable),
        .gated_clk   (entry_1_clk)
    );

    always @(posedge entry_0_clk) begin
        entry_0 <= in_data;
    end

    always @(posedge entry_1_clk) begin
        entry_1 <= in_data;
    end

endmodule

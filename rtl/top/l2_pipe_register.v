// =============================================================================
// l2_pipe_register.v : one-entry handshake stage
// =============================================================================

module l2_pipe_register #(
    parameter WIDTH    = 8,
    parameter INVERTED = 0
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

    reg              valid_q;
    reg  [WIDTH-1:0] data_q;

    wire             load;
    wire             data_clk;

    assign in_ready  = ~valid_q | out_ready;
    assign out_valid = valid_q;
    assign out_data  = INVERTED ? ~data_q : data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else if (in_ready) begin
            valid_q <= in_valid;
        end
    end

    assign load      = in_valid & in_ready;

    // Data on a gated clock, which saves a hold multiplexer per bit. INVERTED
    // holds the word inverted between two registers, or between a register
    // and a hardened block. The kit's flops have an inverted output only, so
    // neither side then needs an inverter.
    l2_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        data_q <= INVERTED ? ~in_data : in_data;
    end

endmodule

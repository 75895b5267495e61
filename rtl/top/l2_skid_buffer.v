// =============================================================================
// l2_skid_buffer.v : two-entry stage with a registered ready
// =============================================================================

module l2_skid_buffer #(
    parameter WIDTH     = 8,
    parameter FREE_BITS = 0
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

    localparam GATED_BITS = WIDTH - FREE_BITS;

    reg              head_valid;
    reg  [GATED_BITS-1:0] head_data;
    reg              spare_valid;
    reg  [WIDTH-1:0] spare_data;
    reg              ready_q;

    wire             accept;
    wire             head_free;
    wire             head_load;
    wire             spare_load;
    wire             head_clk;
    wire             spare_clk;

    // Ready depends on the spare entry alone, so it never waits for out_ready
    assign in_ready   = ready_q;
    assign out_valid  = head_valid;

    assign accept     = in_valid & ~spare_valid;
    assign head_free  = ~head_valid | out_ready;
    // Each entry loads whenever it could take a word, valid or not, so that
    // no clock-gate enable waits for in_valid, which comes late from the
    // client ports. The spare also loads while the head moves on, so that
    // its enable does not wait for out_ready, which comes late from a
    // client's rsp_ready. The valid bits say what the entries hold.
    assign head_load  = head_free;
    assign spare_load = ~spare_valid;

    // Entry state
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (head_free) begin
            head_valid  <= spare_valid | accept;
            spare_valid <= 1'b0;
        end else if (accept) begin
            spare_valid <= 1'b1;
        end
    end

    // A copy of the spare state drives in_ready, so that it can be placed
    // beside the sender, which may be a slice across the spine.
    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b1;
        end else if (head_free) begin
            ready_q <= 1'b1;
        end else if (accept) begin
            ready_q <= 1'b0;
        end
    end

    // Entry data on gated clocks, which saves a hold multiplexer per bit
    l2_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    l2_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_load),
        .test_enable (test_enable),
        .gated_clk   (spare_clk)
    );

    always @(posedge head_clk) begin
        head_data <= spare_valid ? spare_data[GATED_BITS-1:0] : in_data[GATED_BITS-1:0];
    end

    // The top FREE_BITS of the head can stay on the free clock, with a load
    // multiplexer. They then leave the register before the gated clock's
    // own tree has reached the other bits, which helps where they steer an
    // arbiter whose grant returns to this stage's clock gate.
    generate
        if (FREE_BITS > 0) begin : g_free
            reg [FREE_BITS-1:0] head_fields;

            always @(posedge clk) begin
                if (head_load) begin
                    head_fields <= spare_valid ? spare_data[WIDTH-1 -: FREE_BITS] : in_data[WIDTH-1 -: FREE_BITS];
                end
            end

            assign out_data = {head_fields, head_data};
        end else begin : g_gated
            assign out_data = head_data;
        end
    endgenerate

    always @(posedge spare_clk) begin
        spare_data <= in_data;
    end

endmodule

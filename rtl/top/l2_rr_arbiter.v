// =============================================================================
// l2_rr_arbiter.v : round-robin arbiter with one-hot grant
// =============================================================================

module l2_rr_arbiter #(
    parameter SIZE = 4
) (
    input             clk,
    input             rst_n,
    input  [SIZE-1:0] request,
    input             enable,
    output [SIZE-1:0] grant
);

    reg  [SIZE-1:0] after_last;
    reg  [SIZE-1:0] late_first;
    reg  [SIZE-1:0] any_first;
    reg  [SIZE-1:0] after_first;
    reg             late_seen;
    reg             any_seen;
    reg             first_seen;

    wire [SIZE-1:0] late_request;
    wire [SIZE-1:0] first;

    integer k;

    // Requests above the last grant go first, then the lowest of all
    assign late_request = request & after_last;

    // Prefix chains, which synthesis balances into trees
    always @(*) begin
        late_seen = 1'b0;
        any_seen  = 1'b0;
        for (k = 0; k < SIZE; k = k + 1) begin
            late_first[k] = late_request[k] & ~late_seen;
            any_first[k]  = request[k] & ~any_seen;
            late_seen     = late_seen | late_request[k];
            any_seen      = any_seen | request[k];
        end
    end

    assign first = late_seen ? late_first : any_first;
    assign grant = enable ? first : {SIZE{1'b0}};

    always @(*) begin
        first_seen = 1'b0;
        for (k = 0; k < SIZE; k = k + 1) begin
            after_first[k] = first_seen;
            first_seen     = first_seen | first[k];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            after_last <= {SIZE{1'b0}};
        end else if (enable & any_seen) begin
            after_last <= after_first;
        end
    end

endmodule

// =============================================================================
// l2_link_credit.v : link credit counter of one outgoing channel
// =============================================================================

module l2_link_credit (
    input      clk,
    input      rst_n,
    input      lcrdv,
    input      spend,
    output     available
);

    reg        lcrdv_q;
    reg  [3:0] count;

    // Port register
    always @(posedge clk) begin
        if (!rst_n) begin
            lcrdv_q <= 1'b0;
        end else begin
            lcrdv_q <= lcrdv;
        end
    end

    // A credit that arrives in this cycle can be spent at once
    assign available = (count != 4'd0) | lcrdv_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 4'd0;
        end else if (lcrdv_q & ~spend) begin
            count <= count + 4'd1;
        end else if (~lcrdv_q & spend) begin
            count <= count - 4'd1;
        end
    end

endmodule
